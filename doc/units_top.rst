Top-level units
===============

``pau_top`` holds everything around the four match tiles: the reset control, the
register file, the position intake and halo store, the broadcast to the tiles, the
pair and force ports, the import-force accumulator and the drain. Every unit runs on
``clk_core`` except the clk_reg half of the register port. Cycle numbers below count
``clk_core`` cycles, and cycle k ends with edge k, so a register loaded at edge k holds
its value in cycle k + 1.

Units
-----

======================  ==========================================================
file                    contents
======================  ==========================================================
``pau_top``             tiles, scan chains, status return stages, wiring
``pau_top_reset``       reset synchronizers, reset pipeline, reset registers
                        of the units, running flag
``pau_top_reg_port``    clk_reg side of the register handshake
``pau_top_regs``        core side of the handshake, registers, STRAY
``pau_top_step``        phase, settings copy, ``pos_ready``, CONFIG beats, pass
                        counter, drain start condition
``pau_top_load``        position input register and the two HOME delay stages
``pau_top_halo``        the two halo SRAMs
``pau_top_match``       SHADOW group sequencer and tile credits
``pau_top_bcast``       broadcast beat select and its three stages
``pau_top_pair``        one pair port: tile route, eight-entry buffer, credits
``pau_top_force``       one force port: input register, stray check, tile
                        route, intake head and target registers, intake
                        FIFO, four bank queue entries
``pau_top_import``      four banks of ``pau_acc`` with their registered
                        round-robin pick and the bank read path of the drain
``pau_top_drain``       drain sequencer, acc beat assembler, output buffer
                        with skid register
``pau_top_fifo``        small FIFO with clock-gated entries
``pau_top_pipe``        plain delay line
======================  ==========================================================

Tile 0 sits at the end of the short leg, far from its south pins, so
``pau_top_pair`` and ``pau_top_force`` add two register stages each way on
interface 0 (``EXTRA_STAGES`` = 2). ``pau_top_pair`` also adds one each way on
interfaces 1 to 3, and ``pau_top_force`` none. The tiles' ``lane_free``, ``sweep_busy``,
``tile_idle``, ``acc_valid`` and ``acc_data`` come back over two stages for every
tile, so all four are seen with the same delay.

Reset
-----

Each pin goes through ``pau_reset_sync`` in its own domain, for assertion as well as
release. The synchronized core reset first clears the port enable, which forces the
next state of every ready and valid output to 0, and only then resets the logic. A
three-stage pipeline carries the reset to the tiles' ``rst_core_n``, and a fourth
stage stands for the register that each tile puts on that input. The top's logic is
held in reset while any of the first three stages is set, so even a reset that the
synchronizer samples once covers the tiles' own reset cycle. The running flag rises
only when all stages are clear.

The first two stages are shared. The third is built five times from the second, once
for the top's hold term and running flag and once for each tile
(``u_reset.tile_stage[0]`` to ``[3]``), so that each tile's copy can be placed next to
that tile. In run signoff-1 a single register in the corner region drove all four tiles
over more than 400 um of wire and missed setup into tiles 2 and 3. All five copies load
the same value on the same edge, and the tiles still leave reset with the top's logic.

The reset register of the top's logic is built seven times, once for the control units
(registers, step, load, match, broadcast and status stages), once for the import banks,
once for the drain and once for each pair and force port. The copies share their input,
so they assert and release on the same edges, and each drives a short tree inside its
own unit. They carry a keep attribute, because synthesis would otherwise merge them.
The reset stages and the tiles' copies are kept for the same reason, since the top's
third stage would otherwise be merged into one tile's copy.

With e0 the first edge that samples ``rst_core_n`` low and f0 the first edge that
samples it high:

================  ===========================================================
edge              event
================  ===========================================================
e0                pin sampled low by the synchronizer
e2                ``pos_ready``, ``forceN_ready``, ``pairN_valid``,
                  ``drain_valid`` low after this edge
