release-1.2-first: the first make signoff for release 1.2, and the ECO it needed
==============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``6ef8eae`` with an empty build folder, from 07:33 to 09:12 on this machine.
It carried every change made after release 1.1 (``runs/top-flow-1.rst``,
``runs/top-correlate-1.rst``) and was meant to be release 1.2. It stopped in
the top's ECO, 77 s into its detailed routing, and the steps after it failed
for want of a final database. We then mended the ECO in three commits and ran
the ECO stage and everything after it again on the same build folder
(``release-1.2-first-eco`` below). That is not a clean run: release 1.2 is
still to be made, from a clean checkout of the commit that carries these
fixes (``signoff/pending``, release-1.2).

Tile
----

The tile repeated release 1.1 to the figure: func setup +16.8 ps at SS, hold
+5.0 ps at FF (4.951 ps), 13.268 mW, 9,494.5 um2, and the 20 figures that
``--record`` wrote to ``runs/signoff.csv`` equal to release 1.1's, so the
file did not change::

    SIGNOFF PASS pau_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/pau_tile.toml --release -j 4 --out
build/signoff/pau_tile.release`` on the same build::

    SIGNOFF PASS pau_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, up to the ECO
------------------

==================  ==========================================================
stage               figures (flow estimates until extraction)
==================  ==========================================================
synthesis to scan   45,049 cells after synthesis; 3.7 minutes
placement           6.1 minutes
clock tree          tap groups 618 to 636 ps at SS (target 623.6 ps); after
                    repair setup -1.9 ps at SS, hold +9.2 ps at FF; 56,896
                    cells, 1,786 clock buffers; 10.7 minutes
global route        no overflow; before repair setup +0.8 ps, hold -5.4 ps
                    at FF; 17 slew violations repaired with the 20% margin
                    (16 buffers); hold repair left 45 ps of setup and added
                    1 buffer; after repair setup +15.8 ps at SS, hold
                    +6.2 ps at FF
detailed route      19,261 violations after the first pass, then 2,967,
                    2,070, 69, 5, 5, seven passes at 1, and 0 (14 passes;
                    47 minutes for the stage, 30.8 GB)
extracted           setup -32.0 ps at SS (TNS -220.5 ps), hold -15.1 ps at
                    FF (TNS -137.9 ps), 375 endpoints within 10 ps of hold
==================  ==========================================================

The global-route figures equal those of the check made at the end of
``top-flow-1`` (``gr2``), on the same clock-tree database.

The ECO's hold repair inserted its cells (245 new or resized, 487 nets with
changed connections), and detailed routing of those nets stopped::

    [ERROR DRT-1231] Pin g_port\[1\].u_force.g_queue\[0\].sum\[35\]$_DFF_P_/SE does not have access point

The flop was not changed, and its ``SE`` net was not among the nets routed
again; a hold cell had been placed beside it. ``top-build`` failed, and with
it ``top-signoff``, ``check-scan`` and ``handoff``; ``flat-timing`` was
stopped by hand, since it had no final database to read. ``check-xprop``,
``check-slvt``, ``check-tile-shape`` and ``check-floorplan-top`` passed.

What the extracted timing showed
--------------------------------

Three kinds of miss waited behind the router's stop, read on the routed
database with extracted parasitics (``eco_before.rpt``, sign-off's own
electrical check for the slew).

* Setup at SS, -32.0 ps, from ``u_import.g_bank[3].grant[0]`` into
  ``u_import.g_bank[3].pick_entry[0]``: combinational cells only, launched
  74 ps after capture; the global-route estimate had read +15.8 ps for the
  design. The ECO repairs hold only; the setup ECO by threshold voltage after
  it is meant for these.
* Setup at SS, -18.9 ps and -15.9 ps, from ``pair1_ready`` into
  ``g_port[1].u_pair.tail[1]`` and ``pair_data[21]``: through two
  ``HB4xp67`` delay cells of 130 and 114 ps that the clock-tree stage's hold
  repair had put there on its placement estimate. On extracted parasitics
  those paths had 75 and 107 ps of hold left at FF. No threshold-voltage swap
  can pay that back.
* Slew: four pins over 320 ps at SS, worst ``place11155/A`` at 415.5 ps, on
  a net between two placement buffers behind ``g_tile[0].u_acc_pipe.d[27]``.
  The routing stage's slew repair with a 20% margin had not seen them on its
  estimate. ``top-flow-1`` had the same pin at 416 ps, without the margin.

Fixes
-----

* ``5a2a045``, ``aabfba9``: the ECO takes out every delay cell on the worst
  path to an endpoint within ``TOP_SETUP_MARGIN`` (10 ps) of setup at SS,
  and puts it back where a hold path through its loads then comes within
  ``TOP_ECO_HOLD_MARGIN`` (10 ps) at either corner. ``flow/top/eco.sh`` runs
  the ECO again while its routing stops on a pin without an access point,
  with the nets of that pin's cell routed again too (the trap that the
  sign-off command's notes give for such ECOs). ``aabfba9`` mends the first
  version, which named the loads with the database's escaped brackets and
  stopped (STA-0511).
