"""Checks of the reference model against the interface specification."""

import itertools
import random
import subprocess
import sys
from pathlib import Path

import pytest

from model.pau_model import (
    DIST_MASK,
    FRAME,
    HOME_ENTRIES,
    LANES,
    MAX_ATOMS,
    PAIR_COUNT_MASK,
    TILES,
    Settings,
    accumulate,
    drain_flits,
    ideal_pass_cycles,
    kept,
    match_pairs,
    owned,
    pack_force,
    pack_pair,
    pack_position_flits,
    pack_record,
    pair_counts,
    pair_force,
    reduced_distance,
    signed_difference,
    unpack_drain_flit,
    unpack_force,
    unpack_pair,
    unpack_record,
    write_vectors,
)
from model.workload import choose_cutoff, inside_fraction, random_records

REPOSITORY = Path(__file__).resolve().parent.parent
MASK32 = (1 << 32) - 1
COUNTS = (0, 1, 2, 3, 4, 511, 512)


# independent geometry

def image_difference(a, b):
    delta = (a - b) % FRAME
    return delta - FRAME if delta > FRAME // 2 else delta


def true_square(a, b):
    return sum(min((p - q) % FRAME, (q - p) % FRAME) ** 2
               for p, q in zip(unpack_record(a)[:3], unpack_record(b)[:3]))


def inside_true_cutoff(a, b, cutoff_sq):
    # Frame units squared against the cutoff in units of 64.
    return true_square(a, b) <= cutoff_sq * 64 * 64


def doubled_midpoint(a, b):
    return tuple((2 * q + image_difference(p, q)) % (2 * FRAME)
                 for p, q in zip(unpack_record(a)[:3], unpack_record(b)[:3]))


def grid_boxes(edges):
    spans = [(edges[i], edges[i + 1]) for i in range(len(edges) - 1)]
    boxes = []
    for x, y, z in itertools.product(spans, repeat=3):
        boxes.append(((x[0], y[0], z[0]), (x[1], y[1], z[1])))
    return boxes


def owner_of(a, b, boxes):
    midpoint = doubled_midpoint(a, b)
    owners = [number for number, (lo, hi) in enumerate(boxes)
              if all(2 * low <= m < 2 * high for m, low, high in zip(midpoint, lo, hi))]
    assert len(owners) == 1
    return owners[0]


def run_nodes(records, node_lists, boxes, cutoff_sq, n_home=None):
    """Map each produced pair (a frozenset of atom numbers) to the nodes that kept it."""
    produced = {}
    for node, ((lo, hi), atoms) in enumerate(zip(boxes, node_lists)):
        local = [records[atom] for atom in atoms]
        home = len(local) if n_home is None else n_home
        settings = Settings(len(local), home, cutoff_sq, lo, hi)
        for tile, pairs in match_pairs(local, settings).items():
            for stream_index, entry, _, _, _ in pairs:
                key = frozenset((atoms[stream_index], atoms[TILES * entry + tile]))
                produced.setdefault(key, []).append(node)
    return produced


def check_block(records, node_lists, boxes, cutoff_sq):
    produced = run_nodes(records, node_lists, boxes, cutoff_sq)

    for key, nodes in produced.items():
        assert len(nodes) == 1, f"pair {sorted(key)} kept by nodes {nodes}"
        a, b = sorted(key)
        assert reduced_distance(records[a], records[b])[0] <= cutoff_sq
        assert nodes[0] == owner_of(records[a], records[b], boxes)

    inside = 0
    for a, b in itertools.combinations(range(len(records)), 2):
        if inside_true_cutoff(records[a], records[b], cutoff_sq):
            inside += 1
            assert frozenset((a, b)) in produced, f"pair {a} {b} inside the cutoff was lost"
    return produced, inside


# block of 27 nodes

UNIT = 4096
O1_CUTOFF_SQ = (8 * UNIT >> 6) ** 2
O1_EDGES = (0, 10 * UNIT, FRAME - 10 * UNIT, FRAME)


def o1_records(seed, count):
    rng = random.Random(seed)
    records = [pack_record(-1 * UNIT, 5 * UNIT, 5 * UNIT, 1),
               pack_record(3 * UNIT, -1 * UNIT, 5 * UNIT, 2)]
    for _ in range(count):
        x, y, z = (rng.randrange(-15 * UNIT, 25 * UNIT) for _ in range(3))
        records.append(pack_record(x, y, z, rng.randrange(16)))
    return records


