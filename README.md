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

The routed top above is that of the release run `release-1.3` (commit
`0be6323`), with the tiles in pink and the notch in grey; the routed tile is
in `doc/images/pau_tile.png` and the top's static IR drop on VSS in
`doc/images/pau_top_ir.png`, both from the same run, and the clock trunk in
`doc/images/pau_top_clock.png`, from `release-1.2`, whose trunk release 1.3
keeps. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the
integrator's notes (outline, pins, clocks, resets, bumps, hand-off views,
what is thin) in `doc/integration.rst`, and `doc/index.rst` lists the rest.

The installed command `signoff` judges the design at each level. Only its
`SIGNOFF PASS` counts as signed off. In `release-1.3`, one `make signoff`
from a clean checkout of commit `0be6323`, with the start (release 1.2's
layout, rebuilt from its commit) built first and held to release 1.2's
checksums, both levels gave **SIGNOFF PASS** with `frozen`, `equiv` and `rtl`
judged: the tile with 29 checks and the top with 30, and again with
`--release` on the same build (tile 30 checks, top 31 checks). Flat timing met
setup and hold in both modes at SS and FF for all four tile instances, every
own check passed, and `make` ended without an error.

## Release 1.3

Release 1.3 adds the four read-only pair counters PAIRS0 to PAIRS3 at
0x0050 to 0x005C (`doc/interface.rst`, Pair counters), so that software can
balance the force pipelines between steps. They are a change of function on
release 1.2's routed top, made by a scripted stage instead of a new placement
(`doc/change.rst`). The RTL and bench of release 1.2 stay in `rtl/` and
`tb/`; the change is the patch `eco/pair_counts.patch`, which `make
eco-sources` applies to a copy in `build/eco`. `make start` builds release
1.2 from its commit `3b9f833` as the start, `make top-change` patches its
routed top with the new netlist's logic, and the ECO, threshold-voltage ECO
and final stages follow on it. The tile is release 1.2's.

Release 1.3 is signed off in the release run `release-1.3`
(`runs/release-1.3.rst`, commit `0be6323`). Its final top is byte for byte
that of `change-2` (`runs/change-2.rst`), the same stage on release 1.2's own
build, and of the top that `release-1.3-second` built by hand. Two clean
runs came before it: `release-1.3-first` built the start's two levels in one
make, so the start was not release 1.2's layout, and `release-1.3-second`
stopped at the top's build on two flow misses (`runs/release-1.3-first.rst`,
`runs/release-1.3-second.rst`). The release run took 3 h 6 min: its start was
built first, in `release-1.3-second`, and copied into the run's empty build
folder, where the run's first step held it to release 1.2's checksums; the
start's own build takes 2 h 22 min.

