top-clock-1 to top-clock-3: the top's clock distribution
=========================================================

In ``signoff-1`` the tree builder's own tree put 745 of the 956 port registers
more than 45.5 ps from the mean clock arrival at SS (worst 120.4 ps), and 29
register clock pins over 60 ps of slew at TT. The port registers stood up to
150 um from their pins (interface 0's force registers at y = 105 to 156 um, its
pins at y = 0), and the gated and free branches of the tree came out at
different depths. These runs build the distribution of *Balchik-PAU plan*,
section Clock distribution at the top: port registers placed at their pins,
taps by group, a placed trunk from the clock pin, leaf trees below the taps
only, and delay trims to one target. Each was judged at the clock tree stage
with ``make top-cts-check``, one session a corner, with the placement wire
model (M5) that the flow's clock tree stage also uses.

All three start from the RTL of commit ``027f12e`` (reset copies by the tiles,
the pair port's ready select) and the tile of ``signoff-1``.

Runs
----

**top-clock-1.** The first build. 1,025 port registers (953 on ``clk_core``)
and the drain output gate were placed next to their pins before global
placement, the farthest 3.7 um away. 42 groups and a trunk of 98 buffers. The
first trim round used 20 ps a delay buffer and overshot every group by about
a third, since a buffer with its wire and the load it adds upstream gives
about 25 ps at SS. The second round only added, so the groups ended 25 ps
apart. With 25 ps a buffer and trims that also take buffers out, the groups
came to within 647 to 672 ps of each other at SS. Eight gated leaf nets were
over the 60 ps slew limit at TT (worst 102 ps at SS). One, a force intake
FIFO of interface 3, had its buffer in the bank strip and its registers in the
south strip, 90 um away across tile 2.

**top-clock-2.** Leaf trees built with a buffer every 50 um
(``-distance_between_buffers``), and leaves whose registers spread over more
than 70 um split in two, 26 of them. The tile pins came within 5 ps of their
targets at all three corners. The worst slew was unchanged: that leaf's
registers all sit together in the south strip, but the legalizer had put
their buffer on the far side of the tile, which no split catches.

**top-clock-3.** Leaf buffers more than 35 um from their registers move to
them (21 moved, 27 leaves split), and the top's new grid (``top-ir-1``) is in.
No register clock pin is over 60 ps any more, the worst at TT being 43.9 ps,
and the port registers stay inside the window at all three corners, within
-16.9 to +18.0 ps of the mean at SS. The spread at SS, 34.9 ps, is at the
35 ps that the plan leaves for routing. The hold misses at FF after the stage
(-25.8 ps, 56.6 ps in all) are on a few endpoints of the broadcast stages and
the step controller, which the routing stage's repair takes up. This is the layout taken to routing.

The trunk and its taps of top-clock-3 over the floorplan (red: trunk buffers
and legs as straight lines from driver to load; green: taps; orange: delay
buffers):

.. image:: ../doc/images/pau_top_clock.png
   :alt: clock trunk of pau_top from the south clock pin to its 42 taps

Figures
-------

From ``cts_clock_SS.rpt``, ``cts_clock_TT.rpt`` and ``cts_clock_FF.rpt`` of
each run, after the clock tree stage's timing repair. Spread is that of the
952 ``clk_core`` port registers against the mean of all the top's registers.

==========================  ===========  ===========  ===========  ===========
figure                      signoff-1    top-clock-1  top-clock-2  top-clock-3
==========================  ===========  ===========  ===========  ===========
port spread SS (ps)         about 160    27.2         34.7         34.9
port spread TT / FF (ps)                 19.9 / 17.1  24.8 / 21.4  26.4 / 22.3
outside 45.5 ps (SS)        745          0            0            0
clock pins over 60 ps (TT)  29           56           36           0
worst clock pin slew (TT)   85.5         99.0         98.9         43.9
tile pins against target    -50 to +40   -6 to +17    +1 to +5     +1 to +6
  at SS (ps)
mean arrival SS (ps)        about 635    656          672          671
setup SS after repair (ps)  -187.8       -0.9         -4.4         +0.3
hold FF after repair (ps)   +0.9         -10.3        -5.3         -25.8
==========================  ===========  ===========  ===========  ===========

The ``signoff-1`` column is sign-off's own figures of the routed top, the
others are estimates before routing. Before routing, top-clock-3's mean
arrival at the top's registers was 671.0 ps at SS, 494.3 ps at TT and
392.6 ps at FF, and the tile's own insertion 262.0, 192.4 and 152.4 ps.

For these runs ``clk_core`` left the west edge, where in ``signoff-1`` it was
an M4 pin at y = 58.25 um beside ``rst_core_n`` (359 pins on that edge). It
enters on the south edge under tile 1, at x = 221 um, from where the trunk's
two longest legs, to tile 0's pin and to the east end of the bank strip, are
about 404 and 400 um. From the west edge the bank strip's east end would be
about 560 um away, two more trunk stages on the longest path (*Balchik-PAU
plan*, Clock distribution at the top).

What was not checked
--------------------

The figures before routing use the placement wire model. The trunk nets carry
a double width and spacing rule, which the model does not see, and routing
moves every arrival; the routed figures come from the sign-off run.
