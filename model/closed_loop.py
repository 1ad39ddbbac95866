from dataclasses import dataclass, field

from fwt_model import (
    CARRIERS,
    CENTRE,
    LAST_PILOT,
    N,
    PilotStore,
    Refresher,
    StartQueue,
    Tracker,
    next_window_start,
    symbol_estimates,
    window_running_start,
    twiddle_table,
)

# SAMPLE STROBE
STROBE_STEP = 64
STROBE_MODULUS = 777

# TIMING MARGINS (core cycles)
OUTPUT_LATENCY_MAX = 16
CARRIER_SLACK = 2
TRIGGER_DELAY_MAX = 40
REFRESH_MIN = 23_400
REFRESH_MAX = 24_576
COMMIT_DELAY_MAX = 9
LOAD_MAX = 1_000

# REGISTER PORT COST
TRANSFER_CYCLES = 33                # about eight reg_clk periods
SETUP_TRANSFERS = 8                 # RUN=0, TW_ADDR, five registers, arm


class TimingError(Exception):
    pass


def sample_cycle(sample):
    """Cycle, counted from the first strobe cycle as 1, in which a sample is valid."""
    return -(-STROBE_MODULUS * (sample + 1) // STROBE_STEP)


def begin_interval(start):
    # The ring is written a word of three samples at a time, so the last sample
    # of a window may wait for two more before the window can begin. Sixteen
    # cycles more cover the write itself and the arbiter.
    last = start + N - 1
    last_of_word = 3 * (last // 3) + 2
    return sample_cycle(last), sample_cycle(last_of_word) + OUTPUT_LATENCY_MAX


@dataclass
class Segment:
    channel: object
    guard: int = 0
    wstart: int = 0
    kp: int = 0x2B
    ki: int = 0x02
    limit: int = 64
    threshold: int = 0
    phase0: int = 0
    fft_latency: int = 200
    carrier_period: int = 1
    windows: int = 8
    reset: str = "none"
    engines: int = 8
    centre: int = CENTRE
    strict: bool = True


@dataclass
class Window:
    index: int
    start: int
    running_start: int
    phase: int
    pilots: list
    begin: tuple


@dataclass
class Outcome:
    windows: list = field(default_factory=list)
    refreshes: list = field(default_factory=list)
    commits: list = field(default_factory=list)
    margin: int = 10**9
    end_cycle: int = 0


def choose_applied(pending, previous_start, guard, strict=True):
    """Number of pending commits that the next window takes, and its start.

    A commit applies when it is certainly before the window begins and waits
    when it is certainly after. Zero steps may fall either way. Without strict,
    an uncertain commit is taken when the middle of its interval is earlier.
    """
    if not strict:
        count = 0
        while count < len(pending):
            start = next_window_start(previous_start, guard, sum(step for _, _, step in pending[: count + 1]))
            low, high, _ = pending[count]
            if low + high >= sum(begin_interval(start)):
                break
            count += 1
        return count, next_window_start(previous_start, guard, sum(step for _, _, step in pending[:count]))

    choices = []
    for count in range(len(pending) + 1):
        start = next_window_start(previous_start, guard, sum(step for _, _, step in pending[:count]))
        earliest, latest = begin_interval(start)
        taken = all(high < earliest or step == 0 for low, high, step in pending[:count])
        waiting = all(low > latest or step == 0 for low, high, step in pending[count:])
        if taken and waiting:
            choices.append((count, start))
    if len({start for _, start in choices}) != 1:
        raise TimingError(f"window after start {previous_start} is ambiguous against commits {pending}")
    return choices[0]


def run_segment(segment, table=None):
    cp = segment.carrier_period
    tracker = Tracker(segment.kp, segment.ki, segment.limit, segment.threshold)
    store = PilotStore()
    refresher = Refresher(segment.engines, table or twiddle_table())
    queue = StartQueue()
    outcome = Outcome()
    pending = []
    applied_sum = 0
    previous_first = None
    previous_trigger = None
    previous_commit = None

    for index in range(segment.windows):
        # WINDOW START
        if index == 0:
            start = segment.wstart
        else:
            count, start = choose_applied(pending, outcome.windows[-1].start, segment.guard, segment.strict)
            applied_sum += sum(step for _, _, step in pending[:count])
            pending = pending[count:]
        earliest, latest = begin_interval(start)
        for low, high, step in outcome.commits:
            gap = earliest - high if high < earliest else low - latest
            outcome.margin = min(outcome.margin, gap)
        running_start = applied_sum % 2048
        assert running_start == window_running_start(start, segment.wstart, index, segment.guard)
        queue.push(running_start)

        # CARRIER TIMING
        due = (earliest + N + segment.fft_latency, latest + OUTPUT_LATENCY_MAX + N + segment.fft_latency + CARRIER_SLACK)
        if previous_first is not None:
            due = (max(due[0], previous_first[0] + CARRIERS * cp), max(due[1], previous_first[1] + CARRIERS * cp))
        previous_first = due
        phase = (segment.phase0 + index) % 4
        first_pilot = due[0] + 3 * phase * cp
        if previous_trigger is not None and first_pilot <= previous_trigger[1] + LOAD_MAX and segment.strict:
            raise TimingError(f"window {index}: pilots arrive during the previous load")
        last_pilot = (due[0] + LAST_PILOT[phase] * cp, due[1] + LAST_PILOT[phase] * cp)
        trigger = (last_pilot[0], last_pilot[1] + TRIGGER_DELAY_MAX)
        if previous_commit is not None and trigger[0] <= previous_commit[1] and segment.strict:
            raise TimingError(f"window {index}: trigger may arrive during the previous refresh")

        # PILOTS
        symbol_running_start = queue.symbol_start()
        values = segment.channel.pilots(index, phase, start)
        estimates = symbol_estimates(phase, values, symbol_running_start, segment.centre)
        store.write_symbol(phase, estimates)
        queue.symbol_end()
        outcome.windows.append(Window(index, start, running_start, phase, values, (earliest, latest)))

        # REFRESH
        result = refresher.run(store, segment.guard, tracker)
        commit = (trigger[0] + REFRESH_MIN, trigger[1] + REFRESH_MAX + COMMIT_DELAY_MAX)
        result["commit"] = commit
        outcome.refreshes.append(result)
        outcome.commits.append((commit[0], commit[1], result["step"]))
        pending.append((commit[0], commit[1], result["step"]))
        previous_trigger = trigger
        previous_commit = commit
        outcome.end_cycle = max(commit[1], last_pilot[1])

    return outcome
