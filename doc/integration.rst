Balchik-PAU integration notes
=============================

``pau_top`` is the node's pair assignment unit, an L-shaped hard block that
sits around the link-interface block. It holds four placements of the hardened
match tile ``pau_tile`` and 26 SRAM macros (10 at the top, 4 in each tile), and
runs at 1.1 GHz in ASAP7. These notes are for the integrator who places it in
the chip. They state what the block expects from its surroundings and what its
sign-off assumed about them, so that the chip can provide the same.

The block is released as run ``release-1.4``, one ``make signoff`` from a
clean checkout of commit ``4cf6cc4``, in which both levels are signed off.
Every figure here is from that run unless another run is named. The tables of
pins, supply pins, clock latency and read-back are written from the run's
routed databases and its own hand-off views by ``make integration-notes
RUN=release-1.4 COMMIT=4cf6cc4``, and each table names the run and the files
it was read from. For the next release we run the same target on that
release's build and commit the tables it writes.

Release 1.4 carries the four pair counters PAIRS0 to PAIRS3 of release 1.3
(*Balchik-PAU interface*, section Pair counters) and the register port's
repaired handshake (section Register port). It is release 1.2's layout with
one change of function in the top (*Balchik-PAU release 1.4 change*), and
the tile is release 1.2's. Its outline, pins, pin order, supply pins and
constraint sources are release 1.2's. An integrator of release 1.3 takes
again the top's netlist, SPEF, Liberty views (late and early), GDS and the
hand-off SDC files, which are written from the final database and name its
cells, and applies the two new reset rules below (the register port's reset
length in cycles of both clocks, and ``rst_core_n`` held at power-up until
``rst_reg_n`` has acted). The pins, supply pins and read-back tables are
equal to release 1.3's; the clock table counts the new ``clk_reg`` register
``abandoned``.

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
routes nothing over the block. A placement check that works from the abstract
sees the link-interface block overlap ``pau_top``'s rectangle in the notch,
and that overlap has to be waived there.

Pins
----

Signal pins sit on two edges only, the west edge on M4 and the south edge on
M5. The north and east edges lie wholly or partly on the notch, and neither
they nor the notch's edges carry a pin. On the west edge the pins run from
south to north in this order: the position input, the core reset, the test and
chain ports, the drain, then ``clk_reg``, ``rst_reg_n`` and the register port.
Each south pin sits under the tile pin that it serves, so interface N's pins
follow tile N, and those of interface 2 follow the mirrored tile. ``clk_core``
enters on the south edge under tile 1, from where the clock trunk's longest
legs, to tile 0 and to the east end of the bank strip, come out about equally
long (*Balchik-PAU plan*, Clock distribution at the top).

The tile's pins matter to the chip only in a flat analysis, where the tile's
views sit inside the top's.

.. include:: integration/pins.rst

``scan_en`` and ``test_mode`` must be held at 0 in functional operation. The
block's constraints treat both as static in each mode.

Supply pins
-----------

Each level's supply pins are the straps of its top supply layer, M9 at the top
and M5 in the tile. The bumps land on the top's M9 straps directly
(`Power bumps`_), and the top's M8 straps meet the tile's M5 straps inside the
block, so the chip connects only to the top's.

.. include:: integration/supplies.rst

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

The two clocks are asynchronous and need no phase or frequency relation.
Either may run slower than its rated frequency, ``clk_core`` with a period of
909 ps or more and ``clk_reg`` with one of 4 ns or more, and ``clk_reg`` may
stop while no register request is in progress. The only paths between the
clocks are the register port's synchronized handshake with its held data and
the reset synchronizers, and the block bounds them itself (*Balchik-PAU
constraints*, Exceptions).

Latency
~~~~~~~

Every port budget of the block counts from the mean clock arrival at the top's
own registers, not from the clock pin (``at_mean_arrival`` in the block's
constraints). The port registers are the flops that capture an input port or
launch an output port through logic alone. The top's flow finds them by a walk
from each port and places them at their pins, and sign-off holds each within
45.5 ps of the mean at SS, TT and FF (*Balchik-PAU plan*, Clock distribution at
the top). The tables below give the routed top's arrivals at its registers, at
the port registers and at the tiles' clock pins, and the cells of both trees.

.. include:: integration/clocks.rst