e3                first edge at which the top's logic is reset
e4                tiles' ``rst_core_n`` low after this edge
e6                first edge at which the tiles' logic is reset
f0                pin sampled high
f4                tiles' ``rst_core_n`` high after this edge
f6                first active edge of the top's logic and of the tiles
f7                ``forceN_ready`` high after this edge (running since f6)
f8                first edge at which a port can accept a transfer
================  ===========================================================

The logic needs the pin to be sampled low on one edge, which a low time of two
cycles of ``clk_core`` guarantees. A single sampled edge resets the top for four
cycles and every tile for one, and clears the ports, the accumulators' valid bits and
the register file's pending command. The interface's minimum of 8 cycles therefore
leaves a margin of six cycles. In ``test_mode`` both resets and the tiles'
``rst_core_n`` come straight from the pins.

The register port's reset must last until the core has seen the abandoned request fall
and its acknowledge level is low again. With r0 the first edge of ``clk_reg`` that
samples ``rst_reg_n`` low, the request level is low after r2. The core's synchronizer
passes the fall on at its second edge of ``clk_core`` and the acknowledge level falls at
the third. The first capture after the release, at the third edge that samples the pin
high, uses the acknowledge level as sampled at the first of them. The pin must therefore
stay low for about three cycles of each clock, four with an uncertain capture at either
synchronizer. The interface's minimum of 8 cycles of ``clk_reg`` and 10 of ``clk_core``
covers that at any ratio of the clocks, and leaves about three cycles of ``clk_reg`` at
the rated clocks.

A core reset alone clears the phase, the settings, the counts, the queues and the
arming, and every accumulator entry reads zero after it. The core's acknowledge level
has no reset. A request that the core performed before the reset keeps its acknowledge,
during the reset or after it, and is not performed again. Its write is undone by the
reset, and the read data register, which has no reset either, still holds a read's
value from before the reset. A command in a cycle of core reset counts as not
performed, so its request waits like any other until the core runs again, and is then
performed and acknowledged. The clk_reg side sees nothing of a core reset.

A register-port reset alone returns the clk_reg side to idle with ``reg_ack`` low. It
is the only event that lowers the request level before the core has acknowledged. The
captured address and data have no reset, because the core may still be reading them,
and the core may still perform the abandoned request once. A new request is captured
only when the synchronized acknowledge is low, so it is performed on its own and
acknowledged with its own data. A request that the host holds through the reset is
captured again after it, performed again and acknowledged. The core goes on with its
step.

Register port
-------------

The clk_reg side captures ``reg_write``, ``reg_addr`` and bits 21:0 of ``reg_wdata``
(no register has a field above bit 21) when it raises its request level, and holds
them for the whole handshake. It captures a request only while ``reg_ack``, the level
and the synchronized acknowledge are all low. The core synchronizes the level, captures
the fields into a clock-gated register while it is running, performs the access in the
next cycle and raises its acknowledge level at the end of that cycle. The acknowledge
level stays high until the core sees the request level low.

The clk_reg side lowers its level as soon as it sees the core's acknowledge level,
whether or not the host still holds ``reg_req``. If the host still holds it and has not
lowered it since the capture, the side copies the read data into ``reg_rdata`` and
raises ``reg_ack`` at the same edge. If the host lowered ``reg_req`` before that, the
flag ``abandoned`` is set and ``reg_ack`` stays low, so the request is performed once
and never acknowledged. ``reg_ack`` falls once ``reg_req``, the level and the
synchronized acknowledge are all low. At the rated clocks the core's acknowledge level
rises within about one cycle of ``clk_reg`` after the capture, so ``reg_ack`` usually
rises three edges after the capture, one edge later for each synchronizer that captures
a level late, and the handshake takes about nine cycles of ``clk_reg``. The side samples
``reg_req`` at the edge that raises ``reg_ack``, so a host that lowers ``reg_req`` just
after that edge still gets the acknowledge. It must then wait for ``reg_ack`` low before
its next request, as after any other.

The request level and fields come up at any value at power-up and only the port's reset
clears them, three edges after it samples the pin low. The core must therefore stay in
reset until then, so at power-up ``rst_core_n`` is released only once ``rst_reg_n`` has
been low for its minimum.

