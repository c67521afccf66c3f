# Writes the engine test cases under tests/cases/ from the reference model.

import argparse
import math
import os
import sys
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cpr_model
from cpr_model import Config, StimLine

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LINE_EXPECT = "line_expect"
SHAPING = 0.04
TAIL = 200

# CHANNEL


class Channel:
    """PS-64QAM symbols through a drifting phase and gain with AWGN."""

    def __init__(self, rng, theta=0.1, frequency=1e-4, walk=3e-4, gain=0.95,
                 gain_swing=0.1, gain_period=6000.0, sigma=8.0, skew=(0.0, 0.0, 0.0, 0.0)):
        self.rng = rng
        self.theta = theta             # turns
        self.frequency = frequency     # turns per symbol
        self.walk = walk               # turns per symbol, standard deviation
        self.gain = gain
        self.gain_swing = gain_swing
        self.gain_period = gain_period  # symbols
        self.sigma = sigma             # per dimension, in sample units
        self.skew = np.array(skew)     # turns, added to lanes 0 to 3
        self.time = 0

    def advance(self, cycles):
        steps = 4 * cycles
        self.theta += self.frequency * steps + self.walk * math.sqrt(steps) * self.rng.standard_normal()
        self.time += steps

    def levels(self, count):
        levels = np.arange(-7, 8, 2)
        probability = np.exp(-SHAPING * levels ** 2)
        probability /= probability.sum()
        return self.rng.choice(levels, size=(count, 2), p=probability)

    def transmit(self, levels):
        count = len(levels)
        walk = np.cumsum(self.walk * self.rng.standard_normal(count))
        phase = self.theta + self.frequency * np.arange(count) + walk
        time = self.time + np.arange(count)
        gain = self.gain + self.gain_swing * np.sin(2 * np.pi * time / self.gain_period)
        symbols = 16.0 * (levels[:, 0] + 1j * levels[:, 1])
        noise = self.sigma * (self.rng.standard_normal(count) + 1j * self.rng.standard_normal(count))
        skew = self.skew[np.arange(count) % 4]
        received = gain * symbols * np.exp(2j * np.pi * (phase + skew)) + noise
        self.theta = phase[-1] + self.frequency
        self.time += count
        samples_i = np.clip(np.round(received.real), -128, 127).astype(int)
        samples_q = np.clip(np.round(received.imag), -128, 127).astype(int)
        return [(int(i), int(q)) for i, q in zip(samples_i, samples_q)]


def block_levels(channel, pattern):
    levels = channel.levels(128)
    for index, position in enumerate(cpr_model.PILOT_POSITIONS):
        levels[position] = cpr_model.pilot_symbol(pattern, index)
    return levels


def matched_priors(scale, sigma):
    """Level costs of the shaping, in units of 64 metric steps."""
    factor = scale * sigma * sigma / 1024.0
    costs = [round(factor * SHAPING * (level * level - 1)) for level in (1, 3, 5, 7)]
    return [min(255, cost) for cost in costs]


def make_config(scale=64, llr_shift=8, rel_shift=8, sigma=8.0, priors=None, **fields):
    if priors is None:
        priors = matched_priors(scale, sigma)
    return Config(scale=scale, llr_shift=llr_shift, rel_shift=rel_shift,
                  prior1=priors[0], prior3=priors[1], prior5=priors[2], prior7=priors[3], **fields)


# SCENARIO BUILDER


