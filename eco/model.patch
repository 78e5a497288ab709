diff -ru a/model/ame_model.py b/model/ame_model.py
--- a/model/ame_model.py
+++ b/model/ame_model.py
@@ -65,6 +65,7 @@
         "full_step": (word >> 8) & 3,
         "quarter_rz": (word >> 12) & 1,
         "half_rz": (word >> 13) & 1,
+        "early_exit_off": (word >> 14) & 1,
     }
 
 
@@ -75,6 +76,7 @@
         | (config["full_step"] & 3) << 8
         | (config["quarter_rz"] & 1) << 12
         | (config["half_rz"] & 1) << 13
+        | (config.get("early_exit_off", 0) & 1) << 14
     )
 
 
@@ -252,17 +254,21 @@
     return min(15, distance.bit_length())
 
 
-def accumulate_rows(rate, row_sads, best_cost=None):
+def accumulate_rows(rate, row_sads, best_cost=None, early_exit_off=0):
     """Return (completed, cost, row) with row the index of the abandoning row.
 
     The exit compare follows every row, so a candidate whose rate alone reaches the best
-    is abandoned after its first row, not before it.
+    is abandoned after its first row, not before it. With early_exit_off the compare
+    acts only after the last row.
     """
     running = rate
+    row = -1
     for row, sad in enumerate(row_sads):
         running = min(COST_MAX, running + sad)
-        if best_cost is not None and running >= best_cost:
+        if best_cost is not None and not early_exit_off and running >= best_cost:
             return False, running, row
+    if best_cost is not None and early_exit_off and running >= best_cost:
+        return False, running, row
     return True, running, None
 
 
@@ -414,7 +420,8 @@
             return
         rate = config["rate"][rate_class(pair, seed)]
         completed, cost, row = accumulate_rows(
-            rate, row_sads(geometry, window, cu, pair, cache), best_cost)
+            rate, row_sads(geometry, window, cu, pair, cache), best_cost,
+            config.get("early_exit_off", 0))
         if completed:
             best_pair = pair
             best_cost = cost
@@ -700,7 +707,8 @@
 def run_case(folder, trace=False, only=None, out=sys.stdout):
     config, _, cus = load_case(folder)
     if trace:
-        out.write("SEARCH 0x%04x, rates %s\n" % (encode_search(config), config["rate"]))
+        out.write("SEARCH 0x%04x, early exit %s, rates %s\n" % (
+            encode_search(config), "off" if config["early_exit_off"] else "on", config["rate"]))
     failures = 0
     for k, cu in enumerate(cus):
         if only is not None and k != only:
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -108,7 +108,10 @@
     wx, wy = window_origin(spec)
     cy, cx = np.mgrid[0:spec.height, 0:spec.width].astype(np.float64)
 
-    if spec.content == "flat":
+    if spec.content == "noise":
+        window = rng.randint(0, 256, (128, 128))
+        cu = None
+    elif spec.content == "flat":
         window = np.full((128, 128), 60, dtype=np.int64)
         cu = np.full((spec.height, spec.width), 60, dtype=np.int64)
     elif spec.content == "inverse":
@@ -129,12 +132,16 @@
 
     window = window.tolist()
     if cu is None:
-        # the CU is the full-level prediction at the seed itself
-        seed = model.relative_seed(spec.seed, model.window_offset(spec.seed))
+        # predict the CU at full level from the truth, or else from the seed itself
+        pair = tuple(int(round(c)) for c in spec.truth) if spec.truth else spec.seed
+        pair = model.relative_seed(pair, model.window_offset(spec.seed))
         geometry = model.level_geometry(2, spec.width, spec.height)
-        if not model.candidate_valid(geometry, seed):
-            raise ValueError("exact seed outside the window")
-        cu = model.predict_candidate(geometry, window, seed)
+        if not model.candidate_valid(geometry, pair):
+            raise ValueError("predicted pair outside the window")
+        cu = model.predict_candidate(geometry, window, pair)
+        if spec.content == "noise":
+            cu = quantize(np.array(cu, dtype=np.float64), rng, spec.noise)
+            cu = cu.tolist()
     else:
         cu = cu.tolist()
     return window, cu
@@ -223,10 +230,10 @@
 
 # list the cases
 
-def search_word(quarter_range, half_range, full_step, quarter_rz, half_rz):
+def search_word(quarter_range, half_range, full_step, quarter_rz, half_rz, early_exit_off=0):
     return model.encode_search({"quarter_range": quarter_range, "half_range": half_range,
                                 "full_step": full_step, "quarter_rz": quarter_rz,
-                                "half_rz": half_rz})
+                                "half_rz": half_rz, "early_exit_off": early_exit_off})
 
 
 def rate_writes(rates, first=0):
