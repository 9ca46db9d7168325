change-1: the pair counters on release 1.2's routed top
======================================================

The first run of the release 1.3 change, on release 1.2's own build (the
``release-1.2`` build folder, which is the clean build of ``3b9f833``) as the
start, from the development commits ``dce0d25`` to ``41b466b``. It was run
stage by stage with ``make top-change top-final`` on 12 routing threads, with
``TOP_START_BUILD`` set to that folder. It is not a clean run: the release
run of release 1.3 builds the start itself with ``make start``.

Patch
-----

The change's RTL was synthesized with release 1.2's script. Its netlist has
45,403 cells (release 1.2: 45,049) and 12,040 flops (11,972). ``change.py``
took the gates in front of the 17 read data bits and the 68 new count
registers::

    registers added 68
    registers changed 17
    gates 752
    registers whose gates differ in form 6331

The last line is why the changed registers are named: synthesis maps the
whole design afresh, and 6,331 registers' gates differ in form although only
the 85 change in function. Sign-off's ``equiv`` proves the rest.

Placement and repair
--------------------

The change stage tapped 210 start nets, removed 191 cells of the old read
mux and added 1,030 cells, which legalizing moved by 15.7 um at most. Every
count register joined the clock leaf and scan chain of a start register at
most 38.3 um away, 35 of them ahead of one register of port 0's credit pipe. Every count lies near the register file, pulled there by the
read mux and the step start, so the four handovers cross the block from the
south strip.

On placement estimates the handover nets came first. Each drove its count's
gates over the whole way unbuffered::

    g_port[3].u_count.count[16]$_SDFFE_PP0P_/D  slack -694.44 (VIOLATED)

With start cells and nets held, slew repair put 10 buffers on four nets and
setup repair resized 30 new cells. The new paths then kept +12.1 ps of setup
at SS and +12.2 ps of hold at FF, and the count logic's RTL was left without
a pipeline stage. The count adds only under the handover's select
(``pau_top_count``), so the carry chain runs from the count's own registers.

Routing
-------

The first run of the stage routed the 1,420 changed nets. Its third pass
stopped after 30 minutes::

    [INFO DRT-0199]   Number of violations = 2373.
    [INFO DRT-0199]   Number of violations = 478.
    [ERROR DRT-1231] Pin u_bcast.second_addr\[5\]$_DFF_P_/SI does not have access point

The SI net there was not changed. Its kept wire has a vertex inside the pin on
an edge of the third pass's boxes, which are shifted by five gcells, the
pattern of ``runs/top-eco-access.rst``. The box-edge check over the first
three passes' boxes names that net among 36 on the start. With those 36
nets routed again too (1,456 in all), the stage ran once::

    [INFO DRT-0199]   Number of violations = 2641.
    [INFO DRT-0199]   Number of violations = 523.
    [INFO DRT-0199]   Number of violations = 433.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 0.

ECO and final
-------------

On extracted parasitics the routed change kept +20.6 ps of setup at SS, on
the handover path of port 2 (its wire buffers take 150 ps, and the count
register's clock is 78 ps earlier than the handover's), and +5.6 ps of hold
at FF. The ECO added one slew buffer and 20 hold buffers and routed 42 nets
again, with no delay cell taken out. The threshold-voltage ECO made 6 cells
faster.

=========================  ==========  ==========  ============  ===========
stage                      setup SS    hold FF     cells added   time
=========================  ==========  ==========  ============  ===========
start (release 1.2 final)  +25.6 ps    +8.8 ps                   
change, extracted          +20.6 ps    +5.6 ps     1,042         1,734 s
ECO                        +20.1 ps    +9.8 ps     21            1,723 s
threshold-voltage ECO      +25.1 ps    +9.8 ps     (6 faster)    87 s
final                      +25.1 ps    +9.8 ps                   135 s
=========================  ==========  ==========  ============  ===========

Figures are the flow's own (OpenSTA on the stage's extraction). The final top
has 58,367 cells (start 57,495) at 50.3% utilization. From the new netlist to
GDS the change took 63 minutes (synthesis 31 s, change 29 min, extraction
30 s, ECO 29 min, threshold-voltage ECO 1.5 min, final 2.3 min, GDS 24 s),
against 102 minutes from placement to GDS for release 1.2's top. Both
detailed routings take about 25 minutes for a few hundred nets, since the
router's first passes go over the whole die.

Two faults of the stage showed here and are mended for the next run. The new
registers were named without escaped brackets, so the final extraction's SPEF
did not find their pins (STA-1648 on their D pins). They were renamed on the
final database with a one-off script ahead of sign-off, which also wrote the
DEF and netlist again, and the stage now names them as the start's. And
``make top-final`` began to rebuild the tile through the GDS merge's
prerequisite, in the start's own build folder through a link, before it was
stopped in the tile's routing; the tile's final database, DEF, GDS and views
were not touched. The merge now takes the tile's GDS from the start without a
rule, and the GDS of this run was streamed by hand with the same command.

Sign-off
--------

``signoff run signoff/pau_top.toml -j 10`` on that final top (verdict lines
in ``change-1/pau_top_signoff.txt``) ran until ``ir`` and was then stopped to
free memory for the ECO run below, so ``clocks``, ``routing``, ``sdc``,
``constrained``, ``exceptions``, ``goals`` and ``record`` were not judged.
``frozen`` passed with the 68 count registers as new clock sinks and the 191
removed cells as its only exceptions, and no start cell moved. ``equiv``
proved the layout against the new netlist and ``rtl`` against the patched
RTL. ``gatesim``, ``bench``, ``mutants`` (28 of 30 and 20 of 20, the
survivors of release 1.2), ``coverage``, LVS, DRC, ``crossings``, ``grid``,
``ir`` and the other layout checks passed. Two checks failed::

    fail slew/func/SS: 46 pins over; worst g_port[2].u_count.count[1]$_SDFFE_PP0P_/SE 0.4108 ns (at most 0.32)
    fail hold/func/FF: -0.014345 ns (at least 0), u_bcast.second_data[45]$_DFF_P_/QN to
         g_port[0].u_count.count[0]$_SDFFE_PP0P_/SI; 3 of 25853 endpoints miss

The nearest start register of 35 count registers was one register of port
0's credit pipe, so they all took its clock leaf (57 sinks then) and its scan
enable net. In the hold path the leaf's wire to the count register's clock pin
takes 42.5 ps with a slew of 129 ps, which also puts the clock pins over the
60 ps clock slew target. The flow saw neither, since its SPEF missed the new
registers' pins: its own final timing read +9.8 ps of hold at FF. The stage
now gives each start register one new register and each leaf four at most
(``TOP_CHANGE_LEAF_SINKS``).

What was not run
----------------

No run of the stage with both fixes has reached sign-off yet. The flat timing,
the scan check's tile part, the slew and threshold checks and the hand-off
were not run on this top. ``make check-scan-top`` passed on it (chain 0 grew
from 8,845 to 8,913 flops, 53,528 cycles).
