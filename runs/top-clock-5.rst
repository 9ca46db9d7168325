top-clock-5: the clock tree stage's repair and the leaf buffers
===============================================================

``signoff-3`` failed sign-off's ``clocks`` check on 9 register clock pins,
63.6 ps of slew at TT against 60 ps, all behind ``clkbuf_3_6_0`` of bank 3's
``a3`` clock gate: a ``BUFx12`` at the east end of its 11 registers. Both runs
below start from ``signoff-3``'s placed top (commit ``89590ec``) in a build
folder of their own, with four threads, and are judged at the clock tree
stage with ``make top-cts-check`` (``top-clock-5/cts_clock_*.txt`` hold run
b's reports).

Run a: leaf buffers to their registers' centre
----------------------------------------------

A leaf buffer that drives registers only, more than ``TOP_LEAF_REACH`` (30)
um from the farthest of them, moves to their centre when that brings the
farthest a quarter nearer. The tree builder's leaves on ``signoff-3``'s clock
tree database: 1,186 drive registers only, 27 of them reach more than 30 um
(bank 3's ``a3`` leaf 37.3 um, 9.0 um from the centre). The stage moved 22.

The groups' mean arrivals at SS, which the tap trims and sizes measure, came
out as in ``signoff-3`` (within 2.6 ps, one port group 14.3 ps nearer the
target). The stage's own check did not::

    corner SS: mean clk_core arrival 635.1 ps over the top's registers
    port registers: 952, spread 67.9 ps (-16.1 to +51.8 ps from the mean), 68 outside 45.5 ps
    tile pin g_tile[0].u_tile/clk_core: 415.8 ps, target 373.1 ps (mean less 262.0 ps of insertion), +42.7 ps

Against ``signoff-3``'s clock tree database, 7,367 of 11,895 register clock
pins came more than 20 ps earlier, by 46.3 ps on average. The clock path of
``u_drain.beat[0]`` shows why: every trunk buffer up to the bank tap had
become ``BUFx12_ASAP7_75t_SL``::

    signoff-3   34.4  944.72 ^ clock_trunk_0/Y (BUFx12_ASAP7_75t_L)
    run a       28.1  939.40 ^ clock_trunk_0/Y (BUFx12_ASAP7_75t_SL)

The swaps come from the timing repair at the end of the stage (``Resized 69
instances: ... 63 VT``; ``signoff-3``: 45 VT). Its worst endpoint was the
enable of ``g_port[3].u_force.u_head_gate``, a path from an input port. The
port inputs' delays count from the clock pin of the register nearest the
mean arrival (``at_mean_arrival``), so repair reads the clock path to that
register as part of the data path and speeds it up. Every register then
moves earlier, the tiles' pins (behind their own taps) hardly move, and the
repair's last pass read setup at -52.9 ps at SS, with 490 hold buffers where
``signoff-3`` needed 24. Which endpoint happens to be worst decides whether
the trunk is touched, so a small change upstream can set it off. Not taken.

Run b: clock buffers kept from repair
-------------------------------------

As run a, and every buffer that drives a clock net is marked do-not-touch in
the database before the stage's repair, so that this and every later stage
leave it alone (1,890 cells in a first try, with the clock gates; that
stopped ``repair_design`` with RSZ-3006, since a gate's enable is a data pin
it must buffer; the gates were then left free)::

    corner SS: mean clk_core arrival 681.2 ps over the top's registers
    port registers: 952, spread 31.8 ps (-10.8 to +21.0 ps from the mean), 0 outside 45.5 ps
    register clock pins: worst slew 41.4 ps at u_import.g_bank[0].u_bank.rd_fy[3]$_DFF_P_/CLK, 0 over 60 ps
    corner TT: ... spread 25.0 ps, worst slew 36.3 ps
    corner FF: ... spread 21.6 ps, worst slew 34.7 ps

.. list-table::
   :header-rows: 1

   * - at the clock tree stage
     - signoff-3 (``89590ec``)
     - run a
     - run b (``0359e06``)
   * - port registers' spread at SS / TT / FF (ps)
     - 31.0 / 26.2 / 22.8
     - 67.9 / - / 33.0
     - 31.8 / 25.0 / 21.6
   * - worst register clock-pin slew at SS / TT (ps)
     - 52.3 / 47.5
     - 41.4 / 36.3
     - 41.4 / 36.3
   * - tile pins against their target at SS (ps)
     - -3.6 to +3.1
     - +35.9 to +42.7
     - -3.4 to +3.3
   * - setup at SS, hold at SS / FF (ps)
     - -0.7, +10.5 / -0.7
     - -52.9, +10.1 / +9.1
     - -5.8, +10.9 / -0.7
   * - hold buffers of the stage
     - 24
     - 490
     - 20

Run b went into commit ``0359e06`` and its clean ``make signoff``. Its worst
clock pin at TT after the tree, 36.3 ps, leaves 23.7 ps for routing and the
ECO's reroute, which added 16.1 ps in ``signoff-3``.

The first version of the setup ECO by threshold voltage gave two leaf
buffers a faster version and then read the port budgets from a mean arrival
44 ps later (``signoff-3.rst``). That run did not pass through a repair, so
this cause does not explain it; it stays not understood.
