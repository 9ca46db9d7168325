release-1.3: make signoff from a clean checkout of 0be6323
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``0be6323`` from 05:35 to 08:42 on this machine, two steps at a time. Against
release 1.2 (``3b9f833``) it carries the pair counters PAIRS0 to PAIRS3
(*Balchik-PAU interface*, Pair counters) as a change of function on release
1.2's routed top (*Balchik-PAU release 1.3 change*). The step summary is
``release-1.3/steps.txt``, the verdict lists ``release-1.3/pau_tile_signoff.txt``,
``release-1.3/pau_top_signoff.txt``, ``release-1.3/pau_tile_release.txt`` and
``release-1.3/pau_top_release.txt``, the flat timing table
``release-1.3/flat_timing.txt`` (paths cut to the checkout's), and
``runs/signoff.csv`` holds the figures that both recorded sign-off runs wrote.

Every step passed, both levels gave SIGNOFF PASS, and ``make`` ended without
an error. The final top's DEF and netlist are byte for byte those of
``change-2`` and of the top that ``release-1.3-second`` built by hand
(md5 ``492dccea…`` and ``268a72ea…``).

The start, built ahead of the run
---------------------------------

The start is release 1.2's layout, rebuilt from ``3b9f833`` by ``make start``
in ``release-1.3-second`` (01:28 to 03:50, ``runs/release-1.3-second.rst``).
That start was built first, ahead of this run: its folder was copied into the empty build folder of this clone (``cp -a``, 3 s) before
``make signoff`` began, so the start's own build is not part of this run's
time. ``make start`` then had nothing to do, and the run's ``start-build``
step held the copy to release 1.2's checksums (``start-check``, which the
step runs every time since ``0be6323``)::

    pau_tile/final.def: OK
    ...
    pau_top/final.def: OK
    pau_top/final.v: OK
    start-check PASS: the start is release 1.2 byte for byte

The tile
--------

The tile of release 1.3 is the start's (``make start-tile``), signed off with
``frozen`` judged against the start's final DEF: 0 changes in netlist, clock
tree, placement, pins, pin order and outline (05:35 to 05:47)::

    PASS  frozen       6 of 6 items passed, 107 s
    SIGNOFF PASS pau_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Func setup +16.8 ps at SS and hold +4.951 ps at FF, release 1.2's figures.
Of the 20 figures that ``--record`` wrote, only the tile's power changed:
13.23 mW against 13.27 mW (an estimate). The tile's activity comes from the
top's bench, which now also reads the pair counters, so the workload differs
slightly; the layout does not. ``signoff run signoff/pau_tile.toml --release
-j 4 --out build/signoff/pau_tile.release`` on the same build, run beside the
top's build (06:02 to 06:24, ``release-1.3/pau_tile_release.txt``)::

    SIGNOFF PASS pau_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top: the change and its ECO
-------------------------------

``make top-final top-views top-macro-libs`` (the ``top-build`` step, 05:35 to
07:16) synthesised the patched RTL (45,515 cells) and ran the change stage,
the ECO, the threshold-voltage ECO and the final stage on the start's routed
top. Each stage printed ``change-2``'s lines and figures one for one:

