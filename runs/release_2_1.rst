Release 2.1
===========

Runs of Release 2.1, in the order they were made: the flow trials on the
changed RTL in the working build, the synthesis area of the rule's forms
against the utilization band, the trial sign-off runs, the first whole ``make
signoff``, which was stopped, the mend of the routing stage for the trunk miss
that it left, and the release run.

Flow trials in the working build
--------------------------------

Each row is ``make final`` on the RTL of the working tree at the time, with
the flow of Release 2.0 unchanged (8 threads, about 12 minutes a run on this
machine). Slacks after the timing ECO, in ns; utilization is the project
check at synthesis.

============================================  ========  ===========  ==========  ===========
RTL                                           Cells     Util. synth  Setup       Hold
============================================  ========  ===========  ==========  ===========
Release 2.0 (2ea84b5)                         60,372    62.7 %       +0.163      +0.066
per-stream reservations in word bits          61,311    63.0 %       not run     not run
one reservation a lane, blocks of 32, owed    61,376    63.0 %       +0.061      +0.046
the same, held bit counted against NR/1 only  61,498    not run      +0.145      +0.067
blocks of 16, status without bits 3:1         61,380    63.0 %       +0.112      +0.060
rule without a bit (answered follower)        62,802    63.2 % FAIL  not run     not run
switch_kept, first form                       62,941    63.2 % FAIL  not run     not run
switch_kept precomputed per candidate         61,395    63.0 %       not run     not run
the same with the review's two mends          61,421    63.0 %       +0.168      +0.050
the K1 mend                                   61,567    63.0 %       +0.135      +0.062
final rule (02eaa02)                          61,459    63.0 %       +0.148      +0.058
============================================  ========  ===========  ==========  ===========

The band of the utilization check is 61 % to 63 % of the core at synthesis,
and Release 2.0 stood at 62.7 %. Most forms of the change added 900 to 1,200
cells; two forms added 2,400 to 2,600. Three trial syntheses of one rule, each with
one part taken out, gave 3,166,144 to 3,168,317 um2, while the whole rule gave
3,180,772 um2: the new bit was computed from the top request's signal and code,
after the priority result, which made it the deepest path into the bank's data
pin, and synthesis upsized the lane loop to time it. Written per candidate and
taken by the same AND-OR as the other outputs, it cost nothing measurable. A
status register for bit 63 added a new critical endpoint and 3,500 um2, so the
status read returns bit 63 as 0.

Trial sign-off runs in the working build
----------------------------------------

``signoff run --only slack,electrical`` on the layout of the reservation and
offer changes with the first form of the crossing rule: setup +0.138 ns, hold
+0.044 ns, 39 of 39 timing and 19 of 19 electrical items.

A whole ``signoff run`` on a copy of the working tree at that state (the RTL
before the last two changes of the rule, and a bench between its versions)
passed lock, design, size, placement, structure, antenna, grid, crossings (10
of 10), equiv (6 of 6, 22 minutes), macros, parasitics, electrical, slack,
corners, rtl, lvs (10 of 10), routing, exceptions, constrained, clocks, sdc
and power. The bench failed on that bench's model of the bit in status reads,
and so coverage and mutants could not run; the gate-level runs of scenarios
failed on the bench's new case r24_1_rev_d2000, whose end that had sent the FS
kept ``switch_kept`` through it and took a new WTR at the crossing Clear. The
RTL's rule was changed so that a local LO, FS, MS or SF-P ends the mark
(02eaa02), and the bench's model followed. The run was stopped during DRC,
before ir and the goals.

``signoff run --record --only design,size,placement,macros,structure,slack,
exceptions,constrained,routing,power,bench,goals`` on the working build of
02eaa02 then passed every group (bench 16 of 16, its runs 71 s in all on a
loaded machine) and wrote ``runs/signoff.csv`` (a2982ad): setup +0.177 ns,
hold +0.050 ns, 92.93 mW, 61,445 synthesized cells, cell area 1,458,470 um2,
wire length 7.71 m.

Clock trunks of the final layout
--------------------------------