| target of the change | measured in `release-1.3` |
| --- | --- |
| cells added, removed, resized | 1,042 added by the change stage (752 gates and 68 registers of the new netlist, taps and repair buffers) and 20 by the ECO (1 slew buffer, 19 hold cells): 1,062 in sign-off's count; 191 removed (the old read mux of bits 16:0); 0 start cells resized; the threshold-voltage ECO found nothing to speed up |
| start cells moved | 0 (the change stage's count, and sign-off's `frozen`: 0 changes beyond the 191 removed cells and the 68 new clock sinks listed as exceptions) |
| nets routed again | 1,508 by the change stage (35 of them for the router's box edges), 41 by the ECO, each routing run once with 0 violations; sign-off counts 1,899 nets whose wiring differs from the start's; the 350 nets that the flow did not give to the router are most likely neighbours whose wires it moved, which was not traced |
| stage time against a full top build | 101 minutes from the new netlist to GDS (change 48, ECO 45), on cores that ran the same work 37% slower than in `change-2` (70 minutes there), against 102 minutes from placement to GDS for release 1.2's top |
| setup at SS and hold at FF after the last routing change | top sign-off +25.8 ps and +9.8 ps; flat timing +16.8 ps and +5.0 ps (inside a tile, the tile's own figures), the top's own paths +25.8 ps and +7.7 ps (targets 10 and 5 ps) |
| new read and count paths | none among the worst: the worst setup at SS is the start's `u_drain.fz_valid` to `u_drain.out_data[49]`, so no pipeline stage was added |
| clock | register clock slew at TT 51.31 ps on a count register (at most 60), port registers within 29.8 ps of their mean at SS |

![pau_top change](doc/images/pau_top_change.png)

The picture shows release 1.3's final top with the cells that release 1.2's
top lacks: the 68 count registers in magenta, the other new cells in green
(`make top-change-image`, `release-1.3`).

## Targets and results

Figures at SS 0.63 V 100 C with 5% OCV and 27 ps setup uncertainty, hold also at
FF. Figures that rest on the SRAM macros' typical-only Liberty views (derated
10%) are estimates, and so are the power and IR figures, which count each macro
at the specification's figure. Unless another run is named, every figure is
from `release-1.3`, one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit `0be6323` with the start built first (record
`runs/release-1.3.rst`). The release before it is `release-1.2` (commit
`3b9f833`, `runs/release-1.2.rst`), whose layout release 1.3 keeps save the
change; the tile's figures are release 1.2's layout signed off again.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (29 checks with `frozen`, 5 not applicable); with `--release` SIGNOFF PASS (30 checks) | release-1.3 |
| tile held to release 1.2 | netlist, placement, clock tree, pins, outline unchanged | `frozen`: 0 changes in each | release-1.3 |
| tile setup / hold, func | >= 0 | +16.8 ps SS / +5.0 ps FF | release-1.3 |
| tile static IR drop | 0.8% (tile's share of 3%) | 0.34% VDD, 0.49% VSS, fed every 5.4 um at the top's drops | release-1.3 |
| tile power at SS (estimate) | | 13.23 mW (the top bench's workload, which now reads the counters too) | release-1.3 |
| tile die area | <= 9,500 um2 | 9,494.5 um2 (118.80 x 79.92 um, fixed since RTL freeze) | release-1.3 |
| tile utilization, aspect | 54%, near 3:2 | 60.1% routed; 1.500 | release-1.3, `make check-tile-shape` |
| tile SLVT share | <= 32% of cells | 11.6% | release-1.3, `make check-slvt` |
| top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (30 checks with `frozen`, `equiv` and `rtl` on the change, 4 not applicable); with `--release` SIGNOFF PASS (31 checks) | release-1.3 |
| top held to release 1.2 | every start cell kept save those the patch replaces | `frozen`: 0 changes in ports, clock tree, placement, pins, pin order and outline beyond the 191 removed cells and 68 new clock sinks listed | release-1.3 |
| top setup / hold, func | >= 0 | setup +25.8 / +137.5 / +198.7 ps at SS / TT / FF; hold +12.4 / +13.0 / +9.8 ps at SS / TT / FF | release-1.3 |
| final margins after the last routing change | top and flat: >= 10 ps setup at SS, >= 5 ps hold at FF | top +25.8 ps / +9.8 ps; flat +16.8 ps / +5.0 ps inside a tile (the tile's own, +4.951 ps), the top's own paths +25.8 ps / +7.7 ps | release-1.3 |
| top port registers against the mean clock | within 45.5 ps | 29.8 / 21.9 / 21.9 ps at SS / TT / FF, none outside | release-1.3 |
| top register clock slew at TT | <= 60 ps | 51.31 ps (a count register), none over | release-1.3 |
| top mean clk_core arrival at the registers, SS | (recorded, not a target) | 600.4 ps over 11,963 registers, 66% of the period | release-1.3, `make integration-notes` |
| top power grid | every supply pin on its net | every pin on its net | release-1.3 |
| top static IR drop (estimate) | 2.2% (top's share of 3%) | 1.60% VDD, 1.69% VSS (10.6 mV) | release-1.3 |
| top power at SS with its tiles (estimate) | | 96.49 mW | release-1.3 |
| top slew and capacitance | <= 320 ps | none over at any corner, worst 282.9 ps at SS | release-1.3 |
| top routing, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass | release-1.3 |
| top cells | <= 86,000 (twice the planned 43,000) | 58,366 routed | release-1.3 |
| top SLVT share | <= 32% of cells | 5.0% | release-1.3, `make check-slvt` |
| the change, new netlist to GDS | no new placement; start cells kept | 101 minutes, 1,062 cells added, 191 removed, 0 moved or resized, 1,549 nets routed again by the flow (change-2 on a quieter machine: 70 minutes); release 1.2's top from placement: 102 minutes | release-1.3 |
| flat timing, both modes, four instances | met | met at every tile input and output and on the top's own paths in both modes at SS and FF; worst setup +16.8 ps at SS, worst hold +5.0 ps at FF (both inside a tile); tile pins keep >= 130.2 ps setup, >= 16.6 ps hold | release-1.3, `make flat-timing` |
| coverage (top bench, new RTL) | 90% lines and branches | 100% lines, 99.0% branches | release-1.3 |
| mutants (new RTL at the top) | 26 of 30, 14 of 20 | top 28 of 30 and 20 of 20; tile 29 of 30 and 17 of 20, the four survivors shown in the test plan to change no output | release-1.3 |
| pass length, 512/512 atoms, LANES = 4 | <= 16,384 cycles | 16,384 (step 16,493) | release-1.3 bench |
| channels between tiles | <= 12 um | 10.8 um | release-1.3, `make check-floorplan-top` |
| scan chains flushed | every chain | 5 chains (8,913 flops at most, the count registers included) in 53,528 cycles | release-1.3, `make check-scan` |
| no unknown control output after reset | none | none in 1,027 cycles (new RTL) | release-1.3, `make check-xprop` |
| hand-off views | every view of both levels | 24 views (late and early timing views at each corner) with their manifest, read-back checks pass; the manifest names `0be6323`, with the recorded figures in `runs/signoff.csv` changed by the run itself | release-1.3, `make handoff-views` |

Figures come from the runs in `runs/` (table `runs/runs.csv`, records
`runs/*.rst`).

## Status

RTL freeze was declared at commit `8229c22`. The RTL changed once since, at
`027f12e`, for reasons from the reports of `signoff-1` (the reset to the far
tiles, the pair port's ready path and tile 3's pair output). Release 1.3's
pair counters are the only change after that: the patch
`eco/pair_counts.patch` of commit `dce0d25`, with the register file's read of
the counts rewritten in `4c4c2f0` so that Icarus reads it, for the
specification's new registers.

Closed, in `release-1.3` (commit `0be6323`): both levels signed off, each
with SIGNOFF PASS from one clean `make signoff` and again with `--release`,
with `frozen`, `equiv` and `rtl` judged on the change; flat timing in both
modes at SS and FF for the four tile contexts; the margins after the last
routing change; the project's own checks (`start-check`, `check-scan`,
`check-slvt`, `check-floorplan-top`, `check-tile-shape`, `check-xprop`, the
hand-off read-back); the specification, reference model, RTL and testbench
of both levels with the new registers, with coverage and mutants passing at
both; `make handoff`, the integration notes' tables from the release build.
`signoff/pending` has no row.

After `0be6323`, the commits change no result of the release run:
`4487a2f` makes `make signoff`'s `check-xprop` step wait for `start-build`,
which writes the change's sources both steps read (with a start built ahead
of the run, the two makes could have written them at once; in `release-1.3`
the `check-xprop` step wrote them first and `start-build` found them made),
and `3ebbc3c` lets the integration notes' generator take views whose commit
had only `runs/signoff.csv` changed, which a recorded run writes itself. The
rest are records and documents.

What release 1.3 changed against `release-1.2`, all carried by that run:

* The pair counters PAIRS0 to PAIRS3, in the specification, reference model,
  RTL (a patch on release 1.2's) and both levels' bench, with mutants and
  coverage on the new RTL (`doc/interface.rst`, Pair counters; `tb/plan.rst`).
* A change stage from the start's routed top to the final one (`make
  top-change`, `doc/change.rst`), and `[frozen]` sections that hold the tile
  to release 1.2 and the top to its start save the listed exceptions.
* The ECO's routing runs once: the stop on a pin without an access point
  (DRT-1231) came from a kept wire with a vertex on a router box edge inside
  the pin, and such nets are routed again (`runs/top-eco-access.rst`). In
  `release-1.3` the change stage routed 35 nets again for this and the ECO
  1, and each routing ran once; `flow/top/eco.sh` keeps its retry, which the
  run did not use. The start, built at release 1.2's commit, still stops once.
* `make start` and `make start-check` rebuild release 1.2 and hold it to its
  checksums, and the integration notes' tables come from release 1.3's build
  (`make integration-notes RUN=release-1.3 COMMIT=0be6323`).

What release 1.2 changed against `release-1.1`, all carried by that run:

* The top's estimates are fitted to extraction (`runs/top-correlate-1.rst`,
  `doc/floorplan.rst`, Parasitic estimates). On release 1.1's routed top the
  mean register clock arrival at SS came from 101 ps to 2 ps of extraction.
  Hold is repaired after the clock tree and after global route against them,
  with margins that cover the spread still measured (`runs/top-flow-1.rst`).
* The top's ECO after routing works on extracted parasitics read from an
  extraction run of its own, and routes only the nets whose connections
  changed. It repairs slew and capacitance with 10% of each limit free, takes
  out the clock-tree stage's delay cells on paths within 10 ps of setup where
  hold keeps 10 ps without them, and repairs hold to 10 ps. It runs again
  when its routing stops on a pin without an access point (DRT-1231), with
  that cell's nets routed again (`flow/top/eco.sh`). The full reroute, and
  the separate hold ECO after the setup ECO, are gone from the chain: the top
  builds from placement to GDS in 102 minutes against 139, with 270 ECO cells
  and 551 nets routed again, against 1,102 delay cells with a full reroute
  and then 8 cells and 797 nets (`runs/release-1.2.rst`, Stage times).
* The final margins hold after the last routing change: the top keeps
  +25.9 ps of setup at SS and +8.8 ps of hold at FF in sign-off (release 1.1:
  +10.7 ps and +2.8 ps), flat timing +16.8 ps and +5.0 ps, both inside a tile
  and equal to the tile's own figures.
* The top's routing stage repeats exactly from one database at its pinned
  12 threads (`runs/top-route-repeat.rst`), and the whole top repeated:
  release-1.2's final DEF and netlist are byte for byte those of the ECO rerun
  of `release-1.2-first` on the same flow. An earlier line here said routing
  was not repeatable, from a comparison of two different commits.
* The hand-off has early timing views for hold analysis beside the late
  ones, at both levels and every corner, held to the read-back tolerance
  (`doc/integration.rst`, Timing views); a hold check against the late view
  alone would be off by up to 32.5 ps at the top.
* The integration notes' tables (pins, supply pins, clock latency at SS, TT
  and FF, read-back) are generated from the release build by `make
  integration-notes RUN=release-1.2 COMMIT=3b9f833`, and report excerpts in
  `runs/` name files from the checkout.

Open and thin, not failing any check:

* Release 1.3: the change stage and the ECO after it each run a detailed
  routing whose first two passes cover the whole die, 16 to 18 minutes each
  for a few hundred open nets (`runs/release-1.3.rst`, Stage times).
* Release 1.3: sign-off counts 1,899 nets whose wiring differs from the
  start's, against the 1,549 that the flow's two routings were given; which
  nets the other 350 are (most likely neighbours whose wires the router
  moved) was not traced.
* Release 1.3: bit 16 of a pair count is never set, since the keep rule
  leaves a tile at most 32,896 pairs a step, so no bench run can see that bit
  (`tb/plan.rst`, Limits of the pair counter checks).
* Stage times on this machine vary for the same work: the release run's ECO
  routing used 37% more CPU time than `change-2`'s for a byte-identical
  result.
* The tile's FF hold, +4.951 ps (+5.0 ps as reported), is the whole
  block's worst hold in flat timing, at the 5 ps that the final database
  should keep, with the tile kept as it was in release 1.1; its setup at SS
  is +16.8 ps.
* Top-level hold on paths from the tiles' outputs uses the tile's late view,
  in the flow and in sign-off; flat timing, which reads the tile's own
  netlist and parasitics, covers them (tile outputs keep at least 16.6 ps of
  hold at FF in `release-1.3`).
* In flat timing the top's own worst FF hold is +7.7 ps (`pair1_ready` to
  `g_port[1].u_pair.tail[0]`; release 1.2 +8.2 ps): flat timing counts the
  port budgets from the mean clock arrival over both levels' registers, so
  an input's budget there counts from another reference register than in
  sign-off (`runs/release-1.2.rst`, Margins).
* The top's `clk_core` latency is 600.4 ps at SS at the registers (66% of
  the period); it is recorded, not reduced.
* The sign-off command's DRC runs the deck on a sample of the top's windows
  (276 of 1,378 in `release-1.3`). A second draw (`--seed 2`) on the same
  build passed too, as in `release-1.2`; the two cover at most 552 windows,
  and the rest were not checked.
* Power and IR figures, and timing through the macros, rest on the macros'
  typical-only views and the specification's macro powers: estimates.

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
| `make top-cts top-route top-eco top-eco-vt top-final` | the top's clock tree, routing (repair, slew margins included, on the fitted global-route estimate), ECO on extracted parasitics (slew repair, the clock-tree stage's delay cells taken off paths short of setup where hold allows, hold cells; only the nets whose connections changed routed again, with those whose kept wires would stop the router, and run again on a pin without access by `flow/top/eco.sh`), setup ECO by threshold voltage (no routing), final database and GDS |
| `make top-correlate`, `make tile-correlate` | a routed level's parasitic estimates (placement and global route) against its extraction: clock arrivals, endpoint slacks, wire delays and per-layer fits, read by `flow/scripts/correlate.py` |
| `signoff run signoff/pau_tile.toml`, `signoff/pau_top.toml` | a level's whole sign-off |
| `make top-cts-check` | the top's clock distribution after the tree at SS, TT and FF: port register spread, clock pin slew, tile pins against their target |
| `make top-ir-estimate` | the project's own IR estimate of the placed top from its bump points (a guide for grid changes, not sign-off) |
| `make eco-sources` | release 1.3's RTL and bench: `eco/pair_counts.patch` applied to a copy of `rtl/`, `tb/`, `model/` and `tests/` in `build/eco` |
| `make start` | release 1.2 built from its commit (`START_COMMIT`, `3b9f833`) in `build/start`: the tile and the routed top that release 1.3 starts from, each level by a make of its own as release 1.2 was built, then `make start-check` |
| `make start-check` | (also the first step of `make signoff`, every time) holds the start to release 1.2's build byte for byte (`flow/top/start.sha256`: the tile's DEF, netlist and views, the top's copies of the tile views, the top's final DEF and netlist); `make start-check-selftest`, in `make test`, shows it failing on a folder without the files and on a wrong tile view |
| `make top-change-image` | `doc/images/pau_top_change.png`: the final top with every cell that the start lacks in colour (`flow/top/picture.py`) |
| `make top-change` | the pair counters on the start's routed top: the new netlist's gates in front of the changed registers (`flow/top/change.py`), placed in free sites with every start cell locked, on the nearest clock leaves and scan chains, repaired on placement estimates, and only the changed nets routed again (`flow/top/change.tcl`, run by `flow/top/eco.sh`); `make top-final` then runs the ECO, the threshold-voltage ECO and the final stage on it |
| `make frozen-except` | the cells that the change stage removed, written into the top's `[frozen]` exceptions |
| `make signoff` (`SIGNOFF_FLAGS=--record` to record) | release 1.3 from a clean checkout: the start, the change and the final top, sign-off at each level, the project's own checks and the hand-off views, summarized in `build/signoff/steps/summary.txt` |
| `make handoff` | the views for chip integration in `build/handoff` with `MANIFEST.txt`, built from the final databases (`make handoff-views` when they exist) |
| `make integration-notes RUN=name COMMIT=sha` | the integration notes' tables of pins, supply pins, clock latency and read-back in `doc/integration/`, from a release build's routed databases and hand-off views (one OpenROAD session a corner on 2 threads); it stops on any file, report line or section that it cannot read |

`make test` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the tile through placement with
`signoff run --early` on its placed database, the top's synthesis with
`signoff run --early` on its netlist, `flow/check_floorplan.py`, which holds the
placed tile to the floorplan and scan targets, the four-state reset
simulation, and the failing cases of these checks, of the scan check, of
the summary that `make signoff` writes (`check-steps-selftest`), of the
integration notes' generator (`integration-notes-selftest`) and of the start
check (`start-check-selftest`).
The project's own checks outside CI are `make start-check`, `check-scan`, `check-slvt`,
`check-tile-shape`, `check-floorplan-top`, `flat-timing` and the hand-off
read-back (`handoff-check`, with its failing cases in `handoff-selftest`);
`make signoff` runs them all.
`.ci/run` installs what the suite needs and calls `make test`. Results go to
`build/`, which each run makes afresh.
