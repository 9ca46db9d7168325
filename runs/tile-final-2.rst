Tile rebuilt after the lane change
==================================

The four-state reset simulation could not compile ``pau_lane``: Icarus does not
take a whole unpacked array in one nonblocking assignment. We copied the four
per-axis stage registers element by element, which leaves the function as it
was, and rebuilt the tile from synthesis with the same scripts and settings.
Synthesis mapped the changed source to 21,865 cells against 22,511 before, so
the outline came out one row pitch lower (118.80 x 79.92 um die against
118.80 x 81.00).

``signoff run signoff/pau_tile.toml --record`` then passed every check::

    SIGNOFF PASS pau_tile: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

==================  ==============  ==============
figure              tile-final-1    tile-final-2
==================  ==============  ==============
func setup, SS      +22.5 ps        +25.1 ps
func hold, FF       +6.8 ps         +7.3 ps
shift setup, SS     +5,239 ps       +5,142 ps
clock skew          65 ps           80 ps
IR drop, VDD        0.96%           0.82%
power at SS         13.47 mW        13.29 mW
routed cells        26,797          25,870
utilization         60.2%           60.0%
router violations   0               0
==================  ==============  ==============

The macros' power and every path through them rest on their typical-only views,
so those figures are estimates. The FF hold margin of 7.3 ps is thin against the
4 to 6 ps that flat timing usually loses inside a block; flat timing at the top
is still to be run.
