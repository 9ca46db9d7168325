top-route-2: the top's detailed routing with the trunk at the layer's width
===========================================================================

signoff-2's detailed routing of the top held about 120 violations for 25
passes and was still there when its session ended. The router's tables name
the cause: nearly all that stayed were rect-only markers on M3 to M6.

::

    [INFO DRT-0199]   Number of violations = 120.
    Viol/Layer          M4     M5     M6
    Rect Only           33     81      6

ASAP7 allows only rectangles on M2 to M7 (``LEF58_RECTONLY``). The clock trunk
had a non-default rule of twice the width and twice the spacing, so where a
trunk wire met a via or a buffer pin of default width, the merged shape was an
L, which the router cannot mend by moving the wire. The first pass of
signoff-2 showed 813 such markers, and every later pass fixed the others
first.

The trunk's rule now keeps twice the spacing at the layer's own width
(``flow/top/cts.tcl``). This run routed the database of top-clock-3 (the tree
of signoff-2) with only that rule changed, on eight threads beside other runs:

======  ====================  =====================
pass    signoff-2             top-route-2
======  ====================  =====================
0       20,969 (813 rect)     19,226 (none rect)
1       3,322 (433 rect)      2,940
2       2,367 (384 rect)      2,107
3       422 (261 rect)        95
4       249 (222 rect)        0
38      120 (120 rect)
======  ====================  =====================

Global routing had no overflow (11.2% of the resources used), and repair on
its parasitics left +2.4 ps of setup at SS and +7.6 ps of hold at FF (the
flow's estimate). Detailed routing took 1 h 39 min, of which the first two
passes took 75 min, with a peak of 29 GB. The first two passes took as long in
signoff-2, so the slow start does not come from the rule.

Sign-off before the ECO
-----------------------

The routed database went through the final stage without the ECO, and
``signoff run signoff/pau_top.toml --only
parasitics,corners,slack,clocks,electrical,ir,power`` judged it (4 cores, 58
minutes, from a clone of commit ``d0fcfab`` whose build folder was this run's):

===========================  ==================  ============================
item                         limit               top-route-2, before the ECO
===========================  ==================  ============================
setup, func, SS              >= 0                +5.8 ps
hold, func, FF               >= 0                -7.6 ps, 37 endpoints
port registers, SS / TT /    within 45.5 ps      31.5 / 23.3 / 20.8 ps, none
FF                                               outside
register clock slew          <= 60 ps            49.6 ps
static IR drop               <= 2.2%             1.17% VDD, 1.10% VSS
slew, SS / FF                <= 320 ps           33 pins over (446.9 ps) / 12
                                                 (326.2 ps)
===========================  ==================  ============================

The clock distribution and the new grid pass sign-off on a routed top, so
their pending rows are removed. The hold misses are at the bank stages
(``u_import.g_bank[3].u_bank.a3_fy[27]`` to ``a2_fy[27]``) and the force
intake, and the slew misses on long nets. Both are what the ECO stage is there
for, and the top's sign-off after it is that of the release run.
