Balchik-PAU release 1.4 change
==============================

Release 1.4 is the signed-off block of release 1.2 with two changes of
function in ``pau_top``: the pair counters PAIRS0 to PAIRS3 of release 1.3
(*Balchik-PAU interface*, section Pair counters) and the register port's
repaired handshake (*Balchik-PAU interface*, section Register port). Both are
made as one change on release 1.2's routed top, not by a new placement. The
tile keeps the RTL, netlist and layout of release 1.2.

The design
----------

Each port gets a 17-bit counter, ``g_port[N].u_count`` (``pau_top_count``).
It counts the pair buffer's registered handover ``sent`` and clears on the
registered step start, which is the first CONFIG beat's flag in the step
controller (``step_begun``). Both inputs come from registers, so a count
stands two cycles behind its port. The handover only selects the incremented
count, since it comes across the block from the south strip. The register
file's read mux takes the four counts for the new addresses, and a read loads
all 17 bits into the core's read data register in one cycle.

In release 1.3 the register port's clk_reg side lowered its request level as
soon as the host abandoned a request, and captured the next one once the
synchronized acknowledge was low. The core could then still be performing the
old request, and its acknowledge, not yet through the synchronizer, was taken
for the new one with the old read data. Now the clk_reg side keeps the level
up until it has seen the core's acknowledge, a new flag ``abandoned`` keeps
``reg_ack`` low for such a request, and the next request waits until the
acknowledge is low again. The core's acknowledge level
(``u_regs.acknowledge_level``) rises for a performed command and falls when
the request is seen low, and has no reset, so a core reset neither drops the
acknowledge of a request performed before it nor lets the request be
performed twice. Only a reset of the register port lowers the level early,
which sets its minimum length of 8 cycles of ``clk_reg`` and 10 of
``clk_core``. No RTL changed elsewhere.

The RTL of release 1.2 stays as it is in ``rtl/``, and so does its
testbench, so that ``make start`` rebuilds release 1.2 from its commit and
its sources. The change is three patches, which ``make eco-sources`` applies
in turn to a copy in ``build/eco``: ``eco/pair_counts.patch`` (the counters,
their bench and the read mux), ``eco/reg_port.patch`` (the handshake and the
bench's register port sweeps) and ``eco/pass_length.patch`` (the position
sets of ``make pass-length``). The specification, the reference model's
``pair_counts``, the test plan and the new case ``pairs_full`` are in the
tree itself, since release 1.2's bench reads none of them. Sign-off judges
the patched sources (``eco/pau_top.json`` and ``eco/pau_tile.json``).

The start
---------

``make start`` builds release 1.2 from its commit ``3b9f833`` in
``build/start``, the tile and then the top each by a make of its own, as
release 1.2's own ``make signoff`` did: the top copies the routed tile's
views only if they exist when its make starts, and otherwise writes
estimates from the placed tile. ``make start-check`` then holds the start to
release 1.2's checksums (``flow/top/start.sha256``): the tile's DEF,
netlist and views, the top's copies of the tile views, and the top's final
DEF and netlist. A start built in one make failed it, and was not release
1.2's top (``runs/release-1.3-first.rst``); the start built in two makes
passed it (``runs/release-1.3-second.rst``). ``make signoff`` runs
``start-check`` in its first step every time, so a start built ahead of the
run is held to the same checksums in the run's own log; the release run
``release-1.3`` ran so (``runs/release-1.3.rst``).

The change stage
----------------

``make top-change`` (``flow/top/change.py`` and ``flow/top/change.tcl``)
works on release 1.2's final top as follows.

1. The change's RTL is synthesized as the top's netlist, with the same script
   as release 1.2. Synthesis maps the whole design afresh, so the gates in
   front of most registers differ in form from the start's while their
   function is the same. The registers whose function the change touches are
   named by ``TOP_CHANGE_REGISTERS``: bits 16:0 of ``u_regs.core_rdata``,
   the 68 count registers, the register port's request, field, read data and
   acknowledge registers on the clk_reg side, its new ``abandoned`` flag, and
   the core's acknowledge level. ``change.py`` copies the gates in front of
   them out of the new netlist, traced back to registers, ports and macros,
   whose names match the start's. Synthesis names a register after its
   signal and its generic cell type, and the acknowledge level, which lost
   its reset, changes type: the stage renames the start's register to the
   new netlist's name and keeps its cell and place.
2. The fillers go. Each start net that the patch reads gets a buffer beside
   its driver for the new loads (a tap), so the start net gains only the
   tap's input and the long wire to the patch is a new net.
3. The patch's gates and registers are added. The new registers become scan
   flops. The changed registers take their new inputs, and the gates that fed
   the old inputs and drive nothing else are removed.
4. The new cells start at the mean place of the cells that they connect to and
   are legalized in free sites while every start cell is locked.