* ``7c47cbd``: the ECO repairs slew and capacitance on extracted parasitics,
  with 10% of each limit free (``TOP_ECO_SLEW_MARGIN``), before its hold
  work. On this database that is 13 buffers on 13 nets, and no pin over
  after repair on the estimate of the new nets.

release-1.2-first-eco
---------------------

With ``7c47cbd`` pulled into that checkout, ``make top-final top-views
top-macro-libs`` found only the ECO stage's stamp changed, and ran the ECO,
the setup ECO, the final stage, the GDS and the views again on the routed
top of the first run. ``cf20df6`` then took the rows for the top's setup and
slew out of ``signoff/pending``, and the sign-off, the flat timing and the
own checks ran on that build. The stages before the ECO are those of a clean
run of ``cf20df6``, as their inputs did not change, but this is no clean run.

==================  ==========================================================
stage               figures
==================  ==========================================================
ECO, slew           13 slew violations on extracted parasitics (10% margin),
                    13 buffers on 13 nets
ECO, delay cells    16 delay cells on paths within 10 ps of setup at SS; 12
                    taken out, 4 kept for hold (put back in place)
ECO, hold           253 hold buffers (repair to 10 ps on extracted
                    parasitics, 10 ps of setup kept); no endpoint left for
                    the delay-cell pass
ECO, routing        270 cells new or resized, 547 nets with changed
                    connections; the first run stopped on the same pin
                    (DRT-1231, after 6.4 minutes), the second routed 551 nets
                    with that cell's: 1,016, 325, 311, 4 and 0 violations
                    (32 minutes, 30.2 GB)
ECO, after          setup -32.0 ps at SS (TNS -136.4 ps, was -220.5 ps), hold
                    +9.0 ps at FF, +12.4 ps at SS
setup ECO           206 cells faster in two rounds, none undone for hold:
                    setup +25.6 ps at SS, hold +8.8 ps at FF (flow figures)
final               57,495 cells, 8,887.2 um2, 4.9% SLVT, 50.2% utilization
==================  ==========================================================

``signoff run signoff/pau_top.toml -j 10`` on this build
(``release-1.2-first/pau_top_signoff.txt``)::

    SIGNOFF FAIL pau_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check passed but ``record``, which found 12 of the top's figures
missing from ``runs/signoff.csv``: the first run's ``top-signoff`` step,
with ``--record`` and no final database, had written the file without them
in that checkout. The figures: setup +25.9 ps at SS, hold +8.8 ps at FF,
96.55 mW with the four tiles (an estimate), 8,887.2 um2 of cells, and no
slew or capacitance over its limit (``electrical``, 13 of 13). Against
release 1.1 (+10.7 ps, +2.8 ps) both margins grew, and both meet the 5 ps of
hold and 10 ps of setup that the final database should keep.

``make flat-timing`` on this build (``release-1.2-first/flat_timing.txt``)
met every figure in both modes at SS and FF: worst setup +16.8 ps at SS and
worst hold +5.0 ps at FF, both on paths inside the tiles and equal to the
tile's own figures; every tile input and output keeps at least 133.4 ps of
setup at SS and 16.8 ps of hold at FF.
``check-scan`` (5 chains, 8,845 flops at most, 53,120 cycles),
``check-slvt`` (top 4.9%), ``check-floorplan-top`` (0 misses) and ``make
handoff-views`` (24 views with their read-back; the manifest names
``cf20df6`` with changes to ``runs/signoff.csv``) passed. The layout picture
is ``release-1.2-first/pau_top.png``.

Stage times on this machine, the top from placement to GDS (s), against
release 1.1::

                    release-1.1   release-1.2-first (-eco)
  place                  299          364
  clock tree             483          641
  route                3,048        2,832
  ECO extraction           -           35
  ECO                  2,540          381 (stopped, DRT-1231) + 1,926
  setup ECO               92           99
  hold ECO             1,710            -
  final, GDS             171          181
  total                8,343        6,459

The top builds in 31 minutes less, with one ECO of 270 cells and 551 nets
routed again, where release 1.1 needed 1,102 delay cells with a full route
and a second hold ECO of 8 cells and 797 nets. The ECO's first run, which
stops on the pin without access, costs 6.4 minutes; it recurs on this
database with each version of the ECO.

Also seen
---------

* Two clean runs of the same flow on one machine (this one and a run of
  ``aabfba9`` that was stopped during its detailed routing) gave equal
  tile databases and an equal placed top, but clock-tree databases that
  differ in 30 bytes, an order of a few object ids; the global-route
  figures were equal to 0.1 ps. ``runs/top-route-repeat.rst`` showed the
  routing stage repeats from one database; the clock-tree stage's database
  is equal in what it times, not byte for byte.
* A routing stage beside a second top's detailed routing ran this machine
  out of memory (47 GB; two routes of 28 to 31 GB each), and the kernel
  stopped the other one. One top route at a time.
* In the placement of this run the ``clk_core`` scan chains end at top flops
  127 to 287 um from the west edge; ``doc/constraints.rst`` is corrected.
