change-2: the change stage with its two fixes
=============================================

The change stage again on release 1.2's own build as the start (not a clean
run), with the flow of commit ``67934d8``, so with the new registers named as the
start's and spread over the start's registers and clock leaves
(``runs/change-1.rst``, Sign-off). ``make top-final`` ran the change, the ECO,
the threshold-voltage ECO and the final stage on 12 routing threads.

The change stage ran once, in 1,872 s (peak 31.8 GB). It added the same 1,042
cells and removed the same 191, moved no start cell, put the 68 count
registers on 19 clock leaves (four at most on one, each at most 50.1 um from
the start register whose chain position it takes), and routed 1,508 nets
again, 35 of them for the router's box edges::

    [INFO DRT-0199]   Number of violations = 3317.
    [INFO DRT-0199]   Number of violations = 561.
    [INFO DRT-0199]   Number of violations = 471.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 0.

On extracted parasitics, now with every new register's pins annotated, the
routed change kept +25.3 ps of setup at SS and +5.8 ps of hold at FF. The
worst setup paths are the start's own (``u_step.pos_ready``, +25.3 ps), and
no count or read path is among the ten worst, which are all above +30 ps.
In change-1 the count path read +20.6 ps because its capture clock pin had no
wire. The ECO found one slew miss within its 10% margin and 20 endpoints
within 10 ps of hold, and added 1 buffer and 19 hold cells on 40 nets.

The ECO routed its 41 nets with no violation in 1,978 s, and the
threshold-voltage ECO found no path to speed up. The final top has 58,366
cells, and the flow's own timing on its extraction, now with no STA-1648
warning, reads:

=========================  ==========  ==========  ============  ===========
stage                      setup SS    hold FF     cells added   time
=========================  ==========  ==========  ============  ===========
change, extracted          +25.3 ps    +5.8 ps     1,042         1,872 s
ECO                        +25.3 ps    +9.8 ps     20            1,978 s
threshold-voltage ECO      +25.3 ps    +9.8 ps     (0 faster)    90 s
final                      +25.3 ps    +9.8 ps                   164 s
=========================  ==========  ==========  ============  ===========

From the new netlist to GDS the run took 70 minutes (with the 32 s
extraction and 28 s GDS). ``signoff run signoff/pau_top.toml --only
electrical,slack,clocks -j 10`` on this top passed every slew, capacitance,
setup and hold item at every mode and corner, and failed only on the pending
rows for change-1's misses, which were then removed::

    FAIL  electrical   13 of 14 items passed, 939 s
            fail pending/*: nothing fails under the pending row pau_top:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 940 s
            fail pending/*: nothing fails under the pending row pau_top:slack: remove the row

``clocks`` had not ended when that landing was due. It was run again alone
on the same top, ``signoff run signoff/pau_top.toml --only clocks -j 4``
(2,236 s), and passed all 16 items::

    PASS  clocks       16 of 16 items passed, 2236 s

The register clock slew at TT is now 51.31 ps at
``g_port[2].u_count.count[2]`` (at most 60; release 1.2 49.3 ps), so a count
register is the slowest clock pin, and none of 12,040 pins is over. The port
registers lie within 29.8 / 21.9 / 21.9 ps of their mean at SS / TT / FF (at
most 45.5), as in release 1.2. Change-1's ``clocks`` row left
``signoff/pending`` on this. No whole sign-off of this top has been run: the
release run is to give it.