def test_block_of_nodes_every_atom_streamed():
    records = o1_records(11, 170)
    boxes = grid_boxes(O1_EDGES)
    node_lists = [list(range(len(records)))] * len(boxes)

    produced, inside = check_block(records, node_lists, boxes, O1_CUTOFF_SQ)
    assert inside > 150

    # Both atoms lie outside the box [0, 10)^3 that owns their midpoint (1, 2, 5).
    centre = boxes.index(((0, 0, 0), (10 * UNIT,) * 3))
    assert reduced_distance(records[0], records[1])[0] <= O1_CUTOFF_SQ
    assert produced[frozenset((0, 1))] == [centre]
    assert doubled_midpoint(records[0], records[1]) == (2 * UNIT, 4 * UNIT, 10 * UNIT)


def test_block_of_nodes_import_region():
    records = o1_records(12, 170)
    boxes = grid_boxes(O1_EDGES)
    halo = 4 * UNIT + 64
    rng = random.Random(5)

    node_lists = []
    for lo, hi in boxes:
        atoms = []
        for atom, record in enumerate(records):
            coords = unpack_record(record)[:3]
            if all((c - (low - halo)) % FRAME < high - low + 2 * halo
                   for c, low, high in zip(coords, lo, hi)):
                atoms.append(atom)
        rng.shuffle(atoms)
        assert len(atoms) <= MAX_ATOMS
        node_lists.append(atoms)

    produced, inside = check_block(records, node_lists, boxes, O1_CUTOFF_SQ)
    assert inside > 150
    assert frozenset((0, 1)) in produced


# box faces, edges and corners

BOX = 1 << 18
FACE_EDGES = (0, BOX, 2 * BOX, FRAME)
BELOW = ((1, 0), (4, 2), (64, 63))
ABOVE = ((0, 0), (2, 2), (0, 1), (63, 64))
FACE_CUTOFF_SQ = 1000


def boundary_cluster(point, rng):
    """Pairs around a grid point, one for each side of every boundary axis at that point."""
    axes = [axis for axis, value in enumerate(point) if value in FACE_EDGES[:3]]
    pairs = []
    for number, sides in enumerate(itertools.product((BELOW, ABOVE), repeat=len(axes))):
        first = []
        second = []
        for axis, value in enumerate(point):
            if axis in axes:
                offsets = sides[axes.index(axis)]
                before, after = offsets[(number + axis) % len(offsets)]
                first.append(value - before)
                second.append(value + after)
            else:
                first.append(value + rng.randrange(-150, 150))
                second.append(value + rng.randrange(-150, 150))
        pairs.append((pack_record(*first, rng.randrange(16)),
                      pack_record(*second, rng.randrange(16))))
    return pairs


