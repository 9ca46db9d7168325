top-clock-4: clock gates, broadcast stages and tap sizes
========================================================

``release-1.0`` missed hold at the top after its ECO, by 15.4 ps at SS from
``u_import.g_bank[0].u_bank.a1_take_stored`` to ``rd_fx[6]``, and its slew
and flat timing misses were all on tile 3's broadcast wires. This record
covers the placement and clock tree runs that went into commit ``89590ec``,
each from ``release-1.0``'s scan-stitched database in a build folder of its
own, with four threads, and judged at the clock tree stage with ``make
top-cts-check``.

Causes read from release-1.0
----------------------------

* The hold path's capture clock came 190 ps after its launch at SS. Both
  registers are in bank 0, but ``rd_fx[6]`` is clocked behind the bank's
  read clock gate, an ``ICGx1`` that the placer left in the bank strip's
  second quarter. The gate took 132.3 ps at SS to drive its tree::

    44.2  526.4 ^ clkbuf_1_0__f_clock_tap_bank_1_gated_net/Y (BUFx12_ASAP7_75t_L)
   132.3  658.7 ^ u_import.g_bank[0].u_bank.u_rd_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    61.1  719.8 ^ clkbuf_0_u_import.g_bank[0].u_bank.rd_clk/Y (BUFx12_ASAP7_75t_L)
    42.2  762.0 ^ clkbuf_3_5__f_u_import.g_bank[0].u_bank.rd_clk/Y (BUFx12_ASAP7_75t_L)
     9.3  771.3 ^ u_import.g_bank[0].u_bank.rd_fx[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

  All 92 clock gates were ``ICGx1``, up to 49 um from the centre of their
  registers.
* The ECO gave delay cells only to the 26 endpoints that missed before its
  reroute. ``rd_fx[6]`` was not among them, and the reroute, which also
  reroutes the clock nets, moved it by more than 15 ps. On release-1.0's ECO
  database (its extracted parasitics, SS and FF) 23 endpoints are under 0 ps
  of hold slack, 80 under 5 ps, 349 under 10 ps, 2,165 under 15 ps and 5,946
  under 20 ps.
* ``u_bcast.g_tile[3]``, the broadcast's copy for tile 3, stood by the bank
  strip, and its inverters drove about 450 um of wire to the tile's pins.

Changes and figures
-------------------

Run a: every clock gate becomes ``ICGx3`` at the centre of its registers
(``flow/top/cts.tcl``), and each flop of the broadcast's per-tile stage,
with its clock gate, is placed by the tile pin that it drives before global
placement (``flow/top/place.tcl``, ``TOP_TILE_STAGES``)::

    place: 568 broadcast stage flops and 4 clock gates by their tiles, the farthest 4.3 um from its pin
    timing: setup WNS -0.7 ps, TNS -0.7 ps, hold WNS 11.2 ps, TNS 0.0 ps
    cts: 92 clock gates at the centre of their registers, as ICGx3

Placement timing is as in release-1.0 (setup -0.9 ps, hold 10.9 ps). At the
clock tree the port registers spread over 40.7 ps at SS, against 31.3 ps for
release-1.0's own tree by the same check::

    port registers: 952, spread 40.7 ps (-19.9 to +20.8 ps from the mean), 0 outside 45.5 ps
      s0      171 registers,   +5.0 to  +20.8 ps
      s2      171 registers,  -19.9 to   +0.3 ps

The cause is the trims' step: one delay buffer is about 25 ps, and the trims
left ``port_s2`` 10.6 ps short of the target and ``port_s0`` 11.9 ps over.

Run b adds tap sizes: each tap buffer takes the size from ``TOP_TAP_SIZES``
(``BUFx4`` to ``BUFx24``) that brings its group nearest the target, all
sizes measured at once. Most groups land within 8 ps; the three interface
groups that the trims had left over the target stay 11.5 to 14.3 ps over, as
no size is faster than the ``BUFx12`` they had.

=========================  ==========  ==========  ==========
figure                     release-1.0 run a       run b
=========================  ==========  ==========  ==========
port spread SS / TT / FF   31.3 / 27.7 40.7 / 32.1 31.0 / 26.2
                           / 25.7      / 26.5      / 22.8
worst clock slew TT        43.9 ps     47.5 ps     47.5 ps
tile pins from target, SS              -3.9..+3.6  -3.6..+3.1
setup SS / hold FF (flow)  -1.7 / -20.8 -3.9 / -3.7 -0.7 / -0.7
cells                      57,083      56,562      56,613
=========================  ==========  ==========  ==========

Timing is the flow's, at the clock tree stage with the placer's wire
estimate; the routing stage repairs hold with a 10 ps margin after it.

What run b leaves
-----------------

Bank 0's read gate, now ``ICGx3``, still takes 85.9 ps at SS: it hangs on the
second quarter's gated tap, whose leaf stands away from it. Its registers are
clocked 142 ps after bank 0's ``a3`` registers at SS, and the hold path
between them is -7.3 ps at FF at this stage. A gated group's trims balance its
mean only; a trim in front of each gate, or a tap for each gate, would balance
the gates within a group. That is left open, and the ECO's margin is what
covers these paths.

The interface groups over the target show that the trims should stop short of
the target and let the sizes add the rest. That is not built either.

Run c, not taken: a tap for each clock gate
-------------------------------------------

Run c gave every clock gate a group and a tap of its own instead of the
regions' gated groups, so that the trims balance each gate's registers and
not only a region's mean. The trunk grew to 259 buffers and the trims to 708
delay buffers (218 in run b); the tree has 2,496 clock buffers against about
1,800, and 58,163 cells. The port registers spread over 27.7 / 29.0 /
30.7 ps at SS / TT / FF, better than run b at SS and worse at FF, and the
flow's timing was +3.8 ps setup at SS and -1.3 ps hold at FF. Bank 0's read
gate now takes 32.6 ps at SS, but the register ``rd_fx[6]`` still comes 77 ps
after its group's mean, inside the gate's own tree. For some 700 more clock
buffers the gain is not clear, so run b stays.

ECO probe
---------

The ECO stage of ``89590ec`` ran on release-1.0's routed database and gave
delay cells to every endpoint within the 10 ps margin::

    eco: 347 delay cells
    eco: 59192 nets to reroute

It was stopped at the reroute, to leave the memory for the release run.
