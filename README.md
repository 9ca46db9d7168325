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

The routed top above is that of the release run `release-1.4` (commit
`4cf6cc4`), with the tiles in pink and the notch in grey; the routed tile is
in `doc/images/pau_tile.png` and the top's static IR drop on VSS in
`doc/images/pau_top_ir.png`, both from the same run, and the clock trunk in
`doc/images/pau_top_clock.png`, from `release-1.2`, whose trunk release 1.4
keeps. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integrator's notes (outline, pins, clocks, resets,
bumps, hand-off views, what is thin) in `doc/integration.rst`, and
`doc/index.rst` lists the rest.

The installed command `signoff` judges the design at each level. Only its
`SIGNOFF PASS` counts as signed off. In `release-1.4`, one `make signoff`
from a clean checkout of commit `4cf6cc4`, with the start (release 1.2's
layout, rebuilt from its commit) built first and held to release 1.2's
checksums, both levels gave **SIGNOFF PASS** with `frozen`, `equiv` and `rtl`
judged: the tile with 29 checks and the top with 30, and again with
`--release` on the same build (tile 30 checks, top 31 checks). Flat timing
met setup and hold in both modes at SS and FF for all four tile instances,
every own check passed, and `make` ended without an error. One target is
not met: the pass length at the workload density (below), which stands in
`signoff/pending`.

## Release 1.4

Release 1.4 gives the register port a handshake in which an acknowledge
belongs to its request at any ratio of the two clocks. The port keeps its
request level up until the core's acknowledge comes back, answers an
abandoned request with nothing, and captures the next request only when the
acknowledge is low again. The core's acknowledge has no reset, so a request
performed before a core reset is acknowledged and not performed again. The
register port's reset needs 10 cycles of `clk_core` as well as 8 of
`clk_reg`, and at power-up `rst_core_n` is released only once `rst_reg_n`
has been low for its minimum (*Balchik-PAU interface*, sections Register
port and Resets, which also give a request lowered in the cycle of its own
acknowledge, the port reset's first edges and the acknowledge's latency with
late captures). The bench's register port sweep, abandoned reads and writes
each followed at once by an access to another register at `clk_core` 909 ps
to 5.3 ns, gave no wrong answer in 588 trials, and its port resets at their
minimum in every cycle of a transfer and core resets in every cycle around a
write passed (`runs/reg-port-bench.rst`).

