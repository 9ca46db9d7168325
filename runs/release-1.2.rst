release-1.2: make signoff from a clean checkout of 3b9f833
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``3b9f833`` with an empty build folder, from 12:38 to 15:47 on this machine,
two steps at a time. Against release 1.1 (``54bd7cb``) it carries the top's
estimates fitted to extraction (``runs/top-correlate-1.rst``), the routing
stage's slew and hold margins on them (``runs/top-flow-1.rst``), and the ECO
on extracted parasitics that routes only the nets whose connections changed,
with the three fixes that ``release-1.2-first`` led to
(``runs/release-1.2-first.rst``); the RTL did not change. The top's routing
ran on 12 threads and the sign-off on 10 jobs. The step summary is
``release-1.2/steps.txt``, the verdict lists ``release-1.2/pau_tile_signoff.txt``,
``release-1.2/pau_top_signoff.txt``, ``release-1.2/pau_tile_release.txt`` and
``release-1.2/pau_top_release.txt``, the flat timing table
``release-1.2/flat_timing.txt``, and ``runs/signoff.csv`` holds the figures
that both recorded sign-off runs wrote.

Every step passed, both levels gave SIGNOFF PASS, and ``make`` ended without
an error. The final top's DEF and netlist are byte for byte those of
``release-1.2-first-eco``, the ECO rerun on the first run's build, and every
figure below equals that run's.

Tile
----

