tile-final-1: the tile from placement to GDS
============================================

This is the first run of the tile through the clock tree, routing and fill to
``final.odb``, ``final.def`` and ``final.gds``, with the top's views written
from it, and the first whole sign-off run of the routed tile. It starts from
``build/pau_tile/place.odb`` of run ``tile-place-2``.

Stages
------

=====================  =====================================================  ==========
target                 what it does                                           run time
=====================  =====================================================  ==========
``make tile-cts``      tree for clk_core, SRAM clocks, setup and hold repair  88 s
``make tile-route``    global route, repair, detailed route                   648 s
``make tile-final``    fill, supply connections, extraction, GDS              34 s + 30 s
``make tile-views``    abstract LEF, Liberty at SS, TT and FF                 60 s
``signoff run``        the whole sign-off, ``-j 8``                           about 7 min
=====================  =====================================================  ==========

The openroad stages ran with 8 threads, detailed routing with the pinned 6
(``TILE_ROUTE_THREADS``). With 8 threads an earlier routing took 497 s.
Every openroad stage times SS and FF together. ``scan_en`` and ``test_mode``
are left free there, so the hold repair also covers the shift mode's chain
paths and the reset that test mode takes straight from ``rst_core_n``.

Clock tree
----------

The tree is built on M5's wire resistance (``set_wire_rc -clock -layer M5``)
from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``, with the SRAM clock pins taken
off the net beforehand. The tree builder still puts the 98 clock gates on a
tree of their own, but their flops came out within a few ps of the ungated
ones on average (mean arrival 259 ps at SS, 146 to 151 ps at FF).

Each SRAM clock pin loads 25 fF. In ``tile-route-0`` the pins hung straight on
the leaf net of the nearest flop. That leaf then arrived about 60 ps after the
mean, with 95 ps of slew at the macro, so the SRAM read path into the
accumulator lost 110 ps against its gated flops:

.. code-block:: text

   335.3  335.3   clock network delay (propagated)
    95.2    0.0  335.3 ^ u_acc.u_ram_xy.u_macro/rclk (fakeregfile_128x64)
   ...
   225.8 1134.8   clock network delay (propagated)     (u_acc.a2_fx[31], gated)
                              -6.2   slack (VIOLATED)  (at global route)

Now each macro gets a ``BUFx12`` of its own, fed from the ungated tree net
whose arrival plus about 70 ps of buffer and wire is nearest the registers'
mean arrival at SS. The accumulator's read clock then arrives at 264 ps
(late, SS, with 69 ps of slew), against a mean of 259 ps.

Hold needs 3,931 delay cells after the tree. They are ``HB4xp67`` (RVT), which
the platform's ``*xp*`` pattern bars and the flow frees for the hold repair
alone. 3,464 of the repaired endpoints are scan inputs (chains stitched
flop to flop with no logic between), 103 are SRAM inputs and 516 are functional.
A first attempt with only the usual buffers, and a 12 ps margin, stopped at
the resizer's buffer limit (RSZ-0060) after 4,802 buffers. The hold margin is
10 ps, so that hold at the top, where flat timing reads a block's hold a few
ps worse, stays positive.

Routing
-------

Global routing uses M2 to M5 at a 0.25 adjustment, with no overflow and 27 %
of the resources. Setup read 23 ps short at global route and was repaired to
+8.5 ps (156 more hold buffers). Detailed routing ended with no violation
after four optimization passes. ASAP7's technology LEF has no antenna rules,
so no diodes were needed. Fill is plain ``FILLER`` and ``FILLERxp5`` cells of
each threshold voltage, in every row. The GDS is streamed with the platform's
layer map from a technology file written next to the DEF, with the three
macros left as empty cells.

Results
-------

Sign-off timing is on parasitics extracted from the final layout.

=====================  ================  ==================  ===============
                       placement         routed, flow        routed, signoff
=====================  ================  ==================  ===============
setup WNS, SS          63.4 ps (ideal)   22.5 ps             22.5 ps
setup TNS              0                 0                   0
hold WNS, FF           8.6 ps (SS)       6.8 ps              6.8 ps
cells                  21,983            26,797              26,797
cell area              3,887 um2         4,469 um2           4,469 um2
utilization            53.8 %            60.2 %              60.2 %
SLVT share             13.3 %            11.0 %
router violations                        0                   0
IR drop                                                      0.96 %
=====================  ================  ==================  ===============

Sign-off figures in both modes (ps):

=====  ======  =========  ========
mode   corner  setup WNS  hold WNS
=====  ======  =========  ========
func   SS      22.5       20.6
func   TT      198.3      13.2
func   FF      279.7      6.8
shift  SS      5,239      20.6
shift  TT      5,459      13.2
shift  FF      5,582      6.8
=====  ======  =========  ========

Clock skew is 65 ps, port skew 26 ps and clock slew 33 ps. The workload's
power is 13.47 mW at SS, of which 6.2 mW is the macros' specified figures
(1.8 mW for each 128x64 macro, 0.8 mW for the 32x46), added once because the
sign-off copies of their Liberty views carry no internal or leakage power.
``power/instances.tsv`` lists the macros only with the switching of their
output nets (1 to 59 uW), and sums to 7.27 mW. The DRC deck found no marker
outside the rules that stock blocks break too, and LVS traced every pin.

IR drop
-------

The tile is fed only where the top's M8 straps cross its M5 straps, at 154
points on VDD and 168 on VSS. The first whole run read 1.20 % on VDD and
1.04 % on VSS, against a limit of 1.0 %:

.. code-block:: text

   fail drop/VDD: 1.2017 % (at most 1), 7.57 mV at u_acc.u_ram_zc.u_macro_clock_buffer (28.458, 32.67)
   fail drop/VSS: 1.0398 % (at most 1), 6.55 mV at u_acc.u_ram_xy.u_macro_clock_buffer (11.988, 32.94)

Only ten nodes were over 1 %, all at the ends of the rows in the accumulator
channel. The rows stop at the macros' halo, so their last 5 um of rail is fed
from one strap only, and the new SRAM clock buffers (27 uW each) had been
legalised right there. The rest of the tile stayed under 0.8 %. The buffers now
stand a third of the way from their macro to the tree net that feeds them,
and the drop is 0.96 % on VDD (6.06 mV) and 0.56 % on VSS. The worst node is
still the buffer of ``u_acc.u_ram_zc``, which the legaliser put at the west end
of a row on the other side of that macro (41.96, 32.67), so the margin is
thin. Keeping the SRAM clock buffers a strap pitch away from any row end
would remove the hot spot.

Sign-off
--------

The first whole run also failed ``structure`` and ``crossings``: the nine
``stream_index`` bits of ``force_data`` are unread by design, and ``tile_id``
is asynchronous by its false path. Both are now listed in the configuration
with their reasons. ``record`` had no row yet, so the next run wrote
``runs/signoff.csv`` with ``--record``. The run after that, on the same
layout, ended ``SIGNOFF PASS pau_tile: 28 passed``.

Not checked
-----------

The DRC deck ran on 36 of the die's 108 windows. Timing and power of paths
through the macros rest on their typical-only views. Sign-off proves the
netlist against the RTL with ``scan_en`` at 0 only, so the chains have not
been shifted in simulation. The IR drop is static. The top has not yet been
rebuilt on these views (``make tile-views`` copies them into
``build/pau_top/views``).
