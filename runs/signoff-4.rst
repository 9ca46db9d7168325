signoff-4: make signoff from a clean checkout of 0359e06
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``0359e06`` with an empty build folder, from 08:51 to 12:05 on this
machine, two steps at a time. Against ``signoff-3`` it carries the ECO's
fixed setup guard (``dbd9402``), the setup ECO by threshold voltage at a
25 ps margin (``make top-eco-vt``), and the clock tree changes of
``top-clock-5`` run b (end-standing leaf buffers moved to their registers'
centre, clock buffers kept from repair). The top's routing ran on 12
threads and the sign-off on 10 jobs. The step summary is
``signoff-4/steps.txt``, the verdict lists ``signoff-4/pau_tile_signoff.txt``
and ``signoff-4/pau_top_signoff.txt``, the flat timing table
``signoff-4/flat_timing.txt``, and ``runs/signoff.csv`` holds the figures
that both sign-off runs recorded.

Tile
----

The tile rebuilt to the layout of ``signoff-3`` and passed its whole
sign-off::

    SIGNOFF PASS pau_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/pau_tile.toml --release`` on the same build
(``signoff-4/pau_tile_release.txt``), after the tile's steps::

    SIGNOFF PASS pau_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

==================  ==========================================================
stage               figures (flow estimates until sign-off)
==================  ==========================================================
place, clock tree   as ``top-clock-5`` run b: port registers spread 31.8 /
                    25.0 / 21.6 ps at SS / TT / FF, clock slew 36.3 ps at TT;
                    setup -5.8 ps at SS, hold -0.7 ps at FF
global route        no overflow; after repair -41.1 ps setup at SS (bank 0,
                    ``a1_take_far`` to ``a2_fy``, launch 74 ps after capture,
                    through a 101 ps hold cell) and -7.1 ps hold at FF
detailed route      20,216 violations after the first pass, then 3,132,
                    2,113, 96, 2, 2 and 0 (50 minutes on 12 threads, 29.9 GB)
ECO                 before it -39.3 ps setup at SS, -25.0 ps hold at FF (TNS
                    -6,216 ps) on extracted parasitics; 54 slew misses (53
                    buffers, 4 cells resized) and 1,102 delay cells, 11
                    endpoints given fewer cells than their miss for lack of
                    setup; every net routed again, 0 violations (46 minutes,
                    31.1 GB)
setup ECO           291 cells to a faster threshold voltage in two rounds,
                    setup -40.2 to +26.4 ps at SS, hold unchanged (81 s)
final               +26.4 ps setup at SS, +14.9 ps hold at SS and -12.2 ps at
                    FF; 58,683 cells, 9,012.0 um2, 4.8% SLVT
==================  ==========================================================

The top's sign-off failed on three checks, 26 passed::

    FAIL  grid         6 of 7 items passed
            fail pins: 3596 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_tap_bank_0/VDD, ...
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.012187 ns (at least 0), u_import.g_bank[0].u_bank.a2_fz[27]$_DFF_P_/QN to u_import.g_bank[0].u_bank.rd_fy[0]$_DFF_P_/SI; 1 of 25717 endpoints miss, by 0.01219 ns in all
            fail hold/shift/FF: (the same endpoint)
    ERROR ir           0 of 1 items passed
            error run: the current of clock_tap_bank_0, clock_tap_corner_01, clock_tap_port_pos and 1795 more cannot be counted, since their supply pins are on no supply net
    SIGNOFF FAIL pau_top (not signed off): 26 passed; failed: grid, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

What closed against ``signoff-3``:

* Setup at every corner: +10.1 ps at SS (``pair2_ready`` to
  ``g_port[2].u_pair.tail[0]``), +135.2 ps at TT, +199.0 ps at FF
  (``signoff-3``: -21.3 ps at SS on 18 endpoints). The fixed guard kept the
  ECO's delay cells off the long paths, and the setup ECO took the rest.
* Clock slew: 43.8 ps at TT at the worst register clock pin, none over 60
  (``signoff-3``: 63.6 ps on 9 pins). The port registers lie within 36.6 /
  28.2 / 24.3 ps of their mean at SS / TT / FF (at most 45.5).
* Slew and capacitance: no pin over, worst 307.4 ps at SS against 320.
* Every other check that ran to its end: lvs, drc, routing, power (96.7 mW at
  SS with the four tiles, an estimate), clocks, electrical, sdc, exceptions,
  constrained, macros, corners, parasitics.

What failed, and why:

* ``grid`` and ``ir``: the clock tree stage marked its clock buffers
  do-not-touch (to keep repair off the trunk, ``top-clock-5``), and
  ``global_connect``, which the stage runs after repair, skips a
  do-not-touch cell (ODB-0383, 1,001 warnings in ``cts.log``). The 1,798
  clock buffers' VDD and VSS pins stayed on no net in the database; the
  layout itself has them on the rails by abutment, and LVS passed. Fixed in
  ``9444757``: the stage connects the supplies before it marks the cells. On
  ``signoff-3``'s placed top that leaves 0 unconnected supply pins, with the
  stage's figures unchanged. ``ir`` did not run to a figure, so the top's IR
  drop is not measured in this run (``signoff-3``: 1.61% VDD, 1.69% VSS).
