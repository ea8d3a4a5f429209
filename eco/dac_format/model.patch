--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -98,7 +98,7 @@
         self.frames.append((mod, 0, len(self.words), len(words), len(self.dac), 0))
         self.words.extend(words)
 
-    def add_frame(self, words, mod, pilots, bypass, master, cut_words=None):
+    def add_frame(self, words, mod, pilots, bypass, master, cut_words=None, offset_binary=False):
         first_word = len(self.words)
         self.words.extend(words)
         sent = words if cut_words is None else holtite.cut_frame(words, cut_words)
@@ -107,8 +107,8 @@
         g0, g1 = self.masters[master] if master is not None else unity_master()
         dac = holtite.dpd(x, g0, g1, bypass)
         first_line = len(self.dac)
-        self.dac.extend(holtite.lanes(dac, 10))
-        flags = int(pilots) | int(bypass) << 1 | int(cut_words is not None) << 2
+        self.dac.extend(holtite.lanes(holtite.dac_codes(dac, offset_binary), holtite.DAC_BITS))
+        flags = int(pilots) | int(bypass) << 1 | int(cut_words is not None) << 2 | int(offset_binary) << 3
         self.frames.append((mod, flags, first_word, len(words), first_line, len(dac) // 4))
         return x, dac
 
@@ -125,11 +125,11 @@
         self.frames.append((mod, flags, len(self.words), 0, len(self.dac), len(dac) // 4))
         self.dac.extend(holtite.lanes(dac, 10))
 
-    def new_frame(self, mod, pilots, bypass, master, blocks=1, count=None, cut_words=None):
+    def new_frame(self, mod, pilots, bypass, master, blocks=1, count=None, cut_words=None, offset_binary=False):
         if count is None:
             count = word_count(mod, pilots, blocks)
         words = random_words(self.generator, count)
-        x, dac = self.add_frame(words, mod, pilots, bypass, master, cut_words)
+        x, dac = self.add_frame(words, mod, pilots, bypass, master, cut_words, offset_binary)
         if cut_words is None:
             chips = holtite.frame_chips(words, mod, pilots, TAPS)
             length = holtite.frame_cycles(blocks, TAPS)
@@ -187,7 +187,8 @@
             text = [HEADER] + [f"{value & ((1 << (4 * digits)) - 1):0{digits}x}" for value in lines]
             (folder / name).write_text("\n".join(text) + "\n")
 
-        # frames.hex holds mod, flags (pilots, bypass, cut), first word, word count, first dac line and cycles
+        # frames.hex holds mod, flags (pilots, bypass, cut, offset binary), first word, word count, first dac line
+        # and cycles
         # adapt.hex holds per window a header (window, lag, metric, result), obs words 16 to 31 and the master
         dump("words.hex", [last << 64 | data for data, last in self.words], 17)
         frame_lines = []
@@ -382,7 +383,35 @@
     return case
 
 
-CASES = (workload, bypass, adapt, refusals, owned, obs_gap, reset_enc, reset_core, reset_obs, reset_all, regmap)
+# frames for CTRL.DAC_FORMAT, each format of a frame from the same words
+def dac_format():
+    case = Case("dac_format", 12)
+    master = case.add_master(shaped_master(case.generator, 500, 3))
+    hot = case.add_master(([gain_pair(8191 - 10 * b, 3000 - 90 * b) for b in range(64)],
+                           [gain_pair(8191 - 10 * b, -3000 + 90 * b) for b in range(64)]))
+
+    # frames 0 and 1, a format change inside a bypass frame
+    words, _, _ = case.new_frame(QPSK, False, True, None)
+    case.add_frame(words, QPSK, False, True, None, offset_binary=True)
+
+    # frames 2 to 4, the LUT in each format and near full scale in offset binary
+    words, _, _ = case.new_frame(QAM16, True, False, master, blocks=2)
+    case.add_frame(words, QAM16, True, False, master, offset_binary=True)
+    case.new_frame(QAM16, True, False, hot, offset_binary=True)
+
+    # frame 5, an adaptation with the amplifier reading offset binary
+    words = capture_words(case, QAM16, True, 1, 0)
+    x, dac = case.add_frame(words, QAM16, True, False, master, offset_binary=True)
+    case.add_adapt(x, dac, master, compressing_pa(70), 181, 181, (11, -11))
+
+    # frame 6 is cut by a core reset, frame 7 follows it in two's complement
+    case.new_frame(BPSK, False, True, None, offset_binary=True)
+    case.new_frame(BPSK, False, True, None)
+    return case
+
+
+CASES = (workload, bypass, adapt, refusals, owned, obs_gap, reset_enc, reset_core, reset_obs, reset_all, regmap,
+         dac_format)
 
 
 def main():
--- a/model/holtite.py
+++ b/model/holtite.py
@@ -18,6 +18,8 @@
 BINS = 64
 PA_BINS = 48
 UNITY_GAIN = 4096
+DAC_BITS = 10
+DAC_MID_SCALE = 1 << (DAC_BITS - 1)
 
 
 @functools.cache
@@ -319,6 +321,27 @@
     return buses
 
 
+# bus codes of the DAC samples, two's complement or, with CTRL.DAC_FORMAT set, offset binary
+def dac_codes(dac, offset_binary):
+    mask = (1 << DAC_BITS) - 1
+    flip = DAC_MID_SCALE if offset_binary else 0
+    return [((i & mask) ^ flip, (q & mask) ^ flip) for i, q in dac]
+
+
+def dac_values(codes, offset_binary):
+    flip = DAC_MID_SCALE if offset_binary else 0
+
+    def signed(code):
+        code ^= flip
+        return code - (1 << DAC_BITS) if code & DAC_MID_SCALE else code
+
+    return [(signed(i), signed(q)) for i, q in codes]
+
+
+def idle_code(offset_binary):
+    return DAC_MID_SCALE if offset_binary else 0
+
+
 def input_capture_words(xcap):
     words_a = []
     words_b = []
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -330,6 +330,39 @@
     assert holtite.observation_capture_words(observed) == [0xFF01 | 0x7F80 << 16 | 0x0605 << 32 | 0x00F9 << 48]
 
 
+# DAC format
+
+def test_offset_binary_inverts_bit_nine():
+    dac = [(i, q) for i in range(-512, 512) for q in (-512, -1, 0, 1, 511)]
+    for (i, q), twos, offset in zip(dac, holtite.dac_codes(dac, False), holtite.dac_codes(dac, True)):
+        assert twos == (i & 0x3FF, q & 0x3FF)
+        assert offset == (twos[0] ^ 0x200, twos[1] ^ 0x200)
+        assert offset == (i + 512, q + 512)
+
+
+def test_offset_binary_codes():
+    codes = holtite.dac_codes([(0, 0), (-512, 511), (-1, 1)], True)
+    assert codes == [(0x200, 0x200), (0x000, 0x3FF), (0x1FF, 0x201)]
+    assert holtite.idle_code(False) == 0
+    assert holtite.idle_code(True) == 0x200
+
+
+@pytest.mark.parametrize("offset_binary", [False, True])
+def test_dac_codes_read_back(offset_binary):
+    dac = holtite.dpd(transmit(random_words(14, seed=8), 2, True, 6), random_gains(5), random_gains(6), False)
+    codes = holtite.dac_codes(dac, offset_binary)
+    assert holtite.dac_values(codes, offset_binary) == dac
+    observed = holtite.pa(holtite.dac_values(codes, offset_binary), UNITY_PA, 181, 181)
+    assert observed == holtite.pa(dac, UNITY_PA, 181, 181)
+
+
+def test_offset_binary_lanes():
+    dac = [(0, 0), (-512, 511), (5, -6), (-7, 0)]
+    bus_i, bus_q = holtite.lanes(holtite.dac_codes(dac, True), holtite.DAC_BITS)[0]
+    assert bus_i == 0x200 | 0x000 << 10 | 0x205 << 20 | 0x1F9 << 30
+    assert bus_q == 0x200 | 0x3FF << 10 | 0x1FA << 20 | 0x200 << 30
+
+
 # power amplifier model
 
 def test_pa_unity_is_quarter_rounded():