The routing stage of the final RTL's layout ended its trunk rounds with two
pins still reached by stubs longer than pin access::

    route: trunk round 2, 28 pins reached by stubs over 2.0 um
    route: trunk alone round 2, 2 trunk nets with stubs over 2.0 um
    route: trunk alone round 2, 0 cells moved beside the other cell of their net
    route: trunk alone round 3, 0 trunk nets with stubs over 2.0 um
    route: 2 pins left with trunk stubs over 2.0 um

and the trunk check, which now walks both clocks, fails on them (working build
and release run, the same DEF, SHA-256 2d23b931fb1e197e)::

    trunk: FAIL net clknet_2_1_0_clk: Metal2 width 0.20 um, 3.14 um long at (1063.58 251.06) (1063.78 254.20), 2.83 um from a cell pin
    trunk: FAIL net clknet_4_5_0_clk: Metal4 width 0.20 um, 0.52 um long at (1065.50 270.52) (1065.70 271.05), 2.23 um from a cell pin
    trunk: FAIL net clknet_4_5_0_clk: Metal3 width 0.20 um, 2.36 um long at (1063.34 270.38) (1065.70 270.58), 2.23 um from a cell pin

Both nets lie beside the clock gates at the south edge, where the tree's
upper levels start. The flow's mend for a stub on a net of two cells (moving
the cell beside the other one) does not apply to them, and the timing ECO
changed nothing on this layout, so the stubs come from the routing stage. The
earlier layouts of this release's trials passed the check (0 of 477 nets on the
first trial's layout). The miss stood in ``signoff/pending`` until the routing
stage was mended (Closing rounds of the routing stage, below).

The bad inputs of the trunk check had one line that counted the clk tree's
failing nets as exactly the three planted ones, which is true only on a layout
that passes; CI's project checks on bad inputs failed on it (a2982ad) while
every planted net was found. The line now stops before the count (bc46bf7).

Closing rounds of the routing stage
-----------------------------------

The stage's own stub finder, run on the ``7_route.odb`` of a2982ad, lists four
pins: the two clock ports' own pin access and the two failing nets' pins
(``clkbuf_3_4_0_clk/A`` and ``clkbuf_5_11_0_clk/A``). Its log shows that the
rounds that route trunk nets alone had ended with none of the latter::

    route: trunk alone round 3, 0 trunk nets with stubs over 2.0 um
    route: 2 pins left with trunk stubs over 2.0 um
    route: repair round 1, 0 antenna nets and 0 nets in router violations left

The two pins counted there were the ports'. The repair round that followed
destroyed the wires of the nets in the router's last 14 violations and routed
again, and nothing looked at the trunks' pin access after it, so the stubs were
made in that round. Whether the two nets were among the destroyed ones, or
were moved by the router's own repair around them, was not read, since the next
route overwrites the round's violation report.

The routing stage now ends with closing rounds after the repair rounds (5f09f53).
Each round finds the trunk nets without a clock port that a stub reaches, the
nets in router violations and the antenna violations, and stops when there are
none. Otherwise it repairs the antennas, routes those nets again with the nets
of every cell that moved, and, from the second round, moves the cell at each
stub: beside the other cell on a net of two cells, and under its trunk's drop
on a net of more cells. Two forms were run on the working build of 02eaa02's
RTL, each from the same tree database:

==========================================  =====================================  ===============
Form                                        Trunk nets with stubs, by round        Result
==========================================  =====================================  ===============
closing rounds in place of the alone and    7, 4, 7, 6 (cells moved in rounds 2,   stopped, not
repair rounds                               3 and 4: 4, 7 and 9)                   converging
closing rounds after the repair rounds      2, 2, 1, 0 (2 cells moved in round 2)  0 trunk nets
==========================================  =====================================  ===============

In the first form every round moved cells and routed again the nets of every
cell that the legalizer then shifted, and the count did not fall; which nets
the moves touched was not read. In the second form the existing rounds left
only the two nets, and the closing rounds closed them::

    route: closing round 4, 0 trunk nets with stubs over 2.0 um, 0 antenna nets, 0 nets in router violations
    route: 2 pins left with trunk stubs over 2.0 um, 2 of them on clock port nets, 0 antenna nets and 0 nets in router violations

