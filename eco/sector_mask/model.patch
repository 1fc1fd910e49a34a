diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-21 00:03:02.456007718 +0000
+++ b/model/make_cases.py	2026-12-21 00:23:07.308881135 +0000
@@ -3,6 +3,7 @@
 
 import argparse
 import random
+from dataclasses import replace
 from pathlib import Path
 
 import muon_model as model
@@ -13,6 +14,7 @@
 DATA_WORDS = model.CHIP_CANDS * model.CAND_BITS // WORD_BITS
 LIST_WORDS = model.OUT_LIST * model.OBJ_BITS // WORD_BITS
 DEFAULT_WEIGHTS = (0x1F, 0x11F)
+MASK_SET_WORDS = 6
 
 
 # CANDIDATE BUILDING
@@ -332,6 +334,135 @@
     return crossings
 
 
+def masks_of(sector):
+    """Mask register values that take one chip sector out. Chip sector 3k+s is sector s of tile k, in azimuth
+    order."""
+    bits = 1 << sector
+    return bits & 0xFFF, bits >> 12
+
+
+def low_quality_crossing(rng, occupancy, quality_limit):
+    """Random candidates without addresses below a quality limit, as the background of a mask test."""
+    valid = [1 if rng.random() < occupancy else 0 for _ in range(model.CHIP_CANDS)]
+    words = []
+    for i in range(model.CHIP_CANDS):
+        f = fields(random_candidate(rng, i, 1.0))
+        f["quality"] = rng.randrange(quality_limit)
+        words.append(pack(**f))
+    return valid, words
+
+
+def set_quality(word, quality):
+    return (word & ~(0xF << 38)) | (quality & 0xF) << 38
+
+
+def copy_into(rng, valid, words, source, target, quality, kind):
+    """A copy of candidate source at target that matches it, by window or by a shared address."""
+    if kind == "address":
+        words[target], original = duplicate(rng, words[source], "address", quality=quality)
+        words[source] = with_addresses(words[source], original)
+        words[target] = (words[target] & ~0x3FF) | sector_phi(rng, target)
+    else:
+        words[target], _ = duplicate(rng, words[source], "window", rng.randrange(-4, 5), rng.randrange(-4, 5),
+                                     quality)
+    valid[target] = 1
+
+
+def sector_focus(rng, count):
+    """Crossings in which one sector holds the three best candidates, and each sector beside it holds a
+    lower-quality copy of one of them, so masking that sector both removes its candidates and lets the copies
+    live. The sectors take turns, so every sector leads count / 24 crossings."""
+    sectors = model.TILES * model.TILE_CANDS // model.PER_SECTOR
+    crossings = []
+    for number in range(count):
+        valid, words = low_quality_crossing(rng, 0.8, 10)
+        sector = number % sectors
+        first = model.PER_SECTOR * sector
+        for index in range(first, first + model.PER_SECTOR):
+            words[index] = set_quality(words[index], 15)
+            valid[index] = 1
+        kind = "address" if number // sectors % 2 else "window"
+        for neighbour in ((sector - 1) % sectors, (sector + 1) % sectors):
+            source = first + rng.randrange(model.PER_SECTOR)
+            target = model.PER_SECTOR * neighbour + rng.randrange(model.PER_SECTOR)
+            copy_into(rng, valid, words, source, target, rng.randrange(11, 15), kind)
+        crossings.append((valid, words))
+    return crossings
+
+
+def tile_edges(rng, count):
+    """A matching pair across every tile boundary, S2 of tile k-1 against S0 of tile k (the edge candidate
+    E of tile k-1), above a background of lower quality. E is the better one in half of the crossings, so a
+    masked S0 of tile k lets the S2 candidate of tile k-1 live. The rest have S2 better, or a tie."""
+    crossings = []
+    for number in range(count):
+        valid, words = low_quality_crossing(rng, 0.7, 10)
+        mode = number % 4
+        for tile in range(model.TILES):
+            s2 = model.TILE_CANDS * ((tile - 1) % model.TILES) + 6 + rng.randrange(model.PER_SECTOR)
+            s0 = model.TILE_CANDS * tile + rng.randrange(model.PER_SECTOR)
+            weaker = rng.randrange(11, 15)
+            if mode < 2:
+                s0_quality, s2_quality = 15, weaker
+            elif mode == 2:
+                s0_quality, s2_quality = weaker, 15
+            else:
+                s0_quality = s2_quality = 13
+            words[s0] = set_quality(words[s0], s0_quality)
+            valid[s0] = 1
+            copy_into(rng, valid, words, s0, s2, s2_quality, "address" if (number + tile) % 3 == 0 else "window")
+        crossings.append((valid, words))
+    return crossings
+
+
+def random_mask(rng, share):
+    return sum(1 << bit for bit in range(12) if rng.random() < share)
+
+
+def mask_chain(rng, params, steps):
+    """Parameter sets whose sector masks change one register at a time, north first, so that every state
+    between two writes is in the file as well. The chain ends with every sector masked, then the south half
+    open again."""
+    north = south = 0
+    sets = [params]
+    for step in range(steps):
+        if step % 2 == 0:
+            north = random_mask(rng, 0.3)
+        else:
+            south = random_mask(rng, 0.3)
+        sets.append(replace(params, sector_mask_north=north, sector_mask_south=south))
+    sets.append(replace(params, sector_mask_north=0xFFF, sector_mask_south=south))
+    sets.append(replace(params, sector_mask_north=0xFFF, sector_mask_south=0xFFF))
+    sets.append(replace(params, sector_mask_north=0xFFF, sector_mask_south=0))
+    return sets
+
+
+def check_distinct(name, crossings, parameter_sets, pairs):
+    """Stops unless each pair of sets gives a different prompt list in some crossing of the file."""
+    for first, second in pairs:
+        if not any(model.crossing(valid, words, parameter_sets[first])[0]
+                   != model.crossing(valid, words, parameter_sets[second])[0] for valid, words in crossings):
+            raise SystemExit(f"{name}: sets {first} and {second} give the same lists in every crossing")
+
+
+def shown(valid, words, params, candidates):
+    """Whether one of the candidates reaches the prompt list, known by bits 43:0 of its object."""
+    payload = (1 << 44) - 1
+    objects = {obj & payload for obj in model.crossing(valid, words, params)[0][1]}
+    return any(valid[i] and words[i] & payload in objects for i in candidates)
+
+
+def check_edges_freed(crossings, parameter_sets):
+    """Stops unless masking S0 of tile k alone (set k+1) brings an S2 candidate of tile k-1 into the prompt list
+    of some crossing, tile 7 for tile 0."""
+    for tile in range(model.TILES):
+        first = model.TILE_CANDS * ((tile - 1) % model.TILES) + 6
+        s2 = range(first, first + model.PER_SECTOR)
+        if not any(shown(valid, words, parameter_sets[1 + tile], s2) and not shown(valid, words, parameter_sets[0], s2)
+                   for valid, words in crossings):
+            raise SystemExit(f"mask_edges: S0 of tile {tile} masked never frees an S2 candidate of the tile before")
+
+
 # FILE WRITING
 
 def words_of(value, count):
