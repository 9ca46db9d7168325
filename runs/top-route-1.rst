top-route-1: the top routed, with an ECO for hold and slew
==========================================================

This run took the top from its netlist of top-synth-2 through every stage to a
routed database and a GDS with the tiles merged. Three changes made it
possible after top-cts-0 and top-route-0.

Bank strip
----------

Global routing of top-place-9 overflowed between the tiles and the notch
(4,033 after three passes, almost all between x = 250 and 300 um). About 1,200
nets cross the bank strip there, and the bank macros block M1 to M4 over 34 um
of its 48.6 um height, so at the macros' columns the long nets had 15 um of M2
and M4 and the strip's M6. The strip is now 70.2 um high
(``TOP_BANK_STRIP`` = 66.6, rounded up to the pitch), which makes the die
523.80 x 258.12 um:

==============  =================  =================
                top-place-9        top-place-10
==============  =================  =================
bank strip      48.6 um            70.2 um
overflow        4,033              350 (M6 only)
setup WNS       -6.8 ps            +2.6 ps
utilization     54.9%              48.8%
==============  =================  =================

The overflow figures are from three passes of the global router on the placed
database. On the routed run the global router converged with no overflow.

Clock tree
----------

With the blocks' clock pins off the tree, the tree builder's own insertion
delay balances the 92 clock gates' subtrees well. On the same placement, 90% of
the registers came within 99 ps at SS with it and within 212 ps with
``-no_insertion_delay`` (the setting of top-cts-0). Hold repair then needed
1,330 buffers (top-cts-1), against 514 before it stopped at RSZ-0064 in
top-cts-0. Spreading the tree's buffers (``-distance_between_buffers 60``,
``-branching_point_buffers_distance 30``) narrowed that to 81 ps but added 58 ps
of latency, and tighter sink clusters changed little, so the stock settings
stay.

The tiles' clock pins hang on the tree by a delay model. Here they came out 30
to 50 ps before their target at SS, which shows in flat timing below. The
clock-tree stage now measures each tile's error after hanging it and moves the
tile's buffer once more; that change is not in this run.

Routing and ECO
---------------

Global routing ended with no overflow, and detailed routing took 38 minutes
on eight threads and left one violation: an M4 spacing at a pin of
``u_halo.u_halo_a`` on the edge it shares with ``u_halo.u_halo_b``. The two
halo macros now stand 1.08 um apart; that change is not in this run either.

On extracted parasitics the routed top missed setup by 14.3 ps and hold by
27.9 ps at SS and 23.2 ps at FF, with 32 slew violations of up to 127 ps on
long nets that the global-route estimate had hidden. The scripted ECO stage
(``make top-eco``, ``flow/top/eco.tcl``) runs ``repair_design`` on the
extracted parasitics, puts delay cells in front of each hold miss, holds every
other cell in place while the new ones are legalized, and routes the block
again. Rerouting only the changed nets did not work: the router routed every
net a second time over the old wires and crashed on broken nets, so the stage
removes all signal wires and routes again from the guides.

====================  ============  ============  ==========================
stage                 setup SS      hold SS / FF  source
====================  ============  ============  ==========================
placement             +2.6          +11.8         placer's estimate
clock tree            -23.3         +13.9 / -22.2 placer's estimate
global route          -19.9         +12.3 / -44.9 global-route parasitics
detailed route        -14.3         -27.9 / -23.2 extracted
after the ECO         -72.2         +12.3 / -0.8  extracted
====================  ============  ============  ==========================

The ECO's delay cells fixed hold everywhere but cost setup on ten position
inputs (``pos_data`` into ``u_load.halo_write_data``): their capture clock had
come from a leaf buffer that the tree builder placed far from its branch, 160 ps
late at FF, and the complete reroute gave that leaf an ordinary route, so the
clock came back 40 ps earlier and the delay cells now cost setup. The next run
starts from a tree whose tile hangs are corrected; on the same placement that
brought the four tiles' clock pins to within 23 ps of their target (317 to
340 ps against 335 ps, from 285 to 305 ps).

The ECO and final stages of this run were started by hand with the flow's own
scripts, because the stamps of the earlier stages had moved on with the
changes above. ``make top-final`` runs them in order from a clean build.

Flat timing
-----------

``make flat-timing`` on the final top, with the tile of tile-final-2, in ps:

