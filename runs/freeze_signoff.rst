Whole sign-off at the freeze outline
====================================

``make signoff`` ran once as a whole on a clean clone of 30a537b with an empty
``build/`` (39 minutes on this machine). It rebuilt the flow from synthesis to
the merged GDS, wrote the hand-off views, ran ``signoff run
signoff/lpc_top.toml`` and then the project's checks. The run before it, on
e523eed, is the reason for the two changes between them.

The run before
--------------

The first whole run, on e523eed, gave SIGNOFF FAIL with three checks failed:

::

    FAIL  drc          3 of 4 items passed, 1916 s
            fail rule/NW.b1: 836 of '5.1.NW.b1 : Min. PWell width between NWell regions
            (different net) is 1.8 um' at (2420.54, 1409.94) in lpc_top ...
    ERROR ir           0 of 2 items passed, 410 s
            error drop/VDD: power.sources: ['TopMetal2', 2995.04, 135.96] lies on no wire of VDD
    FAIL  record       16 of 17 items passed

The markers stood 1.04 µm outside the long edge of the macros turned R90, where
the cell rows end at the 2 µm keep-out. 86705e9 widened the keep-out to 3 µm. The
drop analysis still read the bump points of the old outline, so 86705e9 also
wrote ``signoff/lpc_top.sources.toml`` again from the freeze outline's straps.
The record lacked four constraint counts, which a ``--record`` run wrote at
30a537b. A make at 09bf6c0 had stopped earlier still, in the views, because
the LEF's ``VDD`` pin began with TopMetal1 pieces of the stripes added over the
macros' ``VDD!`` strips, which e523eed keeps inside the core.

Verdict
-------

::

    SIGNOFF FAIL lpc_top (not signed off): 28 passed; failed: antenna; not applicable:
        lock, frozen, rebuilt, levels, faults
    FAIL  antenna      0 of 1 items passed, 91 s
            fail nets: 1 nets break an antenna rule: net20226 on Metal2 at
            u_timer.g_bank[0].u_bank.u_macro/A_ADDR[8] (ratio 224.86, at most 200.00)
    PASS  drc          3 of 3 items passed, 1901 s
    PASS  lvs          10 of 10 items passed, 758 s
    PASS  ir           2 of 2 items passed, 537 s
    PASS  record       21 of 21 items passed, 0 s

Lock does not apply because the clone has no locked folder beside it. The
flow's own antenna check after detailed routing read no violation on this
layout.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
Setup, mode ``func``       slow +0.181 ns, typical +2.285 ns, fast +2.842 ns
Hold, mode ``func``        slow +0.218 ns, typical +0.092 ns, fast +0.018 ns
Setup, mode ``shift``      slow +17.034 ns, typical +18.343 ns, fast +18.842 ns
Hold, mode ``shift``       slow +0.218 ns, typical +0.092 ns, fast +0.018 ns
Electrical                 19 of 19, worst data slew 0.921 ns (limit 1.0)
Port skew, ``clk``         0.250 ns at the slow corner (limit 0.5)
IR drop                    VDD 0.165 % (1.98 mV), VSS 0.149 % (1.79 mV)
Power, workload            94.11 mW (macros 44.37 mW)
DRC, LVS, routing          0 markers, 10 of 10, 0 router violations
Bench, mutants, coverage   sweep 1,024, latency 1,037; 29 of 30 (20 of 20 control);
                           100 % lines, 99.7 % branches
Size                       59,395 cells after synthesis, 77,569 placed at the end
Die                        2,903.04 x 1,935.36 µm, 5.618 mm²
=========================  ==========================================================

Project checks
--------------

``make checks``, ``check-views``, ``budget`` and ``check-floorplan`` ran in the
same build. ``make checks`` gave 9 passed and 3 failed.

::

    utilization: cells 1221955 um2, macros 2101434 um2, core 5329459 um2, utilization 62.4%
    tree: skew 0.620 ns over 12483 sinks, limit 0.6
    tree: insertion 2.708 ns at u_map.log_entry\[40\]\[12\]$_DFFE_PP_/CLK, limit 3.0
    slew: func slow worst 0.315 ns at clkbuf_5_3_0_clk/A, 0 of 17643 pins over 0.4 ns
    trunk: 454 nets, 9 failing, 45 shapes off Metal4 and Metal5 at 0.40 um
    tm2: PASS
    scan: PASS
    xprop: PASS
    power: idle 9.197 mW over workload 60.938 mW is 15.1%, limit 15%
    model: 0 of 3 corners failed
    budget: every cut is under 70% of its tracks
    97 passed, 0 failed

Region densities after the tree reach 58.7 % (the timer channel), under the
65 % limit. Skew at the typical and fast corners is 0.370 and 0.270 ns.

What is open
------------

The antenna net, the skew, the trunk check and the idle ratio are listed in
``signoff/pending`` with these figures. The skew and the idle ratio pull
against each other: the buffers that bring the early leaves near the clock
entry up to the rest hold the skew down and cost idle clock power. The same
tree settings gave 0.549, 0.670 and 0.620 ns of skew on three layouts
(6310ed8, e523eed and 30a537b), so a margin of about 0.1 ns is missing.
Nothing was changed after this run, so the figures above belong to 30a537b.
