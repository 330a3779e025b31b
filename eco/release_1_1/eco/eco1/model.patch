diff -ruN a/model/fdic_model.py b/model/fdic_model.py
--- a/model/fdic_model.py
+++ b/model/fdic_model.py
@@ -367,6 +367,8 @@
         self.y_imag = None
         self.exponent = 0
         self.frame_ok = False
+        self.fft_done = False
+        self.antenna_off = False
         self.fft_stats = {}
 
     def frame(self):
@@ -375,11 +377,16 @@
         self.fft_stats = {}
         self.y_real, self.y_imag, self.exponent = fft_engine(
             window.real, window.imag, window.in_peak, 0, stats=self.fft_stats)
+        self.fft_done = True
 
     @property
     def coef_ok(self):
         return self.coefficients is not None
 
+    @property
+    def included(self):
+        return self.frame_ok and self.fft_done and self.coef_ok and not self.antenna_off
+
 
 @dataclass
 class BlockResult:
@@ -400,8 +407,9 @@
     """Block-level behaviour of the top and its four partitions.
 
     Call restart() once at enable, then per frame: sample() for every delivered
-    sample, set_coefficients() for set changes that land before the MAC, and
-    block() at the frame strobe.
+    sample, set_coefficients() for set changes that land before the MAC,
+    set_antenna_off() for CTRL writes that reach the MAC, and block() at the
+    frame strobe.
     """
 
     def __init__(self):
@@ -418,6 +426,11 @@
         """A complete set, or None while a set for that antenna is incomplete."""
         self.partitions[antenna].coefficients = coefficients
 
+    def set_antenna_off(self, mask):
+        """CTRL.antenna_off as the next MAC sees it, bit a for partition a."""
+        for antenna, partition in enumerate(self.partitions):
+            partition.antenna_off = bool(mask >> antenna & 1)
+
     def block(self, spectra, drop_sums=False):
         """spectra: per user, (real, imag) over 256 bins, or None if the user takes no part."""
         for partition in self.partitions:
@@ -436,7 +449,7 @@
         summed = 0
         z_list = []
         for antenna, partition in enumerate(self.partitions):
-            if not (partition.frame_ok and partition.coef_ok):
+            if not partition.included:
                 continue
             summed |= 1 << antenna
             for key, count in partition.fft_stats.items():
@@ -454,7 +467,7 @@
 
 
 def run_stream(samples_real, samples_imag, valid, spectra, set_schedule, users_taken,
-               dropped_blocks=()):
+               dropped_blocks=(), antenna_off=None):
     """Runs a whole case and returns one BlockResult per frame.
 
     samples_*: (ANTENNAS, frames*128) ints; valid: same shape, bool.
@@ -462,6 +475,7 @@
     set_schedule[b]: {antenna: CoefficientSet or None} taking effect before MAC b
     (block 0 holds the initial sets).
     users_taken[b]: mask of users holding a complete block at MAC b.
+    antenna_off[b]: CTRL.antenna_off from MAC b on (0 before the first entry).
     """
     frames = samples_real.shape[1] // HALF
     canceller = Canceller()
@@ -476,6 +490,8 @@
                                      int(samples_imag[antenna, position]))
         for antenna, coefficients in set_schedule.get(block, {}).items():
             canceller.set_coefficients(antenna, coefficients)
+        if antenna_off and block in antenna_off:
+            canceller.set_antenna_off(antenna_off[block])
         block_spectra = [spectra[block][u] if users_taken[block] >> u & 1 else None
                          for u in range(USERS)]
         results.append(canceller.block(block_spectra, block in dropped_blocks))
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -35,6 +35,35 @@
 QUIET_GAIN = 0.1
 PULSE_AMPLITUDE = 1200 + 1200j
 
+# Where the bench performs a CTRL write, against the MAC of its block (m is
+# the cycle of mac_start at the partition pins)
+AHEAD = 0
+CYCLE_M3 = 1
+CYCLE_M2 = 2
+CYCLE_M = 3
+
+
+@dataclass
+class CtrlWrite:
+    block: int
+    place: int
+    antenna_off: int
+
+    def first_block(self):
+        """The first MAC that the write reaches."""
+        return self.block if self.place in (AHEAD, CYCLE_M3) else self.block + 1
+
+    def word(self):
+        return (self.block << 8) | (self.place << 4) | self.antenna_off
+
+
+def antenna_off_plan(writes):
+    """CTRL.antenna_off by the first MAC that each write reaches."""
+    plan = {}
+    for write in writes:
+        plan[write.first_block()] = write.antenna_off
+    return plan
+
 
 @dataclass
 class LaterSet:
@@ -53,6 +82,7 @@
     missing: (antenna, first sample, count) not delivered; tones: (first frame, lane);
     quiet: (first sample, end sample, gain) on every transmitted signal, counted from frame 0;
     pulses: (frame, offsets, amplitude) added to every antenna at those offsets of the frame;
