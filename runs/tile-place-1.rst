tile-place-1: two pins on one spot
==================================

The first run on the complete tile RTL placed with 72 ps of slack, but a
trial global route of the placed database refused it:

.. code-block:: text

   [WARNING PPL-0075] Pin acc_data[0] is assigned to more than one constraint, using last defined constraint.
   [WARNING GRT-0031] At least 2 pins in position (23.23um, 80.92um), layer M5, port acc_data[0].
   [ERROR GRT-0080] Invalid pin placement.

``scan_out[0]`` sat on top of ``acc_data[0]``. The scan stage had freed the
chain outputs from the tie cell that the RTL gives them, so until the chains
were stitched those ports had no net. The pin placer finds no port without a
net, so the region constraint of each ``scan_out`` pin came out empty, those
pins were placed with no constraint, and one landed on a taken slot. The
floorplan check did not look for this.

Fixes:

* The scan stage gives every ``scan_out`` port a net of its own, which the
  stitching replaces with the chain's last flop.
* ``pins.tcl`` clears the pin constraints kept in the database before it sets
  them again.
* ``flow/check_floorplan.py`` reports two pins on one spot. On this run's DEF
  it said ``MISS pins: acc_data[0] and scan_out[0] lie on one spot``.
* The placement stage ends with a trial global route on M2 to M5, whose
  overflow goes into ``place_metrics.txt``.

=============  ==========  =====================  ==========
run            WNS (ps)    pins on one spot       overflow
=============  ==========  =====================  ==========
tile-place-1   72.0        1 pair                 not routable
tile-place-2   63.4        none                   0
=============  ==========  =====================  ==========

The slack moved by 9 ps because the pins, and so the placement, moved.