@@ -343,6 +350,28 @@
         CuSpec(16, 16, (96, 832), (0, 0, 0, 0), (6, -5, 6, -5)),
         CuSpec(32, 32, (112, 832), (45, 45, 45, 45), (52, 38, 52, 38)),
     ], junk=True))
+
+    # search one set of 32x32 CUs with the early exit on and off
+    timed = [
+        CuSpec(32, 32, (160, 1216), (40, -24, 40, -24), (47, -31, 47, -31)),
+        CuSpec(32, 32, (224, 1216), (-60, 18, -60, 18),
+               rotation_truth(32, 32, 0.09, 1.0, (-60, 18)), fine=0.8, contrast=1.3),
+        CuSpec(32, 32, (288, 1216), (12, 90, 12, 90), rotation_truth(32, 32, 0.0, 1.05, (20, 84))),
+        CuSpec(32, 32, (352, 1216), (-7, -3, -7, -3), rotation_truth(32, 32, -0.07, 1.02, (-2, -9)),
+               contrast=1.6, fine=1.5, noise=3.0),
+        CuSpec(32, 32, (416, 1216), (5, 5, 5, 5), (9, 1, 9, 1), content="noise", noise=2.0),
+        CuSpec(32, 32, (480, 1216), (-30, 44, -30, 44),
+               rotation_truth(32, 32, 0.06, 1.0, (-26, 40)), content="noise", noise=2.0),
+        CuSpec(32, 32, (544, 1216), (8, 8, 8, 8), content="flat"),
+        CuSpec(32, 32, (608, 1216), (8, 8, 8, 8), content="checker"),
+        CuSpec(32, 32, (672, 1216), (0, 0, 0, 0), content="inverse"),
+        CuSpec(32, 32, (736, 1216), (70, 33, 70, 33), (74, 30, 74, 30), contrast=0.5, fine=0.6),
+    ]
+    # Give both cases one seed and first_seq, so that their files differ only in bit 14 of
+    # SEARCH and the testbench can hold the two side by side.
+    for name, early_exit_off in (("exit_on", 0), ("exit_off", 1)):
+        writes = [(model.REG_SEARCH, search_word(2, 1, 2, 1, 1, early_exit_off))]
+        cases.append(CaseSpec(name, 6, 111, timed, writes=writes))
     return cases
 
 
@@ -385,6 +414,82 @@
             if any(c.level == level and c.status == status for c in result.trace)]
 
 
+def rows_costed(spec, result):
+    rows = 0
+    for candidate in result.trace:
+        if candidate.status == "completed":
+            rows += 4 * model.level_geometry(candidate.level, spec.width, spec.height).subblocks
+        elif candidate.status == "abandoned":
+            rows += 4 * candidate.subblock + candidate.row + 1
+    return rows
+
+
+def check_fixed_time(name, records):
+    checks = []
+    for level in range(3):
+        checks.append(("no %s candidate skipped" % model.LEVEL_NAMES[level],
+                       not statuses(records, level, "skipped")))
+        checks.append(("no %s round 0 replaced" % model.LEVEL_NAMES[level],
+                       not statuses(records, level, "replaced")))
+
+    # count the candidates and rows of each CU
+    counts = set()
+    rows = set()
+    for k, (spec, _, result) in enumerate(records):
+        totals = tuple(level_summary(result, level)[0] for level in range(3))
+        costed = rows_costed(spec, result)
+        counts.add((spec.width, spec.height, totals))
+        rows.add(costed)
+        print("  CU %d: %d candidates (%s), %d rows costed" % (
+            k, sum(totals), ", ".join("%s %d" % (model.LEVEL_NAMES[level], totals[level])
+                                      for level in range(3)), costed))
+    checks.append(("one shape and the same candidates in every CU", len(counts) == 1))
+    won = [k for k, (_, _, result) in enumerate(records)
+           if any(r.best_round == 2 for r in result.levels[:2])]
+    checks.append(("a rotation-zoom round wins in some CUs", bool(won)))
+
+    if name == "exit_on":
+        checks.append(("rows costed differ between CUs", len(rows) > 1))
+    else:
+        late = {}
+        early = 0
+        for spec, _, result in records:
+            for candidate in result.trace:
+                if candidate.status != "abandoned":
+                    continue
+                geometry = model.level_geometry(candidate.level, spec.width, spec.height)
+                if (candidate.subblock, candidate.row) == (geometry.subblocks - 1, 3):
+                    late[candidate.level] = late.get(candidate.level, 0) + 1
+                else:
+                    early += 1
+        print("  abandons at the last row: %s, before it: %d" % (
+            ", ".join("%s %d" % (model.LEVEL_NAMES[level], late.get(level, 0))
+                      for level in range(3)), early))
+        checks.append(("no abandon before the last row", early == 0))
+        checks.append(("abandons at the last row at every level", len(late) == 3))
+        checks.append(("the same rows costed in every CU", len(rows) == 1))
+    return checks
+
+
+def completed_candidates(result):
+    return [(c.level, c.round, c.index, c.pair, c.cost) for c in result.trace
+            if c.status == "completed"]
+
+
+def compare_exit_off(exit_on, exit_off):
+    pairs = list(zip(exit_on, exit_off))
+    return [
+        ("same CUs as exit_on", len(exit_on) == len(exit_off)
+         and all(a[1] == b[1] for a, b in pairs)),
+        ("results equal exit_on", all(a[2].beats == b[2].beats for a, b in pairs)),
+        ("completed candidates equal exit_on",
+         all(completed_candidates(a[2]) == completed_candidates(b[2]) for a, b in pairs)),
+        ("counters equal exit_on", all(
+            (a[2].cand_count, a[2].cand_subblocks) == (b[2].cand_count, b[2].cand_subblocks)
+            for a, b in pairs)),
+    ]
+
+
 def check_case(name, records):
     results = [result for _, _, result in records]
     checks = []
