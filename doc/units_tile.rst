Match tile units
================

The match tile ``pau_tile`` holds up to 128 home atoms and tests each of them,
one a cycle, against the ``LANES`` streamed atoms of the current group. Kept
pairs leave on its pair port under credit, and force returns for its home atoms
are summed in its accumulator until the drain reads them back. Its ports and
beats are those of *Balchik-PAU interface*, section Tile ports. This note
describes the units behind them, their pipelines and the latencies that the
testbench and the top rely on.

In every timing statement below, cycle 0 is the cycle in which a value is on
the tile's pins. The tile samples it at the edge that ends cycle 0, and the
value sits in the tile's input register during cycle 1.

Units
-----

=====================  ====================  ==============================================
unit                   module                contents
=====================  ====================  ==============================================
edge and drain return  ``pau_tile``          input and output registers, reset stage, the
                                             four drain return beats, ``tile_idle``
sweep                  ``pau_tile_sweep``    broadcast decode, step settings, home store
                                             (``fakeram7_128x64``), shadow beat count, sweep
                                             sequencer, home register
lane (``LANES``)       ``pau_lane``          shadow register, lane register, stages S1 to
                                             S3, cutoff compare
pair path              ``pau_tile_pairs``    lane queues (``pau_lane_queue``), ranking, pair
                                             queue (``fakeregfile_32x46``), output
                                             register, credits
accumulator            ``pau_acc``           128 entries in two ``fakeregfile_128x64``,
                                             valid bits, read-modify-write pipeline
=====================  ====================  ==============================================

With ``LANES`` = 4 the tile has about 5,900 flops, of which the lane queues take
3,100, the lanes and their stages 1,570, the accumulator 580 and the port
registers 330.

Edge registers and reset
------------------------

Every port is registered at the edge except ``scan_en``, ``test_mode`` and
``tile_id``. The data registers of the broadcast and force inputs are clock
gated by their valid pins, and the streamed index of a force return (bits
111:103) is not registered because the tile does not use it. ``rst_core_n`` is
registered once, and that register is the tile's reset stage. In test mode the
pin drives the reset directly. The reset clears every valid flag, pointer,
count and state bit, sets the pair credits to eight and clears the accumulator's
valid bits. Data registers are not reset, since they are used only under their
valid flags.

Step settings and home store
----------------------------

CONFIG word 0 loads ``LO`` and ``HI`` of the three axes, word 1 loads
``CUTOFF_SQ``, ``N_HOME`` and the tile's count of home atoms. The count is the
number of ``k < N_HOME`` with ``k mod 4 = tile_id``, formed as
``(N_HOME div 4) + (N_HOME mod 4 > tile_id)``. With ``N_HOME`` = 9, tile 0
holds 3 atoms and tiles 1 to 3 hold 2. The count has 8 bits and relies on the
top limiting ``N_HOME`` to 512.

A HOME beat carries records ``k`` and ``k + 1``, and at most one of them
belongs to this tile. The tile writes record ``k`` at entry ``k div 4`` when
``k mod 4 = tile_id``, or record ``k + 1`` at entry ``(k + 1) div 4`` when bit 9
is set and ``(k + 1) mod 4 = tile_id``. The write happens at the end of cycle 1.
The home store has a single port. A HOME beat takes it, and a sweep read waits
for that cycle, although the top never overlaps the two.

Shadows and sweep sequencer
---------------------------

SHADOW beats of one group fill the shadows in order, lanes ``2j`` and
``2j + 1`` from beat ``j``. The record in bits 63:0 is always valid, the one in
127:64 only with bit 9, and its index is the beat's index plus one. The first
beat of a group clears the shadow valid bits of the lanes it does not load, so a
lane that gets no record is empty for that sweep. The beat with bit 10 set
completes the group. Shadows are written at the end of cycle 1.