class Scenario:
    def __init__(self, name, seed, channel=None, line_beside=False):
        self.name = name
        self.line_beside = line_beside   # line.hex in the scenario's folder, not under line_expect
        self.rng = np.random.default_rng(seed)
        self.channel = channel or Channel(self.rng)
        self.stimulus = []
        self.config_at = {}
        self.transmitted = {}

    def cycle(self):
        return len(self.stimulus)

    def random_data(self):
        return int(self.rng.integers(0, 1 << 63)) | (int(self.rng.integers(0, 2)) << 63)

    def emit(self, valid=0, start=0, data=None, reset_n=1):
        if data is None:
            data = self.random_data()
        self.stimulus.append(StimLine(reset_n, valid, start, data))

    def idle(self, cycles, stray_starts=False):
        for _ in range(cycles):
            start = int(stray_starts and self.rng.random() < 0.1)
            self.emit(start=start)
        self.channel.advance(cycles)

    def block_words(self, config, channel=None, symbols=None):
        channel = channel or self.channel
        if symbols is None:
            levels = block_levels(channel, config.pilot_pattern)
            symbols = channel.transmit(levels)
            self.transmitted[self.cycle()] = levels
        else:
            channel.advance(32)
        return [cpr_model.pack_word(symbols[4 * w:4 * w + 4]) for w in range(32)]

    def block(self, config, words=32, axi_reset=False, channel=None, symbols=None, tail_valid=False):
        """Offers words 0..words-1 of a block, then a cycle without valid if cut short."""
        self.config_at[self.cycle()] = (config, axi_reset)
        data = self.block_words(config, channel, symbols)
        for w in range(words):
            self.emit(valid=1, start=int(w == 0), data=data[w])
        if words < 32 and not tail_valid:
            self.emit(valid=0)

    def refused_start(self, config):
        self.config_at[self.cycle()] = (config, False)
        self.emit(valid=1, start=1)

    def stray_words(self, count):
        for _ in range(count):
            self.emit(valid=1, start=0)

    def core_reset(self, cycles, start_config=None):
        for index in range(cycles):
            start = int(index == 0 and start_config is not None)
            if start:
                self.config_at[self.cycle()] = (start_config, False)
            self.emit(valid=1, start=start, reset_n=0)

    def write(self):
        result = cpr_model.stream(self.stimulus, self.config_at)
        folder = os.path.join(CASES_DIR, self.name)
        line_folder = folder if self.line_beside else os.path.join(CASES_DIR, LINE_EXPECT, self.name)
        files = {
            os.path.join(folder, "stim.hex"): [line.encode() for line in self.stimulus],
            os.path.join(folder, "blocks.hex"): [record.encode() for record in result.blocks],
            os.path.join(folder, "expect.hex"): result.expect_lines(),
            os.path.join(folder, "counts.hex"): [result.counts_line()],
            os.path.join(line_folder, "line.hex"): result.line_lines(),
        }
        for path, lines in files.items():
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        flags = [record.flags for record in result.blocks]
        print(f"{self.name}: {len(self.stimulus)} cycles, {len(result.blocks)} starts "
              f"({sum(1 for f in flags if f & 1)} aborted, {sum(1 for f in flags if f & 4)} forgotten, "
              f"{sum(1 for f in flags if f & 2)} from AXI reset), {len(result.outputs)} LLR words, "
              f"BLOCKS {result.completed} ABORTS {result.aborted}, "
              f"{sum(1 for record in result.blocks if record.line_written)} lines registered")
        assert len(self.stimulus) < 5000
        return result


# SANITY FIGURE


