# lpc_top: linear-protection coordinator

`lpc_top` runs G.873.1 linear protection (1+1 and 1:1, bidirectional, revertive
or not) for 4,096 OTN connections of a substation-grade access switch. It takes
signal-fail and signal-degrade flags and received APS bytes from four framer
streams, evaluates each connection's request logic in eight protection lanes,
sends the transmitted APS bytes back to the framers, and keeps the double-banked
connection map that the switch fabric reads. It is one flat level on IHP SG13G2
with fourteen 512x64 SRAM macros, clocked at 125 MHz at the slow corner with the
long-life derates, and configured over a daisy-chained register ring on its own
25 MHz clock. Release 2.1 is Release 2.0 with three rules mended and built
again from RTL: the wait-to-restore and do-not-revert states now survive a
defect on working that clears at both ends of a pair at once, an update waiting
in a lane for its output register now leaves within a stated bound, and a
message that could merge no longer waits behind another stream's message for a
full buffer. The footprint and pins stay those of Release 2.0, so its LEF
replaces Release 2.0's in the chip.

![Routed layout](doc/layout.png)

The picture is the routed layout of Release 2.1 (`make picture` on
`8_final.def`): fourteen SRAM macros turned a quarter in seven columns of two,
the logic of each bank in the channel that its pins face, and the clock and
control pins on the south edge. The framer pins lie on the west edge and the
fabric pins on the east.

Release 2.1 is signed off. `make signoff` on a clean clone of its release
commit aefecb6 ended in SIGNOFF PASS with all 12 project checks passing
(`runs/release_2_1.rst`).

## Targets and results

The figures for Release 2.1 are from that release run, except where a row names
another run. Its flow wrote the same DEF as the working build and CI of the
same commit (SHA-256 0e54157d7b3665f5). The figures for Release 2.0 are from its release run at
4c96715.

| Target | Limit | Release 2.1 | Release 2.0 | State |
|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, with OCV, the long-life derate and 240 ps uncertainty | 125 MHz (8.0 ns) | setup +0.177 ns (func, slow) | +0.182 ns | met |
| Hold at every corner, 50 ps uncertainty, capture clock derated | 0 ns | +0.050 ns (fast) | +0.042 ns | met |
| Setup / hold by corner, func | 0 ns | slow +0.177 / +0.267, typical +2.209 / +0.138, fast +2.869 / +0.050 | slow +0.182 / +0.255, typical +2.334 / +0.147, fast +2.832 / +0.042 | met |
| Setup / hold by corner, shift at 25 MHz | 0 ns | slow +17.235 / +0.267, typical +18.471 / +0.138, fast +18.921 / +0.050 | slow +17.105 / +0.255, typical +18.357 / +0.147, fast +18.832 / +0.042 | met |
| Register-ring clock, asynchronous | 25 MHz | crossings 10 of 10 | 10 of 10 | met |
| I/O budgets | 45%, 50%, 40% from mean arrival | sdc 23 of 23, clocks 16 of 16 | sdc 23 of 23, clocks 16 of 16 | met |
| Clock insertion delay, core domain | under 3.0 ns | 2.674 ns (slow) | 2.614 ns | met |
| Clock skew, every sink including macros | under 0.6 ns | 0.483 (slow), 0.288 (typical), 0.212 (fast) ns | 0.454, 0.269, 0.196 ns | met |
| Clock-path slew, every pin, each corner and mode | 0.4 ns | 0.341 ns | 0.334 ns | met |
| Data slew, capacitance, fanout | 1.0 ns, 8 | electrical 19 of 19 | 19 of 19 | met |
| Clock trunks on Metal4 and Metal5 at 0.40 um | all trunk nets of both clocks | 0 of 527 nets fail (514 clk, 13 ring_clk) | 0 of 464 (the check then read the clk tree only) | met |
| Idle power over full load, standard cells | at most 15% | 7.859 / 63.302 mW = 12.4% | 7.335 / 60.614 mW = 12.1% | met |
| Static IR drop per rail | under 3% | VDD 0.180%, VSS 0.153% | VDD 0.175%, VSS 0.147% | met |
| Outline 3:2 at 62% utilization, fixed at RTL freeze | 62% +/- 1 at synthesis | die 2,903.04 x 1,935.36 um, 62.98% at synthesis | same die, 62.7% | met |
| Region density after tree and repair | at most 65% | 60.5% worst region | 59.8% | met |
| Wiring budget, every macro row and column | under 70% of tracks | placed rows 43.2% and 42.8% | 43.4% and 42.9% | met |
| Pin edges, layers, macro orientation, keep-outs | plan | floorplan check 97 of 97 | 97 of 97 | met |
| LEF against Release 2.0 | size and pins equal | equal, 479 pins, 813 shapes | | met |
| Sweep period at 8 lanes | 1,024 cycles | 1,024 | 1,024 | met |
| Protection latency | 1,600 cycles | 1,037 | 1,037 | met |
| DRC, LVS, routing | clean | DRC 0, LVS 10 of 10, 0 router violations | DRC 0, LVS 10 of 10, 0 router violations | met |
| Antennas | ratio 200 | 0 nets over | 0 | met |
| Equivalence of the final netlist and the RTL | proved | equiv 6 of 6 | 6 of 6 | met |
| Scan shift through every chain, four-state reset | pass | pass, pass | pass, pass | met |
| Mutants and coverage | 85%, 70% control, 90% | 29 of 30, 18 of 20 control (CI of 2caa56d, whose bench adds owed_entry; the release run read 16 of 20); 100% lines, 99.5% branches | 28 of 30, 20 of 20 control; 100% lines, 99.7% branches | met |
| Liberty models against the timer | within 2% | 92 of 92 at each corner | 92 of 92 | met |