=======================  =========================================================
stage                    figures (flow, on extracted parasitics)
=======================  =========================================================
change                   68,103 start cells; 1,030 cells added, 17 register inputs
                         moved, 191 dead cells removed; 68 count registers on 19
                         clock leaves and the scan chains; a new cell moved by
                         legalisation 15.7 um at most; 1,042 cells added after
                         repair; 1,508 nets routed again (35 of them for the
                         router's box edges): 3,317, 561, 471, 44 and 0
                         violations; after it setup +25.3 ps at SS, hold +5.8 ps
                         at FF
ECO                      0 delay cells taken out, 1 slew buffer and 19 hold cells
                         (20 cells new or resized) on 40 nets, 41 nets routed
                         again: 305, 222, 214 and 0 violations, routed once; after
                         it setup +25.3 ps at SS, hold +9.8 ps at FF
threshold-voltage ECO    0 cells faster
final                    58,366 cells, 8,972.4 um2, 5.0% SLVT
=======================  =========================================================

No start cell moved or was resized (the change stage's count and sign-off's
``frozen``). Sign-off counts the change itself: 1,062 cells added, 191
removed, 0 resized, 0 moved, and 1,899 nets whose wiring differs from the
start's. The flow's stages gave 1,508 and 41 nets to the router; the other 350
nets whose wires changed are most likely neighbours whose wires the router
moved, but which nets they are was not traced.

The new read and count paths are not among the worst: the worst setup path
at SS is the start's ``u_drain.fz_valid`` to ``u_drain.out_data[49]``
(+25.8 ps in sign-off), so the read path needed no pipeline stage.

Top sign-off
------------

The top passed its whole sign-off (07:16 to 08:36,
``release-1.3/pau_top_signoff.txt``), with ``frozen``, ``equiv`` and ``rtl``
judged::

    PASS  frozen       7 of 7 items passed, 326 s
            note: clock_tree: frozen.except allows 68 changes
            note: placement: frozen.except allows 191 changes
    SIGNOFF PASS pau_top: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` compared the layout with the resynthesised netlist and ``rtl`` the
netlist with the patched RTL in ``build/eco`` (both with ``scan_en`` = 0, the
tool's note). The bench, coverage and mutants ran on the patched RTL.

=========================  ===================================================
check                      figure
=========================  ===================================================
frozen                     0 changes in ports, clock tree, placement, pins,
                           pin order and outline beyond the 68 new clock sinks
                           and the 191 removed cells listed under ``except``
setup, func                +25.8 ps at SS (``u_drain.fz_valid`` to
                           ``u_drain.out_data[49]/D``), +137.5 ps at TT,
                           +198.7 ps at FF
hold, func                 +12.4 ps at SS, +13.0 ps at TT, +9.8 ps at FF
                           (``g_port[0].u_force.target_sum[39]`` to
                           ``g_port[0].u_force.g_queue[0].sum[41]/SI``)
shift mode                 setup +671.3 ps at SS; hold as func
port registers' clock      29.8 / 21.9 / 21.9 ps from their mean at SS / TT /
                           FF (at most 45.5), none of 956 over
register clock slew, TT    51.31 ps at ``g_port[2].u_count.count[2]`` (at
                           most 60), none of 12,040 over
slew and capacitance       no pin over; worst slew 282.9 ps at SS (at most
                           320), capacitance 15.25 fF at FF (at most 23.04)
static IR drop (estimate)  1.60% VDD, 1.69% VSS (10.6 mV) against 2.2%, worst
                           over tile 0 at (70.2, 212.8) um
power at SS (estimate)     96.49 mW with the four tiles
routing, DRC, LVS          0 opens, 0 shorts, 0 router violations; 258 rules
                           of the deck on 276 of the die's 1,378 windows;
                           LVS passes
coverage, mutants          100% lines, 99.0% branches; 28 of 30 and 20 of 20
cells                      58,366 routed, 42,691 logic cells (at most 129,000)
=========================  ===================================================

Against release 1.2 the top's setup at SS is +25.8 against +25.9 ps and its
FF hold +9.8 against +8.8 ps; the register clock slew at TT rose from 49.3
to 51.31 ps, on a count register, within its 60 ps. The two surviving
mutants at the top are release 1.2's (*Balchik-PAU top-level test plan*,
Surviving mutants), and none lies in the counters; the tile's mutants and
coverage are release 1.2's figures (29 of 30 and 17 of 20; 100% lines, 98.4%
branches).

Flat timing
-----------

The run's ``flat-timing`` step (``release-1.3/flat_timing.txt``)::

    mode  corner check      WNS       TNS tile0_in tile0_out tile1_in tile1_out tile2_in tile2_out tile3_in tile3_out
    func  SS     setup     16.8       0.0    130.2    309.3    273.1    214.9    207.1    361.0    191.8    285.8
    func  SS     hold      12.4       0.0    101.8     39.2     96.8     59.7    116.0     42.7    126.3     57.5
    func  FF     setup    204.8       0.0    311.4    543.8    543.8    480.3    480.3    580.6    496.7    497.0
    func  FF     hold       5.0       0.0     38.2     18.2     29.5     16.6     42.4     21.4     50.8     30.0

Both modes meet setup and hold at SS and FF, at every input and output of
the four tiles and on the top's own paths (shift mode in the file). The
worst setup (+16.8 ps) and hold (+5.0 ps) lie inside a tile and equal the
tile's own figures.

Margins after the last routing change
-------------------------------------

==================  ============  ============  ==============  ===============
figure              asked         top           flat, all       flat, the top's
                                  sign-off      paths           own paths
==================  ============  ============  ==============  ===============
setup at SS         >= 10 ps      +25.8 ps      +16.8 ps        +25.8 ps
hold at FF          >= 5 ps       +9.8 ps       +5.0 ps         +7.7 ps
==================  ============  ============  ==============  ===============

The top's own worst flat setup is the sign-off path, ``u_drain.fz_valid`` to
``u_drain.out_data[49]``; its own worst flat hold is ``pair1_ready`` to
``g_port[1].u_pair.tail[0]/D`` (+7.7 ps; release 1.2 +8.2 ps), an input
port's path, which flat timing counts from the mean clock arrival over the
registers of both levels (``flow/flat_timing.tcl``). Both are read from the
worst paths that ``make flat-timing`` reports: ``build/flat/func_SS/setup.rpt``
(20 paths of ``clk_core``, +16.8 to +30.0 ps, of which only that one ends at
the top) and ``build/flat/func_FF/hold.rpt`` (40 paths, +5.0 ps upward). The
last routing change at the top is the ECO's; the threshold-voltage ECO after
it changed nothing.

Own checks
----------

``check-xprop`` (on the patched RTL), ``check-slvt`` (tile 11.6%, top
5.0%), ``check-tile-shape`` (aspect 1.500, 60.1%), ``check-floorplan-top``
(0 misses, on the start's placement, which the change keeps) and
``check-scan`` (5 chains, 8,913 flops at most with the count registers in
chain 0, flushed in 53,528 cycles) passed, and ``make handoff-views`` built
the 24 views with their read-back checks. The manifest names commit
``0be6323`` with changes to ``runs/signoff.csv``: the recorded sign-off runs
write their figures there before the hand-off step, and no view reads that
file. The integration notes' generator refused such a manifest; since
``3ebbc3c`` it accepts that one change, and still refuses any other
(``integration-notes-selftest``).

``make integration-notes RUN=release-1.3 COMMIT=0be6323`` on this build,
with the generator of ``3ebbc3c``, wrote the notes' tables
(``doc/integration/``). The pins, supply pins and read-back tables equal
release 1.2's; the clock table counts 11,963 ``clk_core`` registers (68
more) with a mean arrival of 600.4 ps at SS (release 1.2 600.1 ps).

Listed in OpenSTA on ``build/pau_top/final.odb`` with the SS libraries, the
tile's SS view and ``constraints/pau_top_func.sdc`` (``get_fanin -to $port
-startpoints_only -flat`` for each output port), as in release 1.2: 354 of
the 360 outputs start only at the top's own scan flops (350 SDFHx1, 4
SDFHx3), none at a tile, and the other six, ``drain_data[106]`` to
``drain_data[111]``, have no start point but themselves (constant). So the
top's early views are not touched by the tile's late views. That script was
run by hand and is not part of the flow.

Release
-------

``signoff run signoff/pau_top.toml --release -j 10 --out
build/signoff/pau_top.release`` on this build, after the recorded run,
compared with the figures that run had written
(``release-1.3/pau_top_release.txt``), 08:36 to 09:57::

    PASS  frozen       7 of 7 items passed, 307 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pau_top: 31 passed; not applicable: antenna, rebuilt, faults

Its ``record`` item found the 23 figures within their tolerance of those
that the recorded run wrote to ``runs/signoff.csv``, and its ``levels`` item
read the tile's ``--release`` report (PASS). As in the recorded run, the DRC
deck ran on a sample of 276 of the die's 1,378 windows, the tool's own draw;
the other windows were not checked by this run. A second draw on the same
build, ``signoff run signoff/pau_top.toml --only drc --seed 2 -j 8`` (a
review run, not a sign-off; ``release-1.3/pau_top_drc_seed2.txt``), ran the
deck on another 276 windows in 40 minutes and passed. The two draws cover at
most 552 of the 1,378 windows; how far they overlap the tool does not say.

Stage times
-----------

The top from its new netlist to GDS on this machine (s), against release
1.2's top from placement to GDS and against ``change-2`` (the same stages on
release 1.2's own build, with the machine to itself):

==================  ============  ============  ============
stage               release-1.2   change-2      release-1.3
==================  ============  ============  ============
synthesis                 -             -            50
place                    267            -             -
clock tree               626            -             -
route                  2,702            -             -
change                     -         1,872         2,882
ECO extraction            33            32            49
ECO                    2,238         1,978         2,626
setup (Vt) ECO            92            90           148
final, GDS               179           192           266
total                  6,137         4,164         6,038
==================  ============  ============  ============

Release 1.3's times are read from the build's stamps and logs; its total is
the wall time from the start of synthesis to the GDS (17 s of it between
stages). Release 1.2's ECO ran twice (348 s to the DRT-1231 stop, then 1,890
s).

The change shared the machine with the tile's sign-off (10 jobs) and its
``--release`` run (4 jobs) until 06:24; the ECO ran alone after that. Both
took longer than in ``change-2`` (54% and 33%) for the same results to the
byte. The ECO's detailed routing used 6.1 core-hours of CPU time against 4.5
in ``change-2`` for the same work, so the cores ran slower in this run, not
fewer of them; this machine's times vary that much. Most of both stages is
detailed routing: its first two passes cover the whole die (17 and 18
minutes in the change, 16 and 17 in the ECO) although only a few hundred
nets are open. Against a full top build the change saves placement, the clock tree
and the full routing; on a quiet machine (``change-2``) it took 70 minutes
against 102.

The whole run took 3 h 6 min; with the start's build (2 h 22 min in
``release-1.3-second``) a clean run from an empty folder takes about 5.5
hours.

What is thin
------------

The tile's FF hold, +5.0 ps, is the whole block's worst hold in flat timing,
at the 5 ps asked, as in release 1.2. The change's two routings each spend
most of their time in passes over the whole die. Sign-off's count of rerouted
nets (1,899) exceeds the flow's (1,549), and the difference was not traced.
Bit 16 of a pair count can never be set under the keep rule, so no bench run
sees it. The IR and power figures rest on the macros' typical-only views and
the specification's macro powers, and are estimates. The DRC deck ran on a
sample of 276 of 1,378 windows in each of two draws, at most 552 in all.
