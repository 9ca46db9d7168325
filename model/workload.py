"""Random position sets for the match workload."""

import random

from model.pau_model import COORD_MASK, FRAME, REDUCE_SHIFT, pack_record, reduced_distance

CELL = 1 << REDUCE_SHIFT


def random_records(seed, n, box, density):
    """Uniform positions at `density` atoms per cubic cell of 64 frame units.

    The positions fill a cube centred on the box (lo, hi) and wrap in the periodic frame.
    """
    rng = random.Random(seed)
    lo, hi = box
    side = min(round((n / density) ** (1 / 3) * CELL), FRAME)
    corner = [(low + high) // 2 - side // 2 for low, high in zip(lo, hi)]

    records = []
    for _ in range(n):
        x, y, z = ((start + rng.randrange(side)) & COORD_MASK for start in corner)
        records.append(pack_record(x, y, z, rng.randrange(16)))
    return records


def tested_distances(records, n_home=None):
    n_home = len(records) if n_home is None else min(n_home, len(records))
    return [reduced_distance(records[s], records[h])[0]
            for h in range(n_home)
            for s in range(len(records))
            if s != h]


def choose_cutoff(records, fraction, n_home=None):
    distances = sorted(tested_distances(records, n_home))
    if not distances:
        return 0
    count = min(max(1, round(fraction * len(distances))), len(distances))
    return distances[count - 1]


def inside_fraction(records, cutoff_sq, n_home=None):
    distances = tested_distances(records, n_home)
    if not distances:
        return 0.0
    return sum(1 for value in distances if value <= cutoff_sq) / len(distances)
