Whole sign-off of Release 1.1
=============================

Run
---

Commit 4e7dac9, cloned into an empty folder with ``build/`` a link to an empty
scratch folder; ``make signoff`` (the flow from synthesis, the hand-off views,
``signoff run signoff/lpc_top.toml`` and the project's checks, ``make -k`` over
the last two). Wall time 39 min 59 s. Lock does not apply in the clone, which
has no locked folder beside it.

Verdict
-------

::

    PASS  antenna      1 of 1 items passed, 95 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  electrical   19 of 19 items passed, 142 s
    PASS  slack        39 of 39 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 226 s
            note: survivor 14 (all): rtl/lpc_clock_gate.sv:10: u_gate_apsi.scan_en inverted at pin SCE of u_gate_map.u_cell
    PASS  power        4 of 4 items passed, 454 s
    PASS  ir           2 of 2 items passed, 547 s
    PASS  lvs          10 of 10 items passed, 785 s
    PASS  drc          3 of 3 items passed, 1931 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lpc_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The other 18 checks passed too; ``doc/release.rst`` lists all 34 with their
figures.

Slack by mode and corner (sign-off's ``slack``), ns:

=====  ======  ======  ======  ======
Mode   Kind    Slow    Typ.    Fast
=====  ======  ======  ======  ======
func   setup   0.164   2.317   2.911
func   hold    0.294   0.149   0.047
shift  setup   17.624  18.668  19.031
shift  hold    0.294   0.149   0.047
=====  ======  ======  ======  ======

Worst setup: ``u_map.u_bank_a_low.u_macro/A_DOUT[33]`` to
``u_map.rd_data[0][0][33]`` (a map read capture). Worst hold:
``g_lane[3].u_lane.u_events.event_aps[20]`` to the lane 3 SRAM's
``A_DIN[36]`` at the fast corner.

Project checks, closing lines
-----------------------------

::

    tree: skew 0.475 ns over 12483 sinks, limit 0.6          (slow; insertion 2.698 ns)
    tree: skew 0.274 ns over 12483 sinks, limit 0.6          (typical; insertion 1.595 ns)
    tree: skew 0.193 ns over 12483 sinks, limit 0.6          (fast; insertion 1.130 ns)
    slew: 0 of 6 mode and corner runs failed                 (worst 0.334 ns, func and shift slow)
    trunk: 8 narrow pieces within trunk-width metal of their net
    trunk: 494 nets, 0 failing, 0 shapes off Metal4 and Metal5 at 0.40 um
    power: idle 7.359 mW over workload 60.179 mW is 12.2%, limit 15%
    utilization: cells 1220886 um2, macros 2101434 um2, core 5329459 um2, utilization 62.3%   (synthesis)
    utilization: densest region 58.1%, limit 65%             (final)
    checks: 12 passed, 0 failed, 0 skipped
    model: 0 of 3 corners failed                             (92 figures at each corner)
    budget: every cut is under 70% of its tracks             (rows 38.2% and 35.5%, columns 5.1 to 17.7%)
    97 passed, 0 failed                                      (check-floorplan)

The flow's own steps in the same build: skew 0.429 ns at the tree stage with
placement wires; 42 diodes at the macros' address pins; two trunk rounds moved
15 cells under their trunks' drops (32 with the neighbours that the legalizer
moved), and the routing step's count then read 4 pins, the router patches that
the trunk check passes as pieces within wide metal; the timing ECO added 43
cells and resized 12 for hold (fast hold 0.028 to 0.056 ns in the flow's
timing), with 0 router violations.

Figures
-------

IR drop VDD 0.164 % (1.97 mV), VSS 0.130 % (1.55 mV), on the assumed 200 um
bump array (63 points for each net). Workload power 91.25 mW at the typical
corner, of which macros 44.37 mW and the clock 15.78 mW. Wire 7.20 m, 643,542
vias. 75,877 placed cells, 1,414,220 um2 of cells, 66.0 % of the core with the
macros. Port skew 0.143 ns at the slow corner. Worst data slew 0.464 ns (SRAM
address pin of map bank b low, slow corner).
