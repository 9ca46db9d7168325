Balchik-PAU top-level floorplan
===============================

``pau_top`` is an L around the node's link-interface block, which takes the
north-east corner of the bounding box. The die is that bounding box, 523.80 x
258.12 um, and the notch is 383.40 x 85.32 um, 24% of it. Three tiles stand
in a row along the south leg and the fourth ends the short west leg. The
scripts find every tile, macro and pin by query (``flow/top/floorplan.tcl``),
so the numbers below follow the tile outline that the tile flow delivers.

.. image:: images/pau_top_place.png
   :alt: placed pau_top: the L, the hatched notch, four tiles, two halo macros
         in the south-west and eight bank macros under the notch

The picture shows the placed top. Tiles are orange, the halo store green, the
import banks purple, the top's own cells blue dots, and the red edge of each
macro is the side its pins are on. Ports are red ticks on the west and south
edges.

Outline
-------

Everything is sized from the tile and one pitch. The tile's outline is
118.80 x 79.92 um (9,494 um2), the size that 54% utilization gave at RTL
freeze. It has been fixed since then (``TILE_CORE_WIDTH`` and
``TILE_CORE_HEIGHT`` in ``flow/tile/tile.mk``), so a late netlist change cannot
move it, and the specification's goal of 9,500 um2 holds it. The pitch is that of the top's M8 straps,
10.8 um, which is five times 2.16 um, the smallest length that is a whole
number of rows (0.27 um), sites (0.054 um) and M3 and M5 tracks (0.036 and
0.048 um). Every tile origin, the south strip and the notch's inside corner sit
on this pitch.

==========================  ===================================  ========
size                        rule                                 um
==========================  ===================================  ========
channel between tiles       smallest gap of at least 1.2 um      10.80
                            that keeps tile origins on the
                            pitch (at most 12)
south strip                 two pitches, for the pair buffers    21.60
                            and force registers under tiles 1-3
bank strip                  66.6 um or more (bank macros of      70.20
                            33.6 um, halos and a band of rows
                            for the banks' buses and the
                            broadcast stages), up to pitch
notch's inside corner, x    tile 0 at one pitch from the west    140.40
                            edge, its width and 2 um, up to
                            pitch
notch's inside corner, y    south strip, tile and bank strip     172.80
die width                   corner x, three tiles, two           523.80
                            channels and 5.4 um at the east
die height                  corner y, tile 0 and 5.4 um above    258.12
==========================  ===================================  ========

The core is the die less 1.08 um on each side. Rows that would reach the notch
stop 1.08 um short of it, so no rail touches its edge.

Without the notch the core is 101,312 um2. The tiles, macros and taps take
about 42,000 um2 of it, and the top's own cells about 7,500 um2 after
placement, so the cells, taps, macros and tiles cover 49% of the core. The top's
cells fill only about a sixth of the rows that are left. The placer therefore
runs at a target density of 0.70, which keeps each unit's cells together: at
0.55 the force queues spread out and missed setup by 89 ps (runs
``top-place-2`` and ``top-place-3``).

Notch
-----

The notch is a hard placement blockage with routing obstructions on M1 to M9
over exactly its area. Rows end short of it and pdngen leaves it without
straps, because the obstructions cut them. The notch's edges carry no pins.
The north and east edges of the die lie wholly or partly on the notch, and the
top puts no pin there at all.

Tile contexts
-------------

=====  =================  ======  ===============================================
tile   lower left (um)    orient  context
=====  =================  ======  ===============================================
0      10.8, 172.8        R0      end of the short west leg, beside the notch
1      140.4, 21.6        R0      at the notch's inside corner
2      270.024, 21.6      MY      mirrored about its vertical axis
3      399.6, 21.6        R0      east end, farthest from the halo store
=====  =================  ======  ===============================================

Tile N is the instance ``g_tile[N].u_tile``, found by its master. Each is
placed with ``place_macro``, which keeps the mirrored copy's pins on the top's
M5 tracks and for that moves it 24 nm east of the pitch. Its y origin stays on
the pitch. The tile's M5 straps are symmetric about its vertical centre line,
so the mirrored tile has them at the same places as the others.

