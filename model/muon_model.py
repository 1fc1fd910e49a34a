"""Crossing-level reference model of the muon sorter."""

from dataclasses import dataclass

TILES = 8
TILE_CANDS = 9
PER_SECTOR = 3
CHIP_CANDS = TILES * TILE_CANDS
CAND_BITS = 72
OBJ_BITS = 48
OUT_LIST = 8
TILE_LIST = 2
STATIONS = 4
LOGICAL_PAIRS = 27


@dataclass(frozen=True)
class Parameters:
    eta_window: int = 0
    phi_window: int = 0
    prompt_weights: int = 0x1F
    disp_weights: int = 0x11F
    sector_mask_north: int = 0
    sector_mask_south: int = 0

    def words(self):
        return [self.eta_window, self.phi_window, self.prompt_weights, self.disp_weights]

    def mask_words(self):
        return [self.sector_mask_north, self.sector_mask_south]


@dataclass(frozen=True)
class Candidate:
    word: int

    @property
    def phi(self):
        return self.word & 0x3FF

    @property
    def eta(self):
        raw = (self.word >> 10) & 0x1FF
        return raw - 512 if raw & 0x100 else raw

    @property
    def pt(self):
        return (self.word >> 19) & 0x1FF

    @property
    def upt(self):
        return (self.word >> 28) & 0xFF

    @property
    def ip(self):
        return (self.word >> 36) & 0x3

    @property
    def quality(self):
        return (self.word >> 38) & 0xF

    def address(self, station):
        return (self.word >> (44 + 7 * station)) & 0x7F

    @property
    def has_address(self):
        return any(self.address(s) for s in range(STATIONS))


def phi_residue(phi_a, phi_b):
    """Signed residue of phi_b - phi_a modulo 1024, from -512 to 511."""
    return ((phi_b - phi_a + 512) % 1024) - 512


def pair_matches(a, valid_a, b, valid_b, params):
    if not (valid_a and valid_b):
        return False
    if a.has_address and b.has_address:
        return any(a.address(s) != 0 and a.address(s) == b.address(s) for s in range(STATIONS))
    d_eta = b.eta - a.eta
    d_phi = phi_residue(a.phi, b.phi)
    return abs(d_eta) <= params.eta_window and abs(d_phi) <= params.phi_window


def prompt_key(cand, weights):
    quality_weight = weights & 0xF
    pt_weight = (weights >> 4) & 0xF
    return 64 * quality_weight * cand.quality + pt_weight * cand.pt


def disp_key(cand, weights):
    quality_weight = weights & 0xF
    upt_weight = (weights >> 4) & 0xF
    ip_weight = (weights >> 8) & 0xF
    return 64 * quality_weight * cand.quality + upt_weight * cand.upt + 16 * ip_weight * cand.ip


def kill_mask(valid, words, params):
    """Kill flags of all 72 candidates, with each tile's S2 x E kills returned to the next tile."""
    cands = [Candidate(w) for w in words]
    killed = [False] * CHIP_CANDS
    for tile in range(TILES):
        base = TILE_CANDS * tile
        edge_base = TILE_CANDS * ((tile + 1) % TILES)
        sector_pairs = [
            (base + 0, base + 3),
            (base + 3, base + 6),
            (base + 6, edge_base + 0),
        ]
        for low_start, high_start in sector_pairs:
            for i in range(PER_SECTOR):
                for j in range(PER_SECTOR):
                    a = low_start + i
                    b = high_start + j
                    if not pair_matches(cands[a], valid[a], cands[b], valid[b], params):
                        continue
                    if cands[a].quality < cands[b].quality:
                        killed[a] = True
                    else:
                        killed[b] = True
    return killed


def output_object(word, index):
    return (word & ((1 << 44) - 1)) | ((index % PER_SECTOR) << 44) | ((index // PER_SECTOR) << 46)


def rank(keys, eligible):
    """Win count of every eligible entry: key first, lower index on a tie."""
    counts = {}
    for i, key_i in enumerate(keys):
        if not eligible[i]:
            continue
        counts[i] = sum(
            1 for j, key_j in enumerate(keys)
            if eligible[j] and (key_j > key_i or (key_j == key_i and j < i))
        )
    return counts


def tile_entries(tile, valid, words, killed, key_function, weights):
    """The tile's best two as (valid, object, key)."""
    base = TILE_CANDS * tile
    cands = [Candidate(words[base + c]) for c in range(TILE_CANDS)]
    eligible = [bool(valid[base + c]) and not killed[base + c] for c in range(TILE_CANDS)]
    keys = [key_function(cand, weights) for cand in cands]
    counts = rank(keys, eligible)
    entries = []
    for slot in range(TILE_LIST):
        winners = [c for c, count in counts.items() if count == slot]
        if winners:
            c = winners[0]
            entries.append((True, output_object(words[base + c], c), keys[c]))
        else:
            entries.append((False, 0, 0))
    return entries


def merge(entries):
    """Best eight of the sixteen tile entries as (valid bits, list of objects)."""
    eligible = [e[0] for e in entries]
    keys = [e[2] for e in entries]
    counts = rank(keys, eligible)
    valid_bits = 0
    objects = [0] * OUT_LIST
    for e, count in counts.items():
        if count < OUT_LIST:
            valid_bits |= 1 << count
            objects[count] = entries[e][1]
    return valid_bits, objects


def masked_valid(valid, params):
    """rx_valid as the tiles see it. Bit 3j+s of SECTOR_MASK_NORTH masks sector s of tile j, and the same bit
    of SECTOR_MASK_SOUTH sector s of tile 4+j, so the two registers side by side hold one bit per chip sector."""
    masks = (params.sector_mask_north & 0xFFF) | (params.sector_mask_south & 0xFFF) << 12
    return [0 if masks >> (index // PER_SECTOR) & 1 else bit for index, bit in enumerate(valid)]


def crossing(valid, words, params):
    """Prompt and displaced lists of one crossing, each as (valid bits, objects)."""
    valid = masked_valid(valid, params)
    killed = kill_mask(valid, words, params)
    prompt_entries = []
    disp_entries = []
    for tile in range(TILES):
        prompt_entries += tile_entries(tile, valid, words, killed, prompt_key, params.prompt_weights)
        disp_entries += tile_entries(tile, valid, words, killed, disp_key, params.disp_weights)
    return merge(prompt_entries), merge(disp_entries)


def clamped_list():
    return 0, [0] * OUT_LIST
