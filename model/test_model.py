#!/usr/bin/env python3
"""Checks the reference model against the worked figures of the specification."""

import sys

import muon_model as model
from make_cases import pack
from muon_model import Candidate, Parameters

failures = []


def expect(name, seen, wanted):
    if seen != wanted:
        failures.append(f"{name}: {seen}, expected {wanted}")


# SIGNED PHI RESIDUE
expect("1020 against 3", model.phi_residue(1020, 3), 7)
expect("3 against 1020", model.phi_residue(3, 1020), -7)
expect("half turn", model.phi_residue(0, 512), -512)

# LARGEST KEYS
top = Candidate(pack(phi=0, eta=0, pt=511, upt=255, ip=3, quality=15))
expect("largest prompt key", model.prompt_key(top, 0xFF), 22065)
expect("largest displaced key", model.disp_key(top, 0xFFF), 18945)

# QUALITY FIRST AT WQ 15 AND WPT 1
better = Candidate(pack(phi=0, eta=0, pt=0, upt=0, ip=0, quality=9))
worse = Candidate(pack(phi=0, eta=0, pt=511, upt=0, ip=0, quality=8))
expect("quality outweighs pT", model.prompt_key(better, 0x1F) > model.prompt_key(worse, 0x1F), True)

# WINDOW MATCH ACROSS THE WRAP, AND INVALID WORDS
a = Candidate(pack(phi=1020, eta=5, pt=1, upt=1, ip=0, quality=3))
b = Candidate(pack(phi=3, eta=9, pt=1, upt=1, ip=0, quality=3))
expect("wrap at window 7", model.pair_matches(a, 1, b, 1, Parameters(4, 7)), True)
expect("wrap at window 6", model.pair_matches(a, 1, b, 1, Parameters(4, 6)), False)
expect("eta outside", model.pair_matches(a, 1, b, 1, Parameters(3, 7)), False)
expect("invalid never matches", model.pair_matches(a, 0, b, 1, Parameters(511, 1023)), False)

# ADDRESS MATCH
c = Candidate(pack(phi=0, eta=0, pt=0, upt=0, ip=0, quality=1, addresses=(5, 0, 9, 0)))
d = Candidate(pack(phi=500, eta=200, pt=0, upt=0, ip=0, quality=1, addresses=(6, 0, 9, 0)))
e = Candidate(pack(phi=0, eta=0, pt=0, upt=0, ip=0, quality=1, addresses=(6, 1, 8, 0)))
expect("shared segment", model.pair_matches(c, 1, d, 1, Parameters()), True)
expect("no shared segment", model.pair_matches(c, 1, e, 1, Parameters(511, 1023)), False)

# EQUAL QUALITY KILLS THE HIGHER SECTOR, AND THE EDGE KILL WRAPS TO TILE 0
valid = [0] * model.CHIP_CANDS
words = [0] * model.CHIP_CANDS
valid[9 * 7 + 6] = 1
valid[0] = 1
words[9 * 7 + 6] = pack(phi=1020, eta=0, pt=10, upt=0, ip=0, quality=4)
words[0] = pack(phi=3, eta=0, pt=20, upt=0, ip=0, quality=4)
killed = model.kill_mask(valid, words, Parameters(0, 7))
expect("tie kills E", (killed[9 * 7 + 6], killed[0]), (False, True))

