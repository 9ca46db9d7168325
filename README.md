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
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (27 checks, 6 not applicable) | `signoff run signoff/pau_tile.toml`, tile-final-2 |
| tile setup / hold, func | >= 0 | +25.1 ps SS / +7.3 ps FF | tile-final-2 |
| tile setup / hold, shift | >= 0 | +5,142 ps SS / +7.3 ps FF | tile-final-2 |
| tile static IR drop | 1.0% (tile's share of 3%) | 0.82% (VDD), fed at the top's drop points | tile-final-2 |
| tile power at SS (estimate) | | 13.29 mW, 6.2 mW of it the macros' specified figures | tile-final-2 |
| tile SLVT share | <= 32% of cells | 11.7% | tile-final-2, `make check-slvt` |
| tile utilization, aspect | 54%, near 3:2 | 54.0% placed, 60.0% routed; 1.48 | tile-final-2, `make check-tile-shape` |
| tile cells | 24,000 planned | 21,865 synthesized, 25,870 routed | tile-final-2 |
| coverage (top bench) | 90% lines and branches | 100% lines, 98.9% branches | `signoff run signoff/pau_top.toml --only coverage` |
| mutants | 26 of 30, 14 of 20 | top 28 of 30 and 20 of 20; tile 29 of 30 and 17 of 20 | CI runs |
| pass length, 512/512 atoms, LANES = 4 | <= 16,384 cycles | 16,384 (step 16,492) | workload run of the bench |
| top placed setup | within 5% (-45 ps) | -6.8 ps, TNS -6.8 ps, hold +12.0 ps | top-place-9 |
| top cells (own logic) | 15,000 planned | 42,641 logic cells (45,423 with buffers and ties) | top-synth-2 |
| top SLVT share | <= 32% of cells | 5.5% at placement | `make check-slvt` |
| channels between tiles | <= 12 um | 10.8 um | `make check-floorplan-top` |
| scan chains shift | every chain | tile 4 chains, top 5 chains through all tiles (placed) | `make check-scan` |
| no unknown control output after reset | none | none in 1,027 cycles | `make check-xprop` |
| top clock tree | setup and hold met | setup -23.8 ps, hold -169.6 ps SS, -144.1 ps FF | top-cts-0 |
| top routing, IR, DRC, LVS, sign-off | met | not reached: global route overflows | top-route-0 |
| flat timing, both modes, four instances | met | fails on the placed top of top-place-8 (setup -73.5 ps, hold -13.7 ps, inside the top); boundaries positive | `make flat-timing` |

Figures come from the runs in `runs/` (table `runs/runs.csv`, records
`runs/*.rst`) on the commit that states them in `runs/`; the tile's on the RTL as committed now.

## Status

Closed: the tile, signed off on its own with every check passing (tile-final-2).
The specification, reference model, RTL and testbench of both levels, with
coverage and mutants passing at the top; both levels' constraints; the top
through placement on the designed floorplan with its early checks; the scan
shift simulation (routed tile, placed top) and the four-state reset simulation.

Open, each in `signoff/pending` with its figure: the top's clock tree (hold not
repaired), routing and GDS, and with them every layout and timing check at the
top; flat timing across both levels, which fails on the placed top inside the
top's own logic; the one revision of the tile's port budgets, which follows the
first routed flat timing; gate-level simulation, equivalence and crossings at
the top. The design is not signed off.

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
| `make top-cts top-route top-final` | the top's clock tree, routing and GDS (routing does not converge yet) |
| `signoff run signoff/pau_tile.toml` | the tile's whole sign-off |

`make test` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` at both levels, the tile through placement with
`signoff run --early` on its placed database, the top's synthesis with
`signoff run --early` on its netlist, `flow/check_floorplan.py`, which holds the
placed tile to the floorplan and scan targets, the four-state reset
simulation, and the failing cases of these checks and of the scan check.
The project's own checks outside CI are `make check-scan`, `check-slvt`,
`check-tile-shape`, `check-floorplan-top` and `flat-timing`.
`.ci/run` installs what the suite needs and calls `make test`. Results go to
`build/`, which each run makes afresh.
