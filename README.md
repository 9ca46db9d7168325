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

The routed top above is that of run `signoff-4` (commit `0359e06`), with
the tiles in pink and the notch in grey; the routed tile is in
`doc/images/pau_tile.png`, the clock trunk of `signoff-4` in
`doc/images/pau_top_clock.png` and the top's static IR drop (from
`signoff-3`) in `doc/images/pau_top_ir.png`. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the
integrator's notes (outline, pins, clocks, resets, bumps, hand-off views,
what is open) in `doc/integration.rst`, and `doc/index.rst` lists the rest.

The installed command `signoff` judges the design at each level. Only its
`SIGNOFF PASS` counts as signed off. **The design is not signed off**: the tile
passes (also with `--release`); the top passes 26 of its checks and fails
three: hold at FF by 12.2 ps on one endpoint, and the power grid and IR checks
on the clock buffers' supply pins, which the database left on no net (fixed in
the flow after the run, not yet through a clean run). Flat timing misses the
same hold endpoint.

## Targets and results

Figures at SS 0.63 V 100 C with 5% OCV and 27 ps setup uncertainty, hold also at
FF. Figures that rest on the SRAM macros' typical-only Liberty views (derated
10%) are estimates, and so are the power and IR figures, which count each macro
at the specification's figure. Unless another run is named, every figure is
from `signoff-4`, one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit `0359e06` (record `runs/signoff-4.rst`). The runs before it
are `signoff-3` (commit `89590ec`, `runs/signoff-3.rst`) and the release run
`release-1.0` (commit `e2b0aa5`, `runs/release-1.0.rst`).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (28 checks, 6 not applicable); with `--release` SIGNOFF PASS (29 checks) | signoff-4 |
| tile setup / hold, func | >= 0 | +16.8 ps SS / +5.0 ps FF | signoff-4 |
| tile static IR drop | 0.8% (tile's share of 3%) | 0.34% VDD, 0.49% VSS, fed every 5.4 um at the top's drops | signoff-4 |
| tile power at SS (estimate) | | 13.27 mW | signoff-4 |
| tile die area | <= 9,500 um2 | 9,494.5 um2 (118.80 x 79.92 um, fixed since RTL freeze) | signoff-4 |
| tile utilization, aspect | 54%, near 3:2 | 60.1% routed; 1.500 | signoff-4, `make check-tile-shape` |
| tile SLVT share | <= 32% of cells | 11.6% | signoff-4, `make check-slvt` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; slack (hold at FF), grid and ir fail (below) | signoff-4 |
| top setup / hold, func | >= 0 | setup +10.1 / +135.2 / +199.0 ps at SS / TT / FF; hold +14.9 / +11.9 ps at SS / TT, -12.2 ps at FF on 1 endpoint | signoff-4 |
| top port registers against the mean clock | within 45.5 ps | 36.6 / 28.2 / 24.3 ps at SS / TT / FF, none outside | signoff-4 |
| top register clock slew at TT | <= 60 ps | 43.8 ps, none over | signoff-4 |
| top power grid | every supply pin on its net | 3,596 pins of the 1,798 clock buffers on no net (fixed in `9444757`) | signoff-4 |
| top static IR drop (estimate) | 2.2% (top's share of 3%) | not measured in signoff-4 (the check stopped on the unconnected clock buffers); 1.61% VDD, 1.69% VSS | signoff-3, `89590ec` |
| top power at SS with its tiles (estimate) | | 96.7 mW | signoff-4 |
| top slew and capacitance | <= 320 ps | none over at any corner, worst 307.4 ps at SS | signoff-4 |
| top routing, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass | signoff-4 |
| top cells | <= 86,000 (twice the planned 43,000) | 58,683 routed | signoff-4 |
| top SLVT share | <= 32% of cells | 4.8% | signoff-4, `make check-slvt` |
| flat timing, both modes, four instances | met | every tile input and output met in both modes and corners; the top's own setup +13.1 ps at SS; hold -12.2 ps at FF on the top's own endpoint | signoff-4, `make flat-timing` |
| coverage (top bench) | 90% lines and branches | passes (3 of 3) | signoff-4 |
| mutants | 26 of 30, 14 of 20 | top passes; tile 29 of 30 and 17 of 20, the four survivors shown in the test plan to change no output | signoff-4 |
| pass length, 512/512 atoms, LANES = 4 | <= 16,384 cycles | 16,384 (step 16,493) | signoff-4 bench |
| channels between tiles | <= 12 um | 10.8 um | signoff-4, `make check-floorplan-top` |
| scan chains flushed | every chain | 5 chains (8,845 flops at most) in 53,120 cycles | signoff-4, `make check-scan` |
| no unknown control output after reset | none | none in 1,027 cycles | signoff-4, `make check-xprop` |
| hand-off views | every view of both levels | 18 views with their manifest, read-back checks pass (the manifest names `0359e06-dirty`: the placement stage rewrote its picture in that commit's flow) | signoff-4, `make handoff-views` |

Figures come from the runs in `runs/` (table `runs/runs.csv`, records
`runs/*.rst`).

## Status

RTL freeze was declared at commit `8229c22`. The RTL changed once since, at
`027f12e`, for reasons from the reports of `signoff-1` (the reset to the far
tiles, the pair port's ready path and tile 3's pair output).

Closed: the tile, signed off whole with every check passing in `signoff-4`
(and with `--release`), in `signoff-3` and in `release-1.0`, also against the
revised port budgets, the 0.8% IR share and the 9,500 um2 goal. The
specification, reference model, RTL and testbench of both levels, with
coverage and mutants passing at both. At the top, in `signoff-4`: setup at
every corner (`signoff-3` missed by 21.3 ps at SS), the clock slew limit
(`signoff-3`: 63.6 ps on 9 pins), hold at SS and TT, slew and capacitance,
the port registers' clock spread, routing, DRC and LVS, and flat timing into
and out of all four tiles with the top's own setup. `make handoff` with its
read-back checks, the integration notes and the constraint record, and the
project's own checks (`check-scan`, `check-slvt`, `check-floorplan-top`,
`check-tile-shape`, `check-xprop`) on the layout of `signoff-4`.

Open in `signoff-4`, each with its figure and cause below. Their rows are out of
`signoff/pending` from commit `9cafc78` on, since a row with nothing failing
under it fails sign-off and the clean `make signoff` of that commit is to close
them; until its record lands, they stand as open here:

* `pau_top:slack`: hold at FF misses by 12.2 ps on one scan input,
  `u_import.g_bank[0].u_bank.rd_fy[0]/SI`. The ECO's reroute shortened the
  wire behind a hold cell of the routing stage and took the endpoint from
  +19.7 to -12.2 ps; its capture clock, behind bank 0's read gate, comes
  113 ps after its launch at FF. A hold ECO after the setup ECO (`make
  top-eco-hold`, now in the default chain) on this run's database gave 9
  delay cells, routed clean, and sign-off's slack check alone then met setup
  (+11.3 ps at SS) and hold (+5.8 ps at FF) (`runs/signoff-4.rst`); only a
  clean run closes the row.
* `pau_top:grid` and `pau_top:ir`: the clock tree stage marked its buffers
  do-not-touch (to keep timing repair off the trunk) before `global_connect`,
  which skips such cells, so 3,596 supply pins stayed on no net and the IR
  check could not count their current. Fixed in `9444757`; only a clean run
  closes the rows.
* `flat_timing`: the same hold miss, -12.2 ps at FF, on the top's own paths.

`--release` was run at the tile only (SIGNOFF PASS); the top did not pass.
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
| `make top-cts top-route top-eco top-eco-vt top-eco-hold top-final` | the top's clock tree, routing, timing ECO (hold and slew, then a reroute), setup ECO by threshold voltage (no routing), hold ECO with incremental routing (`make top-eco-hold`), final database and GDS |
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
