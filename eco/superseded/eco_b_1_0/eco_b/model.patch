--- a/model/case.py
+++ b/model/case.py
@@ -65,6 +65,7 @@
                 "cycles": tile.cycle,
                 "status": tile.status() & 0xFF,
                 "collisions": tile.collisions,
+                "saturations": tile.saturation_flags,
                 "outputs": (len(tile.lane_out[0]), len(tile.lane_out[1])),
             })
     return runs
--- a/model/check.py
+++ b/model/check.py
@@ -8,7 +8,7 @@
 
 from model import correlation, crossbar, fft256, fir, generate_cases, sweep, targeted
 from model.case import simulate
-from model.isa import Program, agu_entry, xbar_entry
+from model.isa import ADDR_CONTROL, ADDR_SATURATIONS, Program, agu_entry, xbar_entry
 from model.tile import Tile, apply_image, join, reverse8, sat16, split
 
 FFT_CYCLE_LIMIT = 1120
@@ -48,6 +48,8 @@
     narrowed = [s for s in case.tile.saturations if s[3] == "narrow"]
     halved = [s for s in case.tile.saturations if s[3] == "halve_overflow"]
     expect(not narrowed, "t/2 saturated in %d butterflies, X or Y in %d" % (len(narrowed), len(halved)))
+    expect(case.tile.saturation_flags & 0x07 == 0 and bool(case.tile.saturation_flags) == bool(halved),
+           "saturation flags %02x: none for t in ALU0 to ALU2, set only where X or Y saturated" % case.tile.saturation_flags)
 
     # Butterfly whose W B leaves 16 bits while X and Y fit
     w32 = fft256.twiddles()[32]
@@ -168,6 +170,20 @@
         expected1 += [join(sat16(ai - wi), sat16(aq - wq)), join(sat16(half_i - wi), sat16(half_q - wq))]
     expect((case.lane_out0, case.lane_out1) == (expected0, expected1), "alu_pack matches saturating and halving packs")
 
+    # Saturation flags, one run each
+    case = cases["alu_saturation"]
+    expected = [run[4] for run in targeted.SATURATION_RUNS]
+    got = [run["saturations"] for run in case.runs]
+    expect(got == expected, "alu_saturation flags %s" % " ".join("%02x" % flags for flags in got))
+    expect(all(run["status"] >> 7 & 1 == (run["saturations"] != 0) for run in case.runs), "status bit 7 is set exactly when a flag is")
+    expect(sorted(expected[:5] + expected[9:13]) == sorted([1 << k for k in range(5)] + [1 << k for k in range(4)]),
+           "each flag alone from the narrowing, and ALU0 to ALU3 from a link load")
+    expect(expected[5:9] == [1 << k for k in range(1, 5)], "ALU1 to ALU4 alone from a lane sum")
+    tile = Tile(table_depth=16)
+    tile.saturation_flags = 0x15
+    tile.ring_write(ADDR_CONTROL, 1 << 10)
+    expect(tile.saturation_flags == 0 and tile.ring_read(ADDR_SATURATIONS) == 0, "clear empties the flags")
+
     case = cases["alu_accumulate"]
     expect(case.lane_out0 == [join(-32768, 0), 0, join(21, 0)], "alu_accumulate wraps at 2^39 and 2^40")
 
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -72,8 +72,8 @@
         "runs %d" % len(case.runs),
     ]
     for r, run in enumerate(case.runs):
-        lines.append("run %d cycles %d status %02x collisions %03x lane_out0 %d lane_out1 %d" % (
-            r, run["cycles"], run["status"], run["collisions"], run["outputs"][0], run["outputs"][1]))
+        lines.append("run %d cycles %d status %02x collisions %03x saturations %02x lane_out0 %d lane_out1 %d" % (
+            r, run["cycles"], run["status"], run["collisions"], run["saturations"], run["outputs"][0], run["outputs"][1]))
     for name, value in sorted(case.figures.items()):
         lines.append("figure %s %d" % (name, value))
     with open(os.path.join(directory, "expect.txt"), "w") as handle:
--- a/model/isa.py
+++ b/model/isa.py
@@ -67,6 +67,7 @@
 ADDR_STATUS = 0x0401
 ADDR_COLLISIONS = 0x0402
 ADDR_PARAMETERS = 0x0403
