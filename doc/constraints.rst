Balchik-PAU constraints
=======================

Each hardened level has one SDC file for each mode, in ``constraints/``. Times
are in ps and capacitances in fF, as in the kit's Liberty files. Both levels
use the same clock uncertainty (27 ps setup, 8 ps hold), the same on-chip
variation (5 % early and late on cells and nets) and 10 % on the SRAM macros,
whose Liberty views are typical only. Every figure that rests on those views is
an estimate.

pau_tile
--------

The tile is hardened once and placed four times, so one set of constraints
serves every instance. ``constraints/pau_tile_func.sdc`` holds the functional
mode and ``constraints/pau_tile_shift.sdc`` the scan shift mode.

=====  ========  =========  ===========  ============================
mode   clk_core  scan_en    test_mode    port budgets (max / min)
=====  ========  =========  ===========  ============================
func   909 ps    0          0            see below / 0 ps
shift  10 ns     1          1            4,000 / 0 ps, every port
=====  ========  =========  ===========  ============================

``scan_en`` and ``test_mode`` are static in each mode and are held by case
analysis. ``tile_id`` is tied at the top and has no edge register, so its
paths are false in the functional mode. The shift mode times them against the
4 ns budget, so every input keeps a bound in some mode. These are the only
exceptions.

Port budgets
~~~~~~~~~~~~

Every tile port except ``clk_core``, ``scan_en``, ``test_mode`` and
``tile_id`` is registered at the tile's edge. On the other side the top drives
each tile input from a register near the tile and samples each tile output in
a register near the tile, since its own long routes (the broadcast, the drain
returns, the pair and force interfaces of ``u_tile0``) are pipelined. A port
path is therefore one register-to-register path cut in two by the tile's
boundary, and the budget says how much of the cycle each level may use.

The budgets count from the mean clock arrival at the tile's registers
(``at_mean_arrival clk_core``). Before the clock tree is built that is the
ideal clock edge. After it, the top must deliver ``clk_core`` to its boundary
registers within its own skew allowance of the tile's mean arrival.

The cycle left after the setup uncertainty is 909 - 27 = 882 ps. A boundary
path holds a launching register, the tile's port buffer, some wire on each
side and a capturing register, plus the skew of each register against the
mean arrival. At the SS corner with the 5 % derate:

=============================================  =======  ================
part                                           ps       side
=============================================  =======  ================
clock to output of an SDFHx1 (LVT)             75       launching
port buffer in the tile                        35       tile
wire and one repeater, up to 60 um             40       each side
setup of an SDFHx1                             30       capturing
skew of the register against the mean          30       tile
skew of the register against the mean          50       top
=============================================  =======  ================

For an input the top's side then needs about 75 + 40 + 50 = 165 ps and the
tile's about 35 + 40 + 30 + 30 = 135 ps. For an output the tile needs about
75 + 35 + 40 + 30 = 180 ps and the top about 40 + 30 + 50 = 120 ps. Both sides
need well under half the cycle and are built alike, so we split the cycle
evenly: 882 / 2 = 441 ps, rounded down to 440 ps for the outside part of every
input and every output. Each level keeps more than 250 ps of margin, enough
for a register that the placer pulls away from its pin, or for a longer route
at the top. All ports got the same delays because they all have the same
structure.

The minimum delays are 0. The top's data must not change at a tile input
before the mean clock arrival at the tile's registers, and the tile's outputs
may change as early as that arrival. Each level then repairs hold on its own
side against the 8 ps hold uncertainty. At the top this means that a
boundary register clocked early against the tile's mean arrival needs a hold
buffer or two.

Drive and load
~~~~~~~~~~~~~~

Every input, ``clk_core`` included, is driven by a ``BUFx4_ASAP7_75t_R``, the
usual repeater at the top. Every output drives 10 fF: about 50 um of M4 or M5
at 0.18 fF/um to the top's register, and its input pin.

Shift mode
~~~~~~~~~~

In the shift mode ``clk_core`` runs at 100 MHz and every port has a budget of
4 ns. ``scan_en`` and ``test_mode`` are both 1, so the clock gates pass the
clock and the reset comes straight from the ``rst_core_n`` pin. Note that
OpenSTA passes no clock edge through an ICG whose enable is held at 1, so the
flow's own timing leaves the gated registers untimed in this mode. Sign-off
times them.

Measured
~~~~~~~~