Tile 0's north edge carries its broadcast, status and chain pins. The top
reaches them over the tile on M6 and M7 and through the 5.4 um band between the
tile and the die's north edge. Its south pins face the corner region, which
holds its pair and force pipeline registers.

Macros
------

All macros are R0 or MY, so their pins stay on horizontal M4 along one long
side. Each faces the logic that uses it.

=======================  ==================  ==================================  ======
macros                   master              place (um)                          orient
=======================  ==================  ==================================  ======
halo store A and B       fakeram_256x64      10.8, 10.8 and 10.8, 53.88,         MY
                                             stacked 1.08 um apart
bank 0 to 3, ``xy``      fakeregfile_128x64  centre of bank strip quarter N,     MY
                                             8.1 um west of it, y 138.14
bank 0 to 3, ``zc``      fakeregfile_128x64  8.1 um east of the centre           R0
=======================  ==================  ==================================  ======

The halo store stands in the south-west of the corner region, next to the
position pins, and its pins face east towards the position intake and the
broadcast source. The two macros of each import bank face each other across
16.2 um that hold the bank's accumulator pipeline. The four banks are spread
evenly over the bank strip, 94.5 um apart, flush under the notch, which leaves
a band of rows above the tiles for the banks' buses and the broadcast and
status stages. The macros block M1 to M4, so over their columns the strip's
lower M2 and M4 tracks carry the roughly 1,200 nets that cross it there. With a
strip of 48.6 um global routing overflowed beside bank 1 (4,033 after three
passes, run ``top-place-9``); at 70.2 um only 350 were left, all on M6.

Pins
----

======  ==================================================  =====  ======
edge    ports                                               bits   layer
======  ==================================================  =====  ======
west    ``pos_*``, ``rst_core_n``, ``scan_en``,             358    M4
        ``test_mode``, ``scan_*``, ``drain_*``,
        ``clk_reg``, ``rst_reg_n``, ``reg_*``
south   ``pairN_*`` and ``forceN_*``, N = 0 to 3,           649    M5
        ``clk_core``
======  ==================================================  =====  ======

West pins go from south to north in the order of the table, evenly over the
corner region's part of the edge (y 2.09 to 156.3 um), one every 0.432 um (9
M4 tracks). The position input is thus next to the halo store, and the
register port is at the north end.

``clk_core`` enters on the south edge under tile 1, at the free M5 track
nearest x = 221 um, where the clock trunk's longest paths are balanced
(*Balchik-PAU plan*, Clock distribution at the top). It stood on the west edge
until ``signoff-1``.

Each south pin sits under the tile pin that it serves: ``pairN_data[k]`` under
tile N's ``pair_data[k]``, ``pairN_ready`` under ``pair_credit``,
``forceN_data[k]`` under ``force_data[k]``, and ``forceN_ready`` next to
``force_valid``. The x positions come from the placed tile's pins, so they
follow the mirror of tile 2. Two ports that would share a track move to the
nearest free one. Tile 0's ports lie on the corner region's part of the south
edge, within tile 0's x range.

Channels and regions
--------------------

The channels between tiles 1, 2 and 3 are 10.8 um wide and have rows. The
corner region (x below 140.4, y below 172.8) holds the halo store, the position
intake, the drain, the register port, the resets, the step control and
interface 0's pair and force pipelines. The bank strip holds the import banks
and queues and the broadcast's shared stages, and the south strip the pair
buffers and force registers of interfaces 1 to 3. The broadcast's last stage,
one copy for each tile, is placed by script next to the tile pins that it
drives, before global placement (``TOP_TILE_STAGES``): left to the placer,
tile 3's copy stood by the bank strip and drove about 450 um of wire to the
tile. The long wire is then on the path into the copy, which has the whole
cycle.

Power grid
----------

The top's grid (``flow/top/pdn.tcl``) is fed from the top on M9 and reaches
the tiles and the top's own rows through M8.

