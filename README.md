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

![Placed layout](doc/layout.png)

The picture is the placed layout (`make picture`): SRAM macros in green, the
three logic bands and the west zone in grey, the hatched vertical channels, the
framer pins on the west edge, the fabric pins on the east and the ring, clock,
reset and scan pins on the south.

**The design is not signed off.** The state below comes from the runs named in
each row. Open items are listed in `signoff/pending` and at the end of this page.

## Targets and results

Figures are from commit 09736bf (layout snapshot `build/snap_b`), unless a row
says otherwise: the whole sign-off run `signoff run signoff/lpc_top.toml -D
flow=build/snap_b -j 8` (run record `runs/second_full_signoff.rst`), the
project's checks (`make checks`), and the bench (`make bench`).

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, with OCV, the long-life derate and 240 ps uncertainty | 125 MHz (8.0 ns) | setup slack +0.156 ns | met |
| Hold at every corner, 50 ps uncertainty, capture clock derated | 0 ns | +0.020 ns (fast corner) | met |
| Register-ring clock, asynchronous | 25 MHz | met; crossings 10 of 10 schemes | met |
| Modes | func, shift at 25 MHz | both timed at three corners, 39 of 39 slack items | met |
| I/O budgets | 45%, 50%, 40% from mean arrival | sdc 23 of 23, clocks 16 of 16 | met |
| Clock insertion delay, core domain | under 3.0 ns | 2.848 ns (slow) | met |
| Clock skew, every sink including macros | under 0.6 ns | 0.501 ns (slow) | met |
| Clock-path slew, every pin, each corner and mode | 0.4 ns | 0.282 ns | met |
| Data slew | 1.0 ns | 2.393 ns on the constant-one tree; scan-enable tree and map mask pins also over | **open** |
| Clock trunks on Metal4 and Metal5 at 0.40 um | all trunk nets | 348 of 447 nets fail | **open** |
| Idle power over full load, standard cells | at most 15% | 8.41 / 62.01 mW = 13.6% | met |
| Static IR drop per rail | under 3% | ir 2 of 2 items passed (assumed 200 um bump array) | met |
| Outline 3:2 at 62% utilization | 62% | 53.8% placed on the plan's outline; the freeze outline is computed but not yet routable | **open** |
| Region density after tree and repair | at most 65% | band 1 C 66.3% | **open** |
| Pin edges, layers, macro orientation, keep-outs | plan | floorplan check 81 of 83, misses as above | met |
| Sweep period at 8 lanes | 1,024 cycles | 1,024 | met |
| Protection latency | 1,600 cycles | 1,037 | met |
| DRC, LVS, antennas, routing | clean | LVS 10 of 10, 0 router violations, antennas clean; DRC 0 markers in the first whole run (928084f) | met |
| Equivalence of the final netlist and the RTL | proved | equiv, rtl and the project's `make equivalence` pass | met |
| Mutants and coverage | 85%, 90% | 29 of 30, 20 of 20 control; 100% lines, 99.7% branches | met |

The whole run gave SIGNOFF FAIL: 27 checks passed, electrical was open (listed
in `signoff/pending`), structure failed on 44 transmit data bits that the
message format holds at 0, which are now listed with their reason (structure
alone then passed on the same layout), and record had no row yet, which a
`--record` run on the same layout has since written (`runs/signoff.csv`).
Open items, each with its figure and cause, are in `signoff/pending`. A Liberty
model's output arcs lack the derate (see `doc/integration.rst`).

## State

- **RTL freeze** is declared at commit d80a202. Every later RTL change needs a
  reason from a report, a review or a failing test. The outline computed at
  freeze from the synthesised netlist with scan flops (1.203 mm2 of cells and
  2.101 mm2 of macros at 62%) is a 3:2 die of about 2,902 x 1,935 um with a core
  of about 2,842 x 1,875 um (5.33 mm2), 30 um inside the die. The layout still
  uses the plan's outline (3,190 x 2,128 um), because the first run at the
  freeze outline overflowed global routing between bands 1 and 2
  (`runs/freeze_outline.rst`).
- **Size.** Synthesis gives 58,537 cells (54,292 logic cells), against the
  planned 105,000 instances, with `LANES` at 8 as planned. At 4 lanes the design
  would be smaller still, so 8 is the nearer setting. Placement holds about
  75,600 cells with scan, tree and repair buffers.
- **Closed** at the commit above: function, equivalence, crossings, timing in
  both modes, clock tree, routing, LVS, antennas, power and drop, and the two
  bench goals.
- **Open:** data slew, the trunk rule, the freeze outline, one region's density
  and the Liberty output arcs. Flat timing across a hierarchy does not apply: the
  block is one level.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. CI runs it through `.ci/run`: sign-off's source, bench, mutant and coverage checks, the flow at full size to the merged GDS, sign-off's early check on the placed layout, the floorplan and flow checks with their planted faults, and the equivalence of the final netlist and the RTL with its planted fault. |
| `make bench` | The eleven testbench runs in Verilator (about 20 s). |
| `make final` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing and the merged GDS, in `build/flow`. Each stage reruns only when the content of its inputs changes. |
| `make checks` | The project's own checks of what sign-off does not measure (see `checks/README.rst`). |
| `make model` | The two Murphi protocol models (about 6 minutes, not in CI). |
| `signoff run signoff/lpc_top.toml` | The whole sign-off (about 75 minutes). |

The tools each step uses, and their versions, are in `tools/README.rst`.
`build/` should be a link to a scratch folder; nothing in it is committed.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers and protection logic.
- `doc/microarchitecture.rst`: units and their cycle timing.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/design_review.rst`: the review cases and what covers each.
- `runs/`: the run table and a record of each run that decided something.
- `murphi/README.rst`: the protocol models, what they found and leave out.