The sequencer starts a sweep when a group is complete, the previous sweep has
read its last entry and no lane queue is full. It then reads entries 0 to
``count - 1``, one a cycle, and the next sweep follows without a gap if its
group is complete by then. A sweep of 512 streamed and 512 home atoms is 128
groups of 128 reads, 16,384 cycles without stalls.

The lanes must always hold the group of the entry that they are testing, while
the last entries of one sweep and the first of the next are in flight together.
The shadows therefore move into the lanes in the cycle in which entry 0 of the
new sweep enters the home register, one cycle after its read, and ``lane_free``
follows in the next cycle. A tile with a count of 0 moves the shadows as soon
as the group is complete and does not raise ``sweep_busy``. ``sweep_busy`` is
high in each cycle after a sweep read, and after a cycle in which a sweep was
running or waiting with a complete group while a lane queue was full.

With the lanes idle and no stall, the last SHADOW beat of a group gives:

=====  =======================================================================
cycle  event
=====  =======================================================================
0      last SHADOW beat on the pins
1      beat in the input register, shadows written at the end of the cycle
2      read of entry 0 (count 0: shadows move into the lanes)
3      ``sweep_busy`` high, entry 0 in the home register, shadows move into the
       lanes at the end of the cycle (count 0: ``lane_free`` high)
4      ``lane_free`` high
=====  =======================================================================

From a sweep's first read to its ``lane_free`` is two cycles, and from the last
beat of the next group to that group's first read is two cycles. The rest of
the broadcast round trip is in the top.

Lane pipeline
-------------

Each lane tests its streamed atom ``s`` against the home atom ``h = 4e +
tile_id`` in the home register. The shared home register and stage registers
carry the home entry and type beside the lanes.

=====  =====  ================================================================
cycle  stage  work
=====  =====  ================================================================
0      read   the sequencer reads entry ``e``
1      H      read data straight into the home register
2      S1     keep rule, and per axis ``xs - xh`` with borrow, ``xh - xs``,
              ``xs + xh``, the magnitude shifted by 6 and saturated to 1023,
              and the halved doubled midpoint
3      S2     ownership against ``LO`` and ``HI``, partial products of the
              squares
4      S3     carry-save tree of the six partial products and one 22-bit add
              (``dist_sq``)
5      S4     ``dist_sq <= CUTOFF_SQ``, push into the lane queue at the end of
              the cycle
=====  =====  ================================================================

**Distance.** S1 forms both differences at once, so the magnitude is a select
and needs no negation after the subtract. ``xs - xh`` is taken on 21 bits, and
its bit 19 is the sign of the periodic difference ``d``. When ``d`` is negative
the magnitude is ``xh - xs`` on 20 bits, which also gives 2^19 for ``d`` =
-2^19. Bits 19:16 of the magnitude saturate the reduced value to 1023, bits
15:6 are the reduced value otherwise.

**Midpoint.** ``m2 = (2 xh + d) mod 2^21`` equals ``xs + xh``, plus 2^20 when the
periodic difference wrapped. The difference wrapped when the borrow of
``xs - xh`` differs from its bit 19, and then S1 flips bit 20 of the sum. For
example ``xs`` = 0xFFFFC and ``xh`` = 2 give ``d`` = -6, a wrap and
``m2`` = 0x1FFFFE. Only ``m2 div 2`` is kept, since ``2 LO <= m2`` holds exactly
when ``LO <= m2 div 2`` and ``m2 < 2 HI`` exactly when ``m2 div 2 < HI``. S2
compares these 20 bits with ``LO`` and with the 21-bit ``HI``.

**Keep rule.** Where ``s < N_HOME`` the pair is kept when ``(s > h)`` XOR
``(s + h odd)``, and ``s + h`` is odd when ``s[0]`` differs from
``tile_id[0]``. A self pair has ``s > h`` false and ``s + h`` even, so the same
term drops it. A lane whose pair fails the rule or whose shadow was empty loads
no S1 register.

