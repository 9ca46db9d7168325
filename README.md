# Balchik-PAU

Balchik-PAU is the midpoint-method pair assignment unit of a molecular-dynamics
node ASIC. It loads up to 512 atom positions a time step, finds the atom pairs
that its node owns under the midpoint method, hands them to four force
pipelines and sums the forces that come back, for the home atoms and, negated,
for the imported atoms. At the end of the step it drains all 1,024 force sums in
atom order. It is built in ASAP7 at 1.1 GHz as one top level, `pau_top`, around
four placements of one hardened match tile, `pau_tile`, with 26 SRAM macros, on
an L-shaped outline around the node's link-interface block.

![pau_top placed](doc/images/pau_top_place.png)

The routed tile is in `doc/images/pau_tile.png`. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and
`doc/index.rst` lists the rest.

## Targets and results

Figures at SS 0.63 V 100 C with 5% OCV and 27 ps setup uncertainty, hold also at
FF. Figures that rest on the SRAM macros' typical-only Liberty views (derated
10%) are estimates. Top figures are at placement, with ideal clocks, the placer's wire estimate and the tile's views, so they are estimates too.

| target | specification | measured | run |
| --- | --- | --- | --- |
| tile function, bench and mutants | pass | PASS: 12 runs, mutants 29 of 30 and 17 of 20 | `signoff run signoff/pau_tile.toml` (tile-final-1) |
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (28 checks) | tile-final-1 |
| tile setup / hold, func | >= 0 | +22.5 ps SS / +6.8 ps FF | tile-final-1 |
| tile setup / hold, shift | >= 0 | +5,239 ps SS / +6.8 ps FF | tile-final-1 |
| tile static IR drop | 1.0% (tile's share of 3%) | 0.96% VDD, 0.56% VSS | tile-final-1 |
| tile SLVT share | <= 32% of cells | 13.3% at placement | tile-place-2 |
| tile utilization, aspect | 54%, near 3:2 | 53.8% placed, 60.2% routed; 1.48 | tile-place-2, tile-final-1 |
| tile cells | 24,000 planned | 22,511 synthesized, 26,797 routed | tile-place-2, tile-final-1 |
| top function, bench and mutants | pass | PASS: 12 runs, mutants 28 of 30 and 20 of 20 | `signoff run signoff/pau_top.toml --only lock,design,bench,mutants` |
| pass length, 512/512 atoms, LANES = 4 | <= 16,384 cycles | 16,384 (step 16,491) | workload run of the bench |
| top placed setup | within 5% (-45 ps) | -1.0 ps, TNS -1.0 ps, hold +11.9 ps | top-place-6 |
| top cells (own logic) | 15,000 planned | 42,641 logic cells (45,423 with buffers and ties) | top-synth-2 |
| top SLVT share | <= 32% of cells | 7.8% at placement | top-place-6 |
| channels between tiles | <= 12 um | 10.8 um | top-place-4 |
| top routed timing, IR, DRC, LVS; flat timing | met | not run yet | |

Figures come from the runs in `runs/` (table `runs/runs.csv`, records
`runs/*.rst`) on commit 8709c0a (top) and 0aefbb3 (tile RTL, unchanged since).

## Status

Closed: the tile, signed off on its own with every check passing. The
specification, reference model, RTL and testbench of both levels; the top's
function checks; both levels' constraints; the top through placement on the
designed floorplan with its early checks.

Open (each in `signoff/pending` where sign-off has judged it): the top's clock
tree, routing and GDS, and with them every layout and timing check at the top;
flat timing across both levels in both modes; the one revision of the tile's
port budgets, which follows the first routed flat timing; coverage, gate-level
simulation, equivalence and crossings at the top; the scan shift simulation and
the four-state reset simulation. The design is not signed off.

## Build and test

The project needs the tools of this machine's image: `signoff` (the sign-off
command, which judges every level), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, Verilator, KLayout and
Python 3 with pytest. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
| --- | --- |
| `make test` | the test suite that CI runs (below) |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of a level |
| `make tile-final tile-views` | the tile's clock tree, routing, GDS, LEF and Liberty at SS, TT and FF |
| `signoff run signoff/pau_tile.toml` | the tile's whole sign-off |

`make test` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` at both levels, the tile through placement with
`signoff run --early` on its placed database, the top's synthesis with
`signoff run --early` on its netlist, and `flow/check_floorplan.py`, which
holds the placed tile to the floorplan and scan targets, with its failing case.
`.ci/run` installs what the suite needs and calls `make test`. Results go to
`build/`, which each run makes afresh.
