top-cts-0: the top's clock tree, and a global route that did not converge
=========================================================================

This run takes the top from its placed database (``top-place-7``) through the
new stages ``make top-cts`` and ``make top-route``. The tree was built and
repaired, but global routing was stopped in its overflow passes, so there is
no routed database, fill or GDS yet. Every openroad stage times SS and FF
together, with ``scan_en`` and ``test_mode`` left free so that one hold repair
also covers the shift mode's chain paths.

Clock tree
----------

The first tree, on an earlier placement, kept the tiles' ``clk_core`` pins on the tree and let the tree
builder allow for their insertion delay from the SS view (261 ps). It put the
tiles and the 92 clock gates on one macro tree, then lifted the register tree
with chains of delay buffers to match. The registers came out between 330 and
870 ps at SS:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 96 sinks.
   [INFO CTS-0036]  inserted 114 delay buffers
     327.3   866.1 latency
             538.8 skew

Now every block's clock pin (18 SRAM pins and the four tiles) is taken off
before the tree and hung on it afterwards, each through a ``BUFx12`` of its
own. An SRAM goes on the tree net whose arrival plus the buffer is nearest the
registers' mean arrival at SS. A tile goes on the net that is nearest that mean
less the tile's insertion. ``-delay_buffer_derate 0`` and ``-balance_levels``
changed nothing, because the delay buffers come from the balancing of the
clock gates' subtrees. With ``-no_insertion_delay`` that balancing goes, and
we kept it. Both trials ran on the placement before ``top-place-7``:

=========================  ====================  ==================
tree builder, same netlist  insertion delay on    -no_insertion_delay
=========================  ====================  ==================
mean arrival, SS            700 ps                621 ps
setup WNS, SS (no repair)   -363.4 ps             -195.9 ps
hold WNS (no repair)        -184.7 ps             -268.7 ps
=========================  ====================  ==================

The tree is still poor. In the trial the registers' latency ran from 287 to
808 ps at SS, and in this run the worst hold path has 400 ps of skew between a
force port's flops:

.. code-block:: text

   466.0 source latency g_port[2].u_force.tile_force_data[77]$_DFF_P_/CLK ^
  -826.7 target latency g_port[2].u_force.head_force[77]$_DFF_P_/CLK ^
  -401.5 hold skew

The target at SS is the registers' mean before repair (584 ps) less the view's
261 ps. Tile 0 is 68 ps late, because the net that it hangs on is 245 um away.
At FF the registers' mean is 391 ps and the view's insertion 154 ps, so the
tiles' flops fall between 46 ps before and 36 ps after that mean:

============  ===============  ==================
pin           arrival, SS      arrival, FF
============  ===============  ==================
u_tile 0      391 ps           273 ps
u_tile 1      296 ps           191 ps
u_tile 2      323 ps           203 ps
u_tile 3      353 ps           231 ps
target        323 ps           none set
============  ===============  ==================

Repair
------

Setup repair worked on the worst 30 % of the failing endpoints
(``TOP_REPAIR_TNS``) to bound its run time. Hold repair found 10,165 failing
endpoints, inserted 514 buffers and then stopped on the scan input of
``g_port[2].u_force.head_force[71]`` (RSZ-0064). The rest of the 10,103 added
cells are clock buffers (1,506) and the tree's repairs.

=====================  ==============  ===============  ===============
                       placement       tree, no repair  after repair
=====================  ==============  ===============  ===============
setup WNS, SS          -0.3 (ideal)    -179.7           -23.8
setup TNS, SS          -0.3            -24,054.6        -240.6
hold WNS, SS           +11.9           -270.2           -169.6
hold TNS, SS                           -160,131.2       -5,659.6
setup WNS, FF                          +73.2            +139.5
hold WNS, FF                           -172.5           -144.1
hold TNS, FF                           -173,289.3       -11,899.8
cells                  46,876                           56,979
cell area (um2)        7,522.5                          8,729.2
=====================  ==============  ===============  ===============

All figures are in ps and use the placer's wire estimate.

Global route
------------

With M2 to M7 at an adjustment of 0.25, global routing ran its overflow passes
for 13 minutes and reached pass 15 of 50 before we stopped it. A separate run
of three passes on the same database showed where:

.. code-block:: text

   M2             1323858        247579           18.70%             7 /  0 / 491
   M4             1333675        309862           23.23%             7 /  0 / 2768
   M6             1300046        184221           14.17%             7 /  0 / 1995
   Total          8728459       1215355           13.92%            22 / 11 / 5334

The die uses 14 % of its routing, so the overflow is local. Nearly all of it
lies between x = 250 and 300 um and y = 100 and 175 um, in the strip between
the tiles and the import banks, on the horizontal layers. The nets there are
the banks' ``read_zc``, ``upd_fx`` and merge data and the force ports' sums,
which cross the strip from east to west. The tiles' abstract blocks M1 to M5,
so only M6 and M7 pass over them. An adjustment of 0.05 on M4 to M7 left 1,401
(995 on M6), so the layer setting alone won't clear it. The cause is the
placement density in that strip, and the fix belongs in placement.

Not done
--------

No detailed route, extracted timing or GDS exists for this run, and sign-off
has not run on it. ``final.tcl`` and the GDS recipe were tried by hand on the
tree's database in a scratch folder: fill placed 1,152,805 filler cells, and the
stream took 18 s with the tiles' GDS merged and only the fakeram and
fakeregfile cells left empty. Extraction found no wires there, so the final
timing report is untested, and so is ``route.tcl`` past global routing. The hold misses that remain are large and should
not be left to the router's repair. The tree builder's long chains and the
spread between gated and free branches need an own trunk or a fixed skew
target per branch before the next attempt.
