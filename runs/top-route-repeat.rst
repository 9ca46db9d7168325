top-route-repeat: the top's routing stage run twice on one database
===================================================================

The README and the record of ``release-1.1`` said that the top's detailed
routing on 12 threads did not repeat from run to run. The evidence was the
pair ``signoff-4`` (``0359e06``) and ``release-1.1`` (``54bd7cb``), two
commits with ``9444757`` between them, so it showed nothing about repetition.

We ran the routing stage again on release 1.1's own clock-tree database
(``build/pau_top/cts.odb`` of ``release-1.1``), in a build folder of its own,
with the scripts of ``606ecdc`` (the routing scripts of ``54bd7cb``) and the
pinned 12 threads, while other jobs shared the machine. It took 54 minutes
against 51 in the release run.

===============================  ========================================
                                 violations after each pass of detailed
                                 routing
===============================  ========================================
release-1.1                      20,216, 3,131, 2,105, 96, 2, 2, 0
this run                         20,216, 3,131, 2,105, 96, 2, 2, 0
===============================  ========================================

The routed database came out byte for byte the same (``route.odb``, 115,300,220
bytes, sha256 ``caec310db8e6a56d...`` for both), as did the stage's metrics
and its log apart from the times and memory lines. The routing stage repeats
exactly from the same database and thread count. A clean run on another
machine of the same kind also repeated release 1.1's violations and slacks.
The README and ``runs/release-1.1.rst`` are corrected, and no margin is kept
for a spread between runs.
