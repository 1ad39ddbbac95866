import math
import sys
import traceback

import numpy as np

from channel import Channel, Path
from closed_loop import Segment, run_segment
from fwt_model import (
    BITREV,
    CARRIERS,
    CORDIC_ANGLES,
    CORDIC_STEPS,
    LAST_PILOT,
    PILOTS,
    TAPS,
    W_SEQUENCE,
    Tracker,
    cordic,
    guard_length,
    ifft,
    is_last_pilot,
    is_pilot,
    pilot_address,
    pilot_carriers,
    pilot_field,
    pilot_word,
    ring_address,
    ring_word,
    search,
    symbol_length,
    twiddle,
    twiddle_table,
    unpack_pilot,
)
from gen_cases import CASES, centred, make_channel, static_start

# TOLERANCES
CORDIC_TOLERANCE = 1.0              # LSB of the 8-bit estimate, each of I and Q
IFFT_TOLERANCE = 4.0                # LSB of the 16-bit tap, each of I and Q
GHOST_FRACTION = 0.01               # energy 256 taps from the peak, against the peak
SETTLED_SAMPLES = 3                 # distance from the centred start after pull-in
OVERSHOOT_FRACTION = 0.15
PULLIN_WINDOWS = 80
ALIAS_WINDOWS = 20
PLACE_WINDOWS = 20
PLACE_SETTLED = 4                   # last windows judged for a single path's place

results = []


def check(function):
    results.append(function)
    return function


def cordic_gain():
    gain = 1.0
    for i in range(CORDIC_STEPS):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    return gain


def cordic_error(angle_unit=None):
    """Worst error of the rotator over all 2048 angles and a few inputs."""
    scale = cordic_gain() / 32
    worst = 0.0
    for i0, q0 in ((1500, -700), (-2048, 0), (2048, 2047), (-300, 1200), (37, -5)):
        for angle in range(2048):
            if angle_unit is None:
                i8, q8 = cordic(i0, q0, angle)
            else:
                i8, q8 = cordic(i0, q0, angle, angle_unit)
            exact = scale * complex(i0, q0) * np.exp(2j * np.pi * angle / 2048)
            exact = complex(max(-128, min(127, exact.real)), max(-128, min(127, exact.imag)))
            worst = max(worst, abs(i8 - exact.real), abs(q8 - exact.imag))
    return worst


# PILOT TAP
@check
def reference_sequence():
    assert W_SEQUENCE[:11] == [1] * 11
    assert W_SEQUENCE[11:23] == [0] * 9 + [1, 1, 0]
    assert len(W_SEQUENCE) == CARRIERS


