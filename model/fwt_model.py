import math

import numpy as np

# SYMBOL CONSTANTS
N = 2048
GUARD_LENGTHS = (64, 128, 256, 512)
CARRIERS = 1705
CENTRE = 852
PILOTS = 569
TAPS = 1024
BRANCHES = 8
LAST_PILOT = (1704, 1695, 1698, 1701)

# BUFFER MAP
RING_WORDS = 854
RING_POSITIONS = 3 * RING_WORDS
PILOT_BASE = 854
PILOT_WORDS = 143


def guard_length(guard):
    return GUARD_LENGTHS[guard]


def symbol_length(guard):
    return N + GUARD_LENGTHS[guard]


def guard_taps(guard):
    return 3 * GUARD_LENGTHS[guard] // 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, low, high):
    return max(low, min(high, value))


def sat(value, bits):
    return clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# REFERENCE SEQUENCE
def reference_sequence():
    w = [1] * 11
    for k in range(11, CARRIERS):
        w.append(w[k - 9] ^ w[k - 11])
    return w


W_SEQUENCE = reference_sequence()


# PILOT TEST
def is_pilot(k, phase):
    return k <= 1704 and k % 12 == 3 * phase


def pilot_carriers(phase):
    return list(range(3 * phase, CARRIERS, 12))


def is_last_pilot(k, phase):
    return k == LAST_PILOT[phase]


# SIGN STRIP
def sign_strip(k, i12, q12):
    if W_SEQUENCE[k]:
        return -i12, -q12
    return i12, q12


def angle_index(k, running_start, centre=CENTRE):
    return ((centre - k) * running_start) % 2048