The force ports' stray flags are registered once more in the register file before they
are counted, so a drop reaches STRAY two cycles after its return left the input register.
A drop counted in the same cycle as a write to STRAY is recorded after the clear, so
neither the flag nor the count loses it.

Step control
------------

The settings copy is a clock-gated register bank enabled on every IDLE cycle. It
therefore freezes at the edge that starts the step with the values of the start cycle,
and a write in that cycle applies to the next step. The copy clamps ``N_STREAM`` to
512 and ``N_HOME`` to the copied ``N_STREAM``. A step started by its first flit
detects the start from ``pos_valid`` and the registered ``pos_ready`` in that cycle.
The two CONFIG beats leave in the two cycles after the start edge, word 0 first.

``pos_valid`` arrives late in the cycle, so it goes through only a few gates. The next
phase and the next ``pos_ready`` are worked out both for a cycle with a flit and for one
without, and the flit's transfer picks one of them. The flit count is cleared on every
IDLE cycle and only picks its increment from the transfer. The pass counter and the group
sequencer are cleared on every IDLE cycle, which is the same as clearing them at the start
because neither has anything to do before the CONFIG beats have left.

A step started by START with ``N_STREAM`` = 0 skips LOAD and stays in MATCH with an
empty pass until the drain start condition holds.

The pass counter counts cycles from the first cycle in which any tile's
``sweep_busy`` is seen at the top, and records the count at every later cycle that
sees it. The pass ends in the first cycle in which every group has been sent, every
tile's credit has come back and no ``sweep_busy`` is seen. ``lane_free`` and
``sweep_busy`` come back over the same two stages, and a tile raises both in the cycle
after its swap, so a credit for the last group never arrives ahead of that group's
sweep. PASS_CYCLES is then written with the recorded count, which is 0 for a pass
without a sweep. It wraps at 2^32.

The drain starts when the pass has ended, every ``tile_idle`` is seen high, the pair
buffers and the pair stages are empty, no interface has a pair outstanding, the
input registers, intake head registers, intake FIFOs and queue entries are empty, no
bank holds a grant or is busy, and no transfer has been seen for 33 cycles. These empty
flags come from every corner of the block. Each pair port, force port and the import
banks register their own flag, and the step control registers the AND of all of them, so
the start condition sees the flags two cycles old (``tile_idle`` four cycles old). That
is safe because after the pass nothing fills up again without a transfer, a transfer
restarts the quiet count, and every flag that takes over a pair from a tile is no older
than the flag that gives it up. The quiet count uses the registered transfers (the force
input register and the pair pop register), and the step control registers their OR once
more, because they too come from every port. For a last transfer on the pins at edge e0
the count restarts at e2, reaches 32 at e34, the empty flags of cycle 33 are seen in
cycle 35, the registered condition is set at e35 and the phase is DRAIN after e36. A
further transfer at e33 is seen in cycle 35 and still holds the condition off at e35,
while one at e34 comes too late to stop it. Transfers 33 cycles apart or closer
therefore keep the drain from starting, and transfers 34 apart do not. The first
DRAIN beat reaches tile 0's input register at e40, so the tile reads entry 0 at
e41 at the earliest. A return that crossed the pins at e0 is written into tile 0's
accumulator at e6, which leaves 35 cycles of margin on the longest force path, and the
tile's own ``tile_idle`` has long caught up by then. In cycle 1 the transfer at e0 is
not yet seen by the count, but the flags seen then are those of cycle -1, when a return
that is not dropped still had its pair outstanding and a pair still sat in its buffer,
so neither can start the drain.

Position intake and HOME beats
------------------------------

A flit accepted at edge e0 is in the input register in cycle 1, where it is written to
both halo SRAMs at the flit's index (record 2j in A, 2j + 1 in B). Two clock-gated
stages follow, and the HOME beat leaves from the second of them in cycle 3. That
delay leaves cycles 1 and 2 to the CONFIG beats of a step started by this flit. Only
records below the copied ``N_HOME`` go out as HOME beats. MATCH starts reading the
halo store once these three stages are empty.

Broadcast
---------

