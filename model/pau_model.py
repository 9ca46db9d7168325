"""Balchik-PAU reference model: pair match, force accumulation and drain."""

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

# frame and field sizes
COORD_BITS = 20
FRAME = 1 << COORD_BITS
COORD_MASK = FRAME - 1
BOUND_MASK = (1 << (COORD_BITS + 1)) - 1
TYPE_MASK = 0xF
REDUCE_SHIFT = 6
REDUCED_LIMIT = 1023
DIST_BITS = 22
DIST_MASK = (1 << DIST_BITS) - 1
COUNT_FIELD_MASK = 0x3FF
WORD_MASK = (1 << 32) - 1
RETURN_COUNT_MASK = (1 << 16) - 1
PAIR_COUNT_MASK = (1 << 17) - 1

# block sizes
MAX_ATOMS = 512
TILES = 4
HOME_ENTRIES = MAX_ATOMS // TILES
LANES = 4


# position record

def pack_record(x, y, z, atom_type):
    return ((x & COORD_MASK)
            | (y & COORD_MASK) << 20
            | (z & COORD_MASK) << 40
            | (atom_type & TYPE_MASK) << 60)


def unpack_record(record):
    return (record & COORD_MASK,
            (record >> 20) & COORD_MASK,
            (record >> 40) & COORD_MASK,
            (record >> 60) & TYPE_MASK)


def pack_position_flits(records, n_stream):
    flits = []
    for index in range(0, n_stream, 2):
        low = records[index]
        high = records[index + 1] if index + 1 < n_stream else 0
        flits.append(low | high << 64)
    return flits


# pair record

def pack_pair(stream_index, home_entry, stream_type, home_type, dist_sq):
    return ((dist_sq & DIST_MASK)
            | (home_type & TYPE_MASK) << 22
            | (stream_type & TYPE_MASK) << 26
            | (home_entry & 0x7F) << 30
            | (stream_index & 0x1FF) << 37)


def unpack_pair(value):
    return ((value >> 37) & 0x1FF,
            (value >> 30) & 0x7F,
            (value >> 26) & TYPE_MASK,
            (value >> 22) & TYPE_MASK,
            value & DIST_MASK)


# force return

def pack_force(fx, fy, fz, home_entry, stream_index):
    return ((fx & WORD_MASK)
            | (fy & WORD_MASK) << 32
            | (fz & WORD_MASK) << 64
            | (home_entry & 0x7F) << 96
            | (stream_index & 0x1FF) << 103)


def unpack_force(value):
    return (value & WORD_MASK,
            (value >> 32) & WORD_MASK,
            (value >> 64) & WORD_MASK,
            (value >> 96) & 0x7F,
            (value >> 103) & 0x1FF)


# step settings

@dataclass
class Settings:
    n_stream: int
    n_home: int
    cutoff_sq: int
    lo: tuple = (0, 0, 0)
    hi: tuple = (FRAME, FRAME, FRAME)

    def __post_init__(self):
        # Register field widths first, then the limits applied at step start.
        self.n_stream = min(self.n_stream & COUNT_FIELD_MASK, MAX_ATOMS)
        self.n_home = min(self.n_home & COUNT_FIELD_MASK, self.n_stream)
        self.cutoff_sq &= DIST_MASK
        self.lo = tuple(value & COORD_MASK for value in self.lo)
        self.hi = tuple(value & BOUND_MASK for value in self.hi)

    def home_count(self, tile):
        return len(range(tile, self.n_home, TILES))


# match rules

def signed_difference(a, b):
    value = (a - b) & COORD_MASK
    return value - FRAME if value >= FRAME // 2 else value


def reduced_distance(a, b):
    xa, ya, za, _ = unpack_record(a)
    xb, yb, zb, _ = unpack_record(b)
    d = (signed_difference(xa, xb),
         signed_difference(ya, yb),
         signed_difference(za, zb))
    dist_sq = sum(min(abs(value) >> REDUCE_SHIFT, REDUCED_LIMIT) ** 2 for value in d)
    return dist_sq, d


def owned(home_record, d, settings):
    coords = unpack_record(home_record)[:3]
    for coord, difference, lo, hi in zip(coords, d, settings.lo, settings.hi):
        midpoint2 = (2 * coord + difference) % (2 * FRAME)
        if not 2 * lo <= midpoint2 < 2 * hi:
            return False
    return True


def kept(s, h, settings):
    if s >= settings.n_home:
        return True

    # The XOR term is false for s = h, so self pairs drop out here.
    return (s > h) != bool((s + h) & 1)


def match_pairs(records, settings):
    if len(records) < settings.n_stream:
        raise ValueError(f"{len(records)} records for N_STREAM {settings.n_stream}")
    pairs = {tile: set() for tile in range(TILES)}
    types = [unpack_record(record)[3] for record in records[:settings.n_stream]]

    for h in range(settings.n_home):
        tile = h % TILES
        entry = h // TILES
        home_record = records[h]
        for s in range(settings.n_stream):
            if not kept(s, h, settings):
                continue
            dist_sq, d = reduced_distance(records[s], home_record)
            if dist_sq > settings.cutoff_sq:
                continue
            if not owned(home_record, d, settings):
                continue
            pairs[tile].add((s, entry, types[s], types[h], dist_sq))
    return pairs


def pair_counts(pairs_by_tile):
    """Kept pairs of each tile, as PAIRS0 to PAIRS3 read them after the step."""
    return tuple(len(pairs_by_tile[tile]) & PAIR_COUNT_MASK for tile in range(TILES))


