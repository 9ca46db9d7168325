release-1.4: make signoff from a clean checkout of 4cf6cc4
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``4cf6cc4`` from 18:44 to 21:04 (8,375 s) on this machine, two steps at a time.
Against release 1.2 (``3b9f833``) it carries the pair counters of release
1.3 and the register port's repaired handshake (*Balchik-PAU interface*,
Register port) as one change of function on release 1.2's routed top
(*Balchik-PAU release 1.4 change*). The step summary is
``release-1.4/steps.txt``, the verdict lists ``release-1.4/pau_tile_signoff.txt``,
``release-1.4/pau_top_signoff.txt``, ``release-1.4/pau_tile_release.txt`` and
``release-1.4/pau_top_release.txt``, the flat timing table
``release-1.4/flat_timing.txt``, and ``runs/signoff.csv`` holds the figures
that both recorded sign-off runs wrote.

Every step passed, both levels gave SIGNOFF PASS, and ``make`` ended without
an error::

    start-build            passed
    tile-signoff           passed             SIGNOFF PASS pau_tile: 29 passed; ...
    top-build              passed
    top-signoff            passed             SIGNOFF PASS pau_top: 30 passed; ...
    flat-timing            passed
    ...
    handoff                passed

The start, built ahead of the run
---------------------------------

The start is release 1.2's layout, rebuilt from ``3b9f833`` by ``make start``
in another clone of this machine (16:38 to 18:40, 7,425 s, both levels in
makes of their own). Its folder was copied into the empty build folder of
this clone (``cp -a``, 2 s) before ``make signoff`` began, so the start's own
build is not part of this run's time. ``make start`` then had nothing to do,
and the run's ``start-build`` step held the copy to release 1.2's checksums::

    pau_tile/final.def: OK
    ...
    pau_top/final.def: OK
    pau_top/final.v: OK
    start-check PASS: the start is release 1.2 byte for byte

The tile
--------

The tile of release 1.4 is the start's (``make start-tile``), signed off with
``frozen`` judged against the start's final DEF: 0 changes in netlist, clock
tree, placement, pins, pin order and outline (18:45 to 18:53)::

    PASS  frozen       6 of 6 items passed, 69 s
    SIGNOFF PASS pau_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Func setup +16.8 ps at SS and hold +4.951 ps at FF, release 1.2's figures.
Of the 20 figures that ``--record`` wrote, only the tile's power changed:
13.24 mW against 13.23 mW in release 1.3 (an estimate), since the top's
bench, which gives the tile its activity, now also runs the register port
sweeps. ``signoff run signoff/pau_tile.toml --release -j 4 --out
build/signoff/pau_tile.release`` on the same build, beside the top's build
(19:01 to 19:21, ``release-1.4/pau_tile_release.txt``)::

    SIGNOFF PASS pau_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