# ALL WEIGHTS ZERO ORDER BY INDEX
valid = [1 if i in (2, 5, 9 * 3 + 1) else 0 for i in range(model.CHIP_CANDS)]
words = [pack(phi=(128 * (i // 9) + 40 * ((i % 9) // 3)) % 1024, eta=0, pt=i, upt=0, ip=0, quality=i % 16)
         for i in range(model.CHIP_CANDS)]
(prompt_valid, prompt_objects), _ = model.crossing(valid, words, Parameters(0, 0, 0, 0))
expect("valid entries", prompt_valid, 0b111)
expect("order by index", [(o >> 19) & 0x1FF for o in prompt_objects[:3]], [2, 5, 28])

# SECTOR MASK BITS
everywhere = [1] * model.CHIP_CANDS
masked = model.masked_valid(everywhere, Parameters(sector_mask_north=0x001))
expect("north bit 0 masks tile 0 S0", [i for i, bit in enumerate(masked) if not bit], [0, 1, 2])
masked = model.masked_valid(everywhere, Parameters(sector_mask_north=0x800))
expect("north bit 11 masks tile 3 S2", [i for i, bit in enumerate(masked) if not bit], [33, 34, 35])
masked = model.masked_valid(everywhere, Parameters(sector_mask_south=0x001))
expect("south bit 0 masks tile 4 S0", [i for i, bit in enumerate(masked) if not bit], [36, 37, 38])
masked = model.masked_valid(everywhere, Parameters(sector_mask_south=0x010))
expect("south bit 4 masks tile 5 S1", [i for i, bit in enumerate(masked) if not bit], [48, 49, 50])
masked = model.masked_valid(everywhere, Parameters(sector_mask_north=0xF000, sector_mask_south=0x7000))
expect("bits above 11 mask nothing", all(masked), True)

# A MASKED CANDIDATE KILLS NOTHING
valid = [0] * model.CHIP_CANDS
words = [0] * model.CHIP_CANDS
valid[9 * 2 + 1] = 1
valid[9 * 2 + 4] = 1
words[9 * 2 + 1] = pack(phi=300, eta=0, pt=40, upt=0, ip=0, quality=12)
words[9 * 2 + 4] = pack(phi=302, eta=1, pt=30, upt=0, ip=0, quality=7)
(prompt_valid, prompt_objects), _ = model.crossing(valid, words, Parameters(4, 4))
expect("S0 kills S1", (prompt_valid, (prompt_objects[0] >> 19) & 0x1FF), (0b1, 40))
(prompt_valid, prompt_objects), _ = model.crossing(valid, words, Parameters(4, 4, sector_mask_north=0x040))
expect("masked S0 leaves S1", (prompt_valid, (prompt_objects[0] >> 19) & 0x1FF), (0b1, 30))
(prompt_valid, _), (disp_valid, _) = model.crossing(valid, words, Parameters(4, 4, sector_mask_north=0x0C0))
expect("both masked", (prompt_valid, disp_valid), (0, 0))

# MASKED S0 AT EVERY TILE BOUNDARY, TILE 0 WRAPPING TO TILE 7
# S0 of tile k beats the S2 copy of tile k-1 through the edge pair. Masked, it is also invalid as E of tile
# k-1, so the copy lives.
for tile in range(model.TILES):
    before = (tile - 1) % model.TILES
    s0 = 9 * tile + 2
    s2 = 9 * before + 7
    valid = [0] * model.CHIP_CANDS
    words = [0] * model.CHIP_CANDS
    valid[s0] = 1
    valid[s2] = 1
    words[s0] = pack(phi=(128 * tile + 2) % 1024, eta=20, pt=100, upt=0, ip=0, quality=14)
    words[s2] = pack(phi=(128 * tile + 1020) % 1024, eta=22, pt=200, upt=0, ip=0, quality=9)
    window = Parameters(4, 6)
    masked = Parameters(4, 6, sector_mask_north=(1 << 3 * tile) & 0xFFF, sector_mask_south=(1 << 3 * tile) >> 12)
    expect(f"tile {tile} S0 kills E copy in tile {before}", model.kill_mask(valid, words, window)[s2], True)
    (prompt_valid, prompt_objects), _ = model.crossing(valid, words, masked)
    expect(f"tile {tile} S0 masked, tile {before} S2 lives", (prompt_valid, (prompt_objects[0] >> 19) & 0x1FF),
           (0b1, 200))
    expect(f"tile {tile} S0 masked, sector field", prompt_objects[0] >> 44, 2 << 2 | 1)
    masked_s2 = Parameters(4, 6, sector_mask_north=(4 << 3 * before) & 0xFFF,
                           sector_mask_south=(4 << 3 * before) >> 12)
    (prompt_valid, prompt_objects), _ = model.crossing(valid, words, masked_s2)
    expect(f"tile {before} S2 masked, tile {tile} S0 stays", (prompt_valid, (prompt_objects[0] >> 19) & 0x1FF),
           (0b1, 100))

if failures:
    print("\n".join(failures))
    print("MODEL FAIL")
    sys.exit(1)
print("MODEL PASS")