The beat select sits beside the halo store and picks, in order of precedence, a
CONFIG, HOME, SHADOW or DRAIN beat. Every beat carries a valid bit per tile. CONFIG,
HOME and SHADOW beats go to all four tiles, a DRAIN beat to one. The first two stages
are shared, and the third is one clock-gated copy per tile, placed along that tile's
route. Tile 3 is about 400 um from the halo store, so each of the four hops to its
input register covers about 100 um.

=====  ==========================================================
cycle  SHADOW beat
=====  ==========================================================
0      halo read (both SRAMs, address from the group sequencer)
1      halo data in the macros' output registers, beat select
2      first stage (shared)
3      second stage (shared)
4      third stage (one per tile)
5      tile's input register
6      shadow write in the tile
=====  ==========================================================

A group of n streamed atoms (n at most ``LANES``) goes out as ``ceil(n / 2)`` SHADOW
beats on consecutive cycles. Every group holds ``LANES`` atoms except the last of a
step, which can be short. A beat that starts on an odd record r reads SRAM B at
r / 2 and SRAM A at (r + 1) / 2 and swaps the halves, which happens for
``LANES`` = 3 and 5. When n is odd, the group's last beat marks its upper record
invalid. The first beat of a group waits until all four tiles hold their credit. A
tile that raises ``lane_free`` in cycle X has its credit back in cycle X + 3, when the
next group's first read can happen, and that group's first beat reaches the tile's
input register in cycle X + 8 and its last one in cycle X + 7 + ``ceil(n / 2)``.

Pair ports
----------

Each pair port has an output register and a seven-entry FIFO behind it, eight
entries in all, the tile's eight credits. The pair comes from the tile over one
register on interfaces 1 to 3 and two on interface 0, and the credit goes back over
as many. ``pairN_ready`` loads the output register from the FIFO head, or straight
from the route when the FIFO is empty, without a register in between. Each pop is
registered and returned to the tile as a ``pair_credit`` pulse, and the same register
counts the pair as outstanding on its interface and restarts the quiet count.

``pairN_ready`` comes late in the cycle and reaches 46 data bits, the FIFO's pointers
and count, the valid bit and the pop register. Each of these has its next value
prepared from registers for both values of ready, and ready selects one of the two
just ahead of the register. The reset is folded into both values, so ready stays the
last select. The port keeps its own FIFO pointers rather than using ``pau_top_fifo``,
which decodes its pointers and count from push and pop and would put ready in front of
that decode.

=======================  ================================  ===========================
case                     output register loads             FIFO
=======================  ================================  ===========================
ready high               FIFO head, else the route's pair  pops if it holds a pair, and
                                                           keeps the route's pair only
                                                           then
ready low, output valid  nothing                           keeps the route's pair
ready low, output empty  as with ready high                as with ready high
=======================  ================================  ===========================

When neither the FIFO nor the route has a pair, valid falls and the data bits keep
their value. A pair on the route is written into the FIFO entry at the tail in every case, through
that entry's clock gate, and the tail moves only when the pair is kept. The gates
therefore never wait for ready.

With these stages, eight credits still keep one pair a cycle flowing on every
interface (*Balchik-PAU plan*, section Sizes and margins, pair credit loop).

Force returns and the import-force accumulator
-----------------------------------------------

============  ==================================================================
cycle         force return accepted at edge e0
============  ==================================================================
1             input register. Stray check: dropped unless armed and the
              interface has a pair outstanding. Forwarded to tile N (tile 0 over
              two more stages)
2             tile 1 to 3 input register (tile 0 in cycle 4)
2             earliest cycle in the intake head register of the interface
3             earliest cycle in the queue entry of (interface, bank), summed
              into it or replacing it
3             earliest pick by the bank's round-robin select
4             earliest grant, ``pau_acc`` A0
5, 6          ``pau_acc`` A1 and A2, bank write at the end of cycle 6
============  ==================================================================

A tile accumulator is written at the end of cycle 4 for tiles 1 to 3 and at the end
of cycle 6 for tile 0.

The stray check uses each port's own copy of the armed flag, registered one cycle after
the register file's. No return can tell, because a return needs a pair from a step that
only an armed block starts. The outstanding count works out its increment and its
decrement in parallel, and the pop and the accepted return only pick one.

