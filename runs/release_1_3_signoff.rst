Release 1.3 sign-off
====================

Whole ``make signoff`` runs for Release 1.3, each on a clean clone with an empty
``build/``: Release 1.1's flow and views, the first ECO and its views, the second
ECO and its views, the sign-off runs of Releases 1.1 and 1.2 side by side, then
Release 1.3's beside Release 1.1's project checks, then the project checks of
Releases 1.2 and 1.3.

First run, 96cbd7d
------------------

Releases 1.1 and 1.2 gave SIGNOFF PASS, as in their release runs, and Release
1.1's project checks passed 12 of 12. Release 1.3's sign-off failed its
electrical check (9 of 19 items: fanout, SRAM pin slew and data slew); the run
was stopped while its DRC ran. What failed and how the ECO mends it is in
``eco_exercise.rst`` (Electrical check of trial 30). The project checks of the
later trial layouts, run in the working build, found the trunk nets and lane
fences recorded there too.

Record run, cc47f31
-------------------

``signoff run signoff/lpc_top_eco2.toml --record`` in the working build, on the
layout of trial 33, gave ``SIGNOFF PASS lpc_top_eco2: 30 passed; not applicable:
rebuilt, levels, faults, record`` (lock passed against the locked folder) and
wrote the rows of ``signoff.csv`` that later runs' record check compares.
The project checks on that layout passed 12 of 12, models 3 of 3, budget and
floorplan 97 of 97.

Run at 8227e07
--------------

