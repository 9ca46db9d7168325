Balchik-PAU integration notes
=============================

``pau_top`` is the node's pair assignment unit, an L-shaped hard block that
sits around the link-interface block. It holds four placements of the hardened
match tile ``pau_tile`` and 26 SRAM macros (10 at the top, 4 in each tile), and
runs at 1.1 GHz in ASAP7. These notes are for the integrator who places it in
the chip. They state what the block expects from its surroundings and what its
sign-off assumed about them, so that the chip can provide the same. Figures
come from the layout of run ``signoff-1`` unless another run is named; the
last section gives the state of ``release-1.1``, the release run, one ``make
signoff`` from a clean checkout of commit ``54bd7cb``. Both levels are signed
off in that run.

Outline and notch
-----------------

The die is 523.80 x 258.12 um, with its origin at the south-west corner. The
notch runs from (140.40, 172.80) um to the north-east corner, 383.40 x 85.32 um,
and belongs to the link-interface block. It is a keep-out on every layer. The
top has no cell, row, wire, supply strap or pin in it, and its obstructions
cover exactly its area on M1 to M9. *Balchik-PAU top-level floorplan* derives
the sizes.

The abstract ``pau_top.lef`` is a rectangle of the die's size. LEF can only
describe a block that is not a rectangle with an overlap layer, and the kit's
technology LEF has none. The L is therefore given by obstructions. The L's
area is obstructed on every layer the layout uses (M1 to M9), and the notch
has an obstruction of its own on M1 to M9 that marks the keep-out. The chip
routes nothing over the block. Note that a placement check which works from
the abstract sees the link-interface block overlap ``pau_top``'s rectangle in
the notch, and that overlap has to be waived there.

Pins
----

Signal pins sit on two edges only. The north and east edges lie wholly or
partly on the notch, and neither they nor the notch's edges carry a pin. The
table gives the current floorplan, as placed in run ``top-clock-3``.

======  ==========================================================  ====  =====
edge    ports                                                       bits  layer
======  ==========================================================  ====  =====
west    ``pos_*``, ``drain_*``, ``reg_*``, ``clk_reg``,             358   M4
        ``rst_core_n``, ``rst_reg_n``, ``scan_en``, ``test_mode``,
        ``scan_in``, ``scan_out``
south   ``pairN_*`` and ``forceN_*`` for N = 0 to 3, under tile N   648   M5
south   ``clk_core``, under tile 1 at x = 221.0 um                  1     M5
north   none
east    none
notch   none
======  ==========================================================  ====  =====

The west pins run from south to north in this order: the position input, the
core reset and the test and chain ports, the drain, then ``clk_reg``,
``rst_reg_n`` and the register port. They are spaced 0.432 um apart from
y = 2.09 um to y = 156.32 um. Each south pin sits under the tile pin that it
serves, so interface N's pins follow tile N and the mirror of tile 2. Tile 0's
interface lies on the corner region's part of the south edge, within tile 0's
x range. The south pins span x = 22.33 to 509.15 um.

``clk_core`` moved after ``signoff-1``. In that run it was a west pin on M4 at
y = 58.25 um, beside ``rst_core_n``, with 359 pins on the west edge. It now
enters on the south edge under tile 1 (placement of run ``top-clock-3``). From
there the clock trunk's two longest legs, to tile 0's pin and to the east end
of the bank strip, are about equally long (about 404 and 400 um). From the
west edge the bank strip's east end would be about 560 um away, two more trunk
stages on the longest path, as *Balchik-PAU plan* (Clock distribution at the
top) explains. The hand-off views of ``signoff-1`` still show the west pin.

``scan_en`` and ``test_mode`` must be held at 0 in functional operation. The
block's constraints treat both as static in each mode.

The supply pins are the M9 straps described under `Power bumps`_, 48 shapes
for each net in the abstract of ``signoff-1``, and the bumps land on them
directly.

Clocks
------

==========  ================  =====  =======================  ====================
clock       functional        shift  uncertainty, setup/hold  use
==========  ================  =====  =======================  ====================
clk_core    909 ps (1.1 GHz)  10 ns  27 / 8 ps                everything except
                                                              the register port
clk_reg     4 ns (250 MHz)    10 ns  27 / 8 ps                the register port's
                                                              own side
