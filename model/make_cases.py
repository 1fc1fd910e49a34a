#!/usr/bin/env python3
"""Writes the testbench's crossing files in tests/cases from the reference model."""

import argparse
import random
from pathlib import Path

import muon_model as model
from muon_model import Parameters

WORD_BITS = 32
VALID_WORDS = 3
DATA_WORDS = model.CHIP_CANDS * model.CAND_BITS // WORD_BITS
LIST_WORDS = model.OUT_LIST * model.OBJ_BITS // WORD_BITS
DEFAULT_WEIGHTS = (0x1F, 0x11F)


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


# FILE WRITING

def words_of(value, count):
    return [(value >> (WORD_BITS * i)) & 0xFFFFFFFF for i in range(count)]


def bits_to_int(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def list_words(result):
    valid_bits, objects = result
    data = sum(obj << (model.OBJ_BITS * r) for r, obj in enumerate(objects))
    return [valid_bits] + words_of(data, LIST_WORDS)


def write_case(path, seed, parameter_sets, crossings):
    lines = [f"// {path.name}: made by model/make_cases.py with seed {seed}; "
             f"crossings {len(crossings)}, parameter sets {len(parameter_sets)}"]
    body = [len(crossings), len(parameter_sets)]
    for params in parameter_sets:
        body += params.words()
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
    print(f"wrote {len(cases)} files, {total} words")


if __name__ == "__main__":
    main()
