Balchik-PAU plan
================

Balchik-PAU finds the atom pairs that its node owns under the midpoint method,
hands them to the force pipelines and sums the forces that come back. It is
one top level, ``pau_top``, around four placements of one hardened match tile,
``pau_tile``, with 26 SRAM macros, built in ASAP7 for 1.1 GHz. The top loads
up to 512 positions into its halo store and streams them to the tiles in
groups of ``LANES`` (4). Each tile holds a quarter of the home atoms and tests
one of them a cycle against all the streamed atoms of the current group. Kept
pairs leave on four pair ports, one for each tile. Each pair comes back as one
force return, which is added into the tile's accumulator and, negated, into
the top's import-force accumulator. At the end of the step both accumulators
are drained in atom order.

This is the specification behind *Balchik-PAU interface*, which fixes the
ports, handshakes, registers, record formats and the tile's ports. We refer to
its sections instead of repeating them.

Operation
---------

A time step runs through four phases, shown in STATUS.

=====  ======================================  ===================================
phase  what happens                            ends when
=====  ======================================  ===================================
IDLE   armed block waits for a step            first accepted flit or START
LOAD   positions in, halo and home writes      the last flit is accepted
MATCH  groups broadcast, tiles sweep, pairs    the drain start condition holds
       out, force returns in
DRAIN  1,024 flits out in atom order           the last flit is accepted
=====  ======================================  ===================================

**Step start.** A step starts in IDLE while the block is armed, on the first
accepted position flit or on a write of 1 to CONTROL.START, whichever comes
first. In that cycle the top copies all the step settings (``N_STREAM``,
``N_HOME``, ``CUTOFF_SQ`` and the six bounds), limiting ``N_STREAM`` to 512
and ``N_HOME`` to ``N_STREAM``. The step then works from the copies alone, and
a register write in the start cycle or later waits for the next step. The two
CONFIG beats to the tiles are built from the copies.

**LOAD.** The position port takes one flit a cycle. Record ``k`` goes to halo
SRAM A (even ``k``) or B (odd ``k``) at address ``k div 2``. A record with
``k < N_HOME`` also goes to tile ``k mod 4`` at home entry ``k div 4`` in a
HOME beat. One HOME beat carries both records of a flit, which lets LOAD run
at the channel's rate. The two CONFIG beats go out one and two cycles after
the start, and two registers behind the input register keep the HOME beats two
cycles behind the position input. With an odd ``N_STREAM`` the upper record of
the last flit is ignored.

**MATCH.** The group sender reads a group of up to ``LANES`` streamed atoms
out of the halo store, two a cycle, and broadcasts them in SHADOW beats, which
reach the shadow registers of all four tiles in the same cycle. When its
current sweep has ended, a tile swaps its shadow into its lanes, returns its
credit with ``lane_free`` and sweeps its home entries ``0`` to ``count - 1``.
The sender starts the next group once it holds all four credits. Kept pairs go through
the lane queues and the pair queue to the tile's pair port, and force returns
arrive at any time after their pair left. The pass ends when the last group
has been swept in all four tiles.

**DRAIN.** Once the pass has ended and everything in flight has settled (see
`Drain start and order`_), the top drains home atoms 0 to 511 from the tiles
and streamed atoms 0 to 511 from its own banks, clearing each entry as it is
read. The phase returns to IDLE in the cycle after the last flit is accepted.

Match rules in practice
-----------------------

The match rules are stated in *Balchik-PAU interface*, section Match rules.
Two of them deserve a word of explanation.

Coordinates live in a periodic frame of 2^20 units. Taking the difference
``d = (xs - xh) mod 2^20`` as a signed value gives the minimum-image
difference, and ``m2 = (2 * xh + d) mod 2^21`` is twice the midpoint in the
same frame. The home box does not wrap (``LO < HI <= 2^20``). The test
``2 * LO <= m2 < 2 * HI`` therefore gives each midpoint to one node only,
including a midpoint on a box face or across the frame's edge. Both sides of a
pair compute the same ``m2``, because ``2 * xs - d = 2 * xh + d`` modulo 2^21.
The one exception, a difference of exactly half the frame, is kept out by the
limit on ``CUTOFF_SQ``. The distance test drops the low 6 bits and saturates
at 1023, which can only shrink a difference, and no pair inside the true
cutoff is lost. For a cutoff of ``R`` frame units, software sets
``CUTOFF_SQ = floor((R / 64)^2)``.

With ``N_HOME`` = ``N_STREAM``, as in normal use, most pairs are tested twice,
once from each side. The keep rule ``(s > h) XOR (s + h odd)`` keeps one of
the two, since ``s > h`` flips between the sides while the parity does not,
and it is false for ``s = h``. Keeping only ``s > h`` would also be correct,
but group ``g`` would then keep pairs only against home atoms below ``4g``, up
to four a cycle into a pair queue that writes one. The parity term spreads the
kept pairs evenly over each sweep.

An example, with the box from 0x40000 to 0x80000 on all three axes and
``R`` = 10,000 units (``CUTOFF_SQ`` = 24,414):

==========  ============================  =================================
atom        x, y, z                       held as
==========  ============================  =================================
6           0x40400, 0x50800, 0x60000     tile 2, entry 1
9           0x3FF00, 0x50000, 0x60000     tile 1, entry 2
==========  ============================  =================================

Tile 1 (``h`` = 9, ``s`` = 6) finds differences of 1,280, 2,048 and 0, reduced
to 20, 32 and 0, which gives ``dist_sq`` = 1,424. The doubled midpoints
0x80300, 0xA0800 and 0xC0000 lie inside the doubled box, and the pair is
owned. ``s > h`` is false and ``s + h`` = 15 is odd, and tile 1 keeps the pair
and sends ``stream_index`` 6, ``home_entry`` 2 and ``dist_sq`` 1,424 on pair
port 1. Tile 2 (``h`` = 6, ``s`` = 9) computes the same distance and
midpoints, but there ``s > h`` is true and the pair is dropped.

