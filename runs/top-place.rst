Top placement timing
====================

The first placement of the complete top (top-place-0) missed setup by 268 ps
with a TNS of -183 ns. Grouping the failing endpoints by start and end showed
that most of them sat in a few structures, each doing too much in one cycle:

==========  =========  ======================================================
slack (ps)  endpoints  path
==========  =========  ======================================================
-268        1,252      force intake head select, index compare and 32-bit
                       combining add into the queue entry
-228        9          ``drain_ready`` into the drain's load count
-186        4          intake head into the registered ``forceN_ready``
-154        4          round-robin pick into the bank accumulator's hit compare
-94         20         bank macro read data into the accumulator add (A1)
-67         14         ``armed`` into the outstanding counts
-65         1          pair pipeline flags into the drain-start AND
-25         60         ``pos_valid`` into the phase, flit and pass counters
==========  =========  ======================================================

We fixed each at its cause in the RTL: a registered intake head with its bank
decoded, a registered round-robin pick ahead of each bank's accumulator, a
two-entry drain skid that ``drain_ready`` only loads, per-port copies of the
armed flag, registered empty flags ahead of the drain-start AND, and ``pos_valid``
choosing between two precomputed next states. Two flow changes came from the
same reading: the ABC area script, which maps adders for delay, took the same
RTL from -252 to -75 ps (top-place-1), and a placement density of 0.70 in place
of 0.55 kept each force port's queues together (-88.7 to +15.9 ps on one netlist,
top-place-2 and top-place-3).

The combining add still failed by 25 ps (topfix2-base), because the bank select
reached 106 bits of queue entry over long wires before the add. The entry is now
selected one cycle earlier, as the intake head loads, with forwarding from a
write to the same entry in that cycle, so the add sees only local registers.

==============  =========  ==========  ========  =======================
run             WNS (ps)   TNS (ps)    hold      top cells (synthesis)
==============  =========  ==========  ========  =======================
top-place-0     -267.8     -182,966    +11.9     42,520
topfix2-base    -25.1      -442.9      +11.9     45,601
topfix2-4       -6.0       -6.0        +11.9     45,423
==============  =========  ==========  ========  =======================

The one endpoint left is ``pos_valid`` into ``u_step.phase[0]``, an input
path whose slack moves between -7 and +20 ps with placement. Every figure here
is at placement with ideal clocks and the placer's wire estimate, and rests on
the tile's placed views and the macros' typical-only views, so it is an
estimate. The scan outputs' functional budget (top-place-5, -127 ps) is
discussed in the constraints document.

Rebuilding the tile lowered its outline by one row pitch, and the top's next
placement (top-place-8) missed by 73.5 ps on 81 endpoints of ``g_port[3]``'s
target select, where an INVx1 drove 6.2 fF at 141 ps of slew after a
long-wire buffer (187 ps for one stage). ``repair_design`` only fixes slew
and capacitance limits, so we added a setup repair on the placer's wire
estimate right after it. It swapped eight cells to a faster flavour and left
one endpoint at -6.8 ps (top-place-9), with the same cell count and area.