The tile rebuilt to the layout of release 1.1 (same figures, and the 20
figures that ``--record`` wrote equal to release 1.1's)::

    SIGNOFF PASS pau_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Func setup +16.8 ps at SS, hold +5.0 ps at FF (4.951 ps), IR drop 0.34% VDD
and 0.49% VSS against 0.8%, 13.27 mW at SS (an estimate), 9,494.5 um2 of
die. ``signoff run signoff/pau_tile.toml --release -j 4 --out
build/signoff/pau_tile.release`` on the same build
(``release-1.2/pau_tile_release.txt``), started after the tile's sign-off
step while the top was being built::

    SIGNOFF PASS pau_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tile's flow did not change in release 1.2: on release 1.1's routed tile
the correlation (``runs/top-correlate-1.rst``) found a uniform clock shift
and an endpoint hold spread of 2.8 ps, not the top's gap.

Top
---

==================  ==========================================================
stage               figures (flow estimates until extraction)
==================  ==========================================================
synthesis to scan   45,049 cells after synthesis
clock tree          tap groups 618 to 636 ps at SS (target 623.6 ps); after
                    repair setup -1.9 ps at SS, hold +9.2 ps at FF; 1,786
                    clock buffers kept from repair
global route        no overflow; before repair setup +0.8 ps, hold -5.4 ps
                    at FF; after repair setup +15.8 ps at SS, hold +6.2 ps
                    at FF
detailed route      19,261 violations after the first pass, then 2,967,
                    2,070, 69, 5, 5, seven passes at 1, and 0 (14 passes;
                    45 minutes for the stage, 30.4 GB)
extracted           setup -32.0 ps at SS (TNS -220.5 ps), hold -15.1 ps at
                    FF (TNS -137.9 ps)
ECO                 13 slew buffers (10% margin on extracted parasitics);
                    16 delay cells on paths within 10 ps of setup, 12 taken
                    out and 4 kept for hold; 253 hold buffers (to 10 ps);
                    270 cells new or resized, 547 nets with changed
                    connections. The first routing stopped on
                    ``g_port\[1\].u_force.g_queue\[0\].sum\[35\]$_DFF_P_/SE``
                    (DRT-1231, 5.8 minutes); ``flow/top/eco.sh`` ran it again
                    with that cell's nets, 551 nets in all: 1,016, 325, 311,
                    4 and 0 violations (31.5 minutes, 30.3 GB). After it
                    setup -32.0 ps at SS (TNS -136.4 ps), hold +9.0 ps at FF
setup ECO           206 cells faster in two rounds, no routing: setup
                    +25.6 ps at SS, hold +8.8 ps at FF
final               57,495 cells, 8,887.2 um2, 4.9% SLVT, 50.2% utilization
==================  ==========================================================

The sequence is that of ``release-1.2-first`` and its ECO rerun to the
violation and the picosecond: the routed database's DRC counts after each
pass and every slack printed by the flow are equal, and so is the access
pin on which the ECO's first routing stops.

The top passed its whole sign-off (``release-1.2/pau_top_signoff.txt``)::

    SIGNOFF PASS pau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===================================================
check                      figure
=========================  ===================================================
setup, func                +25.9 ps at SS (``u_drain.fz_valid`` to
                           ``u_drain.out_data[49]/D``), +138.2 ps at TT,
                           +198.2 ps at FF
hold, func                 +12.4 ps at SS, +13.0 ps at TT, +8.8 ps at FF
                           (``u_import.g_bank[0].u_bank.a2_fx[13]`` to
                           ``u_import.g_bank[0].u_bank.rd_fx[13]/D``)
shift mode                 setup +670.3 ps at SS; hold as func
port registers' clock      29.5 / 22.1 / 22.1 ps from their mean at SS / TT /
                           FF (at most 45.5), none of 956 over
register clock slew, TT    49.3 ps at
                           ``g_port[3].u_force.u_intake.g_entry[0].value[45]``
                           (at most 60), none over
slew and capacitance       no pin over; worst slew 282.9 ps at SS (at most
                           320), capacitance 15.1 fF at FF (at most 23.04)
power grid                 0 supply pins on no net
static IR drop (estimate)  1.61% VDD, 1.69% VSS (10.7 mV) against 2.2%, worst
                           over tile 0 at (70.2, 212.8) um
power at SS (estimate)     96.55 mW with the four tiles
routing, DRC, LVS          0 opens, 0 shorts, 0 router violations; 258 rules
                           of the deck; LVS passes
coverage, mutants          100% lines, 99.0% branches; 28 of 30 and 20 of 20
cells                      57,495 routed (at most 86,000)
=========================  ===================================================

Against release 1.1 the top's setup at SS grew from +10.7 to +25.9 ps and
its FF hold from +2.8 to +8.8 ps; the port registers lie closer to their
mean (29.5 ps at SS against 38.3 ps), and the register clock slew at TT rose
from 42.0 to 49.3 ps, within its 60 ps.

Flat timing
-----------

The run's ``flat-timing`` step (``release-1.2/flat_timing.txt``)::

    mode  corner check      WNS       TNS tile0_in tile0_out tile1_in tile1_out tile2_in tile2_out tile3_in tile3_out
    func  SS     setup     16.8       0.0    133.4    309.1    273.1    215.5    207.3    361.0    192.6    289.8
    func  SS     hold      12.4       0.0    101.7     40.5     96.7     59.8    116.0     41.5    126.3     57.5
    func  FF     setup    205.7       0.0    315.6    543.7    543.7    480.6    480.6    580.7    497.3    500.1
    func  FF     hold       5.0       0.0     38.2     17.7     29.5     16.8     42.4     20.5     50.8     30.0

Both modes meet setup and hold at SS and FF, at every input and output of
the four tiles and on the top's own paths (shift mode in the file). The
worst setup (+16.8 ps) and the worst hold (+5.0 ps) both lie inside a tile
and equal the tile's own figures; the tiles' inputs and outputs keep at
least 133.4 ps of setup and 16.8 ps of hold. The table is equal, line for
line, to that of ``release-1.2-first-eco``.

Margins after the last routing change
-------------------------------------

The final database keeps, in sign-off and in flat timing:

==================  ============  ============  ==============  ===============
figure              asked         top           flat, all       flat, the top's
                                  sign-off      paths           own paths
==================  ============  ============  ==============  ===============
setup at SS         >= 10 ps      +25.9 ps      +16.8 ps        +25.9 ps
hold at FF          >= 5 ps       +8.8 ps       +5.0 ps         +8.2 ps
==================  ============  ============  ==============  ===============

The flat worst figures lie inside a tile, where the tile's own sign-off
reads +16.8 ps and +4.951 ps, the tile's figures of release 1.1. The top's
own worst flat hold is ``pair1_ready`` to ``g_port[1].u_pair.tail[0]/D``,
where the top's sign-off reads +14.9 ps for the same endpoint
(``timing/func/FF/sta.tsv``). The path is an input port's: flat timing takes
the mean clock arrival that the port budgets count from over the registers
of both levels (``flow/flat_timing.tcl``, constraints), so the input delay
counts from another reference register than in sign-off, here from an early
clock arrival of 331.8 ps at FF. Which register that is was not printed. The top's own worst flat
setup is the sign-off path, ``u_drain.fz_valid`` to
``u_drain.out_data[49]/D``. Both are read from the
worst paths that ``make flat-timing`` reports (``build/flat/func_FF/hold.rpt``,
40 paths sorted by slack from +5.0 to +15.5 ps, and
``build/flat/func_SS/setup.rpt``).

The tile stays at +5.0 ps of FF hold and +16.8 ps of SS setup, as in release
1.1. The last routing change at the top is the ECO's; the setup ECO after it
only swaps cells of one footprint, and its hold figure (+8.8 ps at FF) is
the one sign-off reads.

Own checks
----------

``check-xprop``, ``check-slvt`` (tile 11.6%, top 4.9%), ``check-tile-shape``
(aspect 1.500, 60.1%), ``check-floorplan-top`` (0 misses) and
``check-scan`` (5 chains, 8,845 flops at most, flushed in 53,120 cycles)
passed, and ``make handoff-views`` built the 24 views with their read-back
checks; the manifest names commit ``3b9f833`` without local changes.

``make integration-notes RUN=release-1.2 COMMIT=3b9f833`` on this build
wrote the notes' tables (``doc/integration/``). On the routed top the mean
``clk_core`` arrival at the registers is 600.1 ps at SS (66% of the period;
release 1.1 606.9 ps), and the tree has 1,777 buffers. The read-back's
largest difference between view and layout is 1.5 ps at the top and 0.8 ps
in the tile (tolerance 2 ps); a hold check against the late view alone would
be off by up to 32.5 ps at the top (``scan_out[3]``, SS) and 19.4 ps in the
tile.

Listed in OpenSTA on ``build/pau_top/final.odb`` with the SS libraries, the
tile's SS view and ``constraints/pau_top_func.sdc`` (``get_fanin -to $port
-startpoints_only -flat`` for each output port): 354 of the 360 outputs
start only at the top's own scan flops (SDFHx1, SDFHx3), none at a tile, and
the other six, ``drain_data[106]`` to ``drain_data[111]``, are constant.
That script was run by hand and is not part of the flow.