The timing ECO again found nothing to repair (setup +0.147 ns, hold +0.058 ns
on the extracted layout, against +0.148 and +0.058 for a2982ad), and the trunk
check passed on both clocks (working build, DEF SHA-256 0e54157d7b3665f5)::

    trunk: clock clk, 514 trunk nets checked, 0 failing, 0 shapes broken, 514 on a wire rule
    trunk: clock ring_clk, 13 trunk nets checked, 0 failing, 0 shapes broken, 13 on a wire rule
    trunk: PASS

Release run, a2982ad
--------------------

``make signoff`` on a clean clone of a2982ad placed beside the locked folder,
with an empty ``build/``, started with CI of the same commit beside it. Its
flow wrote the same DEF as the working build (SHA-256 2d23b931fb1e197e), with
setup +0.148 ns and hold +0.058 ns after the timing ECO, which found nothing to
repair. When this record was written, the sign-off command had passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  crossings    10 of 10 items passed, 403 s
    PASS  equiv        6 of 6 items passed, 804 s
    PASS  electrical   19 of 19 items passed, 953 s
    PASS  slack        39 of 39 items passed, 957 s
    PASS  corners      12 of 12 items passed, 959 s
    PASS  macros       7 of 7 items passed, 1466 s

besides size, placement, structure, grid, antenna and parasitics, and was then
stopped, in DRC, to free the machine for the bench's bad-input runs at the end
of the session. Its other groups and its project checks did not run, and it
gave no verdict. On the working build of the same DEF, ``make
signoff-checks`` passed 11 of 12 project checks and failed the trunk check as
above: utilization 62.98 % at synthesis, 65.6 % placed, 66.6 % after the tree,
66.8 % final, densest region 60.5 %; insertion 2.674 ns and skew 0.483 ns at
the slow corner (0.288 typical, 0.212 fast); clock slew 0.341 ns; idle 7.858 /
63.302 mW = 12.4 %; Liberty models 92 of 92 at each corner; budget rows 43.2 %
and 42.8 % on the placed layout; floorplan 97 of 97.

CI of a2982ad on a clean clone with an empty HOME, beside the release run:
the layouts list passed every step (flow, budget and its bad inputs, early
sign-off, floorplan and flow checks with their bad inputs, equivalence and
its bad input, views, LEF comparison and model check bad inputs, idle power)
except the project checks on bad inputs, whose trunk case expected a clean clk
tree (mended in bc46bf7, then passing 6, 3, 3 and 9 lines on the working
build); the sources list had passed lock, design, bench (16 of 16) and
coverage (3 of 3) and was in its mutant run, and the benches list had passed
``make bench`` (41 minutes with its compile on the loaded machine) and was in
the watches' bad inputs, when CI was stopped with the release run.

Release run, aefecb6
--------------------

``make signoff`` on a clean clone of aefecb6 (the routing stage of 5f09f53 and
the empty pending list) placed beside the locked folder, with an empty
``build/``, took 107 minutes (6,391 s) with CI of the same commit beside it.
Its flow wrote the same DEF as the working build and CI (SHA-256
0e54157d7b3665f5), and the views GDS reads cc230e7d8d17c2df. The last lines::

    SIGNOFF PASS lpc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: command exit 0, project checks exit 0, layout unchanged since the views exit 0
    release run exit 0, 6391 s

Sign-off's figures: setup +0.177 ns and hold +0.050 ns, 92.93 mW on the workload, IR drop 0.180 % on VDD
and 0.153 % on VSS, DRC 0 (3 of 3, 33 minutes), LVS 10 of 10, 0 router
violations, record 21 of 21 against the rows of a2982ad's layout, lines 100 %
and branches 99.5 % covered, bench 16 of 16 (its runs 84 s in all). The mutant
run caught 29 of 30 and 16 of 20 in control logic::

    note: survivor 14 (all): rtl/lpc_clock_gate.sv:10: u_gate_apsi.scan_en inverted at pin SCE of u_gate_map.u_cell
    note: survivor 91 (control): rtl/lpc_lane_events.sv:69: g_lane[1].u_lane.u_events.push_merge_only stuck at 0 in '~push_merge_only', ...
    note: survivor 93 (control): rtl/lpc_lane_eval.sv:233: g_lane[1].u_lane.u_eval.old_word[51] stuck at 0 in '~old_word.fop_inv', ...
    note: survivor 101 (control): rtl/lpc_ohx.sv:292: '... (push_stream == owed_stream) ...' stuck at 1 as the condition of 'owed <= 1'b0;', ...
    note: survivor 102 (control): rtl/lpc_lane.sv:190: '(write_block == reservation_block) | (write_block == window_start)' stuck at 1 ...

