top-ir-1: the top's static IR drop traced and the grid reworked
================================================================

The sign-off run ``signoff-1`` read 3.21% (20.2 mV) on VDD at
``u_import.g_bank[1].u_bank.u_ram_xy.u_macro_clock_buffer`` (276.6, 161.2 um)
and 2.70% (17.0 mV) on VSS at ``g_tile[0].u_tile``, against the top's share of
2.2%. This run traces both drops layer by layer, sets up an estimate that can
judge a grid on the placed design, and changes the M5 and M8 straps of
``flow/top/pdn.tcl``. The bumps and the M9 straps are unchanged, so the
``[power]`` points of ``signoff/pau_top.toml`` still apply.

Trace
-----

We took the sign-off's own current file of each net (the current in every
resistor of the grid) and the resistance of every resistor from a
``write_pg_spice`` netlist of the same layout with the flow's layer values
(``flow/top/rc.tcl``). Each resistor then carries a drop ``|I| R``, and the
least-drop walk from any bump point to a node follows the current, so its
total is the node's drop and its steps give the drop of each layer. The walk
was a one-off script and is not in the repository. Its totals read 1.2 mV
(VDD) and 0.6 mV (VSS) under the sign-off's, which is the difference between
the two sets of layer resistances.

=====================  =====================  =====================
part of the path       VDD, bank 1 clock      VSS, tile 0
                       buffer (mV)            (mV)
