diff --git a/model/cpr_model.py b/model/cpr_model.py
--- a/model/cpr_model.py
+++ b/model/cpr_model.py
@@ -383,6 +383,14 @@
     return Line(theta0, slope, gain0, gain_slope)
 
 
+# LINE REGISTER
+
+
+def line_register(coefficients):
+    """LINE as read over AXI: slope sign-extended above theta0 bits 19 to 10."""
+    return ((coefficients.slope & 0x3FFFFF) << 10) | (coefficients.theta0 >> 10)
+
+
 # BLOCK
 
 
@@ -481,6 +489,8 @@
 # CYCLE-LEVEL STREAM
 
 LATENCY_PINS = 111
+FIT_EDGE_PINS = 96     # start pin cycle to the pin cycle whose closing edge registers the refined line
+RESET_EDGE_PINS = 2    # low reset pin to the pin cycle whose closing edge resets the core
 FLAG_ABORTED = 1
 FLAG_AXI_RESET = 2
 FLAG_FORGOTTEN = 4
@@ -511,12 +521,17 @@
     words: list = field(default_factory=list)
     complete: bool = False
     result: BlockResult = None
+    line_written: bool = False
+    line_value: int = 0
 
     def encode(self):
         fields = (self.start, self.config.demap_register(), self.config.prior_register(),
                   self.config.pilot_register(), self.flags)
         return "".join(f"{value:08x}" for value in fields)
 
+    def encode_line(self):
+        return f"{self.start + FIT_EDGE_PINS:08x}{self.line_value:08x}{int(self.line_written):01x}"
+
 
 @dataclass
 class StreamResult:
@@ -531,6 +546,9 @@
     def counts_line(self):
         return f"{self.completed & 0xFFFFFFFF:08x}{self.aborted & 0xFFFFFFFF:08x}"
 
+    def line_lines(self):
+        return [record.encode_line() for record in self.blocks]
+
 
 def stream(stimulus, config_at):
     """config_at maps the pin cycle of every start to (Config, from_axi_reset)."""
@@ -610,6 +628,8 @@
             lanes = record.result.llrs[4 * word:4 * word + 4]
             outputs.append((due, int(word == 0), pack_llrs(lanes)))
 
+    line_timeline(blocks, low_cycles)
+
     outputs.sort()
     for earlier, later in zip(outputs, outputs[1:]):
         assert earlier[0] < later[0], f"two LLR words due in pin cycle {later[0]}"
@@ -618,3 +638,25 @@
     assert final_blocks == completed
     assert outputs == [] or outputs[-1][0] + 40 < len(stimulus), "stimulus ends before the last block is counted"
     return StreamResult(blocks, outputs, completed, aborted)
+
+
+def line_timeline(blocks, low_cycles):
+    """Sets LINE as it stands after the edge at which each block's fit registers, or would register, its line."""
+    # A reset pin low up to two cycles before that edge forgets the block, and a reset wins over a fit at one edge.
+    events = []
+    for record in blocks:
+        edge = record.start + FIT_EDGE_PINS
+        cut = any(record.start <= low <= edge - RESET_EDGE_PINS for low in low_cycles)
+        record.line_written = record.complete and not cut
+        if record.line_written:
+            events.append((edge, 1, line_register(record.result.refined)))
+    events += [(low + RESET_EDGE_PINS, 0, 0) for low in low_cycles]
+    events.sort(key=lambda event: (event[0], -event[1]))
+    value = 0
+    position = 0
+    for record in blocks:
+        edge = record.start + FIT_EDGE_PINS
+        while position < len(events) and events[position][0] <= edge:
+            value = events[position][2]
+            position += 1
+        record.line_value = value
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,6 @@
 # Writes the engine test cases under tests/cases/ from the reference model.
 
+import argparse
 import math
 import os
 import sys
@@ -12,6 +13,7 @@
 from cpr_model import Config, StimLine
 
 CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+LINE_EXPECT = "line_expect"
 SHAPING = 0.04
 TAIL = 200
 