Across the frame's edge, take two nodes split at x = 0x80000 and two atoms at
x = 2 and x = 0xFFFFC. From either side ``d`` is 6 or -6 and ``m2`` is
0x1FFFFE, a midpoint at x = 0xFFFFF. Only the node holding the upper half owns
the pair, although the atom at x = 2 is in the other node's box.

Tile
----

The tile is hardened once and placed four times. Its ports are listed in
*Balchik-PAU interface*, section Tile ports, and its units in detail in *Match
tile units*.

**Edge registers.** Each tile input goes straight to a register and each
output comes from one, except ``clk_core``, ``scan_en``, ``test_mode`` and
``tile_id``. ``rst_core_n`` is registered once at the edge as the tile's reset
stage. Since nothing but wire sits between a tile pin and its register, one
set of port budgets fits all four placements.

**Settings and home store.** CONFIG word 0 loads the bounds. Word 1 loads the
cutoff, ``N_HOME`` and the tile's count of home atoms, ``(N_HOME div 4) +
(N_HOME mod 4 > tile_id)``. HOME beats write the home store
(``fakeram7_128x64``, one record an entry). A HOME write takes the store's
single port ahead of a sweep read.

**Shadow registers and lanes.** Each lane has a shadow register and a lane
register, each holding one streamed record and its index. SHADOW beats fill the
shadows, lanes 0 and 1 from the first beat. At the swap the shadows move into
the lanes, and a lane whose shadow got no record stays empty for that sweep.
The lane pipeline tests one home atom a cycle, and all its stages hold while
the sweep stalls.

=====  =========================================================================
cycle  work in each lane
=====  =========================================================================
0      the sweep sequencer reads home entry ``e``
1      H: read data into the home register
2      S1: keep rule, per-axis difference and saturated magnitude, halved
       doubled midpoint
3      S2: ownership against the bounds, partial products of the squares
4      S3: sum of the squares (``dist_sq``)
5      S4: compare with ``CUTOFF_SQ``, push into the lane queue
=====  =========================================================================

**Sweep sequencer.** A sweep starts when the shadows hold a whole group (the
beat with bit 10 set has arrived), the previous sweep has read its last entry
and no lane queue is full. The shadows move into the lanes one cycle after the
first read, when entry 0 reaches the home register, since the last entries of
the previous sweep are still in the lanes until then. ``sweep_busy`` follows
each read by a cycle and ``lane_free`` the first read by two. A tile whose
count is 0 swaps and returns its credit as soon as the group is complete, and
does not raise ``sweep_busy``. The sweep holds in any cycle in which a lane
queue is full, keeping ``sweep_busy`` high, and these stalls count in the pass.