## Release 2.1 against Release 2.0

| Figure | Release 2.1 | Release 2.0 |
|---|---|---|
| Cells after synthesis | 61,445 | 60,358 |
| Placed cells besides fill | 79,630 | 77,626 |
| Cell area | 1,458,475 um2 | 1,436,580 um2 |
| Power, full load (workload, typical) | 92.93 mW | 91.72 mW |
| Idle / full load, standard cells | 7.859 / 63.302 mW | 7.335 / 60.614 mW |
| Wire length | 7.71 m | 7.45 m |

The three mends add about 1,100 cells: the reservation registers and window
compares of eight lanes, the extractor's offer and owed-stream registers, and
the crossing terms of the lane evaluation. Setup at the slow corner is still
bound by the SRAM read capture.

## State

- **Release 2.1** is signed off at aefecb6. The commits after it change only
  the bench and the documents. `doc/release.rst` gives the command that
  rebuilds it and each earlier release from its own commit. The ECO scripts
  and patches of Releases 1.2 and 1.3 are at their release commits fa0cab6
  and 9d67d71 and run there, outside this tree's build and CI.
- **Release 2.1's rules** (specification, Release 2.1, and the interface
  page) are as follows.
  - A bit `switch_kept` marks an end whose own SF-W or SD-W switch has gone on
    with signal 1. Such an end, when it follows a far end that follows it, both
    by NR with signal 1, takes its wait-to-restore or do-not-revert state (R5-1
    closed).
  - One reservation a lane keeps the owner's output registers free for 16 to
    31 visits before its visit. An update is then handed over at most n + 1
    sweeps after its visit, where n counts the connections that hold the
    reservation before its own takes it, and never more than 512 sweeps.
  - The extractor moves a message only into a lane with two free entries and
    otherwise offers it from the stream's head. It owes the next free entry to
    the first stream refused.
  - `ID` reads 0x4C50_4305.
- **Reviews and model.** The plan of Release 2.1 went through four reviews
  (`doc/design_review.rst`, R21-n to R24-n) and the two-ended APS model
  (M21-n). The model's runs of the final rule pass for revertive and
  non-revertive pairs, for clears far apart and for Clears at both ends in
  WTR, and the rule-off runs fail. Four runs hit the 300 s limit: the full
  non-revertive run, the second-defect runs, Clears at both ends of a
  non-revertive pair and the third-write run. Two runs stop on the model's
  send bound with the pair in the right state (`murphi/README.rst`). H5 (a
  stale far DNR between the clears) is not a bench case.
