release-1.1: make signoff from a clean checkout of 54bd7cb
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``54bd7cb`` with an empty build folder, from 16:40 to 20:24 on this machine,
two steps at a time. Against ``signoff-4`` it carries the clock buffers'
supply connection made before they are marked do-not-touch (``9444757``)
and the hold ECO with incremental routing after the setup ECO
(``68f138f``, ``make top-eco-hold``). ``9cafc78`` took the four open rows
out of ``signoff/pending`` for this run, and ``54bd7cb`` changed only the
README. The top's routing ran on 12 threads and the sign-off on 10 jobs.
The step summary is ``release-1.1/steps.txt``, the verdict lists
``release-1.1/pau_tile_signoff.txt``, ``release-1.1/pau_top_signoff.txt``,
``release-1.1/pau_tile_release.txt`` and ``release-1.1/pau_top_release.txt``,
the flat timing table ``release-1.1/flat_timing.txt``, and
``runs/signoff.csv`` holds the figures that both recorded sign-off runs
wrote.

Every step passed, and both levels gave SIGNOFF PASS. ``make`` still ended
with ``Error 1``: the summary script ``flow/scripts/steps.py`` compared each
verdict line with the bare words ``SIGNOFF PASS``, while the tool writes
``SIGNOFF PASS <level>: ...``, so it counted both passing sign-off steps as
failed. No run had passed at both levels before, so the test had never met
a passing line. The next commit tests the line's start and also fails a
missing or failing ``report.json``; ``make check-steps-selftest`` (in
``make test``) shows it passing a run that passed and failing one whose tile
verdict is ``SIGNOFF FAIL`` and one with a step not run. ``steps.txt`` is
the summary written again by the corrected script over this run's step
folder, which then exits 0.

Tile
----

The tile rebuilt to the layout of ``signoff-3`` and ``signoff-4`` (same
figures) and passed its whole sign-off::

    SIGNOFF PASS pau_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Func setup +16.8 ps at SS, hold +5.0 ps at FF, IR drop 0.34% VDD and
0.49% VSS against 0.8%, 13.27 mW at SS (an estimate), 9,494.5 um2 of die.
``signoff run signoff/pau_tile.toml --release -j 4`` on the same build
(``release-1.1/pau_tile_release.txt``), started after the tile's sign-off
step while the top was being built::

    SIGNOFF PASS pau_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

==================  ==========================================================
stage               figures (flow estimates until sign-off)
==================  ==========================================================
place, clock tree   as ``signoff-4``: setup -5.8 ps at SS, hold -0.7 ps at
                    FF after the tree; 56,621 cells, 1,798 clock buffers kept
                    from repair; the clock buffers' supply pins now on their
                    nets (0 ODB-0383 warnings in ``cts.log``)
global route        no overflow; after repair -41.1 ps setup at SS and
                    -7.1 ps hold at FF, as ``signoff-4``
detailed route      20,216 violations after the first pass, then 3,131,
                    2,105, 96, 2, 2 and 0 (39 minutes of routing on 12
                    threads, 28.9 GB peak; 51 minutes for the stage)
ECO                 before it -39.3 ps setup at SS, -25.0 ps hold at FF (TNS
                    -6,215 ps) on extracted parasitics; 1,102 delay cells;
                    every net routed again, 20,298 violations down to 0 in
                    eight passes (42 minutes for the stage, 30.3 GB); after
                    it -27.1 ps setup at SS and -14.1 ps hold at FF
setup ECO           293 cells to a faster threshold voltage in two rounds,
                    setup -27.1 to +25.5 ps at SS, hold unchanged (92 s)
hold ECO            7 endpoints within 5 ps of hold, 8 delay cells, 797 nets
                    routed again: 1,981, 374, 309, 3 and 0 violations (29
                    minutes for the stage, 30.0 GB); setup +25.7 ps at SS,
                    hold +2.8 ps at FF
final               58,691 cells, 9,012.6 um2, 4.8% SLVT, 50.3% utilization
==================  ==========================================================

The detailed routing differed from that of ``signoff-4``, which was built
from another commit (``0359e06``, with ``9444757`` between them). We first
put that down to the router's threads, but the routing stage repeats exactly
from one database (``runs/top-route-repeat.rst``). The ECO's reroute left FF
hold at -14.1 ps here against -12.2 ps there; the hold ECO took the same worst endpoint,
``u_import.g_bank[0].u_bank.rd_fy[0]/SI``, with two cells. Its reroute then
moved the FF margin of the new worst endpoint from the 5 ps it aimed at to
+2.8 ps.

