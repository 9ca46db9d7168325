tile-vt: threshold flavours and hierarchy in synthesis
======================================================

We placed one snapshot of the tile's RTL three ways to choose the synthesis
settings. All three used the flow of ``make tile-place`` with the stock
settings otherwise (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``).

===================  ===========  ==========  ========  ===========
run                  WNS (ps)     TNS (ps)    cells     SLVT share
===================  ===========  ==========  ========  ===========
flat, LVT RVT SLVT   62.0         0           22,021    13.1 %
flat, LVT RVT        -42.3        -798.3      22,365    0 %
hierarchical, all    85.9         0           22,402    23.1 %
===================  ===========  ==========  ========  ===========

Without SLVT the squares in the lanes' S2 stage missed by 42 ps, just inside
the placement target but with nothing left for the clock tree and routing.
Hierarchical synthesis gained 24 ps but put 23 % of the cells in SLVT, close to
the 32 % limit, and SLVT cells leak far more than LVT ones. We
kept flat synthesis with LVT first (flops and clock buffers in LVT), then RVT
and SLVT, which meets the target with 13 % SLVT and leaves the hierarchical
variant as a fallback if the routed timing needs it.

The SLVT share is measured on the placed netlist (``place_metrics.txt``). At
synthesis it is higher (17.4 % in ``tile-place-2``), because the placer removes
the synthesis buffers, many of them SLVT, before timing-driven placement.