==========  ================  =====  =======================  ====================

The two clocks are asynchronous and need no phase relation. The only paths
between them are the register port's synchronized handshake with its held data
and the reset synchronizers, and the block bounds them itself (*Balchik-PAU
constraints*, Exceptions).

Every port budget of the block counts from the mean clock arrival at the top's
own registers, not from the clock pin. After the clock tree of run
``top-clock-3``, before routing, that mean lies this far behind the
``clk_core`` pin:

======  ==================================  ===============================
corner  top's mean register arrival (ps)    tile's own insertion delay (ps)
======  ==================================  ===============================
SS      671.0                               262.0
TT      494.3                               192.4
FF      392.6                               152.4
======  ==================================  ===============================

The tree clocks each tile's ``clk_core`` pin ahead of the mean by the tile's
own insertion delay, taken from the tile's Liberty views, so the tiles'
registers land on the same mean as the top's. For the chip this means that a
register driving a ``clk_core`` input of the block, or sampling one of its
outputs, must be clocked at the chip's own arrival at the block's ``clk_core``
pin plus the latency in the table. The port's budget (455 ps on ``pos_*`` and
``drain_*``, for example) then counts from that edge. A chip register clocked
earlier gains the difference on an input's setup and loses it on an input's
hold and an output's setup, and one clocked later the reverse.

``clk_reg`` has a small tree of its own from the tree builder, over the
register port's 73 port registers and its logic in the corner region. No run
record gives its latency yet. The same rule holds for the ``reg_*`` ports
against that latency.

The Liberty views carry each run's own latency inside their arcs, because an
input's setup and an output's clock to output are counted from the clock pin.
The views of ``signoff-1`` therefore hold that run's routed tree, while the
figures above are of the newer tree before routing.

Resets
------

Both resets are asynchronous, active low, and may be asserted at any time, in
either order or together. Each is synchronized by two flops in its own domain,
for assertion as well as release, so every ready, valid and acknowledge output
changes only on its own clock.

==============  ========  ========================  ==============================
reset           clock     minimum low time          what it clears
==============  ========  ========================  ==============================
``rst_core_n``  clk_core  8 cycles (7.3 ns)         the whole core and the tiles:
                                                    phase, settings, accumulators,
                                                    queues, counts, arming
``rst_reg_n``   clk_reg   8 cycles (32 ns)          the register port's handshake
==============  ========  ========================  ==============================

