# lpc_top: linear-protection coordinator

`lpc_top` runs G.873.1 linear protection (1+1 and 1:1, bidirectional, revertive
or not) for 4,096 OTN connections of a substation-grade access switch. It takes
signal-fail and signal-degrade flags and received APS bytes from four framer
streams, evaluates each connection's request logic in eight protection lanes,
sends the transmitted APS bytes back to the framers, and keeps the double-banked
connection map that the switch fabric reads. It is one flat level on IHP SG13G2
with fourteen 512x64 SRAM macros, clocked at 125 MHz at the slow corner with the
long-life derates, and configured over a daisy-chained register ring on its own
25 MHz clock. Release 1.2 adds the operator command manual switch to working
and changes the exercise and the answer to a far-end exercise, made as an ECO on
Release 1.1's routed database.

![Routed layout](doc/layout.png)

The picture is the routed layout of Release 1.2 (`make picture` on the ECO's
`8_final.def`): fourteen SRAM macros turned a quarter in
seven columns of two, the logic of each bank in the channel that its pins face,
and the clock and control pins on the south edge. The framer pins lie on the
west edge and the fabric pins on the east.

**Both releases are signed off.** One whole `make signoff` from a clean clone
of fa0cab6 rebuilt Release 1.1, ran the ECO on it, and gave SIGNOFF PASS on
Release 1.1's configuration (29 checks passed) and on the ECO's (30 passed,
the frozen check included). Every project check passed on both layouts in the
same build. `signoff/pending` is empty. The change itself follows the plan's
rules, and two faults that its protocol model found in those rules stay open
(see State).

## Targets and results

Figures are from one `make signoff` run on a clean clone of commit fa0cab6
with an empty `build/` (run record `runs/release_1_2_signoff.rst`): Release
1.1's layout rebuilt, the ECO on it, both sign-off runs and the project's checks
on both layouts in the same build. The Release 1.2 column is the changed layout.

| Target | Limit | Release 1.2 | Release 1.1 | State |
|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, with OCV, the long-life derate and 240 ps uncertainty | 125 MHz (8.0 ns) | setup +0.164 ns (func, slow) | +0.164 ns | met |
| Hold at every corner, 50 ps uncertainty, capture clock derated | 0 ns | +0.068 ns (fast) | +0.047 ns | met |
| Setup / hold by corner, func | 0 ns | slow +0.164 / +0.296, typical +2.321 / +0.180, fast +2.913 / +0.068 | slow +0.164 / +0.294, typical +2.317 / +0.149, fast +2.911 / +0.047 | met |
| Setup / hold by corner, shift at 25 MHz | 0 ns | slow +17.620 / +0.296, typical +18.666 / +0.180, fast +19.029 / +0.068 | slow +17.624 / +0.294, typical +18.668 / +0.149, fast +19.031 / +0.047 | met |
| Register-ring clock, asynchronous | 25 MHz | crossings 10 of 10 | 10 of 10 | met |
| I/O budgets | 45%, 50%, 40% from mean arrival | sdc 23 of 23, clocks 16 of 16, port skew 0.135 ns | port skew 0.143 ns | met |
| Clock insertion delay, core domain | under 3.0 ns | 2.701 ns (slow) | 2.698 ns | met |
| Clock skew, every sink including macros | under 0.6 ns | 0.468 (slow), 0.270 (typical), 0.193 (fast) ns | 0.475, 0.274, 0.193 ns | met |
| Clock-path slew, every pin, each corner and mode | 0.4 ns | 0.334 ns | 0.334 ns | met |
| Data slew, capacitance, fanout | 1.0 ns | electrical 19 of 19, worst 0.914 ns | worst 0.464 ns | met |
| Clock trunks on Metal4 and Metal5 at 0.40 um | all trunk nets | 0 of 494 nets fail | 0 of 494 | met |
| Idle power over full load, standard cells | at most 15% | 7.365 / 60.846 mW = 12.1% | 12.2% | met |
| Static IR drop per rail | under 3% | VDD 0.164%, VSS 0.130% (assumed 200 um bump array) | 0.164%, 0.130% | met |
| Outline 3:2 at 62% utilization, fixed at RTL freeze | 62% | die 2,903.04 x 1,935.36 um, 62.3% at synthesis | same | met |
| Region density after tree and repair | at most 65% | 58.6% worst final | 58.1% | met |
| Wiring budget, every macro row and column | under 70% of tracks | rows 40.0% and 37.9%, columns 5.7 to 18.8% | rows 38.2%, 35.5% | met |
| Pin edges, layers, macro orientation, keep-outs | plan | floorplan check 97 of 97 | 97 of 97 | met |
| Sweep period at 8 lanes | 1,024 cycles | 1,024 | 1,024 | met |
| Protection latency | 1,600 cycles | 1,037 | 1,037 | met |
| DRC, LVS, routing | clean | DRC 0, LVS 10 of 10, 0 router violations | same | met |
| Antennas | ratio 200 | 0 nets over | 0 | met |
| Equivalence of the final netlist and the RTL | proved | equiv 6 of 6, rtl 6 of 6 (patched RTL) | 6 of 6, 6 of 6 | met |
| Scan shift through every chain, four-state reset | pass | pass, pass | pass, pass | met |
| Mutants and coverage | 85%, 90% | 29 of 30, 20 of 20 control; 100% lines, 99.7% branches | same | met |
| Liberty models against the timer | within 2% | 92 of 92 at each corner | 92 of 92 | met |