For the chip this means that a register driving a ``clk_core`` input of the
block, or sampling one of its outputs, must be clocked at the chip's own
arrival at the block's ``clk_core`` pin plus the mean over the registers at
the same corner. The port's budget (455 ps on ``pos_*`` and ``drain_*``, for
example) then counts from that edge. A chip register clocked earlier gains the
difference on an input's setup and loses it on an input's hold and an output's
setup, and one clocked later the reverse. The ``reg_*`` ports work the same
way against ``clk_reg``'s mean.

The ``clk_core`` latency is a large part of the cycle at SS, and the tiles set
it. A tile's registers lie behind its own insertion delay, so the tree clocks
each tile's pin that much ahead of the mean, and the top's own groups are
delayed to meet the tiles (*Balchik-PAU plan*, Clock distribution at the top).
The tiles' table shows where the routed tree puts each tile pin, and how far
the pin plus the tile's insertion lands from the top's mean. ``clk_reg`` has a
small tree of its own from the tree builder, over the register port's port
registers and its logic in the corner region.

The Liberty views carry the layout's latency inside their arcs, because an
input's setup and an output's clock to output are counted from the clock pin.
The views of ``release-1.4`` hold the same routed tree as the tables.

Resets
------

Both resets are asynchronous, active low, and may be asserted at any time, in
either order or together. Each is synchronized by two flops in its own domain,
for assertion as well as release, so every ready, valid and acknowledge output
changes only on its own clock.

==============  ========  ===========================  ==============================
reset           clock     minimum low time             what it clears
==============  ========  ===========================  ==============================
``rst_core_n``  clk_core  8 cycles (7.3 ns)            the whole core and the tiles:
                                                       phase, settings, accumulators,
                                                       queues, counts, arming
``rst_reg_n``   clk_reg   8 cycles (32 ns), and at     the register port's handshake
                          least 10 cycles of clk_core
==============  ========  ===========================  ==============================

