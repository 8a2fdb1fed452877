# lpc_top: linear-protection coordinator

`lpc_top` runs G.873.1 linear protection (1+1 and 1:1, bidirectional, revertive
or not) for 4,096 OTN connections of a substation-grade access switch. It takes
signal-fail and signal-degrade flags and received APS bytes from four framer
streams, evaluates each connection's request logic in eight protection lanes,
sends the transmitted APS bytes back to the framers, and keeps the double-banked
connection map that the switch fabric reads. It is one flat level on IHP SG13G2
with fourteen 512x64 SRAM macros, clocked at 125 MHz at the slow corner with the
long-life derates, and configured over a daisy-chained register ring on its own
25 MHz clock.

![Routed layout](doc/layout.png)

The picture is the routed layout of the release (`make picture` on
`8_final.def`, signal wires hidden): fourteen SRAM macros turned a quarter in
seven columns of two, the logic of each bank in the channel that its pins face,
and the clock and control pins on the south edge. The framer pins lie on the
west edge and the fabric pins on the east.

**The design is signed off.** One whole `make signoff` from a clean clone of
4e7dac9 gave SIGNOFF PASS, and every project check passed in the same build
(Release 1.1, `doc/release.rst`). `signoff/pending` is empty.

## Targets and results

Figures are from one `make signoff` run on a clean clone of commit 4e7dac9 with
an empty `build/` (run record `runs/final_signoff.rst`): the sign-off command
and the project's checks in the same build. The commits after 4e7dac9 change
documents only.

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, with OCV, the long-life derate and 240 ps uncertainty | 125 MHz (8.0 ns) | setup +0.164 ns (func, slow) | met |
| Hold at every corner, 50 ps uncertainty, capture clock derated | 0 ns | +0.047 ns (fast) | met |
| Register-ring clock, asynchronous | 25 MHz | crossings 10 of 10 | met |
| Modes | func, shift at 25 MHz | 39 of 39 slack items at three corners | met |
| I/O budgets | 45%, 50%, 40% from mean arrival | sdc 23 of 23, clocks 16 of 16, port skew 0.143 ns | met |
| Clock insertion delay, core domain | under 3.0 ns | 2.698 ns (slow) | met |
| Clock skew, every sink including macros | under 0.6 ns | 0.475 ns (slow), 0.274 (typical), 0.193 (fast) | met |
| Clock-path slew, every pin, each corner and mode | 0.4 ns | 0.334 ns | met |
| Data slew, capacitance, fanout | 1.0 ns | electrical 19 of 19, worst 0.464 ns | met |
| Clock trunks on Metal4 and Metal5 at 0.40 um | all trunk nets | 0 of 494 nets fail | met |
| Idle power over full load, standard cells | at most 15% | 7.359 / 60.179 mW = 12.2% | met |
| Static IR drop per rail | under 3% | VDD 0.164%, VSS 0.130% (assumed 200 um bump array) | met |
| Outline 3:2 at 62% utilization, fixed at RTL freeze | 62% | die 2,903.04 x 1,935.36 um (5.618 mm2), 62.3% at synthesis | met |
| Region density after tree and repair | at most 65% | 57.9% worst after the tree, 58.1% final (timer channel) | met |
| Wiring budget, every macro row and column | under 70% of tracks | rows 38.2% and 35.5%, columns 5.1 to 17.7% | met |
| Pin edges, layers, macro orientation, keep-outs | plan | floorplan check 97 of 97 on the routed layout | met |
| Sweep period at 8 lanes | 1,024 cycles | 1,024 | met |
| Protection latency | 1,600 cycles | 1,037 | met |
| DRC, LVS, routing | clean | DRC 0, LVS 10 of 10, 0 router violations | met |
| Antennas | ratio 200 | 0 nets over | met |
| Equivalence of the final netlist and the RTL | proved | equiv 6 of 6, rtl 6 of 6 | met |
| Mutants and coverage | 85%, 90% | 29 of 30, 20 of 20 control; 100% lines, 99.7% branches | met |
| Liberty models against the timer | within 2% | 92 of 92 at each corner, largest 0.5% | met |

## State

- **RTL freeze** was declared at d80a202. Four changes followed, each called
  for by a report: one APS update bus a lane with the holding registers at the
  inserter, the lanes' status words merged in two registered groups, a copy of
  the sweep's `init` and `step_write` in each lane (three paths that timing
  reports showed crossing the die), and the extractor's skid entries behind its
  clock gate (the idle power check at 15.1%). The outline did not move for
  them.
- **Floorplan.** The outline fixed at freeze is a 3:2 die of 2,903.04 x
  1,935.36 um. The macros stand turned in seven columns of two, sized from a
  wiring budget and reviewed before they were built (`doc/specification.rst`,
  Floorplan; `doc/design_review.rst`, FP-1 to FP-11).
- **Size.** Synthesis gives 59,339 cells at `LANES` = 8, against the planned
  105,000 instances, and the final layout places 75,877 cells besides fillers.
- **Closure since Release 1.0** (`runs/closure_misses.rst`): a diode at each
  SRAM address pin whose gate the macro's abstract puts on Metal3, which the
  flow's antenna check could not see; the clock tree evened out after the
  capture roots and delayed leaves; the skid entries behind the extractor's
  clock gate; trunk pin-access rounds after detailed routing, and a trunk check
  that reads router patches by the metal they lie in.
- **Left as it is.** Mutant 14 of sign-off's run (scan enable inverted at the
  map's clock gate) survives: it changes no port in function, and sign-off's
  bench does not look inside the design. `make bench` watches the map's gated
  clock in the idle run and fails on that fault. The idle power and IR drop
  rest on the SRAM's typical view and on an assumed bump array.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. CI runs it through `.ci/run`: sign-off's source, bench, mutant and coverage checks, the bench with its watches, the flow at full size to the merged GDS, the wiring budget, sign-off's early check on the placed layout, the floorplan and flow checks with their planted faults, and the equivalence of the final netlist and the RTL with its planted fault. |
| `make signoff` | The whole sign-off from a clean build: the flow, the views, the sign-off command and the project's checks (about 40 minutes). |
| `make bench` | The eleven testbench runs in Verilator (about 20 s). |
| `make final` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, the timing ECO and the merged GDS, in `build/flow`. Each stage reruns only when the content of its inputs changes. |
| `make views` | The hand-off views from the final layout: GDS, LEF, netlists, SDC per mode, SPEF and Liberty per corner (`doc/integration.rst`). |
| `make checks` | The project's own checks of what sign-off does not measure (see `checks/README.rst`). |
| `make model` | The two Murphi protocol models (about 6 minutes, not in CI). |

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
