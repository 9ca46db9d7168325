release-1.3-first: the start built in one make
==============================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
``3f51c77`` with an empty build folder, started at 23:45 and stopped by hand
at 01:27 after the start's top had routed. It is not a release run.

What it showed
--------------

``make start`` built release 1.2 from ``3b9f833`` in ``build/start`` with one
make for both levels (``make tile-final tile-views tile-macro-libs
top-final``). Release 1.2's own ``make signoff`` built the tile and the top
each by a make of its own, and the top copies the routed tile's views only
if they exist when its make starts; until then it writes estimates from the
tile's placed database (``flow/top/top.mk`` of ``3b9f833``, tile views). In
one make the top therefore took the estimates. Compared file by file with
release 1.2's build:

========================================  ==================================
file of the start                         against release 1.2's
========================================  ==================================
tile ``final.def``, ``final.v``, LEF and  equal (SHA-256)
the three timing views
top ``synth.v``, ``floorplan.odb``,       equal
``pdn.odb``, ``scan.odb``
top's copy of the tile view at SS         differs: area 4,808.3 against
(``pau_top/views/pau_tile_SS.lib``)       5,361.0 um2, clock to
                                          ``acc_valid`` 134.1 ps against
                                          346.5 ps (1.44 fF)
top ``place.odb``, ``cts.odb``            differ
top routing                               19,535, 2,793, 2,071, 60, 2, 2
                                          and 0 violations in 3,604 s,
                                          against release 1.2's 14 passes
                                          (19,261 to 0) in 2,702 s
========================================  ==================================

So the start was not release 1.2's top: it was placed, clocked and routed
against a tile whose clock-to-output was some 212 ps shorter than the routed
tile's. The change would then have been made on another layout, and the
claim that release 1.3 is release 1.2's layout with the change would not
have held. The run was stopped there.

What changed
------------

Commit ``252f147``: ``make start`` builds the start's tile with one make
(``tile-final tile-views tile-macro-libs``) and then its top with another
(``top-final top-views top-macro-libs``), as release 1.2's ``make signoff``
did. ``make start-check`` then holds the start to release 1.2's checksums
(``flow/top/start.sha256``: the tile's DEF, netlist and views, the top's
copies of the tile views, the top's final DEF and netlist), and the start's
build fails if any differs. On release 1.2's own build folder it passes::

    pau_top/final.def: OK
    pau_top/final.v: OK
    start-check PASS: the start is release 1.2 byte for byte

On this run's start it fails::

    pau_top/views/pau_tile_SS.lib: FAILED
    pau_top/views/pau_tile_TT.lib: FAILED open or read
    pau_top/views/pau_tile_FF.lib: FAILED
    pau_top/final.def: FAILED open or read
    pau_top/final.v: FAILED open or read
    sha256sum: WARNING: 3 listed files could not be read
    sha256sum: WARNING: 2 computed checksums did NOT match

``make start-check-selftest`` (in ``make test``) holds a build folder
without the files and one with a wrong tile view to a failure.

The release run ``release-1.3`` was started again from a clean clone of
``252f147`` at 01:28.
