--- a/model/ipp_model.py
+++ b/model/ipp_model.py
@@ -138,11 +138,24 @@
     dark = np.maximum(raw - offset, 0)
     c = np.minimum((dark * gain + 8192) >> 14, 65535)
 
-    neighbours = np.empty_like(c)
-    neighbours[:, 1:-1] = (c[:, :-2] + c[:, 2:] + 1) >> 1
-    neighbours[:, 0] = c[:, 1]
-    neighbours[:, -1] = c[:, -2]
-    return np.where(defect, neighbours, c)
+    # row neighbours, mirrored at both ends
+    left_c = np.concatenate([c[:, 1:2], c[:, :-1]], axis=1)
+    right_c = np.concatenate([c[:, 1:], c[:, -2:-1]], axis=1)
+    left_d = np.concatenate([defect[:, 1:2], defect[:, :-1]], axis=1)
+    right_d = np.concatenate([defect[:, 1:], defect[:, -2:-1]], axis=1)
+
+    value = np.where(left_d, right_c, left_c)
+    value = np.where(left_d == right_d, (left_c + right_c + 1) >> 1, value)
+    value = np.where(defect, value, c)
+
+    # a defect between two defects repeats the output on its left; column 0
+    # has none and keeps its own value
+    inner = defect & left_d & right_d
+    value[:, 0] = np.where(inner[:, 0], c[:, 0], value[:, 0])
+    inner[:, 0] = False
+    cols = np.arange(LINE)[None, :]
+    source = np.maximum.accumulate(np.where(inner, 0, cols), axis=1)
+    return np.take_along_axis(value, source, axis=1)
 
 
 def lag_update(cf, lag_in, alpha):
@@ -208,24 +221,47 @@
     return clip_u16(cf - en - el), lag_out
 
 
-def pixel_reference(cfg, raw, cal, lag_in, x, y):
-    """Scalar form of one output pixel, used to cross-check run_frame."""
-    lines = cfg.frame_lines
-
-    def c_at(row, col):
+def corrected_row(raw, cal, row):
+    """Scalar correction of one row, left to right, used to cross-check correct."""
+    c, flagged = [], []
+    for col in range(LINE):
         word = int(cal[row * LINE + col])
         gain, offset = word & 0xFFFF, word >> 16 & 0x7FFF
         dark = max(int(raw[row * LINE + col]) - offset, 0)
-        return min((dark * gain + 8192) >> 14, 65535)
+        c.append(min((dark * gain + 8192) >> 14, 65535))
+        flagged.append(bool(word >> 31 & 1))
+
+    out = []
+    for col in range(LINE):
+        left = col - 1 if col > 0 else 1
+        right = col + 1 if col < LINE - 1 else LINE - 2
+        if not flagged[col]:
+            out.append(c[col])
+        elif not flagged[left] and not flagged[right]:
+            out.append((c[left] + c[right] + 1) >> 1)
+        elif not flagged[left]:
+            out.append(c[left])
+        elif not flagged[right]:
+            out.append(c[right])
+        elif col == 0:
+            out.append(c[0])
+        else:
+            out.append(out[col - 1])
+    return out
+
+
+def pixel_reference(cfg, raw, cal, lag_in, x, y, rows=None):
+    """Scalar form of one output pixel, used to cross-check run_frame.
+
+    rows may hold corrected rows of the same frame from earlier calls, by line.
+    """
+    lines = cfg.frame_lines
+    rows = {} if rows is None else rows
 
     def cf_at(row, col):
-        if not cal[row * LINE + col] >> 31 & 1:
-            return c_at(row, col)
-        if col == 0:
-            return c_at(row, 1)
-        if col == LINE - 1:
-            return c_at(row, LINE - 2)
-        return (c_at(row, col - 1) + c_at(row, col + 1) + 1) >> 1
+        if row not in rows:
+            rows[row] = corrected_row(raw, cal, row)
+        return rows[row][col]
 
     def clamp(value, low, high):
         return max(low, min(high, value))
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -30,6 +30,34 @@
     return defect
 
 