All three sign-off runs gave SIGNOFF PASS (Release 1.1: 29 passed; Release
1.2: 30; Release 1.3: 30, its record check included), and Release 1.1's project
checks passed 12 of 12. The views GDS of Release 1.3 read the same SHA-256 as
the working build's (516b3307c5cce77d), and the ECO wrote the same DEF
(352f8b53e7be5c4d). The run then went wrong in the project checks of the ECO
layouts. Release 1.2's checks pass the changed RTL to make as ``RTL_FILES``,
which Release 1.1's synthesis stage also reads, and their floorplan and budget
targets depend on the ECO layout and so on every stage of Release 1.1: make
synthesized Release 1.1 again from the patched RTL (59,568 cells), rebuilt its
flow and Release 1.2's ECO, and Release 1.2's checks passed on that rebuilt
layout, not on the signed-off one. Release 1.3's checks then had to rebuild
their layout on it, and the ECO script stopped there
(``dbInst_getGroup: the object was destroyed``, on a start layout that was not
Release 1.2's). ``make signoff`` ended with::

    signoff: Release 1.1 and 1.2 commands exit 0, Release 1.3 command and Release 1.1 checks exit 0, Release 1.2 checks exit 0, Release 1.3 checks exit 2

The recipe is Release 1.2's: a whole run of Release 1.2's ``make signoff`` in
the working area shows the same rebuild during its ECO checks, so the project
checks in Release 1.2's release record were taken on such a rebuilt layout.
The checks now keep make from remaking Release 1.1's synthesis (``-o``), and
``make signoff`` fails if any of the three judged DEFs changes after its views
are written.

Release run, 9d67d71
---------------------

``make signoff`` on a clean clone of 9d67d71 beside the locked folder, with
``build/`` a link to an empty folder, on 15 cores with nothing else running but
light tasks; 93 minutes (5,604 s). Release 1.1's synthesis ran once; the
other syntheses were the two ECOs' own. It ended with::

    SIGNOFF PASS lpc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lpc_top_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lpc_top_eco2: 31 passed; not applicable: rebuilt, levels, faults
    checks: 12 passed, 0 failed, 0 skipped          (Release 1.1, 1.2 and 1.3 in turn)
    signoff: Release 1.1 and 1.2 commands exit 0, Release 1.3 command and Release 1.1 checks exit 0, Release 1.2 checks exit 0, Release 1.3 checks exit 0, layouts unchanged since the views exit 0

The lock check ran and passed in all three configurations. The views GDS read
SHA-256 d0d583cb2132d7c6 (Release 1.1), e102954b6eef2f98 (Release 1.2) and
516b3307c5cce77d (Release 1.3), as in the run at 8227e07, and the second ECO
wrote the DEF 352f8b53e7be5c4d, as in the working build and the two clean
clones of 8227e07: the third clean build of the same layout. Release 1.2's
project checks were taken on its own layout this time.

Sign-off's figures (``build/signoff/*/report.json``) and the project checks
(the run's log):

=================================  ==================  ==================  ==================
Figure                             Release 1.1         Release 1.2         Release 1.3
=================================  ==================  ==================  ==================
Setup, func slow / typ / fast      +0.164 / +2.317 /   +0.164 / +2.321 /   +0.131 / +2.319 /
                                   +2.911 ns           +2.913 ns           +2.911 ns
Hold, func slow / typ / fast       +0.294 / +0.149 /   +0.296 / +0.180 /   +0.295 / +0.179 /
                                   +0.047 ns           +0.068 ns           +0.067 ns
Setup, shift slow / typ / fast     +17.624 / +18.668   +17.620 / +18.666   +17.616 / +18.664
                                   / +19.031 ns        / +19.029 ns        / +19.027 ns
Hold, shift slow / typ / fast      +0.294 / +0.149 /   +0.296 / +0.180 /   +0.295 / +0.179 /
                                   +0.047 ns           +0.068 ns           +0.067 ns
Worst data slew                    0.464 ns            0.914 ns            0.901 ns
Port skew                          0.143 ns            0.135 ns            0.137 ns
Insertion, skew (slow)             2.698, 0.475 ns     2.701, 0.468 ns     2.705, 0.461 ns
Clock-path slew                    0.334 ns            0.334 ns            0.334 ns
Trunk nets failing                 0 of 494            0 of 494            0 of 494
Idle power                         12.2 %              12.1 %              12.0 %
IR drop VDD, VSS                   0.164, 0.130 %      0.164, 0.130 %      0.164, 0.130 %
Power of the workload              91.25 mW            91.57 mW            91.83 mW
Placed cells                       75,877              79,966              84,365
Cell area                          1,414,220 um2       1,458,378 um2       1,504,070 um2
Densest region, final              58.1 %              58.6 %              60.5 %
Wiring budget, rows                38.2, 35.5 %        41.8, 39.8 %        44.6, 44.6 %
Floorplan check                    97 of 97            97 of 97            97 of 97
Mutants, coverage                  29 of 30, 99.7 %    29 of 30, 99.7 %    29 of 30, 99.7 %
cells added, removed, moved        n/a                 4,089, 0, 0         4,399, 0, 0
cells resized, nets rerouted       n/a                 0, 9,425            7, 12,666
=================================  ==================  ==================  ==================

Release 1.1's wiring budget is read on its placed layout, the ECOs' on their
routed ones. The lane fences of Release 1.3 read 63.0 to 64.0 % full. The
wiring budget's rows of Release 1.2 read 41.8 and 39.8 % here, on its own
layout; the Release 1.2 README gave 40.0 and 37.9 %, read on the layout that its
release run had rebuilt. The router's share of the row tracks, which the check
prints beside the budget, reads 74.4 % in both rows of Release 1.3 (69.7 and
66.4 % in Release 1.2). The mutant that survives in all three is the scan
enable inverted at the map's clock gate.

Release 1.3's checks in this run, in the order they ended (times left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  frozen       6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        39 of 39 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed

CI
--

``.ci/run`` with an empty ``HOME``, on clean clones, each alone on the machine:

- 17e815e (the release commit's code with its records): every step passed in
  46 minutes (2,746 s). Its sources and benches ran as one list beside the
  layouts, and took 44 of the 46 minutes; the layouts ended after 7.5.
  Release 1.3's two bench steps took 19 of them, mostly compiling the bench,
  and its sign-off run 11.6.
- c89dd58 (tree of d64e5d6): Release 1.3's benches and sign-off run as a list
  of their own, and the benches compile on four jobs. Every step passed in 25
  minutes (1,494 s). Release 1.3's list took 23.5 minutes (bench 6.6, its bad
  input 6.3, sign-off on sources, bench, mutants and coverage 10.6); its layout
  stage and the guard's bad input took 2.5 minutes in the layouts list, and its
  two equivalence steps 1.5 minutes at the end.

The commits after 9d67d71 change documents, CI's step lists and the number of
compile jobs of the bench (``tb/tb.mk``); ``make signoff`` runs none of CI's
lists, and the job count changes only how fast a bench compiles.