The core reset's 8 cycles come from its path. The tiles' logic is first reset
at the seventh edge that samples the pin low (synchronizer, three pipeline
stages and the tile's own reset register), and one more cycle covers an
uncertain capture of the pin's fall.
``pos_ready``, ``forceN_ready``, ``pairN_valid`` and ``drain_valid`` fall two
cycles after the pin is seen low and stay low after the release until every
tile has left reset. The block is then running but not armed. Software writes
CONTROL.ARM only after the reset, once the force pipelines hold no return for a
pair sent before it. *Balchik-PAU interface* (Resets) gives the behaviour in
full.

With ``test_mode`` at 1 the synchronizers are bypassed and the pins drive the
resets directly, so the tester controls reset. In the functional mode the path
from each pin to its synchronizer's first stage is bounded at 909 ps and has no
hold check. In the shift mode each reset is an ordinary input of its own clock
with the shift mode's 4,000 ps budget.

Power bumps
-----------

The top is fed from power bumps over its M9 grid. The M9 straps run north to
south, 1.8 um wide, each net every 10.8 um: VSS at x = 5.08 + 10.8 k um and
VDD 5.4 um east of it. West of the notch they run the core's full height. East
of it they stop 1 um short of the notch, at y = 171.8 um.

============================  ==================================================
item                          plan
============================  ==================================================
array                         VDD and VSS in a checkerboard, 43.2 um pitch in x
                              and y, over the die outside the notch
pad                           16 x 16 um
columns                       x = 29.38 + 43.2 i um, i = 0 to 11, each midway
                              between a VSS strap and the VDD strap 5.4 um east
rows                          y = 21.06 + 43.2 j um, j = 0 to 5, centred on the
                              die's height
west leg (x below 140.4 um)   3 columns of 6 rows, 18 bumps
south leg                     9 columns of 4 rows, 36 bumps
bumps                         54: 27 VDD and 27 VSS
feed points                   5 per bump, 135 per net, on M9
============================  ==================================================

The pitch is four strap periods, the whole number of periods nearest to the
usual 50 um, so every pad lies the same way over the grid. It covers one VSS
strap 2.7 um west of its centre and one VDD strap 2.7 um east of it, and is
joined only to the strap of its own net. No bump lies in the notch. The pads
keep 13.06 um from the die's south and north edges and 14.14 um from the
notch's south edge, and the nearest pad edge is 21.38 um from the west edge
and 11.22 um from the east edge.

Each bump feeds the grid at five points on the M9 strap of its own net under
its pad, at the pad's centre and 3.6 and 7.2 um north and south of it, so
the points span the 16 um over which the pad meets the strap. A single point
for each bump would push the bump's whole current through one node of the
strap and read a higher drop next to the bump than the pad gives. The points
are the ``[power]`` ``sources.VDD`` and ``sources.VSS`` of
``signoff/pau_top.toml``, as layer, x and y in um. They are generated by
``flow/scripts/bumps.py``, which reads the die, the notch and the M9 straps
from the placed DEF and stops if a pad would not lie inside the die, clear of
the notch and over exactly one strap of its own net along its whole height.
After a change of the outline or the grid, rerun it and replace those lines:

.. code-block:: text

    python3 flow/scripts/bumps.py build/pau_top/place.def

IR drop
~~~~~~~

The static IR limit is 3% of 0.63 V (18.9 mV) per rail at SS, split between
the levels. The chip's package and bump resistance come on top of it and are
the integrator's. The tile's share is measured in its own sign-off at its own
drop points, the crossings of its M5 straps with the top's M8 straps
(``signoff/pau_tile.toml``), and the top's share in the top's sign-off from the
bump points above.

=====  ===============  =====================  ===================================
level  share            signoff-1              worst point
=====  ===============  =====================  ===================================
tile   0.8% (5.0 mV)    0.64%
top    2.2% (13.9 mV)   3.21% VDD, 2.70% VSS   VDD at the clock buffer of bank 1's
                                               ``u_ram_xy`` (276.6, 161.2 um), VSS
                                               over tile 0 (70.2, 212.8 um)
=====  ===============  =====================  ===================================

These figures are estimates, because each macro's power is the specification's
figure and the SRAM views are abstract models. The split was 1.0% and 2.0%
until ``signoff-1`` and was then set to 0.8% and 2.2%. The first routed top
(``top-route-1``), with one M9 strap a net every 21.6 um, dropped 2.53% on VDD
and 2.75% on VSS. Doubling the M9 straps for ``signoff-1`` did not lower the
drop. Run ``top-ir-1`` traced it afterwards to the M1 and M2 rails between the
two macros of bank 1 (VDD) and to the tiles' own M5 straps (VSS), and reworked
the top's M5 and M8 straps to a 5.4 um pitch. The bumps and the M9 straps are
unchanged. That run estimates 1.64% on VDD and 1.67% on VSS for the new grid,
calibrated against ``signoff-1``. Sign-off measured 1.17% on VDD and 1.10% on
VSS on the routed top of ``top-route-2`` (map in ``doc/images/pau_top_ir.png``),
1.61% and 1.69% on ``release-1.0`` and 1.61% and 1.69% on ``signoff-3``, all
within the top's share and all estimates, as they count each macro at the
specification's power.

Hand-off views
--------------

The chip receives both levels as views of their final databases. ``make
handoff`` builds the tile and the top to their final databases and then runs
``make handoff-views``, which only reads those databases and writes the views
into ``build/handoff``, one folder for each level. The folder is made afresh on
every run. Its ``MANIFEST.txt`` gives each file's size and sha256, the database
it came from and the commit of the checkout (with ``-dirty`` when the tree had
changes), followed by the results of the read-back checks.

=============  ==============================  ==============================  =================================
view           ``pau_tile/``                   ``pau_top/``                    use
=============  ==============================  ==============================  =================================
layout         ``pau_tile.gds``                ``pau_top.gds``, with the four  merged into the chip's stream
                                               tiles merged in
abstract       ``pau_tile.lef``                ``pau_top.lef``                 placement and routing of the chip
timing model   ``pau_tile_SS.lib``,            ``pau_top_SS.lib``,             the chip's timing with the block
               ``_TT.lib``, ``_FF.lib``        ``_TT.lib``, ``_FF.lib``        as one cell
netlist        ``pau_tile.v``                  ``pau_top.v``                   flat analysis of the chip
parasitics     ``pau_tile.spef``               ``pau_top.spef``                flat analysis, all three corners
constraints    ``pau_tile_func.sdc``,          ``pau_top_func.sdc``,           the block's own modes in a flat
               ``pau_tile_shift.sdc``          ``pau_top_shift.sdc``           analysis
=============  ==============================  ==============================  =================================

Each timing model is written by a separate OpenROAD run for its corner,
from the routed database and its SPEF, with the level's functional SDC read
from a copy without ``set_driving_cell``, because the model writer would count
the clock port's driving cell into every arc. The models hold no OCV derate
and no clock uncertainty, so the chip's timing adds its own, as for any other
block. They model the functional mode only and carry no power. Each output has
one clock-to-output table, which follows the late arrival. The early arrival
in the layout is earlier than the model says, so a hold check in the chip
against the models is optimistic by that much:

=====  ================  ==============================================
level  optimism          worst
=====  ================  ==============================================
top    4.2 to 22.2 ps    22.2 ps at SS on ``drain_data[96]``
tile   6.8 to 15.0 ps    15.0 ps at SS on ``acc_data[3]``
=====  ================  ==============================================

A receiving register in the chip must keep that much hold margin. These
figures come from the read-back of the ``signoff-1`` databases, and every path
through the SRAM macros rests on their abstract models, so they are estimates.

The netlists and SPEF files serve a flat analysis of the chip with the block
inside it. ``pau_top.v`` instantiates ``pau_tile`` four times, so the tile's
netlist and SPEF come along with it. ASAP7 in this flow has one set of
extraction rules, so each level has one SPEF, which serves SS, TT and FF. The
netlists carry no supply connections.

The SDC files are each level's constraints of each mode, read on the final
database after its SPEF, as sign-off reads them, and written out whole. The
port budgets appear there as plain ``set_input_delay`` and
``set_output_delay`` commands with a ``-reference_pin`` at the register nearest
the mean clock arrival, so no procedure of the project is needed to read them.

Read-back checks
~~~~~~~~~~~~~~~~

Every run checks the views against the layout before it writes the manifest.

==============  ===============================================================
view            compared
==============  ===============================================================
LEF             every signal pin with its layer and position, the supply pins
                over the grid's straps, obstructions over the core and over
                every wire on each layer the layout uses, and for the top the
                notch on M1 to M9
SDC             read with its level's netlist in OpenSTA, with no missing
                object
Liberty         timed in a bench of one instance and compared with the
                layout's own timing at the worst port of each kind and clock
                (input setup, input hold, late clock to output) at SS, TT and
                FF, to within 2 ps (``HANDOFF_ARC_TOLERANCE``)
==============  ===============================================================

In the read-back of the ``signoff-1`` databases the largest difference was
0.7 ps at the top over 36 arcs and 0.5 ps at the tile over 18. The resets and
``tile_id`` were not picked, since their exceptions time them otherwise.
``make handoff-selftest`` feeds the checks a tile LEF without one pin, a top
LEF without the notch on M7 and the tile's FF model in place of its SS model,
and passes only when each of them is rejected.

Several things are not compared. The GDS files are copies of the flow's
streams and are not read back, and the SRAM cells in them are empty because
the macros are the platform's abstract models. The netlists are checked only
through their port lists and the SDC read-back, and each SPEF only through the
layout side of the timing check. The models are compared at the picked ports
only, and the early clock to output is shown but not held to the tolerance.
The top's views and its layout's own timing both see the tiles through the
tile's Liberty views, so the top's read-back cannot find an error in those,
which only the tile's own read-back covers. The LEF files carry no antenna
data.

The views checked so far were written by ``make handoff-views`` on the final
databases of ``signoff-1``. No run of ``make handoff`` from a clean build is
recorded yet.

Tile port budgets
-----------------

Each tile is signed off alone against port budgets: the part of the 909 ps
cycle that the top may use outside each of its ports, counted from the mean
clock arrival at the tile's registers (*Balchik-PAU constraints*). One set
serves all four instances. The first set gave the top 440 ps on every input
and output. It was revised once, from the first routed flat timing of both
levels (``make flat-timing`` on the routed top of run ``top-route-1`` before
its ECO, with the signed-off tile of ``tile-final-2``). That run also reports,
for each tile port, how much of the cycle the top takes in the layout: the
latest arrival at the port for an input, and for an output the cycle less the
uncertainty and the port's required time, both against that tile's own mean
clock arrival. The tile's side is the most the tile itself can allow, the
first budget plus its worst slack from or to that port alone at SS.

=================  ============  ============  ============  ============
port               first set     top takes     tile allows   second set
=================  ============  ============  ============  ============
``rst_core_n``     440           558           694           600
``force_valid``    440           502           556           540
``bcast_data``     440           468           668           520
``force_data``     440           406           660           520
``pair_credit``    440           379           659           520
``bcast_valid``    440           321           597           520
other inputs       440           285 or less   671 or more   520
``pair_data``      440           457           740           500
``pair_valid``     440           438           712           500
other outputs      440           338 or less   711 or more   500
=================  ============  ============  ============  ============

All figures are in ps at SS. The top needs more than the first set gave on the
reset, ``force_valid`` and the broadcast data. The reset leaves the top's
synchronizer in the corner region and reaches tile 3 over 400 um of wire, and
``force_valid`` is decoded from a force port's outstanding counts. The tile's
ports are all registered or lead to short paths, so it can allow more on every
port. The second set gives the top its measured need plus about 40 ps, and
leaves the tile 16 ps on ``force_valid``, its tightest port. The tile's layout
met the second set as it stood. Its whole sign-off against it gave SIGNOFF
PASS with func setup +25.1 ps (run ``tile-final-2b``), so the tile was not
rebuilt. The flat slack at the tiles' boundaries before and after the
revision, and in each of the four contexts in ``signoff-1``, is in
*Balchik-PAU constraints* (Revision and Four contexts).

Open items
----------

Both levels are signed off in ``release-1.1`` (commit ``54bd7cb``): the tile
passes its whole sign-off (28 checks, with the 0.8% IR share and the area
goal) and the top its own (29 checks), each again with ``signoff run
--release`` on the same build (tile 29 checks, top 30 checks). Flat
timing meets setup and hold in both modes at SS and FF at every input and
output of the four tiles and on the top's own paths. The hand-off views are
those of that run. ``signoff/pending`` is empty.

What the integrator should know as thin or estimated:

=======================  =====================================================
item                     figure in ``release-1.1``
=======================  =====================================================
top hold at FF           +2.8 ps, ``g_port[3].u_force.g_queue[3].sum[80]``
                         to ``u_import.g_bank[3].u_bank.a1_fz[16]/D``; the
                         flat context gives the same figure
top setup at SS          +10.7 ps, ``drain_ready`` to ``u_drain.drain_valid``
                         (the port's input delay as budgeted)
tile hold at FF          +5.0 ps in the tile's own context; 12.4 ps at
                         the least in the four flat contexts
top IR drop (estimate)   1.61% VDD and 1.69% VSS against the block's 2.2%;
                         the tile's 0.34% and 0.49% against 0.8%; the
                         package and bumps come on top of the 3% and are
                         the chip's
power (estimate)         96.7 mW at SS for the top with its four tiles
=======================  =====================================================

No port budget and no pin changes with any of these.

RTL freeze
----------

The RTL was frozen as of commit ``8229c22`` (*Lane: copy the per-axis stage
registers element by element*). From then on an RTL change needs a reason from
a report, a review or a failing test, named in its commit. CI runs the coverage
check at both levels, beside the testbench and the mutants. One change has
been made since, in commit ``027f12e``, with reasons from the flat timing and
the sign-off of ``signoff-1``. The last stage of the reset pipeline is built
once for each tile and placed beside it, ``pairN_ready`` only selects between
next states prepared from registers, and tiles 1 to 3 reach their pair buffers
over one register each way.