**Lane queues and pair queue.** Each lane queue holds 16 pair records in flops.
The whole lane pipeline holds on a stall, so a full queue loses nothing and no
room is reserved for pairs in flight. The depth only sets how often dense
stretches stall the sweep. Each cycle, while the tile holds a credit, the
fullest lane queue sends its head to the output register (or a pair waiting at
the pair queue's read port goes instead), and the pair queue
(``fakeregfile_32x46``, 32 entries) takes the head of the fullest or the
second fullest queue. The lane queues therefore drain at up to two pairs a
cycle against one leaving. The pair queue is read only while the lane queues
are empty, one entry ahead into the macro's output. The tile starts with eight
credits and gets one back with each ``pair_credit`` pulse.

**Accumulator and drain return.** The force input register feeds the
accumulator pipeline described in `Accumulators`_. A DRAIN beat reads and
clears one entry through the same read port, and the tile returns it as four
beats on ``acc_data`` (``fx``, ``fy``, ``fz``, count), from the fourth cycle
after the beat was sampled.

**Idle.** ``tile_idle`` is high when the tile holds no CONFIG, HOME or SHADOW
beat, no group, no sweep, no entry in its lane pipeline, no pair in a lane
queue, the pair queue or the output register, and no return in the accumulator
pipeline. DRAIN beats are left out, since the top checks ``tile_idle`` before
each one. It is registered and trails the tile by one cycle.

Top
---

Reset control and arming
~~~~~~~~~~~~~~~~~~~~~~~~

Each reset pin goes through a two-flop synchronizer in its own domain
(``pau_reset_sync``), for assertion as well as release. In the core domain the
synchronized reset first forces ``pos_ready``, ``forceN_ready``,
``pairN_valid`` and ``drain_valid`` low. Only then does it reach the top's
logic and, through a pipeline of equal depth, the four tiles. The running flag
that holds these outputs low rises only after the release has passed the last
tile's reset stage. No port can then accept a transfer while logic behind it
is in reset. `Resets`_ gives the lengths.

A core reset leaves the block unarmed. Until software writes CONTROL.ARM the
block accepts no position flit, ignores START and drops all force returns.
Software arms the block once the force pipelines hold no return for a pair
sent before the reset.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge on ``clk_reg``,
while all the registers live in the core domain. The request level is
registered on ``clk_reg`` and crosses to ``clk_core`` through ``pau_sync``.
The core performs the access once, captures read data into a core register and
raises its acknowledge level, which crosses back the same way. Address, write
data and read data are held stable for the whole handshake and cross as
qualified data, without synchronizers. A level handshake recovers from a reset
of either side alone.

The ``clk_reg`` side keeps its request level up until it has seen the core's
acknowledge level, even when the host lowers ``reg_req`` first. A flag
(``abandoned``) then keeps ``reg_ack`` low for that request. The next request
is captured only when both the level and the synchronized acknowledge are low,
so an acknowledge seen while the level is up always belongs to the captured
request, whatever the ratio of the clocks. The core's acknowledge level rises
when the request has been performed and falls when the request is seen low.
It has no reset, so a core reset neither drops the acknowledge of a request
performed before it nor lets that request be performed again. A command in a
cycle of core reset counts as not performed, and its request is performed once
the core runs again. Only a reset of the register port lowers the request
level early, which sets that reset's minimum length under `Resets`_.

Step control and pass counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step controller holds the phase, the armed flag and the copies of the
settings. The pass counter watches ``sweep_busy`` from the four tiles through
registers of equal depth, which keeps it in step with the tiles. It counts from
the first cycle in which any tile sweeps to the last one, and writes
PASS_CYCLES when the last group's credits are back and all four ``sweep_busy``
have fallen. A pass without a sweep cycle writes 0.

Pair counters
~~~~~~~~~~~~~

Release 1.3 adds the four pair counters PAIRS0 to PAIRS3, so that software can
balance the force pipelines from one step to the next. They were added late, as
a change of function on the signed-off layout of release 1.2 (see *Balchik-PAU
release 1.4 change*), so they lie in ``pau_top`` and the tile is unchanged.
With the register port's repair of release 1.4 (``eco/reg_port.patch``), it
is one of the two RTL changes since commit ``027f12e``. It is the patch
``eco/pair_counts.patch`` of commit ``dce0d25``, with the register file's
read of the counts rewritten in ``4c4c2f0`` so that Icarus reads it.
Each counter is 17 bits. It counts the
buffer's registered handover (``sent``), which the outstanding-pair count uses
as well, and it clears on the registered step start, the first CONFIG beat's
flag. Both inputs therefore come from registers, and a count stands two cycles
behind its port. The read mux in the register file takes the four counts into
the core's read data register, so a read captures all 17 bits in one cycle.

In the release run ``release-1.4`` (commit ``4cf6cc4``) the change, counters
and register port together, added 1,428 cells to release 1.2's routed top
and removed 426 of the old read mux and register port logic, with no start
cell moved; the top kept +25.0 ps of setup at SS and +9.8 ps of hold at FF in
sign-off, and the worst setup path at SS is not a count, read or register
port path (*Balchik-PAU release 1.4 change*). So the counts and the read path
need no pipeline stage beyond the registered inputs above. The bench reads
the counters in its twelve sign-off runs, across step starts and core resets
too, each against the model.

Position input and halo store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The position input register sits at the west pins. From it the two records go
to the halo store (``fakeram_256x64`` A and B) and, for home atoms, through two
more registers into the broadcast, after the CONFIG beats. The halo store
needs no clearing, since only loaded entries are read.

Broadcast
~~~~~~~~~

The broadcast carries one 142-bit beat (valid, op, address, data) a cycle from
the top to all four tiles. The path to each tile has the same number of
registers, and all shadows load in the same cycle.

=====  ===================================================================
cycle  SHADOW beat, held in
=====  ===================================================================
0      halo store read (A and B in parallel, two records)
1      the macros' read data, beat select
2      first stage, next to the store (shared)
3      second stage, along the route (shared)
4      third stage, one for each tile near its edge (on the tile's pins)
5      tile input register
6      shadow register
=====  ===================================================================

That is the limit of six cycles, with hops of about 100 um on the way to
``u_tile3``, the farthest tile. CONFIG, HOME and DRAIN beats enter at the beat
select. Each tile has one credit. The sender uses it with a group's first beat
and gets it back through ``lane_free``, which returns through two status
registers of equal depth for all tiles.

Pair ports
~~~~~~~~~~

Each pair port has an eight-entry buffer of flops at its south pins, an
output register with seven entries behind it. The route between a tile and its
buffer has registers in both directions, two each way for tile 0 and one each
way for tiles 1 to 3. Tiles 1 to 3 sit right over their buffers, and their
register is there for timing. It keeps the tile's output wire out of the
buffer's load decision, which then starts from the port's own registers.

``pairN_valid`` and ``pairN_data`` come from the output register, and
``pairN_ready`` pops it directly, with no register in between. Ready arrives
late in the cycle, so the next state of the output register, the buffer's
pointers and count and the pop register is worked out from registers twice,
once for ready high and once for ready low, and ready only selects between the
two. Each pop sends one ``pair_credit`` pulse back to the tile. The tile holds
at most eight credits against the buffer's eight entries, which keeps the
buffer from overflowing and transfers each pair once whatever the pattern of
ready. The top also counts outstanding pairs for each interface. A transfer on
``pairN`` adds one, and an accepted return that is not dropped takes one away.

Force ports and stray returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A return is accepted into the input register at the south pins and judged as
it leaves that register. A return with nothing outstanding on its interface,
or any return while the block is unarmed, is dropped. It sets STRAY bit N,
counts in STRAY bits 31:16 and changes no accumulator. Any other return goes
to tile N's force input (through two registers for tile 0) and into the
interface's intake FIFO, three entries of ``stream_index`` and force.

``forceN_ready`` is registered. When it is computed at an edge, two returns can
still arrive behind it: the one in the input register and one transferred at
that edge. The intake FIFO therefore has three entries, and ready stays high
while the FIFO's count after the edge plus that transfer is at most two. The
FIFO's head waits only for its own bank, and only interface N stalls.

Import-force accumulator
~~~~~~~~~~~~~~~~~~~~~~~~

The import-force accumulator has four banks. Streamed atom ``s`` is summed in
bank ``s mod 4`` at entry ``s div 4``, and each bank is built from two
``fakeregfile_128x64``. Each interface has one queue entry for each bank, 16
in all, holding an entry number, a negated force sum and a count of returns.
Each bank takes one update a cycle, round robin over its four queue entries,
through the pipeline described in `Accumulators`_.

An intake FIFO's head moves into its bank's queue entry when that entry is
empty, is being taken by the bank in the same cycle, or holds the same
streamed atom. In the last case the head is combined into the entry, which
then carries the sum and one more return. A dense streamed atom, whose returns
all land in one bank, collapses into one entry and does not block. The round
robin takes a waiting entry within four cycles, so an entry holds at most four
returns and its 3-bit count cannot overflow.

Drain output
~~~~~~~~~~~~

DRAIN beats go to the tiles round robin, one to each tile every four cycles,
and only while that tile reports ``tile_idle``. The four ``acc_data`` beats of
a home atom come back through the status registers and are assembled into one
flit. Streamed atoms come from the top's own banks, and the first streamed
read waits until the last home flit is in, which keeps the order. Before it
sends a DRAIN beat or reads a bank, the drain reserves one of eight slots in
its output buffer (an output register and seven entries). ``drain_ready`` may
then stay low for any time without a flit being lost.

Accumulators
------------

The tile accumulator and each import bank use the same read-modify-write
pipeline. The macro contents are unknown after reset, and each entry has a
valid bit in flops. An entry whose bit is clear reads as zero, and a drain
read clears the bit.

=====  ======================================================================
stage  work
=====  ======================================================================
A0     update in its register (the force input register in the tile, the
       granted queue entry at the top), read issued to both macros
A1     read data arrives, bypass select, three 32-bit adds, count add
A2     sum registered and written to the macros at the end of the cycle
A3     copy of the last write, held for one cycle
=====  ======================================================================

Returns to one entry may follow each other at any distance, and each is added
once. The bypass supplies the earlier sums that the read cannot see yet.

========  ===========================================  ======================
distance  where the earlier sum is when A1 needs it    A1 takes
========  ===========================================  ======================
1         in A2, not yet written                       A2
2         written at the edge of this entry's read     A3
3         in the macro                                 the read data
========  ===========================================  ======================

A1 is the critical stage. The macro's read data (218 ps, 240 ps with the
derate), a three-way select and a 32-bit add must close in one cycle (see
`Sizes and margins`_). The testbench must hit distances 1, 2 and 3 on both
accumulators.

Bank load
~~~~~~~~~

With ``LANES`` = 4 and groups starting at multiples of 4, lane ``l`` of each
tile feeds bank ``l``. At the workload's rate (see `Sizes and margins`_) each
bank then takes up to 0.8 updates a cycle from the four interfaces, against
one a cycle, and combining lowers that further. With ``LANES`` = 5, lanes 0
and 4 share a bank, and the banks would cap each tile at about 0.63 returns a
cycle.

Drain start and order
---------------------

The drain starts when all of these hold:

* the pass has ended,
* all four tiles report ``tile_idle``, and no pair is in the top's pair stages
  or pair buffers,
* no interface has a pair outstanding,
* the force input registers, tile 0's force stages, the intake FIFOs, the
  bank queue entries and both accumulators' pipelines are empty,
* no force return or pair has been transferred for 33 cycles (transfers 33
  cycles apart or closer keep the drain from starting, 34 apart do not).

A tile can still hold kept pairs while all four interfaces have run dry for a
moment, and the outstanding counts alone are not enough. The quiet window
covers what the other terms cannot see yet, above all a return on its way to
tile 0, the longest force path. A return on the ``force0`` pins at edge
e0 is written into tile 0's accumulator at e6 (input register, two stages,
tile input register, A0 to A2). The quiet count restarts after the last
transfer, the phase is DRAIN after e36, and the first DRAIN beat cannot read
tile 0's entry before e41, which leaves 35 cycles of margin. The RTL must keep
that margin positive.