Release
-------

``signoff run signoff/pau_top.toml --release -j 10 --out
build/signoff/pau_top.release`` on this build, after the recorded run,
compared with the figures that run had written
(``release-1.2/pau_top_release.txt``)::

    SIGNOFF PASS pau_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` item found the 23 figures within their tolerance of those
that the recorded run wrote to ``runs/signoff.csv``, and its ``levels`` item
read the tile's ``--release`` report (PASS). It ran from 15:46 to 16:47 on
10 jobs. As in the recorded run, the DRC deck ran on a sample of 276 of the
die's 1,378 windows, the tool's own draw; the other windows were not
checked by this run. A second draw on the same build, ``signoff run
signoff/pau_top.toml --only drc --seed 2 -j 8`` (a review run, not a
sign-off; ``release-1.2/pau_top_drc_seed2.txt``), ran the deck on another
276 windows in 31 minutes and passed. The two draws cover at most 552 of the
1,378 windows; how far they overlap the tool does not say.

Stage times
-----------

The top from placement to GDS on this machine (s), against release 1.1:

==================  ============  ============
stage               release-1.1   release-1.2
==================  ============  ============
place                    299           267
clock tree               483           626
route                  3,048         2,702
ECO extraction             -            33
ECO                    2,540           348 (stopped, DRT-1231) + 1,890
setup ECO                 92            92
hold ECO               1,710             -
final, GDS               171           179
total                  8,343         6,137
==================  ============  ============

The top builds in 102 minutes against 139, 37 minutes less. The ECO cells:

==================  ==========================  ==========================
                    release-1.1                 release-1.2
==================  ==========================  ==========================
ECO                 1,102 delay cells, every    13 slew buffers, 12 delay
                    signal net routed again     cells out, 253 hold
                    (20,298 violations to 0)    buffers; 551 nets routed
                                                again (1,016 to 0)
setup ECO           293 cells swapped           206 cells swapped
hold ECO            8 delay cells, 797 nets     none (stage removed)
                    routed again
==================  ==========================  ==========================

What is thin
------------

The tile's FF hold, +5.0 ps, is the whole block's worst hold in flat timing,
at the 5 ps asked; its setup is +16.8 ps. The top's first ECO routing stops
on one pin without an access point in every run of this database, and
costs 5.8 minutes before the rerun. The clock-tree database of this run
differs from that of ``release-1.2-first`` in a few bytes (an order of
object ids) while everything after it times and routes the same. The IR and
power figures rest on the macros' typical-only views and the specification's
macro powers, and are estimates.
