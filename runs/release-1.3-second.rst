release-1.3-second: the start as release 1.2, the tile signed off, the top built by hand
========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``252f147`` with an empty build folder, from 01:28 to 04:14, two steps at a
time. It is not the release run: its top build stopped, and the top was then
built by hand in the same folder after a fix. The step summary is
``release-1.3-second/steps.txt`` and the tile's verdict lists
``release-1.3-second/pau_tile_signoff.txt`` and
``release-1.3-second/pau_tile_release.txt`` (paths cut to the checkout's).

The start
---------

``make start`` built release 1.2 from ``3b9f833``, the tile and then the top
each by a make of its own (``runs/release-1.3-first.rst``). The top's routing
ran the 14 passes of release 1.2 to the violation (19,261, 2,967, 2,070, 69,
5, 5, seven at 1, 0), and its ECO stopped once on DRT-1231 and ran again, as
in release 1.2. ``make start-check`` then passed::

    pau_top/final.def: OK
    pau_top/final.v: OK
    start-check PASS: the start is release 1.2 byte for byte

so the start is release 1.2's layout: the tile's DEF, netlist and views, the
top's copies of the tile views and the top's final DEF and netlist all have
release 1.2's checksums. The start took from 01:28 to 03:50: the tile 25
minutes, the top's placement 323 s, clock tree 653 s, routing 3,098 s, ECO
410 s to the stop and 2,215 s again, against 267, 626, 2,702, 348 and 1,890
s in release 1.2: the same results, in up to 15% more time (a CI run
shared the machine during the tile's build only).

The tile
--------

The tile of release 1.3 is the start's (``make start-tile``). Its recorded
sign-off passed with ``frozen`` judged against the start's final DEF::

    PASS  frozen       6 of 6 items passed, 106 s
    SIGNOFF PASS pau_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in netlist, clock tree, placement, pins, pin
order and outline. The figures that ``--record`` wrote equal release 1.2's
(setup +16.8 ps at SS, hold +4.951 ps at FF, 13.227 mW, 9,494.5 um2).
``signoff run signoff/pau_tile.toml --release -j 4 --out
build/signoff/pau_tile.release`` on the same build, with the flow of
``cf17e76``, which changes nothing the tile reads::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pau_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two misses of the flow
----------------------

* The top build stopped at once: the change stage's patch reads the top's
  copy of the tile LEF, and in a clean build it ran before that copy was
  made (``FileNotFoundError: .../pau_top/views/pau_tile.lef``). Release
  1.2's build and the change runs had the copy already. Fixed in
  ``4625413``: the patch waits for the top's copies of the tile views.
* ``check-floorplan-top`` stopped on an empty path: its prerequisite named
  the start's build before the variable was set. Fixed in ``cf17e76``; on
  this build it then passed (0 misses).

``check-slvt``, ``check-scan``, ``handoff`` and ``flat-timing`` failed in
the summary only because the top was not built, and the top's sign-off
failed for the same reason.

The top, built by hand
----------------------

With ``4625413`` pulled into the clone, ``make -j1 top-final top-views
top-macro-libs`` (the top build step's own command) ran in the same build
folder from 03:53, on the start above. The change stage ran once in 2,669 s
(peak 32.0 GB, beside the tile's ``--release`` run) and printed, line for
line, what it printed in ``change-2`` on release 1.2's own build::

    change: 68103 start cells
    change: 210 start nets tapped
    change: 1030 cells added, 17 register inputs moved
    change: 191 dead cells removed
    change: legalizing moved a new cell by 15.7 um at most
    change: 19 clock leaves take the new registers
    change: 68 registers on clock leaves and scan chains
    change: 1042 cells added after repair
    change: 35 nets with a vertex on a router box edge inside a pin
    change: 1508 nets routed again
    change: 0 router violations

with the router's passes at 3,317, 561, 471, 44 and 0 violations, and the
same patch (``change_patch.tcl`` equal byte for byte; the new netlist
differs from ``change-2``'s only in its source paths).

The ECO that follows printed the same lines as in ``change-2`` (20 cells new
or resized, 40 nets with changed connections and one for a box edge, 41
routed again; 0 delay cells, 0 endpoints within 10 ps of hold after repair),
and its routing ran 305, 222, 214 and 0 violations, as there. The
threshold-voltage ECO (126 s) and the final stage (181 s, GDS 34 s) followed,
and the final top's DEF and netlist are byte for byte ``change-2``'s::

    492dcceaccec2bba831eb2e203e65290  build/pau_top/final.def   (change-2: the same)
    268a72eaf097d30fd89aac9d4cf4a456  build/pau_top/final.v     (change-2: the same)

So ``change-2``'s figures are this top's: 58,366 cells, +25.3 ps of setup at
SS and +9.8 ps of hold at FF in the flow's timing, and sign-off's
``electrical``, ``slack`` and ``clocks`` passed on it, each run alone
(``runs/change-2.rst``). From the new netlist to GDS this build took 2,669 +
45 + 2,354 + 126 + 181 + 34 s, 90 minutes, beside the tile's ``--release``
run and a CI run, against 70 minutes for ``change-2``. The top's whole
sign-off was not run in this session.

What comes next
---------------

The release run ``release-1.3`` is one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of a commit with both fixes,
with this run's start copied into its empty build folder first, since the
start alone takes 2 hours 20 minutes and the whole run did not fit this
session's landing time. ``make start-check`` in that run holds the copy to
release 1.2's checksums.