The open item of ``signoff/pending`` (``pass-length``, a key of the
project's own) does not hold the release back at either level.

The top: the change and its ECO
-------------------------------

``make top-final top-views top-macro-libs`` (the ``top-build`` step, 18:45
to 19:54) synthesised the patched RTL (45,359 cells, 12,041 flops) and ran
the change stage, the ECO, the threshold-voltage ECO and the final stage on
the start's routed top:

=======================  =========================================================
stage                    figures (flow, on extracted parasitics)
=======================  =========================================================
change                   68,103 start cells; 1 register renamed
                         (``u_regs.acknowledge_level``, whose cell type lost its
                         reset); 344 start nets tapped; 1,410 cells added, 91
                         register inputs moved, 426 dead cells removed; 69 new
                         registers (68 counts on ``clk_core``, ``abandoned`` on
                         ``clk_reg``) on 21 clock leaves and the scan chains; a
                         new cell moved by legalisation 11.7 um at most; 1,428
                         cells added after repair; 2,073 nets routed again (35
                         of them for the router's box edges): 3,515, 616, 540,
                         34, 4 and 0 violations; after it setup +21.6 ps at SS,
                         hold +0.4 ps at FF
ECO                      0 delay cells taken out, 53 hold buffers on 106 nets, 106
                         nets routed again: 308, 219, 214 and 0 violations,
                         routed once; after it setup +22.1 ps at SS, hold +9.8 ps
                         at FF
threshold-voltage ECO    14 cells faster, 0 undone for hold; setup +25.0 ps at SS
final                    58,550 cells, 8,983.9 um2, 5.0% SLVT
=======================  =========================================================

No start cell moved (the change stage's count and sign-off's ``frozen``).
The hold buffers cover the new register port paths, whose fields now load
from the request level's new enable, and a few count and pair paths; the
change stage leaves hold repair to the ECO on extracted parasitics.

No start cell moved (the change stage's count and sign-off's ``frozen``),
and 14 were given a faster threshold voltage by the threshold-voltage ECO.
Sign-off counts the change itself: 1,482 cells added (the change stage's
1,428, the ECO's 53 and the renamed acknowledge register), 427 removed (the
426 dead cells and the acknowledge register's old name), 14 resized, 0
moved, and 2,750 nets whose wiring differs from the start's, against the
2,179 that the flow's two routings were given; the rest were not traced.

The hold buffers sit on the register port's new paths and a few count and
pair paths, which the change stage left to the ECO on extracted parasitics
(+0.4 ps of FF hold after the change). The new paths are not among the worst
for setup: the worst at SS is the start's ``u_drain.fz_valid`` to
``u_drain.out_data[49]`` (+25.0 ps in sign-off), and the read data crossing
keeps +661 ps against its 909 ps bound.

Top sign-off
------------

The top passed its whole sign-off (19:54 to 20:59,
``release-1.4/pau_top_signoff.txt``), with ``frozen``, ``equiv`` and ``rtl``
judged::

    PASS  equiv        6 of 6 items passed, 84 s
    PASS  frozen       7 of 7 items passed, 255 s
            note: clock_tree: frozen.except allows 71 changes
            note: placement: frozen.except allows 427 changes
    PASS  rtl          6 of 6 items passed, 378 s
    SIGNOFF PASS pau_top: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` compared the layout with the resynthesised netlist and ``rtl`` the
netlist with the patched RTL in ``build/eco``, with the renamed acknowledge
register matched by its new name. The bench, coverage and mutants ran on the
patched RTL with the register port sweeps.

=========================  ===================================================
check                      figure
=========================  ===================================================
frozen                     0 changes in ports, clock tree, placement, pins,
                           pin order and outline beyond the exceptions: 426
                           removed cells, 69 new clock sinks and the renamed
                           acknowledge register
setup, func                +25.0 ps at SS (``u_drain.fz_valid`` to
                           ``u_drain.out_data[49]/D``), +137.8 ps at TT,
                           +198.6 ps at FF
hold, func                 +12.4 ps at SS, +13.0 ps at TT, +9.8 ps at FF
                           (``g_port[0].u_force.target_sum[39]`` to
                           ``g_port[0].u_force.g_queue[0].sum[41]/SI``)
shift mode                 setup +661.4 ps at SS; hold as func
port registers' clock      29.6 / 22.0 / 22.0 ps from their mean at SS / TT /
                           FF (at most 45.5), none of 956 over; the 74
                           ``clk_reg`` port registers within 2.1 ps
register clock slew, TT    49.31 ps (at most 60), none of 12,041 over
slew and capacitance       no pin over; worst slew 282.9 ps at SS (at most
                           320), capacitance 15.14 fF at FF (at most 23.04)
static IR drop (estimate)  1.61% VDD, 1.69% VSS (10.7 mV) against 2.2%, worst
                           over tile 0 at (70.2, 212.8) um
power at SS (estimate)     96.61 mW with the four tiles
routing, DRC, LVS          0 opens, 0 shorts, 0 router violations; 258 rules
                           of the deck on 276 of the die's 1,378 windows;
                           LVS passes
coverage, mutants          100% lines, 99.0% branches; 28 of 30 and 20 of 20
cells                      58,550 routed, 42,538 logic cells (at most 129,000)
=========================  ===================================================

Against release 1.3 the top's setup at SS is +25.0 against +25.8 ps on the
same path, its FF hold +9.8 ps on the same path, and the register clock
slew at TT 49.31 against 51.31 ps. The two surviving mutants at the top are
release 1.2's (*Balchik-PAU top-level test plan*, Surviving mutants); the
four drawn in the register port were all caught. The tile's mutants and
coverage are release 1.2's figures (29 of 30 and 17 of 20; 100% lines,
98.4% branches).

Flat timing
-----------

The run's ``flat-timing`` step (``release-1.4/flat_timing.txt``, 361 s)::

    mode  corner check      WNS       TNS tile0_in tile0_out tile1_in tile1_out tile2_in tile2_out tile3_in tile3_out
    func  SS     setup     16.8       0.0    131.7    309.3    273.6    215.0    207.3    361.0    192.5    268.2
    func  SS     hold      12.4       0.0    101.8     40.4     96.9     59.8    116.0     41.3    126.3     57.3
    func  FF     setup    205.2       0.0    313.9    543.8    543.8    480.3    480.3    580.6    497.2    482.2
    func  FF     hold       5.0       0.0     38.2     17.6     29.6     16.7     42.4     20.4     50.8     29.9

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
setup at SS         >= 10 ps      +25.0 ps      +16.8 ps        +25.0 ps
hold at FF          >= 5 ps       +9.8 ps       +5.0 ps         +7.7 ps
==================  ============  ============  ==============  ===============

The top's own worst flat setup is the sign-off path; its own worst flat hold
is ``pair1_ready`` to ``g_port[1].u_pair.tail[0]/D`` (+7.7 ps, as in release
1.3). Both are read from ``build/flat/func_SS/setup.rpt`` (20 paths of
``clk_core``, +16.8 to +30.0 ps) and ``build/flat/func_FF/hold.rpt`` (40
paths, +5.0 ps upward). The last routing change at the top is the ECO's; the
threshold-voltage ECO after it swapped cells without routing.

Own checks
----------

``check-xprop`` (on the patched RTL), ``check-slvt`` (tile 11.6%, top
5.0%), ``check-tile-shape`` (aspect 1.500, 60.1%), ``check-floorplan-top``
(0 misses, on the start's placement, which the change keeps) and
``check-scan`` (5 chains, 8,913 flops at most; chain 4 on ``clk_reg`` now
74 flops with ``abandoned``; flushed in 53,528 cycles) passed, and ``make
handoff-views`` built the 24 views with their read-back checks.

The manifest first named commit ``4cf6cc4`` with changes to
``doc/images/pau_top_change.png`` and ``runs/signoff.csv``: ``make
top-change-image`` had been run in the clone while the run went on, and it
writes that picture into the checkout. The picture was set back to the
commit's, and ``flow/handoff/manifest.py`` was run again on the same build.
Its list of views, sizes and checksums is unchanged; only the commit line
now names ``runs/signoff.csv`` alone, which the recorded sign-off writes.
The integration notes' generator takes only such a manifest. ``make
integration-notes RUN=release-1.4 COMMIT=4cf6cc4`` on this build then wrote
the notes' tables (``doc/integration/``): pins, supply pins and read-back as
in release 1.3, and the clock table with the new ``clk_reg`` register (78
registers, 74 of them port registers, within 2.1 ps of their mean at SS).

The layout picture (``doc/images/pau_top.png``), the IR picture on VSS
(``doc/images/pau_top_ir.png``, ``flow/scripts/ir_map.py`` on the sign-off's
voltage file) and the change picture were made from this build.

Release
-------

``signoff run signoff/pau_top.toml --release -j 8 --out
build/signoff/pau_top.release`` on this build, after the recorded run,
compared with the figures that run had written
(``release-1.4/pau_top_release.txt``, 20:59 to 22:16)::

    PASS  frozen       7 of 7 items passed, 324 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pau_top: 31 passed; not applicable: antenna, rebuilt, faults

Its ``record`` item found the 23 figures within their tolerance of those
that the recorded run wrote to ``runs/signoff.csv``, and its ``levels`` item
read the tile's ``--release`` report (PASS). The DRC deck ran on the same
sample of 276 of the die's 1,378 windows, the tool's own draw. A second draw
on the same build, ``signoff run signoff/pau_top.toml --only drc --seed 2 -j
4`` (a review run, not a sign-off; ``release-1.4/pau_top_drc_seed2.txt``),
ran the deck on another 276 windows in 62 minutes beside the ``--release``
run and passed. The two draws cover at most 552 of the 1,378 windows; how far
they overlap the tool does not say, and the rest were not checked.

Stage times
-----------

The top from its new netlist to GDS (s), against release 1.3's run and
against release 1.2's top from placement:

==================  ============  ============  ============
stage               release-1.2   release-1.3   release-1.4
==================  ============  ============  ============
synthesis                 -            50            33
place                    267            -             -
clock tree               626            -             -
route                  2,702            -             -
change                     -         2,882         2,020
ECO extraction            33            49            32
ECO                    2,238         2,626         1,775
setup (Vt) ECO            92           148            91
final, GDS               179           266           174
total                  6,137         6,038         4,125
==================  ============  ============  ============

The change shared the machine with the tile's sign-off (10 jobs, 18:45 to
18:53) and its ``--release`` run (4 jobs, 19:01 to 19:21). The change's
detailed routing took six passes for 2,073 nets, the first two over the
whole die. The whole run took 2 h 20 min; the start's build before it took
2 h 4 min.

What is thin
------------

The tile's FF hold, +5.0 ps, is the whole block's worst hold in flat timing,
at the 5 ps asked. Sign-off's count of rerouted nets (2,750) exceeds the
flow's (2,179), and the difference was not traced. The IR and power figures
rest on the macros' typical-only views and the specification's macro
powers, so they are estimates. The DRC deck ran on 276 of the 1,378 windows
in each of two draws, at most 552 in all. The integration notes' OpenSTA listing of the top's output fan-in was
not repeated on this top.

