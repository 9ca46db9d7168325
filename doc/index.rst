Balchik-PAU documents
=====================

=================================  ===========================================
document                           contents
=================================  ===========================================
*Balchik-PAU plan*                 the specification: operation, units,
                                   memories, resets, clocks and modes,
                                   floorplan, power grid, sizes and margins
*Balchik-PAU interface*            ports, handshakes, registers, record
                                   formats and the tile's ports
*Match tile units*                 the tile's units, pipelines and latencies
*Top-level units*                  the top's units, pipelines and latencies
*Balchik-PAU top-level floorplan*  the L outline, tile contexts, macros, pins,
                                   channels and the power grid
*Balchik-PAU constraints*          clocks, port budgets and exceptions of each
                                   level and mode
*Balchik-PAU integration notes*    outline, pins, supply pins, clock latency,
                                   resets, power bumps and IR split, hand-off
                                   views and their read-back, what is thin
*Balchik-PAU release 1.4 change*   the pair counters and the register port's
                                   repair as a change of function on release
                                   1.2's layout: the patches, the change stage
                                   and its sign-off
*Balchik-PAU design review*        failing cases found in the plan, their
                                   fixes and the runs that cover them
*Balchik-PAU top-level test plan*  the testbench and its runs (kept with the
                                   testbench)
=================================  ===========================================