The drain emits home atoms 0 to 511 (tile ``n mod 4``, entry ``n div 4``), then
streamed atoms 0 to 511 (bank ``n mod 4``, entry ``n div 4``). For home atoms
the rate is at most ``D_d / T_d`` flits a cycle, where ``D_d`` is the depth of
the output buffer and ``T_d``, 14 cycles, runs from a DRAIN read being issued
until its slot is free again. A streamed read holds its slot for 7 cycles.
With eight slots, home atoms drain at about 8 flits in 15 cycles (953 cycles
for the 512 home flits) and streamed atoms at one a cycle, about 1,470 cycles
for a full drain with ``drain_ready`` high.

Resets
------

Both reset pins are synchronized in their own domain for assertion as well as
release, and the ready, valid and acknowledge outputs change only on their own
clock. ASAP7 scan flops have no asynchronous reset, and all other flops reset
synchronously from the synchronized reset. In ``test_mode`` the synchronizers
are bypassed and the pins drive the resets directly.

============  =========================================================================
reset alone   what happens
============  =========================================================================
rst_core_n    The port outputs fall two cycles after the pin is seen low, then the
              top and the tiles are reset: phase, settings, queues, counts, valid bits
              and arming. Pairs already sent are no longer outstanding, and their late
              returns are dropped until software arms the block. The register port
              keeps its handshake. A request that the core performed before the reset
              is acknowledged and not performed again. Its write is undone by the
              reset, and a read returns the value from before the reset. Any other
              request in progress is performed once the core runs again, and then
              acknowledged.
rst_reg_n     The request in progress is abandoned. The core may still perform it
              once, and it is never acknowledged. ``reg_ack`` is low during the reset.
              A request raised after the reset is captured once the core has seen the
              abandoned one fall. A request held through the reset is performed again
              and acknowledged. The core goes on with its step.
============  =========================================================================

At power-up both resets are asserted, and ``rst_core_n`` is released only once
``rst_reg_n`` has been low for its minimum length. The register port's request
level, like its fields, comes up at any value, and only the port's reset clears
it, so the core must not run before that reset has acted.