@@ -87,8 +89,9 @@
 
 
 class Scenario:
-    def __init__(self, name, seed, channel=None):
+    def __init__(self, name, seed, channel=None, line_beside=False):
         self.name = name
+        self.line_beside = line_beside   # line.hex in the scenario's folder, not under line_expect
         self.rng = np.random.default_rng(seed)
         self.channel = channel or Channel(self.rng)
         self.stimulus = []
@@ -149,21 +152,24 @@
     def write(self):
         result = cpr_model.stream(self.stimulus, self.config_at)
         folder = os.path.join(CASES_DIR, self.name)
-        os.makedirs(folder, exist_ok=True)
+        line_folder = folder if self.line_beside else os.path.join(CASES_DIR, LINE_EXPECT, self.name)
         files = {
-            "stim.hex": [line.encode() for line in self.stimulus],
-            "blocks.hex": [record.encode() for record in result.blocks],
-            "expect.hex": result.expect_lines(),
-            "counts.hex": [result.counts_line()],
+            os.path.join(folder, "stim.hex"): [line.encode() for line in self.stimulus],
+            os.path.join(folder, "blocks.hex"): [record.encode() for record in result.blocks],
+            os.path.join(folder, "expect.hex"): result.expect_lines(),
+            os.path.join(folder, "counts.hex"): [result.counts_line()],
+            os.path.join(line_folder, "line.hex"): result.line_lines(),
         }
-        for name, lines in files.items():
-            with open(os.path.join(folder, name), "w") as handle:
+        for path, lines in files.items():
+            os.makedirs(os.path.dirname(path), exist_ok=True)
+            with open(path, "w") as handle:
                 handle.write("\n".join(lines) + "\n")
         flags = [record.flags for record in result.blocks]
         print(f"{self.name}: {len(self.stimulus)} cycles, {len(result.blocks)} starts "
               f"({sum(1 for f in flags if f & 1)} aborted, {sum(1 for f in flags if f & 4)} forgotten, "
               f"{sum(1 for f in flags if f & 2)} from AXI reset), {len(result.outputs)} LLR words, "
-              f"BLOCKS {result.completed} ABORTS {result.aborted}")
+              f"BLOCKS {result.completed} ABORTS {result.aborted}, "
+              f"{sum(1 for record in result.blocks if record.line_written)} lines registered")
         assert len(self.stimulus) < 5000
         return result
 
@@ -455,12 +461,84 @@
     return scenario
 
 
+def line_register():
+    scenario = Scenario("line", 909, line_beside=True)
+    rng = scenario.rng
+    reset = cpr_model.RESET_CONFIG
+    config = make_config(pilot_pattern=0x39)
+    pilot_only = replace(config, fit_phase_en=0)
+
+    def turning(frequency):
+        return Channel(rng, theta=float(rng.random()), frequency=frequency, walk=1e-4, sigma=5.0)
+
+    scenario.idle(4)
+    for _ in range(2):
+        scenario.block(reset, axi_reset=True)
+
+    # both slope signs, each above 2^12 in magnitude
+    for frequency in (0.004, -0.006, 0.012, -0.013):
+        scenario.block(config, channel=turning(frequency))
+
+    # pilot line
+    for frequency in (-0.009, 0.007):
+        scenario.block(pilot_only, channel=turning(frequency))
+
+    # The AXI reset before this run ends while a line is registered.
+    for _ in range(2):
+        scenario.block(reset, axi_reset=True)
+
+    # reads at and after the edge that registers a line
+    for _ in range(6):
+        scenario.block(config)
+    scenario.idle(64)
+
+    # aborts by sym_valid falling and by a new start, then a gap for a write to LINE
+    scenario.block(config, words=10)
+    scenario.idle(61)
+    scenario.block(config)
+    scenario.block(config, words=20, tail_valid=True)
+    scenario.block(config)
+    scenario.idle(160)
+
+    # core reset with a block in every slot, then the first block after it
+    for _ in range(4):
+        scenario.block(config)
+    scenario.block(config, words=21, tail_valid=True)
+    scenario.core_reset(16)
+    scenario.stray_words(1)
+    scenario.refused_start(config)
+    for _ in range(3):
+        scenario.block(config)
+    scenario.idle(TAIL)
+    return scenario
+
+
+def check_line_case(scenario, result):
+    written = [record for record in result.blocks if record.line_written]
+    slopes = [record.result.refined.slope for record in written]
+    assert min(slopes) < -(1 << 12) and max(slopes) > 1 << 12, "the line case needs large slopes of both signs"
+    for record in written:
+        if record.config.fit_phase_en:
+            continue
+        symbols = [symbol for data in record.words for symbol in cpr_model.word_symbols(data)]
+        fitted = cpr_model.block(symbols, replace(record.config, fit_phase_en=1)).refined
+        assert cpr_model.line_register(fitted) != record.line_value, "the pilot line equals the refined line"
+    values = [record.line_value for record in written]
+    assert all(earlier != later for earlier, later in zip(values, values[1:])), "two blocks register one line"
+
+
 def main():