**Squares.** A reduced value ``x = 32 a + b`` has ``x^2 = 1024 a^2 + 64 ab +
b^2``. Since ``a^2`` and ``b^2`` are below 1,024 they sit side by side in one
20-bit word, and S2 only forms three 5-bit products. S3 adds the three words and
the three shifted ``ab`` terms through three levels of carry-save adders and one
carry-propagate add. The total is below 3 x 1023^2 < 2^22, so no carry is lost.

Stall
-----

The sweep holds in every cycle in which a lane queue holds 16 pairs. In such a
cycle nothing is read, the home register and every lane stage keep their
contents, the home store keeps its read data, and no pair is pushed. The lane
queues still give up pairs, so a hold lasts one cycle unless the pair path is
blocked. Because the whole pipeline holds, no room has to be reserved for the
pairs in flight, and a queue fills to its last entry before the sweep stops.

Pair path
---------

Each lane has a queue of 16 pair records in flops with one-hot pointers. A
register ranks the queues by fill after the current cycle's pops, the lower
lane first on a tie, and names the first and second queue for the next cycle.
A pair pushed in the current cycle is ranked in the next one, which keeps the
cutoff compare and the ranking in separate cycles.

Each cycle, when the tile holds a credit:

* A pair waiting at the pair queue's read port goes to the output register.
  Otherwise the first queue's head goes there directly.
* The pair queue takes the head of the first queue, or of the second one when
  the first has just gone to the output.

The lane queues thus empty at two pairs a cycle while the output takes one, and
the pair queue (32 entries, one write a cycle) holds the rest of a dense
stretch. The pair queue is read only while all lane queues are empty, one entry
ahead into the macro's output, where the pair waits for a credit. A read is
never issued to the address being written, since the queue is then neither
empty nor full. The order of the pairs is free, so a pair in the pair queue may
be overtaken.

A pushed pair leaves on ``pair_valid`` three cycles after its push at the
earliest, eight cycles after its read.

**Credits.** The tile starts with eight credits and uses a credit in the cycle
in which its pulse is in the input register. A credit therefore comes back to
the send decision ``4 + p + c`` cycles after it was used, where ``p`` and ``c``
are the top's registers from the tile to its buffer and back. Eight credits
sustain one pair a cycle while ``p + c <= 4``, which holds for tile 0's two
registers each way.

**Queue depth.** With ``N_HOME = N_STREAM``, two of the four lanes keep pairs at
any point of a sweep (for tile ``t``, lanes with ``l + t`` odd keep entries
above the group, the others entries below it). A streamed atom in a dense part
of the box keeps most of its tested pairs, so two dense lanes can produce close
to two pairs a cycle for tens of entries against the one that leaves. The
backlog collects in the pair queue and in the two active lane queues. We ran
passes of the benchmark's size (512 atoms uniform in a cube of side 65,536,
``CUTOFF_SQ`` at the 40th percentile of ``dist_sq``, prompt credits) with 12
position sets and counted the stall cycles of the slowest tile, by which the
pass exceeds 16,384:

==========  ====================  ===============  ==========================
lane queue  stall cycles, median  largest of 12    lane queue flops (4 lanes)
==========  ====================  ===============  ==========================
8           63                    237              1,550
12          31                    114              2,320
16          13                    54               3,090
24          1                     19               4,630
32          0                     3                6,170
==========  ====================  ===============  ==========================

We chose 16, which keeps the tile near its planned size. The stall cycles depend
on how unevenly the kept pairs fall over the streamed atoms, and a workload with
fewer dense atoms stalls less.

Accumulator
-----------

The accumulator takes one force return a cycle from the force input register
and never stalls. Each entry holds ``fx``, ``fy``, ``fz`` and a 16-bit count,
the count in the low half of the second macro's upper word. A valid bit per
entry in flops is cleared by reset and by a drain read, and an entry whose bit
is clear reads as zero.