# force accumulation and drain

def accumulate(pairs_by_tile, force_fn):
    home = [[0, 0, 0, 0] for _ in range(MAX_ATOMS)]
    imported = [[0, 0, 0, 0] for _ in range(MAX_ATOMS)]

    for tile, pairs in pairs_by_tile.items():
        for pair in pairs:
            stream_index, entry = pair[0], pair[1]
            force = force_fn(tile, pair)
            home_sum = home[TILES * entry + tile]
            import_sum = imported[stream_index]
            for axis in range(3):
                home_sum[axis] = (home_sum[axis] + force[axis]) & WORD_MASK
                import_sum[axis] = (import_sum[axis] - force[axis]) & WORD_MASK
            home_sum[3] = (home_sum[3] + 1) & RETURN_COUNT_MASK
            import_sum[3] = (import_sum[3] + 1) & RETURN_COUNT_MASK

    return [tuple(entry) for entry in home], [tuple(entry) for entry in imported]


def pack_drain_flit(atom, fx, fy, fz, count):
    return ((fx & WORD_MASK)
            | (fy & WORD_MASK) << 32
            | (fz & WORD_MASK) << 64
            | (atom & 0x3FF) << 96
            | (count & RETURN_COUNT_MASK) << 112)


def unpack_drain_flit(flit):
    return ((flit >> 96) & 0x3FF,
            flit & WORD_MASK,
            (flit >> 32) & WORD_MASK,
            (flit >> 64) & WORD_MASK,
            (flit >> 112) & RETURN_COUNT_MASK)


def drain_flits(home, imported):
    if len(home) != MAX_ATOMS or len(imported) != MAX_ATOMS:
        raise ValueError("drain needs 512 home and 512 streamed entries")
    entries = list(home) + list(imported)
    return [pack_drain_flit(atom, *entry) for atom, entry in enumerate(entries)]


# pass length

def ideal_pass_cycles(n_stream, n_home, lanes=LANES):
    settings = Settings(n_stream, n_home, 0)
    sweep = max(settings.home_count(tile) for tile in range(TILES))
    groups = math.ceil(settings.n_stream / lanes)
    return groups * sweep


# test vectors

def pair_force(tile, pair):
    # Odd multipliers spread the 46-bit pair record over all 32 bits with both signs.
    value = pack_pair(*pair)
    return ((value * 0x9E3779B1) & WORD_MASK,
            (value * 0x85EBCA77) & WORD_MASK,
            (value * 0xC2B2AE3D + tile) & WORD_MASK)


def write_vectors(directory, records, settings):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    pairs = match_pairs(records, settings)
    home, imported = accumulate(pairs, pair_force)

    lines = [
        f"n_stream {settings.n_stream}",
        f"n_home {settings.n_home}",
        f"cutoff_sq {settings.cutoff_sq}",
        "lo {} {} {}".format(*settings.lo),
        "hi {} {} {}".format(*settings.hi),
        f"pass_cycles {ideal_pass_cycles(settings.n_stream, settings.n_home)}",
    ]
    (directory / "settings.txt").write_text("\n".join(lines) + "\n")

    flits = pack_position_flits(records, settings.n_stream)
    (directory / "positions.hex").write_text("".join(f"{flit:032x}\n" for flit in flits))

    for tile in range(TILES):
        rows = []
        for pair in sorted(pairs[tile]):
            force = pack_force(*pair_force(tile, pair), pair[1], pair[0])
            rows.append(f"{pack_pair(*pair):012x} {force:028x}\n")
        (directory / f"pairs{tile}.hex").write_text("".join(rows))

    drain = drain_flits(home, imported)
    (directory / "drain.hex").write_text("".join(f"{flit:032x}\n" for flit in drain))
    return pairs


def main(argv=None):
    from model.workload import choose_cutoff, random_records

    parser = argparse.ArgumentParser(
        prog="python3 -m model.pau_model",
        description="Write one step's expected positions, pairs, force returns and drain.")
    parser.add_argument("--out", required=True, help="output directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--n-stream", type=int, default=MAX_ATOMS)
    parser.add_argument("--n-home", type=int, default=MAX_ATOMS)
    parser.add_argument("--density", type=float, default=1e-4,
                        help="atoms per cubic cell of 64 frame units")
    parser.add_argument("--fraction", type=float, default=0.4,
                        help="share of tested pairs inside the reduced cutoff")
    parser.add_argument("--cutoff-sq", type=int, help="fixed cutoff instead of --fraction")
    args = parser.parse_args(argv)

    box = ((0, 0, 0), (FRAME, FRAME, FRAME))
    records = random_records(args.seed, max(args.n_stream, 1), box, args.density)
    settings = Settings(args.n_stream, args.n_home, 0)
    if args.cutoff_sq is None:
        cutoff_sq = choose_cutoff(records[:settings.n_stream], args.fraction, settings.n_home)
    else:
        cutoff_sq = args.cutoff_sq
    settings = Settings(args.n_stream, args.n_home, cutoff_sq)

    pairs = write_vectors(args.out, records, settings)
    total = sum(len(tile_pairs) for tile_pairs in pairs.values())
    print(f"cutoff_sq {settings.cutoff_sq} pairs {total} "
          f"pass_cycles {ideal_pass_cycles(settings.n_stream, settings.n_home)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