@check
def pilot_pattern():
    counts = [len(pilot_carriers(phase)) for phase in range(4)]
    assert counts == [143, 142, 142, 142] and sum(counts) == PILOTS
    for phase in range(4):
        assert pilot_carriers(phase)[-1] == LAST_PILOT[phase]
        assert [k for k in range(CARRIERS) if is_last_pilot(k, phase)] == [LAST_PILOT[phase]]
        assert all(is_pilot(k, phase) == (k in pilot_carriers(phase)) for k in range(CARRIERS + 12))
        assert {pilot_address(k // 3)[1] for k in pilot_carriers(phase)} == {phase}


@check
def cordic_table():
    expected = tuple(round(2**16 * math.atan(2.0**-i) / (2 * math.pi)) for i in range(12))
    assert CORDIC_ANGLES == expected == (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


@check
def cordic_accuracy():
    worst = cordic_error()
    print(f"  cordic worst error {worst:.3f} LSB")
    assert worst <= CORDIC_TOLERANCE


@check
def cordic_angle_scale_128_fails():
    # z = a[8:0] x 128 with T_i in 2^-16 of a turn does not converge
    assert cordic_error(128) > 10 * CORDIC_TOLERANCE


# BUFFER WORDS
@check
def word_layouts():
    word = ring_word([(-1, 5), (511, -512), (0, 1)])
    assert word >> 60 == 0
    assert [ring_address(n) for n in (0, 2, 3, 2561, 2562)] == [(0, 0), (0, 2), (1, 0), (853, 2), (0, 0)]
    assert (word >> 20) & 0xFFFFF == (0x1FF << 10) | 0x200
    assert word & 0xFFFFF == (0x3FF << 10) | 5
    fields = [pilot_field(-128, 127), pilot_field(3, -4), pilot_field(0, 0), pilot_field(-1, -1)]
    packed = pilot_word(fields)
    assert [unpack_pilot(packed, slot) for slot in range(4)] == [(-128, 127), (3, -4), (0, 0), (-1, -1)]
    assert pilot_address(568) == (996, 0)


# IFFT
@check
def twiddle_quarters():
    table = twiddle_table()
    assert table[0] == (32767, 0) and table[128] == (23170, 23170)
    for t in range(512):
        c, s = twiddle(t, table)
        assert abs(c - 32767 * math.cos(2 * math.pi * t / 1024)) <= 0.5 + 1e-9
        assert abs(s - 32767 * math.sin(2 * math.pi * t / 1024)) <= 0.5 + 1e-9


@check
def ifft_accuracy():
    table = twiddle_table()
    rng = np.random.default_rng(7)
    worst = 0.0
    for trial in range(4):
        estimates = rng.integers(-128, 128, PILOTS) + 1j * rng.integers(-128, 128, PILOTS)
        ir_i = rng.integers(-(2**15), 2**15, TAPS)  # stale words, must not matter
        ir_q = rng.integers(-(2**15), 2**15, TAPS)
        ir_i[BITREV[:PILOTS]] = estimates.real.astype(np.int64) << 7
        ir_q[BITREV[:PILOTS]] = estimates.imag.astype(np.int64) << 7
        re, im = ifft(ir_i, ir_q, table, power=False)

        padded = np.zeros(TAPS, dtype=complex)
        padded[:PILOTS] = estimates * 128
        exact = np.fft.ifft(padded)
        worst = max(worst, np.max(np.abs(re - exact.real)), np.max(np.abs(im - exact.imag)))
        power = ifft(ir_i, ir_q, table)
        assert np.array_equal(power, re * re + im * im)
    print(f"  ifft worst error {worst:.3f} LSB")
    assert worst <= IFFT_TOLERANCE


def scalar_ifft(ir_i, ir_q, table):
    """The engine's butterflies one at a time, in issue order."""
    re = [int(value) for value in ir_i]
    im = [int(value) for value in ir_q]
    for stage in range(10):
        span = 1 << stage
        for j in range(512):
            a = ((j >> stage) << (stage + 1)) | (j % span)
            b = a + span
            c, s = twiddle((j % span) << (9 - stage), table)
            a_re, a_im, b_re, b_im = re[a], im[a], re[b], im[b]
            if stage == 0:
                a_re, a_im = (0, 0) if BITREV[a] >= PILOTS else (a_re, a_im)
                b_re, b_im = (0, 0) if BITREV[b] >= PILOTS else (b_re, b_im)
            bw_re = (b_re * c - b_im * s + (1 << 14)) >> 15
            bw_im = (b_re * s + b_im * c + (1 << 14)) >> 15
            re[a] = max(-32768, min(32767, (a_re + bw_re + 1) >> 1))
            im[a] = max(-32768, min(32767, (a_im + bw_im + 1) >> 1))
            re[b] = max(-32768, min(32767, (a_re - bw_re + 1) >> 1))
            im[b] = max(-32768, min(32767, (a_im - bw_im + 1) >> 1))
    return np.array([x * x + y * y for x, y in zip(re, im)], dtype=np.int64)


@check
def ifft_butterfly_order():
    table = twiddle_table()
    rng = np.random.default_rng(8)
    for trial in range(3):
        ir_i = rng.integers(-(2**15), 2**15, TAPS)
        ir_q = rng.integers(-(2**15), 2**15, TAPS)
        assert np.array_equal(ifft(ir_i, ir_q, table), scalar_ifft(ir_i, ir_q, table))


# SEARCH AND LOOP
@check
def search_first_maximum():
    mg = np.zeros(TAPS, dtype=np.int64)
    mg[100] = mg[700] = 5
    # R = 0 gives q0 = 512, so 700 comes first in scan order
    assert search(mg, 0, 96) == (605, 5)
    # R = 400 gives q0 = 88, inside the first plateau
    assert search(mg, 400, 96) == (88, 5)


@check
def search_against_direct_sums():
    rng = np.random.default_rng(9)
    for gt in (96, 192, 384, 768):
        for trial in range(5):
            mg = rng.integers(0, 1 << 32, TAPS) >> rng.integers(0, 32, TAPS)
            mg[rng.integers(0, TAPS, 40)] = mg.max()
            running_start = int(rng.integers(0, 2048))
            q0 = ((((3 * running_start) % 2048) >> 1) + 512) % TAPS
            order = [(q0 + n) % TAPS for n in range(TAPS)]
            sums = [int(sum(mg[(q + i) % TAPS] for i in range(gt))) for q in order]
            best = max(sums)
            assert search(mg, running_start, gt) == (order[sums.index(best)], best)


@check
def loop_arithmetic():
    tracker = Tracker(kp=43, ki=2, limit=64)
    tracker.running_start = 1000
    step, held = tracker.decide(0, 1 << 20, True)
    # e = (0 - 3000) mod 2048 = 1096, read as -952; the step clips, so I stays
    assert (step, held, tracker.integrator) == (-64, False, 0)
    assert tracker.running_start == 936
    tracker = Tracker(kp=43, ki=2, limit=100)
    tracker.integrator = 32760
    step, _ = tracker.decide(60, 1 << 20, True)
    # e = 120, I' clips at 32767, u = (5160 + 65534 + 128) >> 8 = 276, L = 64
    assert tracker.integrator == 32760 and step == 64
    tracker = Tracker(kp=43, ki=2, limit=64)
    tracker.running_start = 8
    step, _ = tracker.decide(60, 1 << 20, True)
    # e = 120 - 24 = 96, u = (4128 + 192 + 128) >> 8 = 17, not clipped
    assert tracker.integrator == 96 and step == 17
    tracker = Tracker(threshold=5)
    assert tracker.decide(60, (5 << 10) - 1, True) == (0, True)
    assert tracker.decide(60, 1 << 20, False) == (0, True)


# CLOSED LOOP
def single_path(first):
    gains = [complex(math.cos(b), math.sin(b)) for b in range(8)]
    return Channel([Path(0.0, gains)], static_start(first, 0), noise=0.0)


def ghost_fraction(mg, peak):
    def area(centre):
        return sum(float(mg[(centre + i) % TAPS]) for i in range(-4, 5))

    return max(area(peak + 256), area(peak - 256)) / area(peak)


def rotation_axis_holds(centre):
    """Profile peak stays on the true tap while the window start moves."""
    first = 400
    segment = Segment(single_path(first), guard=0, wstart=first + 138, windows=12, centre=centre)
    outcome = run_segment(segment)
    true_tap = (3 * (first - segment.wstart) // 2) % TAPS
    moved = {window.running_start for window in outcome.windows}
    assert len(moved) >= 4, moved
    for result in outcome.refreshes[3:]:
        peak = int(np.argmax(result["mg"]))
        if peak != true_tap or ghost_fraction(result["mg"], peak) >= GHOST_FRACTION:
            return False
    return True


@check
def rotation_axis():
    assert rotation_axis_holds(852)


@check
def rotation_axis_about_carrier_0_fails():
    assert not rotation_axis_holds(0)


def settle(offset, windows=PULLIN_WINDOWS):
    """Start offsets from the centred start, window by window."""
    first = 400
    centre = centred(61, 0, first)
    channel = make_channel(61, 0, static_start(first, 0), noise=0.0)
    segment = Segment(channel, guard=0, wstart=centre + offset, windows=windows, strict=False)
    return [window.start - window.index * symbol_length(0) - centre for window in run_segment(segment).windows]


@check
def pull_in():
    # The integrator winds up while the step is at its bound, so a large start
    # error overshoots by about an eighth of itself and then decays over some
    # 20 symbols.
    for offset in (330, -330, 170, -170):
        offsets = settle(offset)
        overshoot = max(-value if offset > 0 else value for value in offsets)
        print(f"  start {offset:+d}: overshoot {overshoot}, {offsets[-1]:+d} after {PULLIN_WINDOWS} windows")
        assert abs(offsets[-1]) <= SETTLED_SAMPLES
        assert overshoot <= OVERSHOOT_FRACTION * abs(offset)


def single_path_place(guard, seed):
    """The path's useful part after each window start, for one path."""
    rng = np.random.default_rng(seed)
    gains = list((0.8 + 0.4 * rng.random(8)) * np.exp(2j * math.pi * rng.random(8)))
    delay = rng.random()
    offset = guard_length(guard) // 2 + int(rng.integers(-300, 301))
    first = 1000
    channel = Channel([Path(delay, gains)], static_start(first, guard), noise=2.0, seed=seed)
    segment = Segment(channel, guard=guard, wstart=first - offset, windows=PLACE_WINDOWS, strict=False)
    length = symbol_length(guard)
    return offset, [first + window.index * length + delay - window.start for window in run_segment(segment).windows]


@check
def single_path_in_guard():
    # The loop settles a single path within G/8 + 8 samples of G/2 after
    # the window start, from starts up to 300 samples away.
    for guard in range(4):
        middle = guard_length(guard) / 2
        band = guard_length(guard) / 8 + 8
        for seed in (3, 4):
            offset, places = single_path_place(guard, 100 * guard + seed)
            settled = places[-PLACE_SETTLED:]
            print(f"  guard {guard}, start {offset - middle:+.0f} from G/2: settled at "
                  + ", ".join(f"{place:.1f}" for place in settled))
            assert all(abs(place - middle) <= band for place in settled)


@check
def alias_start_not_corrected():
    # Known limitation: 683 samples is 1024.5 taps, so the profile is aligned
    # but for half a tap and the loop stays there.
    offsets = settle(683, ALIAS_WINDOWS)
    print(f"  start +683: {offsets[-1]:+d} after {ALIAS_WINDOWS} windows")
    assert all(abs(value - 683) <= SETTLED_SAMPLES for value in offsets)


# CASE GENERATOR
@check
def generator_is_deterministic():
    segments, _ = CASES["moving"]()
    first = run_segment(segments[0])
    segments, _ = CASES["moving"]()
    second = run_segment(segments[0])
    assert [window.pilots for window in first.windows] == [window.pilots for window in second.windows]
    assert [window.start for window in first.windows] == [window.start for window in second.windows]


def main():
    passed = failed = 0
    for function in results:
        try:
            function()
            print(f"pass {function.__name__}")
            passed += 1
        except Exception:
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