The bank is the streamed index mod 4 and the entry the index div 4. Each interface has
one queue entry per bank, 16 in all. An entry holds the sum of the returns for one
streamed atom and their count. A return whose bank entry holds the same atom is added
into it, and a return for another atom waits until the bank takes that entry. When the
bank takes the entry in the same cycle, the return replaces it, so a burst for one atom
never waits. Each bank takes one update a cycle and a return waits only on the queue
entry of its own bank. Returns on one interface are taken in their order, so a return
can wait behind an earlier return of the same interface.

The round-robin select picks among the bank's valid entries in one cycle and grants the
pick in the next, so the bank and the force ports see the grant from a register and the
combine logic does not wait for the select. The picked entry's atom is registered with
the pick and goes straight to ``pau_acc``, because an entry keeps its atom until it is
granted (a return for another atom only gets in by replacing a granted entry). The sums
and the count, which can still grow in the pick cycle, are taken from the queue entry in
the grant cycle. An entry that is granted is being taken in that cycle and is left out
of the pick, so it is granted again two cycles later at the earliest. Every other valid
entry is picked within four cycles, which makes its grant at most four cycles after it
first became valid. An entry therefore sums at most five returns (the one that wrote it
and four added in the cycles before its grant), and the count into ``pau_acc`` is three
bits wide. With one interface alone on a bank, the bank takes that entry every other
cycle with up to two returns in it, so a burst for one atom still flows at one return a
cycle. Returns that alternate between two atoms of one bank on one interface get through
at one every two cycles, and ``forceN_ready`` falls to hold them back.

The intake holds the returns that are in flight between the registered ``forceN_ready``
and the queue entries: a head register, which the combine logic reads directly, and a
two-entry FIFO behind it, K = 3 entries in all. A return goes straight into a free head
register, so it spends no extra cycle there. ``forceN_ready`` for cycle t + 1 is decided
at the end of cycle t. After that decision the intake can still receive the return in
the input register and the return transferred at the end of cycle t, and, if ready is
high in cycle t + 1, one more. With the head blocked from cycle t + 1 on, the intake
then holds its occupancy after edge t + 1, plus the input register, plus one. We keep
ready high while occupancy plus input register is at most K - 1, which bounds the intake
at K entries. When returns stream at one a cycle, each spends one cycle in the head
register, so occupancy and input register are both 1, and K = 3 is the smallest depth
that keeps ready high. K = 2 would halve the rate. The occupancy used for ready leaves
out a head that only the bank's grant would let go, which is conservative. The ready
register works out the limit for both values of the transfer on the pins, so
``forceN_valid`` only selects between them.

The queue entries sit between the four force ports and the import banks, so selecting
one of them by bank takes long wires and a wide fanout of the bank. That select is
therefore done in the cycle before the combine. As the head register loads a return, a
target register beside it loads the valid bit, sum and count of the queue entry of that
return's bank, together with a flag that the entry holds the same atom. It takes the
entry as it will be after the edge. If the head writes that entry at the same edge, the
target register gets the head's result directly, and if the bank takes the entry in
that cycle without a new write, the target is not valid. Nothing else can change the
entry until the new head has been combined, except a grant in the head's own cycle,
which the combine logic sees from the bank's register as before. The add then works on
the target and head registers alone, and the combine decision only selects between
that sum and the head's own force. The select costs no cycle, because it runs while the
return comes out of the FIFO or the input register. For example, with two returns for
atom 8 (bank 0) in the head register in cycles 3 and 4, the first is written into the
bank 0 entry at edge 3. The target register loads the same result at that edge, and the
second return adds to it in cycle 4.

The queue entries and the banks hold plain sums, and the import-force flits are negated
in the last stage of the bank read path, in the drain. One negation there replaces one
per interface and component on the queue path, and the drained value is the same
modulo 2^32 (an entry that no return reached still reads zero).

