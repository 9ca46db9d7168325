tile-place-0: lane S1 from the home store's read data
======================================================

The first run through placement used an early version of the tile's RTL, in
which the first lane stage (S1) took the home store's read data straight from
the macro. It missed the placement target by 3 ps:

.. code-block:: text

   Startpoint: u_sweep.u_home_ram.u_macro
   Endpoint: g_lane[3].u_lane.s1_reduced[14]$_SDFF_PP1_
        22.2   16.6  239.8  239.8 ^ u_sweep.u_home_ram.u_macro/rd_out[21] (fakeram7_128x64)
        10.0   64.2   94.8  334.6 ^ place2140/Y (BUFx2_ASAP7_75t_L)
        ...    (17 more stages: difference, magnitude, saturation)
                             907.3   data arrival time
                             859.2   data required time
                             -48.1   slack (VIOLATED)

The macro's clock to output alone is 240 ps with the 10 % derate on its
typical-only view, and its read data fans out to all four lanes, so a weak
buffer took another 95 ps before the difference logic started. Moving the
store would not recover that, since it already sits on the east edge facing
the lanes, about 25 um from their S1 registers.

The RTL revision that followed registers the read record in the sweep unit
(``u_sweep.home_position``) before the lanes. The same path class now starts at
a flop and has 63 ps of slack (run ``tile-place-2``).

=============  ==========  ==========  =========
run            WNS (ps)    TNS (ps)    cells
=============  ==========  ==========  =========
tile-place-0   -48.1       -1,375.7    26,998
tile-place-2   63.4        0           21,983
=============  ==========  ==========  =========

The RTL changed elsewhere too between the two runs, so the cell counts differ.
Routing congestion was not looked at in this run.