+ADDR_SATURATIONS = 0x0404
 
 TABLE_KINDS = ("alu", "rf", "xbar", "agu")
 TABLE_BASE = {
--- a/model/targeted.py
+++ b/model/targeted.py
@@ -216,6 +216,69 @@
     )
 
 
+# Saturation flags: (ALU fields of the test instruction, load word, test word, lane outputs, flags)
+# The load instruction clears every accumulator and sets every RES to the load word, so the
+# test instruction packs against RES of the west ALU as its link word.
+SQUARE = dict(mul_x="i", mul_y="i", add_en=1)
+SATURATION_RUNS = (
+    # Narrowing clamps loaded by the ALU's own pack
+    ({0: AluSlice(**SQUARE, shift=14, pack="own_zero")}, join(0, 0), join(-32768, -32768), ("ALU0", None), 0x01),
+    ({1: AluSlice(**SQUARE, p_neg=1, shift=0, pack="own_west")}, join(0, 0), join(-32768, -32768), ("ALU1", None), 0x02),
+    ({2: AluSlice(mul_x="q", mul_y="q", add_en=1, shift=15, pack="west_own")}, join(0, 0), join(-32768, -32768), ("ALU2", None), 0x04),
+    ({3: AluSlice(mul_x="i", mul_y="q", add_en=1, p_neg=1, shift=8, pack="own_zero")}, join(0, 0), join(-32768, -32768), ("ALU3", None), 0x08),
+    ({4: AluSlice(**SQUARE, shift=1, pack="own_west")}, join(0, 0), join(-32768, -32768), ("ALU4", None), 0x10),
+
+    # Lane sums loaded by the packed add and subtract codes
+    ({1: AluSlice(pack="add")}, join(20000, 0), join(20000, 0), ("ALU1", None), 0x02),
+    ({2: AluSlice(pack="sub")}, join(0, -20000), join(0, 20000), ("ALU2", None), 0x04),
+    ({3: AluSlice(pack="add_half")}, join(20000, 0), join(32767, 0), ("ALU3", None), 0x08),
+    ({4: AluSlice(pack="sub_half")}, join(0, 20000), join(0, -32768), ("ALU4", None), 0x10),
+
+    # Narrowing clamps held by their own ALU and loaded over the link, once through a passing ALU
+    ({0: AluSlice(**SQUARE, shift=14), 1: AluSlice(pack="own_west")}, join(0, 0), join(-32768, -32768), ("ALU1", None), 0x01),
+    ({1: AluSlice(**SQUARE, p_neg=1), 2: AluSlice(pack="west_own")}, join(0, 0), join(-32768, -32768), ("ALU2", None), 0x02),
+    ({2: AluSlice(**SQUARE, shift=15), 3: AluSlice(pass_link=1), 4: AluSlice(pack="own_west")}, join(0, 0), join(-32768, -32768), ("ALU4", None), 0x04),
+    ({3: AluSlice(mul_x="q", mul_y="q", add_en=1, shift=10), 4: AluSlice(pack="west_own")}, join(0, 0), join(-32768, -32768), ("ALU4", None), 0x08),
+
+    # Results at the limits, a clamp that nothing loads, and lane sums that the pack does not select
+    ({0: AluSlice(**SQUARE, p_neg=1, shift=15, pack="own_zero"), 1: AluSlice(**SQUARE, shift=14), 2: AluSlice(pack="sub"),
+      3: AluSlice(pack="own_west"), 4: AluSlice(mul_x="i", mul_y="q", add_en=1, shift=15, pack="own_zero")},
+     join(0, 1), join(-32768, 32767), ("ALU0", "ALU2"), 0x00),
+
+    # Every ALU at once
+    ({0: AluSlice(**SQUARE, pack="own_zero"), 1: AluSlice(pack="add"), 2: AluSlice(pack="sub"),
+      3: AluSlice(**SQUARE, shift=14, pack="own_west"), 4: AluSlice(pack="add_half")},
+     join(-20000, 20000), join(-32768, -32768), ("ALU3", "ALU4"), 0x1F),
+)
+
+
+def saturation_case():
+    """Sticky saturation flags: each ALU alone through each clamp, none, and all five."""
+    load = alu_entry({k: AluSlice(add_en=1, p_zero=1, pack="add", pass_link=1) for k in range(5)})
+    broadcast = {"RFA%d" % k: "IN0" for k in range(5)}
+    broadcast.update({"RFB%d" % k: "IN0" for k in range(5)})
+    writes, table_use, lane_in0 = [], [], []
+    for fields, load_word, test_word, outputs, _ in SATURATION_RUNS:
+        routes = dict(broadcast)
+        for lane, source in enumerate(outputs):
+            if source is not None:
+                routes["OUT%d" % lane] = source
+        program = Program()
+        program.emit(load, RF_PLAIN, xbar_entry(broadcast), NO_ACCESS)
+        program.emit(alu_entry(fields), RF_PLAIN, xbar_entry(routes), NO_ACCESS)
+        program.emit(*IDLE, op="STOP")
+        writes += program.image({})
+        table_use.append(program.table_use())
+        lane_in0 += [load_word, test_word]
+    return Case(
+        name="alu_saturation",
+        writes=writes,
+        lane_in0=lane_in0,
+        table_use=table_use,
+        notes="run r loads lane_in0 word 2r into every RES, then runs entry r of targeted.SATURATION_RUNS on word 2r+1",
+    )
+
+
 def accumulate_case():
     """40-bit accumulator wrap: 512 and 1024 additions of 2^30."""
     clear = alu_entry({0: AluSlice(add_en=1, p_zero=1)})
