# Bit-exact reference model of the Kleve-CPR engine.

import math
from dataclasses import dataclass, field

# TABLES

PILOT_NUMERATOR = 3052497
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]


def round_positive(value):
    return int(math.floor(value + 0.5))


def sine_table():
    return [round_positive(511 * math.sin(2 * math.pi * k / 1024)) for k in range(257)]


def pilot_recip_table():
    table = []
    for j in range(32):
        divisor = (32 + j) * 32
        table.append((2 * PILOT_NUMERATOR + divisor) // (2 * divisor))
    return table


def phase_scale_table():
    return {q: round_positive(2 ** 20 / (32 * math.pi * q)) for q in range(2, 99)}


def gain_scale_table():
    return {q: (2 * 65536 + q) // (2 * q) for q in range(2, 99)}


SINE = sine_table()
PILOT_RECIP = pilot_recip_table()
PHASE_SCALE = phase_scale_table()
GAIN_SCALE = gain_scale_table()

# ARITHMETIC


def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat(value, low, high):
    return max(low, min(high, value))


def sat_signed(value, bits):
    return sat(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def check_signed(value, bits, name):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), f"{name} = {value} exceeds {bits}-bit signed"
    return value


def check_unsigned(value, bits, name):
    assert 0 <= value < (1 << bits), f"{name} = {value} exceeds {bits}-bit unsigned"
    return value


# CONFIGURATION


@dataclass(frozen=True)
class Config:
    scale: int = 16
    llr_shift: int = 6
    rel_shift: int = 6
    prior1: int = 0
    prior3: int = 0
    prior5: int = 0
    prior7: int = 0
    pilot_weight: int = 16
    pilot_pattern: int = 0
    fit_phase_en: int = 1
    fit_gain_en: int = 1

    def __post_init__(self):
        check_unsigned(self.scale, 8, "scale")
        check_unsigned(self.llr_shift, 4, "llr_shift")
        check_unsigned(self.rel_shift, 5, "rel_shift")
        for level in (1, 3, 5, 7):
            check_unsigned(self.prior(level), 8, f"prior{level}")
        check_unsigned(self.pilot_weight, 6, "pilot_weight")
        check_unsigned(self.pilot_pattern, 8, "pilot_pattern")
        check_unsigned(self.fit_phase_en, 1, "fit_phase_en")
        check_unsigned(self.fit_gain_en, 1, "fit_gain_en")

    def prior(self, level):
        return getattr(self, f"prior{level}")

    def demap_register(self):
        return self.scale | (self.llr_shift << 8) | (self.rel_shift << 16)

    def prior_register(self):
        return self.prior1 | (self.prior3 << 8) | (self.prior5 << 16) | (self.prior7 << 24)

    def pilot_register(self):
        return (self.pilot_weight | (self.pilot_pattern << 8)
                | (self.fit_phase_en << 16) | (self.fit_gain_en << 17))

    @classmethod
    def from_registers(cls, demap, prior, pilot):
        return cls(
            scale=demap & 0xFF,
            llr_shift=(demap >> 8) & 0xF,
            rel_shift=(demap >> 16) & 0x1F,
            prior1=prior & 0xFF,
            prior3=(prior >> 8) & 0xFF,
            prior5=(prior >> 16) & 0xFF,
            prior7=(prior >> 24) & 0xFF,
            pilot_weight=pilot & 0x3F,
            pilot_pattern=(pilot >> 8) & 0xFF,
            fit_phase_en=(pilot >> 16) & 1,
            fit_gain_en=(pilot >> 17) & 1,
        )


RESET_CONFIG = Config()


@dataclass(frozen=True)
class Line:
    theta0: int   # 2^-20 turn, u20
    slope: int    # 2^-20 turn per symbol, s18
    gain0: int    # Q2.16, u18
    gain_slope: int  # 2^-16 per symbol, s16

    def __post_init__(self):
        check_unsigned(self.theta0, 20, "theta0")
        check_signed(self.slope, 18, "slope")
        check_unsigned(self.gain0, 18, "gain0")
        check_signed(self.gain_slope, 16, "gain_slope")


# PILOT UNIT

PILOT_POSITIONS = (0, 32, 64, 96)
PILOT_LEVELS = ((5, 5), (-5, 5), (-5, -5), (5, -5))


def pilot_quadrant(pattern, index):
    return (pattern >> (2 * index)) & 3


def pilot_symbol(pattern, index):
    return PILOT_LEVELS[pilot_quadrant(pattern, index)]


def pilot_derotate(x_i, x_q, quadrant):
    check_signed(x_i, 8, "pilot x_i")
    check_signed(x_q, 8, "pilot x_q")
    if quadrant == 0:
        return x_i, x_q
    if quadrant == 1:
        return x_q, -x_i
    if quadrant == 2:
        return -x_i, -x_q
    return -x_q, x_i


def cordic(v_i, v_q):
    check_signed(v_i, 9, "cordic v_i")
    check_signed(v_q, 9, "cordic v_q")
    if v_i < 0:
        x, y, z = -v_i, -v_q, 32768
    else:
        x, y, z = v_i, v_q, 0
    x <<= 6
    y <<= 6
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    phase = (z - 8192) % 65536
    return phase, check_unsigned(x, 15, "cordic magnitude")


def pilot_gain(magnitude):
    if magnitude < 1024:
        return 1023
    exponent = magnitude.bit_length() - 1
    mantissa = magnitude >> (exponent - 5)
    assert 10 <= exponent <= 14 and 32 <= mantissa <= 63
    return min(1023, PILOT_RECIP[mantissa - 32] >> (exponent - 10))


def unwrap(phases):
    unwrapped = [phases[0]]
    for phase in phases[1:]:
        step = (phase - unwrapped[-1]) % 65536
        if step >= 32768:
            step -= 65536
        unwrapped.append(unwrapped[-1] + step)
    # With phi_0 unsigned the range is -98304..163836, one bit more than 18-bit signed.
    # Taking u_0 as signed phi_0 fits 18 bits and gives the same line.
    for value in unwrapped:
        check_signed(value, 19, "unwrapped pilot phase")
    return unwrapped


def pilot(pilots, pattern):
    phases = []
    gains = []
    for index, (x_i, x_q) in enumerate(pilots):
        v_i, v_q = pilot_derotate(x_i, x_q, pilot_quadrant(pattern, index))
        phase, magnitude = cordic(v_i, v_q)
        phases.append(phase)
        gains.append(check_unsigned(pilot_gain(magnitude), 10, "pilot gain"))
    u0, u1, u2, u3 = unwrap(phases)

    phase_sum = -3 * u0 - u1 + u2 + 3 * u3
    slope = sat_signed(rnd(phase_sum * 3277, 16), 18)
    theta0 = (4 * (u0 + u1 + u2 + u3) - 48 * slope) % (1 << 20)

    c0, c1, c2, c3 = gains
    gain_sum = -3 * c0 - c1 + c2 + 3 * c3
    gain_slope = sat_signed(rnd(gain_sum * 52429, 16), 16)
    gain0 = sat(64 * (c0 + c1 + c2 + c3) - 48 * gain_slope, 0, 262143)
    return Line(theta0, slope, gain0, gain_slope)


# LINE GENERATOR


def line(coefficients, n):
    assert 0 <= n < 128
    theta = (coefficients.theta0 + n * coefficients.slope) % (1 << 20)
    phase = ((theta + 512) >> 10) % 1024
    gain_exact = coefficients.gain0 + n * coefficients.gain_slope
    gain = sat(rnd(gain_exact, 8), 0, 1023)
    return phase, gain


# ROTATOR


def sine_cosine(phase):
    check_unsigned(phase, 10, "phase")
    quadrant = phase >> 8
    k = phase & 255
    if quadrant == 0:
        return SINE[k], SINE[256 - k]
    if quadrant == 1:
        return SINE[256 - k], -SINE[k]
    if quadrant == 2:
        return -SINE[k], -SINE[256 - k]
    return -SINE[256 - k], SINE[k]


def rotate(x_i, x_q, phase, gain):
    check_signed(x_i, 8, "rotator x_i")
    check_signed(x_q, 8, "rotator x_q")
    check_unsigned(gain, 10, "rotator gain")
    sine, cosine = sine_cosine(phase)
    product_i = x_i * cosine + x_q * sine
    product_q = x_q * cosine - x_i * sine
    y_i = sat_signed(rnd(product_i * gain, 17), 9)
    y_q = sat_signed(rnd(product_q * gain, 17), 9)
    return y_i, y_q


# DEMAPPER

LEVELS = tuple(2 * i - 7 for i in range(8))
GRAY = tuple(i ^ (i >> 1) for i in range(8))


def demap(y, config):
    check_signed(y, 9, "demapper y")
    scale = config.scale
    product = scale * y
    metrics = []
    for level in LEVELS:
        magnitude = abs(level)
        cost = 8 * scale * magnitude * magnitude + (config.prior(magnitude) << 6)
        metrics.append(cost - level * product)
    raw = []
    for bit in range(3):
        ones = min(m for i, m in enumerate(metrics) if (GRAY[i] >> bit) & 1)
        zeros = min(m for i, m in enumerate(metrics) if not (GRAY[i] >> bit) & 1)
        raw.append(ones - zeros)
    best = metrics.index(min(metrics))
    margin = min(abs(value) for value in raw)
    return raw, LEVELS[best], margin


def llr(raw, llr_shift):
    return [sat(rnd(value, llr_shift), -15, 15) for value in raw]


def weight(margin_i, margin_q, rel_shift):
    return min(15, min(margin_i, margin_q) >> rel_shift)


# ERROR UNIT


def error(y_i, y_q, k_i, k_q):
    check_signed(y_i, 9, "error y_i")
    check_signed(y_q, 9, "error y_q")
    assert abs(k_i) in (1, 3, 5, 7) and abs(k_q) in (1, 3, 5, 7)
    q = k_i * k_i + k_q * k_q
    cross = y_q * k_i - y_i * k_q
    dot = y_i * k_i + y_q * k_q
    error_phase = sat_signed(rnd(cross * PHASE_SCALE[q], 4), 12)
    error_gain = sat_signed(rnd(dot * GAIN_SCALE[q], 8) - 4096, 12)
    return error_phase, error_gain


# ACCUMULATOR


@dataclass(frozen=True)
class Sums:
    weight: int
    weight_n: int
    weight_nn: int
    phase0: int
    phase1: int
    gain0: int
    gain1: int


def accumulate(terms):
    totals = [0] * 7
    for n, w, error_phase, error_gain in terms:
        check_unsigned(w, 6, "weight")
        totals[0] += w
        totals[1] += w * n
        totals[2] += w * n * n
        totals[3] += w * error_phase
        totals[4] += w * n * error_phase
        totals[5] += w * error_gain
        totals[6] += w * n * error_gain
    return Sums(*totals)


# FITTER


def fit_solve(sums):
    determinant = sums.weight * sums.weight_nn - sums.weight_n ** 2
    check_unsigned(determinant, 40, "determinant")
    if determinant == 0:
        return 0, 0, 0, 0
    numerator_a = sums.weight_nn * sums.phase0 - sums.weight_n * sums.phase1
    numerator_b = sums.weight * sums.phase1 - sums.weight_n * sums.phase0
    numerator_ag = sums.weight_nn * sums.gain0 - sums.weight_n * sums.gain1
    numerator_bg = sums.weight * sums.gain1 - sums.weight_n * sums.gain0
    leading_zeros = 40 - determinant.bit_length()
    normalized = (determinant << leading_zeros) >> 24
    assert 32768 <= normalized < 65536
    reciprocal = check_unsigned((1 << 31) // normalized, 17, "reciprocal")
    a = sat_signed(rnd(numerator_a * reciprocal, 51 - leading_zeros), 20)
    b = sat_signed(rnd(numerator_b * reciprocal, 51 - leading_zeros), 18)
    ag = sat_signed(rnd(numerator_ag * reciprocal, 47 - leading_zeros), 21)
    bg = sat_signed(rnd(numerator_bg * reciprocal, 47 - leading_zeros), 18)
    return a, b, ag, bg


def fit(sums, initial, config):
    a, b, ag, bg = fit_solve(sums)
    theta0, slope = initial.theta0, initial.slope
    gain0, gain_slope = initial.gain0, initial.gain_slope
    if config.fit_phase_en:
        theta0 = (theta0 + a) % (1 << 20)
        slope = sat_signed(slope + b, 18)
    if config.fit_gain_en:
        gain0 = sat(initial.gain0 - rnd(initial.gain0 * ag, 20), 0, 262143)
        gain_slope = sat_signed(initial.gain_slope - rnd(initial.gain0 * bg, 20), 16)
    return Line(theta0, slope, gain0, gain_slope)


# LINE REGISTER


def line_register(coefficients):
    """LINE as read over AXI: slope sign-extended above theta0 bits 19 to 10."""
    return ((coefficients.slope & 0x3FFFFF) << 10) | (coefficients.theta0 >> 10)


# BLOCK


@dataclass
class BlockResult:
    initial: Line
    refined: Line
    llrs: list        # 128 lists of six LLRs, I b0..b2 then Q b0..b2
    weights: list     # first-pass weight of each symbol
    errors: list      # first-pass (e_p, e_g) of each symbol
    sums: Sums
    coefficients: tuple  # (a, b, ag, bg)


def first_pass(symbols, initial, config):
    terms = []
    for n, (x_i, x_q) in enumerate(symbols):
        phase, gain = line(initial, n)
        y_i, y_q = rotate(x_i, x_q, phase, gain)
        if n in PILOT_POSITIONS:
            k_i, k_q = pilot_symbol(config.pilot_pattern, n // 32)
            w = config.pilot_weight
        else:
            _, k_i, margin_i = demap(y_i, config)
            _, k_q, margin_q = demap(y_q, config)
            w = weight(margin_i, margin_q, config.rel_shift)
        error_phase, error_gain = error(y_i, y_q, k_i, k_q)
        terms.append((n, w, error_phase, error_gain))
    return terms


def second_pass(symbols, refined, config):
    llrs = []
    for n, (x_i, x_q) in enumerate(symbols):
        phase, gain = line(refined, n)
        y_i, y_q = rotate(x_i, x_q, phase, gain)
        raw_i, _, _ = demap(y_i, config)
        raw_q, _, _ = demap(y_q, config)
        llrs.append(llr(raw_i, config.llr_shift) + llr(raw_q, config.llr_shift))
    return llrs


def block(symbols, config, second_line=None):
    assert len(symbols) == 128
    initial = pilot([symbols[n] for n in PILOT_POSITIONS], config.pilot_pattern)
    terms = first_pass(symbols, initial, config)
    sums = accumulate(terms)
    refined = fit(sums, initial, config)
    llrs = second_pass(symbols, refined if second_line is None else second_line, config)
    return BlockResult(
        initial=initial,
        refined=refined,
        llrs=llrs,
        weights=[term[1] for term in terms],
        errors=[(term[2], term[3]) for term in terms],
        sums=sums,
        coefficients=fit_solve(sums),
    )


# PIN FORMATS


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word_symbols(data):
    symbols = []
    for lane in range(4):
        x_i = to_signed(data >> (16 * lane), 8)
        x_q = to_signed(data >> (16 * lane + 8), 8)
        symbols.append((x_i, x_q))
    return symbols


def pack_word(symbols):
    data = 0
    for lane, (x_i, x_q) in enumerate(symbols):
        check_signed(x_i, 8, "sample I")
        check_signed(x_q, 8, "sample Q")
        data |= ((x_i & 0xFF) | ((x_q & 0xFF) << 8)) << (16 * lane)
    return data


def pack_llrs(lanes):
    data = 0
    for lane, values in enumerate(lanes):
        for j, value in enumerate(values):
            check_signed(value, 5, "LLR")
            data |= (value & 0x1F) << (30 * lane + 5 * j)
    return data


# CYCLE-LEVEL STREAM

LATENCY_PINS = 111
FIT_EDGE_PINS = 96     # start pin cycle to the pin cycle whose closing edge registers the refined line
RESET_EDGE_PINS = 2    # low reset pin to the pin cycle whose closing edge resets the core
FLAG_ABORTED = 1
FLAG_AXI_RESET = 2
FLAG_FORGOTTEN = 4


@dataclass
class StimLine:
    reset_n: int
    valid: int
    start: int
    data: int

    def encode(self):
        return f"{(self.reset_n << 66) | (self.valid << 65) | (self.start << 64) | self.data:017x}"

    @classmethod
    def decode(cls, text):
        value = int(text, 16)
        return cls((value >> 66) & 1, (value >> 65) & 1, (value >> 64) & 1, value & ((1 << 64) - 1))


@dataclass
class BlockRecord:
    start: int           # pin cycle of word 0
    config: Config
    flags: int
    bank: int = -1
    words: list = field(default_factory=list)
    complete: bool = False
    result: BlockResult = None
    line_written: bool = False
    line_value: int = 0

    def encode(self):
        fields = (self.start, self.config.demap_register(), self.config.prior_register(),
                  self.config.pilot_register(), self.flags)
        return "".join(f"{value:08x}" for value in fields)

    def encode_line(self):
        return f"{self.start + FIT_EDGE_PINS:08x}{self.line_value:08x}{int(self.line_written):01x}"


@dataclass
class StreamResult:
    blocks: list
    outputs: list        # (pin cycle, llr_start, llr_data)
    completed: int
    aborted: int

    def expect_lines(self):
        return [f"{cycle:08x}{start:01x}{data:030x}" for cycle, start, data in self.outputs]

    def counts_line(self):
        return f"{self.completed & 0xFFFFFFFF:08x}{self.aborted & 0xFFFFFFFF:08x}"

    def line_lines(self):
        return [record.encode_line() for record in self.blocks]


def stream(stimulus, config_at):
    """config_at maps the pin cycle of every start to (Config, from_axi_reset)."""
    reset_pins = [line.reset_n for line in stimulus]

    def pin(cycle):
        return 1 if cycle < 0 else reset_pins[cycle]

    low_cycles = [cycle for cycle, value in enumerate(reset_pins) if not value]
    blocks = []
    current = None
    next_bank = 0
    completed = 0
    aborted = 0

    def new_record(cycle, flags=0):
        config, from_reset = config_at[cycle]
        if from_reset:
            assert config == RESET_CONFIG
            flags |= FLAG_AXI_RESET
        record = BlockRecord(cycle, config, flags)
        blocks.append(record)
        return record

    for cycle, stim in enumerate(stimulus):
        run = pin(cycle - 1) and pin(cycle - 2)
        framer_running = pin(cycle - 1)
        taken = stim.valid and run

        # refused starts
        if stim.valid and stim.start and not run:
            new_record(cycle, FLAG_FORGOTTEN)

        # framer in reset
        if not framer_running:
            if current is not None:
                current.flags |= FLAG_FORGOTTEN
                current = None
            next_bank = 0
            completed = 0
            aborted = 0
            continue

        # block in progress
        if current is not None:
            if taken and not stim.start:
                current.words.append(stim.data)
                if len(current.words) == 32:
                    current.complete = True
                    completed += 1
                    next_bank = (next_bank + 1) % 4
                    current = None
                continue
            current.flags |= FLAG_ABORTED
            aborted += 1
            current = None

        # block start
        if taken and stim.start:
            current = new_record(cycle)
            current.bank = next_bank
            current.words.append(stim.data)

    outputs = []
    for record in blocks:
        if not record.complete:
            continue
        symbols = [symbol for data in record.words for symbol in word_symbols(data)]
        record.result = block(symbols, record.config)
        resets = [r for r in low_cycles if r >= record.start]
        cutoff = resets[0] + 2 if resets else None
        for word in range(32):
            due = record.start + word + LATENCY_PINS
            if cutoff is not None and due >= cutoff:
                record.flags |= FLAG_FORGOTTEN
                continue
            lanes = record.result.llrs[4 * word:4 * word + 4]
            outputs.append((due, int(word == 0), pack_llrs(lanes)))

    line_timeline(blocks, low_cycles)

    outputs.sort()
    for earlier, later in zip(outputs, outputs[1:]):
        assert earlier[0] < later[0], f"two LLR words due in pin cycle {later[0]}"
    last_low = low_cycles[-1] if low_cycles else -1
    final_blocks = sum(1 for record in blocks if record.complete and record.start > last_low)
    assert final_blocks == completed
    assert outputs == [] or outputs[-1][0] + 40 < len(stimulus), "stimulus ends before the last block is counted"
    return StreamResult(blocks, outputs, completed, aborted)


def line_timeline(blocks, low_cycles):
    """Sets LINE as it stands after the edge at which each block's fit registers, or would register, its line."""
    # A reset pin low up to two cycles before that edge forgets the block, and a reset wins over a fit at one edge.
    events = []
    for record in blocks:
        edge = record.start + FIT_EDGE_PINS
        cut = any(record.start <= low <= edge - RESET_EDGE_PINS for low in low_cycles)
        record.line_written = record.complete and not cut
        if record.line_written:
            events.append((edge, 1, line_register(record.result.refined)))
    events += [(low + RESET_EDGE_PINS, 0, 0) for low in low_cycles]
    events.sort(key=lambda event: (event[0], -event[1]))
    value = 0
    position = 0
    for record in blocks:
        edge = record.start + FIT_EDGE_PINS
        while position < len(events) and events[position][0] <= edge:
            value = events[position][2]
            position += 1
        record.line_value = value