- **Open in the function.** R5-3 is open: an architecture written at one end
  some time before the other leaves a false `fop_pm`, and the interface page
  gives an operating rule for it. R5-4 is open: a Clear at the DNR end and an
  exercise at the other end that cross on the line send the Clear end to
  working for one round trip. With a far end on Release 2.0, clears at both
  ends send that end to working for one round trip, so change both ends of a
  group together.
- **Utilization.** Utilization at synthesis is 62.98 %, inside the band of
  62 % plus or minus one point by 0.02 point. The next change of the RTL will
  need room found first (`runs/release_2_1.rst` has the synthesis trials).
- **Mutants.** The release run's mutant run left five survivors. The bench
  case `owed_entry` (2caa56d) kills two of them, 91 and 101, the extractor's
  owed-stream rule in lanes 1 and 4, and sign-off's mutant run in CI of that
  commit caught both. Three survive:
  - 14: the scan enable inverted at the map's clock gate. It has survived every
    release's run.
  - 93: an invalid far APS not excluded from the crossing rule's far-end
    activity, in lane 1. Read from the RTL, it is equivalent: a word marked
    invalid was written with no active far end, so it never holds the NR with
    signal 1 that both users of the term need.
  - 102: the armed window without its block compare, in lane 4. Read from the
    RTL, it is equivalent: the reservation is armed only from the visit of index
    16(b - 1) to the owner's visit, which all lie in blocks b - 1 and b.

  No run checks the two equivalence arguments.
- **Left as it is.** The idle power and IR drop rest on the SRAM's typical view
  and on an assumed bump array. The bench's runs took 84 s in all in the
  release run and 64 s in CI of 2caa56d, over sign-off's 40 s, which slows its
  gate-level and mutant runs.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. CI runs it through `.ci/run`: sign-off's source, bench, mutant and coverage checks, the benches with their watches and bad inputs (this bench on Release 2.0's and on Release 1.3's RTL among them), the flow at full size to the merged GDS, the wiring budget, sign-off's early check on the placed layout, the floorplan, flow, LEF and project checks with their planted faults, the hand-off views, and the equivalence of the final netlist with the RTL. Three step lists go side by side. |
| `make signoff` | The whole sign-off from a clean build: the flow, the views, the sign-off command and the project's checks (107 minutes for Release 2.1 on 15 cores, with a CI run beside it). |
| `make bench` | The twelve testbench runs in Verilator (84 s in all in the release run, after a compile of six to thirty minutes). `make test-bench-release-2-0` and `make test-bench-release` run this bench on Release 2.0's and Release 1.3's RTL, which must fail with every line of their expect files. |
| `make final` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, the timing ECO and the merged GDS, in `build/flow`. Each stage reruns only when the content of its inputs changes. |
| `make views` | The hand-off views: GDS with fixed time stamps, LEF, netlists, SDC per mode, SPEF and Liberty per corner (`doc/integration.rst`). `make lef-compare LEF_REFERENCE=FILE` holds the LEF's size and pins to another release's. |
| `make checks` | The project's own checks of what sign-off does not measure (see `checks/README.rst`). |
| `make fold-equivalence` | The proof that the RTL of 54cc421 equals Release 1.3's doubly patched RTL, rebuilt from its release commit, and differs from Release 1.2's. |
| `make model` | The Murphi protocol models, with either end on Release 1.1, 1.2, 1.3, 2.0 or 2.1 (not in CI); `MURPHI_RUNS` picks runs by name. |

The project needs the machine's `signoff` command, which is its sign-off
(version 1.6d in the release run; `make signoff` and `make ci` call it), and
the tools each step uses, listed with their versions in `tools/README.rst`.
`build/` should be a link to a scratch folder; nothing in it is committed.
Every release is rebuilt from its release commit with the command in
`doc/release.rst`.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers and protection logic.
- `doc/microarchitecture.rst`: units and their cycle timing.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/release.rst`: the release records and how to rebuild each release.
- `doc/design_review.rst`: the review cases and what covers each.
- `runs/`: the run table and a record of each run that decided something.
- `murphi/README.rst`: the protocol models, what they found and leave out.