After placement (run ``tile-place-2`` in ``runs/``), with ideal clocks and
estimated wires, the tile uses this much of its 442 ps side:

=====================  ===================  ==========
port paths             slack                used
=====================  ===================  ==========
inputs to registers    336 ps               106 ps
registers to outputs   253 ps               189 ps
=====================  ===================  ==========

The output side is dominated by the register's clock to output (106 ps into
its fanout), which the flow can still size up after placement.

Revision
~~~~~~~~

The budgets were revised once, from the first routed flat timing of both
levels. The top turned out to need more than 440 ps on the reset and on
``force_valid``, which it drives from far registers over a long wire, and on
the broadcast data. The tile's own paths from its ports are short, so it can
give the top more on every input and output. The record of run
``top-route-1`` (Tile port budgets) derives the second set from what the top
takes and what the tile allows at each port.

=================  ===============  ================
port               first set (max)  second set (max)
=================  ===============  ================
``rst_core_n``     440 ps           600 ps
``force_valid``    440 ps           540 ps
other inputs       440 ps           520 ps
every output       440 ps           500 ps
=================  ===============  ================

Both sets apply to the functional mode and keep the minimum at 0. The tile's
layout of ``tile-final-2`` met the second set without a rebuild (SIGNOFF PASS,
func setup +25.1 ps, run ``tile-final-2b``).

The flat slack at the tiles' boundaries, worst over all four tiles, in ps at
SS (hold also at FF), came out as below. Both columns are ``make flat-timing``
on run ``top-route-1`` with the tile of ``tile-final-2``. "Before" is the
routed top ahead of its ECO, "after" the final top after its ECO stage, with
the tile signed off against the second set.

=====================  ============  ============
boundary               before        after
=====================  ============  ============
inputs, setup          -23.6         -20.1
inputs, hold           155.1         155.7
outputs, setup         80.4          80.3
outputs, hold (SS)     20.4          26.5
outputs, hold (FF)     0.2           2.6
=====================  ============  ============

The budgets enter neither the top's flow nor the flat run, so the revision
moves no slack by itself, and the small changes come from the top's ECO. The
two input misses, at tiles 2 and 3, are the reset. The top's reset wire
reaches them with a slew of over 500 ps, which slows the tile's first cell far
beyond what its own sign-off assumes (a ``BUFx4`` driving the pin). That is
for the top to mend, by buffering its reset fanout to the tiles, not for the
budgets. The setup miss across the whole flat design in that run is -35.8 ps,
on the position inputs after the ECO's delay cells, and is the top's own.

Four contexts
~~~~~~~~~~~~~

One set of constraints serves all four instances of the tile, since every
tile port goes straight to or from an edge register and nothing inside the
tile depends on where it stands. The contexts differ in the top's wires and
clock arrivals around each tile. The flat run of ``signoff-1``, with the tile
rebuilt and signed off against the second set in the same run, gave the slack
at each tile's boundary below, in ps, as setup and hold at SS and hold at FF,
each for the tile's inputs and outputs.

====  ============================  =======  =======  =======  =======  =======  =======
tile  context                       setup    setup    hold     hold     hold FF  hold FF
                                    in       out      in       out      in       out
====  ============================  =======  =======  =======  =======  =======  =======
0     end of the west leg, R0       158.4    280.8    147.8    44.6     81.5     4.2
1     notch's inside corner, R0     175.1    96.5     171.2    80.3     64.1     20.9
2     between tiles 1 and 3, MY     -101.2   235.6    137.4    36.9     62.7     8.6
3     east end, R0                  -145.7   -67.1    192.2    39.2     67.2     8.7
====  ============================  =======  =======  =======  =======  =======  =======

