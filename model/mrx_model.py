# ---------------------------------------------------------------------------
# mrx_model.py  bit-accurate reference model of the receiver
# ---------------------------------------------------------------------------
"""Bit-accurate reference model of Cumin-MRX.

Every integer operation here is the definition that the RTL follows.
Beats, commits, re-encoded beats and BIST runs are applied in stream order.
"""

# ---------------------------------------------------------------------------
# Standard figures
# ---------------------------------------------------------------------------

# Second precoding weight w2 per precoding index, as (re, im) signs of
# (+-1 +-j)/2 (3GPP TS 25.214, Physical layer procedures (FDD), MIMO
# precoding weights). w1 = w3 = 1/sqrt(2), w4 = -w2.
PRECODING = ((1, 1), (1, -1), (-1, 1), (-1, -1))

# Angle of 2 w2 per precoding index in quarter turns from 45 degrees, so
# that w2' / w2 = j^(QUARTER[index'] - QUARTER[index])
QUARTER = (0, 3, 1, 2)

# w1 = 1/sqrt(2) as 181/256
W1_NUM = 181

# Levels per modulation (0 QPSK, 1 16QAM, 2 64QAM), see levels()
BITS_PER_SYMBOL = (2, 4, 6)
SYMBOLS_PER_BEAT = (15, 6, 3)
WORDS_PER_BEAT = (5, 2, 1)

# 1/sqrt(average power of the integer levels): 1/sqrt(2), 1/sqrt(10), 1/sqrt(42)
# as 24-bit mantissas of the float format below (exponent -1, -2, -3)
NORM_MANTISSA = (11863283, 10610843, 10355122)
NORM_EXPONENT = (-1, -2, -3)

SYMBOLS_PER_SLOT = 160
SLOTS_PER_TTI = 3
SYMBOLS_PER_TTI = 480
GROUPS = 160
CODES = 15
ESTIMATION_SYMBOLS = 128

# soft-symbol scale: a unit-power symbol maps to 32 LSB
SOFT_SCALE = 32

# ingress phases after a reset or a BIST drop
WAITING = 0
TRAINING = 1
RUNNING = 2


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def satu(value, bits):
    return max(0, min((1 << bits) - 1, value))


