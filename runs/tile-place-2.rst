tile-place-2: the tile through placement
========================================

This is the reference run of ``make tile-place`` on the complete tile RTL. It
meets the placement target (WNS no worse than -45 ps) with 63 ps to spare.

Synthesis
---------

================================  ====================================
standard cells                    22,511 (3,460 um2), 4 macros
flops                             5,870, all DFFHQNx1 in LVT
SLVT share                        17.4 %
================================  ====================================

Floorplan
---------

The outline holds the synthesized cells, the growth of every DFFHQN into its
SDFH twin (428 um2), the macros (1,025 um2) and an estimate of the taps
(57 um2) at 54 % utilization, so about 9,200 um2 of core at an aspect of 3:2.
Both sides are rounded to 1.08 um (20 sites, 4 rows), which gives a core of
116.64 x 78.84 um and a die of 118.80 x 81.00 um with a 1.08 um margin.

====================  ==================  ==============  ======  ==============
macro                 master              lower left      orient  pins face
====================  ==================  ==============  ======  ==============
u_acc.u_ram_xy        fakeregfile_128x64  1.08, 1.10      MY      east
u_acc.u_ram_zc        fakeregfile_128x64  31.04, 1.10     R0      west
u_pairs.u_pair_ram    fakeregfile_32x46   111.64, 1.10    R0      west
u_sweep.u_home_ram    fakeram7_128x64     101.00, 29.71   R0      west
====================  ==================  ==============  ======  ==============

The two accumulator halves face each other across a 21.6 um channel at the
south edge, which holds their update logic and takes the force pins. The
channel leaves 17.6 um of rows between the 2 um halos, above the 14 um under
which a row gets no tap. The pair queue stands in the southeast corner under
the pair pins, and the home store on the east edge at mid height, facing the
lanes. The M5 straps are 0.12 um wide, VDD and VSS alternating every 2.7 um
(5.4 um pitch for each net), with the first and last VDD strap 1.62 um inside
the core on either side, so the mirrored copy has its straps at the same
places.

Scan and placement
------------------

The four chains hold 1,468, 1,468, 1,468 and 1,466 flops, with 7.5 mm of wire
between flops in all. ``scan_en`` gets a tree of 96 buffers under its input
buffer.

=====================  ===========
setup WNS / TNS        63.4 / 0 ps
hold WNS               8.6 ps
cells                  21,983 (3,887 um2), 1,292 taps
utilization            53.8 %
SLVT share             13.3 %
trial global route     0 overflow, 24 % of M2 to M5 used
=====================  ===========

Timing is at SS with 5 % OCV, 10 % on the macros, 27 ps of setup uncertainty,
ideal clocks and placement parasitics. The worst path runs from the registered
home record into a lane's squares:

.. code-block:: text

   Startpoint: u_sweep.home_position[51]$_DFF_P_
   Endpoint: g_lane[2].u_lane.g_square[2].low[0]$_SDFF_PP1_
       11   12.1  121.1  113.2  113.2 v u_sweep.home_position[51]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       18   13.7   98.2   65.9  179.1 ^ _31045_/Y (INVx2_ASAP7_75t_SL)
       ...   (17 more stages)
                              777.1   data arrival time
                              840.5   data required time
                               63.4   slack (MET)

The home record fans out to all four lanes from an SDFHx1, so 180 ps go before
the first gate of the difference. Timing repair after the clock tree can size
that flop and its inverter.

Run time and checks
-------------------

=================================================  ============
make tile-synth                                    47 to 72 s
make tile-floorplan                                6 to 8 s
make tile-pdn                                      12 to 19 s
make tile-scan                                     1 to 2 s
make tile-place                                    93 to 193 s
signoff run ... --early build/pau_tile/place.odb   27 to 46 s
make check-floorplan                               2 s
=================================================  ============

The ranges come from four runs on one machine that other jobs shared, each
openroad stage with 4 threads. The whole takes 3 to 6 minutes. The early
sign-off passed lock, the tap rule, ``sdc``, ``constrained`` and
``exceptions`` in both modes once the configuration listed the port budgets,
and ``flow/check_floorplan.py`` found no miss.

Not checked here: the clock tree, routing, hold at the fast corner, IR drop,
and shift-mode timing of the registers behind clock gates, which OpenSTA leaves
untimed while ``scan_en`` is held at 1.