In the shift mode every boundary meets setup by more than 4.2 ns and hold by
at least 4.2 ps (tile 0's outputs at FF).

The misses at the inputs of tiles 2 and 3 are the reset again, from the single
register ``u_reset.stage[2]`` that drives all four tiles' reset pins in that
layout. Tile 3's output miss runs from its ``pair_valid`` register into the top's
pair port output register (``pair_data[28]``). Measured the same way as for
the revision, the top took up to 626.0 ps of ``rst_core_n`` (tile 3),
557.7 ps of ``force_valid`` and 750.6 ps of ``pair_valid`` (tile 3), more than
the second set gives. The flat hold miss at FF (-8.9 ps) is ``pair3_ready``
into the same output register, a path of the top's own. The RTL since
``signoff-1`` builds the last reset stage once for each tile and puts one
register between each of tiles 1 to 3 and its pair buffer (*Balchik-PAU
plan*, Resets and Pair ports), and the budgets have not been revised again.

The flat run of ``signoff-3`` (commit ``89590ec``, ``runs/signoff-3.rst``) is
the first of that RTL with the top routed in full. It meets every boundary of
every tile in both modes, with the same set of constraints for all four:

====  ============================  =======  =======  =======  =======  =======  =======
tile  context                       setup    setup    hold     hold     hold FF  hold FF
                                    in       out      in       out      in       out
====  ============================  =======  =======  =======  =======  =======  =======
0     end of the west leg, R0       151.8    351.4    82.5     58.3     27.9     26.3
1     notch's inside corner, R0     272.4    241.1    87.0     69.1     24.0     17.3
2     between tiles 1 and 3, MY     202.1    398.9    103.3    87.6     32.5     32.2
3     east end, R0                  199.0    285.7    88.5     87.7     27.1     40.4
====  ============================  =======  =======  =======  =======  =======  =======

Its one flat miss is the top's own setup at SS, -20.3 ps, which the top's
sign-off also finds (``pau_top:slack``).

The flat run of the release run ``release-1.1`` (commit ``54bd7cb``,
``runs/release-1.1.rst``), with both levels signed off, meets every boundary
of every tile and the top's own paths in both modes, at SS and FF:

====  ============================  =======  =======  =======  =======  =======  =======
tile  context                       setup    setup    hold     hold     hold FF  hold FF
                                    in       out      in       out      in       out
====  ============================  =======  =======  =======  =======  =======  =======
0     end of the west leg, R0       157.9    350.0    78.4     57.7     26.3     26.4
1     notch's inside corner, R0     266.3    264.2    84.7     60.6     21.4     12.4
2     between tiles 1 and 3, MY     204.9    348.9    101.9    82.6     32.7     28.9
3     east end, R0                  173.1    289.4    93.5     97.7     29.6     51.0
====  ============================  =======  =======  =======  =======  =======  =======

The top's own paths in the same flat run meet setup by 14.7 ps at SS and
hold by 2.8 ps at FF; in the shift mode every boundary meets setup by more
than 4.3 ns and hold as in the functional mode.

The flat run of the release run ``release-1.2`` (commit ``3b9f833``,
``runs/release-1.2.rst``), with both levels signed off, also meets every
boundary and the top's own paths in both modes, at SS and FF:

====  ============================  =======  =======  =======  =======  =======  =======
tile  context                       setup    setup    hold     hold     hold FF  hold FF
                                    in       out      in       out      in       out
====  ============================  =======  =======  =======  =======  =======  =======
0     end of the west leg, R0       133.4    309.1    101.7    40.5     38.2     17.7
1     notch's inside corner, R0     273.1    215.5    96.7     59.8     29.5     16.8
2     between tiles 1 and 3, MY     207.3    361.0    116.0    41.5     42.4     20.5
3     east end, R0                  192.6    289.8    126.3    57.5     50.8     30.0
====  ============================  =======  =======  =======  =======  =======  =======

Its worst setup, +16.8 ps at SS, and its worst hold, +5.0 ps at FF, lie
inside a tile and equal the tile's own sign-off figures; in the shift mode
every boundary meets setup by more than 4.4 ns and hold as in the functional
mode.

pau_top
-------

The top level has two clocks, ``clk_core`` for everything but the register
port and ``clk_reg`` for the register port's own side. They come from separate
pins and have no fixed phase. ``constraints/pau_top_func.sdc`` holds the
functional mode and ``constraints/pau_top_shift.sdc`` the scan shift mode. The
four tiles are timed through the Liberty models of the routed tile, so the top's
slack covers only the top's own paths up to the tile pins.

=====  ==========  ==========  =========  ===========
mode   clk_core    clk_reg     scan_en    test_mode
=====  ==========  ==========  =========  ===========
func   909 ps      4,000 ps    0          0
shift  10,000 ps   10,000 ps   1          1
=====  ==========  ==========  =========  ===========

Port budgets
~~~~~~~~~~~~

The budgets are the specification's. As at the tile, every delay counts from
the mean clock arrival at the top's own registers (``at_mean_arrival``), which
is the ideal edge until the clock tree is built. *Balchik-PAU integration
notes* (Clocks) gives the latency from the clock pins that this implies for the
chip.

=========================================  ========  =============  =============
ports                                      clock     input max/min  output max/min
=========================================  ========  =============  =============
``pos_*``, ``drain_*``                     clk_core  455 / 0        455 / 0
``pairN_*``, ``forceN_*``                  clk_core  364 / 0        364 / 0
``reg_*``                                  clk_reg   1,600 / 0      1,600 / 0
``scan_in[3:0]``, ``scan_out[3:0]``        clk_core  200 / 0        200 / 0
``scan_in[4]``, ``scan_out[4]``            clk_reg   1,600 / 0      1,600 / 0
every port in the shift mode               its own   4,000 / 0      4,000 / 0
=========================================  ========  =============  =============

The specification gives the scan ports a budget in the shift mode only. In the
functional mode the first flop of each chain still samples ``scan_in`` at its
SI pin and the last one drives ``scan_out``, so the ports keep a budget on the
chain's clock there too. The tester uses them only in the shift mode. When
the budget was set, the ``clk_core`` chains ended in ``u_tile3`` at the far
east end, about 560 um from the west edge, and at 455 ps that route missed by
127 ps in placement (run top-place-5), so we give the ``clk_core`` chain ports
200 ps outside the block and keep the register port's 1,600 ps on the
``clk_reg`` chain. The chains are stitched by location, and in the placement
of run release-1.2-first ``scan_out[0]`` to ``scan_out[3]`` come from top
flops 127 to 287 um from the west edge (``u_bcast`` and bank 1 of
``u_import``); the budget stands, as no run has timed these ports at 455 ps
since. The sign-off
configuration lists both entries, because the specification's limits name no
functional budget for these ports.

In the shift mode each port is timed on the clock of the logic behind it:
``rst_reg_n``, ``reg_*``, ``scan_in[4]`` and ``scan_out[4]`` on ``clk_reg``,
the rest on ``clk_core``. Every input, clocks included, is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

Exceptions
~~~~~~~~~~

Nothing else is excepted: there are no clock groups, and each exception names
the first stage of a synchronizer or the register that samples held data.
Every bound is 909 ps, the specification's longest ``set_max_delay``, with
``-ignore_clock_latency``, and each comes with a ``set_false_path -hold`` on
the same paths.

=====================================================  ==============  =========================================
to                                                     from            why
=====================================================  ==============  =========================================
``u_reset.u_core_sync.u_sync.sync_stage1*/D``          ``rst_core_n``  asynchronous reset, synchronized
``u_reset.u_reg_sync.u_sync.sync_stage1*/D``           ``rst_reg_n``   asynchronous reset, synchronized
``u_regs.u_request_sync.sync_stage1*/D``               clk_reg         request level, synchronized
``u_reg_port.u_acknowledge_sync.sync_stage1*/D``       clk_core        acknowledge level, synchronized
``u_regs.command_write``, ``_addr``, ``_wdata``        clk_reg         request fields, held for the handshake
``u_reg_port.reg_rdata*/D``                            clk_core        read data, held for the handshake
=====================================================  ==============  =========================================

The request fields stay unchanged in their ``clk_reg`` flops from before the
request level rises until the acknowledge has been seen, and the core samples
them only after its synchronizer has seen the request, two or three core cycles
later. The bound keeps their wires within one core cycle of the level that
qualifies them, so they are settled well before they are sampled. The read
data works the same way in the other direction. The four exceptions of the
register port stand in the shift mode too, where the crossings still see both
clocks. The two reset exceptions are functional only. In the shift mode the
resets come from their pins through the test-mode bypass, so they are ordinary
inputs with a budget on their own clocks. The top's flow therefore lifts the
hold exception on both resets while it repairs, so that their paths into the
first stages get the hold delay that the shift mode needs.

``scan_en`` and ``test_mode`` are held by case analysis in both modes. The
synchronizers' first stages are named after ``pau_sync``'s ``sync_stage1``
register, which synthesis keeps. The second stage takes the name of the
synchronizer's output ``q``.

Clock slew
----------

Neither level's SDC sets a limit on clock-path slew (``set_max_transition
-clock_path``). Sign-off checks the clock tree against the library's own
transition limits under electrical, and every register clock pin against 60 ps
at TT under clocks, so the project has no clock-slew check of its own.
