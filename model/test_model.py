# Self-test of the reference model, run with python3 model/test_model.py.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from dataclasses import replace

import cpr_model
from cpr_model import Config, Line, StimLine


def raises(function, *arguments, **keywords):
    try:
        function(*arguments, **keywords)
    except AssertionError:
        return True
    return False


# ROUNDING

assert cpr_model.rnd(3, 1) == 2
assert cpr_model.rnd(-3, 1) == -2
assert cpr_model.rnd(-1, 1) == -1
assert cpr_model.rnd(5, 2) == 1
assert cpr_model.rnd(-6, 2) == -2
assert cpr_model.rnd(-5, 2) == -1
assert cpr_model.rnd(7, 0) == 7

# TABLES

assert cpr_model.SINE[0] == 0 and cpr_model.SINE[256] == 511 and cpr_model.SINE[128] == 361
assert cpr_model.PILOT_RECIP[0] == 2981 and cpr_model.PILOT_RECIP[31] == 1514
assert cpr_model.PHASE_SCALE[2] == 5215 and cpr_model.GAIN_SCALE[2] == 32768

# PILOT UNIT

phase, magnitude = cpr_model.cordic(80, 80)
assert min(phase, 65536 - phase) <= 8
assert abs(cpr_model.pilot_gain(magnitude) - 256) <= 8
assert cpr_model.pilot_gain(1023) == 1023
for quadrant in range(4):
    k_i, k_q = cpr_model.PILOT_LEVELS[quadrant]
    assert cpr_model.pilot_derotate(16 * k_i, 16 * k_q, quadrant) == (80, 80)

clean = cpr_model.pilot([(80, 80), (80, 80), (80, 80), (80, 80)], 0)
assert clean.slope == 0 and abs(clean.gain0 - 65536) <= 2048
assert min(clean.theta0, (1 << 20) - clean.theta0) <= 128

# The line is the same whether the first unwrapped phase is taken unsigned or signed.
for phases in ([60000, 29000, 63000, 30000], [100, 33000, 200, 40000], [65535, 32767, 0, 32768]):
    unsigned = cpr_model.unwrap(phases)
    shifted = [value - 65536 for value in unsigned] if phases[0] >= 32768 else unsigned
    for values in (unsigned, shifted):
        total = -3 * values[0] - values[1] + values[2] + 3 * values[3]
        slope = cpr_model.sat_signed(cpr_model.rnd(total * 3277, 16), 18)
        theta0 = (4 * sum(values) - 48 * slope) % (1 << 20)
        if values is unsigned:
            expected = (slope, theta0)
        assert (slope, theta0) == expected
    assert all(-(1 << 17) <= value < (1 << 17) for value in shifted)

# ROTATOR AND LINE

assert cpr_model.rotate(100, -50, 0, 256) == (100, -50)
assert cpr_model.rotate(100, -50, 256, 256) == (-50, -100)
assert cpr_model.line(Line(1023, 0, 65536, 0), 0) == (1, 256)
assert cpr_model.line(Line((1 << 20) - 1, 0, 262143, 0), 5) == (0, 1023)

# DEMAPPER AND ERROR

