--- a/model/fse_model.py
+++ b/model/fse_model.py
@@ -10,6 +10,12 @@
 JUMP_CODE = 9
 REGISTER_COUNT = 74
 
+# Least confidence of a sample that adds cost. Release 1.4 raised it from 1 to
+# 2, since the stereo matcher gives confidence 1 to the samples that it
+# interpolates across occlusions.
+LEAST_CONFIDENCE = 2
+RELEASE_1_3_LEAST_CONFIDENCE = 1
+
 # ------------------------------------------------------------------------------
 # Lane register index
 # ------------------------------------------------------------------------------
@@ -102,7 +108,7 @@
     return 63 - min(63, disparity >> (4 + bin_shift_value))
 
 
-def score_sample(tdata, entry, regs):
+def score_sample(tdata, entry, regs, least_confidence=LEAST_CONFIDENCE):
     """Returns (bin, ground cost, obstacle cost) of one sample."""
     disparity = (tdata >> 4) & 0xFFF
     confidence = tdata & 0xF
@@ -115,7 +121,7 @@
 
     ground_likelihood = regs[GROUND_BASE + index]
     obstacle_likelihood = regs[OBSTACLE_BASE + obstacle_index]
-    if confidence == 0:
+    if confidence < least_confidence:
         ground_cost = 0
         obstacle_cost = 0
     else:
@@ -331,8 +337,9 @@
 class LaneStream:
     """Frame rules of one enabled lane, fed one accepted sample at a time."""
 
-    def __init__(self, regs, profile_entries):
+    def __init__(self, regs, profile_entries, least_confidence=LEAST_CONFIDENCE):
         self.regs = list(regs)
+        self.least_confidence = least_confidence
         self.profile = list(profile_entries) + [0] * (ROWS - len(profile_entries))
         self.open = False
         self.cut_frames = 0
@@ -371,7 +378,8 @@
 
         column = self.sample >> col_shift(self.regs)
         if column < COLUMNS:
-            bin_index, ground_cost, obstacle_cost = score_sample(tdata, self.profile[self.row], self.regs)
+            bin_index, ground_cost, obstacle_cost = score_sample(tdata, self.profile[self.row], self.regs,
+                                                                 self.least_confidence)
             accumulate(self.cost_image, column, bin_index, ground_cost, obstacle_cost)
         self.sample += 1
 
@@ -382,9 +390,9 @@
         return None
 
 
-def camera_results(entries, regs, profile_entries):
+def camera_results(entries, regs, profile_entries, least_confidence=LEAST_CONFIDENCE):
     """FrameResult of every completed frame, in order, for a list of (tdata, tlast, tuser)."""
-    lane = LaneStream(regs, profile_entries)
+    lane = LaneStream(regs, profile_entries, least_confidence)
     results = []
     for tdata, tlast, tuser in entries:
         result = lane.feed(tdata, tlast, tuser)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -4,6 +4,7 @@
 # Writes the testbench cases from the lane model
 # ==============================================================================
 
+import argparse
 import os
 import random
 import shutil
@@ -1209,7 +1210,7 @@
     return best
 
 
-def run_random(seed):
+def run_random(seed, low_confidence=False):
     rng = random.Random(1000 + seed)
     device = Device()
     phases = []
@@ -1244,6 +1245,8 @@
         stream.extend(lone_column_frame(rng))
         stream.extend(lone_column_frame(rng))
     phases.append(phase.finish())
+    if low_confidence:
+        phases.extend(low_confidence_phases(device, len(phases)))
     return phases
 
 
@@ -1295,6 +1298,202 @@
 
 
 # ------------------------------------------------------------------------------