The import storage is therefore 16 entries of 106 bits (7-bit entry, three 32-bit sums,
3-bit count) and four intakes of two 105-bit FIFO entries, a 107-bit head register (the
bank decoded) and a 101-bit target register, 3,368 flip-flops, where 16 queues of four
103-bit entries would take 6,592.

Drain
-----

The drain reads the 1,024 entries in order, one read a cycle while a slot is free.
Home atom h is a DRAIN beat to tile h mod 4 at entry h div 4, so consecutive reads go
to the tiles in turn and each tile gets at most one every four cycles. Streamed atom s
is a read of bank s mod 4 at entry s div 4, and its request is registered at each bank,
already decoded for it. The first streamed read waits until no
home read is in flight, because the home path is longer.

=====  ============================  ==================================
cycle  home atom                     streamed atom
=====  ============================  ==================================
0      read issued, beat select      read issued
1      first broadcast stage         read register, ``pau_acc`` A0
2      second stage                  ``pau_acc`` A1
3      third stage                   ``pau_acc`` result register
4      tile's input register         merged bank result
5      (tile reads the entry)        negated result
6      (tile)                        output register, ``drain_valid``
7..10  acc beats at the tile pins
9..12  acc beats seen at the top
10     fx stage of the assembler
11     fx, fy stage
12     fx, fy, fz stage, count beat
13     output register,
       ``drain_valid``
=====  ============================  ==================================

Each tile numbers its own acc beats as they arrive. Since no two reads share a cycle,
no two tiles send the same beat number together, and a three-stage assembler builds
one flit a cycle from whichever tile sends beat 0, 1, 2 and 3.

Completed flits go to a six-entry FIFO, which they pass straight through while it is
empty, and from there to a skid register and the output register, eight entries in all.
A flit leaves the FIFO whenever the skid register is empty. It goes into the output
register if that is empty or being sent, and into the skid register otherwise. A full
skid register goes into the output register as soon as that is sent. ``drain_ready``
therefore only enables the loads of the output register and clears the skid's valid bit,
and the FIFO and the atom number never wait for it. The output register's load goes
through a clock gate, so ``drain_ready`` drives one enable pin rather than the select of
123 flip-flops, which its input budget of 455 ps cannot afford. The FIFO only grows
while the skid register is full, which needs a full output register, so the eight flits
that the slot count allows always fit. The atom number is counted as flits leave the
FIFO and travels with the flit, and a flag that marks atom 1,023 ends the drain when
that flit is sent. With ``drain_ready`` held high every flit goes straight to the output
register, so the skid adds no latency.

A read is issued only while fewer than eight flits are counted between issue and
departure. The count falls one cycle after a flit leaves, so a home read holds a slot
for 14 cycles and a streamed read for 7. With ``drain_ready`` held high the home atoms
drain at about 8 flits in 15 cycles and the streamed atoms at one a cycle, and the
whole drain takes about 1,470 cycles. The phase returns to IDLE in the cycle after the
last flit leaves.

Clock gates
-----------

``pau_clock_gate`` replaces the load enable on the wide registers: the FIFO entries of
the pair, intake and drain buffers, the intake head and target registers, the 16 queue
entries, the drain's skid and output registers, the settings copy, the HOME delay
stages, the broadcast data stages (the third per tile, so the four copies also stay
distinct in synthesis), the register command capture and the merged bank result. A
write that may not be kept (a pair or drain flit that bypasses the FIFO, a drain flit
that goes to the output register) still writes the FIFO's tail entry or the skid
register, so the gate's enable does not depend on a ready input. The drain's output
register is the one exception. Its gate is enabled by ``drain_ready`` (see Drain), and
the clock tree must keep that gate's clock close to the flip-flops' so the input keeps
its budget.

Size
----

A synthesis of ``pau_top`` with the tiles and macros as black boxes, mapped to the
ASAP7 cells at SS with the area-oriented mapping of the top's flow, gives 45,200 cells.
Of these, 42,500 are logic cells (buffers and ties left out), 11,824 are flip-flops and
92 are clock gates, against the 15,000 cells planned. The count moves by a few thousand
cells from one mapping to the next, so two versions are only compared in the same flow.
It is before clock tree and hold buffering, and it is an estimate.
