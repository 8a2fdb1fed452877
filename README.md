# lpc_top: linear-protection coordinator

`lpc_top` runs G.873.1 linear protection (1+1 and 1:1, bidirectional, revertive
or not) for 4,096 OTN connections of a substation-grade access switch. It takes
signal-fail and signal-degrade flags and received APS bytes from four framer
streams, evaluates each connection's request logic in eight protection lanes,
sends the transmitted APS bytes back to the framers, and keeps the double-banked
connection map that the switch fabric reads. It is one flat level on IHP SG13G2
with fourteen 512x64 SRAM macros, clocked at 125 MHz at the slow corner with the
long-life derates, and configured over a daisy-chained register ring on its own
25 MHz clock. Release 1.2 added the manual switch to working as an ECO on
Release 1.1's routed database; Release 1.3 changes the exercise and
do-not-revert rules, so that an exercise never moves traffic, as a second ECO on
Release 1.2's routed database.

![Routed layout](doc/layout.png)

The picture is the routed layout of Release 1.3 (`make picture` on the second
ECO's `8_final.def`): fourteen SRAM macros turned a quarter in seven columns of
two, the logic of each bank in the channel that its pins face, and the clock and
control pins on the south edge. The framer pins lie on the west edge and the
fabric pins on the east.

**All three releases are signed off.** One whole `make signoff` from a clean
clone of 9d67d71 beside the locked folder (93 minutes) rebuilt Release 1.1, ran
both ECOs on it, and gave SIGNOFF PASS on the configurations of Release 1.1 (30
checks passed, lock included), Release 1.2 (31 passed, lock and frozen
included) and Release 1.3 (31 passed, lock, frozen, goals and record included).
Every project check passed on all three layouts in the same build, and no
judged layout changed after its views were written. `signoff/pending` is empty.
Open items of the function are listed under State.

## Targets and results

Figures are from one `make signoff` run on a clean clone of commit 9d67d71
with an empty `build/` (run record `runs/release_1_3_signoff.rst`): Release
1.1's layout rebuilt, both ECOs on it, the three sign-off runs and the project's
checks on the three layouts in the same build. The Release 1.3 column is the
layout of the second ECO.

| Target | Limit | Release 1.3 | Release 1.2 | Release 1.1 | State |
|---|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, with OCV, the long-life derate and 240 ps uncertainty | 125 MHz (8.0 ns) | setup +0.131 ns (func, slow) | +0.164 ns | +0.164 ns | met |
| Hold at every corner, 50 ps uncertainty, capture clock derated | 0 ns | +0.067 ns (fast) | +0.068 ns | +0.047 ns | met |
| Setup / hold by corner, func | 0 ns | slow +0.131 / +0.295, typical +2.319 / +0.179, fast +2.911 / +0.067 | slow +0.164 / +0.296, typical +2.321 / +0.180, fast +2.913 / +0.068 | slow +0.164 / +0.294, typical +2.317 / +0.149, fast +2.911 / +0.047 | met |
| Setup / hold by corner, shift at 25 MHz | 0 ns | slow +17.616 / +0.295, typical +18.664 / +0.179, fast +19.027 / +0.067 | slow +17.620 / +0.296, typical +18.666 / +0.180, fast +19.029 / +0.068 | slow +17.624 / +0.294, typical +18.668 / +0.149, fast +19.031 / +0.047 | met |
| Register-ring clock, asynchronous | 25 MHz | crossings 10 of 10 | 10 of 10 | 10 of 10 | met |
| I/O budgets | 45%, 50%, 40% from mean arrival | sdc 23 of 23, clocks 16 of 16, port skew 0.137 ns | port skew 0.135 ns | port skew 0.143 ns | met |
| Clock insertion delay, core domain | under 3.0 ns | 2.705 ns (slow) | 2.701 ns | 2.698 ns | met |
| Clock skew, every sink including macros | under 0.6 ns | 0.461 (slow), 0.267 (typical), 0.191 (fast) ns | 0.468, 0.270, 0.193 ns | 0.475, 0.274, 0.193 ns | met |
| Clock-path slew, every pin, each corner and mode | 0.4 ns | 0.334 ns | 0.334 ns | 0.334 ns | met |
| Data slew, capacitance, fanout | 1.0 ns, 8 | electrical 19 of 19, worst slew 0.901 ns | worst 0.914 ns | worst 0.464 ns | met |
| Clock trunks on Metal4 and Metal5 at 0.40 um | all trunk nets | 0 of 494 nets fail | 0 of 494 | 0 of 494 | met |
| Idle power over full load, standard cells | at most 15% | 7.370 / 61.390 mW = 12.0% | 12.1% | 12.2% | met |
| Static IR drop per rail | under 3% | VDD 0.164%, VSS 0.130% (assumed 200 um bump array) | 0.164%, 0.130% | 0.164%, 0.130% | met |
| Outline 3:2 at 62% utilization, fixed at RTL freeze | 62% | die 2,903.04 x 1,935.36 um, 62.3% at synthesis | same | same | met |
| Region density after tree and repair | at most 65% | 60.5% worst region, lane fences 63.0 to 64.0% | 58.6% | 58.1% | met |
| Wiring budget, every macro row and column | under 70% of tracks | rows 44.6% and 44.6%, columns 5.9 to 19.5% | rows 41.8% and 39.8%, columns 5.9 to 18.2% | rows 38.2% and 35.5%, columns 5.1 to 17.7% (placed layout) | met |
| Pin edges, layers, macro orientation, keep-outs | plan | floorplan check 97 of 97 | 97 of 97 | 97 of 97 | met |
| Sweep period at 8 lanes | 1,024 cycles | 1,024 | 1,024 | 1,024 | met |
| Protection latency | 1,600 cycles | 1,037 | 1,037 | 1,037 | met |
| DRC, LVS, routing | clean | DRC 0, LVS 10 of 10, 0 router violations | same | same | met |
| Antennas | ratio 200 | 0 nets over | 0 | 0 | met |
| Equivalence of the final netlist and the RTL | proved | equiv 6 of 6, rtl 6 of 6 (doubly patched RTL) | 6 of 6, 6 of 6 | 6 of 6, 6 of 6 | met |
| Scan shift through every chain, four-state reset | pass | pass, pass | pass, pass | pass, pass | met |
| Mutants and coverage | 85%, 90% | 29 of 30, 20 of 20 control; 100% lines, 99.7% branches | same | same | met |
| Liberty models against the timer | within 2% | 92 of 92 at each corner | 92 of 92 | 92 of 92 | met |

### The second ECO (Release 1.3)

| Figure | Goal | Result |
|---|---|---|
| Cells added | at most 6,000 | 4,399 |
| Cells removed | 0 | 0 |
| Cells moved | 0 | 0 |
| Cells resized | none set | 7 (start gates sized up where they stand) |
| Nets rerouted | at most 18,000 | 12,666 |
| Frozen: ports, pins, pin order, outline, clock tree, placement | no change | 6 of 6 unchanged |
| Placed cells besides fill |  | 84,365 (79,966 in Release 1.2) |

The frozen check compares the changed layout with Release 1.2's routed DEF.
How the goals were sized is in `doc/specification.rst`, Change after Release
1.2; the trials are in `runs/eco_exercise.rst`. Release 1.2's ECO gave 4,089
cells added and 9,425 nets rerouted against goals of 5,000 and 11,000.

Post-route slack of the lane's groups on the flow's extraction (`make
eco2-groups`, worst over the slow and fast corners, setup / hold in ns):

| Group | Release 1.3 | Release 1.2 |
|---|---|---|
| Lane loop (bank data and address pins), 584 pins | +0.274 / +0.089 | +0.413 / +0.078 |
| Output registers, 368 pins | +0.109 / +0.248 | +0.112 / +0.248 |
| Pending flops, 96 pins | +0.109 / +0.257 | +0.232 / +0.254 |
| Status flops, 432 pins | +0.117 / +0.259 | +0.134 / +0.256 |

## State

- **Release 1.1** (`doc/release.rst`) is signed off at 4e7dac9 and rebuilt
  unchanged by `make final`.
- **Release 1.2** is the manual switch to working, made as `eco/rtl.patch` on
  copies of the RTL and as `eco/eco.tcl` on Release 1.1's routed database. Its
  files stay as released.
- **Release 1.3** is the exercise and do-not-revert change (`doc/interface.rst`,
  Protection logic and Exercises and the do-not-revert state), made as
  `eco2/rtl.patch` after Release 1.2's patches and as `eco2/eco.tcl` on Release
  1.2's routed database. Its protocol model (`make eco-model`) passes every run
  with the change at both ends, in 1+1 and 1:1, revertive or not, within five
  minutes a run; the bench checks the selectors after every exercise ends, at
  both ends and every visit. One rule of the plan was replaced on the model's
  trace (the exercise signal follows a far EXER with signal 1 instead of a
  one-visit yield; `doc/specification.rst`, Change after Release 1.2).
  Equivalence of the changed netlist with the doubly patched RTL is proved, and
  it is shown unequal to Release 1.2's RTL, in CI.
- **Open in the function** (`doc/design_review.rst`): M4-1 and R4-1, an exercise
  between ends of different revertive settings can still return the pair to
  working (an operating rule on the interface page; the R4-1 hand trace and the
  model were not reconciled); M4-2, a far end on Release 1.2 or 1.1 can still
  move traffic on an exercise at that end (change both ends of a group
  together, `doc/integration.rst`); R4-3 (FS and MS not in the DNR list), R4-5
  (one bad APS drops the far end) and R4-6 (disable and enable text) keep
  Release 1.1's rules and are proposed for the next change.
- **Left as it is.** Mutant 14 of sign-off's mutant run (scan enable inverted at
  the map's clock gate) survives in all three configurations. The protocol
  model's mutant runs (`make eco-model-mutants`) were not run again for Release
  1.3; only `eco_rr_ranked_by_code` was cut down, and it is caught in 35 s. The
  idle power and IR drop rest on the SRAM's typical view and on an assumed bump
  array.
- **The ECO script.** It stops unless make's wire-estimate hook is set: hand
  trials without it placed and repaired the change differently, which is the
  likely cause of Release 1.2's spread of hand trials (3,105 to 3,339 cells).
  Seven start gates are sized up where they stand and three start nets are
  split by a buffer, where the change's wires slowed them; no start cell is
  moved or removed. Release 1.2's worst data slew (0.914 ns at `_048890_/A`) came
  from the wires Release 1.2 routed beside that net, not from a load
  (`runs/eco_exercise.rst`).
- **Release 1.2's project checks.** In Release 1.2's `make signoff`, its ECO
  checks made make synthesize Release 1.1 again from the patched RTL and rebuild
  every layout after it, so the project checks in Release 1.2's release record
  were taken on a rebuilt layout; its sign-off runs, made before, were not
  affected. The recipe is fixed, `make signoff` now fails if a judged layout
  changes after its views, and the run above checks Release 1.2's own layout
  (`runs/release_1_3_signoff.rst`). On it the wiring budget reads rows 41.8%
  and 39.8%, where this README gave 40.0% and 37.9% from the rebuilt layout;
  insertion, skew, clock slew, trunks, idle power and the densest region read
  as in Release 1.2's record.
- **Size.** Synthesis gives 59,339 cells at `LANES` = 8 (59,554 and 59,640 for
  the patched RTL of Releases 1.2 and 1.3), against the planned 105,000
  instances.
- **Release identity.** The views write the GDS with fixed time stamps, so a
  rebuild of the same layout gives the same bytes: Release 1.1's views GDS read SHA-256 d0d583cb2132d7c6, Release 1.2's
  e102954b6eef2f98 and Release 1.3's 516b3307c5cce77d in the whole runs at
  8227e07 and 9d67d71. The second ECO wrote the same DEF (352f8b53e7be5c4d) in
  the working build and in two clean clones of 8227e07 (the whole run and CI),
  at 8 threads.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. CI runs it through `.ci/run`: sign-off's source, bench, mutant and coverage checks on the three configurations, the benches with their watches and bad inputs, the flow at full size to the merged GDS, the wiring budget, sign-off's early check on the placed layout, the floorplan and flow checks with their planted faults, both ECOs on the rebuilt databases, the second ECO's script without its hook (its bad input), and the equivalence of the three final netlists with their RTL (and the second ECO's netlist shown unequal to Release 1.2's RTL). Three step lists go side by side: 25 minutes on a clean clone of c89dd58, alone on the machine (`runs/release_1_3_signoff.rst`). |
| `make signoff` | The whole sign-off from a clean build: Release 1.1's flow and views, both ECOs and their views, the three sign-off runs and the project's checks on the three layouts (93 minutes in the release run, on 15 cores). |
| `make bench` | The eleven testbench runs of Release 1.1 in Verilator (about 20 s). |
| `make eco-bench`, `make eco2-bench` | The runs of the patched bench on the patched RTL of Release 1.2 (twelve) and Release 1.3 (twelve, `protection` joining the manual-switch and exercise cases). `make eco2-test-bench` runs the changed bench on Release 1.2's RTL, which must fail. |
| `make final` | Release 1.1: synthesis, floorplan, power grid, scan, placement, clock tree, routing, the timing ECO and the merged GDS, in `build/flow`. Each stage reruns only when the content of its inputs changes. |
| `make eco-layout`, `make eco2-layout` | Release 1.2: the manual-switch ECO on `build/flow/results/8_final.odb`, in `build/eco/flow`. Release 1.3: the exercise and do-not-revert ECO on `build/eco/flow/results/8_final.odb`, in `build/eco2/flow`. |
| `make eco2-groups` | Post-route slack of the lane loop and the lane's output, pending and status flops on the layouts of Releases 1.2 and 1.3. |
| `make views`, `make eco-views`, `make eco2-views` | The hand-off views of each layout: GDS with fixed time stamps, LEF, netlists, SDC per mode, SPEF and Liberty per corner (`doc/integration.rst`). |
| `make checks` | The project's own checks of what sign-off does not measure (see `checks/README.rst`); `make eco-signoff-checks` and `make eco2-signoff-checks` run them on the changed layouts. |
| `make model`, `make eco-model` | The Murphi protocol models, of Release 1.1 and of both changes with either end on Release 1.1, 1.2 or 1.3 (not in CI). |

The project needs the machine's `signoff` command, which is its sign-off
(version 1.6d in the release run of Release 1.3; `make signoff` and `make ci` call it),
and the tools each step uses, listed with their versions in `tools/README.rst`.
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
