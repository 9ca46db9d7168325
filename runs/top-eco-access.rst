top-eco-access: the ECO's routing stop on a pin without an access point
========================================================================

The top's ECO stage (``flow/top/eco.tcl``) edits the routed top, keeps the
wires of every net that it does not change and routes the others. On the
routed top of release 1.2 its first detailed routing stopped in every run,
77 s into the first pass, on a flop that the ECO had not changed, and
``flow/top/eco.sh`` ran the whole stage again with that flop's nets routed
again (``eco_attempt_1.log`` of the release build)::

    #stdCellPinNoAp        = 0
    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0176] GCELLGRID X 0 DO 918 STEP 570 ;
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
    [ERROR DRT-1231] Pin g_port\[1\].u_force.g_queue\[0\].sum\[35\]$_DFF_P_/SE does not have access point

The stopped run cost 5.8 minutes of the stage's 37.

Cause
-----

Nothing around the flop changed. It stays LOCKED at (243.162, 129.060) um in
R0, and within 2 um of it and two rows above and below the ECO's database
has the cells of the routed one, plus one hold cell (``hold21531``) two rows
down and 1.7 um to the right. There is no blockage there. Pin access found
points for every pin, as the line above shows, and the routed top and the
ECO's output store the same preferred point for ``SE``, on M1 at x = 244.377
um. The pin's other points lie on its M2 bar (x = 243.373 to 244.391 um)
every 36 nm from x = 243.405 um.

What differs from a fresh route is the kept wire of the ``SE`` net,
``net12598``. It comes along M2 from a via at x = 243.189 um, has a vertex
at x = 243.390 um, 17 nm inside the pin, and ends on the access point at
243.405 um. That vertex lies exactly on an edge of the first pass's boxes,
which are seven gcells of 570 nm from the grid's origin (243.390 um is 61
boxes of 3.990 um). The router splits a wire between two boxes at such an
edge. The box to the left of the edge holds the vertex on the pin and none
of the pin's access points, and the router stops there.

Small copies of the database confirmed this. Each kept the cells inside a
window of 24 x 24 um around the flop (x = 231 to 255 um, y = 117 to 141 um),
with every other cell, the ports and the nets left with one pin removed, and
global routing for the nets without wires. Each ran the first pass of
detailed routing on 4 threads in about two minutes. The violations that they
report come from the wires cut at the window's edge and were not read.

===================================  ==============================  ==================
database                             change                          first pass
===================================  ==============================  ==================
ECO's, before detailed routing       none                            DRT-1231 on the
                                                                     same pin, 37 s
routed top, no ECO edit              none                            DRT-1231 on the
                                                                     same pin
routed top                           ``net12598`` without its wire   completes
routed top                           gcell grid moved 285 nm in x    completes
routed top, second window           none                            completes
ECO's, with the fix below            ``net12598`` and ``_01344_``    completes
                                     routed again
===================================  ==============================  ==================

The stop needs no ECO edit. It follows from a vertex that the router left in
the routing stage and from where the router puts its boxes, so its cause
lies in the router. The fifth row, a window of the same size around
``u_step.quiet_count[0]``, shows the other side of the same pattern:
``_01344_`` has a vertex at x = 39.900 um on an edge inside the ``SI`` pin
of ``u_step.quiet_count[0]$_SDFFE_PP0P_``, with its access point at 39.897
um to the left of the edge and the wire coming from the right, and the
router passes it.

Fix
---

Before it destroys any wire, ``eco.tcl`` now reads every kept signal wire
and looks for a segment end on an edge of the first pass's boxes, across the
segment, that lies inside a pin of the same net. Each such net is routed
again with the changed ones. The check cannot read access points and takes
both sides of the pattern. On this database it takes 6 s and finds two
nets::

    eco: _01344_ routed again, for its vertex on a router box edge at u_step.quiet_count\[0\]$_SDFFE_PP0P_/SI M2 (39900, 101637)
    eco: net12598 routed again, for its vertex on a router box edge at g_port\[1\].u_force.g_queue\[0\].sum\[35\]$_DFF_P_/SE M2 (243390, 129105)
    eco: 2 nets with a vertex on a router box edge inside a pin

The routed top has the same shape on the edges of boxes shifted by two and
by five gcells, where the routing stage's later passes split wires (eight
nets each, among them ``net12527`` at x = 278.160 um, whose wire also comes
from the left to an access point across the edge). None of them stopped the
release run's second attempt, and the check takes the first pass's edges
only. The rerun in ``eco.sh`` stays for a stop that the check does not
foresee, as the cause lies in the router.

Full run
--------

The ECO stage ran once through ``eco.sh`` on a copy of release 1.2's routed
top and extracted parasitics, with the fix (``8436602``) and 4 threads. The
release pinned 12 threads. The routing figures can differ a little with the
count, and the times are not comparable. Its routing ran once and ended
clean:

===========================  ==========================  ==========================
                             release 1.2, 12 threads     this run, 4 threads
===========================  ==========================  ==========================
runs of the stage            2 (first stopped at         1
                             DRT-1231 after 5.8 min)
nets routed again            547, then 551               549
violations after each pass   1,016, 325, 311, 4, 0       1,013, 325, 311, 5, 0
detailed routing             26.2 min                    64.0 min
whole stage                  5.8 + 31.5 min              73.1 min
peak memory                  30.3 GB                     27.5 GB
setup at SS after the ECO    -32.0 ps (TNS -136.4 ps)    -32.0 ps (TNS -136.4 ps)
hold at FF / SS              +9.0 / +12.4 ps             +9.2 / +12.4 ps
===========================  ==========================  ==========================

At the flow's 12 threads the stage should take about the 31.5 minutes of the
release's second run, against 37.3 minutes for both. That was not measured.
The setup at SS is the ECO's own input miss, which the setup ECO after it
repairs (+25.6 ps in release 1.2).

What was not checked
--------------------

The router's source was not read. The box size of seven gcells and the edges
at the grid's origin are taken from the stop's position and from the crop
with the moved grid. The check covers the first pass, which builds every
box, and not the later ones. Only this database was searched, and the stages
after the ECO (setup ECO, final, sign-off) were not run again.