A CONTROL.ARM write that straddles a core reset arms the block after the reset
unless the core performed it before the reset, and would then arm the block
too early. Software finishes its register accesses before a core reset and
arms only after it.

The core's logic itself needs the pin sampled low on one edge, which a low
time of two cycles guarantees, because the top's logic stays in reset while
any stage of the pipeline to the tiles is set. The top's logic and the tiles then leave
reset on the same edge, and the ports open one cycle later (*Top-level units*,
section Reset). The minimum lengths of *Balchik-PAU interface*, section
Resets, are longer, so that the pin is still low when the reset has cleared
everything behind it.

* ``rst_core_n``, 8 cycles of ``clk_core``: the tiles' logic is first reset
  at the seventh edge that samples the pin low (synchronizer, three pipeline
  stages, the tile's reset register), and one more cycle covers the uncertain
  capture of the pin's fall.
* ``rst_reg_n``, 8 cycles of ``clk_reg`` and at least 10 of ``clk_core``: the
  reset must outlast the core's view of the abandoned request, whatever the
  ratio of the clocks. The request level falls at the third edge of
  ``clk_reg`` that samples the pin low (synchronizer and the level's own
  reset). The core's synchronizer passes the fall on at its second edge of
  ``clk_core``, and the acknowledge level falls at the third. After the
  release, the first capture uses the acknowledge level as the ``clk_reg`` side
  sampled it at the first edge that sees the pin high, so the level must be low
  by then. With one more cycle of each clock for an uncertain capture, that is
  about four cycles of each clock in all, which the larger of the two minimums
  covers at any ratio.

The last stage of the pipeline to the tiles is built once for each tile and
placed beside it, and the top keeps one more copy for its own logic. One
register in the corner region cannot drive the four tiles' reset pins, spread
over more than 400 um of wire, within a cycle. All copies load from the same
stage, so the depth to every tile stays the same.

Registers
---------

The register map, the field widths and the register port's handshake are in
*Balchik-PAU interface*, section Registers. Where two events meet in one cycle
the outcome is:

* a pair transfer and a return on the same interface: the return is judged
  against the count before that pair, and with nothing else outstanding it is
  dropped,
* drops and a write to STRAY: the drops of that cycle win, their flags stay
  set and the count restarts from them,
* START and an accepted first flit: one step starts, with that flit as flit 0.

Memories
--------

================  ====================  ====  =====  ============  ===
use               macro                 type  count  size (um)     mW
================  ====================  ====  =====  ============  ===
halo store        fakeram_256x64        1RW   2      16.72 x 42.0  2.5
import banks      fakeregfile_128x64    1R1W  8      8.36 x 33.6   1.8
home store        fakeram7_128x64       1RW   4      16.72 x 21.6  1.8
pair queue        fakeregfile_32x46     1R1W  4      6.08 x 16.8   0.8
tile accumulator  fakeregfile_128x64    1R1W  8      8.36 x 33.6   1.8
================  ====================  ====  =====  ============  ===

That is 10 macros in the top and 4 in each tile, 26 in all. Halo SRAM A holds
the even streamed records and B the odd ones. Each accumulator entry is split
over two macros at the same address, ``fx`` and ``fy`` in one, ``fz`` and the
16-bit count in the other. The RTL reaches the macros only through wrappers
(``pau_halo_ram``, ``pau_acc_ram``, ``pau_home_ram``, ``pau_pair_ram``), with
the write masks tied. Their Liberty views are typical only (218 ps clock to
output, 50 ps setup and hold). Sign-off derates them by 10%, and the timing,
power and IR figures that rest on them are estimates. Power and IR count each
macro at the figure in the table, on build-time copies of the views with
internal and leakage power removed.

Clocks and modes
----------------

==========  ================  ===========  =========================================
clock       functional        shift        use
==========  ================  ===========  =========================================
clk_core    909 ps (1.1 GHz)  10 ns        everything except the register port
clk_reg     4 ns (250 MHz)    10 ns        register port, asynchronous to clk_core
==========  ================  ===========  =========================================

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks in both modes,
with 5% OCV. Setup, power and IR are checked at SS (0.63 V, 100 C), hold at SS
and FF. The only paths between the two clocks are the register port's
synchronized handshake and qualified data, and the reset synchronizers.

=====  ===========  =============  ====================================
mode   ``scan_en``  ``test_mode``  clocks
=====  ===========  =============  ====================================
func   0            0              as above
shift  1            1              both at 100 MHz
=====  ===========  =============  ====================================

Scan is full: all flops except the synchronizer stages are scan flops. There is
one chain group per clock, and no shift path crosses domains. The top has four
``clk_core`` chains (``scan_in[3:0]``), chain ``i`` running through a quarter
of the top's flops and chain ``i`` of each tile, and one ``clk_reg`` chain
(``scan_in[4]``). Clock gates are the ICG cell behind ``pau_clock_gate``, with
the test enable tied to ``scan_en``, which opens all gates during shift.
``test_mode`` bypasses the reset synchronizers and gives the tester control of
reset.

Clock distribution at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` at the top clocks about 11,800 flops, 92 clock gates, ten macros
and the four tiles' clock pins. The port budgets count from the mean clock
arrival at the port registers, and sign-off holds every port register within
45.5 ps of that mean at SS, TT and FF, and every register clock pin under
60 ps of slew at TT. The tile's own tree adds its insertion delay behind its
pin (262 ps at SS, 192 at TT and 152 at FF from the tile's views), so a
tile's pin must be clocked that much before the mean.

The distribution is built in three layers.

1. Port registers at their pins. The 953 ``clk_core`` registers that
   capture an input or launch an output (143 on ``pos_*``, 126 on
   ``drain_*``, 171 on each interface's ``pairN_*`` and ``forceN_*``), the
   drain output gate in front of 122 of them, and the 73 ``clk_reg`` port
   registers are placed next to their pins before global placement and
   stay fixed. Each interface's registers then lie within about 100 um of
   edge, and the west groups within about 60 um each.
2. Taps. The sinks are split into groups, each with a tap buffer placed at
   the group's centre: one group for each port register cluster (west
   inputs, the drain gate, interfaces 0 to 3), one for each tile pin, one
   for each macro, and one free and one gated group for each region of the
   rest (the corner region in quarters, the west leg beside tile 0, the
   bank strip in quarters and the south strip under each of tiles 1 to 3).
   A gated group's sinks are the clock gates' clock pins, and its arrival
   is measured at the registers behind them. Every clock gate is an
   ``ICGx3`` standing at the centre of its registers: as ``ICGx1`` where the
   placer left them, one gate took 132 ps at SS to drive its registers'
   tree. The tree builder then builds only the leaf trees under each tap
   and under each clock gate, none across taps. A leaf buffer that stands
   more than 30 um from its farthest register moves to its registers'
   centre when that brings the farthest a quarter nearer: one such buffer
   at the end of 11 registers gave 63.6 ps of clock slew at TT after
   routing.
3. Trunk. A tree of pre-placed buffers joins the clock pin to the taps. It
   splits at the root into the tiles' branch and the registers' branch.
   Within each branch the taps are split in two at the median of their
   wider spread, and again, each branch point standing at its half's
   centre and long legs repeated every 90 um at most. Trunk nets carry a
   rule of twice the spacing at the layer's own width (at twice the width
   the router could not meet the layers' rect-only rule where the wide
   wires met default vias).
4. Repair leaves the clock alone. The port inputs' delays count from the
   clock pin of the register nearest the mean arrival, so timing repair
   reads the clock path to that register as part of the input paths, and
   once gave the trunk's buffers their fastest version: every register came
   46 ps earlier while the tiles' pins stayed. From the clock tree stage on,
   every buffer that drives a clock net is marked do-not-touch in the
   database. The clock gates stay free, since repair must be able to buffer
   their enables.

The tiles set the latency. Tile 0's pin is about 404 um of Manhattan distance
from the clock pin, five trunk stages or about 210 ps at SS, and the tile's
insertion of 262 ps puts its registers at about 470 ps. The top's own groups
arrive between about 150 and 300 ps without added delay. The registers' branch
therefore starts with a chain of delay buffers that all its groups share,
about 170 ps at SS, so that the added delay is common to both ends of every
path between groups and costs no OCV. Small trims in front of each tap then
bring every group's mean arrival, and each tile pin's arrival plus the tile's
insertion, to one target ``T``. ``T`` is fixed from the first measurement after
the shared chain, as the latest group, since delay can only be added, and the
trims repeat at most three times. A trim step is one small buffer, about 25 ps
at SS, so the trims leave each group within about 12 ps of ``T``. Each tap
buffer then takes the size, from ``BUFx4`` to ``BUFx24``, that brings its
group nearest ``T``, which puts most groups within 8 ps. The trims balance a
gated group's mean, not each gate within it; a gate that hangs far from its
tap's leaf still clocks its registers later than the rest of its group, and
the hold paths between them are left to the routing stage's repair and the
ECO's margin.

The clock pin ``clk_core`` sits on the south edge under tile 1, at about
x = 221 um. From there tile 0's pin is about 404 um away and tile 3's about
335 um, and the east end of the bank strip about 400 um. From the west edge,
where the other west pins are, the east end of the bank strip would be about
560 um away, two more stages on the trunk's longest path.

``clk_reg`` keeps a tree of its own from the tree builder: 73 port
registers and the register port's logic, all in the corner region. Scan
chains stay within one clock, so shift has no path between the two trees.

A layout is taken to routing only when, after the tree, the port registers'
spread is within about 35 ps at SS, TT and FF (10 ps left for routing), the
worst register clock-pin slew at TT is under about 55 ps, and each tile pin
is within 10 ps of its target at SS. The matching is done at SS. The trunk's
legs carry more wire than the trims, and wire delay does not scale with the
corner, so at FF the far groups come out up to about 20 ps later than the
near ones. That is inside the window but is checked at FF too, together with
the tile pins against their FF insertion (152 ps).

Floorplan
---------

The unit is an L around the node's link-interface block, which fills the
north-east notch. The die is the bounding box. The notch is a hard placement
blockage with routing obstructions on M1 to M9, with no power grid and no
pins. First estimate, to be resized after trial synthesis (coordinates in um,
origin at the south-west corner):

.. code-block:: text

    y 210 +-----------------+
          |     u_tile0     |          link-interface notch
          |      (R0)       |          (no cells, wires, grid or pins)
    y 128 |                 +-------------------------------------------+
          |  corner region  |  bank strip: import banks, bank queues,   |
          |  halo store,    |  broadcast stages, drain return stages    |
     y 88 |  position,      +-------------+-------------+---------------+
          |  drain, regs,   |  u_tile1    |  u_tile2    |  u_tile3      |
          |  step control   |  (R0)       |  (MY)       |  (R0)         |
     y 12 |                 +-------------+-------------+---------------+
          |                 |  south strip: pair buffers, force input   |
      y 0 +-----------------+-------------------------------------------+
          x 0             x 150                                     x 512
     west: position, drain, registers,     south: pair0-3, force0-3
           clocks, resets, test

============  ==========================  =================================================
region        place (um)                  contents
============  ==========================  =================================================
u_tile0       x 18-131, y 132-208, R0     tile 0, at the end of the short west leg
u_tile1       x 151-264, y 12-88, R0      tile 1, at the notch's inside corner
u_tile2       x 274-387, y 12-88, MY      tile 2, mirrored about the vertical axis
u_tile3       x 397-510, y 12-88, R0      tile 3, east end, farthest from the halo store
corner        x 0-150, y 0-128            halo store, position input, drain, register
                                          port, resets, step control, broadcast source,
                                          interface 0's ports
bank strip    x 150-512, y 88-128         eight bank macros, 16 queue entries, broadcast
                                          and status stages for tiles 1 to 3
south strip   x 150-512, y 0-12           pair buffers, force input registers and intake
                                          FIFOs for interfaces 1 to 3
============  ==========================  =================================================

The die is about 512 x 210 um. The channels between ``u_tile1``, ``u_tile2``
and ``u_tile3`` are 10 um, within the limit of 12. The notch covers 362 x 82
um, about 28% of the box. ``u_tile0``'s pair and force
ports cross the corner region to the south edge through two registers each
way. Its broadcast and status ports are on its north edge and are reached
over the tile on M6 and M7.

=====  ======================================================  ====  ===========
edge   pins                                                    bits  layers
=====  ======================================================  ====  ===========
west   ``pos_*``, ``drain_*``, ``reg_*``, ``clk_reg``,          358   M4
       resets, ``scan_*``, ``test_mode``
south  ``pairN_*`` and ``forceN_*`` for N = 0 to 3,            649   M5
       ``clk_core``
=====  ======================================================  ====  ===========

The south pins of interface N sit under tile N. They are placed by query of
the tile's pin positions and follow the mirror. Interface 0's pins sit under
the corner region within tile 0's x range. The north and east edges and the
notch carry no pins. A tile has 192 pins on its north edge (broadcast, status,
drain return, ``tile_id``, clock, reset and test) and 161 on its south edge
(pair, credit and force), all on M5.

Macros sit at the region edges with their pins, all on M4 along one long side,
facing the logic that uses them. They are placed R0 or MY only, which keeps
the pins on their horizontal layer. In a tile the two accumulator macros and
the pair queue sit near the south ports and the home store next to the lanes.
At the top the halo store sits in the corner region between the position input
and the broadcast source, and the two macros of each bank face each other
across the bank's logic in the bank strip.

Tiles route signals on M2 to M5 and carry supply on M1 and M2 rails and M5
straps, with supply pins on M5. The top routes signals up to M7, with M6 and
M7 running over the tiles, and carries its grid on M8 and M9.

Power grid and IR drop
----------------------

The static IR limit is 3% of 0.63 V (18.9 mV) per rail at SS. The drops of the
two levels add, and the limit is shared: 0.8% (5.0 mV) inside a tile and 2.2%
(13.9 mV) at the top. The split was first 1.0% and 2.0%, and was set again from
the first full sign-off run (``signoff-1``), in which the tile dropped 0.64% and
the top 3.21%.

Over the tiles the top's M8 VDD and VSS straps each repeat every 5.4 um (10.8
um until ``signoff-1``), with a via stack at each crossing of a tile M5 strap of
the same net. The tiles are placed with their origins on that pitch, and all
four see the same drop points, which ``flow/scripts/tile_sources.py`` reads
from the placed top. The tile's IR run is fed at those points
(``power.sources`` on M5), and its 0.8% therefore includes the drop along its
M5 straps between drops. A strap fed at both ends of a span ``L`` drops
``j r L^2 / 8``. For a 0.12 um M5 strap (about 3.9 ohm/um, from the kit's
19.3 ohm/um at minimum width) carrying about 26 uA/um next to the
accumulators, that is 0.2% at 10 um, against about 0.8% at 20 um. The top is
fed from bump points on M9, described in the integration notes.

Sizes and margins
-----------------

**Tile area.** The plan is 24,000 cells, about 5,900 of them scan flops
(0.36 um2 each) and the rest about 0.07 um2 on average, 3,400 um2 in all. The
four macros add 1,025 um2 and the tap cells about 40 um2. At 54% utilization
the core is about 8,300 um2, 111 x 74 um at 3:2, and the tile outline with its
core margin about 113 x 76 um.

**Pass length.** A pass is ``ceil(N_STREAM / LANES)`` groups, of which only
the last can be short. Without stalls each group but the last takes
``max(c, T)`` cycles, where ``c = ceil(N_HOME / 4)`` is tile 0's count and
``T`` is the broadcast round trip of the group that follows, given below. The
last group takes ``c``. ``T`` is 12 cycles at ``LANES`` = 4, and 11 before a
last group of one or two atoms. At 512 and 512 that is 128 groups of 128
cycles, 16,384 at ``LANES`` = 4. At ``LANES`` = 3 it would be 171 x 128 =
21,888 and at 5, 103 x 128 = 13,184. Only ``LANES`` of 4 or more meets the
goal of 16,384.

**Pair rate.** A tile tests ``LANES`` pairs a cycle. About 40% of the tested
pairs fall inside the cutoff and the keep rule drops half of them, which
leaves about 0.8 kept pairs a cycle for each tile at ``LANES`` = 4, against a
pair queue that writes one. The lane queues work within that 20% margin, and
dense stretches still stall a sweep now and then. *Match tile units*, section
Pair path, measures 13 stall cycles in the median pass and 54 at most over 12
position sets, which the pass counter includes. At the workload's own density
(``make pass-length``, 16 sets made like the bench's workload) the median pass
takes 16,394 cycles and the longest 16,454, so the goal of 16,384 is met only
by sets without a dense stretch, such as the bench's own. A stall happens when
one tile's pair queue is full and a lane queue fills behind it. At ``LANES`` =
5 the rate reaches 1.0 and the pair port would set the pass length.

**Pair credit loop.** A credit comes back to the tile's send decision
``4 + p + c`` cycles after it was used, where ``p`` and ``c`` are the top's
registers from the tile to the buffer and back. Eight credits sustain one pair
a cycle while that loop is at most 8 cycles, so ``p + c <= 4``. Tiles 1 to 3
have one register each way (``p = c = 1``, 6 cycles, two to spare), and tile
0's two registers each way make exactly 8. For tile 1, a credit used in cycle
``X`` sends a pair that is on the tile's pins in ``X + 1``, in the route
register in ``X + 2`` and, with the buffer empty and ready high, in the output
register in ``X + 3``. Its pop is registered in ``X + 4``, passes the credit
register in ``X + 5`` and is in the tile's credit input register in ``X + 6``,
when the tile can use it again.

**Broadcast round trip.** The sender reads the first beat of a group in cycle
``X`` and the last in ``X + B - 1``, where ``B = ceil(n / 2)`` is the number of
beats of a group of ``n`` atoms. A beat is on the tile's pins four cycles after
its read. The tile starts the sweep two cycles after the last beat is on its
pins and raises ``lane_free`` two cycles after that. Three more registers (two
status stages and the credit register) bring the credit back, and the next
group's first read is in ``X + B + 10``. The round trip of a group is
therefore ``T = B + 10``, 12 cycles for a full group at ``LANES`` = 4 and 11
for a group of one or two atoms, and the first sweep of a pass starts
``B + 5`` = 7 cycles after its first read. Sweeps of 12 entries or more
(``N_HOME`` of 45 or more) run back to back. With ``N_HOME`` = ``N_STREAM`` =
40, each group takes 12 cycles instead of 10 and the pass 9 x 12 + 10 = 118
cycles. With ``N_STREAM`` = 41 the last group holds one atom, and the pass is
9 x 12 + 11 + 10 = 129 cycles. With 40 home atoms but 512 streamed ones,
most pairs have a streamed atom that is not a home atom and escape the keep
rule. A tile then keeps about 16 of its 40 tests a group, and its pair port
rather than the round trip sets a period of about 16 cycles.

**Timing.** At SS a register-to-register path has 909 - 27 = 882 ps. The 5%
derate on the data path and on the unshared clock paths takes about 50 ps,
which leaves about 830 ps for clock to output, logic, wire and setup.

=================================  ===============================================
path                               budget
=================================  ===============================================
register to register, SS           about 830 ps
macro read into A1 or lane S1      218 ps + 10% = 240 ps, leaving about 590 ps
                                   for the select, the add and the setup
into a macro                       setup 50 ps + 10% = 55 ps at the macro pin
``pos_*``, ``drain_*``             455 ps outside, 882 - 455 = 427 ps inside
``pairN_*``, ``forceN_*``          364 ps outside, 518 ps inside
``reg_*`` on ``clk_reg``           1,600 ps outside, 4,000 - 27 - 1,600 = 2,373
                                   ps inside
tile ports                         440 ps outside on each side (half of 882 ps),
                                   revised once from the first routed flat timing
=================================  ===============================================

For an output the inside budget also pays for the clock tree's insertion
delay, and port registers must sit at the pins. An input that pops a buffer,
such as ``pairN_ready``, must reach the output register's 46 data bits, the
buffer's pointers and count, and the credit register within 518 ps, which puts
the buffer at the pins too.

**Hold at the macros.** The top's macros have 788 inputs that need hold
repair: 74 on each ``fakeram_256x64`` (address, data, enable, write) and 80 on
each ``fakeregfile_128x64`` (both addresses, data, both enables), with the
write masks tied. At FF a macro input needs 55 ps of hold with the derate, plus
8 ps of uncertainty and about 15 ps of skew, against about 33 ps of clock to
output from the launching flop. About 45 ps must be added on each input. With
the flow's BUFx2 hold buffer (about 14 ps at FF) that takes three or four
cells an input, about 2,800 at the top. With ``HB4xp67`` (about 37 ps) it takes
one or two, about 1,200. A tile has 291 macro inputs and needs 400 to 1,100
hold cells.

**Top flop count.** With ``LANES`` = 4 and the depths above, the top has about
10,900 flops.

=============================================================  ======
group                                                          flops
=============================================================  ======
position input and the two HOME stages                         410
registers, settings copies, step control, pass counter         560
register port (``clk_reg`` side) and reset control             80
broadcast stages and group sender                              910
tile status and drain return stages                            290
drain assembler and eight-slot output buffer                   1,150
pair ports, eight-entry buffers and tile 0's stages            1,610
force ports, intake FIFOs, counts, tile 0's stages             2,040
bank queue entries, 16 x 106 bits                              1,700
bank pipelines (A0 to A3) and 512 valid bits                   2,140
total                                                          10,890
=============================================================  ======

**Top size.** The specification's first estimate of 15,000 cells for the top
counted its flops and little else. The synthesis with the area-oriented mapping
(``top-synth-2``, tiles and macros as black boxes) gives 42,641 logic cells,
11,824 of them flops, and the planned size is corrected to 43,000. Most of the
difference is the top's storage, which is built from flops. About 6,500 flops
are entries of the pair buffers, intake FIFOs, bank queues and drain slots
(table above). ASAP7 has no flop with an enable, so each stored bit also takes
a hold mux, and its share of the read select is about one more cell, which
makes about three cells a bit and 19,500 in all. The other 5,300 flops take
about two cells each with their next-state logic, 10,600 in all. The bank
adders, the broadcast and drain selects and the control make up the remaining
12,500. The limit on the top's cells is twice the planned size, 86,000. The
clock tree, the port buffers and the hold cells add about 15,000 cells after
synthesis (59,109 routed in ``signoff-1``), and the hold repair uses the long
hold buffers.
