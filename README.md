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

The routed top of run `signoff-1` is above, with the tiles in pink and the notch in grey; the
routed tile is in `doc/images/pau_tile.png`. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the
integrator's notes (bumps, port budgets, RTL freeze) in `doc/integration.rst`,
and `doc/index.rst` lists the rest.

## Targets and results

Figures at SS 0.63 V 100 C with 5% OCV and 27 ps setup uncertainty, hold also at
FF. Figures that rest on the SRAM macros' typical-only Liberty views (derated
10%) are estimates, and so are the power and IR figures, which count each macro
at the specification's figure. Unless a row says otherwise, figures come from
`signoff-1`, one `make signoff` from a clean checkout of commit `9362390`
(record `runs/signoff-1.rst`), on the RTL frozen at commit `8229c22`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (28 checks, 6 not applicable) | signoff-1 |
| tile setup / hold, func | >= 0 | +16.8 ps SS / +5.0 ps FF | signoff-1 |
| tile static IR drop | 0.8% (tile's share of 3%) | 0.64%, fed at the top's drop points | signoff-1 |
| tile power at SS (estimate) | | 13.27 mW | signoff-1 |
| tile SLVT share | <= 32% of cells | 11.6% | signoff-1, `make check-slvt` |
| tile utilization, aspect | 54%, near 3:2 | 54.0% placed, 60.0% routed; 1.48 | tile-final-2, `make check-tile-shape` |
| tile die area | <= 9,500 um2 | 9,494 um2 (118.80 x 79.92 um, fixed since RTL freeze) | signoff-1 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; equiv, rtl, routing, drc and lvs pass too but failed on their stale pending rows (now removed); open: ir, slack, clocks, electrical; record failed because the figures moved from those recorded | signoff-1 |
| top static IR drop | 2.2% (top's share of 3%) | 3.21% VDD, 2.70% VSS, fed at 27 bumps a net | signoff-1 |
| top power at SS (estimate) | | 95.7 mW | signoff-1 |
| top setup, func | >= 0 | -187.8 ps SS (124 endpoints, port inputs) | signoff-1 |
| top hold | >= 0 | +0.9 ps (both modes, FF) | signoff-1 |
| top routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | signoff-1 |
| top cells | <= 86,000 (twice the planned 43,000) | 42,641 logic cells at synthesis (top-synth-2), 59,109 cells routed | signoff-1 |
| top SLVT share | <= 32% of cells | 4.6% | signoff-1 |
| flat timing, both modes, four instances | met | func setup -160.3 ps SS, hold -8.9 ps FF; shift met (+0.9 ps FF) | signoff-1, `make flat-timing` |
| tile port budgets | revised once | 440 ps everywhere, then 600 / 540 / 520 ps in, 500 ps out | `doc/integration.rst` |
| coverage (top bench) | 90% lines and branches | 100% lines, 98.9% branches | signoff-1 |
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

`make signoff` has run end to end from a clean checkout (`signoff-1`, commit
`9362390`, three hours): both levels to GDS, `signoff` at each level, flat
timing and the project's own checks. Its step summary is
`runs/signoff-1/steps.txt`.

Closed: the tile, signed off whole with every check passing, also against the
revised port budgets. The specification, reference model, RTL and testbench of
both levels, with coverage and mutants passing at both. The top's equivalence,
RTL check, routing, DRC and LVS, and its hold in both modes. Flat timing in
both modes, and the one revision of the tile's port budgets.

Open, each in `signoff/pending` with its figure and cause: the top's setup at
its port inputs, its clock skew at the port registers and clock slew, its IR
drop (3.21% against 2.2%), one slew pin, the record of its sign-off figures,
flat timing (setup into tiles 2 and 3, FF hold), and the scan part of
`make check-floorplan-top`, which lags the flow's chain order. The design is
not signed off.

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