@@ -471,6 +534,7 @@
         narrow_case(),
         round_tie_case(),
         pack_case(),
+        saturation_case(),
         accumulate_case(),
         agu_case(),
         collision_case(),
--- a/model/tile.py
+++ b/model/tile.py
@@ -7,6 +7,7 @@
     ADDR_CONTROL,
     ADDR_COLLISIONS,
     ADDR_PARAMETERS,
+    ADDR_SATURATIONS,
     ADDR_STATUS,
     DESTINATIONS,
     OP_NAMES,
@@ -146,6 +147,7 @@
         self.collisions = 0
         self.index_error = False
         self.config_refused = False
+        self.saturation_flags = 0
         self.done = False
         self.fetching = False
         self.waiting = False
@@ -182,6 +184,7 @@
                 self.collisions = 0
                 self.index_error = False
                 self.config_refused = False
+                self.saturation_flags = 0
             if data >> 8 & 1:
                 if self.running():
                     self.config_refused = True
@@ -223,6 +226,8 @@
             return self.collisions
         if address == ADDR_PARAMETERS:
             return self.depth
+        if address == ADDR_SATURATIONS:
+            return self.saturation_flags
         raise ModelError("address %04x is not readable" % address)
 
     def status(self):
@@ -232,6 +237,7 @@
         word |= int(self.index_error) << 4
         word |= int(self.config_refused) << 5
         word |= int(self.waiting) << 6
+        word |= int(self.saturation_flags != 0) << 7
         word |= (self.pc & 0xFF) << 8
         return word
 
@@ -481,6 +487,12 @@
                 link_word = 0 if west is None else self.RES[west]
                 res_next[k] = self.pack(fields["pack"], narrowed[k], link_n, ex5.operand_a[k], link_word, k, ex5)
 
+                # Flag a loaded narrowing clamp at the ALU that narrowed the value
+                if fields["pack"] in (1, 2, 7) and narrowed[k][1]:
+                    self.saturation_flags |= 1 << k
+                if fields["pack"] in (1, 2) and west is not None and narrowed[west][1]:
+                    self.saturation_flags |= 1 << west
+
         # WB: write data and lane outputs
         write_data = {}
         pushes = []
@@ -591,6 +603,7 @@
             if value != sat16(value):
                 kind = "pack" if code in (3, 4) else "halve_overflow"
                 self.saturations.append((self.cycle, record.pc, k, kind))
+                self.saturation_flags |= 1 << k
         return join(sat16(lanes[0]), sat16(lanes[1]))
 
     # Runs
@@ -618,6 +631,7 @@
                 "cycles": cycles,
                 "status": tile.status() & 0xFF,
                 "collisions": tile.collisions,
+                "saturations": tile.saturation_flags,
                 "outputs": (len(tile.lane_out[0]), len(tile.lane_out[1])),
             })
     return runs