-    for build in (workload, gaps, config_changes, core_reset, axi_reset, limits, short, weights):
+    global CASES_DIR
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--cases", default=CASES_DIR, help="folder that receives the scenario folders")
+    CASES_DIR = parser.parse_args().cases
+    for build in (workload, gaps, config_changes, core_reset, axi_reset, limits, short, weights, line_register):
         scenario = build()
         result = scenario.write()
         if scenario.name == "workload":
             report_error_rate(scenario, result)
+        if scenario.name == "line":
+            check_line_case(scenario, result)
 
 
 if __name__ == "__main__":
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,6 +4,8 @@
 import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+from dataclasses import replace
+
 import cpr_model
 from cpr_model import Config, Line, StimLine
 
@@ -141,4 +143,36 @@
 assert result.blocks[-1].start == 43 and (result.completed, result.aborted) == (1, 0)
 assert raises(run_stream, one_block[:140])
 
+# LINE REGISTER
+
+assert cpr_model.line_register(Line(0xABCDE, 5, 0, 0)) == 0x0000_16AF
+assert cpr_model.line_register(Line(0x003FF, -1, 0, 0)) == 0xFFFF_FC00
+assert cpr_model.line_register(Line((1 << 20) - 1, (1 << 17) - 1, 0, 0)) == 0x07FF_FFFF
+assert cpr_model.line_register(Line(0x80000, -(1 << 17), 0, 0)) == 0xF800_0200
+
+result = run_stream(one_block)
+line_text = result.line_lines()[0]
+assert line_text[:8] == f"{2 + 96:08x}" and line_text[16] == "1"
+assert int(line_text[8:16], 16) == cpr_model.line_register(result.blocks[0].result.refined) != 0
+
+result = run_stream(aborted)
+assert [record.line_written for record in result.blocks] == [False, True]
+assert result.blocks[0].line_value == 0
+
+# A reset two cycles before the fit edge forgets the block, one cycle later it clears the registered line.
+late = one_block[:2 + 94] + [(0, 0, 0)] + one_block[2 + 95:]
+assert not run_stream(late).blocks[0].line_written
+after = one_block[:2 + 95] + [(0, 0, 0)] + one_block[2 + 96:]
+result = run_stream(after)
+assert result.blocks[0].line_written and result.blocks[0].line_value != 0
+two = one_block[:60] + [(1, 1, 1)] + [(1, 1, 0)] * 31 + one_block[60:]
+result = run_stream(two[:2 + 97] + [(0, 0, 0)] + two[2 + 98:])
+assert [record.line_written for record in result.blocks] == [True, False]
+assert result.blocks[1].line_value == 0
+
+symbols = [(80, 80), (70, 90), (64, 96), (58, 100)] * 32
+pilot_only = replace(reset, fit_phase_en=0)
+fixed = cpr_model.block(symbols, pilot_only)
+assert (fixed.refined.theta0, fixed.refined.slope) == (fixed.initial.theta0, fixed.initial.slope)
+
 print("model self-test passed")