+# Confidence 1 samples (release 1.4)
+# ------------------------------------------------------------------------------
+LOW_ROWS = 4
+
+
+def low_confidence_registers(rows, column_shift):
+    """Columns scored alone, with every sample of confidence c adding 4 (c + 1) ground
+    and 255 (c + 1) >> 4 obstacle cost. Each column's boundary is then its cheapest bin,
+    where a bin's obstacle cost is set against the ground cost that it adds to the empty
+    bins above it."""
+    regs = lone_column_registers()
+    for i in range(16):
+        regs[model.GROUND_BASE + i] = 64
+    regs[model.ROWS_M1_INDEX] = rows - 1
+    regs[model.GEOM_INDEX] = model.geom_value(column_shift, 0)
+    return regs
+
+
+def low_sample(rng, bin_index, confidence):
+    return tdata(((63 - bin_index) << 4) | rng.randint(0, 15), confidence)
+
+
+def rows_from_columns(columns, rows):
+    """Rows of (bin, confidence) from each column's cells, one cell a row."""
+    return [[cells[y] for cells in columns] for y in range(rows)]
+
+
+def frame_from_rows(rng, rows):
+    samples = []
+    for y, row in enumerate(rows):
+        for x, (bin_index, confidence) in enumerate(row):
+            samples.append((low_sample(rng, bin_index, confidence), int(x == len(row) - 1), int(x == 0 and y == 0)))
+    return samples
+
+
+def strong_cells(rng, count):
+    """Valid samples on bins 0 to count - 1, each with more obstacle cost than the ground cost of three of them."""
+    return [(bin_index, rng.randint(12, 15)) for bin_index in range(count)]
+
+
+def alone_column(rng):
+    # Bin h holds confidence 1 alone, so it is empty and the boundary from release 1.4
+    # on, and bin h + 1 is the boundary under release 1.3's rule.
+    hole = rng.randint(0, LOW_ROWS - 1)
+    cells = strong_cells(rng, hole) + [(hole, 1)] * (LOW_ROWS - hole)
+    rng.shuffle(cells)
+    return cells
+
+
+def shared_column(rng):
+    # Bin 0 holds a valid sample of confidence 2 or 3 and two of confidence 1, bin 1 a
+    # full-confidence sample: boundary 0 from release 1.4 on, the empty bin 2 before.
+    cells = [(0, rng.choice((2, 3))), (0, 1), (0, 1), (1, 15)]
+    rng.shuffle(cells)
+    return cells
+
+
+def tlast_frame(rng):
+    """Every row ends on a confidence 1 sample, rows 1 and 3 before column 63. Each column holds
+    valid samples from bin 0 up, and the rows that end there add their last sample above them."""
+    lengths = [model.COLUMNS, rng.randint(24, 56), model.COLUMNS, rng.randint(4, 20)]
+    columns = []
+    for column in range(model.COLUMNS):
+        reach = [y for y in range(LOW_ROWS) if lengths[y] > column]
+        ends = [y for y in reach if lengths[y] == column + 1]
+        others = [y for y in reach if y not in ends]
+        rng.shuffle(others)
+        cells = [None] * LOW_ROWS
+        for bin_index, y in enumerate(others):
+            cells[y] = (bin_index, rng.randint(12, 15))
+        for y in ends:
+            cells[y] = (len(others), 1)
+        columns.append(cells)
+    rows = [[columns[x][y] for x in range(lengths[y])] for y in range(LOW_ROWS)]
+    return frame_from_rows(rng, rows)
+
+
+def last_row_column(rng):
+    # The last row holds confidence 1 alone, on the bin above the valid samples of the
+    # rows before it, and the rest of those rows lie far off in bins 8 to 63.
+    filled = rng.randint(0, LOW_ROWS - 1)
+    cells = strong_cells(rng, filled) + [(rng.randint(8, 63), rng.randint(2, 15))
+                                         for _ in range(LOW_ROWS - 1 - filled)]
+    rng.shuffle(cells)
+    return cells + [(filled, 1)]
+
+
+# Runs of consecutive samples on one entry, each with the samples that go with it, so
+# that the second sample of a run meets the first one's pending write. Each gives
+# boundary 0 or 1 from release 1.4 on, and a higher one under release 1.3's rule.
+FORWARD_RUNS = [
+    ([(0, 2), (0, 1), (0, 1)], [(1, 15)]),
+    ([(0, 1), (0, 2), (0, 1)], [(1, 15)]),
+    ([(0, 2), (0, 1), (0, 2)], [(1, 15), (1, 2)]),
+    ([(0, 1), (0, 1)], []),
+    ([(0, 15), (1, 1), (1, 1)], []),
+]
+
+
+def filler_cell(rng):
+    pick = rng.random()
+    if pick < 0.4:
+        return (rng.randint(8, 63), rng.randint(2, 15))
+    if pick < 0.7:
+        return (rng.randint(8, 63), 1)
+    return (rng.randint(0, 63), 0)
+
+
+def forward_frame(rng, column_shift, rows, columns):
+    """Rows of columns << column_shift samples, so that each column takes 1 << column_shift
+    consecutive samples a row. Every column holds one of the runs, inside one row's group."""
+    group = 1 << column_shift
+    cells = []
+    for _ in range(columns):
+        run, loose = rng.choice(FORWARD_RUNS)
+        slots = [filler_cell(rng) for _ in range(rows * group)]
+        start = rng.randrange(rows) * group + rng.randint(0, group - len(run))
+        slots[start:start + len(run)] = run
+        free = [n for n in range(rows * group) if not start <= n < start + len(run)]
+        for cell, n in zip(loose, rng.sample(free, len(loose))):
+            slots[n] = cell
+        cells.append(slots)
+    frame_rows = [[cell for column in cells for cell in column[y * group:(y + 1) * group]] for y in range(rows)]
+    return frame_from_rows(rng, frame_rows)
+
+
+def low_frame(rng, rows, column_shift):
+    """Every sample of confidence 1, each column's samples of a row on one bin, and at least
+    two of each column on bin 0, so that release 1.3's rule never gives boundary 0."""
+    group = 1 << column_shift
+    frame_rows = []
+    for y in range(rows):
+        row = []
+        for _ in range(model.COLUMNS):
+            row.extend([(0 if y * group < 2 else rng.randint(0, 7), 1)] * group)
+        frame_rows.append(row)
+    return frame_from_rows(rng, frame_rows)
+
+
+def check_rule_change(phase, cases):
+    """Every camera's records must differ from release 1.3's rule, else its case tests nothing.
+    With release 1.3's model, which has no rule to choose, the script writes the records of
+    that comparison instead."""
+    if not hasattr(model, "RELEASE_1_3_LEAST_CONFIDENCE"):
+        return
+    for camera in range(CAMERAS):
+        samples = phase.streams[camera].samples()
+        profile = [entry[camera] for entry in phase.profile_before]
+        earlier = model.camera_results(samples, phase.lane_regs[camera], profile, model.RELEASE_1_3_LEAST_CONFIDENCE)
+        if [result.bins for result in earlier] == [result.bins for result in phase.results[camera]]:
+            raise RuntimeError("camera %d (%s) gives release 1.3's boundaries" % (camera, cases[camera]))
+
+
+def low_confidence_phases(device, first):
+    """Confidence 1 samples, one case a camera, in two phases that follow the random run's."""
+    rng = random.Random(1404)
+    profile = ladder_profile(LOW_ROWS, 0, LOW_ROWS - 1, 7)
+
+    cases = ["alone in a bin", "in a bin with valid samples", "at the tlast of every row", "the frame's last row"]
+    mixed = Phase(device, "p%d: confidence 1 samples, one frame of %d rows per camera whose columns are scored "
+                  "alone: camera 0 %s, camera 1 %s, camera 2 %s, camera 3 %s"
+                  % (first, LOW_ROWS, cases[0], cases[1], cases[2], cases[3]))
+    mixed.program([low_confidence_registers(LOW_ROWS, 0)] * CAMERAS)
+    mixed.program_profile([profile] * CAMERAS, LOW_ROWS)
+    mixed.enable()
+    builders = [alone_column, shared_column, None, last_row_column]
+    for camera, builder in enumerate(builders):
+        if builder is None:
+            mixed.streams[camera].extend(tlast_frame(rng))
+        else:
+            columns = [builder(rng) for _ in range(model.COLUMNS)]
+            mixed.streams[camera].extend(frame_from_rows(rng, rows_from_columns(columns, LOW_ROWS)))
+    mixed.finish()
+    check_rule_change(mixed, cases)
+
+    cases = ["runs on one entry at COL_SHIFT 3", "runs on one entry at COL_SHIFT 2",
+             "a whole frame of them, then a frame with some alone in a bin", "a whole frame of them at COL_SHIFT 1"]
+    forward = Phase(device, "p%d: confidence 1 samples next to the pending write: camera 0 %s, camera 1 %s, "
+                    "camera 2 %s, camera 3 %s" % (first + 1, cases[0], cases[1], cases[2], cases[3]))
+    forward.program([low_confidence_registers(2, 3), low_confidence_registers(2, 2),
+                     low_confidence_registers(LOW_ROWS, 0), low_confidence_registers(2, 1)])
+    short = ladder_profile(2, 0, 1, 7)
+    forward.program_profile([short, short, profile, short], 2)
+    forward.enable()
+    forward.streams[0].extend(forward_frame(rng, 3, 2, 32))
+    forward.streams[1].extend(forward_frame(rng, 2, 2, 32))
+    forward.streams[2].extend(low_frame(rng, LOW_ROWS, 0))
+    columns = [alone_column(rng) for _ in range(model.COLUMNS)]
+    forward.streams[2].extend(frame_from_rows(rng, rows_from_columns(columns, LOW_ROWS)))
+    forward.streams[3].extend(low_frame(rng, 2, 1))
+    forward.finish()
+    check_rule_change(forward, cases)
+    return [mixed, forward]
+
+
+# ------------------------------------------------------------------------------
 # Main
 # ------------------------------------------------------------------------------
 RUNS = [
@@ -1308,16 +1507,19 @@
     ("backpressure", run_backpressure),
     ("profile", run_profile),
     ("enable", run_enable),
-    ("random1", lambda: run_random(1)),
+    ("random1", lambda: run_random(1, low_confidence=True)),
     ("random2", lambda: run_random(2)),
 ]
 
 
 def main():