@@ -348,12 +479,17 @@
     return [valid_bits] + words_of(data, LIST_WORDS)
 
 
-def write_case(path, seed, parameter_sets, crossings):
+def write_case(path, seed, parameter_sets, crossings, masks=False):
+    """Release 1.1's files have four words per parameter set. A file with masks adds the two mask registers,
+    six words per set, and says so in the upper half of its second word."""
     lines = [f"// {path.name}: made by model/make_cases.py with seed {seed}; "
              f"crossings {len(crossings)}, parameter sets {len(parameter_sets)}"]
-    body = [len(crossings), len(parameter_sets)]
+    if masks:
+        lines = [f"// {path.name}: made by model/make_cases.py of eco/sector_mask/model.patch with seed {seed}; "
+                 f"crossings {len(crossings)}, parameter sets {len(parameter_sets)} with sector masks"]
+    body = [len(crossings), len(parameter_sets) | (MASK_SET_WORDS << 16 if masks else 0)]
     for params in parameter_sets:
-        body += params.words()
+        body += params.words() + (params.mask_words() if masks else [])
     for valid, words in crossings:
         body += words_of(bits_to_int(valid), VALID_WORDS)
         body += words_of(sum(w << (model.CAND_BITS * i) for i, w in enumerate(words)), DATA_WORDS)
@@ -401,7 +537,38 @@
     for name, (seed, parameter_sets, build) in cases.items():
         rng = random.Random(seed)
         total += write_case(out / f"{name}.hex", seed, parameter_sets, build(rng))
