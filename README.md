# Balchik-PAU

Balchik-PAU is the midpoint-method pair assignment unit of a molecular-dynamics
node ASIC. It loads up to 512 atom positions a time step, finds the atom pairs
that its node owns under the midpoint method, hands them to four force
pipelines and sums the forces that come back, for the home atoms and, negated,
for the imported atoms. At the end of the step it drains all 1,024 force sums in
atom order. It is built in ASAP7 at 1.1 GHz as one top level, `pau_top`, around
four placements of one hardened match tile, `pau_tile`, with 26 SRAM macros, on
an L-shaped outline around the node's link-interface block.

![pau_top routed](doc/images/pau_top.png)

The routed top is above, with the tiles in pink and the notch in grey; the
routed tile is in `doc/images/pau_tile.png`. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the
integrator's notes (bumps, port budgets, RTL freeze) in `doc/integration.rst`,
and `doc/index.rst` lists the rest.

## Targets and results

Figures at SS 0.63 V 100 C with 5% OCV and 27 ps setup uncertainty, hold also at
FF. Figures that rest on the SRAM macros' typical-only Liberty views (derated
10%) are estimates, and so are the power and IR figures, which count each macro
at the specification's figure. Tile figures come from `tile-final-2`, signed off
again against the revised port budgets; top figures from `top-route-1`, the
first routed top, and its sign-off run. Both runs are on the RTL frozen at
commit `8229c22`; the flow and configuration behind them are those of commit
`fbe4b74`, except where `runs/top-route-1.rst` says that a change was made for
the next run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (28 checks, 6 not applicable), with the revised budgets | `signoff run signoff/pau_tile.toml`, tile-final-2 |
| tile setup / hold, func | >= 0 | +25.1 ps SS / +7.3 ps FF | tile-final-2 |
| tile static IR drop | 1.0% (tile's share of 3%) | 0.82% (VDD), fed at the top's drop points | tile-final-2 |
| tile power at SS (estimate) | | 13.29 mW, 6.2 mW of it the macros' specified figures | tile-final-2 |
| tile SLVT share | <= 32% of cells | 11.7% | tile-final-2, `make check-slvt` |
| tile utilization, aspect | 54%, near 3:2 | 54.0% placed, 60.0% routed; 1.48 | tile-final-2, `make check-tile-shape` |
| top sign-off | SIGNOFF PASS | second whole run: 20 checks pass, 9 open on listed misses (equiv, rtl, routing, ir, drc, lvs, slack, clocks, electrical); its one failure, record, was a stale pending row (the figures were recorded), so the verdict with the list as it now stands is OPEN | `signoff run signoff/pau_top.toml --record`, top-route-1 |
| top static IR drop | 2.0% (top's share of 3%) | 2.53% VDD, 2.75% VSS, fed at 27 bumps a net | top-route-1, sign-off |
| top power at SS (estimate) | | 95.7 mW, four tiles at 13.29 mW each | top-route-1, sign-off |
| top setup, func | >= 0 | -88.5 ps SS (23 endpoints, position inputs) | top-route-1, sign-off |
| top hold | >= 0 | func -0.8 ps FF (3 endpoints); shift -80.8 ps SS (reset pin) | top-route-1, sign-off |
| top routing | clean | 0 global overflow; 1 router violation (M4 spacing at a halo macro), none in the second run's routing (top-route-2) | top-route-1, top-route-2 |
| top cells (own logic) | 15,000 planned | 42,641 logic cells at synthesis, 58,012 cells routed | top-synth-2, top-route-1 |
| top SLVT share | <= 32% of cells | 4.6% | top-route-1 |
| flat timing, both modes, four instances | met | func setup -35.8 ps SS, hold -14.9 ps SS and -11.7 ps FF; shift hold -89.8 ps SS | `make flat-timing`, top-route-1 |
| tile port budgets | revised once | 440 ps everywhere, then 600 / 540 / 520 ps in, 500 ps out | `doc/integration.rst` |
| coverage (top bench) | 90% lines and branches | 100% lines, 98.9% branches | sign-off of top-route-1 |
| mutants | 26 of 30, 14 of 20 | top 28 of 30 and 20 of 20; tile 29 of 30 and 17 of 20 | sign-off runs |
| pass length, 512/512 atoms, LANES = 4 | <= 16,384 cycles | 16,384 (step 16,492) | workload run of the bench |
| channels between tiles | <= 12 um | 10.8 um | `make check-floorplan-top` |
| no unknown control output after reset | none | none in 1,027 cycles | `make check-xprop` |

Figures come from the runs in `runs/` (table `runs/runs.csv`, records
`runs/*.rst`).

## Status

RTL freeze is declared at commit `8229c22` (`doc/integration.rst`); from now on
an RTL change needs a reason from a report, a review or a failing test, and CI
runs coverage at both levels.

Closed: the tile, signed off whole with every check passing, also against the
revised port budgets. The specification, reference model, RTL and testbench of
both levels, with coverage and mutants passing at both. The top through every
stage to a routed database and a GDS with the tiles merged (top-route-1), and
its first whole sign-off run. Flat timing across both levels in both modes, on
the routed top, and the one revision of the tile's port budgets.

Open, each in `signoff/pending` with its figure and cause: the top's setup on
ten position inputs after the ECO's delay cells, the reset pin's hold in the
shift mode, 20 slew violations, the top's clock skew at its port registers and
clock slew behind the force ports' clock gates, its IR drop (2.75% against
2.0%), DRC, routing and LVS shapes lost with the router's patches, the grid's
M5-to-M8 via stacks, the router violation at the halo macros, the tile scan
inputs that the top's chains rewire (equivalence and RTL check), and flat
timing. Several fixes are in the flow but have not
run yet (`runs/top-route-1.rst`). `make signoff` has not yet run from a clean checkout: it takes
about four hours (the tile and the top to GDS, then both sign-off runs). The
design is not signed off.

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
| `make top-cts top-route top-eco top-final` | the top's clock tree, routing, timing ECO, final database and GDS |
| `signoff run signoff/pau_tile.toml`, `signoff/pau_top.toml` | a level's whole sign-off |
| `make signoff` | both levels from a clean checkout to GDS, sign-off at each level and the project's own checks, summarized in `build/signoff/steps/summary.txt` |

`make test` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the tile through placement with
`signoff run --early` on its placed database, the top's synthesis with
`signoff run --early` on its netlist, `flow/check_floorplan.py`, which holds the
placed tile to the floorplan and scan targets, the four-state reset
simulation, and the failing cases of these checks and of the scan check.
The project's own checks outside CI are `make check-scan`, `check-slvt`,
`check-tile-shape`, `check-floorplan-top` and `flat-timing`; `make signoff` runs
them all. Neither level's SDC limits clock-path slew, so there is no clock-slew
check of the project's own.
`.ci/run` installs what the suite needs and calls `make test`. Results go to
`build/`, which each run makes afresh.
