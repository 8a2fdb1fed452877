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
`8_final.def`, signal wires hidden): fourteen SRAM macros turned a quarter in
seven columns of two, the logic of each bank in the channel that its pins face,
and the clock and control pins on the south edge. The framer pins lie on the
west edge and the fabric pins on the east.

@VERDICT@

## Targets and results

Figures are from one `make signoff` run on a clean clone of commit @COMMIT@
with an empty `build/` (run record `runs/release_1_2_signoff.rst`): Release
1.1's layout rebuilt, the ECO on it, both sign-off runs and the project's checks
on both layouts in the same build. The Release 1.2 column is the changed layout.

| Target | Limit | Release 1.2 | Release 1.1 | State |
|---|---|---|---|---|
@TABLE@

### The ECO

| Figure | Goal | Result |
|---|---|---|
@ECO@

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

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. CI runs it through `.ci/run`: sign-off's source, bench, mutant and coverage checks on both configurations, the benches with their watches, the flow at full size to the merged GDS, the wiring budget, sign-off's early check on the placed layout, the floorplan and flow checks with their planted faults, the ECO on the rebuilt database, and the equivalence of both final netlists with their RTL. |
| `make signoff` | The whole sign-off from a clean build: Release 1.1's flow and views, the ECO and its views, both sign-off runs and the project's checks on both layouts (about @MINUTES@ minutes). |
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
