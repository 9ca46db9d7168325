top-correlate-1: the top's parasitic estimates against extraction
===================================================================

Release 1.1's top estimated -7.1 ps of hold at FF and -41.1 ps of setup at SS
after global route and repair, and found -25.0 ps (TNS -6,215 ps) and -39.3 ps
once it was routed and extracted. Its ECO then inserted 1,102 delay cells and
routed the whole block again. We compared the estimates with extraction on
release 1.1's own routed database, to find where they part.

``make top-correlate`` (``flow/common/correlate.tcl``) reads the routed top
(``build/pau_top/route.odb`` of ``release-1.1``), takes every signal wire off
in its session, routes it globally as the routing stage does, and dumps the
placement estimate, the global-route estimate and the extracted parasitics
(``eco_before.spef``, extraction of that same database) with the timing each
gives: the clock arrival at every register, every endpoint's slack, and the
wire delay from each driver to each load. ``flow/scripts/correlate.py``
compares them and fits the layer values. The full outputs are
``top-correlate-1/before.txt`` (the platform's values) and
``top-correlate-1/after.txt`` (the values now in ``flow/top/rc.tcl``).

Cause
-----

Three things part the estimate from extraction.

* Global routing draws short nets on M2 and M3 up to twice their routed
  length (206 and 214 mm against 142 and 171 mm routed), and the platform's
  layer capacitance is close to the extracted value per routed micron. The
  estimate therefore read 14% too much capacitance and 24% too much
  resistance on the signal nets.
* The clock trunk's legs run under a rule of double spacing, which the
  estimate ignores. They read 846 fF at global route and 785 fF at placement
  against 467 fF extracted, and each leg came out about 10 ps faster at SS
  than estimated. A tap ten legs from the root arrived 100 ps early.
* The clock leaf and gate nets vary from net to net by more than any layer
  value can follow. The worst, ``clknet_1_0__leaf_clock_tap_bank_1_gated_net``
  with 16 clock gates over 104 um, extracted 20.5 fF against 15.6 fF and
  reached its far gates 28 ps later than estimated.

The first two shift every clock arrival, and the tap delays of the tree were
balanced against them. The third is left as spread.

Fix
---

``flow/top/rc.tcl`` now holds layer values fitted to the global-route lengths
(capacitance weighted by the inverse root of each net's value and scaled to
the extracted total, resistance unweighted), and wire values for the
placement estimate scaled to the extracted totals of the clock and signal
nets. The nets under a non-default rule get their own share of the
estimated capacitance, 0.625 at placement and 0.575 at global route
(``TOP_NDR_CAP_SCALE_*`` in ``flow/top/top.mk``), applied by
``estimate_level_parasitics`` in ``flow/common/timing.tcl``, which writes the
estimate out, scales those nets and reads it back.

Before and after
----------------

Extraction less estimate, same database (ps)::

                                          platform values     fitted values
                                          mean      sd        mean      sd
  clock arrival at SS, placement        -77.5    23.4       -11.0    22.6
  clock arrival at SS, global route    -101.3    23.1        -1.7    21.3
  clock arrival at FF, global route     -56.2    14.5        +1.0    13.3
  endpoint hold, global route            -3.5    15.4        -1.1    13.8
  endpoint setup, global route          +12.0    25.1        -5.0    22.0
  wire delay, nets under 20 um           -0.1     1.3        +0.2     1.0

Worst slack, estimate against extraction (ps)::

                           platform    fitted    extracted
  setup at SS, route         -29.9      +18.8      -39.3
  hold at FF, route           -2.0       -7.6      -25.0

Wire capacitance and resistance over all nets at global route: 126.3 pF and
31.3 Mohm with the platform's values, 110.2 pF and 26.2 Mohm fitted, 110.2 pF
and 25.3 Mohm extracted. The trunk's legs: 846 fF estimated before, 467 fF
after, 467 fF extracted. The two shares come from these runs: at placement
467.2 fF against 784.8 fF estimated with M5's clock wire value, which the
fitted clock wire value (0.163 against 0.172 fF per um) turns into 0.625; at
global route 467.2 fF against 813 fF with the fitted layers, 0.575.

What this does not fix
----------------------

The spread of the clock arrivals stays at 21 ps at SS and 13 ps at FF, and
the spread of endpoint hold slack at 13.8 ps, with 1% of the endpoints 54 ps
worse extracted than estimated. A hold margin cannot cover that at a sane
cost: on this database a 20 ps margin would have sent 5,800 endpoints to
repair and still left about 900 under 10 ps after extraction. The worst
setup path moves the other way. The post-route ECO therefore still meets
the endpoints that extraction finds short, but works only on the nets that it
changes and their neighbours (``flow/top/eco.tcl``).

The tile
--------

The same comparison on release 1.1's routed tile (``make tile-correlate``,
``top-correlate-1/tile.txt``) shows the same length effect on M2 and M3 (the
estimate reads 29% too much signal capacitance) but no rule nets, a uniform
clock shift (29 ps at SS, spread 3.7 ps) and an endpoint hold spread of
2.8 ps. Its estimate gave +7.4 ps of hold at FF against +5.0 ps extracted. The
tile's flow is left as it is.