-    print(f"wrote {len(cases)} files, {total} words")
+
+    # SECTOR MASKS
+    base = Parameters(6, 5, *DEFAULT_WEIGHTS)
+    sectors = model.TILES * model.TILE_CANDS // model.PER_SECTOR
+    single = [base] + [replace(base, sector_mask_north=n, sector_mask_south=s)
+                       for n, s in (masks_of(sector) for sector in range(sectors))]
+    s0_masks = [base] + [replace(base, sector_mask_north=n, sector_mask_south=s)
+                         for n, s in (masks_of(3 * tile) for tile in range(model.TILES))]
+    s0_masks.append(replace(base, sector_mask_north=0x249, sector_mask_south=0x249))
+    chain = mask_chain(random.Random(20), base, 12)
+    reset = Parameters()
+    north, south = 0x5A3, 0x2CD
+    resets = [reset, replace(reset, sector_mask_north=north), replace(reset, sector_mask_south=south),
+              replace(reset, sector_mask_north=north, sector_mask_south=south)]
+    mask_cases = {
+        "mask_sectors": (17, single, lambda rng: sector_focus(rng, 48),
+                         [(0, s) for s in range(1, len(single))]),
+        "mask_edges": (18, s0_masks, lambda rng: tile_edges(rng, 32),
+                       [(0, s) for s in range(1, len(s0_masks))]),
+        "mask_random": (19, chain, lambda rng: workload(rng, 64),
+                        [(s, s + 1) for s in range(len(chain) - 1)]),
+        "mask_resets": (21, resets, lambda rng: workload(rng, 64),
+                        [(a, b) for a in range(len(resets)) for b in range(a + 1, len(resets))]),
+    }
+    for name, (seed, parameter_sets, build, pairs) in mask_cases.items():
+        rng = random.Random(seed)
+        crossings = build(rng)
+        check_distinct(name, crossings, parameter_sets, pairs)
+        if name == "mask_edges":
+            check_edges_freed(crossings, parameter_sets)
+        total += write_case(out / f"{name}.hex", seed, parameter_sets, crossings, masks=True)
+    print(f"wrote {len(cases) + len(mask_cases)} files, {total} words")
 
 
 if __name__ == "__main__":
diff -ruN a/model/muon_model.py b/model/muon_model.py
--- a/model/muon_model.py	2026-12-21 00:03:02.456033586 +0000
+++ b/model/muon_model.py	2026-12-21 00:06:34.161329046 +0000
@@ -20,10 +20,15 @@
     phi_window: int = 0
     prompt_weights: int = 0x1F
     disp_weights: int = 0x11F
+    sector_mask_north: int = 0
+    sector_mask_south: int = 0
 
     def words(self):
         return [self.eta_window, self.phi_window, self.prompt_weights, self.disp_weights]
 
+    def mask_words(self):
+        return [self.sector_mask_north, self.sector_mask_south]
+
 
 @dataclass(frozen=True)
 class Candidate:
@@ -165,8 +170,16 @@
     return valid_bits, objects
 
 