@@ -436,6 +541,8 @@
                        result.levels[0].best_round == 1))
     if name == "reset":
         checks.append(("five or more CUs", len(records) >= 5))
+    if name in ("exit_on", "exit_off"):
+        checks += check_fixed_time(name, records)
     return checks
 
 
@@ -447,6 +554,7 @@
 
     failures = 0
     results = {}
+    timed = {}
     for case in case_list():
         if args.only and case.name not in args.only:
             continue
@@ -459,6 +567,10 @@
         if "config_a" in results and "config_b" in results and case.name == "config_b":
             differ = [a[0] != b[0] for a, b in zip(results["config_a"], results["config_b"])]
             checks.append(("results differ from config_a", any(differ)))
+        if case.name in ("exit_on", "exit_off"):
+            timed[case.name] = records
+        if case.name == "exit_off" and "exit_on" in timed:
+            checks += compare_exit_off(timed["exit_on"], records)
         for text, ok in checks:
             print("  check %s: %s" % (text, "ok" if ok else "FAILED"))
             failures += not ok
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -168,6 +168,15 @@
     assert model.accumulate_rows(0, [0, 50, 0, 0], 20) == (False, 50, 1)
 
 
+def test_early_exit_off_rule():
+    assert model.accumulate_rows(0, [10, 10, 10], 30, 1) == (False, 30, 2)
+    assert model.accumulate_rows(0, [10, 10, 10], 31, 1) == (True, 30, None)
+    assert model.accumulate_rows(0, [0, 50, 0, 0], 20, 1) == (False, 50, 3)
+    assert model.accumulate_rows(0, [0, 50, 0, 0], 20, 0) == (False, 50, 1)
+    assert model.accumulate_rows(40, [0, 0], 40, 1) == (False, 40, 1)
+    assert model.accumulate_rows(10, [5] * 8, None, 1) == (True, 50, None)
+
+
 def direct_row_sads(geometry, window, cu, pair):
     plane = model.predict_candidate(geometry, window, pair)
     sads = []
@@ -220,6 +229,96 @@
                                     if c.level == 2 and c.status == "completed")
 
 
