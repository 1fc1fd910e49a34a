#!/usr/bin/env python3
"""Writes the testbench's crossing files in tests/cases from the reference model."""

import argparse
import random
from dataclasses import replace
from pathlib import Path

import muon_model as model
from muon_model import Parameters

WORD_BITS = 32
VALID_WORDS = 3
DATA_WORDS = model.CHIP_CANDS * model.CAND_BITS // WORD_BITS
LIST_WORDS = model.OUT_LIST * model.OBJ_BITS // WORD_BITS
DEFAULT_WEIGHTS = (0x1F, 0x11F)
MASK_SET_WORDS = 6


# CANDIDATE BUILDING

def pack(phi, eta, pt, upt, ip, quality, charge=0, charge_valid=1, addresses=(0, 0, 0, 0)):
    word = (phi & 0x3FF) | ((eta & 0x1FF) << 10) | ((pt & 0x1FF) << 19) | ((upt & 0xFF) << 28)
    word |= (ip & 0x3) << 36 | (quality & 0xF) << 38 | (charge & 1) << 42 | (charge_valid & 1) << 43
    for station, address in enumerate(addresses):
        word |= (address & 0x7F) << (44 + 7 * station)
    return word


def sector_phi(rng, index):
    """A phi inside the 15-degree sector of chip candidate index."""
    tile, cand = divmod(index, model.TILE_CANDS)
    sector = cand // model.PER_SECTOR
    low = (tile * 128 + sector * 128 // 3) % 1024
    return (low + rng.randrange(42)) % 1024


def random_addresses(rng, none_share=0.3):
    if rng.random() < none_share:
        return (0, 0, 0, 0)
    addresses = [rng.randrange(1, 128) if rng.random() < 0.7 else 0 for _ in range(4)]
    if not any(addresses):
        addresses[rng.randrange(4)] = rng.randrange(1, 128)
    return tuple(addresses)


def random_candidate(rng, index, none_share=0.3):
    return pack(
        phi=sector_phi(rng, index),
        eta=rng.randrange(-240, 241),
        pt=rng.randrange(512),
        upt=rng.randrange(256),
        ip=rng.randrange(4),
        quality=rng.randrange(16),
        charge=rng.randrange(2),
        charge_valid=rng.randrange(2),
        addresses=random_addresses(rng, none_share),
    )


def fields(word):
    cand = model.Candidate(word)
    return dict(
        phi=cand.phi, eta=cand.eta, pt=cand.pt, upt=cand.upt, ip=cand.ip, quality=cand.quality,
        charge=(word >> 42) & 1, charge_valid=(word >> 43) & 1,
        addresses=tuple(cand.address(s) for s in range(4)),
    )


def duplicate(rng, word, kind, eta_step=0, phi_step=0, quality=None):
    """A second copy of a candidate that matches by shared address or by window."""
    f = fields(word)
    f["pt"] = max(0, min(511, f["pt"] + rng.randrange(-20, 21)))
    f["upt"] = max(0, min(255, f["upt"] + rng.randrange(-20, 21)))
    if quality is not None:
        f["quality"] = quality
    if kind == "address":
        addresses = list(f["addresses"])
        if not any(addresses):
            addresses = list(random_addresses(rng, 0.0))
        shared = rng.choice([s for s in range(4) if addresses[s]])
        copy = [rng.randrange(1, 128) if rng.random() < 0.5 else 0 for _ in range(4)]
        copy[shared] = addresses[shared]
        for s in range(4):
            if s != shared and copy[s] == addresses[s] and copy[s]:
                copy[s] = 0
        f["addresses"] = tuple(copy)
        return pack(**f), tuple(addresses)
    f["addresses"] = (0, 0, 0, 0)
    f["eta"] = max(-256, min(255, f["eta"] + eta_step))
    f["phi"] = (f["phi"] + phi_step) % 1024
    return pack(**f), None


def with_addresses(word, addresses):
    f = fields(word)
    f["addresses"] = addresses
    return pack(**f)


def boundary_pairs():
    """Every sector and tile boundary as (low sector base, high sector base) chip indices."""
    pairs = []
    for tile in range(model.TILES):
        base = model.TILE_CANDS * tile
        edge = model.TILE_CANDS * ((tile + 1) % model.TILES)
        pairs += [(base + 0, base + 3), (base + 3, base + 6), (base + 6, edge)]
    return pairs


# CROSSING SETS

def workload(rng, count):
    crossings = []
    for _ in range(count):
        valid = [1] * model.CHIP_CANDS
        words = [random_candidate(rng, i) for i in range(model.CHIP_CANDS)]
        for low, high in boundary_pairs():
            if rng.random() < 0.15:
                a = low + rng.randrange(3)
                b = high + rng.randrange(3)
                kind = rng.choice(["address", "window"])
                words[b], original = duplicate(rng, words[a], kind, rng.randrange(-6, 7), rng.randrange(-5, 6))
                if original:
                    words[a] = with_addresses(words[a], original)
                if kind == "address":
                    words[b] = (words[b] & ~0x3FF) | sector_phi(rng, b)
        crossings.append((valid, words))
    return crossings


def boundaries(rng, count, eta_window, phi_window):
    crossings = []
    for number in range(count):
        valid = [1 if rng.random() < 0.8 else 0 for _ in range(model.CHIP_CANDS)]
        words = [random_candidate(rng, i, 0.5) for i in range(model.CHIP_CANDS)]
        for pair_number, (low, high) in enumerate(boundary_pairs()):
            a = low + rng.randrange(3)
            b = high + rng.randrange(3)
            valid[a] = 1
            valid[b] = 1
            mode = (number + pair_number) % 4
            tie = rng.random() < 0.4
            quality = fields(words[a])["quality"] if tie else None
            if mode == 0:
                words[b], original = duplicate(rng, words[a], "address", quality=quality)
                words[a] = with_addresses(words[a], original)
            else:
                eta_step = rng.choice([-eta_window - 1, -eta_window, 0, eta_window, eta_window + 1])
                phi_step = rng.choice([-phi_window - 1, -phi_window, 0, phi_window, phi_window + 1])
                words[b], _ = duplicate(rng, words[a], "window", eta_step, phi_step, quality)
                words[a] = with_addresses(words[a], (0, 0, 0, 0)) if mode == 2 else words[a]
        # tile 7 to tile 0 wrap, both orders of 1020 against 3
        a = 9 * 7 + 6 + number % 3
        b = number // 3 % 3
        f_a = fields(words[a])
        f_b = dict(f_a, quality=(f_a["quality"] + (number % 3) - 1) % 16, addresses=(0, 0, 0, 0))
        f_a["addresses"] = (0, 0, 0, 0)
        f_a["phi"], f_b["phi"] = (1020, 3) if number % 2 == 0 else (3, 1020)
        words[a] = pack(**f_a)
        words[b] = pack(**f_b)
        valid[a] = 1
        valid[b] = 1
        crossings.append((valid, words))
    return crossings


def stale(rng, count, eta_window, phi_window):
    """Invalid words that would match and kill a valid neighbour if they took part."""
    crossings = []
    for number in range(count):
        valid = [1] * model.CHIP_CANDS
        words = [random_candidate(rng, i, 0.5) for i in range(model.CHIP_CANDS)]
        for pair_number, (low, high) in enumerate(boundary_pairs()):
            a = low + rng.randrange(3)
            b = high + rng.randrange(3)
            kind = "address" if (number + pair_number) % 2 else "window"
            words[b], original = duplicate(rng, words[a], kind, rng.randrange(-eta_window, eta_window + 1),
                                           rng.randrange(-phi_window, phi_window + 1), quality=15)
            if original:
                words[a] = with_addresses(words[a], original)
            words[a] = (words[a] & ~(0xF << 38)) | (rng.randrange(14) << 38)
            if (number + pair_number) % 3 == 0:
                valid[b] = 0
            elif (number + pair_number) % 3 == 1:
                valid[a] = 0
                words[a] = (words[a] & ~(0xF << 38)) | (15 << 38)
                words[b] = (words[b] & ~(0xF << 38)) | (rng.randrange(14) << 38)
            else:
                valid[a] = 0
                valid[b] = 0
        crossings.append((valid, words))
    return crossings


def near_duplicates(rng, count, share):
    """Full crossings without addresses and many close pairs, for window and weight changes."""
    crossings = []
    for _ in range(count):
        valid = [1] * model.CHIP_CANDS
        words = [random_candidate(rng, i, 1.0) for i in range(model.CHIP_CANDS)]
        for low, high in boundary_pairs():
            if rng.random() < share:
                a = low + rng.randrange(3)
                b = high + rng.randrange(3)
                words[b], _ = duplicate(rng, words[a], "window", rng.randrange(-50, 51), rng.randrange(-70, 71))
        crossings.append((valid, words))
    return crossings


def extremes(rng, count):
    """Partly occupied crossings with extreme pT and quality, some without any address."""
    crossings = []
    for number in range(count):
        share = [0.0, 0.3, 0.7, 1.0][number % 4]
        valid = [1 if rng.random() < 0.7 else 0 for _ in range(model.CHIP_CANDS)]
        words = []
        for i in range(model.CHIP_CANDS):
            f = fields(random_candidate(rng, i, 1.0 if number % 2 else 0.3))
            if rng.random() < share:
                f["pt"] = rng.choice([0, 511])
                f["upt"] = rng.choice([0, 255])
                f["quality"] = rng.choice([0, 1, 14, 15])
                f["ip"] = rng.choice([0, 3])
            words.append(pack(**f))
        if number % 5 == 4:
            valid = [0] * model.CHIP_CANDS
            for i in rng.sample(range(model.CHIP_CANDS), 5):
                valid[i] = 1
        crossings.append((valid, words))
    return crossings


def pair_members(tile, unit):
    """Chip indices of the lower and higher candidate of pair unit 0 to 26 in a tile."""
    group, rest = divmod(unit, 9)
    low = model.TILE_CANDS * tile + model.PER_SECTOR * group + rest // model.PER_SECTOR
    if group < 2:
        high = model.TILE_CANDS * tile + model.PER_SECTOR * (group + 1) + rest % model.PER_SECTOR
    else:
        high = model.TILE_CANDS * ((tile + 1) % model.TILES) + rest % model.PER_SECTOR
    return low, high


EDGES = [(coordinate, sign) for coordinate in ("phi", "eta") for sign in (1, -1)]
EDGE_FORMS = 3
SHARED_PATTERNS = (0x7E, 0x01)  # together they give every address bit both values in the compare
PAIR_VARIANTS = len(EDGES) * EDGE_FORMS + 4 * len(SHARED_PATTERNS) + 2


def edge_operands(base, step, form, bits):
    """Lower and higher coordinate of an edge pair. Form 0 takes the lower from base, form 1 inverts that
    lower value and form 2 inverts that higher value, so each operand bit of the subtracters meets both
    values on every edge of the windows."""
    mask = (1 << bits) - 1
    low = base & mask
    if form == 1:
        low = ~base & mask
    elif form == 2:
        low = (~(base + step) - step) & mask
    return low, (low + step) & mask


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def boundary_pair(rng, low, variant, base, eta_window, phi_window):
    """Two candidates on one edge of the windows (variants 0 to 11), sharing the segment of one station
    (12 to 19), or with addresses and no shared segment (20, 21). The other coordinate lies inside
    windows one smaller, so a second parameter set with those windows judges the pair on one coordinate."""
    d_eta = rng.randrange(-eta_window + 1, eta_window)
    d_phi = rng.randrange(-phi_window + 1, phi_window)
    addresses_a = addresses_b = (0, 0, 0, 0)
    eta_a = phi_a = None
    edge_variants = len(EDGES) * EDGE_FORMS
    shared_variants = 4 * len(SHARED_PATTERNS)
    if variant < edge_variants:
        (coordinate, sign), form = EDGES[variant // EDGE_FORMS], variant % EDGE_FORMS
        if coordinate == "phi":
            d_phi = sign * phi_window
            phi_a, _ = edge_operands(base, d_phi, form, 10)
        else:
            d_eta = sign * eta_window
            eta_a, _ = edge_operands(base, d_eta, form, 9)
            eta_a = signed(eta_a, 9)
    elif variant < edge_variants + shared_variants:
        shared, pattern = divmod(variant - edge_variants, len(SHARED_PATTERNS))
        addresses_a = tuple(SHARED_PATTERNS[pattern] if s == shared else rng.randrange(128) for s in range(4))
        addresses_b = tuple(addresses_a[s] if s == shared else (addresses_a[s] + 1 + rng.randrange(126)) % 128
                            for s in range(4))
        d_eta = rng.choice([-1, 1]) * (eta_window + 1 + rng.randrange(100))
        d_phi = rng.choice([-1, 1]) * (phi_window + 1 + rng.randrange(100))
    elif variant == edge_variants + shared_variants:
        addresses_a = tuple(rng.randrange(1, 64) for _ in range(4))
        addresses_b = tuple(a + 64 if rng.random() < 0.7 else 0 for a in addresses_a)
    else:
        addresses_a = random_addresses(rng, 0.0)
    if eta_a is None:
        eta_a = rng.randrange(max(-256, -256 - d_eta), min(256, 256 - d_eta))
    if phi_a is None:
        phi_a = sector_phi(rng, low)
    quality_a = rng.randrange(16)
    quality_b = rng.choice([quality_a, rng.randrange(16)])
    word_a = pack(phi=phi_a, eta=eta_a, pt=rng.randrange(512), upt=rng.randrange(256), ip=rng.randrange(4),
                  quality=quality_a, charge=rng.randrange(2), addresses=addresses_a)
    word_b = pack(phi=(phi_a + d_phi) % 1024, eta=eta_a + d_eta, pt=rng.randrange(512), upt=rng.randrange(256),
                  ip=rng.randrange(4), quality=quality_b, charge=rng.randrange(2), addresses=addresses_b)
    return word_a, word_b


def pair_units(rng, eta_window, phi_window):
    """Sparse crossings that put a pair on the edge of the windows, or with addresses, on every pair unit of
    every tile. A crossing holds four pairs in tiles of one parity and nothing else valid, so every kill shows
    in both lists."""
    jobs = [(unit, variant) for unit in range(model.LOGICAL_PAIRS) for variant in range(PAIR_VARIANTS)]
    orders = {tile: rng.sample(jobs, len(jobs)) for tile in range(model.TILES)}
    # The three forms of an edge share one base, kept clear of the eta range's ends.
    bases = {(tile, unit, edge): rng.randrange(-240, 240) if EDGES[edge][0] == "eta" else rng.randrange(1024)
             for tile in range(model.TILES) for unit in range(model.LOGICAL_PAIRS) for edge in range(len(EDGES))}
    crossings = []
    for number in range(len(jobs)):
        for parity in range(2):
            valid = [0] * model.CHIP_CANDS
            words = [random_candidate(rng, i) for i in range(model.CHIP_CANDS)]
            for tile in range(parity, model.TILES, 2):
                unit, variant = orders[tile][number]
                low, high = pair_members(tile, unit)
                base = bases.get((tile, unit, variant // EDGE_FORMS))
                words[low], words[high] = boundary_pair(rng, low, variant, base, eta_window, phi_window)
                valid[low] = 1
                valid[high] = 1
            crossings.append((valid, words))
    return crossings


def masks_of(sector):
    """Mask register values that take one chip sector out. Chip sector 3k+s is sector s of tile k, in azimuth
    order."""
    bits = 1 << sector
    return bits & 0xFFF, bits >> 12


def low_quality_crossing(rng, occupancy, quality_limit):
    """Random candidates without addresses below a quality limit, as the background of a mask test."""
    valid = [1 if rng.random() < occupancy else 0 for _ in range(model.CHIP_CANDS)]
    words = []
    for i in range(model.CHIP_CANDS):
        f = fields(random_candidate(rng, i, 1.0))
        f["quality"] = rng.randrange(quality_limit)
        words.append(pack(**f))
    return valid, words


def set_quality(word, quality):
    return (word & ~(0xF << 38)) | (quality & 0xF) << 38


def copy_into(rng, valid, words, source, target, quality, kind):
    """A copy of candidate source at target that matches it, by window or by a shared address."""
    if kind == "address":
        words[target], original = duplicate(rng, words[source], "address", quality=quality)
        words[source] = with_addresses(words[source], original)
        words[target] = (words[target] & ~0x3FF) | sector_phi(rng, target)
    else:
        words[target], _ = duplicate(rng, words[source], "window", rng.randrange(-4, 5), rng.randrange(-4, 5),
                                     quality)
    valid[target] = 1


def sector_focus(rng, count):
    """Crossings in which one sector holds the three best candidates, and each sector beside it holds a
    lower-quality copy of one of them, so masking that sector both removes its candidates and lets the copies
    live. The sectors take turns, so every sector leads count / 24 crossings."""
    sectors = model.TILES * model.TILE_CANDS // model.PER_SECTOR
    crossings = []
    for number in range(count):
        valid, words = low_quality_crossing(rng, 0.8, 10)
        sector = number % sectors
        first = model.PER_SECTOR * sector
        for index in range(first, first + model.PER_SECTOR):
            words[index] = set_quality(words[index], 15)
            valid[index] = 1
        kind = "address" if number // sectors % 2 else "window"
        for neighbour in ((sector - 1) % sectors, (sector + 1) % sectors):
            source = first + rng.randrange(model.PER_SECTOR)
            target = model.PER_SECTOR * neighbour + rng.randrange(model.PER_SECTOR)
            copy_into(rng, valid, words, source, target, rng.randrange(11, 15), kind)
        crossings.append((valid, words))
    return crossings


def tile_edges(rng, count):
    """A matching pair across every tile boundary, S2 of tile k-1 against S0 of tile k (the edge candidate
    E of tile k-1), above a background of lower quality. E is the better one in half of the crossings, so a
    masked S0 of tile k lets the S2 candidate of tile k-1 live. The rest have S2 better, or a tie."""
    crossings = []
    for number in range(count):
        valid, words = low_quality_crossing(rng, 0.7, 10)
        mode = number % 4
        for tile in range(model.TILES):
            s2 = model.TILE_CANDS * ((tile - 1) % model.TILES) + 6 + rng.randrange(model.PER_SECTOR)
            s0 = model.TILE_CANDS * tile + rng.randrange(model.PER_SECTOR)
            weaker = rng.randrange(11, 15)
            if mode < 2:
                s0_quality, s2_quality = 15, weaker
            elif mode == 2:
                s0_quality, s2_quality = weaker, 15
            else:
                s0_quality = s2_quality = 13
            words[s0] = set_quality(words[s0], s0_quality)
            valid[s0] = 1
            copy_into(rng, valid, words, s0, s2, s2_quality, "address" if (number + tile) % 3 == 0 else "window")
        crossings.append((valid, words))
    return crossings


def random_mask(rng, share):
    return sum(1 << bit for bit in range(12) if rng.random() < share)


def mask_chain(rng, params, steps):
    """Parameter sets whose sector masks change one register at a time, north first, so that every state
    between two writes is in the file as well. The chain ends with every sector masked, then the south half
    open again."""
    north = south = 0
    sets = [params]
    for step in range(steps):
        if step % 2 == 0:
            north = random_mask(rng, 0.3)
        else:
            south = random_mask(rng, 0.3)
        sets.append(replace(params, sector_mask_north=north, sector_mask_south=south))
    sets.append(replace(params, sector_mask_north=0xFFF, sector_mask_south=south))
    sets.append(replace(params, sector_mask_north=0xFFF, sector_mask_south=0xFFF))
    sets.append(replace(params, sector_mask_north=0xFFF, sector_mask_south=0))
    return sets


def check_distinct(name, crossings, parameter_sets, pairs):
    """Stops unless each pair of sets gives a different prompt list in some crossing of the file."""
    for first, second in pairs:
        if not any(model.crossing(valid, words, parameter_sets[first])[0]
                   != model.crossing(valid, words, parameter_sets[second])[0] for valid, words in crossings):
            raise SystemExit(f"{name}: sets {first} and {second} give the same lists in every crossing")


def shown(valid, words, params, candidates):
    """Whether one of the candidates reaches the prompt list, known by bits 43:0 of its object."""
    payload = (1 << 44) - 1
    objects = {obj & payload for obj in model.crossing(valid, words, params)[0][1]}
    return any(valid[i] and words[i] & payload in objects for i in candidates)


def check_edges_freed(crossings, parameter_sets):
    """Stops unless masking S0 of tile k alone (set k+1) brings an S2 candidate of tile k-1 into the prompt list
    of some crossing, tile 7 for tile 0."""
    for tile in range(model.TILES):
        first = model.TILE_CANDS * ((tile - 1) % model.TILES) + 6
        s2 = range(first, first + model.PER_SECTOR)
        if not any(shown(valid, words, parameter_sets[1 + tile], s2) and not shown(valid, words, parameter_sets[0], s2)
                   for valid, words in crossings):
            raise SystemExit(f"mask_edges: S0 of tile {tile} masked never frees an S2 candidate of the tile before")


# FILE WRITING

def words_of(value, count):
    return [(value >> (WORD_BITS * i)) & 0xFFFFFFFF for i in range(count)]


def bits_to_int(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def list_words(result):
    valid_bits, objects = result
    data = sum(obj << (model.OBJ_BITS * r) for r, obj in enumerate(objects))
    return [valid_bits] + words_of(data, LIST_WORDS)


def write_case(path, seed, parameter_sets, crossings, masks=False):
    """Release 1.1's files have four words per parameter set. A file with masks adds the two mask registers,
    six words per set, and says so in the upper half of its second word."""
    lines = [f"// {path.name}: made by model/make_cases.py with seed {seed}; "
             f"crossings {len(crossings)}, parameter sets {len(parameter_sets)}"]
    if masks:
        lines = [f"// {path.name}: made by model/make_cases.py of eco/sector_mask/model.patch with seed {seed}; "
                 f"crossings {len(crossings)}, parameter sets {len(parameter_sets)} with sector masks"]
    body = [len(crossings), len(parameter_sets) | (MASK_SET_WORDS << 16 if masks else 0)]
    for params in parameter_sets:
        body += params.words() + (params.mask_words() if masks else [])
    for valid, words in crossings:
        body += words_of(bits_to_int(valid), VALID_WORDS)
        body += words_of(sum(w << (model.CAND_BITS * i) for i, w in enumerate(words)), DATA_WORDS)
        for params in parameter_sets:
            prompt, displaced = model.crossing(valid, words, params)
            body += list_words(prompt) + list_words(displaced)
    for start in range(0, len(body), 8):
        lines.append(" ".join(f"{w:08x}" for w in body[start:start + 8]))
    path.write_text("\n".join(lines) + "\n")
    return len(body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = {
        "workload": (11, [Parameters(6, 5, *DEFAULT_WEIGHTS), Parameters()],
                     lambda rng: workload(rng, 256)),
        "boundaries": (12, [Parameters(4, 7, *DEFAULT_WEIGHTS), Parameters(4, 6, *DEFAULT_WEIGHTS)],
                       lambda rng: boundaries(rng, 36, 4, 7)),
        "invalid": (13, [Parameters(5, 6, *DEFAULT_WEIGHTS)],
                    lambda rng: stale(rng, 24, 5, 6)),
        "params": (14, [
            Parameters(4, 4, 0x1F, 0x11F),
            Parameters(40, 4, 0x1F, 0x11F),
            Parameters(40, 60, 0x1F, 0x11F),
            Parameters(40, 60, 0x3A, 0x11F),
            Parameters(40, 60, 0x3A, 0x2C5),
            Parameters(0, 60, 0x3A, 0x2C5),
            Parameters(0, 60, 0xF1, 0x2C5),
        ], lambda rng: near_duplicates(rng, 40, 0.6)),
        "pairs": (16, [Parameters(6, 8, *DEFAULT_WEIGHTS), Parameters(5, 7, 0x3A, 0x2C5)],
                  lambda rng: pair_units(rng, 6, 8)),
        "weights0": (15, [
            Parameters(10, 10, 0x00, 0x000),
            Parameters(511, 1023, 0x1F, 0x11F),
            Parameters(0, 0, 0x1F, 0xF1F),
        ], lambda rng: extremes(rng, 20)),
    }
    total = 0
    for name, (seed, parameter_sets, build) in cases.items():
        rng = random.Random(seed)
        total += write_case(out / f"{name}.hex", seed, parameter_sets, build(rng))

    # SECTOR MASKS
    base = Parameters(6, 5, *DEFAULT_WEIGHTS)
    sectors = model.TILES * model.TILE_CANDS // model.PER_SECTOR
    single = [base] + [replace(base, sector_mask_north=n, sector_mask_south=s)
                       for n, s in (masks_of(sector) for sector in range(sectors))]
    s0_masks = [base] + [replace(base, sector_mask_north=n, sector_mask_south=s)
                         for n, s in (masks_of(3 * tile) for tile in range(model.TILES))]
    s0_masks.append(replace(base, sector_mask_north=0x249, sector_mask_south=0x249))
    chain = mask_chain(random.Random(20), base, 12)
    reset = Parameters()
    north, south = 0x5A3, 0x2CD
    resets = [reset, replace(reset, sector_mask_north=north), replace(reset, sector_mask_south=south),
              replace(reset, sector_mask_north=north, sector_mask_south=south)]
    mask_cases = {
        "mask_sectors": (17, single, lambda rng: sector_focus(rng, 48),
                         [(0, s) for s in range(1, len(single))]),
        "mask_edges": (18, s0_masks, lambda rng: tile_edges(rng, 32),
                       [(0, s) for s in range(1, len(s0_masks))]),
        "mask_random": (19, chain, lambda rng: workload(rng, 64),
                        [(s, s + 1) for s in range(len(chain) - 1)]),
        "mask_resets": (21, resets, lambda rng: workload(rng, 64),
                        [(a, b) for a in range(len(resets)) for b in range(a + 1, len(resets))]),
    }
    for name, (seed, parameter_sets, build, pairs) in mask_cases.items():
        rng = random.Random(seed)
        crossings = build(rng)
        check_distinct(name, crossings, parameter_sets, pairs)
        if name == "mask_edges":
            check_edges_freed(crossings, parameter_sets)
        total += write_case(out / f"{name}.hex", seed, parameter_sets, crossings, masks=True)
    print(f"wrote {len(cases) + len(mask_cases)} files, {total} words")


if __name__ == "__main__":
    main()
