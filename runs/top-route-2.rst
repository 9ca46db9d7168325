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

The run stopped at the routed database; its timing after extraction is read
at the ECO stage, which this run did not reach.