+def random_search(rng):
+    width = rng.choice((16, 32))
+    height = rng.choice((16, 32))
+    slope_x, slope_y, spread = rng.randint(1, 9), rng.randint(1, 9), rng.choice((2, 30, 120))
+    window = [[(slope_x * x + slope_y * y + rng.randrange(spread)) % 256 for x in range(128)]
+              for y in range(128)]
+    left = 64 - width // 2 + rng.randint(-6, 6)
+    top = 64 - height // 2 + rng.randint(-6, 6)
+    cu = [[min(255, max(0, window[top + y][left + x] + rng.randint(-3, 3))) for x in range(width)]
+          for y in range(height)]
+    v0 = (rng.randint(-60, 60), rng.randint(-60, 60))
+    turn = tuple(rng.choice((0, 0, rng.randint(-40, 40), rng.randint(-900, 900))) for _ in range(2))
+    header = {"cu_seq": rng.randrange(16), "width32": int(width == 32),
+              "height32": int(height == 32), "pos_x": 0, "pos_y": 0,
+              "seed_v0x": v0[0], "seed_v0y": v0[1],
+              "seed_v1x": v0[0] + turn[0], "seed_v1y": v0[1] + turn[1]}
+    word = (rng.randrange(8) | rng.randrange(4) << 4 | rng.randrange(4) << 8
+            | rng.randrange(2) << 12 | rng.randrange(2) << 13)
+    rates = [rng.randrange(rng.choice((1, 50, 4000))) for _ in range(16)]
+    config = model.apply_register_writes(
+        [(model.REG_SEARCH, word)] + [(model.REG_RATE0 + k, rate) for k, rate in enumerate(rates)])
+    return config, header, cu, window
+
+
+def trace_rows(trace):
+    return [(c.level, c.round, c.index, c.pair, c.status) for c in trace]
+
+
+def test_early_exit_off_same_results():
+    rng = random.Random(11)
+    early = late = 0
+    statuses = set()
+    for _ in range(32):
+        config, header, cu, window = random_search(rng)
+        width = 32 if header["width32"] else 16
+        height = 32 if header["height32"] else 16
+        results = []
+        for bit in (0, 1):
+            config = dict(config, early_exit_off=bit)
+            results.append(model.search_cu(config, header, cu, window))
+        on, off = results
+        assert off.beats == on.beats, header
+        assert (off.cand_count, off.cand_subblocks) == (on.cand_count, on.cand_subblocks)
+        assert [(r.best, r.best_cost, r.best_round, r.best_index) for r in off.levels] == \
+            [(r.best, r.best_cost, r.best_round, r.best_index) for r in on.levels]
+        assert trace_rows(off.trace) == trace_rows(on.trace), header
+        statuses |= {c.status for c in on.trace}
+
+        # abandon only at the last row, with a cost the best has reached
+        best = {}
+        for candidate in off.trace:
+            if candidate.status == "completed":
+                assert candidate.level not in best or candidate.cost < best[candidate.level]
+                best[candidate.level] = candidate.cost
+            elif candidate.status == "abandoned":
+                geometry = model.level_geometry(candidate.level, width, height)
+                assert (candidate.subblock, candidate.row) == (geometry.subblocks - 1, 3), candidate
+                assert candidate.cost >= best[candidate.level], candidate
+        for candidate in on.trace:
+            if candidate.status == "abandoned":
+                geometry = model.level_geometry(candidate.level, width, height)
+                if (candidate.subblock, candidate.row) == (geometry.subblocks - 1, 3):
+                    late += 1
+                else:
+                    early += 1
+    assert statuses == {"completed", "abandoned", "skipped", "replaced"}, statuses
+    assert early > 500 and late > 20, (early, late)
+
+
+def test_early_exit_off_costs_every_row():
+    rng = random.Random(12)
+    for _ in range(6):
+        config, header, cu, window = random_search(rng)
+        config["early_exit_off"] = 1
+        result = model.search_cu(config, header, cu, window)
+        windows = model.pyramid(window)
+        cus = model.pyramid(cu)
+        width = 32 if header["width32"] else 16
+        height = 32 if header["height32"] else 16
+        for candidate in result.trace:
+            if candidate.status not in ("completed", "abandoned"):
+                continue
+            geometry = model.level_geometry(candidate.level, width, height)
+            rate = config["rate"][model.rate_class(candidate.pair,
+                                                   result.levels[candidate.level].seed)]
+            sads = direct_row_sads(geometry, windows[candidate.level], cus[candidate.level],
+                                   candidate.pair)
+            assert candidate.cost == min(model.COST_MAX, rate + sum(sads)), candidate
+
+
 # rotation-zoom
 
 def entry_matrix(entry):
@@ -361,11 +460,29 @@
 def test_register_writes():
     config = model.apply_register_writes([(0x04, 0x1175), (0x13, 0x12345), (0x30, 1)])
     assert (config["quarter_range"], config["half_range"], config["full_step"]) == (5, 7, 1)
-    assert (config["quarter_rz"], config["half_rz"]) == (1, 0)
+    assert (config["quarter_rz"], config["half_rz"], config["early_exit_off"]) == (1, 0, 0)
     assert config["rate"][3] == 0x2345 and config["rate"][4] == 32
     assert model.default_config()["rate"][15] == 120
 
 
+def test_search_bit_14():
+    assert model.default_config()["early_exit_off"] == 0
+    assert model.decode_search(0x4000)["early_exit_off"] == 1
+    assert model.decode_search(0xFFFFBFFF)["early_exit_off"] == 0
+    config = model.apply_register_writes([(0x04, 0x7212)])
+    assert (config["quarter_range"], config["half_range"], config["full_step"]) == (2, 1, 2)
+    assert (config["quarter_rz"], config["half_rz"], config["early_exit_off"]) == (1, 1, 1)
+    assert model.encode_search(config) == 0x7212
+    assert model.encode_search(model.apply_register_writes([(0x04, 0x7212), (0x04, 0x3212)])) \
+        == 0x3212
+    legacy = {"quarter_range": 2, "half_range": 1, "full_step": 3, "quarter_rz": 1, "half_rz": 1}
+    assert model.encode_search(legacy) == model.SEARCH_DEFAULT
+    rng = random.Random(13)
+    for _ in range(200):
+        word = rng.getrandbits(32)
+        assert model.encode_search(model.decode_search(word)) == word & 0x7377, hex(word)
+
+
 # committed cases
 
 def test_committed_case_matches_model():
