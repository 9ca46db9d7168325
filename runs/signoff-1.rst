signoff-1: make signoff from a clean checkout
=============================================

``make signoff`` ran from a clean clone of commit ``9362390`` with an empty
build folder, from 10:12 to 13:17 on this machine (three hours, two steps at a
time). It rebuilt the tile and the top to GDS, ran ``signoff`` at both levels
and ran the project's own checks. The step summary is ``signoff-1/steps.txt``,
the two verdict lists ``signoff-1/pau_tile_signoff.txt`` and
``signoff-1/pau_top_signoff.txt``, and the flat timing table
``signoff-1/flat_timing.txt``.

The tile came out as before and is signed off (SIGNOFF PASS, 28 checks):

    SIGNOFF PASS pau_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

At the top, the flow changes of this commit closed five checks that were open
on top-route-1: equivalence and the RTL check (the chains now end after the
last tile, so tile 0's scan inputs keep their nets), routing, DRC and LVS (the
ECO writes its database before extraction, the halo macros stand apart, and
six-row via stacks keep M6 within its width limit). Their pending rows were
stale and the run failed them for that reason only; the rows are removed. Hold
is met in both modes, the reset pin included.

    SIGNOFF FAIL pau_top (not signed off): 20 passed; failed: equiv, rtl, routing, drc, lvs, record; open: ir, slack, clocks, electrical

==========================  ==================  ==================
figure                      top-route-1         signoff-1
==========================  ==================  ==================
setup, func, SS             -88.5 ps            -187.8 ps
hold, worst mode and corner -80.8 ps (shift)    +0.9 ps
port registers over skew    182 of 952          745 of 956
clock slew at TT            99.9 ps             85.5 ps
slew pins over 320 ps       20                  1
IR drop VDD / VSS           2.53% / 2.75%       3.21% / 2.70%
DRC, routing, LVS           open                pass
cells                       58,012              59,109
==========================  ==================  ==================

Setup got worse. The port registers' clocks now arrive up to 120 ps after the
mean arrival that the port budgets count from (745 of 956 more than 45.5 ps
away). The tree builder's register tree runs deeper than the gated branches
that it balances, and the delay cells that hold at FF needs on those ports
take the rest of the window. The ECO sized its 44 delay cells within each
endpoint's setup room, but the reroute moved the clocks again. Two probes on
the placement of this flow did not help: buffering clock wires over 60 um put
the position inputs' capture leaf 320 ps late (top-cts-3), and sink clusters
of 30 um left the clock slew as it was (top-cts-4).

Doubling the M9 straps did not lower the IR drop. The worst VDD point is now
the clock buffer that feeds a bank macro in the bank strip, so the drop is in
the grid below M9 or in the spacing of the bumps, which was not traced.

``check-floorplan-top`` failed on its scan part, which still expects each
chain to leave the tiles into the top's flops. ``check-scan`` flushed all five
chains of the same layout. Flat timing misses setup at the inputs of tiles 2
and 3 and hold at FF by 8.9 ps. Each miss is in ``signoff/pending``. The
routed picture ``doc/images/pau_top.png`` is of this run, made afterwards by
``make top-route-image`` on its final database (the target lacked the
offscreen display setting, now added).

``make handoff-views`` on this run's final databases wrote the first checked
views. Their read-back differed by at most 0.7 ps over 36 arcs at the top and
0.5 ps over 18 at the tile. The early clock to output in the views lay 4.2 to
22.2 ps after the layout's at the top (worst 22.2 ps at SS on
``drain_data[96]``) and 6.8 to 15.0 ps at the tile (15.0 ps at SS on
``acc_data[3]``), both estimates through the SRAM models. The top's abstract
still had ``clk_core`` on the west edge and 48 supply shapes for each net.

With the pending list of commit ``a231ab4``, a second run of ``signoff`` on the
same layout (``--only equiv,rtl,routing,drc,lvs,record``) passed equiv, rtl,
lvs and routing with no row to excuse them. Its DRC step was still running
when this record was written; in signoff-1 itself DRC found no
violation and failed only on its stale row.