The core reset's 8 cycles come from its path. The tiles' logic is first reset
at the seventh edge that samples the pin low (synchronizer, three pipeline
stages and the tile's own reset register), and one more cycle covers an
uncertain capture of the pin's fall.
``pos_ready``, ``forceN_ready``, ``pairN_valid`` and ``drain_valid`` fall two
cycles after the pin is seen low and stay low after the release until every
tile has left reset. The block is then running but not armed. Software writes
CONTROL.ARM only after the reset, once the force pipelines hold no return for a
pair sent before it. The register port's reset must outlast the core's view of
the request that it abandons, whatever the ratio of the clocks, so its minimum
is given in cycles of both clocks. At power-up both resets are asserted, and
``rst_core_n`` must not be released before ``rst_reg_n`` has been low for its
minimum, because the port's request level comes up at any value and only its
own reset clears it. *Balchik-PAU interface* (Resets) gives the behaviour in
full.

With ``test_mode`` at 1 the synchronizers are bypassed and the pins drive the
resets directly, so the tester controls reset. In the functional mode the path
from each pin to its synchronizer's first stage is bounded at 909 ps and has no
hold check. In the shift mode each reset is an ordinary input of its own clock
with the shift mode's 4,000 ps budget.

Power bumps
-----------

The top is fed from power bumps over its M9 grid. The M9 straps run north to
south, 1.8 um wide, with a strap of each net every 10.8 um. VSS lies at
x = 5.08 + 10.8 k um and VDD 5.4 um east of it. West of the notch the straps
run the core's full height, and east of it they stop 1 um short of the notch,
at y = 171.8 um. They are the block's supply pins (`Supply pins`_).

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

=====  ===============  =========================  ================================
level  share            ``release-1.4``            worst point
=====  ===============  =========================  ================================
tile   0.8% (5.0 mV)    0.34% VDD, 0.49% VSS
top    2.2% (13.9 mV)   1.61% VDD, 1.69% VSS       both nets over tile 0,
                                                   (70.2, 212.8) um
=====  ===============  =========================  ================================

These figures are estimates, because each macro's power is the specification's
figure and the SRAM views are abstract models. The package and the bumps come
on top of the 3% and are the chip's.

Hand-off views
--------------

The chip receives both levels as views of their final databases. ``make
handoff`` builds the tile and the top to their final databases and then runs
``make handoff-views``, which only reads those databases and writes the views
into ``build/handoff``, one folder for each level. The folder is made afresh on
every run. Its ``MANIFEST.txt`` gives each file's size and sha256, the database
it came from and the commit of the checkout (with the changed files named when
the tree had changes), followed by the results of the read-back checks. The
views of ``release-1.4`` were written by the run's own hand-off step, ``make
handoff-views`` on the final databases that the same ``make signoff`` had
built from the clean checkout, and their manifest names commit ``4cf6cc4``
with changes to ``runs/signoff.csv`` only: the run's recorded sign-off writes
its figures there before the hand-off step, and no view reads that file. (The
manifest was written again after the run, with the same views, because a
picture made in the checkout during the run had left a second changed file
in it; ``runs/release-1.4.rst`` says how.)

=============  ==============================  ==============================  =================================
view           ``pau_tile/``                   ``pau_top/``                    use
=============  ==============================  ==============================  =================================
layout         ``pau_tile.gds``                ``pau_top.gds``, with the four  merged into the chip's stream
                                               tiles merged in
abstract       ``pau_tile.lef``                ``pau_top.lef``                 placement and routing of the chip
late timing    ``pau_tile_SS.lib``,            ``pau_top_SS.lib``,             the chip's setup (max) analysis
model          ``_TT.lib``, ``_FF.lib``        ``_TT.lib``, ``_FF.lib``        with the block as one cell
early timing   ``pau_tile_SS_early.lib``,      ``pau_top_SS_early.lib``,       the chip's hold (min) analysis
model          ``_TT_early.lib``,              ``_TT_early.lib``,              with the block as one cell
               ``_FF_early.lib``               ``_FF_early.lib``
netlist        ``pau_tile.v``                  ``pau_top.v``                   flat analysis of the chip
parasitics     ``pau_tile.spef``               ``pau_top.spef``                flat analysis, all three corners
constraints    ``pau_tile_func.sdc``,          ``pau_top_func.sdc``,           the block's own modes in a flat
               ``pau_tile_shift.sdc``          ``pau_top_shift.sdc``           analysis
=============  ==============================  ==============================  =================================

Each corner's late and early model are written by one OpenROAD run for that
corner, from the routed database and its SPEF, with the level's functional SDC
read from a copy without ``set_driving_cell``, because the model writer would
count the clock port's driving cell into every arc. The models hold no OCV
derate and no clock uncertainty, so the chip's timing adds its own, as for any
other block. They model the functional mode only and carry no power. Which
model serves which check is under `Timing views`_.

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

The shift-mode files hold ``scan_en`` at 1 by case analysis. With the kit's
ICG Liberty view, whose clock arc carries a condition on its enables, OpenSTA
then passes no clock edge through a clock gate, so it times no register behind
a clock gate in ``pau_top_shift.sdc`` or ``pau_tile_shift.sdc``. Read them
with an ICG view whose clock arc has no enable condition, or with the case
analysis on ``scan_en`` lifted and a false path from ``scan_en``, as the
block's flat timing does.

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
Liberty         timed in a bench of one instance, the late view for the max
                analysis and the early view for the min analysis, and
                compared with the layout's own timing at SS, TT and FF to
                within 2 ps (``HANDOFF_ARC_TOLERANCE``), the clock to output
                early and late at every output and the input setup and hold
                at the worst port of each kind and clock
==============  ===============================================================

The ports whose SDC exceptions time them otherwise, the resets at the top and
``tile_id`` in the tile, are not picked.

.. include:: integration/readback.rst

``make handoff-selftest`` feeds the checks a tile LEF without one pin, a top
LEF without the notch on M7, the tile's FF model in place of its SS model and
its late SS model in place of the early one, and passes only when each of them
is rejected.

Several things are not compared. The GDS files are copies of the flow's
streams and are not read back, and the SRAM cells in them are empty because
the macros are the platform's abstract models. The netlists are checked only
through their port lists and the SDC read-back, and each SPEF only through the
layout side of the timing check. The models' input arcs are compared at the
picked ports only. The top's views and its layout's own timing both see the
tiles through the tile's late Liberty views, so the top's read-back cannot
find an error in those, which only the tile's own read-back covers. The LEF
files carry no antenna data.

Timing views
------------

Each level has a late and an early Liberty view for each corner. OpenSTA's
``write_timing_model`` fits every clock-to-output table to the latest arrival
at the output and has no option for the earliest, so a hold check against the
late view alone is optimistic. We therefore write an early view beside each
late one, ``pau_top_SS_early.lib`` beside ``pau_top_SS.lib`` for example. It
is the late view with each clock-to-output table moved by the layout's
earliest less its latest arrival at that output, for each clock edge and
output edge, timed as the model is. Its input setup and hold arcs and its
clock tree arcs are those of the late view. The model writer already fits the
hold arcs to the earliest data path, and a min analysis takes them from the
early view.

======  ==========================  ============================  ======================
corner  ``pau_top/``                ``pau_tile/``                 check
======  ==========================  ============================  ======================
SS      ``pau_top_SS.lib``          ``pau_tile_SS.lib``           setup, max analysis
SS      ``pau_top_SS_early.lib``    ``pau_tile_SS_early.lib``     hold, min analysis
TT      ``pau_top_TT.lib``          ``pau_tile_TT.lib``           setup, max analysis
TT      ``pau_top_TT_early.lib``    ``pau_tile_TT_early.lib``     hold, min analysis
FF      ``pau_top_FF.lib``          ``pau_tile_FF.lib``           setup, max analysis
FF      ``pau_top_FF_early.lib``    ``pau_tile_FF_early.lib``     hold, min analysis
======  ==========================  ============================  ======================

In OpenSTA the chip reads the late view as usual and the early view with
``read_liberty -min``, or names both in a scene with ``define_scene
-liberty_max`` and ``-liberty_min``. A tool that takes one library for each
analysis reads the late view for setup and the early view for hold. Neither
view carries OCV derates or clock uncertainty, so the chip adds its own. The
early view keeps the late view's output transition tables, so the chip's
early delays behind an output follow the slew of the late path there.

The read-back reads both views the same way and holds the clock to output of
each at every output to the 2 ps tolerance (`Read-back checks`_). On the views of
``release-1.4``, as on those of ``release-1.2`` and ``release-1.3``, a hold check against the late view alone would have been off
by up to 32.5 ps at the top and 19.4 ps in the tile, both at SS, and the
early view instead comes out 0.3 to 1.5 ps earlier than the layout, which is
on the safe side. The read-back table gives the figures at each corner.

The top's views and its layout's timing both see the tiles through the tile's
late views, as sign-off does, so a tile register behind an output of the top
would give that output the tile's late clock to output in both. On the routed
tops of ``release-1.2`` and ``release-1.3`` we listed the timing start points
behind each of the top's 360 outputs in OpenSTA (``get_fanin -startpoints_only -flat`` on
``final.odb`` with the tile's SS view): each of the 354 that the read-back
compares starts at one of the top's own scan flops, none at a tile, and the
other six are the constant ``drain_data[106]`` to ``drain_data[111]``. The
top's early views are therefore not touched by this. The listing was not
repeated on release 1.4's top, whose change adds logic only in front of the
top's own registers.

What is thin
------------

Both levels pass their whole sign-off in ``release-1.4``, the tile with 29
checks and the top with 30 (``frozen``, ``equiv`` and ``rtl`` judged on the
change), and again with ``signoff run --release`` on the same build (30 and
31 checks). Flat timing meets setup and hold in both modes
at SS and FF at every input and output of the four tiles and on the top's own
paths. The smallest margins of that run and its power estimate are below, and
its IR drop, also an estimate, is under `IR drop`_.

=======================  =====================================================
item                     ``release-1.4``
=======================  =====================================================
top hold at FF           +9.8 ps, ``g_port[0].u_force.target_sum[39]`` to
                         ``g_port[0].u_force.g_queue[0].sum[41]/SI``
top setup at SS          +25.0 ps, ``u_drain.fz_valid`` to
                         ``u_drain.out_data[49]/D``
tile hold at FF          +5.0 ps in the tile's own context, and the same
                         inside the four flat contexts, where it is the
                         worst hold of the whole block; every tile input
                         and output keeps at least 16.7 ps
tile setup at SS         +16.8 ps, in the tile's own context and flat
power (estimate)         96.61 mW at SS for the top with its four tiles
=======================  =====================================================

No port budget and no pin changes with any of these.

RTL freeze
----------

The RTL is frozen as of commit ``8229c22`` (*Lane: copy the per-axis stage
registers element by element*). An RTL change since then needs a reason from
a report, a review or a failing test, named in its commit, and CI runs the
coverage check at both levels beside the testbench and the mutants. Release
1.2 carries one such change, commit ``027f12e``; release 1.3 adds the pair
counters, the patch ``eco/pair_counts.patch`` (commits ``dce0d25`` and
``4c4c2f0``), for the specification's new registers, and release 1.4 the
register port's repair, the patch ``eco/reg_port.patch`` (RTL of commit
``7373cf6``, bench of ``9e3c740`` and ``bd7e9f9``), for an acknowledge taken
for the wrong request (``runs/reg-port-bench.rst``).