### The ECO

| Figure | Goal | Result |
|---|---|---|
| Cells added | at most 5,000 | 4,089 |
| Cells removed | 0 | 0 |
| Cells moved | 0 | 0 |
| Cells resized | none set | 0 |
| Nets rerouted | at most 11,000 | 9,425 |
| Frozen: ports, pins, pin order, outline, clock tree, placement | no change | 6 of 6 unchanged |
| Placed cells besides fill |  | 79,966 (75,877 in Release 1.1) |

The frozen check compares the changed layout with Release 1.1's routed DEF and
keeps ports, pin shapes, pin order, outline, clock tree and placement. How the
goals were sized is in `doc/specification.rst`, Change after Release 1.1; the
trials are in `runs/eco_manual_switch.rst`.

## State

- **Release 1.1** (`doc/release.rst`) is signed off at 4e7dac9 and rebuilt
  unchanged by `make final`: its DEF was the same byte for byte in three builds.
- **Release 1.2** is the manual switch to working (`doc/interface.rst`,
  Protection logic), made as `eco/rtl.patch` on copies of the RTL and as
  `eco/eco.tcl` on Release 1.1's routed database. Equivalence of the changed
  netlist with the patched RTL is proved in CI (`make eco-equivalence`).
- **Open in the function of the change** (`doc/design_review.rst`): the change
  follows the plan's rules, and its own protocol model (`make eco-model`) shows
  that they do not give all that ECO-3 asks. Clearing an exercise from DNR still
  returns a non-revertive pair to working, because a Clear ends DNR (M3-1), and
  two exercises that cross end the same way (M3-2); the model passes with two
  further rules that this change does not take. The bench checks the selectors
  after an exercise ends only with `+exercise_end_strict`, and fails on four
  cases there. The review's cases R3-1, R3-2, R3-3, R3-6 and R3-7 stay open
  with their reasons, and `make eco-model` fails on two runs for the same cause.
- **Left as it is.** Mutant 14 of sign-off's mutant run (scan enable inverted at
  the map's clock gate) survives. The map clock watch of `make bench` was tried
  in sign-off's bench files: sign-off's design check rejected it ("the bench
  reaches inside the design"), its mutant run could not build the bench, and
  the watch stays in `make bench` alone. The idle power and IR drop rest on the
  SRAM's typical view and on an assumed bump array.
- **Size.** Synthesis gives 59,339 cells at `LANES` = 8 (59,554 for the patched
  RTL), against the planned 105,000 instances.
- **Release identity.** The views write the GDS with fixed time stamps, so a
  rebuild of the same layout gives the same bytes: Release 1.1's views GDS read
  SHA-256 d0d583cb2132d7c6 in both whole runs (09400e3 and fa0cab6), and the
  ECO wrote the same DEF in a trial clone and in the run of fa0cab6.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. CI runs it through `.ci/run`: sign-off's source, bench, mutant and coverage checks on both configurations, the benches with their watches, the flow at full size to the merged GDS, the wiring budget, sign-off's early check on the placed layout, the floorplan and flow checks with their planted faults, the ECO on the rebuilt database, and the equivalence of both final netlists with their RTL. |
| `make signoff` | The whole sign-off from a clean build: Release 1.1's flow and views, the ECO and its views, both sign-off runs and the project's checks on both layouts (about 60 minutes). |
| `make bench` | The eleven testbench runs of Release 1.1 in Verilator (about 20 s). |
| `make eco-bench` | The twelve runs of the patched bench on the patched RTL. |
| `make final` | Release 1.1: synthesis, floorplan, power grid, scan, placement, clock tree, routing, the timing ECO and the merged GDS, in `build/flow`. Each stage reruns only when the content of its inputs changes. |
| `make eco-layout` | Release 1.2: the manual-switch ECO on `build/flow/results/8_final.odb`, in `build/eco/flow`. |
| `make views`, `make eco-views` | The hand-off views of each layout: GDS with fixed time stamps, LEF, netlists, SDC per mode, SPEF and Liberty per corner (`doc/integration.rst`). |
| `make checks` | The project's own checks of what sign-off does not measure (see `checks/README.rst`); `make eco-signoff-checks` runs them on the changed layout. |
| `make model`, `make eco-model` | The Murphi protocol models, of Release 1.1 and of the change (not in CI). |

The tools each step uses, and their versions, are in `tools/README.rst`.
`build/` should be a link to a scratch folder; nothing in it is committed.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers and protection logic.
- `doc/microarchitecture.rst`: units and their cycle timing.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/release.rst`: the release record.
- `doc/design_review.rst`: the review cases and what covers each.
- `runs/`: the run table and a record of each run that decided something.
- `murphi/README.rst`: the protocol models, what they found and leave out.