=====  ====================================  ==========  =========  =============
layer  use                                   width (um)  pitch      direction
=====  ====================================  ==========  =========  =============
M1     rails of the top's rows               0.018       0.54       horizontal
M2     rails, on M1                          0.018       0.54       horizontal
M5     straps over the top's rows and        0.12        5.4        vertical
       macros (2.16 over the macros)
M8     straps over the whole L               1.6         5.4        horizontal
M9     straps over the whole L, pins         1.8         10.8       vertical
=====  ====================================  ==========  =========  =============

The pitch is that of each net, and VDD and VSS alternate in each layer. M8
crosses every tile M5 strap of its own net with a via stack (V5 to V7), and
since the tile origins are on the M8 pitch each tile gets its drops at the same
points, every 5.4 um along each M5 strap. M5 and M8 ran at 10.8 um in
``signoff-1``, which dropped 3.21% on VDD and 2.70% on VSS. The trace of that
run (``runs/top-ir-1.rst``) put the VDD drop in the rails between the two
macros of a bank, fed from one M5 strap 8.6 um away, and the VSS drop in the
tiles' own M5, whose current the analysis gathers at the strap's midpoint,
5.4 um from the nearest VSS M8 strap. At 5.4 um the M8 straps sit 1.35 um to
either side of that midpoint. The macros' M4 supply bars connect
to their own M5 straps, and those to M8. The via arrays through V6 and V7
have a cut pitch of 0.078 um and those through V8 0.114 um, because pdngen's
default arrays break the deck's cut spacing. The platform gives M8 and M9 no
resistance, so the flow sets the extraction rules' values, 8.4e-3 and 8.9e-3.

The static IR limit of 3% at SS is shared between the levels: 0.8% inside a
tile, measured at the tile's M5 drops, and 2.2% (13.9 mV) at the top. The
top's figure comes from sign-off with the bump points as sources and is not
run by the flow. ``check_power_grid`` passes on both nets after ``top-pdn``.

Parasitic estimates
-------------------

The top's placement and routing stages time the layout on estimated
parasitics, so their repair is only as good as the estimate. We fitted the
estimate to extraction on release 1.1's routed top (``make top-correlate``,
record ``runs/top-correlate-1.rst``). The values stand in ``flow/top/rc.tcl``.

========  ===============  ===============  ====================
layer     R (ohm per um)   C (fF per um)    C extracted per
          global route     global route     routed um
========  ===============  ===============  ====================
M2        26.4             0.131            0.144
M3        31.8             0.114            0.133
M4        18.7             0.202            0.178
M5        18.8             0.139            0.134
M6        15.3             0.202            0.179
M7        11.3             0.140            0.123
========  ===============  ===============  ====================

Global routing draws short nets on M2 and M3 up to twice their routed
length, so the layer capacitance that the estimate needs there lies below
the extracted value per routed micron. It is fitted per global-route micron
over all nets, with each net weighted by the inverse root of its
capacitance, and then scaled so that the total agrees with extraction. The
placement estimate uses one wire value for signals (34.6 ohm and 0.173 fF per
um) and one for the clock (27.1 ohm and 0.163 fF per um), each scaled to the
extracted totals.

The clock trunk's legs run under a rule of double spacing, which neither
estimate sees. Extraction gives them 0.58 of the global-route estimate and
0.62 of the placement estimate, so the flow writes the estimate out, scales
those nets' capacitance (``TOP_NDR_CAP_SCALE_*``) and reads it back.

With these values the mean clock arrival at the registers comes within 2 ps
of extraction at SS (101 ps before), and the spread of endpoint hold slack
against extraction is 13.8 ps. The net-to-net spread of the clock nets
is what remains, so the routing stage repairs hold to 10 ps and the post-route
ECO takes the endpoints that extraction finds short.

Checks
------

``make check-floorplan-top`` runs ``flow/check_floorplan.py top`` on the
placed DEF. It holds the layout to what this document states: the notch empty
of cells, rows, straps and pins with its nine obstructions, tile orientations,
contexts, origins on the pitch and channels of 12 um at most, macro
orientations, regions and pin sides, port edges and the south ports under
their tile, no signal wire or pin above M7 and no supply above M9, and the five
scan chains with their clocks.