Like the pair counters of release 1.3, the new handshake is a change of function on
release 1.2's routed top (`doc/change.rst`). The RTL and bench of release 1.2
stay in `rtl/` and `tb/`, and `make eco-sources` applies three patches to a
copy in `build/eco`: `eco/pair_counts.patch` (release 1.3's counters),
`eco/reg_port.patch` (the handshake and the bench's register port sweeps)
and `eco/pass_length.patch` (the position sets of `make pass-length`).
`make start` builds release 1.2 from its commit `3b9f833` as the start,
`make top-change` patches its routed top with the new netlist's logic, and
the ECO, threshold-voltage ECO and final stages follow on it. The tile is
release 1.2's.

| target of the change | measured in `release-1.4` |
| --- | --- |
| cells added, removed, resized | 1,428 added by the change stage (the counters, the register port's new logic, taps and repair buffers) and 53 hold buffers by the ECO; 426 removed (the old read mux and register port logic); 14 start cells given a faster threshold voltage by the threshold-voltage ECO, none moved |
| start cells moved | 0 (the change stage's count, and sign-off's `frozen`: 0 changes beyond the 426 removed cells, the 69 new clock sinks and the renamed acknowledge register listed as exceptions) |
| nets routed again | 2,073 by the change stage (35 of them for the router's box edges), 106 by the ECO, each routing run once with 0 violations; sign-off counts 2,750 nets whose wiring differs from the start's |
| stage time | 69 minutes from the new netlist to GDS (change 34, ECO 30), against 101 for release 1.3's change in `release-1.3` and 102 from placement to GDS for release 1.2's top |
| setup at SS and hold at FF after the last routing change | top sign-off +25.0 ps and +9.8 ps; flat timing +16.8 ps and +5.0 ps (inside a tile, the tile's own figures), the top's own paths +25.0 ps and +7.7 ps (targets 10 and 5 ps) |
| register port paths | none among the worst: the worst setup at SS is the start's `u_drain.fz_valid` to `u_drain.out_data[49]`; the read data crossing keeps +661 ps against its 909 ps bound |

![pau_top change](doc/images/pau_top_change.png)

The picture shows release 1.4's final top with the cells that release 1.2's
top lacks: the 70 registers that it names anew in magenta (the 68 counts,
`abandoned` and the renamed acknowledge register), the other new cells in
green (`make top-change-image`, `release-1.4`). The register port's logic
lies along the west edge by its pins.

## Targets and results

Figures at SS 0.63 V 100 C with 5% OCV and 27 ps setup uncertainty, hold also at
FF. Figures that rest on the SRAM macros' typical-only Liberty views (derated
10%) are estimates, and so are the power and IR figures, which count each macro
at the specification's figure. Unless another run is named, every figure is
from `release-1.4`, one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit `4cf6cc4` with the start built first (record
`runs/release-1.4.rst`). The tile's figures are release 1.2's layout signed
off again.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (29 checks with `frozen`, 5 not applicable); with `--release` SIGNOFF PASS (30 checks) | release-1.4 |
| tile held to release 1.2 | netlist, placement, clock tree, pins, outline unchanged | `frozen`: 0 changes in each | release-1.4 |
| tile setup / hold, func | >= 0 | +16.8 ps SS / +5.0 ps FF | release-1.4 |
| tile static IR drop | 0.8% (tile's share of 3%) | 0.34% VDD, 0.49% VSS, fed every 5.4 um at the top's drops | release-1.4 |
| tile power at SS (estimate) | | 13.24 mW (the top bench's workload) | release-1.4 |
| tile die area | <= 9,500 um2 | 9,494.5 um2 (118.80 x 79.92 um, fixed since RTL freeze) | release-1.4 |
| tile utilization, aspect | 54%, near 3:2 | 60.1% routed; 1.500 | release-1.4, `make check-tile-shape` |
| tile SLVT share | <= 32% of cells | 11.6% | release-1.4, `make check-slvt` |
| top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS (30 checks with `frozen`, `equiv` and `rtl` on the change, 4 not applicable); with `--release` SIGNOFF PASS (31 checks) | release-1.4 |
| top held to release 1.2 | every start cell kept save those the patch replaces | `frozen`: 0 changes in ports, clock tree, placement, pins, pin order and outline beyond the listed exceptions | release-1.4 |
| top setup / hold, func | >= 0 | setup +25.0 / +137.8 / +198.6 ps at SS / TT / FF; hold +12.4 / +13.0 / +9.8 ps at SS / TT / FF | release-1.4 |
| final margins after the last routing change | top and flat: >= 10 ps setup at SS, >= 5 ps hold at FF | top +25.0 ps / +9.8 ps; flat +16.8 ps / +5.0 ps (inside a tile, the tile's own figures), the top's own paths +25.0 ps / +7.7 ps | release-1.4 |
| top port registers against the mean clock | within 45.5 ps | 29.6 / 22.0 / 22.0 ps at SS / TT / FF, none of 956 outside; the 74 `clk_reg` port registers within 2.1 ps | release-1.4 |
| top register clock slew at TT | <= 60 ps | 49.31 ps, none of 12,041 over | release-1.4 |
| top power grid | every supply pin on its net | every pin on its net | release-1.4 |
| top static IR drop (estimate) | 2.2% (top's share of 3%) | 1.61% VDD, 1.69% VSS (10.7 mV) | release-1.4 |
| top power at SS with its tiles (estimate) | | 96.61 mW | release-1.4 |
| top slew and capacitance | <= 320 ps | none over at any corner, worst 282.9 ps at SS | release-1.4 |
| top routing, DRC, LVS | clean | 0 router violations; routing, DRC and LVS pass (the DRC deck on 276 of 1,378 windows, the tool's draw) | release-1.4 |
| top cells | <= 86,000 (twice the planned 43,000) | 58,550 routed | release-1.4 |
| top SLVT share | <= 32% of cells | 5.0% | release-1.4, `make check-slvt` |
| flat timing, both modes, four instances | met | met at every tile input and output and on the top's own paths in both modes at SS and FF; worst setup +16.8 ps at SS, worst hold +5.0 ps at FF (both inside a tile); tile pins keep >= 131.7 ps setup, >= 16.7 ps hold | release-1.4, `make flat-timing` |
| register port: an acknowledge belongs to its request | at any clock ratio | 0 wrong of 588 abandon trials at `clk_core` 909 ps to 5.3 ns | release-1.4 bench, `runs/reg-port-bench.rst` |
| coverage (top bench, new RTL) | 90% lines and branches | 100% lines, 99.0% branches | release-1.4 |
| mutants (new RTL at the top) | 26 of 30, 14 of 20 | top 28 of 30 and 20 of 20; tile 29 of 30 and 17 of 20, the four survivors shown in the test plan to change no output | release-1.4 |
| pass length, 512/512 atoms, LANES = 4 | <= 16,384 cycles | **not met at the workload density**: 16,394 median and 16,454 worst over 16 position sets; 16,384 on the bench's own set (step 16,493) | `make pass-length` at `4cf6cc4`; release-1.4 bench |
| channels between tiles | <= 12 um | 10.8 um | release-1.4, `make check-floorplan-top` |
| scan chains flushed | every chain | 5 chains (8,913 flops at most; chain 4 on `clk_reg` with 74 flops, `abandoned` among them) in 53,528 cycles | release-1.4, `make check-scan` |
| no unknown control output after reset | none | none in 1,027 cycles (new RTL) | release-1.4, `make check-xprop` |
| hand-off views | every view of both levels | 24 views (late and early timing views at each corner) with their manifest, read-back checks pass | release-1.4, `make handoff-views` |

The pass length misses its target at the workload density. The bench's own
set (seed 1) takes exactly 16,384 cycles, but 12 of 16 sets made in the same
way stall 3 to 70 cycles, when one tile's pair queue is full and a lane
queue fills behind it in a dense stretch, so its sweep waits. The lane
queues were sized at 16 for the tile's planned size (`doc/units_tile.rst`,
Queue depth); meeting the target there needs deeper lane queues or a faster
pair queue in the tile, which release 1.4 does not change. `make
pass-length` measures it (`tb/plan.rst`, Pass length over several position
sets) and fails on the miss.

Figures come from the runs in `runs/` (table `runs/runs.csv`, records
`runs/*.rst`).

## Status

RTL freeze was declared at commit `8229c22`. The RTL changed once since, at
`027f12e`, for reasons from the reports of `signoff-1`, and twice more as
patches on release 1.2's RTL: the pair counters of release 1.3
(`eco/pair_counts.patch`, commits `dce0d25` and `4c4c2f0`) and the register
port's repair of release 1.4 (`eco/reg_port.patch`, RTL of `7373cf6`).

Closed, in `release-1.4` (commit `4cf6cc4`): both levels signed off, each
with SIGNOFF PASS from one clean `make signoff` and again with `--release`,
with `frozen`, `equiv` and `rtl` judged on the change; flat timing in both
modes at SS and FF for the four tile contexts; the margins after the last
routing change; the project's own checks (`start-check`, `check-scan`,
`check-slvt`, `check-floorplan-top`, `check-tile-shape`, `check-xprop`, the
hand-off read-back); the specification, reference model, RTL and testbench
of both levels, with coverage and mutants passing at both; the register
port's sweeps, which fail on release 1.3's RTL; `make handoff`; the
integration notes' tables from the release build.

Open:

* The pass length at the workload density (`signoff/pending`, `pass-length`,
  above).

After `4cf6cc4` the commits are records and documents and change no result
of the run.

Thin, not failing any check:

* The register port's reset must last 10 cycles of `clk_core` as well as 8
  of `clk_reg`, and at power-up `rst_core_n` must stay low until `rst_reg_n`
  has been low for its minimum: two rules for the integrator that release
  1.3 did not have. An abandoned request holds the port until the core has
  performed it, with no bound while the core is in reset, and a request
  abandoned after another abandoned request or a register-port reset, with no
  acknowledged request between, may not be performed at all (*Balchik-PAU
  interface*, Register port).
* The bench drives `reg_req` on falling edges of `clk_reg`, so a request
  lowered just after the edge at which `reg_ack` rises (review P2) is not
  simulated, and neither is a stopped `clk_reg`.
* The tile's FF hold, +4.951 ps (+5.0 ps as reported), is the whole block's
  worst hold in flat timing, at the 5 ps that the final database should
  keep, with the tile kept as it was in release 1.1.
* Top-level hold on paths from the tiles' outputs uses the tile's late view,
  in the flow and in sign-off; flat timing, which reads the tile's own
  netlist and parasitics, covers them.
* The change's detailed routings start with passes over the whole die for a
  few thousand open nets, and sign-off's count of rerouted nets exceeds the
  flow's; the difference was not traced.
* Bit 16 of a pair count is never set under the keep rule, so no bench run
  sees it (`tb/plan.rst`, Limits of the pair counter checks).
* The top's `clk_core` latency is about 600 ps at SS at the registers (66%
  of the period); it is recorded, not reduced.
* The sign-off command's DRC runs the deck on a sample of the top's windows
  (276 of 1,378 in `release-1.4`). A second draw (`--seed 2`) on the same
  build passed too; the two cover at most 552 windows, and the rest were not
  checked.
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
| `make eco-sources` | release 1.4's RTL and bench: `eco/pair_counts.patch`, `eco/reg_port.patch` and `eco/pass_length.patch` applied in turn to a copy of `rtl/`, `tb/`, `model/` and `tests/` in `build/eco` |
| `make start` | release 1.2 built from its commit (`START_COMMIT`, `3b9f833`) in `build/start`: the tile and the routed top that release 1.4 starts from, each level by a make of its own as release 1.2 was built, then `make start-check` |
| `make start-check` | (also the first step of `make signoff`, every time) holds the start to release 1.2's build byte for byte (`flow/top/start.sha256`: the tile's DEF, netlist and views, the top's copies of the tile views, the top's final DEF and netlist); `make start-check-selftest`, in `make test`, shows it failing on a folder without the files and on a wrong tile view |
| `make top-change-image` | `doc/images/pau_top_change.png`: the final top with every cell that the start lacks in colour (`flow/top/picture.py`) |
| `make top-change` | the pair counters and the register port's repair on the start's routed top: the new netlist's gates in front of the changed registers (`flow/top/change.py`, which renames a start register whose generic cell type changed), placed in free sites with every start cell locked, on the nearest clock leaves and scan chains of their own clock, repaired on placement estimates, and only the changed nets routed again (`flow/top/change.tcl`, run by `flow/top/eco.sh`); `make top-final` then runs the ECO, the threshold-voltage ECO and the final stage on it |
| `make frozen-except` | the cells that the change stage removed, written into the top's `[frozen]` exceptions |
| `make signoff` (`SIGNOFF_FLAGS=--record` to record) | release 1.4 from a clean checkout: the start, the change and the final top, sign-off at each level, the project's own checks and the hand-off views, summarized in `build/signoff/steps/summary.txt` |
| `make handoff` | the views for chip integration in `build/handoff` with `MANIFEST.txt`, built from the final databases (`make handoff-views` when they exist) |
| `make pass-length` | the bench's workload run on 16 position sets made like its own (`PASS_LENGTH_SEEDS`), with PASS_CYCLES, the median and the worst in `build/pass_length/summary.txt`; fails on a broken run and on a pass over 16,384 cycles, which it reports as the miss (`flow/checks/pass_length.mk`) |
| `make integration-notes RUN=name COMMIT=sha` | the integration notes' tables of pins, supply pins, clock latency and read-back in `doc/integration/`, from a release build's routed databases and hand-off views (one OpenROAD session a corner on 2 threads); it stops on any file, report line or section that it cannot read |

`make test` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the tile through placement with
`signoff run --early` on its placed database, the top's synthesis with
`signoff run --early` on its netlist, `flow/check_floorplan.py`, which holds the
placed tile to the floorplan and scan targets, the four-state reset
simulation, and the failing cases of these checks, of the scan check, of
the summary that `make signoff` writes (`check-steps-selftest`), of the
integration notes' generator (`integration-notes-selftest`), of the start
check (`start-check-selftest`) and of the pass-length summary
(`pass-length-selftest`).
The project's own checks outside CI are `make start-check`, `check-scan`, `check-slvt`,
`check-tile-shape`, `check-floorplan-top`, `flat-timing` and the hand-off
read-back (`handoff-check`, with its failing cases in `handoff-selftest`);
`make signoff` runs them all. `make pass-length` runs apart from them, since
it fails on the listed miss.
`.ci/run` installs what the suite needs and calls `make test`. Results go to
`build/`, which each run makes afresh.