+def masked_valid(valid, params):
+    """rx_valid as the tiles see it. Bit 3j+s of SECTOR_MASK_NORTH masks sector s of tile j, and the same bit
+    of SECTOR_MASK_SOUTH sector s of tile 4+j, so the two registers side by side hold one bit per chip sector."""
+    masks = (params.sector_mask_north & 0xFFF) | (params.sector_mask_south & 0xFFF) << 12
+    return [0 if masks >> (index // PER_SECTOR) & 1 else bit for index, bit in enumerate(valid)]
+
+
 def crossing(valid, words, params):
     """Prompt and displaced lists of one crossing, each as (valid bits, objects)."""
+    valid = masked_valid(valid, params)
     killed = kill_mask(valid, words, params)
     prompt_entries = []
     disp_entries = []
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 00:03:02.456051079 +0000
+++ b/model/test_model.py	2026-12-21 00:08:30.455256869 +0000
@@ -63,6 +63,59 @@
 expect("valid entries", prompt_valid, 0b111)
 expect("order by index", [(o >> 19) & 0x1FF for o in prompt_objects[:3]], [2, 5, 28])
 
+# SECTOR MASK BITS
+everywhere = [1] * model.CHIP_CANDS
+masked = model.masked_valid(everywhere, Parameters(sector_mask_north=0x001))
+expect("north bit 0 masks tile 0 S0", [i for i, bit in enumerate(masked) if not bit], [0, 1, 2])
+masked = model.masked_valid(everywhere, Parameters(sector_mask_north=0x800))
+expect("north bit 11 masks tile 3 S2", [i for i, bit in enumerate(masked) if not bit], [33, 34, 35])
+masked = model.masked_valid(everywhere, Parameters(sector_mask_south=0x001))
+expect("south bit 0 masks tile 4 S0", [i for i, bit in enumerate(masked) if not bit], [36, 37, 38])
+masked = model.masked_valid(everywhere, Parameters(sector_mask_south=0x010))
+expect("south bit 4 masks tile 5 S1", [i for i, bit in enumerate(masked) if not bit], [48, 49, 50])
+masked = model.masked_valid(everywhere, Parameters(sector_mask_north=0xF000, sector_mask_south=0x7000))
+expect("bits above 11 mask nothing", all(masked), True)
+
+# A MASKED CANDIDATE KILLS NOTHING
+valid = [0] * model.CHIP_CANDS
+words = [0] * model.CHIP_CANDS
+valid[9 * 2 + 1] = 1
+valid[9 * 2 + 4] = 1
+words[9 * 2 + 1] = pack(phi=300, eta=0, pt=40, upt=0, ip=0, quality=12)
+words[9 * 2 + 4] = pack(phi=302, eta=1, pt=30, upt=0, ip=0, quality=7)
+(prompt_valid, prompt_objects), _ = model.crossing(valid, words, Parameters(4, 4))
+expect("S0 kills S1", (prompt_valid, (prompt_objects[0] >> 19) & 0x1FF), (0b1, 40))
+(prompt_valid, prompt_objects), _ = model.crossing(valid, words, Parameters(4, 4, sector_mask_north=0x040))
+expect("masked S0 leaves S1", (prompt_valid, (prompt_objects[0] >> 19) & 0x1FF), (0b1, 30))
+(prompt_valid, _), (disp_valid, _) = model.crossing(valid, words, Parameters(4, 4, sector_mask_north=0x0C0))
+expect("both masked", (prompt_valid, disp_valid), (0, 0))
+
+# MASKED S0 AT EVERY TILE BOUNDARY, TILE 0 WRAPPING TO TILE 7
+# S0 of tile k beats the S2 copy of tile k-1 through the edge pair. Masked, it is also invalid as E of tile
+# k-1, so the copy lives.
+for tile in range(model.TILES):
+    before = (tile - 1) % model.TILES
+    s0 = 9 * tile + 2
+    s2 = 9 * before + 7
+    valid = [0] * model.CHIP_CANDS
+    words = [0] * model.CHIP_CANDS
+    valid[s0] = 1
+    valid[s2] = 1
+    words[s0] = pack(phi=(128 * tile + 2) % 1024, eta=20, pt=100, upt=0, ip=0, quality=14)
+    words[s2] = pack(phi=(128 * tile + 1020) % 1024, eta=22, pt=200, upt=0, ip=0, quality=9)
+    window = Parameters(4, 6)
+    masked = Parameters(4, 6, sector_mask_north=(1 << 3 * tile) & 0xFFF, sector_mask_south=(1 << 3 * tile) >> 12)
+    expect(f"tile {tile} S0 kills E copy in tile {before}", model.kill_mask(valid, words, window)[s2], True)
+    (prompt_valid, prompt_objects), _ = model.crossing(valid, words, masked)
+    expect(f"tile {tile} S0 masked, tile {before} S2 lives", (prompt_valid, (prompt_objects[0] >> 19) & 0x1FF),
+           (0b1, 200))
+    expect(f"tile {tile} S0 masked, sector field", prompt_objects[0] >> 44, 2 << 2 | 1)
+    masked_s2 = Parameters(4, 6, sector_mask_north=(4 << 3 * before) & 0xFFF,
+                           sector_mask_south=(4 << 3 * before) >> 12)
+    (prompt_valid, prompt_objects), _ = model.crossing(valid, words, masked_s2)
+    expect(f"tile {before} S2 masked, tile {tile} S0 stays", (prompt_valid, (prompt_objects[0] >> 19) & 0x1FF),
+           (0b1, 100))
+
 if failures:
     print("\n".join(failures))
     print("MODEL FAIL")
