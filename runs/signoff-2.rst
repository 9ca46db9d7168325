signoff-2: make signoff from a clean checkout, stopped in the top's routing
===========================================================================

``make signoff`` ran from a clean clone of commit ``cef0613`` with an empty
build folder, from 16:51 on this machine, two steps at a time. It carried the
top's new clock distribution (``top-clock-3``), the new grid (``top-ir-1``),
the RTL of ``027f12e`` (reset copies by the tiles, the pair port's ready
select, one register each way on the pair routes of tiles 1 to 3) and the
fixed tile outline. The session's landing time came while the top was still in
detailed routing, so the top's ECO, final database, sign-off, flat timing,
scan check and hand-off views did not run. What did run is recorded here; the
step summary so far is ``signoff-2/steps.txt``.

Tile
----

The tile rebuilt to the same layout as ``signoff-1`` (setup +16.8 ps at SS,
hold +5.0 ps at FF, 25,957 cells, 4,384.4 um2), and ``check-tile-shape`` and
``check-xprop`` passed. Its sign-off in the run failed only in ``ir``::

    ERROR ir           0 of 2 items passed, 719 s
            error drop/VDD: power.sources: ['M5', 2.7, 79.11] lies on no wire of VDD
            error drop/VSS: power.sources: ['M5', 5.4, 0.81] lies on no wire of VSS
    SIGNOFF FAIL pau_tile (not signed off): 28 passed; failed: ir

The new grid's top M8 stripes at the tile's top and bottom edges have their
centres just beyond the ends of the tile's M5 straps (1.071 to 78.849 um), and
``flow/scripts/tile_sources.py`` listed them. The generator now leaves such
points out (commit ``bb93012``), and the whole tile sign-off was run again at
that commit on the tile layout of this run
(``signoff run signoff/pau_tile.toml --out``, from a worktree whose build
folder was this run's)::

    PASS  ir           2 of 2 items passed, 730 s
    SIGNOFF PASS pau_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The static drop is 0.34% on VDD and 0.49% on VSS against the tile's 0.8%,
fed at 308 and 294 points every 5.4 um (0.64% in ``signoff-1`` with drops
every 10.8 um). The goal of at most 9,500 um2 passed (9,494.5 um2). The verdict
list is ``signoff-2/pau_tile_signoff.txt``.

Top
---

The top's stages up to the clock tree came out exactly as ``top-clock-3``
(same cells, same slack), since the flow repeats given its inputs:

==========================  ==========================================
stage                       figures
==========================  ==========================================
place                       setup -0.9 ps, hold +10.9 ps (ideal
                            clocks), 1,025 port registers at their
                            pins, the farthest 3.7 um away
clock tree                  setup +0.3 ps SS, hold -25.8 ps FF; port
                            spread 34.9 / 26.4 / 22.3 ps at SS / TT /
                            FF, no clock pin over 60 ps (worst 43.9 ps
                            at TT), tile pins +1 to +6 ps; 56,959 cells
global route                no overflow (11.2% of the resources used);
                            before repair -39.3 ps SS, hold -36.1 ps
                            FF; after repair +1.8 ps SS, +1.1 ps FF
detailed route              20,969 violations after the first pass,
                            3,322 and 2,367 after the next two, then
                            about 150 for ten passes (146 at 19:19)
==========================  ==========================================

The figures before detailed routing are the flow's own estimates. Detailed
routing converged slower than in ``signoff-1`` (56 violations after its
fourth pass, none after its eighth), and used 28 GB at its peak against 15 GB.
The same was seen on an earlier routing of the first clock build
(``top-clock-1``, 199 then 111 violations after eleven passes), which was
stopped. The new trunk nets carry a double width and spacing rule on every
layer, and the trunk, tap and delay buffers stand where the script placed
them; which of them the remaining violations sit at was not read, because the
router writes its report only at the end.

Not run
-------

The top's ECO, final database and GDS, its sign-off, flat timing,
``check-slvt``, ``check-floorplan-top``, ``check-scan`` and the hand-off views.
Each open item of the top therefore keeps its ``signoff-1`` figure in
``signoff/pending``, with the estimates of this run beside it.