+# flagged runs (first column, length) by line, for the cases of the replacement rule
+RULE_RUNS = [
+    [(0, 1), (1535, 1), (10, 1), (20, 2), (30, 3), (40, 4), (50, 1), (52, 1), (100, 64)],
+    [(0, 2), (1534, 2), (60, 5), (1000, 3)] + [(x, 1) for x in range(200, 241, 2)],
+    [(0, 2), (1533, 3), (700, 2), (900, 3)],
+    [(0, m.LINE)],
+    [(0, 3), (1534, 1), (80, 6), (400, 100)],
+    [(1, 1), (1533, 1), (1535, 1), (1200, 4)],
+    [(0, 1), (2, 1), (1532, 4), (300, 2), (303, 2)],
+    [(0, 4), (1534, 2), (10, 2), (20, 3), (600, 7)],
+]
+RULE_RANDOM = (1250, 1500, 0.25)
+
+
+def rule_defects(rng, lines):
+    defect = np.zeros((lines, m.LINE), dtype=bool)
+    start, stop, density = RULE_RANDOM
+    defect[:, start:stop] = rng.random((lines, stop - start)) < density
+    for y in range(lines):
+        for x, length in RULE_RUNS[y]:
+            defect[y, x:x + length] = True
+    return defect
+
+
+def dense_defects(rng, lines):
+    return rng.random((lines, m.LINE)) < 0.3
+
+
 def frame_data(rng, lines, defect_density=0.005):
     """Raw pixels, calibration and lag words shaped like a detector frame."""
     cols = np.arange(m.LINE)[None, :]
@@ -122,15 +150,35 @@
 
     # dense defects with the first set
     cases.append(copy.deepcopy(base))
+
+    # defect runs of every length and at both row ends, first set
+    rule = copy.deepcopy(base)
+    rule.frame_lines = 8
+    cases.append(rule)
+
+    # the same frame in bypass, with a fast lag
+    rule_bypass = copy.deepcopy(rule)
+    rule_bypass.bypass = True
+    rule_bypass.lag_alpha = 0xFFFF
+    cases.append(rule_bypass)
+
+    # random defects at 30% with the second set
+    dense = copy.deepcopy(cases[1])
+    dense.frame_lines = 6
+    cases.append(dense)
     return cases
 
 
+# data seed and defect map of the cases that replace the generated map
+DEFECT_CASES = {7: (107, rule_defects), 8: (107, rule_defects), 9: (109, dense_defects)}
+
+
 def write_hex(path, values, digits):
     text = HEADER + "".join(f"{int(v):0{digits}x}\n" for v in values)
     path.write_text(text)
 
 
-def write_case(out_dir, number, cfg, seed, defect_density):
+def write_case(out_dir, number, cfg, seed, defect_density, defects=None):
     rng = np.random.default_rng(seed)
     raw, cal, lag_in = frame_data(rng, cfg.frame_lines, defect_density)
     if number == 6:
@@ -138,16 +186,28 @@
             cal[y, 0:3] |= 1 << 31
             cal[y, 1533:1536] |= 1 << 31
             cal[y, 100:140:2] |= 1 << 31
+    if defects is not None:
+        flags = defects(np.random.default_rng(seed + 50), cfg.frame_lines)
+        cal = cal & 0x7FFFFFFF | flags.astype(np.int64) << 31
     out, lag_out = m.run_frame(cfg, raw, cal, lag_in)
 
-    check = np.random.default_rng(seed + 1)
     flat_raw, flat_cal = raw.reshape(-1), cal.reshape(-1)
+    cf = m.correct(raw, cal)
+    rows = {y: m.corrected_row(flat_raw, flat_cal, y) for y in range(cfg.frame_lines)}
+    for y, row in rows.items():
+        wrong = np.flatnonzero(cf[y] != row)
+        if wrong.size:
+            raise SystemExit(f"case {number}: corrected pixel mismatch at ({wrong[0]}, {y})")
+
+    check = np.random.default_rng(seed + 1)
     points = [(0, 0), (1535, 0), (0, cfg.frame_lines - 1), (1535, cfg.frame_lines - 1),
               (1, 1), (1534, 2)]
     points += [(int(check.integers(0, m.LINE)), int(check.integers(0, cfg.frame_lines)))
                for _ in range(200)]
+    if defects is not None:
+        points += [(x, y) for y in range(cfg.frame_lines) for x in (0, 1, 2, 3, 1532, 1533, 1534, 1535)]
     for x, y in points:
-        expected = m.pixel_reference(cfg, flat_raw, flat_cal, lag_in, x, y)
+        expected = m.pixel_reference(cfg, flat_raw, flat_cal, lag_in, x, y, rows)
         if expected != out[y, x]:
             raise SystemExit(f"case {number}: model mismatch at ({x}, {y})")
 
@@ -174,7 +234,8 @@
     for number, cfg in enumerate(case_configs()):
         assert 4 <= cfg.frame_lines <= MAX_LINES
         density = 0.05 if number == 6 else 0.005
-        write_case(out_dir, number, cfg, 100 + number, density)
+        seed, defects = DEFECT_CASES.get(number, (100 + number, None))
+        write_case(out_dir, number, cfg, seed, density, defects)
 
 
 if __name__ == "__main__":
