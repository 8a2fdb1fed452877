Runs
====

This folder records the layout runs of ``lpc_top`` that changed the flow or
settled a question. Each record names the commit that was run and the command,
so you can repeat it. The build itself is never committed; rerun ``make final``
and read ``build/flow/reports`` and ``build/flow/logs``.

Summary
-------

Slacks are at the slow corner (setup) and the fast corner (hold), in ns, with
the OCV derates, the long-life late derate of 1.134, and the uncertainty of the
functional SDC. Area is the standard-cell area without fillers. The macros add
2,101,434 um2.

================  =========  ======  ========  ======  ==========  ==========  ===============
Run               Stage      WNS     TNS       Hold    Overflow    Router DRC  Cell area (um2)
================  =========  ======  ========  ======  ==========  ==========  ===============
9c4301b, make ci  placement  0.131   0.000     -0.486  not routed  not routed  1,323,106
9c4301b, make ci  tree       0.208   0.000     0.100   not routed  not routed  not reported
9c4301b, make ci  final      0.231   0.000     -0.547  none        0           not reported
928084f, final    placement  0.124   0.000     -0.554  not routed  not routed  1,303,960
928084f, final    tree       0.096   0.000     0.100   not routed  not routed  not reported
928084f, final    final      0.001   0.000     0.031   none        0           not reported
c826857, final    placement  -0.948  -175.839  -0.549  not routed  not routed  1,344,405
c826857, final    tree       -0.937  -273.962  0.100   not routed  not routed  not reported
c826857, final    final      -0.068  -0.093    0.045   none        0           not reported
a5b37ae, final    placement  -1.117  -463.280  -0.555  not routed  not routed  1,382,204
a5b37ae, final    tree       -0.769  -6.658    0.100   not routed  not routed  not reported
a5b37ae, final    final      0.135   0.000     0.044   none        0           not reported
a5b37ae, signoff  final      0.156   0.000     0.020   none        0           1,424,807
af8d871, freeze   placement  -3.005  -3931.5   -0.527  not routed  not routed  1,411,990
af8d871, freeze   tree       -2.869  -2520.2   0.058   not routed  not routed  not reported
af8d871, freeze   global     none    none      none    GRT-0116    not routed  not reported
6e5dcd0, trunk 3  final      -0.087  not rep.  0.043   none        0           not reported
af8d871 net, fp3  placement  -3.503  -4,234    n/a     GRT-0116    not routed  not reported
eb11164 net, fp5  placement  -1.462  -1,383    -0.544  none        1           1,433,151
2ee5eaf, make     placement  -0.861  -278.8    n/a     not routed  not routed  1,374,105
2ee5eaf, make     final      0.192   0.000     0.053   none        0           not reported
6310ed8, make     placement  -1.499  -789.8    n/a     not routed  not routed  not reported
6310ed8, make     final      0.167   0.000     0.039   none        0           not reported
30a537b, signoff  final      0.181   0.000     0.018   none        0           1,427,670
c41387b, make     tree       0.170   0.000     0.100   not routed  not routed  not reported
c41387b, make     final      0.159   0.000     0.056   none        0           not reported
4e7dac9, signoff  final      0.164   0.000     0.047   none        0           1,414,220
830b3a7 CI, ECO   ECO        -5.874  not rep.  -0.037  none        0           not reported
830b3a7 CI, ECO   ECO        0.133   0.000     0.074   none        0           not reported
d6f0c69, ECO      ECO        0.144   0.000     0.077   none        0           1,450,083
09400e3, signoff  final      0.164   0.000     0.047   none        0           1,414,220
09400e3, signoff  ECO        0.164   0.000     0.068   none        0           1,450,083
b34afa1, ECO      ECO        0.068   0.000     0.078   none        0           1,458,378
fa0cab6, signoff  final      0.164   0.000     0.047   none        0           1,414,220
fa0cab6, signoff  ECO        0.164   0.000     0.068   none        0           1,458,378
cc47f31, record   ECO2       0.131   0.000     0.067   none        0           1,504,070
9d67d71, signoff  final      0.164   0.000     0.047   none        0           1,414,220
9d67d71, signoff  ECO        0.164   0.000     0.068   none        0           1,458,378
9d67d71, signoff  ECO2       0.131   0.000     0.067   none        0           1,504,070
54cc421, final    final      0.007   0.000     0.046   none        0           1,418,237
74d033c, final    final      0.120   0.000     0.050   none        0           not reported
74d033c, signoff  final      0.185   0.000     0.049   none        0           1,432,284
d580bc5, final    final      0.163   0.000     0.066   none        0           not reported
4c96715, signoff  final      0.182   0.000     0.042   none        0           1,436,580
02eaa02, final    final      0.148   0.000     0.058   none        0           not reported
a2982ad, record   final      0.177   0.000     0.050   none        0           1,458,475
5f09f53, final    final      0.147   0.000     0.058   none        0           not reported
aefecb6, signoff  final      0.177   0.000     0.050   none        0           1,458,475
================  =========  ======  ========  ======  ==========  ==========  ===============

