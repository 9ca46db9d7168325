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

The routed top above is that of run `signoff-1` (commit `9362390`), with the
tiles in pink and the notch in grey; the routed tile is in
`doc/images/pau_tile.png`. The top has been rebuilt since: its clock now
enters on the south edge and runs through a placed trunk
(`doc/images/pau_top_clock.png`), and its grid is denser, but no later top has
been routed to the end yet. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, the integrator's notes (outline, pins,
clocks, resets, bumps, hand-off views, what is open) in `doc/integration.rst`,
and `doc/index.rst` lists the rest.

The installed command `signoff` judges the design at each level. Only its
`SIGNOFF PASS` counts as signed off. **The design is not signed off**: the tile
passes, the top does not yet.

## Targets and results

Figures at SS 0.63 V 100 C with 5% OCV and 27 ps setup uncertainty, hold also at
FF. Figures that rest on the SRAM macros' typical-only Liberty views (derated
10%) are estimates, and so are the power and IR figures, which count each macro
at the specification's figure. The latest full run is `signoff-2`, one `make
signoff` from a clean checkout of commit `cef0613` (record
`runs/signoff-2.rst`). It rebuilt and signed off the tile, and stopped in the
top's detailed routing when the session's time ran out, so the top's sign-off
figures are still those of `signoff-1` (commit `9362390`, record
`runs/signoff-1.rst`); the top's figures of `signoff-2` before routing are the
flow's own estimates.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (29 checks, 5 not applicable) | signoff-2 tile layout, sign-off at `bb93012` |
| tile setup / hold, func | >= 0 | +16.8 ps SS / +5.0 ps FF | signoff-2, `cef0613` |
| tile static IR drop | 0.8% (tile's share of 3%) | 0.34% VDD, 0.49% VSS, fed every 5.4 um at the top's drops | signoff-2 tile, `bb93012` |
| tile power at SS (estimate) | | 13.27 mW | signoff-2, `cef0613` |
| tile die area | <= 9,500 um2 | 9,494.5 um2 (118.80 x 79.92 um, fixed since RTL freeze) | signoff-2, `cef0613` |
| tile utilization, aspect | 54%, near 3:2 | 60.1% routed; 1.500 | signoff-2, `make check-tile-shape` |
| tile SLVT share | <= 32% of cells | 11.6% | signoff-1, `make check-slvt` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 checks passed; open: ir, slack, clocks, electrical, record | signoff-1, `9362390` |
| top setup / hold, func | >= 0 | -187.8 ps SS / +0.9 ps FF (signed off); +1.8 ps / +1.1 ps at global route (estimate) | signoff-1; signoff-2 route stage |
| top port registers against the mean clock | within 45.5 ps | 745 of 956 outside (signed off); 0 outside, spread 34.9 / 26.4 / 22.3 ps at SS / TT / FF after the tree (estimate) | signoff-1; top-clock-3 = signoff-2 tree |
| top register clock slew at TT | <= 60 ps | 85.5 ps (signed off); 43.9 ps after the tree (estimate) | signoff-1; top-clock-3 |
| top static IR drop | 2.2% (top's share of 3%) | 3.21% VDD, 2.70% VSS (signed off); 1.64% and 1.67% by the own estimate with the new grid | signoff-1; top-ir-1 |
| top power at SS (estimate) | | 95.7 mW | signoff-1 |
| top routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | signoff-1 |
| top cells | <= 86,000 (twice the planned 43,000) | 56,959 after the tree; 59,109 routed in signoff-1 | signoff-2 tree; signoff-1 |
| top SLVT share | <= 32% of cells | 4.8% after the tree | signoff-2 tree |
| flat timing, both modes, four instances | met | func setup -160.3 ps SS, hold -8.9 ps FF; shift met | signoff-1, `make flat-timing` |
| coverage (top bench) | 90% lines and branches | 100% lines, 98.9% branches | signoff-1 |
| mutants | 26 of 30, 14 of 20 | top passes; tile 29 of 30 and 17 of 20, the four survivors shown in the test plan to change no output | top: function group at `027f12e`; tile: `signoff run --only mutants` with the `upper_face` case |
| pass length, 512/512 atoms, LANES = 4 | <= 16,384 cycles | 16,384 (step 16,493) | bench at `027f12e` |
| channels between tiles | <= 12 um | 10.8 um | `make check-floorplan-top` |
| no unknown control output after reset | none | none in 1,027 cycles | signoff-2, `make check-xprop` |

Figures come from the runs in `runs/` (table `runs/runs.csv`, records
`runs/*.rst`).

## Status

RTL freeze was declared at commit `8229c22`. The RTL changed once since, at
`027f12e`, for reasons from the reports of `signoff-1` (the reset to the far
tiles, the pair port's ready path and tile 3's pair output).

Closed: the tile, signed off whole with every check passing on the layout of
`signoff-2`, also against the revised port budgets, the 0.8% IR share and the
9,500 um2 goal. The specification, reference model, RTL and testbench of both
levels, with coverage and mutants passing at both. The top's clock
distribution as planned and reviewed, with every port register inside its
window and every clock pin under the slew limit before routing. The IR trace
and the new grid. `make handoff` with its read-back checks, the integration
notes and the constraint record. `make check-floorplan-top` follows the
chains as they are stitched.

Open, each in `signoff/pending` with its figure and cause: the top's sign-off
on a routed layout of the new clock and grid (setup, clocks, IR, electrical
and the record, still at their `signoff-1` figures), flat timing, and the
slow convergence of the top's detailed routing. Release 1.0 has not been run.
The design is not signed off.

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
| `make top-cts-check` | the top's clock distribution after the tree at SS, TT and FF: port register spread, clock pin slew, tile pins against their target |
| `make top-ir-estimate` | the project's own IR estimate of the placed top from its bump points (a guide for grid changes, not sign-off) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off at each level, the project's own checks and the hand-off views, summarized in `build/signoff/steps/summary.txt` |
| `make handoff` | the views for chip integration in `build/handoff` with `MANIFEST.txt`, built from the final databases (`make handoff-views` when they exist) |

`make test` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the tile through placement with
`signoff run --early` on its placed database, the top's synthesis with
`signoff run --early` on its netlist, `flow/check_floorplan.py`, which holds the
placed tile to the floorplan and scan targets, the four-state reset
simulation, and the failing cases of these checks and of the scan check.
The project's own checks outside CI are `make check-scan`, `check-slvt`,
`check-tile-shape`, `check-floorplan-top`, `flat-timing` and the hand-off
read-back (`handoff-check`, with its failing cases in `handoff-selftest`);
`make signoff` runs them all.
`.ci/run` installs what the suite needs and calls `make test`. Results go to
`build/`, which each run makes afresh.