def test_pairs_across_faces_edges_and_corners():
    boxes = grid_boxes(FACE_EDGES)
    choices = (0, BOX, 2 * BOX, BOX // 2 + 777)
    rng = random.Random(3)
    points = [point for point in itertools.product(choices, repeat=3) if point != (choices[3],) * 3]
    assert len(points) == 63

    for point in points:
        pairs = boundary_cluster(point, rng)
        records = [record for pair in pairs for record in pair]
        node_lists = [list(range(len(records)))] * len(boxes)
        produced, _ = check_block(records, node_lists, boxes, FACE_CUTOFF_SQ)

        # Every box touching the point owns one of the pairs.
        boundary_axes = sum(1 for value in point if value in choices[:3])
        owners = {produced[frozenset((2 * i, 2 * i + 1))][0] for i in range(len(pairs))}
        assert len(owners) == 2 ** boundary_axes

        # One home atom and one streamed-only atom, in both orders.
        for a, b in pairs:
            for order in ((a, b), (b, a)):
                single = run_nodes(list(order), [[0, 1]] * len(boxes), boxes, FACE_CUTOFF_SQ, 1)
                assert list(single.values()) == [[owner_of(a, b, boxes)]]


def test_pair_across_periodic_boundary():
    boxes = grid_boxes(FACE_EDGES)
    a = pack_record(FRAME - 4, 1000, 1000, 0)
    b = pack_record(2, 1000, 1000, 0)
    assert reduced_distance(a, b) == (0, (-6, 0, 0))
    assert reduced_distance(b, a) == (0, (6, 0, 0))

    produced = run_nodes([a, b], [[0, 1]] * len(boxes), boxes, 0)
    (nodes,) = produced.values()
    assert len(nodes) == 1
    lo, hi = boxes[nodes[0]]
    assert (lo[0], hi[0]) == (2 * BOX, FRAME)

    # Neighbour bounds alone, from either side.
    for lo_x, hi_x, expected in ((0, BOX, False), (2 * BOX, FRAME, True)):
        settings = Settings(2, 2, 0, (lo_x, 0, 0), (hi_x, BOX, BOX))
        assert owned(b, reduced_distance(a, b)[1], settings) == expected
        assert owned(a, reduced_distance(b, a)[1], settings) == expected


# keep rule

def test_keep_rule_each_pair_once():
    settings = Settings(MAX_ATOMS, MAX_ATOMS, DIST_MASK)
    for h in range(MAX_ATOMS):
        assert not kept(h, h, settings)
        for s in range(h + 1, MAX_ATOMS):
            assert kept(s, h, settings) != kept(h, s, settings)

    records = random_records(4, 40, ((0, 0, 0), (FRAME,) * 3), 1e-4)
    pairs = match_pairs(records, Settings(40, 40, DIST_MASK))
    found = [frozenset((s, TILES * entry + tile))
             for tile, tile_pairs in pairs.items()
             for s, entry, _, _, _ in tile_pairs]
    assert all(len(key) == 2 for key in found)
    assert sorted(map(sorted, found)) == sorted(map(sorted, itertools.combinations(range(40), 2)))


def test_keep_rule_spreads_pairs_over_sweep():
    settings = Settings(MAX_ATOMS, MAX_ATOMS, DIST_MASK)
    for group in range(MAX_ATOMS // LANES):
        lanes = range(LANES * group, LANES * group + LANES)
        for tile in range(TILES):
            for entry in range(HOME_ENTRIES):
                h = TILES * entry + tile
                count = sum(1 for s in lanes if kept(s, h, settings))
                if entry == group:
                    assert count in (1, 2)
                else:
                    assert count == LANES // 2

    for s in range(MAX_ATOMS):
        total = sum(1 for h in range(MAX_ATOMS) if kept(s, h, settings))
        assert total in (255, 256)


def test_streamed_only_atoms_always_tested():
    settings = Settings(10, 4, DIST_MASK)
    for s in range(4, 10):
        for h in range(4):
            assert kept(s, h, settings)


# conservative cutoff

def test_reduced_distance_never_exceeds_true_distance():
    rng = random.Random(8)
    spans = (200, 4096, 70000, FRAME // 2)
    for _ in range(20000):
        home = [rng.randrange(FRAME) for _ in range(3)]
        stream = [(c + rng.randrange(-span, span + 1)) % FRAME
                  for c, span in zip(home, (rng.choice(spans) for _ in range(3)))]
        a = pack_record(*stream, 0)
        b = pack_record(*home, 0)
        dist_sq, d = reduced_distance(a, b)
        assert dist_sq * 4096 <= true_square(a, b)
        assert dist_sq <= DIST_MASK
        assert all(-FRAME // 2 <= value < FRAME // 2 for value in d)


def test_reduction_and_saturation():
    assert signed_difference(FRAME // 2, 0) == -FRAME // 2
    assert signed_difference(0, FRAME // 2) == -FRAME // 2
    assert signed_difference(3, FRAME - 2) == 5
    origin = pack_record(0, 0, 0, 0)
    for difference, reduced in ((63, 0), (64, 1), (-64, 1), (-65, 1), (1023 * 64 + 63, 1023),
                                (1024 * 64, 1023), (FRAME // 2, 1023), (-FRAME // 2 + 1, 1023)):
        assert reduced_distance(pack_record(difference, 0, 0, 0), origin)[0] == reduced ** 2
    far = pack_record(FRAME // 2, FRAME // 2, FRAME // 2, 0)
    assert reduced_distance(far, origin)[0] == 3 * 1023 ** 2


def test_no_pair_inside_true_cutoff_lost():
    rng = random.Random(21)
    records = random_records(21, 160, ((0, 0, 0), (FRAME,) * 3), 2e-5)
    for _ in range(4):
        cutoff_sq = rng.randrange(100, 40000)
        settings = Settings(160, 100, cutoff_sq)
        pairs = match_pairs(records, settings)
        found = {(s, TILES * entry + tile)
                 for tile, tile_pairs in pairs.items()
                 for s, entry, _, _, _ in tile_pairs}
        for h in range(100):
            for s in range(160):
                if kept(s, h, settings) and inside_true_cutoff(records[s], records[h], cutoff_sq):
                    assert (s, h) in found


# counts

@pytest.fixture(scope="module")
def full_records():
    return random_records(7, MAX_ATOMS, ((0, 0, 0), (FRAME,) * 3), 1e-5)


@pytest.mark.parametrize("n_home", COUNTS)
@pytest.mark.parametrize("n_stream", COUNTS)
def test_counts(full_records, n_stream, n_home):
    settings = Settings(n_stream, n_home, DIST_MASK)
    streamed = n_stream
    home = min(n_home, n_stream)
    assert (settings.n_stream, settings.n_home) == (streamed, home)

    pairs = match_pairs(full_records, settings)
    assert sorted(pairs) == list(range(TILES))
    total = 0
    for tile, tile_pairs in pairs.items():
        for s, entry, stream_type, home_type, dist_sq in tile_pairs:
            assert s < streamed
            assert TILES * entry + tile < home
            assert stream_type == unpack_record(full_records[s])[3]
            assert home_type == unpack_record(full_records[TILES * entry + tile])[3]
            assert dist_sq == reduced_distance(full_records[s], full_records[TILES * entry + tile])[0]
        total += len(tile_pairs)
    assert total == home * (home - 1) // 2 + home * (streamed - home)

    groups = -(-streamed // LANES)
    assert ideal_pass_cycles(n_stream, n_home) == groups * -(-home // TILES)


def kept_by_rule(n_stream, n_home, tile):
    """Pairs of one tile when every pair is inside the cutoff and owned, from the keep rule alone."""
    count = 0
    for h in range(tile, n_home, TILES):
        count += n_stream - n_home
        count += sum(1 for s in range(n_home) if s != h and (s > h) != ((s + h) % 2 == 1))
    return count


@pytest.mark.parametrize("n_stream, n_home", [(0, 0), (1, 1), (5, 3), (64, 64), (512, 4), (512, 509),
                                              (512, 512)])
def test_pair_counts(full_records, n_stream, n_home):
    pairs = match_pairs(full_records, Settings(n_stream, n_home, DIST_MASK))
    counts = pair_counts(pairs)
    assert counts == tuple(kept_by_rule(n_stream, n_home, tile) for tile in range(TILES))
    assert sum(counts) == sum(len(tile_pairs) for tile_pairs in pairs.values())


def test_pair_counts_width(full_records):
    # With every pair kept, 509 home atoms give tile 0 its 128 entries and the largest count.
    counts = pair_counts(match_pairs(full_records, Settings(512, 509, DIST_MASK)))
    assert counts == (0x8080, 0x7F7F, 0x7F7F, 0x7F7F)
    assert max(counts) <= PAIR_COUNT_MASK
    assert HOME_ENTRIES * MAX_ATOMS <= PAIR_COUNT_MASK

    tight = match_pairs(full_records, Settings(64, 40, 500))
    assert pair_counts(tight) == tuple(len(tight[tile]) for tile in range(TILES))
    assert pair_counts({tile: set() for tile in range(TILES)}) == (0, 0, 0, 0)


def test_settings_limits():
    assert (Settings(600, 600, 0).n_stream, Settings(600, 600, 0).n_home) == (512, 512)
    assert Settings(1023, 5, 0).n_home == 5
    assert Settings(3, 10, 0).n_home == 3
    assert (Settings(0, 4, 0).n_stream, Settings(0, 4, 0).n_home) == (0, 0)
    assert Settings(1024, 1024, 0).n_stream == 0
    assert Settings(4, 4, 1 << 22).cutoff_sq == 0
    settings = Settings(512, 5, 0)
    assert [settings.home_count(tile) for tile in range(TILES)] == [2, 1, 1, 1]


def test_records_beyond_count_ignored(full_records):
    pairs = match_pairs(full_records, Settings(3, 3, DIST_MASK))
    assert pairs[3] == set()
    assert {s for tile_pairs in pairs.values() for s, *_ in tile_pairs} <= {0, 1, 2}
    with pytest.raises(ValueError):
        match_pairs(full_records[:2], Settings(3, 3, DIST_MASK))


# pass length

def test_ideal_pass_cycles():
    assert ideal_pass_cycles(512, 512, 4) == 16384
    assert ideal_pass_cycles(512, 512, 3) == 171 * 128
    assert ideal_pass_cycles(512, 512, 5) == 103 * 128
    assert ideal_pass_cycles(512, 40, 4) == 1280
    assert ideal_pass_cycles(5, 5, 4) == 4
    assert ideal_pass_cycles(1, 1, 4) == 1
    assert ideal_pass_cycles(0, 0, 4) == 0
    assert ideal_pass_cycles(512, 0, 4) == 0
    assert ideal_pass_cycles(1023, 1023, 4) == 16384


# formats

def test_record_format():
    assert pack_record(1, 0, 0, 0) == 1
    assert pack_record(0, 1, 0, 0) == 1 << 20
    assert pack_record(0, 0, 1, 0) == 1 << 40
    assert pack_record(0, 0, 0, 0xF) == 0xF << 60
    assert pack_record(-1, 0, 0, 0) == FRAME - 1
    rng = random.Random(1)
    for _ in range(1000):
        fields = (rng.randrange(FRAME), rng.randrange(FRAME), rng.randrange(FRAME), rng.randrange(16))
        assert unpack_record(pack_record(*fields)) == fields


def test_position_flits():
    records = [pack_record(k, k, k, k & 0xF) for k in range(5)]
    flits = pack_position_flits(records, 5)
    assert len(flits) == 3
    assert flits[1] == records[2] | records[3] << 64
    assert flits[2] == records[4]
    assert pack_position_flits(records, 0) == []


def test_pair_format():
    assert pack_pair(0, 0, 0, 0, DIST_MASK) == DIST_MASK
    assert pack_pair(0, 0, 0, 0xF, 0) == 0xF << 22
    assert pack_pair(0, 0, 0xF, 0, 0) == 0xF << 26
    assert pack_pair(0, 0x7F, 0, 0, 0) == 0x7F << 30
    assert pack_pair(0x1FF, 0, 0, 0, 0) == 0x1FF << 37
    assert pack_pair(0x1FF, 0x7F, 0xF, 0xF, DIST_MASK) == (1 << 46) - 1
    pair = (300, 100, 9, 4, 123456)
    assert unpack_pair(pack_pair(*pair)) == pair


def test_force_format():
    value = pack_force(-1, 2, -3, 0x7F, 0x1FF)
    assert value >> 112 == 0
    assert unpack_force(value) == (MASK32, 2, MASK32 - 2, 0x7F, 0x1FF)
    assert pack_force(0, 0, 0, 1, 0) == 1 << 96
    assert pack_force(0, 0, 0, 0, 1) == 1 << 103


# accumulation and drain

def test_accumulate_signs_and_wrap():
    forces = {(5, 2): (1, -2, 3), (7, 2): (0x7FFFFFFF, 1, -1), (5, 0): (-1, -1, -1)}
    pairs = {1: {(5, 2, 0, 0, 0), (7, 2, 0, 0, 0)}, 3: {(5, 0, 0, 0, 0)}}
    home, imported = accumulate(pairs, lambda tile, pair: forces[(pair[0], pair[1])])

    assert len(home) == len(imported) == MAX_ATOMS
    assert home[9] == (0x80000000, MASK32, 2, 2)
    assert home[3] == (MASK32, MASK32, MASK32, 1)
    assert imported[5] == (0, 3, (-2) & MASK32, 2)
    assert imported[7] == (0x80000001, MASK32, 1, 1)
    untouched = [k for k in range(MAX_ATOMS) if k not in (9, 3)]
    assert all(home[k] == (0, 0, 0, 0) for k in untouched)


def test_accumulate_count_wraps():
    pairs = {0: [(1, 1, 0, 0, 0)] * 65537}
    home, imported = accumulate(pairs, lambda tile, pair: (3, 0, 0))
    assert home[4] == ((3 * 65537) & MASK32, 0, 0, 1)
    assert imported[1] == ((-3 * 65537) & MASK32, 0, 0, 1)


def test_drain_format():
    home = [(0, 0, 0, 0)] * MAX_ATOMS
    imported = [(0, 0, 0, 0)] * MAX_ATOMS
    home[6] = (1, 2, 3, 4)
    imported[511] = (MASK32, 0, 0x80000000, 0xFFFF)
    flits = drain_flits(home, imported)

    assert len(flits) == 1024
    assert flits[6] == 1 | 2 << 32 | 3 << 64 | 6 << 96 | 4 << 112
    assert flits[1023] == MASK32 | 0x80000000 << 64 | 1023 << 96 | 0xFFFF << 112
    assert flits[512] == 512 << 96
    for number, flit in enumerate(flits):
        assert flit >> 128 == 0
        assert (flit >> 106) & 0x3F == 0
        assert unpack_drain_flit(flit)[0] == number
    with pytest.raises(ValueError):
        drain_flits(home[:511], imported)


def test_step_forces_balance(full_records):
    settings = Settings(MAX_ATOMS, 300, choose_cutoff(full_records[:64], 0.4))
    pairs = match_pairs(full_records, settings)
    home, imported = accumulate(pairs, pair_force)
    total = sum(len(tile_pairs) for tile_pairs in pairs.values())
    assert total > 0

    # Every return adds F on one side and subtracts it on the other.
    for axis in range(3):
        assert (sum(entry[axis] for entry in home) + sum(entry[axis] for entry in imported)) & MASK32 == 0
    assert sum(entry[3] for entry in home) == sum(entry[3] for entry in imported) == total
    assert all(home[k][3] == 0 for k in range(300, MAX_ATOMS))


# workload helpers

def test_workload_records_and_cutoff():
    box = ((0, 0, 0), (FRAME,) * 3)
    records = random_records(9, MAX_ATOMS, box, 1e-4)
    assert records == random_records(9, MAX_ATOMS, box, 1e-4)
    assert len(records) == MAX_ATOMS

    # Density 1e-4 atoms a cell puts 512 atoms in a cube of 172 cells.
    side = round((MAX_ATOMS / 1e-4) ** (1 / 3) * 64)
    for record in records:
        for coord in unpack_record(record)[:3]:
            assert 0 <= coord - (FRAME // 2 - side // 2) < side

    cutoff_sq = choose_cutoff(records, 0.4)
    assert 0.4 <= inside_fraction(records, cutoff_sq) < 0.401
    assert inside_fraction(records, cutoff_sq - 1) < 0.4

    pairs = match_pairs(records, Settings(MAX_ATOMS, MAX_ATOMS, cutoff_sq))
    total = sum(len(tile_pairs) for tile_pairs in pairs.values())
    assert abs(total / (MAX_ATOMS * (MAX_ATOMS - 1) // 2) - 0.4) < 0.01


def test_vectors(tmp_path):
    records = random_records(2, 9, ((0, 0, 0), (FRAME,) * 3), 1e-4)
    settings = Settings(9, 7, DIST_MASK)
    pairs = write_vectors(tmp_path, records, settings)

    assert len((tmp_path / "positions.hex").read_text().split()) == 5
    assert len((tmp_path / "drain.hex").read_text().split()) == 1024
    for tile in range(TILES):
        rows = (tmp_path / f"pairs{tile}.hex").read_text().splitlines()
        assert len(rows) == len(pairs[tile])
        for row in rows:
            pair_text, force_text = row.split()
            pair = unpack_pair(int(pair_text, 16))
            force = unpack_force(int(force_text, 16))
            assert force == (*pair_force(tile, pair), pair[1], pair[0])

    import model
    assert model.match_pairs is match_pairs
    assert model.random_records is random_records

    result = subprocess.run([sys.executable, "-m", "model.pau_model", "--help"],
                            cwd=REPOSITORY, capture_output=True, text=True, check=False)
    assert result.returncode == 0
    assert result.stderr == ""