=====  ======  =====  ======  ======  ======================================
mode   corner  check  WNS     TNS     where
=====  ======  =====  ======  ======  ======================================
func   SS      setup  -35.8   -297.7  position inputs after the ECO's cells
func   SS      hold   -14.9   -14.9   ``force0_valid`` into the force port
func   FF      hold   -11.7   -268.1  ``pair0_ready`` into the pair FIFO
shift  SS      hold   -89.8   -103.2  ``rst_core_n`` into its synchronizer
shift  FF      hold   -50.1   -62.1   ``rst_core_n`` into its synchronizer
=====  ======  =====  ======  ======  ======================================

Setup in the shift mode and at FF passes with margin. At the tiles' boundaries
only the reset into tiles 2 and 3 misses (-8.5 and -20.1 ps at SS): the top's
reset wire reaches them with a slew over 500 ps.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's port budgets were revised once, from this flat run, before the
top's ECO. The run also gives, for each tile port, how much of the cycle the
top takes in the layout: the latest arrival at the port for an input, and for
an output the cycle less the uncertainty and the port's required time, both
against that tile's own mean clock arrival. The tile allows at most its first
budget plus its worst slack from or to that port alone at SS. In ps at SS:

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

The top needed more than the first set on the reset, ``force_valid`` and the
broadcast data. The reset leaves the top's synchronizer in the corner region
and reaches tile 3 over 400 um of wire, and ``force_valid`` is decoded from a
force port's outstanding counts. The second set gives the top its measured
need plus about 40 ps and leaves the tile 16 ps on ``force_valid``, its
tightest port. The tile's layout met it as it stood (SIGNOFF PASS, func setup
+25.1 ps, run ``tile-final-2b``), so the tile was not rebuilt.

Sign-off
--------

``signoff run signoff/pau_top.toml`` on the final top, 55 minutes on eight
threads:

.. code-block:: text

   SIGNOFF FAIL pau_top (not signed off): 10 passed; failed: gatesim, crossings,
   placement, macros, grid, antenna, power, corners, parasitics, levels; open:
   equiv, rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical, record

The ten failures are all of one kind: each check passed, and failed only
because ``signoff/pending`` still held its row from before the top was routed.
Those rows are gone. The open checks and their causes are in
``signoff/pending``. The most telling lines:

.. code-block:: text

   setup/func/SS: -0.088467 ns, pos_data[4] to u_load.halo_write_data[4]$_DFF_P_/D;
     23 of 25464 endpoints miss
   hold/shift/SS: -0.080765 ns, rst_core_n to u_reset.u_core_sync.u_sync.sync_stage1$_DFF_P_/D
   port_skew/func/SS/clk_core: 0.069374 ns (at most 0.04545); 182 of 952 port registers over
   drop/VSS: 2.7494 % (at most 2), 17.3 mV at g_tile[0].u_tile (70.2, 212.761)
   note: no wire has a patch: extract_parasitics drops them, so write the
     database and the DEF before it

The last note is the cause of most of the DRC, routing and LVS findings: the
ECO stage wrote its database after its closing extraction. It now writes first.
The top's power is 95.7 mW at SS, an estimate that counts each tile at its own
run's 13.29 mW and each macro at the specification's figure.

The project's own checks on this run all pass: ``make check-scan`` (the tile's
four chains and the top's five, 52,898 shift cycles through the routed top),
``check-slvt`` (4.6% at the top), ``check-floorplan-top``, ``check-tile-shape``
and ``check-xprop``.

A second sign-off run on the same layout, with the pending list cleaned, the
structure allowances and the merged registers listed, and ``--record``:

.. code-block:: text

   SIGNOFF FAIL pau_top (not signed off): 20 passed; failed: record; open: equiv,
   rtl, routing, ir, drc, lvs, slack, clocks, electrical

``record`` failed only on its own pending row, since the run wrote the top's 21
figures to ``runs/signoff.csv``; that row is gone, so every remaining miss is on
the list.

A second run
------------

A second run of the whole top flow, with the halo gap, the corrected tile
hangs and the new chain order, reached detailed routing before this record was
written (``top-place-11``, ``top-cts-2``, ``top-route-2`` in ``runs.csv``). The
router left no violation, so the halo gap cures the spacing violation, and the
four tiles' clock pins came out 330 to 350 ps at SS against a target of 343 ps.
Its ECO, final database and sign-off had not run.