+    parser = argparse.ArgumentParser(description="Writes every run's case folders from the lane model.")
+    parser.add_argument("--out", default=CASES, help="folder that takes the runs' case folders (tests/cases)")
+    arguments = parser.parse_args()
     print("%-13s %5s %7s %8s %7s %6s %7s" % ("run", "phase", "writes", "samples", "records", "bins", "cycles"))
     total = 0
     for name, builder in RUNS:
-        folder = os.path.join(CASES, name)
+        folder = os.path.join(arguments.out, name)
         if os.path.isdir(folder):
             shutil.rmtree(folder)
         for number, phase in enumerate(builder()):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -76,7 +76,7 @@
     def test_on_road_uses_low_obstacle_half(self):
         # s = 0 is not nearer than the road, so the index stays 0
         entry = model.profile_entry(100, 0)
-        self.assertEqual(model.score_sample(sample(403, 1), entry, self.regs), (38, 0, 30))
+        self.assertEqual(model.score_sample(sample(403, 2), entry, self.regs), (38, 0, 45))
 
     def test_index_saturates(self):
         # s = 1023 - 0, a = 1023, index 15, obstacle[31] = 0
@@ -91,6 +91,15 @@
         entry = model.profile_entry(0, 0)
         self.assertEqual(model.score_sample(sample(4095, 0), entry, self.regs), (0, 0, 0))
 
