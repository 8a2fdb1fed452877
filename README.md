# lpc_top: linear-protection coordinator

`lpc_top` runs G.873.1 linear protection (1+1 and 1:1, bidirectional, revertive
or not) for 4,096 OTN connections of a substation-grade access switch. It takes
signal-fail and signal-degrade flags and received APS bytes from four framer
streams, evaluates each connection's request logic in eight protection lanes,
sends the transmitted APS bytes back to the framers, and keeps the double-banked
connection map that the switch fabric reads. It is one flat level on IHP SG13G2
with fourteen 512x64 SRAM macros, clocked at 125 MHz at the slow corner with the
long-life derates, and configured over a daisy-chained register ring on its own
25 MHz clock. Release 2.0 is the block built again from RTL: Release 1.3's
function written into the units, four faults of the function closed, and the
same footprint and pins, so that its LEF replaces Release 1.3's in the chip.

![Routed layout](doc/layout.png)

The picture is the routed layout of Release 2.0 (`make picture` on
`8_final.def`): fourteen SRAM macros turned a quarter in seven columns of two,
the logic of each bank in the channel that its pins face, and the clock and
control pins on the south edge. The framer pins lie on the west edge and the
fabric pins on the east.

**Release 2.0 is signed off.** One whole `make signoff` from a clean clone of
4c96715 beside the locked folder (67 minutes) built the block from RTL to the
merged GDS and views and gave `SIGNOFF PASS lpc_top: 30 passed; not applicable:
frozen, rebuilt, levels, faults` (lock and record included). Every project check
passed in the same build (12 of 12, Liberty models 92 of 92 at each corner,
wiring budget, floorplan 97 of 97), and the judged layout did not change after
its views. The LEF equals Release 1.3's in size and in every pin's layer and
shapes. `signoff/pending` is empty. Open items of the function are listed under
State.

## Targets and results

Figures are from one `make signoff` run on a clean clone of commit 4c96715
beside the locked folder, with an empty `build/` (run record
`runs/release_2_0.rst`). Release 1.3's figures are those of its release run at
9d67d71 (`runs/release_1_3_signoff.rst`). The commits after 4c96715 change
documents, the protocol models' notes and the testbench (per-lane latch
cases), not the RTL, constraints or flow.