The top passed its whole sign-off (``release-1.1/pau_top_signoff.txt``)::

    SIGNOFF PASS pau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===================================================
check                      figure
=========================  ===================================================
setup, func                +10.7 ps at SS (``drain_ready`` to
                           ``u_drain.drain_valid``), +130.1 ps at TT,
                           +195.2 ps at FF
hold, func                 +15.9 ps at SS, +14.0 ps at TT, +2.8 ps at FF
                           (``g_port[3].u_force.g_queue[3].sum[80]`` to
                           ``u_import.g_bank[3].u_bank.a1_fz[16]/D``)
shift mode                 setup +688.0 ps at SS; hold as func
port registers' clock      38.3 / 29.7 / 25.5 ps from their mean at SS / TT /
                           FF (at most 45.5), none over
register clock slew, TT    42.0 ps at ``u_import.g_bank[3].u_bank.a3_fx[6]``
                           (at most 60), none over
slew and capacitance       no pin over; worst slew 305.5 ps at SS (at most
                           320), capacitance 15.2 fF at FF (at most 23.04)
power grid                 0 supply pins on no net (``signoff-4``: 3,596)
static IR drop (estimate)  1.61% VDD, 1.69% VSS (10.7 mV) against 2.2%, worst
                           at tile 0's corner (70.2, 212.8) um
power at SS (estimate)     96.74 mW with the four tiles
routing, DRC, LVS          0 opens, 0 shorts, 0 router violations; 258 rules
                           of the deck; LVS passes
cells                      58,691 routed (at most 86,000)
=========================  ===================================================

The ``levels`` item read ``build/signoff/pau_tile.release/report.json``, the
tile's ``--release`` run of the same build, which had ended before it (both
tile runs say PASS).

What closed against ``signoff-4``:

* ``pau_top:slack``: hold at FF, -12.2 ps there, +2.8 ps here, by the hold
  ECO after the setup ECO. Setup stays met at every corner.
* ``pau_top:grid``: the clock buffers' 3,596 supply pins are on their nets.
* ``pau_top:ir``: the check ran to its figure, 1.61% VDD and 1.69% VSS,
  the same as ``signoff-3``'s.
* ``flat_timing``: met everywhere (below).

Flat timing
-----------

The run's ``flat-timing`` step (``release-1.1/flat_timing.txt``)::

    mode  corner check      WNS       TNS tile0_in tile0_out tile1_in tile1_out tile2_in tile2_out tile3_in tile3_out
    func  SS     setup     14.7       0.0    157.9    350.0    266.3    264.2    204.9    348.9    173.1    289.4
    func  SS     hold      15.9       0.0     78.4     57.7     84.7     60.6    101.9     82.6     93.5     97.7
    func  FF     setup    195.3       0.0    331.6    569.1    547.2    514.6    514.6    561.6    498.4    502.5
    func  FF     hold       2.8       0.0     26.3     26.4     21.4     12.4     32.7     28.9     29.6     51.0

Both modes meet setup and hold at SS and FF, at every input and output of
the four tiles and on the top's own paths (shift mode in the file). The
worst figure is the top's own FF hold, +2.8 ps, the endpoint above.

Own checks
----------

``check-xprop``, ``check-slvt`` (tile 11.6%, top 4.8%), ``check-tile-shape``
(aspect 1.500, 60.1%), ``check-floorplan-top`` (0 misses) and
``check-scan`` (5 chains, 8,845 flops at most, flushed in 53,120 cycles)
passed, and ``make handoff-views`` built the 18 views with their read-back
checks; the manifest names commit ``54bd7cb`` without local changes.

Release
-------

``signoff run signoff/pau_top.toml --release -j 10`` on this build, after
the recorded run, compared with the figures that run had written
(``release-1.1/pau_top_release.txt``)::

    SIGNOFF PASS pau_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` item found the 23 figures within 2% of those that the
recorded run wrote to ``runs/signoff.csv``. It ran from 20:23 to 21:30 on 10
jobs.

What is thin
------------

FF hold at the top is +2.8 ps, on a path whose capture clock comes late
behind bank 3's gate; the hold ECO's reroute takes a few ps from the margin
that the ECO sets. The tile's FF hold is +5.0 ps, its setup +16.8 ps, and the
top's setup +10.7 ps at SS. The IR and power figures rest on the macros'
typical-only views and the specification's macro powers, and are estimates.
