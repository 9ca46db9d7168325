Lane count
==========

The specification plans 24,000 cells a tile and lets ``LANES`` take 3, 4 or 5
after trial synthesis, with the throughput goal following it. We synthesized
the tile three times with ``make tile-synth``, changing only ``LANES`` in
``rtl/pau_pkg.sv``, on the same RTL and flow settings (flat, LVT, RVT and SLVT,
ABC's delay script):

=====  =======  ==========  ===================  ======================
LANES  cells    area (um2)  from 24,000 planned  pass at 512/512 atoms
=====  =======  ==========  ===================  ======================
3      17,852   3,722       -6,148               21,888 cycles
4      22,515   4,437       -1,485               16,384 cycles
5      26,889   5,130       +2,889               13,184 cycles
=====  =======  ==========  ===================  ======================

Four lanes come nearest to the planned size, so ``LANES`` stays 4 and the pass
goal stays 16,384 cycles. Nothing else was changed to reach a size. The pass
lengths for 3 and 5 lanes come from the top-level RTL simulation at those
settings. Each lane adds about 4,500 cells: its shadow and lane registers, the
three squarers and the midpoint compares, and a 16-entry lane queue.