config = Config(scale=64, llr_shift=8, rel_shift=8)
for level in cpr_model.LEVELS:
    raw, decision, margin = cpr_model.demap(16 * level, config)
    assert decision == level and margin == 2048
    label = cpr_model.GRAY[(level + 7) // 2]
    for bit, value in enumerate(cpr_model.llr(raw, config.llr_shift)):
        assert (value < 0) == bool((label >> bit) & 1)
for k_i, k_q in ((5, 5), (-3, 1), (7, -7), (1, 7)):
    error_phase, error_gain = cpr_model.error(16 * k_i, 16 * k_q, k_i, k_q)
    assert error_phase == 0 and 0 <= error_gain <= 2
assert cpr_model.error(70, 90, 5, 5)[0] > 0

# FITTER

empty = cpr_model.accumulate([(n, 0, 100, 100) for n in range(128)])
assert cpr_model.fit_solve(empty) == (0, 0, 0, 0)
flat = cpr_model.accumulate([(n, 15, 64, 0) for n in range(128)])
a, b, ag, bg = cpr_model.fit_solve(flat)
assert abs(a - 1024) <= 2 and abs(b) <= 1 and ag == 0 and bg == 0

# CHECKS FIRE ON BAD INPUT

assert raises(cpr_model.rotate, 128, 0, 0, 256)
assert raises(cpr_model.rotate, 0, 0, 1024, 256)
assert raises(cpr_model.rotate, 0, 0, 0, 1024)
assert raises(cpr_model.demap, 256, config)
assert raises(cpr_model.error, 0, 0, 2, 1)
assert raises(cpr_model.cordic, 300, 0)
assert raises(Config, scale=256)
assert raises(Config, rel_shift=32)
assert raises(Line, 1 << 20, 0, 0, 0)
assert raises(Line, 0, 1 << 17, 0, 0)
assert raises(cpr_model.pack_word, [(128, 0)] * 4)
assert raises(cpr_model.pack_llrs, [[16] * 6] * 4)
assert raises(cpr_model.accumulate, [(0, 64, 0, 0)])

# FORMATS

reset = cpr_model.RESET_CONFIG
assert Config.from_registers(reset.demap_register(), reset.prior_register(), reset.pilot_register()) == reset
assert (reset.demap_register(), reset.prior_register(), reset.pilot_register()) == (0x060610, 0, 0x030010)
line_text = StimLine(1, 1, 1, 0x0123456789ABCDEF).encode()
assert line_text == "70123456789abcdef" and StimLine.decode(line_text) == StimLine(1, 1, 1, 0x0123456789ABCDEF)
word = [(-128, 127), (1, -1), (0, 5), (-7, 3)]
assert cpr_model.word_symbols(cpr_model.pack_word(word)) == word

# STREAM


def run_stream(pattern):
    """pattern: list of (reset_n, valid, start)."""
    stimulus = [StimLine(r, v, s, 0x0050_0050_0050_0050) for r, v, s in pattern]
    config_at = {cycle: (reset, False) for cycle, line in enumerate(stimulus) if line.start}
    return cpr_model.stream(stimulus, config_at)


one_block = [(1, 0, 0)] * 2 + [(1, 1, 1)] + [(1, 1, 0)] * 31 + [(1, 0, 0)] * 160
result = run_stream(one_block)
assert [cycle for cycle, _, _ in result.outputs] == list(range(2 + 111, 2 + 111 + 32))
assert result.outputs[0][1] == 1 and all(start == 0 for _, start, _ in result.outputs[1:])
assert (result.completed, result.aborted) == (1, 0)

aborted = [(1, 1, 1)] + [(1, 1, 0)] * 9 + [(1, 1, 1)] + [(1, 1, 0)] * 31 + [(1, 0, 0)] * 160
result = run_stream(aborted)
assert (result.completed, result.aborted) == (1, 1) and result.blocks[0].flags == cpr_model.FLAG_ABORTED
assert result.outputs[0][0] == 10 + 111

refused = one_block[:40] + [(0, 0, 0)] + [(1, 1, 1)] * 2 + [(1, 1, 1)] + [(1, 1, 0)] * 31 + [(1, 0, 0)] * 160
result = run_stream(refused)
assert [record.flags for record in result.blocks] == [4, 4, 4, 0]
assert result.blocks[-1].start == 43 and (result.completed, result.aborted) == (1, 0)
assert raises(run_stream, one_block[:140])

# LINE REGISTER

assert cpr_model.line_register(Line(0xABCDE, 5, 0, 0)) == 0x0000_16AF
assert cpr_model.line_register(Line(0x003FF, -1, 0, 0)) == 0xFFFF_FC00
assert cpr_model.line_register(Line((1 << 20) - 1, (1 << 17) - 1, 0, 0)) == 0x07FF_FFFF
assert cpr_model.line_register(Line(0x80000, -(1 << 17), 0, 0)) == 0xF800_0200

result = run_stream(one_block)
line_text = result.line_lines()[0]
assert line_text[:8] == f"{2 + 96:08x}" and line_text[16] == "1"
assert int(line_text[8:16], 16) == cpr_model.line_register(result.blocks[0].result.refined) != 0

result = run_stream(aborted)
assert [record.line_written for record in result.blocks] == [False, True]
assert result.blocks[0].line_value == 0

# A reset two cycles before the fit edge forgets the block, one cycle later it clears the registered line.
late = one_block[:2 + 94] + [(0, 0, 0)] + one_block[2 + 95:]
assert not run_stream(late).blocks[0].line_written
after = one_block[:2 + 95] + [(0, 0, 0)] + one_block[2 + 96:]
result = run_stream(after)
assert result.blocks[0].line_written and result.blocks[0].line_value != 0
two = one_block[:60] + [(1, 1, 1)] + [(1, 1, 0)] * 31 + one_block[60:]
result = run_stream(two[:2 + 97] + [(0, 0, 0)] + two[2 + 98:])
assert [record.line_written for record in result.blocks] == [True, False]
assert result.blocks[1].line_value == 0

symbols = [(80, 80), (70, 90), (64, 96), (58, 100)] * 32
pilot_only = replace(reset, fit_phase_en=0)
fixed = cpr_model.block(symbols, pilot_only)
assert (fixed.refined.theta0, fixed.refined.slope) == (fixed.initial.theta0, fixed.initial.slope)

print("model self-test passed")