| Target | Limit | Release 2.0 | Release 1.3 | State |
|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, with OCV, the long-life derate and 240 ps uncertainty | 125 MHz (8.0 ns) | setup +0.182 ns (func, slow) | +0.131 ns | met |
| Hold at every corner, 50 ps uncertainty, capture clock derated | 0 ns | +0.042 ns (fast) | +0.067 ns | met |
| Setup / hold by corner, func | 0 ns | slow +0.182 / +0.255, typical +2.334 / +0.147, fast +2.832 / +0.042 | slow +0.131 / +0.295, typical +2.319 / +0.179, fast +2.911 / +0.067 | met |
| Setup / hold by corner, shift at 25 MHz | 0 ns | slow +17.105 / +0.255, typical +18.357 / +0.147, fast +18.832 / +0.042 | slow +17.616 / +0.295, typical +18.664 / +0.179, fast +19.027 / +0.067 | met |
| Register-ring clock, asynchronous | 25 MHz | crossings 10 of 10 | 10 of 10 | met |
| I/O budgets | 45%, 50%, 40% from mean arrival | sdc 23 of 23, clocks 16 of 16, port skew 0.189 ns | port skew 0.137 ns | met |
| Clock insertion delay, core domain | under 3.0 ns | 2.614 ns (slow) | 2.705 ns | met |
| Clock skew, every sink including macros | under 0.6 ns | 0.454 (slow), 0.269 (typical), 0.196 (fast) ns | 0.461, 0.267, 0.191 ns | met |
| Clock-path slew, every pin, each corner and mode | 0.4 ns | 0.334 ns | 0.334 ns | met |
| Data slew, capacitance, fanout | 1.0 ns, 8 | electrical 19 of 19, worst slew 0.856 ns | worst 0.901 ns | met |
| Clock trunks on Metal4 and Metal5 at 0.40 um | all trunk nets | 0 of 464 nets fail | 0 of 494 | met |
| Idle power over full load, standard cells | at most 15% | 7.335 / 60.614 mW = 12.1% | 7.370 / 61.390 mW = 12.0% | met |
| Static IR drop per rail | under 3% | VDD 0.175%, VSS 0.147% (assumed 200 um bump array) | 0.164%, 0.130% | met |
| Outline 3:2 at 62% utilization, fixed at RTL freeze | 62% +/- 1 at synthesis | die 2,903.04 x 1,935.36 um, 62.7% at synthesis | same die, 62.3% (Release 1.1's netlist) | met |
| Region density after tree and repair | at most 65% | 59.8% worst region, lane fences 59.3 to 60.3% | 60.5%, lane fences 63.0 to 64.0% | met |
| Wiring budget, every macro row and column | under 70% of tracks | placed rows 43.4% and 42.9%, columns 9.9 to 37.9%; routed rows 45.2% and 43.8% | routed rows 54.1% and 54.2% by the same count (44.6% by the count of its time) | met |
| Pin edges, layers, macro orientation, keep-outs | plan | floorplan check 97 of 97 | 97 of 97 | met |
| LEF against Release 1.3 | size and pins equal | equal, 479 pins, 813 shapes | | met |
| Sweep period at 8 lanes | 1,024 cycles | 1,024 | 1,024 | met |
| Protection latency | 1,600 cycles | 1,037 | 1,037 | met |
| DRC, LVS, routing | clean | DRC 0, LVS 10 of 10, 0 router violations | same | met |
| Antennas | ratio 200 | 0 nets over | 0 | met |
| Equivalence of the final netlist and the RTL | proved | equiv 6 of 6, rtl 7 of 7 | 6 of 6, 6 of 6 | met |
| Scan shift through every chain, four-state reset | pass | pass, pass | pass, pass | met |
| Mutants and coverage | 85%, 70% control, 90% | 28 of 30, 20 of 20 control; 100% lines, 99.7% branches | 29 of 30, 20 of 20; 100%, 99.7% | met |
| Liberty models against the timer | within 2% | 92 of 92 at each corner | 92 of 92 | met |

## Release 2.0 against Release 1.3

| Figure | Release 2.0 | Release 1.3 |
|---|---|---|
| Cells after synthesis | 60,358 | 59,640 (its doubly patched RTL) |
| Placed cells besides fill | 77,626 | 84,365 |
| Cell area | 1,436,580 um2 | 1,504,070 um2 |
| Power, full load (workload, typical) | 91.72 mW | 91.83 mW |
| Idle / full load, standard cells | 7.335 / 60.614 mW | 7.370 / 61.390 mW |
| Views GDS, SHA-256 | 5fe958a6ea078a95 | 516b3307c5cce77d |

Release 2.0 places 6,739 fewer cells than Release 1.3, because the ECOs' 8,488
cells of correction logic are gone and the new rules add about 700 cells at
synthesis. Four figures are worse, each within its limit:

- Hold at the fast corner, +0.042 ns against +0.067 ns. The path runs from
  lane 1's init flop to a data pin of its state bank, where the SRAM needs
  about 1 ns of hold at the slow corner. The flow's own extraction reads
  +0.066 ns there after its repair and sign-off's +0.042 ns.
- Port skew, 0.189 ns against 0.137 ns (limit 0.5 ns), at the map's read data
  registers by the east pins, which the new tree clocks 0.19 ns after the mean.
- Static IR drop, VDD 0.175% against 0.164%, worst at the clock leaf buffers
  beside the clock entry on the south edge, where the tree and the trunk
  stage's moved cells stand denser than in Release 1.3.
- Idle power, 12.1% against 12.0%: the clock tree's idle share is about the
  same, and the full-load figure fell more (60.61 against 61.39 mW) than the
  idle one (7.34 against 7.37 mW) as the correction logic went.

Setup at the slow corner is now bound by the SRAM read capture (+0.182 ns),
as the plan foresaw, no longer by the lane loop.

## State

- **Release 1.3**, at its release commit 9d67d71, stays the signed-off design
  that Release 2.0 replaces; `doc/release.rst` gives the command that rebuilds
  it and each earlier release from its own commit.
- **Release 2.0's function.** Commit 54cc421 writes Release 1.3's function into
  the units, and `make fold-equivalence` proves its netlist equal to Release
  1.3's doubly patched RTL and unequal to Release 1.2's. The rules then changed
  as the specification's Release 2.0 section gives: FS and MS-P in the DNR list
  and kept by their Clear (R4-3), the exercise signal from a non-revertive far
  RR (R4-1, M4-1), a failing APS confirmed in three ticks (R4-5), disable and
  enable stated (R4-6), `ID` 0x4C50_4304, and three rules that the protocol
  model added (a follower of a far FS or MS-P holds DNR, a far RR with signal 1
  from a non-revertive end ranks as DNR, the exercise signal is latched against
  a non-revertive far end).
- **Open in the function** (`doc/design_review.rst`, rows R5-n, from the second
  review of the changed sections): R5-1, a signal fail on working that clears
  at both ends within one round trip returns a revertive pair to working
  without wait-to-restore (as in Releases 1.1 to 1.3); R5-3, an architecture
  written at one end some time before the other leaves a false `fop_pm` unless
  the first end is disabled and enabled (an operating rule on the interface
  page); R5-4, a Clear at the DNR end and an exercise at the other end that
  cross on the line send the Clear end to working for one round trip. Pairs
  with a far end on an older release still move traffic in the cases that the
  specification lists; change both ends of a group together.
- **Mutants.** The release run's mutant run caught 28 of 30. Mutant 14 (scan
  enable inverted at the map's clock gate) survives, as in every release.
  Mutant 15 of the new draw (the far end's terms stuck at 1 in lane 1's
  exercise latch) survived because the latch cases ran in other lanes only;
  after the release run the bench copies them into every lane, with a case of
  an inactive far end, and a hand-made copy of the RTL with that mutant fails
  the protection run (21 errors) on the first version of the copies. The final
  version moved the copies into a phase of their own and was not run against
  that mutant, and sign-off's mutant run was not repeated.
- **Left as it is.** The idle power and IR
  drop rest on the SRAM's typical view and on an assumed bump array.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. CI runs it through `.ci/run`: sign-off's source, bench, mutant and coverage checks, the benches with their watches and bad inputs (the changed bench on Release 1.3's RTL among them), the flow at full size to the merged GDS, the wiring budget, sign-off's early check on the placed layout, the floorplan, flow, LEF and project checks with their planted faults, the hand-off views, and the equivalence of the final netlist with the RTL. Three step lists go side by side: 54 minutes on a clean clone of 4c96715 with the release run beside it on the same machine (`runs/release_2_0.rst`). |
| `make signoff` | The whole sign-off from a clean build: the flow, the views, the sign-off command and the project's checks (67 minutes in the release run, on 15 cores). |
| `make bench` | The twelve testbench runs in Verilator (about 27 s after a compile of about six minutes). `make test-bench-release` runs the changed bench on Release 1.3's RTL, which must fail. |
| `make final` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, the timing ECO and the merged GDS, in `build/flow`. Each stage reruns only when the content of its inputs changes. |
| `make views` | The hand-off views: GDS with fixed time stamps, LEF, netlists, SDC per mode, SPEF and Liberty per corner (`doc/integration.rst`). `make lef-compare LEF_REFERENCE=FILE` holds the LEF's size and pins to another release's. |
| `make checks` | The project's own checks of what sign-off does not measure (see `checks/README.rst`). |
| `make fold-equivalence` | The proof that the RTL of 54cc421 equals Release 1.3's doubly patched RTL, rebuilt from its release commit, and differs from Release 1.2's. |
| `make model` | The Murphi protocol models, with either end on Release 1.1, 1.2, 1.3 or 2.0 (not in CI). |

The project needs the machine's `signoff` command, which is its sign-off
(version 1.6d in the release run; `make signoff` and `make ci` call it), and
the tools each step uses, listed with their versions in `tools/README.rst`.
`build/` should be a link to a scratch folder; nothing in it is committed.
Releases 1.1 to 1.3 are rebuilt from their release commits with the commands
in `doc/release.rst`.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers and protection logic.
- `doc/microarchitecture.rst`: units and their cycle timing.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/release.rst`: the release records and how to rebuild each release.
- `doc/design_review.rst`: the review cases and what covers each.
- `runs/`: the run table and a record of each run that decided something.
- `murphi/README.rst`: the protocol models, what they found and leave out.