+    ctrl_writes: CTRL writes with CTRL.enable = 1, in the order the bench performs them;
     expected_summed: block -> partitions summed, as the case table states it.
     """
     name: str
@@ -65,6 +95,7 @@
     tones: list = field(default_factory=list)
     quiet: list = field(default_factory=list)
     pulses: list = field(default_factory=list)
+    ctrl_writes: list = field(default_factory=list)
     expected_summed: dict = field(default_factory=dict)
 
 
@@ -86,6 +117,12 @@
          later_sets=[LaterSet(4, 1, 4, 4), LaterSet(5, 2, 6, 7, (6,)),
                      LaterSet(6, 3, 8, 8), LaterSet(7, 0, 9, 10, (9,))],
          expected_summed={6: 0xB, 9: 0xE}),
+    Case("antenna_off", 12, 107,
+         later_sets=[LaterSet(4, 2, 7, 9, (8,)), LaterSet(5, 0, 10, 10)],
+         ctrl_writes=[CtrlWrite(2, AHEAD, 0x2), CtrlWrite(3, CYCLE_M3, 0xF), CtrlWrite(4, CYCLE_M2, 0x0),
+                      CtrlWrite(6, CYCLE_M, 0x4), CtrlWrite(8, AHEAD, 0x0), CtrlWrite(10, AHEAD, 0x1),
+                      CtrlWrite(11, AHEAD, 0x0)],
+         expected_summed={2: 0xD, 3: 0x0, 4: 0x0, 7: 0xB, 8: 0xB, 10: 0xE}),
 ]
 
 
@@ -277,7 +314,7 @@
     def run(self, antennas, cancel=True):
         real, imag, valid = self.stream(antennas)
         return model.run_stream(real, imag, valid, self.spectra, self.schedule(cancel),
-                                self.users_taken(), self.case.dropped)
+                                self.users_taken(), self.case.dropped, antenna_off_plan(self.case.ctrl_writes))
 
 
 # -----------------------------------------------------------------------------
@@ -334,8 +371,12 @@
     output_words = [model.pack_sample(i, q) for r in results for i, q in zip(r.out_real, r.out_imag)]
     write_hex(folder, "exp.hex", 6, output_words)
     write_hex(folder, "blocks.hex", 4, [r.record() for r in results])
-    return {"ant.hex": len(antenna_words), "usr.hex": len(user_words), "coef.hex": len(coef_words),
-            "exp.hex": len(output_words), "blocks.hex": len(results)}
+    sizes = {"ant.hex": len(antenna_words), "usr.hex": len(user_words), "coef.hex": len(coef_words),
+             "exp.hex": len(output_words), "blocks.hex": len(results)}
+    if case.ctrl_writes:
+        write_hex(folder, "ctrl.hex", 4, [write.word() for write in case.ctrl_writes])
+        sizes["ctrl.hex"] = len(case.ctrl_writes)
+    return sizes
 
 
 # -----------------------------------------------------------------------------
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -324,7 +324,7 @@
 # -----------------------------------------------------------------------------
 # Block level
 # -----------------------------------------------------------------------------
-def small_scenario(cancel):
+def small_scenario(cancel, antenna_off=None, set_changes=None):
     rng = np.random.default_rng(21)
     frames = 4
     length = 256 + frames * 128
@@ -352,8 +352,11 @@
             per_user.append((np.floor(bins.real + 0.5).astype(np.int64),
                              np.floor(bins.imag + 0.5).astype(np.int64)))
         spectra.append(per_user)
+    schedule = {0: sets}
+    schedule.update(set_changes or {})
     results = model.run_stream(samples.real.astype(np.int64), samples.imag.astype(np.int64),
-                               np.ones((4, frames * 128), dtype=bool), spectra, {0: sets}, [0xF] * frames)
+                               np.ones((4, frames * 128), dtype=bool), spectra, schedule, [0xF] * frames,
+                               antenna_off=antenna_off)
     return np.concatenate([r.out_real + 1j * r.out_imag for r in results[1:]]), results
 
 
@@ -368,12 +371,51 @@
     assert 10 * np.log10(interference / residual) > 40
 
 
+def block_outputs(results):
+    return [np.concatenate([r.out_real, r.out_imag]) for r in results]
+
+
+def test_antenna_off_mask():
+    _, reference = small_scenario(1)
+    _, results = small_scenario(1, antenna_off={1: 0x2, 2: 0xF, 3: 0x0})
+    assert [r.summed for r in results] == [0, 0xD, 0, 0xF]
+    assert [r.zero_block for r in results] == [False] * 4
+    assert np.all(results[2].out_real == 0) and np.all(results[2].out_imag == 0)
+    assert np.array_equal(block_outputs(results)[3], block_outputs(reference)[3])
+    assert not np.array_equal(block_outputs(results)[1], block_outputs(reference)[1])
+
+    # A partition that is off is left out exactly as one without a complete set
+    _, unloaded = small_scenario(1, set_changes={1: {1: None}, 2: {1: None}})
+    assert unloaded[1].summed == 0xD
+    assert np.array_equal(block_outputs(results)[1], block_outputs(unloaded)[1])
+
+    # Clearing the bit during a set leaves the partition out until the set lands
+    _, both = small_scenario(1, antenna_off={1: 0x4, 2: 0x0}, set_changes={1: {2: None}})
+    assert [r.summed for r in both] == [0, 0xB, 0xB, 0xB]
+
+
+def test_ctrl_write_placement():
+    writes = [gen_cases.CtrlWrite(2, gen_cases.AHEAD, 0x1), gen_cases.CtrlWrite(3, gen_cases.CYCLE_M3, 0x2),
+              gen_cases.CtrlWrite(4, gen_cases.CYCLE_M2, 0x4), gen_cases.CtrlWrite(6, gen_cases.CYCLE_M, 0x8)]
+    assert [w.first_block() for w in writes] == [2, 3, 5, 7]
+    assert [w.word() for w in writes] == [0x0201, 0x0312, 0x0424, 0x0638]
+    assert gen_cases.antenna_off_plan(writes) == {2: 0x1, 3: 0x2, 5: 0x4, 7: 0x8}
+    case = next(c for c in gen_cases.CASES if c.name == "antenna_off")
+    assert {w.place for w in case.ctrl_writes} == {gen_cases.AHEAD, gen_cases.CYCLE_M3, gen_cases.CYCLE_M2,
+                                                   gen_cases.CYCLE_M}
+    plan = gen_cases.antenna_off_plan(case.ctrl_writes)
+    assert plan == {2: 0x2, 3: 0xF, 5: 0x0, 7: 0x4, 8: 0x0, 10: 0x1, 11: 0x0}
+
+
 def test_cases_are_current(tmp_path):
     stored = os.path.join(gen_cases.REPOSITORY, "tests", "cases")
     for case in gen_cases.CASES:
         folder = tmp_path / case.name
         gen_cases.generate(case, str(folder))
-        for name in ("ant.hex", "usr.hex", "coef.hex", "exp.hex", "blocks.hex"):
+        names = ["ant.hex", "usr.hex", "coef.hex", "exp.hex", "blocks.hex"]
+        if case.ctrl_writes:
+            names.append("ctrl.hex")
+        for name in names:
             assert filecmp.cmp(folder / name, os.path.join(stored, case.name, name), shallow=False), \
                 f"{case.name}/{name} differs from model/gen_cases.py"
         lines = {name: len(model.read_hex(folder / name)) for name in ("ant.hex", "exp.hex", "blocks.hex")}
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -80,6 +80,14 @@
        is left out of block 6 and partition 0 of block 9.
      - 27.0 dB
      - 18.0 to 50.7 dB
+   * - antenna_off
+     - 12
+     - CTRL.antenna_off leaves partition 1 out of block 2, all four out of
+       blocks 3 and 4, and partition 2 out of blocks 7 and 8, where in block
+       8 its new set 4 is still incomplete. Partition 0 is left out of block
+       10 while its set 5 is complete. Blocks 3 and 4 are 128 zeros each.
+     - 50.4 dB
+     - 47.3 to 51.9 dB
 
 A block without one user keeps that user's interference, which sets the figure
 over all blocks of the latency and users cases. Block 0 and the zero block of
@@ -94,6 +102,12 @@
 50.7 dB. Using the old set in those blocks leaves the whole block
 uncancelled on that antenna, so a wrong set is plain in the output.
 
+In the antenna_off case the channels of antennas 2 and 0 change at the start of
+frames 7 and 10, and sets 4 and 5 follow them. Neither antenna is summed in a block
+whose window holds the change. For a MAC start in cycle m, the write performed
+in cycle m - 3 of the MAC of block 3 reaches that block. The writes performed in
+cycles m - 2 and m of the MACs of blocks 4 and 6 first reach blocks 5 and 7.
+
 3 Files
 -------
 
@@ -122,10 +136,17 @@
    * - blocks.hex
      - frames
      - {zero_block [12], partitions_summed [11:8], users_taken [7:4], 4'b0}
+   * - ctrl.hex
+     - CTRL writes
+     - {block [15:8], place [7:4], antenna_off [3:0]}, antenna_off case only, in
+       the order of the writes. Place 0 is frame phase 300, ahead of the MAC of
+       the block, and places 1, 2 and 3 are the access cycles m - 3, m - 2 and m
+       of that MAC. Every write sets CTRL.enable.
 
 Lines are counted without the comment line. Sets 0 to 3 belong to antennas 0 to
 3 in every case. In the coef case, set 4 belongs to antenna 1, set 5 to antenna 2,
-set 6 to antenna 3 and set 7 to antenna 0. The bench sends sets 0 to 3 with the
+set 6 to antenna 3 and set 7 to antenna 0. In the antenna_off case, set 4
+belongs to antenna 2 and set 5 to antenna 0. The bench sends sets 0 to 3 with the
 words of the four antennas interleaved, and in the coef case it restarts the set
 of antenna 2 after 100 words. Neither changes an expected value.
 
