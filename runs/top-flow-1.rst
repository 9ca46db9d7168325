top-flow-1: the top with fitted estimates and a hold ECO that routes only what it changes
=========================================================================================

We ran the top from placement on with the estimates of ``top-correlate-1``
(``b18dae5``, ``1ab89eb``), in a build folder of its own that held release
1.1's tile and the top's synthesis, floorplan, grid and scan as release 1.1
built them. Placement ran again, since its inputs changed. The routing stage
ran without the slew margins that the flow now asks of it, and the ECO was
developed on this run's routed database, so the run judges the estimates
first and the ECO second.

Clock tree and global route
---------------------------

==========================  =====================  =====================
figure                      release-1.1            top-flow-1
==========================  =====================  =====================
tap groups' arrival at SS   675 to 692 ps          623 to 634 ps
(the tree's estimate)
after the tree, repaired    setup -5.8 ps,         setup -1.9 ps,
                            hold -0.7 ps at FF     hold +9.2 ps at FF
global route, before        setup -65.3 ps         setup +0.8 ps
repair                      (TNS -1,064 ps),       (TNS 0),
                            hold -25.0 ps at FF    hold -5.4 ps at FF
                            (TNS -1,269 ps)        (TNS -16.7 ps)
hold repair at global       1,123 endpoints        344 endpoints,
route                                              113 hold buffers
global route, after         setup -41.1 ps,        setup +6.0 ps,
repair                      hold -7.1 ps at FF     hold +4.7 ps at FF
detailed route passes       20,216 to 0 in 7       19,182, 2,638, 1,830,
                                                   68, 10, 9, 9, 1 (six
                                                   times) and 0
detailed route time         51 min                 52 min
extracted, after routing    setup -39.3 ps         setup -41.7 ps
                            (TNS -414 ps), hold    (TNS -236 ps), hold
                            -25.0 ps at FF (TNS    -18.6 ps at FF (TNS
                            -6,215 ps)             -132.5 ps)
==========================  =====================  =====================

The tree built on the fitted estimate came out 55 ps shorter by its own
estimate and close to what extraction later found, and the routing stage
started detailed routing with setup and hold met on its estimate. After
extraction the hold misses shrank from a total of 6,215 ps to 132.5 ps. The
worst setup path is the one the correlation predicted the estimate to miss:
``pos_valid`` into ``u_step.phase[0]``, through a 167 ps hold cell that the
routing stage put on the port's path, captured 86 ps before the mean clock.

The hold ECO
------------

On extracted parasitics hold repair found 390 endpoints within its 10 ps
margin and inserted 116 hold buffers (release 1.1's ECO: 1,102 delay cells),
and no endpoint was left for the delay-cell pass. Routing only what changed
took these tries.

=====  ============================================  ==========================
try    nets routed again                             router
=====  ============================================  ==========================
1      slew repair and hold cells, the nets of       ``Error: checkConnectivity
       every cell within 3 um: 323 cells, 24,941     break, net
       nets                                          force3_data[94]``, crash
                                                     (exit 139) after track
                                                     assignment
2      hold cells only, 3 um: 258 cells, 21,734      first pass at 748,643
       nets                                          violations by 70%,
                                                     stopped
3      the 513 nets whose connections changed        the same
                                                     ``checkConnectivity
                                                     break``, crash
4      those and every port net, 1,513 nets          first pass at 1,776,117
                                                     violations by 90%,
                                                     stopped
=====  ============================================  ==========================

``force3_data[94]`` runs from its port to a hold cell of the routing stage,
and no try had changed it. The router met every wire as broken because the
ECO had extracted the database in the same session before editing it:
extraction drops the router's patches from the wires in memory, as an earlier
run had found when it wrote the database after extraction. The hold ECO of
release 1.1, which read its parasitics from a file, routed cleanly. The ECO
now reads them from an extraction run of its own (``flow/common/extract.tcl``).

With that, the 513 changed nets alone routed clean: 708, 310, 308, 3 and 0
violations, in a stage of 30 minutes (30.4 GB). Its incremental routing took
about 5 ps of the hold margin, and the setup ECO then ran out of cells to
swap on the worst path.

==========================  =====================  =====================
after                       release-1.1            top-flow-1
==========================  =====================  =====================
ECO                         1,102 delay cells and  258 hold cells, 513
                            54 slew buffers, every nets routed again;
                            net routed again;      setup -42.0 ps at SS,
                            setup -27.1 ps at SS,  hold +5.3 ps at FF
                            hold -14.1 ps at FF
setup ECO (no routing)      293 cells faster;      220 cells faster;
                            setup +25.5 ps         setup -12.6 ps
hold ECO                    8 cells, 797 nets      none
                            routed again; hold
                            +2.8 ps at FF
final, flow's figures       setup +25.7 ps at SS,  setup -12.6 ps at SS,
                            hold +2.8 ps at FF     hold +5.3 ps at FF,
                                                   +12.4 ps at SS
cells, area                 58,691, 9,012.6 um2    57,491, 8,886.0 um2
==========================  =====================  =====================

Stage times on this machine, the top from placement to GDS (s)::

                    release-1.1   top-flow-1
  place                  299          352
  clock tree             483          654
  route                3,048        3,105
  ECO extraction           -           30
  ECO                  2,540        1,772
  setup ECO               92          100
  hold ECO             1,710            -
  final, GDS             171          174
  total                8,343        6,187

The top's build is 36 minutes shorter, the length of the removed route less
the clock tree's three extra minutes of estimates written out and read back.

Setup
-----

The one endpoint left is ``u_step.phase[0]``, -12.6 ps at SS in the flow: the
path from ``pos_valid`` (455 ps after the mean clock) through the routing
stage's 167 ps hold cell to a register clocked 86 ps before the mean. The
routing stage read +6.0 ps there and repaired hold onto the path; its
estimate was 48 ps optimistic on the capture clock. The setup ECO swapped
everything on the path it may swap. The routing stage's hold repair needs to
keep setup on such port paths, or the ECO a setup pass of its own before its
routing; neither is in this run.

Sign-off's timing items
-----------------------

On this run's final database, ``signoff run signoff/pau_top.toml --only
parasitics,corners,slack,clocks,electrical`` (excerpt in
``top-flow-1/signoff_timing.txt``) gave::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 11 pins over; worst place11155/A 0.4162 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.010038 ns (at least 0), pos_valid to u_step.phase[0]$_SDFF_PP0_/D; 1 of 25760 endpoints miss
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.909 setup_slack_ns=-0.010038 hold_slack_ns=0.005274

Hold is met at every corner, +5.3 ps at FF, and the clock items (port
registers against the mean, clock slew) pass. The slew misses come from
dropping the ECO's slew repair without the routing stage's margins that
replace it, which this run predates; release 1.1's ECO had found 54 such
misses and repaired them. Nothing else of sign-off was run on this database.

``make flat-timing`` on the same databases (``top-flow-1/flat_timing.txt``)
met setup and hold in both modes at SS and FF for all four tiles: worst
setup +2.1 ps at SS and worst hold +5.0 ps at FF. Its worst setup is 12 ps
better than sign-off's on the same database; we did not trace the cause.

The routing stage's new settings, judged at global route
--------------------------------------------------------

The routing stage as it now stands (slew and capacitance margins of 20%,
hold repair leaving 45 ps of setup on the estimate) ran once more on this
run's clock-tree database, in a folder of its own, and was judged at global
route; its detailed routing was stopped before it ended. Slew repair found 17
misses against the margin (16 buffers, 6 cells resized). Hold repair inserted
1 buffer instead of 113, and the estimate after repair read +15.8 ps of setup
at SS and +6.2 ps of hold at FF (before: +6.0 ps and +4.7 ps). The hold cells
that extraction still asks for are left to the ECO, which now keeps 10 ps of
setup on extracted parasitics as it places them.

