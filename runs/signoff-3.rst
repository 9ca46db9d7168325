signoff-3: make signoff from a clean checkout of 89590ec
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``89590ec`` with an empty build folder, from 03:17 to 07:23 on this
machine, two steps at a time. It carries the flow changes of
``top-clock-4`` (every clock gate an ``ICGx3`` at the centre of its
registers, tap buffers sized to the target, the broadcast's per-tile stage
placed by its tile's pins) and the ECO's hold margin (every endpoint within
10 ps gets delay cells, not only the misses). The top's routing ran on 12
threads and the sign-off on 10 jobs. The step summary is
``signoff-3/steps.txt``, the verdict lists ``signoff-3/pau_tile_signoff.txt``
and ``signoff-3/pau_top_signoff.txt``, and the flat timing table
``signoff-3/flat_timing.txt``. ``runs/signoff.csv`` holds the figures that
both sign-off runs recorded.

Tile
----

The tile rebuilt to the layout of ``release-1.0`` and passed its whole
sign-off::

    SIGNOFF PASS pau_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

==================  ==========================================================
stage               figures (flow estimates until sign-off)
==================  ==========================================================
place, clock tree   as ``top-clock-4b``: port registers spread 31.0 ps at SS,
                    clock slew 47.5 ps at TT (``make top-cts-check``)
global route        no overflow; after repair -6.3 ps setup at SS and -0.9 ps
                    hold at FF
detailed route      19,307 violations after the first pass, then 3,123,
                    2,315, 64, 3, 3 and 0 (64 minutes on 12 threads, 29.9 GB)
ECO                 before it -13.2 ps setup and -4.0 ps hold at SS, -17.2 ps
                    hold at FF (TNS -1,137 ps) on extracted parasitics; 50
                    slew misses (50 buffers, 4 cells resized) and 788 delay
                    cells; every net routed again, 0 violations after six
                    passes (59 minutes, 31.1 GB)
final               -18.6 ps setup at SS, +14.4 ps hold at SS and +3.1 ps at
                    FF; 58,001 cells, 8,942.4 um2, 4.8% SLVT
==================  ==========================================================

The top's sign-off failed on two checks, 27 passed::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.021338 ns (at least 0), pair3_ready to g_port[3].u_pair.pair_data[34]$_DFFE_PP_/D; 18 of 25760 endpoints miss, by 0.1811 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 63.584 ps (at most 60), u_import.g_bank[3].u_bank.a3_fy[26]$_DFF_P_/CLK; 9 of 11972 pins over
            fail slew/shift/TT: (the same 9 pins)
    SIGNOFF FAIL pau_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The run was made to close ``pau_top:slack`` (hold) and ``pau_top:electrical``,
so their pending rows had gone, and both misses stand as failures, not as
open items.

What closed:

* Hold at the top: +14.4 ps at SS, +10.0 ps at TT and +3.1 ps at FF in both
  modes (release-1.0: -15.4 ps at SS). The ECO's margin took the 23 misses
  and the 765 endpoints within 10 ps.
* Slew and capacitance: no pin over at any corner, the worst 313.6 ps at SS
  against 320 (release-1.0: 8 pins, 372.4 ps).
* Every other check, among them lvs, drc (276 of 1,378 windows), routing,
  ir (1.61% VDD and 1.69% VSS, estimates) and power (96.6 mW at SS with the
  four tiles, an estimate). The port registers lie within 33.5 / 23.4 /
  17.1 ps of their mean at SS / TT / FF (at most 45.5).

What failed, and why:

* Setup at SS, -21.3 ps on 18 endpoints. The worst path runs from
  ``pair3_ready`` through an ECO delay cell of 118 ps in front of
  ``g_port[3].u_pair.pair_data[34]``. The ECO limits the delay cells of an
  endpoint by its setup slack, but read that slack through a unit conversion
  that turned 100 ps into 1e14: no setup slack ever limited them. Fixed in
  ``flow/top/eco.tcl`` after this run.
* Clock slew at TT, 63.6 ps on 9 register clock pins behind one leaf buffer
  of bank 3's ``a3`` clock gate (``clkbuf_3_6_0``, a ``BUFx12`` at the east end
  of 11 registers over 32 um). After the clock tree the worst pin had 47.5 ps
  at TT; the routing of that leaf and the ECO's reroute took it over.

Flat timing
-----------

The run's ``flat-timing`` step, on its databases and sign-off parasitics
(``signoff-3/flat_timing.txt``; the same figures came from an earlier run of
the same command with its own extraction)::

    mode  corner check      WNS       TNS tile0_in tile0_out tile1_in tile1_out tile2_in tile2_out tile3_in tile3_out
    func  SS     setup    -20.3    -171.6    151.8    351.4    272.4    241.1    202.1    398.9    199.0    285.7
    func  SS     hold      14.4       0.0     82.5     58.3     87.0     69.1    103.3     87.6     88.5     87.7
    func  FF     hold       3.1       0.0     27.9     26.3     24.0     17.3     32.5     32.2     27.1     40.4

Every input and output of the four tiles meets setup and hold in both modes:
tile 3's inputs have 199.0 ps of setup at SS, where release-1.0 missed by
47.7 ps, since the broadcast's copy for tile 3 now stands by its pins. The one
miss is the top's own setup above, -20.3 ps at SS.

After the run: a setup ECO without routing
-------------------------------------------

``flow/top/eco_vt.tcl`` (``make top-eco-vt``), between the ECO and the final
stage, gives the cells on each path within the setup margin their next
faster version of the same footprint, which keeps every wire, and undoes a
swap that takes a hold path below 0 ps. On this run's routed top, in a build
folder of its own::

    eco_vt: round 1, 64 cells faster, 0 undone for hold; setup 10.2 ps at SS, hold 3.1 ps

The final stage on its database reports the same, +10.2 ps of setup at SS and
+3.1 ps of hold at FF. Sign-off's slack check on that final database
(``signoff run signoff/pau_top.toml --only slack``, in the same build folder)::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.002091 ns (at least 0), pair0_ready to g_port[0].u_pair.count[2]$_DFFE_PP_/D; 1 of 25760 endpoints miss, by 0.002091 ns in all
    figures: period_ns=0.909 setup_slack_ns=-0.002091 hold_slack_ns=0.003083

One endpoint of 18 is left, 2.1 ps short: a port input path that carries two
of the routing stage's hold cells. Sign-off counts the port budgets from its
own mean clock arrival and reads such paths about 12 ps worse than the flow
does, so the flow's 10 ps margin did not cover it.

A first version also gave a faster version to the driver of each register
clock pin over 60 ps of slew at SS. Two leaf buffers qualified (the one of
bank 3's ``a3`` clock and one of the bank strip's gated tap), and the final
stage then found the port inputs' budgets counted from a mean clock arrival
44 ps later than before, and setup at -45.3 ps. Why is not understood, so
that part was taken out; the clock slew stays open.

With the setup ECO working on every endpoint within 25 ps instead of 10
(``TOP_VT_MARGIN``, commit after ``057c419``), 171 cells took their faster
version, the flow read +27.0 ps of setup at SS through the final stage, and
sign-off's slack check on that final database found every item met
(``signoff-3/eco_vt_slack_25.txt``)::

    figures: period_ns=0.909 setup_slack_ns=0.019369 hold_slack_ns=0.003083
    fail pending/*: nothing fails under the pending row pau_top:slack: remove the row

Setup +19.4 ps at SS and hold +3.1 ps at FF. That is the slack check alone, on
a database made outside a clean run, so the row stays until one ``make
signoff`` from a clean checkout carries it.
