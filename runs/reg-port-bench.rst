reg-port-bench: the register port sweeps on release 1.3's RTL and on the repair
================================================================================

The bench's new register port sweeps (``tb/plan.rst``, runs ``registers`` and
``reset_min``) ran with ``signoff run signoff/pau_top.toml --only bench``
twice: once on release 1.3's RTL (``eco/pair_counts.patch`` alone) with the
new bench, and once on the repaired RTL of ``eco/reg_port.patch``. The
failures below were repeated with the bench of commit ``bd7e9f9``, whose first
reset releases ``rst_core_n`` after ``rst_reg_n``, with the same lines.

On release 1.3's RTL three of the twelve runs failed, all on the new checks,
and the other nine passed::

    fail run/test=registers: BENCH FAIL, after: ERROR t=67036.633ns cycle=73740: after an
      abandoned read of ID held 1 clk_reg cycles (clk_core 1100 ps, clk_reg 4000 ps, phase 7 ps):
      the read of N_STREAM returned 50415501, expected 00000155
    fail run/test=reset_min,seed=1: BENCH FAIL, after: ERROR t=34082.675ns cycle=25658: core reset
      2 clk_core cycles after a write of 00000002 to CONTROL (clk_core 909 ps, clk_reg 4000 ps):
      acknowledged at 34038.675 ns, too soon after the core ran again at 34041.025 ns to be
      performed after the reset, and armed after it
    fail run/test=reset_min,seed=2: BENCH FAIL, after: ERROR t=41035.194ns cycle=25815: (the same
      case, seed 2)

The abandon sweep's failures by ``clk_core`` period on release 1.3's RTL
(each trial an abandoned read or write followed at once by an access to
another register):

============================  =========
``clk_core``                  failures
============================  =========
909 ps                        0 of 72
1.0 ns                        0 of 72
1.1 ns, the known case        4 of 12
1.1 ns                        6 of 72
1.3 ns                        8 of 72
1.818 ns                      14 of 72
2.7 ns                        36 of 72
4.4 ns                        36 of 72
5.3 ns                        28 of 72
============================  =========

At 909 ps and 1.0 ns release 1.3 passes only by the timing of the
acknowledge's crossing, as zero-delay simulation shows. The two
``reset_min`` failures are the double performance of an ARM write across a
core reset: the write was performed and acknowledged before the reset, and
performed again after it, so the block was armed after the reset.

On the repaired RTL all twelve runs passed, 0 failures in the 588 abandon
trials, with the whole bench at 11.5 s of simulation (``registers`` 106,759
cycles against 73,570 before, ``reset_min`` 48,763 and 56,845 against about
13,200). Mutants at the top caught 28 of 30 and 20 of 20 (survivors
``pau_tile_pairs.sv:75`` and ``pau_top_load.sv:90``, both in the test plan),
coverage 100% of lines and 99.0% of branches.

Fourteen hand-made mutants of the two register port files were also run, as
a check of the sweeps and not as a sign-off figure. The sweeps caught an
abandoned request acknowledged, the flag never set, the level dropped on
abandonment, a capture before the acknowledge falls, ``reg_ack`` falling while
the request is high, the level kept through a port reset (only at the slow
core periods) and the acknowledge cleared by a core reset (only with
``clk_reg`` at 6 or 8 ns). Three more were caught by older checks. Three
were not caught and change nothing at the ports: a capture without
``running`` moves an access one cycle earlier at the release, acknowledging
a command lost in a reset cycle looks the same as a write that the reset
undid, and clearing ``abandoned`` at another edge does not change the
acknowledge.

Not covered by the sweeps: the bench's host drives ``reg_req`` on falling
edges of ``clk_reg``, so a request lowered just after the edge at which
``reg_ack`` rises (design review P2) never occurs in it, and a stopped
``clk_reg`` is not simulated.