5. Each new register takes the clock leaf and scan enable of the nearest
   start register on its own clock (``clk_core`` for the counts, ``clk_reg``
   for ``abandoned``) and goes into the scan chain just ahead of it, so no
   chain crosses clocks. A start register serves one new register, and a leaf
   takes four at most (``TOP_CHANGE_LEAF_SINKS``), so that no leaf or scan
   enable net gets more than a few new loads.
6. With every start cell and net held, slew and setup repair on placement
   estimates size the new cells and buffer the new nets.
7. Only the nets whose connections changed are routed again, with the kept
   nets whose wire has a vertex inside a pin on an edge of the router's boxes
   in its first three passes (``flow/top/access.tcl``, from
   ``runs/top-eco-access.rst``). Where the router still stops on a pin
   without an access point, ``flow/top/eco.sh`` runs the stage again with
   that cell's nets routed again too.

The ECO stage then repairs slew and hold on extracted parasitics and routes
its own cells' nets (``make top-eco``, here with no delay cell taken out, so
every start cell stays), the threshold-voltage ECO repairs setup without
routing, and the final stage fills and streams the GDS.

Sign-off of the change
----------------------

``signoff/pau_top.toml`` has a ``[frozen]`` section on the start. The ports,
pins, pin order and outline are the start's, no start cell moved, and the
clock tree's cells, places and sinks are the start's save the 68 count
registers, ``abandoned`` and the renamed acknowledge register, which keeps
its cell and place but not its name. The gates that the change removed are
listed as exceptions by ``make frozen-except``, from the stage's own list.
``files.synth`` is the new netlist, so ``equiv`` compares the layout with it
and ``rtl`` with the patched RTL. The tile of release 1.4 is a copy of the
start's tile (``make start-tile``), and ``signoff/pau_tile.toml`` holds its
netlist, placement, clock tree, pins and outline to the start's.

The counters alone were first made as release 1.3's change. Its first run,
``change-1`` (``runs/change-1.rst``), added 1,042 cells in the change stage
and 21 in the ECO, removed 191, moved no start cell and
routed 1,456 and then 42 nets again. The routed change kept +20.6 ps of setup
at SS on the worst new path, a count's handover from the south strip, so the
counts have no pipeline stage. The final top kept +25.1 ps of setup at SS and
+9.8 ps of hold at FF in the flow's own timing, and took 63 minutes from the
new netlist to GDS. Its sign-off passed ``frozen``, ``equiv``, ``rtl``,
``gatesim``, LVS, DRC and the other layout checks, and failed ``electrical``
and ``slack``: 35 count registers hung on one clock leaf and one scan enable
net, so their clock and scan enable pins were slow, and the flow did not see
it because its SPEF missed the new registers' pins. Both causes are mended in
the stage. The run after the fixes, ``change-2`` (``runs/change-2.rst``),
routed each stage once with no violation and ended at +25.3 ps of setup at SS
and +9.8 ps of hold at FF in the flow's timing. Sign-off's ``electrical``,
``slack`` and ``clocks`` passed on it, each run alone.

Release 1.3's run, ``release-1.3`` (``runs/release-1.3.rst``), repeated
``change-2``'s final top byte for byte and signed off both levels.

The release run ``release-1.4`` (``runs/release-1.4.rst``), one ``make
signoff`` from a clean checkout of ``4cf6cc4`` with the start built first,
made the counters and the register port's repair in one change and signed
off both levels: SIGNOFF PASS at the tile (29 checks) and the top (30
checks), with ``frozen``, ``equiv`` and ``rtl`` judged, and again with
``--release`` (30 and 31 checks). The change stage added 1,428 cells and removed 426, renamed
one register, moved no start cell and routed 2,073 nets again, and the ECO
added 53 hold buffers and routed 106 nets, each routing once with no
violation. ``frozen`` found 0 changes at the tile, and at the top none beyond
the listed exceptions. The top keeps +25.0 ps of setup at SS and +9.8 ps of
hold at FF in sign-off after the last routing change, and flat timing
+16.8 ps and +5.0 ps (inside a tile), and on the top's own paths +25.0 ps and
+7.7 ps. The change took 69 minutes from the new netlist to GDS, against 102
minutes from placement to GDS for release 1.2's top.

For the integrator
------------------

Release 1.4 is release 1.2's layout with this change. The outline, pins, pin
order, supply pins and constraint sources are unchanged. The integrator takes
again the top's netlist, SPEF, Liberty views (late and early) and GDS, and
the hand-off SDC files, which are written from the final database and name
its cells. Two rules are new for the chip (*Balchik-PAU interface*, Resets):
the register port's reset lasts 10 cycles of ``clk_core`` as well as 8 of
``clk_reg``, and at power-up ``rst_core_n`` stays low until ``rst_reg_n`` has
been low for its minimum.