Survivors 91, 93, 101 and 102 lie in logic that Release 2.1 added. The project
checks passed 12 of 12: utilization 62.98 % at synthesis, 65.6 % placed,
66.6 % after the tree, 66.8 % final, densest region 60.5 %; insertion
2.674 ns and skew 0.483 ns at the slow corner (0.288 typical, 0.212 fast);
clock slew 0.341 ns; trunks 0 of 527 nets failing (514 clk, 13 ring_clk);
idle 7.859 / 63.302 mW = 12.4 %; Liberty models 92 of 92 at each corner;
budget rows 43.2 % and 42.8 % on the placed layout; floorplan 97 of 97. Its
LEF, held to Release 2.0's rebuilt views (below) with ``make lef-compare``,
passed with 479 pins and 813 shapes equal (its LEF reads SHA-256
833d8d8b73a1afeb).

CI of aefecb6 on a clean clone with an empty HOME, beside the release run,
passed every step in 127 minutes (7,608 s). Its layouts list (flow, budget,
early sign-off, floorplan, flow, LEF, model and project checks with their bad
inputs, equivalence, views and idle power) took 27 minutes and wrote the same
DEF; its sources list (sign-off's lock, design, bench, coverage and mutants,
with the same five survivors) took 55 minutes, and the four steps of its benches list
took 29 to 35 minutes each.

Bench case for two surviving mutants
------------------------------------

Control mutants 91 (lane 1's ``push_merge_only`` ignored at ``push_ready``) and
101 (lane 4's owed flag cleared at once) survived the release run, because no
case filled a lane's event buffer while messages of other streams waited for
it. The case ``owed_entry`` of the latency test (2caa56d) fills lane 1's and
then lane 4's buffer, sends the message of a connection first and one each on
two other streams 10 cycles later, and checks that the first connection's APS
leaves at its next visit. ``make bench`` passed 12 of 12 on the RTL. With each
mutant edited by hand into a scratch copy of the RTL and compiled at ``-O0``,
the latency test failed::

    ERROR [latency] cycle 313055: owed_entry: connection 1201 sent 0 APS by cycle 313055, last DNR type e req 1 br 1, expected one with SF, round 1
    ERROR [latency] cycle 315103: owed_entry: connection 1204 sent 0 APS by cycle 315103, last DNR type e req 1 br 1, expected one with SF, round 1

CI of 2caa56d then ran sign-off's mutant run with the new bench: 29 of 30 and
18 of 20 in control logic, 91 and 101 caught by ``test=latency``, and survivors
14, 93 and 102. That CI passed every step in 108 minutes (6,503 s), its
benches list with this bench on Release 1.3's and Release 2.0's RTL among
them. Mutants 93 and 102 were judged equivalent by reading the RTL
(the commit message of 2caa56d gives both arguments); no run checks them.

LEF comparison with Release 2.0
-------------------------------

Release 2.0's views were rebuilt from 2ea84b5 in a clone of their own
(``make final`` and ``make views``), and ``make lef-compare`` held the working
build's LEF of a2982ad to them::

    lef: PASS size and 479 pins equal in name, direction, use, layers and rectangles (813 shapes)

Release 2.0's LEF reads b2e65dccf5259eb1, as in its release record, and
Release 2.1's e70a34472c195daa; they differ outside the pins, in the routing
obstructions.


Bench bad inputs at the end of the session
------------------------------------------

``make test-bench`` of CI's clone of a2982ad (its bench is the final one) went
on after CI was stopped: each of its three planted faults (map_gate_open,
pins_keep_sweep, status_margin_short) failed its run, and every line of its
expect file is in the run's log (checked by hand against the expect files, as
the target does, since the target's own summary went to the stopped CI log).

``make test-bench-release`` in the working build (the final bench on Release
1.3's RTL from 54cc421) then passed: runs protection, malformed and ring failed
on that RTL, and every line of ``tests/cases/release_1_3_bench.expect`` was
found ("test-bench-release: 0 failed").
