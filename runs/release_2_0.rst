Release 2.0
===========

Runs of Release 2.0, in the order they were made: the proof that the RTL
which now holds Release 1.3's function equals Release 1.3's, the flow runs on
the new RTL, and the whole ``make signoff``.

Release 1.3's function in the units, 54cc421
--------------------------------------------

Commit 54cc421 applies Release 1.2's and Release 1.3's patches of the RTL, the
reference model, the testbench and the protocol models to the sources
themselves. Its RTL reads, file by file, the same as Release 1.3's doubly
patched RTL. ``make fold-equivalence`` then proved it equal in function, at
729b0ee in the working build:

* Release 1.3's RTL was rebuilt from its release commit 9d67d71 (``rtl/`` with
  ``eco/rtl.patch`` and ``eco2/rtl.patch`` applied), and Release 1.2's from the
  same commit with the first patch only.
* The RTL of 54cc421 was synthesized as the flow does it (59,654 cells, 12,681
  of them registers), and its netlist was proved against a reference of
  Release 1.3's RTL: equal, in 7 s, with both clocks, both resets held for four
  cycles and scan held off.
* The same netlist against Release 1.2's RTL, the bad input, ended with a
  difference (exit 1, in 42 s) at a data pin of lane 6's state bank, where the
  exercise signal differs.

The testbench, every run of it, passed on 54cc421 (``make bench``: 12 runs,
21.2 s, protection latency 1,037 cycles, sweep 1,024 cycles).

First flow runs on the new netlist
----------------------------------

``make final`` on the RTL of 54cc421 (Release 1.3's function, 59,654 cells),
with Release 1.1's flow unchanged, routed with no violation, but the clock-tree
stage's setup repair was taken back whole, because it ended above its own
start, and left -1.191 ns to the repair at global route. That repair placed its
cells among the clock buffers, and the trunk rounds left stubs::

    clock: setup worst slack -1.191 total negative slack -190.918
    trunk: FAIL net clknet_7_5_0_clk: Metal3 width 0.20 um, 0.52 um long at (1084.37 240.98) (1084.88 241.18), 3.69 um from a cell pin
    trunk: FAIL net clknet_8_7__f_clk: Metal4 width 0.20 um, 1.88 um long at (1047.74 239.72) (1047.94 241.60), 30.55 um from a cell pin

Two of the trunk nets failed the trunk check, and the timing ECO ended at
+0.007 ns. Two of the project checks' bad inputs also stopped failing on this
layout (``make test-checks``, 7 of 9): the utilization case looked for a
region that the plan no longer has, and the slew case weakened the buffer at
the ``clk`` port, which drives only two near loads in the new tree.

The fix (74d033c): the repair after the tree keeps a setup margin of 0.05 ns,
and each trunk net that a stub still reaches after the trunk rounds is routed
again on its own. Both bad inputs were written for the new layout. On the RTL
with the plan's rules the flow then gave:

==================================  ================  ================
Figure                              Before the fix    After
==================================  ================  ================
Setup after the tree                -1.191 ns         +0.189 ns
Setup / hold after the timing ECO   +0.007 / +0.046   +0.120 / +0.050
Trunk nets failing                  2                 0
==================================  ================  ================

The RTL with the three rules that the model added (d580bc5) left one stub that
three rounds of routing alone did not mend: the net from a delay buffer to its
leaf buffer, 6 µm long, reached the delay buffer's pin over 2.4 to 2.8 µm. Two
trials did not converge and were dropped: routing the signal nets of the cells
around the stub again with it, and shifting the cell along its row by two and
four sites (which moved neighbours and made new stubs on another net). The
change taken (22ad4af) moves the cell at a stub on a net of two
cells beside the other cell, so the whole net lies within the pins' reach; the
trunk check then passed with 0 failing nets, and the layout ended at +0.163 /
+0.066 ns.

Trial sign-off runs in the working build
----------------------------------------

``signoff run signoff/lpc_top.toml`` on the layout of the plan's rules gave
SIGNOFF PASS (29 passed; setup +0.185 ns, hold +0.049 ns), and ``make
signoff-checks`` passed every project check on it (12 of 12, models 92 of 92
at each corner, budget, floorplan 97 of 97). Its mutant run left a new
survivor, number 15: the reason of a bad code forced in lane 1, so that a type
mismatch also set ``fop_inv``. The bench's acceptance cases ran only in other
lanes; they now run in every lane and check both flags exactly, and the next
mutant run (``--only design,bench,mutants,coverage``) caught it, leaving only
the old survivor 14. ``signoff run --record`` on the checks that give the main
figures then wrote ``runs/signoff.csv`` from the layout of d580bc5.

LEF comparison with Release 1.3
-------------------------------

Release 1.3's LEF was built from its release commit by the whole ``make
signoff`` on a clean clone of 9d67d71 (``release_1_3_signoff.rst``), which
wrote ``build/eco2/views/lpc_top.lef``. ``make lef-compare`` held the release
run's LEF to it::

    lef: reference .../eco2/views/lpc_top.lef: MACRO lpc_top, SIZE 2903.04 BY 1935.36, 479 pins
    lef: candidate build/flow/views/lpc_top.lef: MACRO lpc_top, SIZE 2903.04 BY 1935.36, 479 pins
    lef: PASS size and 479 pins equal in name, direction, use, layers and rectangles (813 shapes)

The files differ only outside the pins (SHA-256 b2e65dccf5259eb1 against
9d113c905b01255b), in the routing obstructions.

Release run, 4c96715
--------------------

``make signoff`` on a clean clone of 4c96715 placed beside the locked folder,
with an empty ``build/``, took 67 minutes (4,003 s) on 15 cores, with a CI run
of the same commit beside it. The flow wrote the same DEF as the working build
(SHA-256 7b62554dde664f2a), and the views GDS reads 5fe958a6ea078a95. The last
lines::

    SIGNOFF PASS lpc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: command exit 0, project checks exit 0, layout unchanged since the views exit 0

Sign-off's figures: setup +0.182 ns (the SRAM read capture of the map's bank A
low), hold +0.042 ns (lane 1's init flop to a bank data pin, fast corner),
91.72 mW on the workload, IR drop 0.175 % on VDD, worst data slew 0.856 ns,
port skew 0.189 ns, record 21 of 21 against the rows written from d580bc5's
layout. The mutant run caught 28 of 30 and 20 of 20 in control logic; besides
the old survivor 14, a new draw on the changed RTL left survivor 15: the far
end's terms stuck at 1 in lane 1's exercise latch, which the bench's latch
cases, run in other lanes only, do not reach. The project checks passed 12 of
12: utilization 62.7 % at synthesis, 65.2 % placed, 66.2 % after the tree,
66.4 % final; insertion 2.614 ns and skew 0.454 ns at the slow corner; clock
slew 0.334 ns; trunks 0 of 464 nets failing; idle 7.335 / 60.614 mW = 12.1 %;
Liberty models 92 of 92 at each corner; budget rows 43.4 % and 42.9 % on the
placed layout (45.2 % and 43.8 % on the routed one, ``make budget`` in the
working build on the same DEF); floorplan 97 of 97.

CI of 4c96715 on a clean clone with an empty HOME passed every step in 54
minutes (3,220 s) with the release run beside it; the sources list took 28
minutes and the benches list, whose three compiles were slowed by the other
run, the longest. Release 1.3's CI took 23 to 25 minutes alone on the
machine; this one was not timed alone.