=====================  =====================  =====================
M9 strap               0.09                   1.15
M8-M9 vias             0.01                   0.07
M8 strap               5.95                   2.31
M5-M8 stack            1.37                   2.14
M5 strap               0.27                   10.77 (the tile's pin)
M2-M5 stack            0.88                   --
M1-M2 vias             0.04                   --
M1 and M2 rails        10.44                  --
total of the walk      19.04                  16.43
sign-off, signoff-1    20.19                  17.02
=====================  =====================  =====================

**VDD.** The current comes down from the bump at (248.1, 150.7 um), runs
37 um east along an M8 strap to the M5 strap at x = 285.3 um, and reaches the
rows there. The buffer stands at the west end of the rows between the two
macros of bank 1. The M5 strap at x = 274.5 um stops short of those rows at the
macro's halo, so they are fed from one side only, 8.6 um away, and more than
half of the drop is in the M1 and M2 rails. Banks 0 and 2 read at most
13.6 mV.

**VSS.** A tile is an abstract whose supply pins are its M5 straps (23 VDD and
22 VSS). The analysis puts each strap's share of the tile's 13.29 mW at the
strap's midpoint, 39.96 um above the tile's origin. The top's VDD M8 strap
passed 0.08 um from that line, but the nearest VSS straps were 5.3 and 5.5 um
away, so two thirds of the VSS drop is along the tile's own M5 between its
midpoint and the top's via stacks. That is why every tile read 16.0 to 17.0 mV
on VSS and only 7.4 to 9.4 mV on VDD. Doubling M9 could not help either point,
since neither drop is on M9.

Estimate
--------

``flow/top/ir_estimate.tcl`` runs ``analyze_power_grid`` on any database of the
top with its grid. The sources are the ``[power]`` points of
``signoff/pau_top.toml``, each a square of the M9 strap's width. The top's
cells take the static power of OpenSTA at SS (parasitics from a SPEF when one
is given, otherwise estimated from the placement), the tiles 13.29 mW each
(``tile-final-2``), and the macros the specification's figures. The macros'
figures and the abstract SRAM models make every figure here an estimate. The
script stops if a net has no source or a source misses the grid
(PSM-0069, seen once on a copy whose grid had lost most of its M9 straps):

.. code-block:: text

   env $(TOP_ENV) IR_DB=<database> [IR_SPEF=<spef>] IR_OUT=<folder> \
     openroad -no_init -no_splash -exit -threads 4 flow/top/ir_estimate.tcl

Against the sign-off on the same layout the estimate agrees at the tiles and
reads the bank strip about twice high. The top's cells come to 55.9 mW at the
default activity against the 23.1 mW that the 95.7 mW of ``top-route-1``
leaves for them, and most of that power is in the bank strip. We therefore
calibrate by region, with the factor of the placed design under the
``signoff-1`` grid:

==============  ===========  ===========  ========  ===========  ========
worst point     signoff-1    estimate,    factor    estimate,    factor
                (mV)         final (mV)             placed (mV)
==============  ===========  ===========  ========  ===========  ========
VDD bank strip  20.19        38.77        0.52      32.70        0.62
VDD tiles       9.42         8.85         1.06      8.80         1.07
VSS bank strip  14.04        32.24        0.44      25.74        0.55
VSS tiles       17.02        16.65        1.02      16.61        1.02
==============  ===========  ===========  ========  ===========  ========

The whole-die figures of the estimate are 6.15% and 5.12% on the final
database and 5.19% and 4.09% on the placed one. The placed database has no
clock tree, which explains most of the difference in the bank strip.

Changes
-------

Each grid was built on a copy of the ``signoff-1`` placed database with the old
grid's special wires and M9 pins removed, and then estimated. The last row is
the grid of ``flow/top/pdn.tcl`` as changed, which gives a database identical
to the trial's:

=====================  =====  =====  =====  =====  ==========  ==========
grid                   VDD    VDD    VSS    VSS    VDD         VSS
                       bank   tiles  bank   tiles  calibrated  calibrated
                       (mV)   (mV)   (mV)   (mV)
=====================  =====  =====  =====  =====  ==========  ==========
``signoff-1``          32.70  8.80   25.74  16.61  3.21%       2.70%
M5 at 5.4 um           29.18  8.81   21.35  16.60  2.86%       2.70%
and M8 at 5.4 um       15.86  9.68   12.97  10.26  1.64%       1.67%
=====================  =====  =====  =====  =====  ==========  ==========

The calibrated figure of a rail is the larger of its two regions, each times
its factor, so the first row equals the sign-off by construction. In the last
row the tiles set it on both rails (10.4 and 10.5 mV), and the bank strip
reads 9.8 mV (1.55%) on VDD and 7.1 mV (1.12%) on VSS. The uncalibrated
estimate of that grid is 2.52% on VDD and 2.06% on VSS, both in the bank
strip. It counts the top's cells at about twice their share, so it bounds the
drop from above.

**M5 at 5.4 um.** The top's own M5 pairs now repeat every 5.4 um, so no row
between two bank macros is more than about 3 um from a strap. This change
alone leaves the bank strip only 11% lower, because the M8 part of the path is
still there.

**M8 at 5.4 um.** Both nets' M8 straps now repeat every 5.4 um, 1.6 um wide
with 1.1 um between them, and are placed so that a VSS strap lies 1.35 um below
each tile's midpoint line and a VDD strap 1.35 um above it. This halves the M8
resistance along the bank strip and puts a via stack of each net next to
where the analysis lumps a tile strap's current. The tile origins stay on the
10.8 um pitch, so all four tiles still see the same crossings. VDD at the
tiles rises from 8.8 to 9.7 mV because its stack moved from 0.08 to 1.35 um.

Two other grids were tried and dropped. M8 at its 2.0 um width limit left the
rows north of tile 0 without a VSS strap, and pdngen stopped at PDN-0179. A
second set of M8 straps between the first was accepted by
``define_pdn_grid`` but pdngen inserted none of it, whether for both nets or
for VSS only. Neither was estimated.

Routing capacity
----------------

The global router's resources on the placed database, with the route stage's
layers (M2 to M7) and its 0.25 adjustment:

=====  ==========  ==========  ==========  ========
layer  signoff-1   M5 at 5.4   and M8 at   change
                               5.4
=====  ==========  ==========  ==========  ========
M2     1,644,020   1,643,951   1,643,951   0.0%
M3     2,167,207   2,116,058   2,116,058   -2.4%
M4     1,647,361   1,628,840   1,628,840   -1.1%
M5     1,646,184   1,592,732   1,592,013   -3.3%
M6     1,530,700   1,525,787   1,508,811   -1.4%
M7     1,889,062   1,888,970   1,888,656   0.0%
total  10,524,534  10,396,338  10,378,329  -1.4%
=====  ==========  ==========  ==========  ========

The M3 to M5 loss comes from the added M5 straps and their M2-M5 stacks, which
lie only over the top's own rows, so there the loss is about twice the
die-wide figure. The M6 loss comes from the added M5-M8 stacks, also over the
tiles, where the top routes on M6 and M7. M8 and M9 carry no signals.
No layer overflowed on any of the three grids, but these are placed databases
without a clock tree, and the bank strip still overflowed on M6 after it was
widened (350 in ``top-place-10``).

Afterwards
----------

The split of the 3% between the levels was 1.0% for the tile and 2.0% for the
top until ``signoff-1`` and then 0.8% and 2.2%. The first routed top,
``top-route-1``, with one M9 strap a net every 21.6 um, read 2.53% on VDD and
2.75% on VSS, and doubling the M9 straps for ``signoff-1`` did not lower the
drop (above). This run's grid, estimated at 1.64% VDD and 1.67% VSS,
measured 1.17% and 1.10% in sign-off on the routed top of ``top-route-2``,
and 1.61% and 1.69% on ``release-1.0`` and on ``signoff-3``. Every one of these
counts each macro at the specification's power and is an estimate.

Not checked
-----------

* The sign-off IR check was not run on the new grid, which needs a full
  layout. Every figure above for the new grid is an estimate.
* The tile's own IR check is fed at the crossings of its M5 straps with the
  top's M8 straps, which have moved to every 5.4 um. The ``power.sources`` of
  ``signoff/pau_tile.toml`` are now generated from the placed top by
  ``flow/scripts/tile_sources.py``.
* DRC of the new grid, the detailed routing, timing and EM were not run. The
  M8 straps are 1.1 um apart, against the 1.0 um spacing that the tech LEF
  asks for at that width. ``check_power_grid`` passed on both nets.
* ``make check-floorplan-top`` was not run on the new grid, and the south
  edge's M5 pins were not checked against the added M5 straps.

The map below is the estimate of VDD on the placed design with the new grid,
before calibration (worst 15.86 mV), drawn by ``flow/scripts/ir_map.py``: the
hot spots are the rows between the two macros of each bank.

.. image:: ../doc/images/pau_top_ir_estimate.png
   :alt: estimated VDD drop of the placed top with the new grid
