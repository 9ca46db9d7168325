Balchik-PAU design review
=========================

The plan was checked against concrete failing cases before design work
started, and a second time after the first fixes. The first check covered
normal operation (O), limits, errors and mode changes (L) and the budgets (B).
The second covered the drain, the settings, the resets and the pair port (R).
A third covered the revised clock distribution at the top (C), with only the
specification and that section of the plan. A fourth covered the register
port's handshake as repaired in release 1.4 (P), with the specification, the
plan's register port and resets, and that RTL.
Each row gives the failing case, its severity, the fix now in *Balchik-PAU
plan* or *Balchik-PAU interface*, and the run that covers it. Testbench runs
are named by their ``+test=`` plusarg. Runs that do not exist yet are marked
as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Box [0,10)^3, cutoff 8. Imported atoms at (-1,5,5) and (3,-1,5) are 7.2
       apart with their midpoint (1,2,5) in the box, but only streamed against
       home pairs were tested, so no node produced the pair.
     - high
     - Every loaded atom is also a home atom (``N_HOME`` = ``N_STREAM``), and
       the midpoint test alone picks the owner.
     - ``+test=geometry`` (the two imported atoms in box [0, 10)^3), model
       test
       ``test_block_of_nodes_every_atom_streamed``
   * - O2
     - Keeping home-home pairs only where ``s > h`` puts all of group ``g``'s
       pairs on its first ``g`` entries, four a cycle into a pair queue that
       writes one. At 512 and 512 with 40% inside the cutoff the pass took
       about 21,200 cycles.
     - high
     - Keep where ``(s > h) XOR (s + h odd)``, drop ``s = h``. The tile gets
       its number from a tied ``tile_id``.
     - ``+test=workload`` (``FIGURE pass_cycles`` against 16,384), model test
       ``test_keep_rule_spreads_pairs_over_sweep``
   * - O3
     - One streamed atom with 25 partners per tile sends 100 returns to one
       bank in 50 cycles. With ready falling whenever any queue was full, all
       four interfaces stalled.
     - medium
     - A return waits only for its own bank. Queue entries combine returns
       for the same streamed atom.
     - ``+test=dense`` (``FIGURE dense_pass_cycles`` and the
       ``forceN_ready`` duty cycles)
   * - O4, B4
     - The throughput figure, measured from the last position flit to the
       first drain flit, adds the first group, the force latency and the drain
       request, about 50 cycles, so it could not read 16,384.
     - medium
     - A pass counter (PASS_CYCLES) counts from the first to the last sweep
       cycle, against 16,384. The step latency is a second figure.
     - ``+test=workload`` (``FIGURE pass_cycles`` and ``FIGURE step_cycles``)
   * - O5
     - With 40 home atoms a sweep is 10 cycles, shorter than the broadcast
       round trip, so sweeps cannot run back to back.
     - low
     - No design change, since no requirement sets the rate at partial
       occupancy. The plan states the round trip and the shortest
       back-to-back sweep.
     - ``+test=dense`` (step ``short_sweep``, ``FIGURE
       short_sweep_pass_cycles``)
   * - L1
     - At release ``forceN_ready`` rose four cycles before the tiles left
       reset, and a return in the first cycle was summed at the top and lost
       in the tile. At assertion a registered ``pos_ready`` stayed high to the
       next edge and the flit was lost.
     - high
     - A running flag holds every ready and valid low from the synchronized
       assertion until the last tile's reset stage has released.
     - ``+test=reset_core`` and ``+test=reset_min +seed=1`` and ``+seed=2``
       (accesses in the first cycle after each reset). The testbench fails any
       transfer from the fourth edge that samples ``rst_core_n`` low.
   * - L2
     - The last return, for home atom 0, is counted at the port at edge 0.
       The drain reads and clears entry 0 at edge 6 and the return writes it
       at edge 7, so one step is short by that force and the next carries it.
     - high
     - The drain waits for idle tiles, empty queues and pipelines, no pair
       outstanding and 32 quiet cycles, which covers the longest path from a
       force pin to tile 0's accumulator.
     - ``+test=drain_race`` (returns to home atom 0 and streamed atom 0
       offered 0 to 10 cycles before the drain could start)
   * - L3
     - A core reset with 20 pairs in the force pipelines leaves 20 returns
       with nothing sent. Returned then exceeds sent for good and the drain
       never starts.
     - medium
     - An outstanding count per interface. A return with nothing outstanding
       is accepted, dropped and counted in STRAY.
     - ``+test=reset_core`` (core reset with pairs outstanding, then a full
       step, and one stray return in mid-pass)
   * - L4
     - x = 2^20 - 4 and x = 2 are 6 units apart, but the plain difference
       saturated and the plain sum fell outside both nodes' doubled bounds,
       so no node owned the pair.
     - medium
     - Difference taken modulo 2^20 as a signed value, midpoint
       ``(2 * xh + d) mod 2^21`` against doubled bounds that do not wrap.
     - ``+test=geometry`` (cases ``corner_0`` to ``corner_7``), model tests
       ``test_pairs_across_faces_edges_and_corners`` and
       ``test_pair_across_periodic_boundary``
   * - L5
     - With ``N_HOME`` = 1 tiles 1 to 3 hold nothing, never end a sweep and
       never return a credit, so the pass hangs. A 7-bit ``count - 1`` end
       test swept 128 stale entries.
     - medium
     - Each tile sweeps its own count, and a tile with none swaps and returns
       its credit at once. ``N_STREAM`` = 0 gives an empty step.
     - ``+test=counts`` (both counts at 0 to 4, 511 and 512, after reset and
       after a full step)
   * - L6
     - Registering every tile port put ``scan_en`` and ``test_mode`` through
       scan flops, which carry chain data in shift, so chains and clock gates
       broke.
     - low
     - ``scan_en``, ``test_mode`` and ``tile_id`` are not registered at the
       tile's edge.
     - scan shift simulation through every chain of the top (planned)
   * - B1
     - Static IR was planned at TT, but every target is at SS. A macro at
       fixed power draws 11% more current at 0.63 V against a 10% lower limit,
       so a bank strip at 2.0% at TT reads about 2.5% at SS.
     - high
     - Power and IR are run at SS, fixed in the specification's limits.
     - sign-off power and IR at SS: the tile passes (run tile-final-1, 0.96%
       on VDD); the top's run is planned
   * - B2
     - Sixteen queues of four 103-bit entries are 6,600 flops, and with the
       rest the top had about 10,900 flops and 788 macro inputs needing hold
       repair, well beyond 15,000 cells.
     - medium
     - Queue storage sized from the returns in flight (three-entry intake
       FIFOs and one combining entry per bank). The top's size is estimated
       in the plan and corrected from the synthesis count.
     - the trial synthesis in ``runs/`` (top-synth-2: 42,641 logic cells,
       11,824 flops); the plan's size is corrected to 43,000 cells with a
       limit of 86,000; ``signoff-1`` routed 59,109 cells
   * - B3
     - The tile's IR run held its M5 straps ideal. With about 26 uA/um on a
       0.12 um strap and drops 20 um apart, the strap itself drops about 0.7%,
       which neither run saw.
     - medium
     - The top's M8 straps cross the tiles about every 10 um with a via stack
       at each tile M5 strap, tiles sit on that pitch, and the tile's IR run
       is fed at those points.
     - the tile's IR run fed at the top's 154 VDD and 168 VSS drop points on
       M5 reads 0.96% against its 1.0% (tile-final-1), and 0.64% against the
       revised 0.8% in ``signoff-1``; the top's run reads 3.21% (open)
   * - B5
     - The run-time macro views kept 128.9 uW of leakage on top of the
       specified macro power, overcounting it by 5 to 16%.
     - low
     - Leakage is removed along with internal power in the run-time copies.
     - tile-final-1: with internal and leakage power removed from the
       copies, sign-off's total is 13.47 mW, the cells' 7.27 mW plus exactly
       6.2 mW for the macros (3 x 1.8 + 0.8). Its per-instance table lists
       only each macro's output switching, so the per-macro figure is read
       from the total. The top's run is planned
   * - R1
     - A kept pair still sits in a tile's pair queue while every interface has
       nothing outstanding. The drain starts, the pair leaves later, and its
       return lands in an entry already drained.
     - high
     - ``tile_idle`` and the top's pair stages and buffers are part of the
       drain start condition.
     - ``+test=backpressure +seed=1`` and ``+seed=2`` (``pair1_ready`` held
       low with six pairs left, the drain must not start)
   * - R2
     - Software writes ``N_STREAM`` or a bound in mid-step. LOAD then expects
       a different number of flits, or the tiles and the top disagree on the
       box.
     - medium
     - All settings are copied when the step starts (first accepted flit or
       START). Later writes apply to the next step.
     - ``+test=registers`` (writes in LOAD, MATCH and DRAIN) and
       ``+test=backpressure`` (each step's settings written while the one
       before runs)
   * - R3
     - An asynchronous assertion drops a ready between edges. The neighbour
       samples it high at the next edge and counts a transfer that the reset
       logic has already lost.
     - high
     - Each reset is synchronized in its own domain for assertion too. The
       outputs fall on their own clock first, then the logic behind them is
       reset, and the minimum length includes this.
     - ``+test=reset_min +seed=1`` and ``+seed=2`` (both resets at their
       minimum length, alone and together, from a random state and in every
       cycle of a register transfer). The testbench also checks that the
       port outputs change only at their own clock's edges.
   * - R4
     - The tile's pair port had a ready registered at its edge and carried
       through the top's stages, so the tile saw ``pairN_ready`` fall cycles
       late. Pairs sent in those cycles had no place to go, and a port whose
       ready toggled each cycle lost or repeated pairs.
     - high
     - The tile sends on credits (``pair_credit``). The top has an
       eight-entry buffer per pair port that ``pairN_ready`` pops without a
       register.
     - ``+test=backpressure +seed=1`` and ``+seed=2`` (random ready on all
       ports, each pair checked once against the model)
   * - R5
     - After a core reset, returns for pairs sent before it are still in the
       force pipelines. A new step sends pairs on the same interface, and the
       old returns are added to the new step's entries.
     - medium
     - After a core reset the block is not armed. It accepts no flit, ignores
       START and drops all returns until CONTROL.ARM is written.
     - ``+test=reset_core`` (old returns before and after ARM) and
       ``+test=registers`` (START and flits before ARM)
   * - C1
     - The drain gate's clock pin brought to the target leaves its 122 port
       registers about 70 ps later (gate and subtree), 61 ps from the mean
       against a window of 45.5 ps.
     - high
     - A gated group is measured and trimmed at the registers behind its
       gates, not at the gates' pins.
     - ``make top-cts-check`` after the tree (port registers by group at
       SS, TT and FF)
   * - C2
     - With the tiles setting the latency, every top group needed 190 to
       370 ps of delay of its own, which OCV charges on both ends of every
       path between groups (37 ps of setup at SS, 21.5 ps of hold at FF).
     - high
     - The trunk splits at the root into the tiles' branch and the
       registers' branch, which starts with one shared delay chain; the
       taps get only trims.
     - ``cts.log`` (shared chain and trims) and the worst paths in
       ``make top-cts-check``
   * - C3
     - Matching at SS alone leaves far groups, whose delay is more wire, up
       to about 20 ps late at FF, and the tile pins' targets differ by
       corner.
     - medium
     - The spread is checked at SS, TT and FF against the same 35 ps, and
       each tile pin against the mean less its own corner's insertion.
     - ``make top-cts-check`` (one session a corner)
   * - C4
     - A slew limit stated at TT alone, and only for register pins.
     - medium
     - Sign-off's own limit is 60 ps at TT on register clock pins; the tree
       is built against the libraries' limits at SS and FF and the worst pin
       at TT is reported before routing.
     - ``make top-cts-check`` at TT; sign-off ``clocks``
   * - C5
     - A target recomputed each pass with steps of about 22 ps can chase
       itself: a group 11 ps short ends 11 ps off either way and raises the
       target for all.
     - medium
     - The target is fixed once after the shared chain, trims round to the
       nearest step and stop after three passes.
     - ``cts.log``, trim rounds
   * - C6
     - A scan chain crossing from ``clk_reg`` to ``clk_core`` flops would
       need 230 ps of hold on the link.
     - medium
     - None needed: the chains stay within one clock (four ``clk_core``
       chains and one ``clk_reg`` chain), which the plan now says.
     - ``make check-floorplan-top`` (chain 4 holds only ``clk_reg`` flops)
   * - C7
     - Tile 0's pin is 404 um from the clock pin, not 394, and the tiles'
       paths set the latency, which the reasons for the pin's place left
       out.
     - low
     - Figures corrected; the plan states that the tiles set ``T``.
     - this plan
   * - C8
     - The plan did not give ``T`` at each corner, the trunk's wire model
       before routing or where tile 1's trims stand, and named a region
       above tile 0 that is only 5 um tall.
     - low
     - The regions are the corner quarters, the west leg around tile 0, the
       bank strip quarters and the south strip under each tile; trims stand
       by their tap. ``T`` at each corner is reported by the clock check and
       given in the integration notes.
     - ``make top-cts-check``; *Balchik-PAU integration notes*, Clocks
   * - P1
     - ``clk_core`` at 1.1 ns, ``clk_reg`` at 4 ns. A read of ID is abandoned
       after one cycle and a read of ``N_STREAM`` raised in the cycle after
       ``reg_ack`` is seen low. The clk_reg side had dropped its level and
       taken the core's acknowledge of the abandoned read, still on its way
       through the synchronizer, for the new one: it returned 0x50415501.
     - high
     - The level stays up until the acknowledge is seen, an abandoned request
       is not answered (``abandoned``), and the next request is captured only
       once the acknowledge is low again. The core's acknowledge has no reset.
     - ``+test=registers`` (abandon sweep, clk_core 909 ps to 5.3 ns),
       ``+test=reset_min`` (port and core resets around a request)
   * - P2
     - The host lowers ``reg_req`` just after the edge at which ``reg_ack``
       rises for it, and raises its next request before it sees ``reg_ack``
       low. The new request is answered with the first one's data and never
       performed.
     - high
     - The interface states that such a request is acknowledged, and that the
       host raises every next request only on the cycle after it has seen
       ``reg_ack`` low.
     - this document and *Balchik-PAU interface*, Register port; the bench
       drives ``reg_req`` on falling edges, where this case cannot arise
   * - P3
     - At power-up with ``clk_reg`` at 4.5 ns, ``rst_core_n`` is released
       after 8 core cycles, before the port's reset has cleared a request
       level that came up high. The core performs an access that no host
       made, such as an ARM write.
     - medium
     - At power-up ``rst_core_n`` is released only once ``rst_reg_n`` has been
       low for its minimum (interface, Resets; integration notes, Resets).
     - the bench's first reset in every run and the gate-level runs from
       random starts
   * - P4
     - ``rst_reg_n`` falls just before the edge at which ``reg_ack`` rises.
       The synchronized reset acts two edges later, so ``reg_ack`` is high
       for two cycles of the reset and a held request is performed again
       after it.
     - low
     - The interface states that ``reg_ack`` is low from the third edge that
       samples the pin low, and that an earlier acknowledge counts.
     - *Balchik-PAU interface*, Register port reset
   * - P5
     - With 400 ps on the acknowledge crossing and a late capture, ``reg_ack``
       is seen at the sixth edge, not the fifth.
     - low
     - The interface gives the fifth edge, one later for each late capture.
     - *Balchik-PAU interface*, Register port