* Hold at FF, -12.2 ps on one scan input, ``rd_fy[0]/SI`` in bank 0, from
  ``a2_fz[27]`` through a hold cell of the routing stage. Before the ECO's
  reroute this endpoint had +19.7 ps; the reroute shortened the wire behind
  that hold cell from 10.6 to 2.4 fF, and the cell's delay at FF fell from
  91.0 to 63.7 ps. Its capture clock, behind bank 0's read clock gate, comes
  113 ps after its launch at FF. Over the 20,440 endpoints that had more than
  10 ps of hold before the ECO and took no cells, the reroute moved hold by
  at most -9.2 ps for 99.9% of them, and by -33.8, -31.9, -21.8 and -19.2 ps
  at the four worst, so a margin in the ECO cannot cover the reroute alone.

Flat timing
-----------

The run's ``flat-timing`` step (``signoff-4/flat_timing.txt``)::

    mode  corner check      WNS       TNS tile0_in tile0_out tile1_in tile1_out tile2_in tile2_out tile3_in tile3_out
    func  SS     setup     13.1       0.0    157.7    350.3    268.9    265.7    210.0    355.3    178.8    287.8
    func  SS     hold      14.9       0.0     79.0     57.0     86.5     63.5     99.9     85.0     91.7    100.1
    func  FF     setup    199.9       0.0    332.3    569.3    548.9    515.5    515.5    565.3    499.8    502.0
    func  FF     hold     -12.2     -12.2     27.5     25.4     23.2     12.2     32.0     30.7     28.8     51.8

Every input and output of the four tiles meets setup and hold in both modes
and both corners; the top's own setup is met (+13.1 ps at SS). The one miss
is the hold above, -12.2 ps at FF on the top's own scan input.

After the run: a hold ECO with incremental routing
--------------------------------------------------

``flow/top/eco_hold.tcl`` (``make top-eco-hold``, between the setup ECO and
the final stage, written after the run) gives each endpoint within ``TOP_ECO_HOLD_MARGIN`` (5 ps)
of hold the lightest delay cell, or chain of up to three, that brings it to
the margin with its setup at SS above ``TOP_SETUP_MARGIN``, trying each in
place, and routes only the nets it cuts. On this run's database, in a build
folder of its own, it found 8 endpoints and gave them 9 cells::

    eco_hold: u_import.g_bank[0].u_bank.rd_fy[0]$_DFF_P_/SI: 2 cells, hold 14.0 ps, setup 547.5 ps
    eco_hold: u_step.flit_count[4]$_SDFFE_PP0P_/D: 1 cells, hold 8.3 ps, setup 80.6 ps
    ...
    eco_hold: 9 delay cells

(the figures before routing, with the new cells' nets unextracted).

In its first form, routing the cut nets alone, its detailed routing did not
converge. The router's first pass over the
whole die ended with 399 violations, and its second pass, at 40% after 11.7
minutes on 6 threads with 395 left, was stopped 50 minutes into the stage
(26 GB). Run again on 12 threads after the clean run had ended, the first
pass again ended with 399 and the second stood at 395 at half way, 34
minutes in, and was stopped. The router barely reduces them, which fits
wires of untouched nets that cross the new cells and are kept as they are:
the kit's notes on ECOs destroy such nets' wires as well.

A third attempt routes again, beside the cut nets, the signal nets of every
cell within ``TOP_ECO_HOLD_CLEARANCE`` (3 um) of a new cell: 807 nets. On 14
threads the first pass ended with 1,944 violations, and the second fell
from there (1,160 at half way, 7 minutes in), as a routing run that
converges does: 1,944, 482, 429 and 0 after the fourth pass (36 minutes
for the stage, 31.6 GB). The flow then read, through the final stage::

    eco_hold: 0 router violations
    timing SS: setup WNS 24.6 ps, TNS 0.0 ps, hold WNS 15.0 ps, TNS 0.0 ps
    timing FF: setup WNS 210.1 ps, TNS 0.0 ps, hold WNS 5.8 ps, TNS 0.0 ps

Sign-off's slack check on that final database (``signoff run
signoff/pau_top.toml --only slack``, in a checkout whose build folder holds
it, ``signoff-4/eco_hold_slack.txt``) found every item met::

    figures: period_ns=0.909 setup_slack_ns=0.011342 hold_slack_ns=0.005814
    fail pending/*: nothing fails under the pending row pau_top:slack: remove the row

Setup +11.3 ps at SS and hold +5.8 ps at FF. That is the slack check alone,
on a database made outside a clean run, so the row stays until one ``make
signoff`` from a clean checkout carries it. The stage now stands in the
default chain (``TOP_FINAL_SOURCE = eco_hold``). 

Next run
--------

The supply fix (``9444757``) closes ``grid`` and lets ``ir`` run. Hold at FF
has the hold ECO after the reroute; a clock tree whose gated groups are
balanced gate by gate would remove the cause: the miss sits behind bank 0's
read gate, which clocks its registers about 113 ps after the bank's ``a2``
registers at FF.