def bit_errors(llrs, levels):
    errors = 0
    bits = 0
    for n, values in enumerate(llrs):
        if n in cpr_model.PILOT_POSITIONS:
            continue
        for dimension in range(2):
            label = cpr_model.GRAY[(int(levels[n][dimension]) + 7) // 2]
            for bit in range(3):
                decided = 1 if values[3 * dimension + bit] < 0 else 0
                errors += decided != (label >> bit) & 1
                bits += 1
    return errors, bits


def report_error_rate(scenario, result):
    refined_errors = initial_errors = bits = 0
    better = worse = 0
    for record in result.blocks:
        if not record.complete:
            continue
        levels = scenario.transmitted[record.start]
        symbols = [s for data in record.words for s in cpr_model.word_symbols(data)]
        with_initial = cpr_model.block(symbols, record.config, second_line=record.result.initial)
        refined, count = bit_errors(record.result.llrs, levels)
        initial, _ = bit_errors(with_initial.llrs, levels)
        refined_errors += refined
        initial_errors += initial
        bits += count
        better += refined < initial
        worse += refined > initial
    print(f"{scenario.name}: hard-decision BER {refined_errors / bits:.3e} with the refined line, "
          f"{initial_errors / bits:.3e} with the initial line ({refined_errors} and {initial_errors} "
          f"of {bits} bits, refined better in {better} blocks, worse in {worse})")


# SCENARIOS


def workload():
    scenario = Scenario("workload", 101)
    config = make_config(pilot_pattern=0xB4)
    scenario.idle(4)
    for _ in range(128):
        scenario.block(config)
    scenario.idle(TAIL)
    return scenario


def gaps():
    scenario = Scenario("gaps", 202)
    config = make_config(pilot_pattern=0x4E)
    rng = scenario.rng

    def gap():
        scenario.idle(int(rng.integers(100, 301)), stray_starts=True)

    scenario.idle(4)
    for _ in range(3):
        scenario.block(config)
        gap()

    # aborts by sym_valid falling
    for word in (1, 5, 17, 31):
        scenario.block(config, words=word)
        gap()

    # aborts by sym_start rising, new block follows at once
    for word in (1, 8, 31):
        scenario.block(config, words=word, tail_valid=True)
        scenario.block(config)
        gap()

    # stray words without a start
    scenario.stray_words(1)
    scenario.idle(20)
    scenario.stray_words(3)
    scenario.block(config)
    scenario.stray_words(2)
    gap()

    # back-to-back run after aborts
    scenario.block(config, words=12)
    for _ in range(3):
        scenario.block(config)
    scenario.block(config, words=20, tail_valid=True)
    for _ in range(3):
        scenario.block(config)
    scenario.idle(TAIL)
    return scenario


def random_config(rng, sigma=8.0):
    scale = int(rng.choice([16, 32, 48, 64, 96, 128, 200]))
    priors = matched_priors(scale, sigma) if rng.random() < 0.6 else [int(v) for v in rng.integers(0, 256, 4)]
    return make_config(
        scale=scale,
        llr_shift=int(rng.integers(3, 10)),
        rel_shift=int(rng.integers(4, 11)),
        priors=priors,
        pilot_weight=int(rng.integers(1, 64)),
        pilot_pattern=int(rng.integers(0, 256)),
        fit_phase_en=int(rng.integers(0, 2)),
        fit_gain_en=int(rng.integers(0, 2)),
    )


def config_changes():
    scenario = Scenario("config", 303)
    rng = scenario.rng
    scenario.idle(4)
    config = make_config(pilot_pattern=0x1B)
    for group in range(8):
        for _ in range(int(rng.integers(2, 5))):
            scenario.block(config)
        config = random_config(rng)

    # one field group changes every block
    for index in range(12):
        if index % 3 == 0:
            config = replace(config, scale=int(rng.integers(16, 160)), llr_shift=int(rng.integers(3, 10)))
        elif index % 3 == 1:
            priors = [int(v) for v in rng.integers(0, 64, 4)]
            config = replace(config, prior1=priors[0], prior3=priors[1], prior5=priors[2], prior7=priors[3])
        else:
            config = replace(config, pilot_weight=int(rng.integers(1, 64)), pilot_pattern=int(rng.integers(0, 256)),
                             fit_phase_en=index % 2, fit_gain_en=(index // 2) % 2)
        scenario.block(config)

    # every field changes every block
    for _ in range(8):
        scenario.block(random_config(rng))
    for _ in range(4):
        scenario.block(config)
    scenario.idle(TAIL)
    return scenario


def core_reset():
    scenario = Scenario("core_reset", 404)
    config = make_config(pilot_pattern=0x93)
    scenario.idle(4)
    for _ in range(6):
        scenario.block(config)

    # one-cycle pulse in mid-block, refused start two cycles after it
    scenario.block(config, words=13, tail_valid=True)
    scenario.core_reset(1)
    scenario.stray_words(1)
    scenario.refused_start(config)
    for _ in range(6):
        scenario.block(config)

    # five-cycle reset in mid-block
    scenario.block(config, words=27, tail_valid=True)
    scenario.core_reset(5)
    scenario.stray_words(1)
    scenario.refused_start(config)
    for _ in range(6):
        scenario.block(config)

    # two-cycle reset starting in the cycle of a word 0
    scenario.core_reset(2, start_config=config)
    scenario.stray_words(1)
    scenario.refused_start(config)
    for _ in range(5):
        scenario.block(config)
    scenario.idle(TAIL)
    return scenario


def axi_reset():
    scenario = Scenario("axi_reset", 505)
    rng = scenario.rng
    reset = cpr_model.RESET_CONFIG
    scenario.idle(4)
    for _ in range(2):
        scenario.block(reset, axi_reset=True)
    for _ in range(4):
        scenario.block(make_config(pilot_pattern=0x2D))

    # last block before the reset keeps its own capture
    scenario.block(random_config(rng))
    for _ in range(4):
        scenario.block(reset, axi_reset=True)
    for _ in range(4):
        scenario.block(make_config(scale=32, rel_shift=7, pilot_pattern=0xC6))
    scenario.block(random_config(rng))
    for _ in range(3):
        scenario.block(reset, axi_reset=True)
    for _ in range(3):
        scenario.block(make_config(pilot_pattern=0x1B))
    scenario.idle(TAIL)
    return scenario


def limits():
    scenario = Scenario("limits", 606)
    rng = scenario.rng
    base = make_config(pilot_pattern=0x6C)
    scenario.idle(4)

    # saturating samples
    scenario.block(base, channel=Channel(rng, gain=1.7, gain_swing=0.0, sigma=6.0))
    extremes = [(int(rng.choice([-128, 127])), int(rng.choice([-128, 127]))) for _ in range(128)]
    scenario.block(base, symbols=extremes)

    # phase wrap and large frequency offsets
    scenario.block(base, channel=Channel(rng, theta=0.9, frequency=1 / 110, sigma=4.0))
    scenario.block(base, channel=Channel(rng, theta=0.3, frequency=0.47 / 32, walk=0.0, sigma=3.0))
    scenario.block(base, channel=Channel(rng, theta=0.6, frequency=-0.47 / 32, walk=0.0, sigma=3.0))

    # Unwrapped pilot phase beyond 2^17 when the first pilot angle is taken unsigned.
    scenario.block(base, channel=Channel(rng, theta=0.93, frequency=0.47 / 32, walk=0.0, sigma=3.0))

    # pilots only, then no weight at all
    scenario.block(replace(base, rel_shift=31))
    scenario.block(replace(base, rel_shift=31, pilot_weight=0))

    # largest fit sums
    heavy = replace(base, rel_shift=0, pilot_weight=63)
    scenario.block(heavy, channel=Channel(rng, theta=0.2, frequency=4e-4, gain=0.75, gain_swing=0.0, sigma=14.0))
    scenario.block(replace(heavy, scale=255, prior1=255, prior3=255, prior5=255, prior7=255, llr_shift=0),
                   channel=Channel(rng, theta=0.7, frequency=-3e-4, gain=1.25, gain_swing=0.0, sigma=12.0))
    scenario.block(replace(heavy, scale=0, llr_shift=15))

    # gain far from one
    for gain in (0.3, 0.2, 0.06, 1.5):
        scenario.block(base, channel=Channel(rng, theta=float(rng.random()), gain=gain, gain_swing=0.0,
                                             sigma=2.0 if gain < 0.1 else 5.0))
    scenario.block(base, symbols=[(0, 0)] * 128)
    for _ in range(2):
        scenario.block(base)
    scenario.idle(TAIL)
    return scenario


def short():
    scenario = Scenario("short", 707)
    config = make_config(pilot_pattern=0xE1)
    scenario.idle(4)
    for _ in range(4):
        scenario.block(config)
    scenario.idle(40)
    for _ in range(2):
        scenario.block(config)
    scenario.idle(TAIL)
    return scenario


def weights():
    scenario = Scenario("weights", 808)
    rng = scenario.rng
    scenario.idle(4)

    # Lane 0 is turned against the other lanes, so the fitted line follows the share of each lane in the weights.
    def skewed():
        return Channel(rng, theta=float(rng.random()), walk=0.0, sigma=3.0, skew=(0.012, -0.004, -0.004, -0.004))

    def pattern():
        return int(rng.integers(0, 256))

    # odd scales at rel_shift 4 to 6
    # A scale that is a multiple of 8 clears the low three bits of every metric and hides bit 2 of the reliability.
    for scale, rel_shift, llr_shift in ((5, 4, 4), (7, 4, 5), (11, 5, 4), (13, 5, 5), (13, 6, 6), (21, 6, 6)):
        config = make_config(scale=scale, llr_shift=llr_shift, rel_shift=rel_shift, sigma=3.0, pilot_pattern=pattern())
        scenario.block(config, channel=skewed())

    # priors that leave only levels 1 and 7
    for scale, rel_shift, llr_shift in ((16, 6, 7), (8, 4, 6), (4, 3, 5)):
        config = make_config(scale=scale, llr_shift=llr_shift, rel_shift=rel_shift, priors=[0, 255, 255, 0],
                             pilot_pattern=pattern())
        scenario.block(config, channel=skewed())

    # priors that favour level 7
    # Bit 2 then compares +7 with -7, a pair that the shaped priors never give.
    for scale, rel_shift, llr_shift in ((8, 8, 10), (8, 7, 9), (5, 6, 8)):
        config = make_config(scale=scale, llr_shift=llr_shift, rel_shift=rel_shift, priors=[255, 255, 255, 0],
                             pilot_pattern=pattern())
        scenario.block(config, channel=skewed())
    scenario.idle(TAIL)
    return scenario


def line_register():
    scenario = Scenario("line", 909, line_beside=True)
    rng = scenario.rng
    reset = cpr_model.RESET_CONFIG
    config = make_config(pilot_pattern=0x39)
    pilot_only = replace(config, fit_phase_en=0)

    def turning(frequency):
        return Channel(rng, theta=float(rng.random()), frequency=frequency, walk=1e-4, sigma=5.0)

    scenario.idle(4)
    for _ in range(2):
        scenario.block(reset, axi_reset=True)

    # both slope signs, each above 2^12 in magnitude
    for frequency in (0.004, -0.006, 0.012, -0.013):
        scenario.block(config, channel=turning(frequency))

    # pilot line
    for frequency in (-0.009, 0.007):
        scenario.block(pilot_only, channel=turning(frequency))

    # The AXI reset before this run ends while a line is registered.
    for _ in range(2):
        scenario.block(reset, axi_reset=True)

    # reads at and after the edge that registers a line
    for _ in range(6):
        scenario.block(config)
    scenario.idle(64)

    # aborts by sym_valid falling and by a new start, then a gap for a write to LINE
    scenario.block(config, words=10)
    scenario.idle(61)
    scenario.block(config)
    scenario.block(config, words=20, tail_valid=True)
    scenario.block(config)
    scenario.idle(160)

    # core reset with a block in every slot, then the first block after it
    for _ in range(4):
        scenario.block(config)
    scenario.block(config, words=21, tail_valid=True)
    scenario.core_reset(16)
    scenario.stray_words(1)
    scenario.refused_start(config)
    for _ in range(3):
        scenario.block(config)
    scenario.idle(TAIL)
    return scenario


def check_line_case(scenario, result):
    written = [record for record in result.blocks if record.line_written]
    slopes = [record.result.refined.slope for record in written]
    assert min(slopes) < -(1 << 12) and max(slopes) > 1 << 12, "the line case needs large slopes of both signs"
    for record in written:
        if record.config.fit_phase_en:
            continue
        symbols = [symbol for data in record.words for symbol in cpr_model.word_symbols(data)]
        fitted = cpr_model.block(symbols, replace(record.config, fit_phase_en=1)).refined
        assert cpr_model.line_register(fitted) != record.line_value, "the pilot line equals the refined line"
    values = [record.line_value for record in written]
    assert all(earlier != later for earlier, later in zip(values, values[1:])), "two blocks register one line"


def main():
    global CASES_DIR
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=CASES_DIR, help="folder that receives the scenario folders")
    CASES_DIR = parser.parse_args().cases
    for build in (workload, gaps, config_changes, core_reset, axi_reset, limits, short, weights, line_register):
        scenario = build()
        result = scenario.write()
        if scenario.name == "workload":
            report_error_rate(scenario, result)
        if scenario.name == "line":
            check_line_case(scenario, result)


if __name__ == "__main__":
    main()
