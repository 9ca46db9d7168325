Balchik-PAU interface
=====================

This is what software and the neighbouring blocks see of Balchik-PAU: the
ports of ``pau_top``, their handshakes, the registers, and the ports of the
hardened tile ``pau_tile``. It is meant to be complete enough to write a
testbench from. The operation behind it is described in *Balchik-PAU plan*.

All times are in cycles of ``clk_core`` unless a port says otherwise.
A transfer on a valid/ready port happens on a rising clock edge where both
valid and ready are high. Valid, once raised, stays high with its data stable
until the transfer, except where a reset intervenes.

Data formats
------------

Position record (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

========  =====  ==========================================
bits      name   meaning
========  =====  ==========================================
19:0      x      coordinate, unsigned, periodic frame of 2^20
39:20     y      coordinate
59:40     z      coordinate
63:60     type   atom type
========  =====  ==========================================

A position flit (128 bits) carries record ``2j`` in bits 63:0 and record
``2j+1`` in bits 127:64, where ``j`` counts the flits accepted in the step
from 0.

Pair record (46 bits)
~~~~~~~~~~~~~~~~~~~~~

========  ==============  ====================================================
bits      name            meaning
========  ==============  ====================================================
21:0      dist_sq         reduced squared distance (see `Match rules`_)
25:22     home_type       type of the home atom
29:26     stream_type     type of the streamed atom
36:30     home_entry      entry of the home atom in its tile (``h div 4``)
45:37     stream_index    streamed index ``s`` (0 to 511)
========  ==============  ====================================================

The home atom's index is ``h = 4 * home_entry + N`` on pair port ``N``.

Force return (112 bits)
~~~~~~~~~~~~~~~~~~~~~~~

========  ==============  ==============================================
bits      name            meaning
========  ==============  ==============================================
31:0      fx              force on the home atom, two's complement
63:32     fy
95:64     fz
102:96    home_entry      as in the pair record
111:103   stream_index    as in the pair record
========  ==============  ==============================================

Drain flit (128 bits)
~~~~~~~~~~~~~~~~~~~~~

==========  ========  ====================================================
bits        name      meaning
==========  ========  ====================================================
31:0        fx        summed x component, modulo 2^32
63:32       fy
95:64       fz
105:96      atom      flit number ``n``: home atom ``n`` for ``n < 512``,
                      streamed atom ``n - 512`` otherwise
111:106     zero
127:112     count     number of returns summed into the entry, modulo 2^16
==========  ========  ====================================================

Top-level ports
---------------

==================  ====  =====  =========  ===================================
port                dir   width  clock      purpose
==================  ====  =====  =========  ===================================
clk_core            in    1                 core clock, 1.1 GHz
clk_reg             in    1                 register port clock, 250 MHz
rst_core_n          in    1      async      core reset, active low
rst_reg_n           in    1      async      register port reset, active low
pos_valid           in    1      clk_core   position flit offered
pos_ready           out   1      clk_core   position flit accepted
pos_data            in    128    clk_core   position flit
drain_valid         out   1      clk_core   drain flit offered
drain_ready         in    1      clk_core   drain flit accepted
drain_data          out   128    clk_core   drain flit
pairN_valid         out   1      clk_core   pair offered on interface N (0-3)
pairN_ready         in    1      clk_core   pair accepted
pairN_data          out   46     clk_core   pair record
forceN_valid        in    1      clk_core   force return offered on interface N
forceN_ready        out   1      clk_core   force return accepted
forceN_data         in    112    clk_core   force return
reg_req             in    1      clk_reg    register request (four-phase)
reg_ack             out   1      clk_reg    register acknowledge
reg_write           in    1      clk_reg    1 for a write, 0 for a read
reg_addr            in    16     clk_reg    byte address
reg_wdata           in    32     clk_reg    write data
reg_rdata           out   32     clk_reg    read data, valid while reg_ack is high
scan_en             in    1      static     scan shift enable
test_mode           in    1      static     test mode
scan_in             in    5      scan       chain inputs (0-3 clk_core, 4 clk_reg)
scan_out            out   5      scan       chain outputs
==================  ====  =====  =========  ===================================

Every output comes from a flip-flop. Every input goes to a flip-flop, through
at most a few gates, except ``pairN_ready`` and ``drain_ready``, which directly
pop the output buffer of their port.

In the functional mode ``scan_en`` and ``test_mode`` are 0. In the shift mode
both are 1 and both clocks run at 100 MHz. ``test_mode`` takes each reset
straight from its pin, so reset is controllable in test.

Registers
---------

Registers are 32 bits wide at byte addresses. An address that is not listed,
or that is not a multiple of 4, reads 0 and ignores writes. Bits not listed
read 0 and ignore writes. Every register returns to its reset value on a core
reset. The register port's own reset does not change them.

=======  ============  ====  ===========  ==============================================
address  name          type  reset        fields
=======  ============  ====  ===========  ==============================================
0x0000   ID            RO    0x50415501   identification
0x0004   CONTROL       WO    0            bit 0 START, bit 1 ARM (both read 0)
0x0008   STATUS        RO    0            bits 1:0 phase (0 IDLE, 1 LOAD, 2 MATCH,
                                          3 DRAIN), bit 2 armed
0x0010   N_STREAM      RW    0            bits 9:0
0x0014   N_HOME        RW    0            bits 9:0
0x0018   CUTOFF_SQ     RW    0            bits 21:0
0x0020   LO_X          RW    0            bits 19:0, lower bound of the home box
0x0024   LO_Y          RW    0            bits 19:0
0x0028   LO_Z          RW    0            bits 19:0
0x0030   HI_X          RW    0x100000     bits 20:0, upper bound (exclusive)
0x0034   HI_Y          RW    0x100000     bits 20:0
0x0038   HI_Z          RW    0x100000     bits 20:0
0x0040   PASS_CYCLES   RO    0            length of the last completed pass
0x0044   STRAY         RW1C  0            bits 3:0 sticky flag per interface,
                                          bits 31:16 count of dropped returns
0x0050   PAIRS0        RO    0            bits 16:0 pairs handed over on pair port 0
0x0054   PAIRS1        RO    0            bits 16:0 pairs handed over on pair port 1
0x0058   PAIRS2        RO    0            bits 16:0 pairs handed over on pair port 2
0x005C   PAIRS3        RO    0            bits 16:0 pairs handed over on pair port 3
=======  ============  ====  ===========  ==============================================

Settings and step start
~~~~~~~~~~~~~~~~~~~~~~~

``N_STREAM``, ``N_HOME``, ``CUTOFF_SQ`` and the bounds are step settings. The
block copies all of them when a step starts and uses only the copies until the
step's drain has ended. A write to a setting during a step therefore applies
to the next step. A write in the same cycle as the step start also applies to
the next step.

A step starts in the IDLE phase, while the block is armed, at whichever comes
first:

* the first accepted position flit (``pos_ready`` is high in IDLE only when
  ``N_STREAM`` is not 0), or
* a write of 1 to CONTROL.START.

The copied ``N_STREAM`` is limited to 512 and the copied ``N_HOME`` to the
copied ``N_STREAM``. START in any other phase, or while the block is not
armed, is ignored. A write of ARM and START together while the block is not
armed arms it and ignores START.

Arming after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the block is not armed. It accepts no position flit, ignores
START and drops every force return (see `Force returns`_). Software writes
CONTROL.ARM once the force pipelines hold no return for a pair sent before the
reset, for example after resetting them too. From then on the block is armed
until the next core reset. Writing ARM while armed has no effect.

An ARM write can be in progress on the register port when a core reset
happens. If the core performed it before the reset, the write is acknowledged
but the block is not armed after the reset. Otherwise it is performed after the
reset and arms the block. Software therefore writes ARM only after the reset
has ended and the force pipelines are clear.

This keeps a return for a pair that was sent before the reset from being taken
as the return of a new pair with the same interface, since nothing in a return
tells the two apart.

Pass counter
~~~~~~~~~~~~

PASS_CYCLES holds the length of the last completed pass: the cycles from the
first cycle in which any tile sweeps to the last cycle in which any tile sweeps,
both included, with stalls and waits between sweeps counted. With 512
streamed and 512 home atoms, ``LANES`` = 4 and no stall it reads 16,384. A
pass with no sweep cycle (``N_STREAM`` or ``N_HOME`` 0) reads 0. It is written
when the pass ends and keeps its value through the drain and the next step's
LOAD.

Stray returns
~~~~~~~~~~~~~

STRAY bit N is set when a return on interface N is dropped. Bits 31:16 count
dropped returns on all interfaces and stop at 0xFFFF. A write clears the flags
whose bits are written 1, and any write clears the count.

Pair counters
~~~~~~~~~~~~~

PAIRSN counts the pairs handed over on pair port N, that is the ``clk_core``
cycles in which ``pairN_valid`` and ``pairN_ready`` are both high, since the
current or the last step started. Software reads them after a step to balance
the force pipelines for the next one. 17 bits hold the largest count, 65,536
pairs from 128 home atoms and 512 streamed atoms. With the keep rule a tile
keeps at most 32,896 pairs of a step, so bit 16 reads 0 in practice. A step start clears all four
counts, and the count of a completed step stays readable through its drain and
in IDLE until the next step starts. A core reset clears them, and a reset of
the register port alone leaves them unchanged.

Each count follows its port two cycles late. A handover is counted two cycles
after the cycle in which it happens, and a step start clears the counts two
cycles after its own cycle, keeping the handovers of the start cycle and later.
A read takes all 17 bits from one cycle, so it returns the number of pairs
handed over up to two cycles before the core performs it.

Where events meet, the outcome is as follows:

=========================================  =====================================
events in one ``clk_core`` cycle           outcome
=========================================  =====================================
handover and step start                    the pair counts for the new step
read and handover                          the read leaves that pair out, and a
                                           read performed two or more cycles
                                           later has it
read and step start                        the read returns the completed step's
                                           count, and so does a read in the next
                                           cycle
first access after a core reset            every count reads 0 until a step
                                           starts
first access after a register port reset   every count reads as before the reset
=========================================  =====================================

A step starts only in IDLE, and the drain begins only when every pair buffer is
empty, so no pair is handed over in IDLE. The first row is given for
completeness. A read of these registers that is in progress across a core
reset returns the count from before the reset if the core performed it before
the reset. Otherwise it is performed after the reset and reads 0.

These registers are new in release 1.3, signed off in the release run
``release-1.3`` (commit ``0be6323``), where the bench read them 1,062 times
in its twelve sign-off runs, 18 of them across a step start or a core reset,
and compared each read with the model. Release 1.2 has no register at
these addresses, so it reads 0 there, as at any address outside its map.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The host sets ``reg_write``, ``reg_addr`` and (for a write) ``reg_wdata``
   and raises ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` once the core has seen the request fall. The
   next request may be raised on the cycle after ``reg_ack`` is seen low.

A read returns the register's value at one cycle of ``clk_core`` between the
request and the acknowledge. A write takes effect in one such cycle. At the
rated clocks ``reg_ack`` is seen high at the fifth edge of ``clk_reg`` after
the request is raised, four cycles after the block first samples ``reg_req``
high, or one edge later for each synchronizer that captures a level late, and
the whole handshake takes about nine cycles of ``clk_reg``. No bound
on the acknowledge is promised while the core is in reset.

A request that the host lowers before ``reg_ack`` rises is abandoned and never
acknowledged. It is performed once, as soon as the core is running, if the
request before it was acknowledged. After an abandoned request or a
register-port reset, with no acknowledged request since, it may not be
performed at all. A request raised after it waits until the abandoned request
has been performed and the core has seen it fall. The new request is then
performed and acknowledged with its own read data, so an acknowledge always
belongs to the request that it answers.

A request whose ``reg_ack`` rises in the cycle in which the host lowers
``reg_req`` has been performed and is acknowledged, with its read data. The
host raises its next request, after an abandoned request as after any other,
only on the cycle after it has seen ``reg_ack`` low.

Either clock may run slower than its rated frequency, ``clk_core`` with a
period of 909 ps or more and ``clk_reg`` with one of 4 ns or more, and the two
clocks need no phase or frequency relation. ``clk_reg`` may stop while no
request is in progress.

Position input
--------------

``pos_ready`` is high when the block is armed and running, and either the phase
is IDLE with ``N_STREAM`` (the register) not 0, or the phase is LOAD with
records still to come. LOAD accepts ``ceil(N_STREAM / 2)`` flits, one a cycle
at most, and ends with the last. When ``N_STREAM`` is odd, the last flit's
record in bits 127:64 is ignored. Record ``k`` becomes streamed atom ``k``, and
for ``k < N_HOME`` also home atom ``k``.

A step started by START with ``N_STREAM`` = 0 has an empty LOAD and an empty
pass, and drains as soon as the drain's start condition holds.

Pair ports
----------

Pair port N carries the pairs that tile N keeps, in the order the tile emits
them. The order between pairs is free. Each kept pair leaves exactly once.
``pairN_valid`` and ``pairN_data`` come from an eight-entry buffer in the top,
which ``pairN_ready`` pops without a register, so a pair is transferred exactly
once whatever the pattern of ready.

Force returns
-------------

Every pair gets exactly one force return on the force port of the same number.
Returns may come in any order and at any time after their pair left.
``forceN_ready`` is registered and can fall while the return's bank queue in
the import accumulator is full. An accepted return on interface N, while the
block is armed and interface N has pairs outstanding (sent and not yet
returned), is added into tile N's accumulator at its home entry and, negated,
into the import-force accumulator at its streamed index. It counts one return
for each entry. Otherwise it is dropped, sets STRAY bit N and counts in STRAY.
A dropped return changes no accumulator.

A pair transferred on pair port N and a return accepted on force port N in the
same cycle are counted in that order only after the return is judged: the
return is dropped if nothing was outstanding before the pair. A return dropped
in the same cycle as a write to STRAY keeps its flag and its count.

Returns to one entry may come on consecutive cycles, from one interface or
several. Each is added exactly once, whatever the distance between them.

Drain
-----

The drain starts when all of these hold: the pass has ended, no pair is held
in a tile (lanes, lane queues, pair queue, output register) or in the top's
pair buffers and pipelines, no interface has a pair outstanding, the import
queues and both accumulators' pipelines are empty, and no force return or pair
has been transferred for 33 cycles. Transfers 33 cycles apart or closer keep
the drain from starting, and transfers 34 cycles apart do not. The last
condition covers the returns still on their way from a force pin to tile 0's
accumulator.

The drain emits 1,024 flits in order: home atoms 0 to 511, then streamed atoms
0 to 511. Entries that no return reached read zero with a count of 0. Each
entry is cleared as it is read, so the next step starts from zero. The phase
returns to IDLE in the cycle after the last flit is accepted. ``drain_ready``
may be low for any time. No position flit is accepted during MATCH or DRAIN.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous inputs. Each is synchronized
in its own domain, for assertion as well as release, so every ready, valid and
acknowledge output changes only on its own clock.

============  ===========================  ====================================
reset         minimum length               what it clears
============  ===========================  ====================================
rst_core_n    8 cycles of clk_core         the whole core: phase, settings,
                                           accumulators, queues, counts, arming
rst_reg_n     8 cycles of clk_reg, and at  the register port's handshake
              least 10 cycles of clk_core
============  ===========================  ====================================

Core reset
~~~~~~~~~~

Two cycles after ``rst_core_n`` is seen low, ``pos_ready``, ``forceN_ready``,
``pairN_valid`` and ``drain_valid`` fall. The core logic and the tiles are
reset after that, so no transfer is accepted while any logic behind a port is
in reset. After ``rst_core_n`` rises, these outputs stay low until every tile's
reset stage has released. Then ``forceN_ready`` rises and the block is running
but not armed.

Pairs that were sent before the reset are no longer outstanding. Their returns
are dropped as stray until software arms the block. Every accumulator entry
reads zero after the reset.

A register request that the core performed before the reset is acknowledged,
during the reset or after it, and is not performed again. The reset undoes its
write, and a read returns the value from before the reset. Any other request
in progress is performed once the core is running again, and then
acknowledged.

Register port reset
~~~~~~~~~~~~~~~~~~~

A reset of ``clk_reg``'s domain alone abandons a request in progress. The core
may still perform it once, and it is never acknowledged. ``reg_ack`` is low
from the third edge of ``clk_reg`` that samples ``rst_reg_n`` low until after
the reset, and a request acknowledged before that edge counts as
acknowledged. A request raised as soon as the reset has ended is captured
once the core has seen the abandoned request fall, and it is acknowledged with
its own data. If the host keeps ``reg_req`` high through the reset, the
request is performed again after the reset and acknowledged. The core goes on
with its step unchanged.

Both resets may be asserted together or in either order, at any time. At
power-up both are asserted, and ``rst_core_n`` must not be released before
``rst_reg_n`` has been low for its minimum length, so that the core never runs
while the register port's request level still holds its power-up value.

Match rules
-----------

For a streamed atom ``s`` and a home atom ``h`` in tile ``t`` (``h = 4e + t``):

1. For each axis the difference ``d = (xs - xh) mod 2^20`` is taken as a signed
   20-bit value. Its magnitude is shifted right by 6 bits and limited to 1023.
   ``dist_sq`` is the sum of the three squares (22 bits).
2. The doubled midpoint on each axis is ``m2 = (2 * xh + d) mod 2^21``, with
   ``d`` sign-extended. The pair is owned when ``2 * LO <= m2 < 2 * HI`` on
   every axis.
3. Where both atoms are home atoms (``s < N_HOME``), the pair is tested from
   both sides and kept only where ``(s > h) XOR (s + h odd)``. A self pair
   (``s = h``) is dropped.
4. A pair is kept when ``dist_sq <= CUTOFF_SQ``, it is owned, and rule 3 keeps
   it.

Software keeps ``CUTOFF_SQ`` below 1023^2 = 1,046,529. At that value and above,
an axis that saturates still passes, so the cutoff no longer means a distance,
and a difference of exactly 2^19 (half the frame) could be owned from one side
only.

Tile ports
----------

``pau_tile`` is hardened once and placed four times. Every port is registered
at the tile's edge, except ``scan_en``, ``test_mode`` and ``tile_id``, which
are static in each mode.

==============  ====  =====  ====================================================
port            dir   width  purpose
==============  ====  =====  ====================================================
clk_core        in    1      core clock
rst_core_n      in    1      synchronous reset from the top's reset pipeline
tile_id         in    2      tile number, tied at the top
bcast_valid     in    1      broadcast beat
bcast_op        in    2      CONFIG 0, HOME 1, SHADOW 2, DRAIN 3
bcast_addr      in    11     operation's address and flags
bcast_data      in    128    operation's data
lane_free       out   1      one-cycle pulse: the shadow registers are free
sweep_busy      out   1      the tile swept or stalled in the cycle before
tile_idle       out   1      no sweep, pair or accumulator update is pending
acc_valid       out   1      drain return beat
acc_data        out   32     drain return data
pair_valid      out   1      a pair leaves
pair_data       out   46     pair record
pair_credit     in    1      one-cycle pulse: one buffer entry freed in the top
force_valid     in    1      force return
force_data      in    112    force return record
scan_en         in    1      scan shift enable
test_mode       in    1      test mode
scan_in         in    4      chain inputs
scan_out        out   4      chain outputs
==============  ====  =====  ====================================================

Broadcast operations
~~~~~~~~~~~~~~~~~~~~

=======  ========================================  ===============================
op       bcast_addr                                bcast_data
=======  ========================================  ===============================
CONFIG   bit 0: word select                        word 0: LO_X, LO_Y, LO_Z in
                                                   59:0 (20 bits each), HI_X,
                                                   HI_Y, HI_Z in 122:60 (21 each);
                                                   word 1: CUTOFF_SQ in 21:0,
                                                   N_HOME in 41:32
HOME     8:0 index k of the record in 63:0,        records k and k + 1
         bit 9: the record in 127:64 is valid
SHADOW   8:0 streamed index of the record in       two streamed records
         63:0, bit 9: the record in 127:64 is
         valid, bit 10: last beat of the group
DRAIN    6:0 entry to read and clear               unused
=======  ========================================  ===============================

The top sends both CONFIG words at the start of each step, before the first
HOME beat. Word 1 also starts the tile's step: the tile derives its count of
home atoms from ``N_HOME`` and its ``tile_id``.

A HOME record with index ``k`` is written by the tile whose ``tile_id`` is
``k mod 4``, at entry ``k div 4``.

A group of ``n`` streamed atoms (``n`` at most ``LANES``) arrives in
``ceil(n / 2)`` SHADOW beats, lanes 0 and 1 in the first beat, and so on. Only
the last group of a step can hold fewer than ``LANES`` atoms. A lane that
receives no record is empty for that sweep. The top sends the first beat of a
group only while it holds the tile's credit. Each tile has one credit after
reset, uses it with the first beat, and gets it back with ``lane_free``.

The tile moves its shadow into its lanes as the next sweep's first home entry
reaches them, once the lanes have finished the previous sweep, and pulses
``lane_free`` two cycles after that sweep's first home-store read. A tile with no home atoms swaps and pulses at once. A sweep
reads the tile's home entries 0 to count - 1, one a cycle, and runs directly
after the previous one if the next group has arrived. ``sweep_busy`` is high in
each cycle after a cycle in which the tile read its home store for a sweep or
stalled in one.

A DRAIN beat reads and clears one accumulator entry. ``acc_valid`` is then high
for exactly four cycles, from the fourth cycle after the beat was sampled,
with ``fx``, ``fy``, ``fz`` and then the 16-bit count in bits 15:0. The top
sends DRAIN beats only while ``tile_idle`` is high and at most one every four
cycles to each tile.

Pairs and forces at the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile sends at most one pair a cycle and only while it holds a credit. It
has eight credits after reset, uses one for each pair, and gets one back with
each ``pair_credit`` pulse. The tile accepts a force return in every cycle and
adds it into its accumulator. The top forwards only the returns that it
accepts and does not drop.
