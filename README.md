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

The routed top above is that of run `signoff-3` (commit `89590ec`), with
the tiles in pink and the notch in grey; the routed tile is in
`doc/images/pau_tile.png`, the clock trunk in `doc/images/pau_top_clock.png`
and the top's static IR drop in `doc/images/pau_top_ir.png`. The
specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integrator's notes (outline, pins, clocks, resets,
bumps, hand-off views, what is open) in `doc/integration.rst`, and
`doc/index.rst` lists the rest.

The installed command `signoff` judges the design at each level. Only its
`SIGNOFF PASS` counts as signed off. **The design is not signed off**: the tile
passes; the top passes 27 of its checks and fails two, setup at SS by 21.3 ps
on 18 endpoints and the clock slew limit at TT on 9 pins, and flat timing
misses the same setup on the top's own paths.

## Targets and results

Figures at SS 0.63 V 100 C with 5% OCV and 27 ps setup uncertainty, hold also at
FF. Figures that rest on the SRAM macros' typical-only Liberty views (derated
10%) are estimates, and so are the power and IR figures, which count each macro
at the specification's figure. Unless another run is named, every figure is
from `signoff-3`, one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit `89590ec` (record `runs/signoff-3.rst`). The release run
`release-1.0` (commit `e2b0aa5`, `runs/release-1.0.rst`) is the one before it.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (28 checks, 6 not applicable) | signoff-3 |
| tile setup / hold, func | >= 0 | +16.8 ps SS / +5.0 ps FF | signoff-3 |
| tile static IR drop | 0.8% (tile's share of 3%) | 0.34% VDD, 0.49% VSS, fed every 5.4 um at the top's drops | signoff-3 |
| tile power at SS (estimate) | | 13.27 mW | signoff-3 |
| tile die area | <= 9,500 um2 | 9,494.5 um2 (118.80 x 79.92 um, fixed since RTL freeze) | signoff-3 |
| tile utilization, aspect | 54%, near 3:2 | 60.1% routed; 1.500 | signoff-3, `make check-tile-shape` |
| tile SLVT share | <= 32% of cells | 11.6% | signoff-3, `make check-slvt` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, slack and clocks fail (below) | signoff-3 |
| top setup / hold, func | >= 0 | setup -21.3 ps SS on 18 endpoints (ECO delay cells), met at TT and FF; hold +14.4 / +10.0 / +3.1 ps at SS / TT / FF | signoff-3 |
| top port registers against the mean clock | within 45.5 ps | 33.5 / 23.4 / 17.1 ps at SS / TT / FF, none outside | signoff-3 |
| top register clock slew at TT | <= 60 ps | 63.6 ps, 9 pins over behind one leaf buffer (47.5 ps after the clock tree) | signoff-3 |
| top static IR drop (estimate) | 2.2% (top's share of 3%) | 1.61% VDD, 1.69% VSS | signoff-3 |
| top power at SS with its tiles (estimate) | | 96.6 mW | signoff-3 |
| top slew and capacitance | <= 320 ps | none over at any corner, worst 313.6 ps at SS | signoff-3 |
| top routing, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass | signoff-3 |
| top cells | <= 86,000 (twice the planned 43,000) | 58,001 routed | signoff-3 |
| top SLVT share | <= 32% of cells | 4.8% | signoff-3, `make check-slvt` |
| flat timing, both modes, four instances | met | every tile input and output met in both modes (tile 3's inputs +199.0 ps setup at SS); hold +3.1 ps FF; the top's own setup -20.3 ps at SS | signoff-3, `make flat-timing` |
| coverage (top bench) | 90% lines and branches | passes (3 of 3) | signoff-3 |
| mutants | 26 of 30, 14 of 20 | top passes; tile 29 of 30 and 17 of 20, the four survivors shown in the test plan to change no output | signoff-3 |
| pass length, 512/512 atoms, LANES = 4 | <= 16,384 cycles | 16,384 (step 16,493) | signoff-3 bench |
| channels between tiles | <= 12 um | 10.8 um | signoff-3, `make check-floorplan-top` |
| scan chains flushed | every chain | 5 chains (8,845 flops at most) in 53,120 cycles | signoff-3, `make check-scan` |
| no unknown control output after reset | none | none in 1,027 cycles | signoff-3, `make check-xprop` |
| hand-off views | every view of both levels | 18 views with their manifest, read-back checks pass (the manifest names `89590ec-dirty`: `--record` rewrote `runs/signoff.csv` and the placement stage its picture) | signoff-3, `make handoff-views` |

Figures come from the runs in `runs/` (table `runs/runs.csv`, records
`runs/*.rst`).

## Status

RTL freeze was declared at commit `8229c22`. The RTL changed once since, at
`027f12e`, for reasons from the reports of `signoff-1` (the reset to the far
tiles, the pair port's ready path and tile 3's pair output).

Closed: the tile, signed off whole with every check passing in `signoff-3`
(and before it in `release-1.0`), also against the revised port budgets, the
0.8% IR share and the 9,500 um2 goal. The specification, reference model, RTL
and testbench of both levels, with coverage and mutants passing at both. At the
top, in `signoff-3`: hold at every corner, slew and capacitance, the port
registers' clock spread, IR drop, routing, DRC and LVS, and flat timing into
and out of all four tiles (tile 3's inputs, which missed by 47.7 ps in
`release-1.0`, now have 199.0 ps). `make handoff` with its read-back checks,
the integration notes and the constraint record, and the project's own checks
(`check-scan`, `check-slvt`, `check-floorplan-top`, `check-tile-shape`,
`check-xprop`) on the layout of `signoff-3`.

Open, each in `signoff/pending` with its figure and cause:

* `pau_top:slack`: setup at SS misses by 21.3 ps on 18 endpoints, worst
  `pair3_ready` to `g_port[3].u_pair.pair_data[34]` through a 118 ps hold delay
  cell of the ECO, whose setup guard read the slack in the wrong unit and never
  limited the cells. The guard is fixed, and a setup ECO without routing
  (`make top-eco-vt`, 171 cells to a faster threshold voltage) on that layout
  gives +19.4 ps of setup at SS and +3.1 ps of hold at FF in sign-off's slack
  check (that check alone, `runs/signoff-3.rst`); neither has been through a
  whole `make signoff`.
* `pau_top:clocks`: 9 register clock pins at 63.6 ps of slew at TT against 60,
  behind one leaf buffer of bank 3 that stands at the end of its registers'
  row (47.5 ps after the clock tree). Giving that buffer a faster version
  moved the port budgets' reference in a way not yet understood, so that was
  taken out again (`runs/signoff-3.rst`).
* `flat_timing`: the same setup miss, -20.3 ps at SS, on the top's own paths.

`--release` was not run. The design is not signed off.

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
| `make top-cts top-route top-eco top-eco-vt top-final` | the top's clock tree, routing, timing ECO (hold and slew, then a reroute), setup ECO by threshold voltage (no routing), final database and GDS |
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