+    def test_confidence_one(self):
+        # invalid from release 1.4, weighted by c + 1 = 2 before it
+        entry = model.profile_entry(100, 0)
+        self.assertEqual(model.score_sample(sample(403, 1), entry, self.regs), (38, 0, 0))
+        self.assertEqual(model.score_sample(sample(403, 1), entry, self.regs, model.RELEASE_1_3_LEAST_CONFIDENCE),
+                         (38, 0, 30))
+        self.assertEqual(model.score_sample(sample(403, 0), entry, self.regs, model.RELEASE_1_3_LEAST_CONFIDENCE),
+                         (38, 0, 0))
+
     def test_bin_shift(self):
         regs = list(self.regs)
         regs[model.GEOM_INDEX] = model.geom_value(0, 2)
@@ -326,6 +335,37 @@
         self.assertEqual(result.cost_image, model.new_cost_image())
         self.assertEqual(result.bins, [0] * 64)
 
+    def test_confidence_one_counts_in_x_rows_and_frames(self):
+        # The same frame with every confidence 1 sample at confidence 0 gives the same
+        # result, and under release 1.3's rule those samples add cost.
+        entries = frame(4, 64)
+        rng = random.Random(14)
+        lowered = [((tdata & ~0xF) | 1 if rng.random() < 0.4 or tlast else tdata, tlast, tuser)
+                   for tdata, tlast, tuser in entries]
+        zeroed = [(tdata & ~0xF if tdata & 0xF == 1 else tdata, tlast, tuser) for tdata, tlast, tuser in lowered]
+        result = self.results(lowered)
+        self.assertEqual(len(result), 1)
+        expected = self.results(zeroed)[0]
+        self.assertEqual(result[0].cost_image, expected.cost_image)
+        self.assertEqual(result[0].row_table, expected.row_table)
+        self.assertEqual(result[0].bins, expected.bins)
+        earlier = model.camera_results(lowered, self.regs, self.profile, model.RELEASE_1_3_LEAST_CONFIDENCE)
+        self.assertNotEqual(earlier[0].cost_image, result[0].cost_image)
+
+        # each sample keeps its column, so only columns with a valid sample hold cost
+        for x in range(64):
+            valid = any(tdata & 0xF > 1 for tdata, _, _ in lowered[x::64])
+            self.assertEqual(result[0].cost_image[x] != model.new_cost_image()[x], valid)
+
+        # a whole frame of them, ended by their tlast in the last row, adds nothing
+        ones = [((tdata & ~0xF) | 1, tlast, tuser) for tdata, tlast, tuser in entries]
+        lane = model.LaneStream(self.regs, self.profile)
+        results = [result for result in (lane.feed(*entry) for entry in ones) if result is not None]
+        self.assertEqual(len(results), 1)
+        self.assertEqual(results[0].cost_image, model.new_cost_image())
+        self.assertEqual(results[0].bins, [0] * 64)
+        self.assertEqual(sum(results[0].row_valid), 4)
+
     def test_row_table_per_frame(self):
         profile = list(self.profile)
         profile[0] = model.profile_entry(20, 0)
