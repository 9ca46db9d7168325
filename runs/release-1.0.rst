release-1.0: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``e2b0aa5`` with an empty build folder, from 21:26 on this machine,
two steps at a time. It carries the trunk rule at the layer's own width
(``top-route-2``), the ``upper_face`` test and everything of ``signoff-2``.
At 00:18, while the top was in its ECO, the clone was fast-forwarded to
``ec61a06``, which changes only ``signoff/pending`` and two run records: no
flow input, constraint, RTL or test. The top's sign-off therefore read the
pending list of ``ec61a06``, and the run is what a clean run of ``ec61a06``
gives. The step summary is ``release-1.0/steps.txt`` and the verdict lists are
``release-1.0/pau_tile_signoff.txt`` and ``release-1.0/pau_top_signoff.txt``.
``runs/signoff.csv`` holds the figures that both sign-off runs recorded.

Tile
----

The tile rebuilt to the layout of ``signoff-1`` and ``signoff-2`` (setup
+16.8 ps at SS, hold +5.0 ps at FF, 25,957 cells, 4,384.4 um2, 9,494.5 um2
of die) and passed its whole sign-off::

    SIGNOFF PASS pau_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run, since the run writes the
figures that it would otherwise compare.

Top
---

==================  ==========================================================
stage               figures (flow estimates until sign-off)
==================  ==========================================================
place, clock tree   as ``top-clock-3``, with the trunk at the layer's width
global route        no overflow; after repair -8.7 ps setup at SS and -5.2 ps
                    hold at FF
detailed route      19,698 violations after the first pass, 0 after the fifth
                    (the routing stage took 93 minutes on eight
                    threads, 28.8 GB at the peak)
ECO                 127 slew misses on extracted parasitics: 59 buffers, 50
                    cells resized; 26 delay cells for hold; every net routed
                    again, 0 violations (77 minutes, 30.3 GB)
final               -16.8 ps setup at SS, -15.4 ps hold at SS and -10.6 ps at
                    FF (the flow's own report, all corners in one session);
                    57,716 cells, 8,921.6 um2, 4.9% SLVT
==================  ==========================================================

The top's sign-off had run 70 minutes when the session's landing time came
(02:30) and was stopped with the run. By then 18 checks had passed, among
them lvs, routing, equiv, gatesim, crossings, grid, parasitics, corners and
power, and two were open::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 8 pins over; worst _51630_/Y 0.3724 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed
            fail hold/func/SS: -0.015352 ns, u_import.g_bank[0].u_bank.a1_take_stored to rd_fx[6]; 2 of 25717 endpoints miss
            fail hold/func/FF: -0.010552 ns, same path; 29 of 25717 endpoints miss

Setup is met at every corner. ``ir``, ``drc``, ``clocks``, ``sdc``,
``constrained``, ``exceptions`` and ``macros`` had not finished, so the top
has no verdict from this run and wrote no figures to ``runs/signoff.csv``
(the tile's rows there are this run's). On the same flow before the ECO
(``top-route-2``), ``clocks`` and ``ir`` passed.

The hold misses are new after the ECO, whose reroute moved the bank 0 paths
by about 12 ps (before it: -3.7 ps at SS, -5.2 ps at FF). The ECO sizes its
delay cells on the timing before the reroute and does not measure again after
it. The slew misses are the inverters that drive tile 3's broadcast pins from
``u_bcast.g_tile[3]``, which stands by the bank strip, over about 450 um of
wire: ``repair_design`` sized them up but did not split the wire.

The rest of the top's sign-off
------------------------------

After the landing, the checks that had not finished ran again on the same
databases, from the same clone (``signoff run signoff/pau_top.toml --only
power,ir,drc,clocks,sdc,constrained,exceptions,macros -j 4``, 02:36 to
04:02 of the next session). All eight passed
(``release-1.0/pau_top_signoff_rest.txt``)::

    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed

The port registers lie within 30.7 ps of their mean at SS, 21.9 ps at TT and
20.1 ps at FF (at most 45.5 ps), the worst register clock slew at TT is
49.3 ps (at most 60), the static IR drop is 1.61% on VDD and 1.69% on VSS
(at most 2.2%, estimates), the top's power at SS is 96.7 mW with its four
tiles (estimate), and the DRC deck found no marker outside the rules that
the kit's own blocks break, on 276 of the die's 1,378 windows. Of the top's
checks only ``slack`` and ``electrical`` failed in release-1.0; both were on
its pending list, so its verdict on the whole would have been SIGNOFF OPEN.

Flat timing
-----------

``make flat-timing`` ran on this run's databases beside its sign-off (with
``BUILD`` pointing at links to them; the run's own step had not started)::

    mode  corner check      WNS       TNS  ... tile3_in tile3_out
    func  SS     setup    -47.7     -47.7  ...    -47.7    279.5
    func  SS     hold     -15.4     -16.6  ...     82.9    109.7
    func  FF     hold     -10.6     -70.8  ...     24.7     42.1

The setup miss is tile 3's broadcast input: 288 ps of wire with 873 ps of
slew at the pin, ahead of the tile's own 367 ps hold delay cell. The hold
misses are the top's own bank paths above. Every tile input and output meets
hold by 13.8 ps or more, and the shift mode meets setup. The whole table is
``release-1.0/flat_timing.txt``.

Next
----

Place ``u_bcast.g_tile[N]`` by its tile's broadcast pins, as the port
registers are placed, so that the long wire falls in the path before it; and
let the ECO measure hold again after its reroute and repeat its delay cells
where the reroute took the margin.