# CORDIC
CORDIC_STEPS = 12
CORDIC_ANGLES = tuple(round(2**16 * math.atan(2.0**-i) / (2 * math.pi)) for i in range(CORDIC_STEPS))
assert CORDIC_ANGLES == (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# z counts 2^-16 of a turn and a counts 2^-11, so a[8:0] is scaled by 32. With
# a factor of 128 z would start up to a full turn away, beyond what the T_i
# can cancel.
ANGLE_UNIT = 32


def sat8(value):
    return sat(value, 8)


def cordic(i0, q0, angle, angle_unit=ANGLE_UNIT):
    x = 4 * i0
    y = 4 * q0

    quarter = (angle >> 9) & 3
    if quarter == 1:
        x, y = -y, x
    elif quarter == 2:
        x, y = -x, -y
    elif quarter == 3:
        x, y = y, -x

    z = to_signed((angle & 511) * angle_unit, 17)
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        x = to_signed(x, 16)
        y = to_signed(y, 16)
        z = to_signed(z, 17)

    return sat8((x + 64) >> 7), sat8((y + 64) >> 7)


def pilot_estimate(k, i12, q12, running_start, centre=CENTRE, angle_unit=ANGLE_UNIT):
    i0, q0 = sign_strip(k, i12, q12)
    return cordic(i0, q0, angle_index(k, running_start, centre), angle_unit)


# BUFFER WORDS
def ring_address(sample):
    position = sample % RING_POSITIONS
    return position // 3, position % 3


def ring_word(samples):
    word = 0
    for slot, (i10, q10) in enumerate(samples):
        word |= (((i10 & 0x3FF) << 10) | (q10 & 0x3FF)) << (20 * slot)
    return word


def pilot_address(m):
    return PILOT_BASE + m // 4, m % 4


def pilot_field(i8, q8):
    return ((i8 & 0xFF) << 8) | (q8 & 0xFF)


def pilot_word(fields):
    word = 0
    for slot, field in enumerate(fields):
        word |= field << (16 * slot)
    return word


def unpack_pilot(word, slot):
    field = (word >> (16 * slot)) & 0xFFFF
    return to_signed(field >> 8, 8), to_signed(field, 8)


# TWIDDLE TABLE
def twiddle_table():
    table = []
    for k in range(256):
        angle = 2 * math.pi * k / 1024
        table.append((math.floor(32767 * math.cos(angle) + 0.5), math.floor(32767 * math.sin(angle) + 0.5)))
    return table


def twiddle_word(cos16, sin16):
    return ((cos16 & 0xFFFF) << 16) | (sin16 & 0xFFFF)


def twiddle(t, table):
    if t < 256:
        return table[t]
    base_cos, base_sin = table[t - 256]
    return -base_sin, base_cos


# LOAD
def bitrev10(value):
    return int(f"{value:010b}"[::-1], 2)


BITREV = np.array([bitrev10(a) for a in range(TAPS)])


def load(pilot_words, slot_valid, stale=None):
    """Return the IR memory after a load, as I and Q arrays.

    pilot_words holds the 143 words 854-996 of one buffer. Addresses that the
    load does not write keep stale (whatever the last refresh left there).
    """
    ir_i = np.zeros(TAPS, dtype=np.int64) if stale is None else stale[0].copy()
    ir_q = np.zeros(TAPS, dtype=np.int64) if stale is None else stale[1].copy()
    for m in range(PILOTS):
        word, slot = pilot_address(m)
        i8, q8 = unpack_pilot(pilot_words[word - PILOT_BASE], slot)
        if not slot_valid[slot]:
            i8 = q8 = 0
        ir_i[BITREV[m]] = i8 << 7
        ir_q[BITREV[m]] = q8 << 7
    return ir_i, ir_q


# IFFT
def clip16(values):
    return np.clip(values, -32768, 32767)


def ifft_stage_indices(stage):
    j = np.arange(512)
    span = 1 << stage
    a = ((j >> stage) << (stage + 1)) | (j & (span - 1))
    t = (j & (span - 1)) << (9 - stage)
    return a, a + span, t


def ifft(ir_i, ir_q, table, power=True):
    """In-place radix-2 DIT IFFT of one IR memory, as the engine runs it.

    The 512 butterflies of a stage touch disjoint word pairs, so a stage is
    evaluated as one vector operation over j = 0..511.
    """
    re = ir_i.astype(np.int64).copy()
    im = ir_q.astype(np.int64).copy()
    cos_of = np.array([twiddle(t, table)[0] for t in range(512)], dtype=np.int64)
    sin_of = np.array([twiddle(t, table)[1] for t in range(512)], dtype=np.int64)

    for stage in range(10):
        a, b, t = ifft_stage_indices(stage)
        a_re, a_im, b_re, b_im = re[a], im[a], re[b], im[b]

        # unwritten addresses read as zero
        if stage == 0:
            a_re = np.where(BITREV[a] >= PILOTS, 0, a_re)
            a_im = np.where(BITREV[a] >= PILOTS, 0, a_im)
            b_re = np.where(BITREV[b] >= PILOTS, 0, b_re)
            b_im = np.where(BITREV[b] >= PILOTS, 0, b_im)

        c, s = cos_of[t], sin_of[t]
        bw_re = (b_re * c - b_im * s + (1 << 14)) >> 15
        bw_im = (b_re * s + b_im * c + (1 << 14)) >> 15

        re[a] = clip16((a_re + bw_re + 1) >> 1)
        im[a] = clip16((a_im + bw_im + 1) >> 1)
        re[b] = clip16((a_re - bw_re + 1) >> 1)
        im[b] = clip16((a_im - bw_im + 1) >> 1)

    if power:
        return re * re + im * im
    return re, im


# MERGE
def merge(profiles, profile_valid):
    total = np.zeros(TAPS, dtype=np.int64)
    for profile, valid in zip(profiles, profile_valid):
        if valid:
            total += profile
    return total >> 3


# SEARCH
def search_origin(running_start):
    centre = ((3 * running_start) % 2048) >> 1
    return (centre + 512) % TAPS


def search(mg, running_start, gt):
    q0 = search_origin(running_start)
    window = sum(int(mg[(q0 + i) % TAPS]) for i in range(gt))
    best_q, best_energy = q0, window
    for n in range(1, TAPS):
        window += int(mg[(q0 + n + gt - 1) % TAPS]) - int(mg[(q0 + n - 1) % TAPS])
        window &= (1 << 42) - 1
        if window > best_energy:
            best_q, best_energy = (q0 + n) % TAPS, window
    return best_q, best_energy


# TRACKING LOOP
class Tracker:
    def __init__(self, kp=0x2B, ki=0x02, limit=64, threshold=0):
        self.kp = kp
        self.ki = ki
        self.limit = limit
        self.threshold = threshold
        self.running_start = 0
        self.integrator = 0

    def decide(self, q, energy, profiles_valid):
        """Loop decision after one search. Returns (step, held)."""
        if (energy >> 10) < self.threshold or not profiles_valid:
            return 0, True

        error = to_signed(2 * q - 3 * self.running_start, 11)
        integrator = sat(self.integrator + error, 16)
        u = (self.kp * error + self.ki * integrator + 128) >> 8
        bound = min(self.limit, 64)
        step = clip(u, -bound, bound)

        # integrate only while the step is not clipped, to avoid windup
        if step == u:
            self.integrator = integrator
        self.running_start = (self.running_start + step) % 2048
        return step, False


# WINDOW CONTROLLER
def next_window_start(start, guard, pending):
    return start + symbol_length(guard) + pending


def window_running_start(start, first_start, index, guard):
    return (start - first_start - index * symbol_length(guard)) % 2048


class StartQueue:
    """Running starts of the windows issued, as the pilot tap holds them."""

    def __init__(self):
        self.entries = []

    def push(self, running_start):
        self.entries.append(running_start)

    def symbol_start(self):
        # a symbol that meets an empty queue is discarded
        return self.entries[0] if self.entries else None

    def symbol_end(self):
        self.entries.pop(0)


# BRANCH BUFFER PILOT AREA
class PilotStore:
    def __init__(self):
        self.words = [[0] * PILOT_WORDS for _ in range(BRANCHES)]
        self.slot_valid = [False] * 4

    def write_symbol(self, phase, estimates):
        """estimates[b][p] = (I8, Q8) of pilot p of branch b."""
        for branch in range(BRANCHES):
            for p, (i8, q8) in enumerate(estimates[branch]):
                word, slot = pilot_address(phase + 4 * p)
                assert slot == phase
                index = word - PILOT_BASE
                mask = 0xFFFF << (16 * slot)
                self.words[branch][index] = (self.words[branch][index] & ~mask) | (pilot_field(i8, q8) << (16 * slot))
        self.slot_valid[phase] = True


def symbol_estimates(phase, values, running_start, centre=CENTRE, angle_unit=ANGLE_UNIT):
    """values[b][p] = (I12, Q12) of pilot p of branch b."""
    carriers = pilot_carriers(phase)
    return [
        [pilot_estimate(k, i12, q12, running_start, centre, angle_unit) for k, (i12, q12) in zip(carriers, branch_values)]
        for branch_values in values
    ]


# REFRESH
class Refresher:
    def __init__(self, engines=8, table=None):
        assert engines in (8, 4)
        self.engines = engines
        self.table = twiddle_table() if table is None else table
        self.count = 0
        self.profiles = [np.zeros(TAPS, dtype=np.int64) for _ in range(BRANCHES)]
        self.profile_valid = [False] * BRANCHES

    def served_branches(self):
        # Refreshes are counted from 0 at the arm, as PEAK[31:16] counts them,
        # so the first refresh serves branches 0 to 3.
        if self.engines == 8:
            return range(BRANCHES)
        return range(0, 4) if self.count % 2 == 0 else range(4, 8)

    def run(self, store, guard, tracker):
        """One refresh: load, IFFT, merge, search and loop decision."""
        flags = list(store.slot_valid)
        for branch in self.served_branches():
            power = self.profiles[branch]
            stale = (((power >> 16) ^ 0x8000) - 0x8000, ((power & 0xFFFF) ^ 0x8000) - 0x8000)
            ir_i, ir_q = load(store.words[branch], flags, stale)
            self.profiles[branch] = ifft(ir_i, ir_q, self.table)
            self.profile_valid[branch] = all(flags)

        mg = merge(self.profiles, self.profile_valid)
        gt = guard_taps(guard)
        q, energy = search(mg, tracker.running_start, gt)
        step, held = tracker.decide(q, energy, all(self.profile_valid))
        self.count += 1
        return {
            "q": q,
            "energy": energy,
            "step": step,
            "held": held,
            "running_start": tracker.running_start,
            "integrator": tracker.integrator,
            "mg": mg,
        }
