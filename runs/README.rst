Runs
====

``runs.csv`` has one row for each flow run that we kept: which level, how far
it got and its main figures. A run that decided something also has a short
record here, ``RUN.rst``, with the tool's own lines, what we concluded and
what changed after it.

=============  ================================================================
column         meaning
=============  ================================================================
run            name of the run, also the name of its record
level          ``pau_tile`` or ``pau_top``
stage          last stage reached: synth, floorplan, pdn, scan, place, cts,
               route, eco, final; bench for a run of the testbench alone
wns_ps         worst setup slack at SS, 5 % OCV, clocks ideal before the tree
tns_ps         total negative setup slack
hold_ps        worst hold slack at the last stage's corners
overflow       global routing overflow, once the design is routed
drc            router violations, once the design is routed
cells          standard cells without taps and fill
area_um2       standard cell area
util_pct       cells, taps and macros over the core
slvt_pct       share of SLVT cells
note           what the run tried
=============  ================================================================

An empty field means that the stage which measures it was not reached. Timing
at placement uses the placer's wire estimate and ideal clocks, so it is only a
guide to the routed figures. Figures that rest on the SRAM macros' typical-only
views are estimates.

The tile's figures come from ``build/pau_tile/place_metrics.txt`` and its
timing report ``build/pau_tile/place_timing.rpt``, written by ``make
tile-place``.