=====  =======  =================================================================
cycle  stage    work
=====  =======  =================================================================
1      A0       return in the force input register, read of both macros and of
                the valid bit, entry compared with A1 and A2
2      A1       read data arrives, bypass select, three 32-bit adds, count add
3      A2       sum registered, written to both macros at the end of the cycle
4      A3       copy of that write, held for one cycle
=====  =======  =================================================================

A return on the pins in cycle 0 is therefore in the macros from cycle 4, and a
later return to the same entry finds its sum through the bypass:

========  ==========================================  ==================
distance  where the earlier sum is when A1 needs it   A1 takes
========  ==========================================  ==================
1         in A2, not yet written                      A2
2         written at the edge of this entry's read    A3
3         in the macro                                the read data
========  ==========================================  ==================

The selects are decided in A0 and registered, so A1 holds only the macro's read
data, one AND-OR select and the adds, which must close in one cycle at SS.

Drain return
------------

A DRAIN beat on the pins in cycle 0 reads its entry in cycle 1, through the
accumulator's read port, and clears its valid bit at the end of that cycle. The
entry's sums are registered at the end of cycle 2 and held there until the next
drain read. ``acc_valid`` is high in cycles 4 to 7, with ``fx``, ``fy``, ``fz``
and the count in bits 15:0. A DRAIN beat four cycles later reloads the held sums
just after the count has been taken, which is why the top sends at most one
DRAIN beat every four cycles to a tile. The top also sends none while the
accumulator pipeline holds a return, which ``tile_idle`` shows.

Idle
----

``tile_idle`` is registered. It is high in cycle ``n + 1`` when in cycle ``n``
the tile holds none of these:

* a CONFIG, HOME or SHADOW beat in its input register, a partial or complete
  group in its shadows, or a running sweep,
* an entry in the home store's read data, the home register or a lane stage,
* a pair in a lane queue, the pair queue, the pair queue's read port or the
  output register,
* a return in the force input register or in A1 or A2.

DRAIN beats and drain reads are left out. The top checks ``tile_idle`` before
each DRAIN beat, and a tile that dropped it for its own drain reads would slow
the drain to one entry every few round trips. ``tile_idle`` is low during reset
and rises in the second cycle after it.

Clock gates
-----------

Each large register bank loads through its own ``pau_clock_gate``, with
``scan_en`` as the test enable.

===============================  ==========================================
bank                             enable
===============================  ==========================================
broadcast and force data inputs  their valid pins
settings, words 0 and 1          the CONFIG beat of the word
shadow of each lane              the SHADOW beat that loads it
lane registers                   the move from the shadows
home register, stage registers   the stage advances and holds an entry
lane queue entries               the push into that entry
output and drain return data     a pair sent, a drain beat
accumulator A1, A2, A3, read     the update or drain in the stage before
===============================  ==========================================

``scan_out`` is tied low in the RTL. The flow inserts the four chains.

Latencies
---------

=================================================  ===========================
from (pins, cycle 0)                               to
=================================================  ===========================
CONFIG, HOME or SHADOW beat                        written at the end of
                                                   cycle 1
last SHADOW beat, lanes idle                       ``lane_free`` in cycle 4
                                                   (count 0: cycle 3)
first read of a sweep                              ``sweep_busy`` one cycle
                                                   later, ``lane_free`` two
entry read                                         push at the end of cycle 5,
                                                   ``pair_valid`` in cycle 8 at
                                                   the earliest
``pair_credit`` pulse                              credit used in cycle 1
force return                                       written at the end of cycle
                                                   3, seen by a return in any
                                                   later cycle
DRAIN beat                                         ``acc_valid`` in cycles 4
                                                   to 7
lane queue at 16 pairs                             the sweep holds in that
                                                   cycle
force return, CONFIG, HOME or SHADOW beat          ``tile_idle`` low from
                                                   cycle 2
=================================================  ===========================
