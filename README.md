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

The routed top above is that of run `release-1.0` (commit `ec61a06`), with
the tiles in pink and the notch in grey; the routed tile is in
`doc/images/pau_tile.png`, the clock trunk in `doc/images/pau_top_clock.png`
and the top's static IR drop in `doc/images/pau_top_ir.png`. The
specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integrator's notes (outline, pins, clocks, resets,
bumps, hand-off views, what is open) in `doc/integration.rst`, and
`doc/index.rst` lists the rest.

The installed command `signoff` judges the design at each level. Only its
`SIGNOFF PASS` counts as signed off. **The design is not signed off**: the tile
passes, and the top misses hold by up to 15.4 ps on its own paths and the slew
limit on 8 pins, and flat timing misses setup into tile 3.

## Targets and results

Figures at SS 0.63 V 100 C with 5% OCV and 27 ps setup uncertainty, hold also at
FF. Figures that rest on the SRAM macros' typical-only Liberty views (derated
10%) are estimates, and so are the power and IR figures, which count each macro
at the specification's figure. Unless another run is named, every figure is
from `release-1.0`, one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout (commit `e2b0aa5`, fast-forwarded to `ec61a06` for the top's
sign-off, a change of the pending list only; record `runs/release-1.0.rst`).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (28 checks, 6 not applicable) | release-1.0 |
| tile setup / hold, func | >= 0 | +16.8 ps SS / +5.0 ps FF | release-1.0 |
| tile static IR drop | 0.8% (tile's share of 3%) | 0.34% VDD, 0.49% VSS, fed every 5.4 um at the top's drops | release-1.0 |
| tile power at SS (estimate) | | 13.27 mW | release-1.0 |
| tile die area | <= 9,500 um2 | 9,494.5 um2 (118.80 x 79.92 um, fixed since RTL freeze) | release-1.0 |
| tile utilization, aspect | 54%, near 3:2 | 60.1% routed; 1.500 | release-1.0, `make check-tile-shape` |
| tile SLVT share | <= 32% of cells | 11.6% | release-1.0, `make check-slvt` |
| top sign-off | SIGNOFF PASS | every check passes but slack and electrical, both open (pending): 18 checks passed in the run, and the 8 it had not finished when it was stopped at the landing time (ir, drc, clocks, the constraint checks, power, macros) passed on its databases afterwards | release-1.0 |
| top setup / hold, func | >= 0 | setup met at every corner; hold -15.4 ps SS (2 endpoints), -9.1 ps TT (1), -10.6 ps FF (29) | release-1.0 |
| top port registers against the mean clock | within 45.5 ps | 30.7 / 21.9 / 20.1 ps at SS / TT / FF, none outside | release-1.0 |
| top register clock slew at TT | <= 60 ps | 49.3 ps | release-1.0 |
| top static IR drop (estimate) | 2.2% (top's share of 3%) | 1.61% VDD, 1.69% VSS | release-1.0 |
| top power at SS with its tiles (estimate) | | 96.7 mW | release-1.0 |
| top slew | <= 320 ps | 8 pins over at SS (372.4 ps), 3 at TT, 8 at FF | release-1.0 |
| top routing, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass | release-1.0 |
| top cells | <= 86,000 (twice the planned 43,000) | 57,716 routed | release-1.0 |
| top SLVT share | <= 32% of cells | 4.9% | release-1.0, `make check-slvt` |
| flat timing, both modes, four instances | met | func setup -47.7 ps SS into tile 3, hold -15.4 ps SS and -10.6 ps FF (top's own paths); shift setup met | release-1.0, `make flat-timing` |
| coverage (top bench) | 90% lines and branches | passes (3 of 3) | release-1.0 |
| mutants | 26 of 30, 14 of 20 | top passes; tile 29 of 30 and 17 of 20, the four survivors shown in the test plan to change no output | release-1.0 |
| pass length, 512/512 atoms, LANES = 4 | <= 16,384 cycles | 16,384 (step 16,493) | release-1.0 bench |
| channels between tiles | <= 12 um | 10.8 um | release-1.0, `make check-floorplan-top` |
| scan chains flushed | every chain | 5 chains (8,845 flops at most) in 53,120 cycles | release-1.0, `make check-scan` |
| no unknown control output after reset | none | none in 1,027 cycles | release-1.0, `make check-xprop` |
| hand-off views | every view of both levels | 18 views with their manifest, read-back checks pass | release-1.0, `make handoff-views` |

Figures come from the runs in `runs/` (table `runs/runs.csv`, records
`runs/*.rst`).

## Status

RTL freeze was declared at commit `8229c22`. The RTL changed once since, at
`027f12e`, for reasons from the reports of `signoff-1` (the reset to the far
tiles, the pair port's ready path and tile 3's pair output).

Closed: the tile, signed off whole with every check passing in `release-1.0`,
also against the revised port budgets, the 0.8% IR share and the 9,500 um2
goal. The specification, reference model, RTL and testbench of both levels,
with coverage and mutants passing at both. The top's clock distribution and
its grid, which pass the sign-off's clock and IR checks on a routed top
(`top-route-2`). The top's detailed routing, which now converges in five
passes (`runs/top-route-2.rst`). `make handoff` with its read-back checks, the
integration notes and the constraint record, and the project's own checks
(`check-scan`, `check-slvt`, `check-floorplan-top`, `check-tile-shape`,
`check-xprop`) on the layout of `release-1.0`.

Open in `release-1.0`: the top's hold on its own bank paths after the ECO's
reroute (-15.4 ps at SS), 8 slew pins on tile 3's broadcast wires, and flat
timing into tile 3; every other check of the top passed, the last eight on
its databases after the landing. Commit `89590ec` changes the flow for these
three (clock gates, the broadcast's per-tile stage, the ECO's hold margin,
`runs/top-clock-4.rst`) and takes their rows off `signoff/pending`; its own
`make signoff` is the run that judges it. `--release` was not run. The design
is not signed off.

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
| `make signoff` (`SIGNOFF_FLAGS=--record` to record) | both levels from a clean checkout to GDS, sign-off at each level, the project's own checks and the hand-off views, summarized in `build/signoff/steps/summary.txt` |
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