def rshr(value, shift):
    """Arithmetic right shift with rounding half up; no change for shift 0."""
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def isqrt(value):
    if value <= 0:
        return 0
    root = 1 << ((value.bit_length() + 1) // 2)
    while True:
        better = (root + value // root) // 2
        if better >= root:
            return root
        root = better


def rotate(value, quarter):
    """value (re, im) times j^quarter"""
    re, im = value
    return ((re, im), (-im, re), (-re, -im), (im, -re))[quarter % 4]


def quarter_turn(old_index, new_index):
    return (QUARTER[new_index] - QUARTER[old_index]) % 4


def turn_columns(g, quarter):
    """G of one finger turned to another precoding index, k = j^quarter:
    G1' = sat_13(rshr(G1 + G2 + k (G1 - G2), 1)), G2' likewise with -k."""
    if quarter == 0:
        return g
    turned = []
    for g1, g2 in g:
        total = (g1[0] + g2[0], g1[1] + g2[1])
        difference = (g1[0] - g2[0], g1[1] - g2[1])
        columns = []
        for stream_quarter in (quarter, quarter + 2):
            term = rotate(difference, stream_quarter)
            columns.append((sat(rshr(total[0] + term[0], 1), 13),
                            sat(rshr(total[1] + term[1], 1), 13)))
        turned.append(columns)
    return turned


def turn_gram(doubled, quarter):
    """Doubled Gram sums (2 R11, 2 R22, 2 Re R21, 2 Im R21) of G turned by
    k = j^quarter. R11 + R22 stays, and every halving here is exact."""
    t11, t22, t21_re, t21_im = doubled
    half_sum = (t11 + t22) >> 1
    half_difference = (t11 - t22) >> 1
    offset, t21_im_new = ((half_difference, t21_im), (-t21_im, half_difference),
                          (-half_difference, -t21_im), (t21_im, -half_difference))[quarter % 4]
    return [half_sum + offset, half_sum - offset, t21_re, t21_im_new]


# ---------------------------------------------------------------------------
# Float format of the precoder's solver
# ---------------------------------------------------------------------------
# A value is (sign, exponent, mantissa): mantissa 0 for zero, else in
# [2^23, 2^24); value = (-1)^sign * mantissa * 2^(exponent - 23).
# Every operation truncates; the RTL's solver reproduces these exactly.

ZERO = (0, 0, 0)
MANTISSA_BITS = 24
ONE = (0, 0, 1 << 23)


def f_from_int(value):
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    magnitude = -value if value < 0 else value
    length = magnitude.bit_length()
    if length > MANTISSA_BITS:
        mantissa = magnitude >> (length - MANTISSA_BITS)
    else:
        mantissa = magnitude << (MANTISSA_BITS - length)
    return (sign, length - 1, mantissa)


def f_from_half(value):
    """float(value / 2) for the Gram sums held with one fraction bit"""
    return f_scale(f_from_int(value), -1)


def f_neg(x):
    if x[2] == 0:
        return ZERO
    return (1 - x[0], x[1], x[2])


def f_scale(x, shift):
    if x[2] == 0:
        return ZERO
    return (x[0], x[1] + shift, x[2])


def f_mul(x, y):
    if x[2] == 0 or y[2] == 0:
        return ZERO
    product = x[2] * y[2]
    if product >> 47:
        return (x[0] ^ y[0], x[1] + y[1] + 1, product >> 24)
    return (x[0] ^ y[0], x[1] + y[1], product >> 23)


def f_add(x, y):
    if x[2] == 0:
        return y
    if y[2] == 0:
        return x
    if (x[1], x[2]) < (y[1], y[2]):
        x, y = y, x
    distance = x[1] - y[1]
    aligned = y[2] >> distance if distance < 48 else 0
    exponent = x[1]
    if x[0] == y[0]:
        mantissa = x[2] + aligned
        if mantissa >> MANTISSA_BITS:
            mantissa >>= 1
            exponent += 1
        return (x[0], exponent, mantissa)
    mantissa = x[2] - aligned
    if mantissa == 0:
        return ZERO
    while mantissa < (1 << 23):
        mantissa <<= 1
        exponent -= 1
    return (x[0], exponent, mantissa)


def f_sub(x, y):
    return f_add(x, f_neg(y))


def f_div(x, y):
    """x / y; zero when y is zero."""
    if x[2] == 0 or y[2] == 0:
        return ZERO
    quotient = (x[2] << 24) // y[2]
    if quotient >> 24:
        return (x[0] ^ y[0], x[1] - y[1], quotient >> 1)
    return (x[0] ^ y[0], x[1] - y[1] - 1, quotient)


def f_sqrt(x):
    """Square root; zero for zero and negative values."""
    if x[2] == 0 or x[0] == 1:
        return ZERO
    if x[1] % 2 == 0:
        return (0, x[1] // 2, isqrt(x[2] << 23))
    return (0, (x[1] - 1) // 2, isqrt(x[2] << 24))


def f_positive(x):
    return x[2] != 0 and x[0] == 0


def f_less(x, y):
    """x < y for any signs."""
    difference = f_sub(x, y)
    return difference[2] != 0 and difference[0] == 1


def f_to_int(x, fraction):
    """x * 2^fraction truncated toward zero."""
    if x[2] == 0:
        return 0
    shift = x[1] - 23 + fraction
    if shift >= 0:
        magnitude = x[2] << shift
    else:
        magnitude = x[2] >> (-shift) if -shift < 64 else 0
    return -magnitude if x[0] else magnitude


def f_value(x):
    return (-1) ** x[0] * x[2] * 2.0 ** (x[1] - 23)


# solver constants
ALPHA2_DEFAULT = (0, -5, 1 << 23)
ALPHA2_MIN = (0, -14, 1 << 23)
ALPHA2_MAX = ONE
F_480 = f_from_int(480)
F_64 = f_from_int(64)
F_SOFT = f_from_int(SOFT_SCALE)
F_TWO = f_from_int(2)


# ---------------------------------------------------------------------------
# Stream-1 levels from re-encoded bits
# ---------------------------------------------------------------------------

def sign_of(bit):
    return -1 if bit else 1


MAG64 = {(0, 0): 3, (0, 1): 1, (1, 0): 5, (1, 1): 7}


def levels(bits, modulation):
    """Integer (I, Q) level of one symbol from its B-bit field (b0 = LSB)."""
    b = [(bits >> index) & 1 for index in range(6)]
    if modulation == 0:
        return sign_of(b[0]), sign_of(b[1])
    if modulation == 1:
        return sign_of(b[0]) * (3 if b[2] else 1), sign_of(b[1]) * (3 if b[3] else 1)
    return sign_of(b[0]) * MAG64[(b[2], b[4])], sign_of(b[1]) * MAG64[(b[3], b[5])]


def modulation_index(field):
    return min(field, 2)


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

class Settings:
    def __init__(self, codes, mod1=0, mod2=0, s2_enable=1, pci=0, amp1=0, amp2=0):
        self.codes = codes & 0x7FFF
        self.mod1 = mod1 & 3
        self.mod2 = mod2 & 3
        self.s2_enable = 1 if s2_enable else 0
        self.pci = pci & 3
        self.amp1 = amp1 & 0xFFFF
        self.amp2 = amp2 & 0xFFFF

    def code_list(self):
        return [code for code in range(1, 16) if (self.codes >> (code - 1)) & 1]

    def copy(self):
        return Settings(self.codes, self.mod1, self.mod2, self.s2_enable, self.pci,
                        self.amp1, self.amp2)


# ---------------------------------------------------------------------------
# Buffer words and bank mapping
# ---------------------------------------------------------------------------

def bank_of(code_index, group):
    return (code_index + group) % 5


def address_of(code_index, group):
    return 3 * group + code_index // 5


def pack_stream2_symbol(re, im):
    return ((re & 0x3FF) << 10) | (im & 0x3FF)


def pack_soft(symbols):
    word = 0
    for index, (re, im) in enumerate(symbols):
        word |= (((re & 0xFF) << 8) | (im & 0xFF)) << (16 * index)
    return word


# ---------------------------------------------------------------------------
# Receiver
# ---------------------------------------------------------------------------

class Receiver:
    def __init__(self, num_fingers=12):
        self.num_fingers = num_fingers
        self.pending = None
        self.stream1 = []
        self.stream2 = []
        self.counters = {"missed": 0, "overrun": 0, "drop": 0,
                         "tti_taken": 0, "tti_taken_valid": 0, "tti_number": 0}
        self.flags = {"missed": 0, "overrun": 0, "bist_drop": 0}
        self.tti_count = 0xFFFF
        self.sets = [self._empty_set(), self._empty_set()]
        self.cancel = None
        self._clear_front()

    # -- front-end state, cleared by reset and by a BIST drop
    def _clear_front(self):
        fingers = self.num_fingers
        self.first_tti = True
        self.phase = WAITING
        self.current = None
        self.closed = False
        self.slot2_ended = False
        self.cut_hold = False
        self.current_id = 0
        self.next = None
        self.symbol = 0
        self.slot = 0
        self.advance = False
        self.pilot = [[[(0, 0), (0, 0)] for _ in range(2)] for _ in range(fingers)]
        self.noise = [0] * fingers
        self.previous = [None] * fingers
        self.g_active = [None] * fingers
        self.g_idle = [None] * fingers
        self.idle_index = 0
        self.formed_index = 0
        self.slot_index = 0
        self.gram_index = 0
        self.r_next = [0, 0, 0, 0]
        # current Gram sums, doubled to hold one fraction bit
        self.r_current = [0, 0, 0, 0]
        self.noise_sum = 0
        self.noise_fingers = 0
        self.shift_current = 0
        self.weights = {"m11": 0, "m12_re": 0, "m12_im": 0, "ms": 0, "b2": 0}
        self.solved = False
        self.tti_closed = False
        self.kept_sigma2 = ONE
        self.kept_alpha1 = ALPHA2_DEFAULT
        self.kept_alpha2 = ALPHA2_DEFAULT
        self.power = [0, 0]
        self.power_count = 0
        self.accumulators = {}
        self.words1 = {}

    @staticmethod
    def _empty_set():
        return {"state": "EMPTY", "tti": None, "words": {}, "context": None, "incoming": None}

    # -----------------------------------------------------------------------
    # Register side
    # -----------------------------------------------------------------------
    def commit(self, settings):
        if self.pending is None:
            self.pending = settings.copy()

    def reset_core(self):
        self.tti_count = 0xFFFF
        self.sets = [self._empty_set(), self._empty_set()]
        self.cancel = None
        for key in self.counters:
            self.counters[key] = 0
        self._clear_front()

    # -----------------------------------------------------------------------
    # Despread beats
    # -----------------------------------------------------------------------
    def beat(self, finger, code, rx0, rx1, slot_first, tti_first, symbol_last, tti=0,
             pilot_sign=0):
        if tti_first:
            self._tti_start(tti)
        elif self.phase == WAITING and not slot_first:
            return
        elif slot_first:
            # After a reset or a BIST drop every slot up to the next TTI trains the
            # estimator as the last slot of a TTI, so that its copy point and solve run.
            if self.phase == RUNNING:
                self.slot += 1
            else:
                self.phase = TRAINING
                self.slot = 2
            self.symbol = 0
            self.advance = False
        elif self.advance:
            self.symbol += 1
            self.advance = False
            if self.slot == 2 and self.symbol == SYMBOLS_PER_SLOT - 1:
                self._copy_point()

        if code == 0:
            self._pilot(finger, (rx0, rx1), pilot_sign)
        elif self.current is not None and (self.current.codes >> (code - 1)) & 1:
            self._matched_filter(finger, code, (rx0, rx1))

        if symbol_last:
            self._symbol_end()
            self.advance = True
        self.tti_closed = bool(symbol_last) and self.slot == 2 and self.symbol == SYMBOLS_PER_SLOT - 1

    def _tti_start(self, tti):
        # A TTI whose slot 2 has not ended is cut short by this beat. re_ready is
        # held from its handshake until the cut slot's terms are stored, but only
        # where bits can return, so the cut TTI's own set and stream 2 decide.
        self.cut_hold = (self.phase == RUNNING and not self.slot2_ended
                         and self.current is not None and self.current.s2_enable == 1)
        self.slot2_ended = False
        self.accumulators = {}

        # A slot cut before its solve is never solved, so its sums go. Slot 0
        # keeps the cut slot's effective channel, turned to the new TTI's
        # precoding index.
        self.r_next = [0, 0, 0, 0]
        self.noise_sum = 0
        self.noise_fingers = 0
        self.g_idle = [None] * self.num_fingers

        if self.first_tti:
            self._copy_point()
        self.phase = RUNNING
        self.current_id = tti & 0xFF
        self.closed = False
        self.tti_count = (self.tti_count + 1) & 0xFFFF
        self.counters["tti_number"] = self.tti_count
        self.slot = 0
        self.symbol = 0
        self.advance = False
        self.current = self.next
        self.next = None
        self.pending = None
        if self.current is None:
            self.counters["missed"] = min(0xFFFF, self.counters["missed"] + 1)
            self.flags["missed"] = 1
        else:
            self.counters["tti_taken"] = self.tti_count
            self.counters["tti_taken_valid"] = 1

        # Slot 0 after a cut slot takes its weights from the new TTI's settings.
        self.slot_index = self.current.pci if self.current is not None else 0
        if self.solved and not self.tti_closed:
            self._cut_weights()
        self._buffer_tti_start()

    def _copy_point(self):
        self.next = self.pending.copy() if self.pending is not None else None
        self.first_tti = False

    # -----------------------------------------------------------------------
    # Channel estimator
    # -----------------------------------------------------------------------
    def _pilot(self, finger, samples, pilot_sign):
        n = self.symbol
        if n < ESTIMATION_SYMBOLS:
            sign = -1 if pilot_sign else 1
            for r in range(2):
                re, im = samples[r]
                derotated = (re + im, im - re)
                if n == 0:
                    self.pilot[finger][r][0] = derotated
                    self.pilot[finger][r][1] = (sign * derotated[0], sign * derotated[1])
                else:
                    old0 = self.pilot[finger][r][0]
                    old1 = self.pilot[finger][r][1]
                    self.pilot[finger][r][0] = (old0[0] + derotated[0], old0[1] + derotated[1])
                    self.pilot[finger][r][1] = (old1[0] + sign * derotated[0],
                                                old1[1] + sign * derotated[1])
            if n == 0:
                self.noise[finger] = 0
            elif n % 16 != 0 and self.previous[finger] is not None \
                    and self.previous[finger][0] == n - 1:
                term = 0
                for r in range(2):
                    delta_re = samples[r][0] - self.previous[finger][1][r][0]
                    delta_im = samples[r][1] - self.previous[finger][1][r][1]
                    term += delta_re * delta_re + delta_im * delta_im
                self.noise[finger] += term
            self.previous[finger] = (n, samples)

        if n == SYMBOLS_PER_SLOT - 1:
            self._effective_channel(finger)

    def _effective_channel(self, finger):
        settings = self.next if self.slot == 2 else self.current
        pci = settings.pci if settings is not None else 0
        self.idle_index = pci
        w2_re, w2_im = PRECODING[pci]
        g = [[None, None], [None, None]]
        for r in range(2):
            h0 = (rshr(self.pilot[finger][r][0][0], 5), rshr(self.pilot[finger][r][0][1], 5))
            h1 = (rshr(self.pilot[finger][r][1][0], 5), rshr(self.pilot[finger][r][1][1], 5))
            a = (W1_NUM * h0[0], W1_NUM * h0[1])
            b = (128 * (w2_re * h1[0] - w2_im * h1[1]), 128 * (w2_re * h1[1] + w2_im * h1[0]))
            g[r][0] = (sat(rshr(a[0] + b[0], 8), 13), sat(rshr(a[1] + b[1], 8), 13))
            g[r][1] = (sat(rshr(a[0] - b[0], 8), 13), sat(rshr(a[1] - b[1], 8), 13))
        self.g_idle[finger] = g
        for r in range(2):
            g1 = g[r][0]
            g2 = g[r][1]
            self.r_next[0] += g1[0] * g1[0] + g1[1] * g1[1]
            self.r_next[1] += g2[0] * g2[0] + g2[1] * g2[1]
            # R21 = conj(G2) * G1
            self.r_next[2] += g2[0] * g1[0] + g2[1] * g1[1]
            self.r_next[3] += g2[0] * g1[1] - g2[1] * g1[0]
        self.noise_sum += self.noise[finger]
        self.noise_fingers += 1

    # -----------------------------------------------------------------------
    # Combiner
    # -----------------------------------------------------------------------
    def _matched_filter(self, finger, code, samples):
        g = self.g_active[finger]
        if g is None:
            return
        g = turn_columns(g, quarter_turn(self.formed_index, self.slot_index))
        z = self.accumulators.get(code, [(0, 0), (0, 0)])
        result = []
        for stream in range(2):
            total_re, total_im = z[stream]
            for r in range(2):
                g_re, g_im = g[r][stream]
                y_re, y_im = samples[r]
                total_re += g_re * y_re + g_im * y_im
                total_im += g_re * y_im - g_im * y_re
            result.append((wrap(total_re, 28), wrap(total_im, 28)))
        self.accumulators[code] = result

    def _symbol_end(self):
        # power sums restart with the first symbol of a slot
        if self.symbol == 0:
            self.power = [0, 0]
            self.power_count = 0
        if self.current is not None:
            for code in self.current.code_list():
                z = self.accumulators.get(code, [(0, 0), (0, 0)])
                self._combine(code, z)
        self.accumulators = {}
        if self.symbol == SYMBOLS_PER_SLOT - 1:
            self._slot_end()

    def _combine(self, code, z):
        shift = self.shift_current
        weights = self.weights
        index = SYMBOLS_PER_SLOT * self.slot + self.symbol
        group, position = divmod(index, 3)

        normalized = [(sat(rshr(z[s][0], shift), 18), sat(rshr(z[s][1], shift), 18)) for s in range(2)]
        z1, z2 = normalized
        sum_re = weights["m11"] * z1[0] + weights["m12_re"] * z2[0] - weights["m12_im"] * z2[1]
        sum_im = weights["m11"] * z1[1] + weights["m12_re"] * z2[1] + weights["m12_im"] * z2[0]
        soft = (sat(rshr(sum_re, weights["ms"]), 8), sat(rshr(sum_im, weights["ms"]), 8))

        word = self.words1.setdefault(code, [None, None, None])
        word[position] = soft
        if position == 2:
            self.stream1.append((code, group, pack_soft(word), self.current_id))
            self.words1[code] = [None, None, None]

        for s in range(2):
            scaled = (sat(rshr(z[s][0], shift + 3), 16), sat(rshr(z[s][1], shift + 3), 16))
            self.power[s] += scaled[0] * scaled[0] + scaled[1] * scaled[1]
        self.power_count += 1

        if self.current.s2_enable:
            b2 = weights["b2"]
            stored = (sat(rshr(z[1][0], b2), 10), sat(rshr(z[1][1], b2), 10))
            self._buffer_write(code - 1, group, position, stored)

    # -----------------------------------------------------------------------
    # Precoder: per-slot solve
    # -----------------------------------------------------------------------
    def _slot_end(self):
        last_slot = self.slot == 2
        this_tti = self.current
        if last_slot:
            self.slot2_ended = True
        next_tti = self.next if last_slot else self.current

        r11, r22, r21_re, r21_im = [f_from_half(v) for v in self.r_current]
        s2_now = this_tti.s2_enable if this_tti is not None else 0

        # noise power per receive sample
        if self.noise_fingers:
            sigma2 = f_div(f_from_int(self.noise_sum), f_mul(F_480, f_from_int(self.noise_fingers)))
        else:
            sigma2 = ONE

        # amplitudes from this slot's powers
        alpha2_1 = ALPHA2_DEFAULT
        alpha2_2 = ALPHA2_DEFAULT
        if self.power_count:
            per_symbol = f_div(F_64, f_from_int(self.power_count))
            mean1 = f_scale(f_mul(f_from_int(self.power[0]), per_symbol), 2 * self.shift_current)
            mean2 = f_scale(f_mul(f_from_int(self.power[1]), per_symbol), 2 * self.shift_current)
            e1 = f_sub(mean1, f_mul(sigma2, r11))
            e2 = f_sub(mean2, f_mul(sigma2, r22))
            a = f_mul(r11, r11)
            b = f_add(f_mul(r21_re, r21_re), f_mul(r21_im, r21_im))
            d = f_mul(r22, r22)
            if s2_now:
                det = f_sub(f_mul(a, d), f_mul(b, b))
                if f_positive(det):
                    n1 = f_sub(f_mul(d, e1), f_mul(b, e2))
                    n2 = f_sub(f_mul(a, e2), f_mul(b, e1))
                    alpha2_1 = self._clamp(f_div(n1, det))
                    alpha2_2 = self._clamp(f_div(n2, det))
            elif f_positive(a):
                alpha2_1 = self._clamp(f_div(e1, a))
        self.kept_sigma2 = sigma2
        self.kept_alpha1 = alpha2_1
        self.kept_alpha2 = alpha2_2
        self.solved = True

        # cancel terms of this slot from its own amplitudes and Gram sums, at the
        # scale with which its stream-2 symbols were stored
        b2_own = self.weights["b2"]
        mod1 = modulation_index(this_tti.mod1) if this_tti is not None else 0
        norm = (0, NORM_EXPONENT[mod1], NORM_MANTISSA[mod1])
        alpha1_own = f_sqrt(alpha2_1)
        alpha2_own = f_sqrt(alpha2_2)
        t21_scale = f_scale(f_mul(alpha1_own, norm), 4 - b2_own)
        t21_re = sat(f_to_int(f_mul(t21_scale, r21_re), 0), 16)
        t21_im = sat(f_to_int(f_mul(t21_scale, r21_im), 0), 16)
        q22_own = f_add(f_mul(alpha2_2, r22), sigma2)
        c2 = f_scale(f_div(f_mul(F_TWO, alpha2_own), q22_own), b2_own) if f_positive(q22_own) \
            else ZERO
        c2_fixed, cs = self._unsigned_fixed(c2)
        terms = {"t21_re": t21_re, "t21_im": t21_im, "c2": c2_fixed, "cs": cs}
        if this_tti is not None and this_tti.s2_enable:
            self._buffer_terms(self.slot, terms)

        # Slot 0 of a new TTI takes the amplitudes from its settings where they are given.
        if last_slot and next_tti is not None:
            if next_tti.amp1:
                alpha2_1 = self._clamp(f_scale(f_from_int(next_tti.amp1), -16))
            if next_tti.amp2:
                alpha2_2 = self._clamp(f_scale(f_from_int(next_tti.amp2), -16))
        s2_next = next_tti.s2_enable if next_tti is not None else 0
        shift_next = max(0, max(self.r_next[0], self.r_next[1]).bit_length() - 15)
        gram = [f_from_int(v) for v in self.r_next]
        # Stream-2 word scale from this slot's stream-2 power, or at a TTI start from
        # the power that the new TTI's own amplitudes give
        level = None if last_slot else (mean2 if self.power_count else ZERO)
        weights = self._weights(alpha2_1, alpha2_2, s2_next, gram, shift_next, sigma2, level)

        # swap
        self.g_active = self.g_idle
        self.g_idle = [None] * self.num_fingers
        self.formed_index = self.idle_index
        self.slot_index = self.idle_index
        self.gram_index = self.idle_index
        self.r_current = [2 * v for v in self.r_next]
        self.r_next = [0, 0, 0, 0]
        self.noise_sum = 0
        self.noise_fingers = 0
        self.shift_current = shift_next
        self.weights = weights
        self.power = [0, 0]
        self.power_count = 0

    def _weights(self, alpha2_1, alpha2_2, s2_next, gram, shift, sigma2, level=None):
        """Steps 5 and 6: weights and buffer scale of the next slot from the Gram sums
        gram, their shift and the amplitudes of step 4. level None takes the stream-2
        level that the new amplitudes give, as at a TTI start."""
        if not s2_next:
            alpha2_2 = ZERO
        alpha1 = f_sqrt(alpha2_1)
        alpha2 = f_sqrt(alpha2_2)
        alpha12 = f_mul(alpha1, alpha2)
        n11, n22, n21_re, n21_im = gram
        q11 = f_add(f_mul(alpha2_1, n11), sigma2)
        q22 = f_add(f_mul(alpha2_2, n22), sigma2)
        mean2_next = f_mul(q22, n22)

        # A single stream is weighted by alpha1 / q11, which stays finite when sigma2 is 0.
        if not s2_next:
            q22 = ONE
        q21_re = f_mul(alpha12, n21_re)
        q21_im = f_mul(alpha12, n21_im)
        det_q = f_sub(f_mul(q11, q22), f_add(f_mul(q21_re, q21_re), f_mul(q21_im, q21_im)))
        inverse = f_div(F_SOFT, det_q) if f_positive(det_q) else ZERO
        inverse = f_scale(inverse, shift)
        m11 = f_mul(f_mul(q22, alpha1), inverse)
        k12 = f_mul(alpha2, inverse)
        m12_re = f_neg(f_mul(q21_re, k12))
        m12_im = f_mul(q21_im, k12)
        fixed, ms = self._block_fixed([m11, m12_re, m12_im], 14, 63, signed=True)

        if level is None:
            level = mean2_next
        if f_positive(level):
            b2 = max(0, min(31, f_sqrt(level)[1] - 6))
        else:
            b2 = min(31, shift + 6)
        return {"m11": fixed[0], "m12_re": fixed[1], "m12_im": fixed[2], "ms": ms, "b2": b2}

    def _cut_weights(self):
        # Slot 0 after a cut slot: the kept Gram sums turned to the new TTI's
        # precoding index, then steps 4 to 6 as at a TTI start, with sigma2 and
        # the step-2 amplitudes of the last solve
        quarter = quarter_turn(self.gram_index, self.slot_index)
        self.r_current = turn_gram(self.r_current, quarter)
        self.gram_index = self.slot_index
        self.shift_current = max(0, (self.r_current[0] | self.r_current[1]).bit_length() - 16)
        alpha2_1 = self.kept_alpha1
        alpha2_2 = self.kept_alpha2
        s2_next = 0
        if self.current is not None:
            if self.current.amp1:
                alpha2_1 = self._clamp(f_scale(f_from_int(self.current.amp1), -16))
            if self.current.amp2:
                alpha2_2 = self._clamp(f_scale(f_from_int(self.current.amp2), -16))
            s2_next = self.current.s2_enable
        gram = [f_from_half(v) for v in self.r_current]
        self.weights = self._weights(alpha2_1, alpha2_2, s2_next, gram, self.shift_current,
                                     self.kept_sigma2)

    @staticmethod
    def _clamp(value):
        if f_less(value, ALPHA2_MIN):
            return ALPHA2_MIN
        if f_less(ALPHA2_MAX, value):
            return ALPHA2_MAX
        return value

    @staticmethod
    def _block_fixed(values, top, largest_shift, signed):
        exponents = [v[1] for v in values if v[2] != 0]
        if not exponents:
            return [0] * len(values), 0
        shift = max(0, min(largest_shift, top - max(exponents)))
        mantissas = [sat(f_to_int(v, shift), 16) for v in values]
        return mantissas, shift

    @staticmethod
    def _unsigned_fixed(value):
        if value[2] == 0:
            return 0, 0
        shift = max(0, min(31, 15 - value[1]))
        return satu(f_to_int(value, shift), 16), shift

    # -----------------------------------------------------------------------
    # Symbol buffer
    # -----------------------------------------------------------------------
    def _buffer_tti_start(self):
        index = self.tti_count & 1
        other = self.sets[1 - index]
        if other["state"] == "WRITING":
            other["state"] = "FULL"
        # The older TTI in this set stays readable until the new TTI's first write.
        target = self.sets[index]
        target["incoming"] = None
        if self.current is not None and self.current.s2_enable:
            target["incoming"] = {"codes": self.current.code_list(),
                                  "mod1": modulation_index(self.current.mod1),
                                  "s2_enable": self.current.s2_enable,
                                  "tti": self.tti_count, "id": self.current_id}

    def _buffer_write(self, code_index, group, position, stored):
        index = self.tti_count & 1
        target = self.sets[index]
        if target["state"] != "WRITING":
            if target["state"] in ("FULL", "READING"):
                if isinstance(self.cancel, dict) and self.cancel["set"] == index and not self.cancel["done"]:
                    self.cancel["overrun"] = True
            incoming = target["incoming"]
            target["state"] = "WRITING"
            target["words"] = {}
            target["tti"] = incoming["tti"]
            target["context"] = {"codes": incoming["codes"], "mod1": incoming["mod1"],
                                 "s2_enable": incoming["s2_enable"], "id": incoming["id"],
                                 "terms": [None, None, None]}
        word = target["words"].setdefault((code_index, group), [None, None, None])
        word[position] = stored

    def _buffer_terms(self, slot, terms):
        target = self.sets[self.tti_count & 1]
        if target["state"] in ("WRITING", "FULL") and target["tti"] == self.tti_count:
            target["context"]["terms"][slot] = terms
            # The slot-2 terms close a full TTI, so its set turns FULL here and the TTI is
            # no longer the one in progress. A TTI cut before slot 2 waits for ds_tti_first.
            if slot == 2 and target["state"] == "WRITING":
                target["state"] = "FULL"
                self.closed = True

    # -----------------------------------------------------------------------
    # Canceller
    # -----------------------------------------------------------------------
    def re_beat(self, data, first, tti=0):
        if first:
            self._select_set(tti & 0xFF)
        state = self.cancel
        if state == "dropped":
            # Beats of a TTI that a BIST run dropped, until the next re_first
            return
        if state is None or state["overrun"] or state["done"]:
            self.counters["overrun"] = min(0xFFFF, self.counters["overrun"] + 1)
            self.flags["overrun"] = 1
            return
        buffer_set = self.sets[state["set"]]
        context = buffer_set["context"]
        modulation = context["mod1"]
        width = BITS_PER_SYMBOL[modulation]
        for word_index in range(WORDS_PER_BEAT[modulation]):
            code = context["codes"][state["code"]]
            code_index = code - 1
            group = state["symbol"] // 3
            stored = buffer_set["words"].get((code_index, group), [None, None, None])
            soft = []
            for position in range(3):
                field = (data >> (width * (3 * word_index + position))) & ((1 << width) - 1)
                level = levels(field, modulation)
                index = 3 * group + position
                slot = 0 if index < 160 else (1 if index < 320 else 2)
                terms = context["terms"][slot]
                soft.append(self._cancel_symbol(stored[position], level, terms))
            self.stream2.append((code, group, pack_soft(soft), context["id"]))
            state["symbol"] += 3
            if state["symbol"] == SYMBOLS_PER_TTI:
                state["symbol"] = 0
                state["code"] += 1
                if state["code"] == len(context["codes"]):
                    state["done"] = True
                    buffer_set["state"] = "EMPTY"
                    return

    @staticmethod
    def _cancel_symbol(stored, level, terms):
        if stored is None:
            stored = (0, 0)
        if terms is None:
            terms = {"t21_re": 0, "t21_im": 0, "c2": 0, "cs": 0}
        p_re = terms["t21_re"] * level[0] - terms["t21_im"] * level[1]
        p_im = terms["t21_re"] * level[1] + terms["t21_im"] * level[0]
        d_re = (stored[0] << 4) - p_re
        d_im = (stored[1] << 4) - p_im
        out_re = sat(rshr(d_re * terms["c2"], terms["cs"]), 8)
        out_im = sat(rshr(d_im * terms["c2"], terms["cs"]), 8)
        return (out_re, out_im)

    def _select_set(self, tti):
        candidates = [index for index in range(2)
                      if self.sets[index]["state"] == "FULL"
                      and self.sets[index]["context"]["s2_enable"]
                      and self.sets[index]["context"]["id"] == tti]
        if not candidates:
            self.cancel = None
            return
        oldest = max(candidates, key=lambda index: (self.tti_count - self.sets[index]["tti"]) & 0xFFFF)
        self.sets[oldest]["state"] = "READING"
        self.cancel = {"set": oldest, "code": 0, "symbol": 0, "overrun": False, "done": False}

    # -----------------------------------------------------------------------
    # BIST
    # -----------------------------------------------------------------------
    def bist(self):
        dropped = 1 if (self.current is not None and self.phase == RUNNING
                        and not self.closed) else 0
        dropped += sum(1 for buffer_set in self.sets if buffer_set["state"] in ("FULL", "READING"))
        self.counters["drop"] = min(0xFFFF, self.counters["drop"] + dropped)
        if dropped:
            self.flags["bist_drop"] = 1
        self.sets = [self._empty_set(), self._empty_set()]
        self.cancel = "dropped"
        self._clear_front()