At placement the clocks are ideal and the wires estimated from placement. The
tree row uses placement parasitics with the clocks propagated. The final row of
9c4301b was timed without wires, because the final step extracted the layout
but did not hand the parasitics to the timer (``hold_repair.rst``). From
928084f on, the final row is timed on the extracted wires, scaled to the slow
and fast corners, and sign-off's own figures for that run are 0.094 ns setup
and 0.019 ns hold. Global routing reported about 3,000 gcell edges over the
capacity that the layer adjustments leave, each with free tracks left, so no
edge overflows its real capacity.

Records
-------

- ``port_registers.rst``: stream and fabric registers at their pins, and soft
  blockages in all three channels.
- ``capture_clock.rst``: each macro shares a tree net with its capture flops.
- ``hold_repair.rst``: final timing on extracted wires, hold repair before the
  fillers, via resistance and estimates that follow extraction.
- ``fences.rst``: a fence for each lane and unit, and macros on their capture
  flops' branch.
- ``signoff_timing.rst``: the first crossing, timing and electrical sign-off
  runs, and what the flow changed for them.
- ``freeze_signoff.rst``: the whole ``make signoff`` at 30a537b on a clean
  clone, and the run before it.
- ``freeze_floorplan.rst``: the floorplan at the outline fixed at RTL freeze,
  from the first placement to the first routed layouts. Rows "af8d871 net" and
  "eb11164 net" ran the stage scripts on the frozen netlist of af8d871 with the
  flow of the commit named; rows "make" ran ``make final`` on a clean folder.
- ``placement_report.rst``: placed timing by path group, read captures, lane
  loops and region densities.
- ``first_full_signoff.rst``: the first run of every sign-off check, and the
  tree nets that made the layout's netlist unreadable.
- ``second_full_signoff.rst``: the second whole run, 27 checks passed, with
  sign-off's figures in the row ``a5b37ae, signoff`` above.
- ``freeze_outline.rst``: the outline derived from the netlist, run to global
  route in its own build folder.
- ``clock_trunks.rst``: why the trunk check fails, and three runs that keep the
  trunks on Metal4 and Metal5 but miss setup or the pin allowance at the SRAMs.
- ``closure_misses.rst``: the trial builds that closed the antenna net, clock
  skew, idle power and trunk misses of the whole run at 30a537b; rows
  "c41387b, make" ran ``make final`` on a clean clone of c41387b, whose flow
  and sources 4e7dac9 leaves unchanged.
- ``final_signoff.rst``: the whole ``make signoff`` at 4e7dac9 on a clean clone,
  SIGNOFF PASS with every project check passing (Release 1.1).
- ``eco_manual_switch.rst``: the manual-switch ECO on Release 1.1's routed
  database, from the first equivalence proof to the layout that sign-off
  recorded. Rows "ECO" are the ECO stage on the routed database of the commit
  named.
- ``release_1_2_signoff.rst``: the two whole runs for Release 1.2, the first
  with a scan chain through the change, the second the release run.
- ``eco_exercise.rst``: the exercise and do-not-revert ECO on Release 1.2's
  routed database, trials 1 to 33: placement of the change, the hook that made
  hand trials differ from make, and the electrical, trunk and fence misses of
  the whole run at 96cbd7d and how the script mends them. Rows "ECO2" of the summary are
  sign-off's figures of its layout.
- ``release_1_3_signoff.rst``: the whole runs for Release 1.3, the first with
  the electrical misses, the record run, the run that showed the ECO checks
  rebuilding Release 1.1, and the release run at 9d67d71.
- ``release_2_0.rst``: Release 2.0, from the proof that the RTL of 54cc421
  equals Release 1.3's to the release run: the flow runs on the new netlist
  (the repair taken back after the tree, the trunk stubs and how the flow mends
  them), the trial sign-off runs with the mutant that survived them, the LEF
  comparison with Release 1.3 and the whole ``make signoff``. Rows "final" of
  54cc421 to d580bc5 are the flow in the working build on the RTL of that
  commit's tree.
- ``release_2_1.rst``: Release 2.1, from the flow trials of each form of the
  changed RTL against the utilization band, through the trial sign-off runs and
  the first whole ``make signoff`` of a2982ad, which was stopped and left a
  trunk miss, to the closing rounds of the routing stage and the release run
  of aefecb6. Row "02eaa02, final" is the flow in the working build, row
  "a2982ad, record" sign-off's record run on it, and row "5f09f53, final" the
  flow with the mended routing stage in the working build.
