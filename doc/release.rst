Releases of lpc_top
===================

Every release is rebuilt and signed off from a clean checkout of its release
commit with the command below, run in an empty folder with an empty ``build/``.
Releases 2.0 and 2.1 are built from RTL. Releases 1.2 and 1.3 were made as ECOs
on the routed database of the release before, and their commits hold the ECO
scripts, patches and sign-off configurations that ``make signoff`` runs after
rebuilding Release 1.1. The main line holds Release 2.1. The views write the
GDS with fixed time stamps from Release 1.2 on, so a rebuild of the same commit
gives the same bytes.

Rebuilding a release
--------------------

=======  =======  ========================================  ==========================================
Release  Commit   Command and what it signs off             Last run that did so
=======  =======  ========================================  ==========================================
2.1      aefecb6  ``make signoff``: the flow from RTL,      One ``make signoff`` on a clean clone of
                  sign-off of ``signoff/lpc_top.toml``      aefecb6 beside the locked folder (107
                  and the project checks                    minutes), SIGNOFF PASS, views GDS
                                                            cc230e7d8d17c2df
                                                            (``runs/release_2_1.rst``)
2.0      4c96715  ``make signoff``: the flow from RTL,      One ``make signoff`` on a clean clone of
                  sign-off of ``signoff/lpc_top.toml``      4c96715 beside the locked folder (67
                  and the project checks                    minutes), SIGNOFF PASS, views GDS
                                                            5fe958a6ea078a95
                                                            (``runs/release_2_0.rst``)
1.3      9d67d71  ``make signoff``: Release 1.1 rebuilt,    One ``make signoff`` on a clean clone of
                  both ECOs, sign-off of                    9d67d71 (93 minutes), SIGNOFF PASS on all
                  ``signoff/lpc_top.toml``,                 three configurations, views GDS
                  ``signoff/lpc_top_eco.toml`` and          516b3307c5cce77d
                  ``signoff/lpc_top_eco2.toml`` and the     (``runs/release_1_3_signoff.rst``)
                  project checks on the three layouts
1.2      fa0cab6  ``make signoff``: Release 1.1 rebuilt,    One ``make signoff`` on a clean clone of
                  the ECO, sign-off of                      fa0cab6 (57 minutes), SIGNOFF PASS on both,
                  ``signoff/lpc_top.toml`` and              views GDS e102954b6eef2f98
                  ``signoff/lpc_top_eco.toml`` and the      (``runs/release_1_2_signoff.rst``)
                  project checks on both layouts
1.1      4e7dac9  ``make signoff``: the flow from RTL,      One ``make signoff`` on a clean clone of
                  sign-off of ``signoff/lpc_top.toml``      4e7dac9 (40 minutes), SIGNOFF PASS
                  and the project checks                    (``runs/final_signoff.rst``). Later whole
                                                            runs at fa0cab6 and 9d67d71 rebuilt
                                                            it with views GDS d0d583cb2132d7c6
=======  =======  ========================================  ==========================================

A clone placed beside a locked folder also runs the lock check against it.
The runs above were made in clones without one (1.1 and 1.2) or beside the
locked folder of their time (1.3).

Release 2.1
-----------

Release 2.1 of ``lpc_top`` is Release 2.0 with three rules mended
(*Specification of lpc_top*, Release 2.1): the wait-to-restore and
do-not-revert states survive a defect on working that clears at both ends at
once, an update waiting for a lane output register leaves within a stated
bound, and a message that could merge no longer waits behind another stream's
message. It is built again from RTL with the footprint and pins of Release 2.0,
whose LEF it replaces. ``ID`` reads 0x4C50_4305. **It is signed off.**

========================  ==========================================================
Field                     Value
========================  ==========================================================
Commit                    aefecb6, cloned into an empty folder beside the locked
                          folder, with an empty ``build/``
Command                   ``make signoff`` (107 minutes, with a CI run beside it)
Verdict                   ``SIGNOFF PASS lpc_top: 30 passed; not applicable:
                          frozen, rebuilt, levels, faults``
Project checks            12 of 12, models 3 of 3, budget, floorplan 97 of 97; the
                          judged layout did not change after its views
LEF                       equal to Release 2.0's in size and every pin's layers and
                          shapes (``make lef-compare``)
Run record                ``runs/release_2_1.rst``
Views GDS, SHA-256        cc230e7d8d17c2df
========================  ==========================================================

Open items: ``signoff/pending`` is empty. In the function (*Design review*):
R5-3 and R5-4 stay open with their reasons, pairs with a far end on an older
release still move traffic in the cases that the interface page lists, and
mutants 14, 91, 93, 101 and 102 of sign-off's mutant run survived in the release
run. The bench gained ``owed_entry`` for 91 and 101 after it, and 93 and 102
are equivalent by reading the RTL (README, State).

Release 2.0
-----------

Release 2.0 of ``lpc_top`` is the block built again from RTL: Release 1.3's
function written into the units (54cc421, proved equal by ``make
fold-equivalence``), the rules of *Specification of lpc_top*, Release 2.0, and
the footprint and pins of Release 1.3, whose LEF it replaces. ``ID`` reads
0x4C50_4304. **It is signed off.**

========================  ==========================================================
Field                     Value
========================  ==========================================================
Commit                    4c96715, cloned into an empty folder beside the locked
                          folder, with an empty ``build/``
Command                   ``make signoff`` (67 minutes)
Verdict                   ``SIGNOFF PASS lpc_top: 30 passed; not applicable:
                          frozen, rebuilt, levels, faults``
Project checks            12 of 12, models 3 of 3, budget, floorplan 97 of 97; the
                          judged layout did not change after its views
LEF                       equal to Release 1.3's in size and every pin's layers and
                          shapes (``make lef-compare``)
Run record                ``runs/release_2_0.rst``
Views GDS, SHA-256        5fe958a6ea078a95
========================  ==========================================================

Open items: ``signoff/pending`` is empty. In the function (*Design review*,
Review of Release 2.0): R5-1, R5-3 and R5-4 stay open with their reasons, and
pairs with a far end on an older release still move traffic in the cases that
the specification lists. Mutants 14 and 15 of sign-off's mutant run survived
in the release run; the bench gained per-lane latch cases for 15 after it
(README, State).

Release 1.3
-----------

Release 1.3 of ``lpc_top`` is Release 1.2 with the exercise and do-not-revert
rules changed so that an exercise never moves traffic, made as a second ECO on
Release 1.2's routed database (*Interface of lpc_top*, Protection logic and
Exercises and the do-not-revert state; *Specification of lpc_top*, Change after
Release 1.2). ``ID`` reads 0x4C50_4303. **It is signed off.** The one ``make
signoff`` run on a clean checkout rebuilt Release 1.1, ran both ECOs, and gave
SIGNOFF PASS on the configurations of Releases 1.1, 1.2 and 1.3, and every
project check passed on the three layouts in the same build.

Release
~~~~~~~

========================  ==========================================================
Field                     Value
========================  ==========================================================
Commit                    9d67d71, cloned into an empty folder beside the locked
                          folder, with an empty ``build/``
Command                   ``make signoff`` (93 minutes)
Verdict, Release 1.1      ``SIGNOFF PASS lpc_top: 30 passed; not applicable:
                          frozen, rebuilt, levels, faults``
Verdict, Release 1.2      ``SIGNOFF PASS lpc_top_eco: 31 passed; not applicable:
                          rebuilt, levels, faults``
Verdict, Release 1.3      ``SIGNOFF PASS lpc_top_eco2: 31 passed; not applicable:
                          rebuilt, levels, faults``
Project checks            12 of 12, models 3 of 3, budget, floorplan 97 of 97, on
                          each layout; no judged layout changed after its views
Run record                ``runs/release_1_3_signoff.rst``
Views GDS, SHA-256        516b3307c5cce77d (rebuilt in the same run: Release 1.2's
                          e102954b6eef2f98, Release 1.1's d0d583cb2132d7c6)
========================  ==========================================================

The second ECO
~~~~~~~~~~~~~~

===============================  ===========  ==================================
Figure                           Goal         Result
===============================  ===========  ==================================
cells_added                      6,000        4,399
cells_removed                    0            0
cells_moved                      0            0
cells_resized                    none set     7
nets_rerouted                    18,000       12,666
frozen                           6 of 6       ports, pins, pin order, outline,
                                              clock tree, placement unchanged
setup, slow / hold, fast         0 ns         +0.131 ns / +0.067 ns
===============================  ===========  ==================================

Open items
~~~~~~~~~~

``signoff/pending`` is empty. In the function (*Design review*, Review of the
change after Release 1.2): M4-1 and R4-1, an exercise between ends whose
revertive settings differ can still return the pair to working, which the
interface page meets with an operating rule; M4-2, a far end on Release 1.2 or
1.1 can still move traffic on an exercise at that end, which the integration
notes meet by changing both ends of a group together; R4-3, R4-5 and R4-6 keep
Release 1.1's rules and are proposed for the next change. Mutant 14 of
sign-off's mutant run survives in all three configurations. The protocol
model's mutant runs were not repeated for this release.

Release 1.2's release record lists project checks that its ``make signoff``
took on a layout rebuilt from the patched RTL (its ECO checks remade Release
1.1's synthesis, ``runs/release_1_3_signoff.rst``); its sign-off runs, made
before, judged its own layout. This release's run checks Release 1.2's own
layout, with the results above.

Release 1.2
-----------

Release 1.2 of ``lpc_top`` is Release 1.1 with the manual switch to working,
made as an ECO on Release 1.1's routed database (*Interface of lpc_top*,
Protection logic; *Specification of lpc_top*, Change after Release 1.1).
**It is signed off.** The one ``make signoff`` run on a clean checkout rebuilt
Release 1.1, ran the ECO, and gave SIGNOFF PASS on both configurations, and
every project check passed on both layouts in the same build.

Release
~~~~~~~

========================  ==========================================================
Field                     Value
========================  ==========================================================
Commit                    fa0cab6, cloned into an empty folder with an empty
                          ``build/``
Command                   ``make signoff`` (57 minutes)
Verdict, Release 1.1      ``SIGNOFF PASS lpc_top: 29 passed; not applicable: lock,
                          frozen, rebuilt, levels, faults``
Verdict, ECO              ``SIGNOFF PASS lpc_top_eco: 30 passed; not applicable:
                          lock, rebuilt, levels, faults``
Project checks            12 of 12, models 3 of 3, budget, floorplan 97 of 97, on
                          each layout; no judged layout changed after its views
Run record                ``runs/release_1_2_signoff.rst``
Views GDS, SHA-256        e102954b6eef2f98 (Release 1.1's, rebuilt: d0d583cb2132d7c6)
========================  ==========================================================

The views write the GDS with fixed time stamps, so the hash above identifies
the layout: a rebuild of the same commit gives the same bytes. Release 1.1's
hash below was taken from a GDS with the time of its build in it, and a rebuild
does not reproduce it; its rebuilt views GDS reads d0d583cb2132d7c6 in both
whole runs of this release.

The ECO
~~~~~~~

===============================  ===========  ==================================
Figure                           Goal         Result
===============================  ===========  ==================================
cells_added                      5,000        4,089
cells_removed                    0            0
cells_moved                      0            0
nets_rerouted                    11,000       9,425
frozen                           6 of 6       ports, pins, pin order, outline,
                                              clock tree, placement unchanged
setup, slow / hold, fast         0 ns         +0.164 ns / +0.068 ns
===============================  ===========  ==================================

Open items
~~~~~~~~~~

``signoff/pending`` is empty. In the function of the change, its protocol
model shows that clearing an exercise from DNR returns a non-revertive pair to
working (M3-1) and that crossing exercises do the same (M3-2); the review cases
R3-1 to R3-3, R3-6 and R3-7 stay open with their reasons (*Design review*). The
bench's strict check of the selectors after an exercise ends
(``+exercise_end_strict``) fails on four cases for that reason. Mutant 14 of
sign-off's mutant run survives in both configurations.

Release 1.1
-----------

Release 1.1 of ``lpc_top`` is the hard block at the outline fixed at RTL
freeze, its hand-off views and the record of the sign-off run made on them.
**It is signed off.** The one ``make signoff`` run on a clean checkout gave
SIGNOFF PASS, and every project check passed in the same build. It replaces
Release 1.0 (30a537b), which was not signed off: one antenna net, clock skew
0.620 ns, 9 trunk nets and idle power at 15.1 % were open there
(``runs/freeze_signoff.rst``); ``runs/closure_misses.rst`` records how each was
closed.

Release
~~~~~~~

========================  ==========================================================
Field                     Value
========================  ==========================================================
Commit                    4e7dac9, cloned into an empty folder with an empty
                          ``build/``
Tool versions             ``make tool-versions``, listed in ``tools/README.rst``
Command                   ``make signoff`` (40 minutes)
Verdict                   ``SIGNOFF PASS lpc_top: 29 passed; not applicable: lock,
                          frozen, rebuilt, levels, faults``
Run record                ``runs/final_signoff.rst``; sign-off's figures in
                          ``runs/signoff.csv`` at 4e7dac9, which its record check
                          matched (21 of 21)
Final GDS                 SHA-256 begins 9e3ff374a652d40e
Die                       2,903.04 x 1,935.36 µm
========================  ==========================================================

Lock does not apply in the clone, which has no locked folder beside it. The
limits file of the repository is a copy of the locked one.

Sign-off checks
~~~~~~~~~~~~~~~

==============  ========  ========  ====================================================
Check           Result    Items     Figure or note
==============  ========  ========  ====================================================
design          pass      14 of 14
size            pass      2 of 2    59,339 cells after synthesis
structure       pass      7 of 7
bench           pass      15 of 15  sweep 1,024 cycles, latency 1,037 cycles
placement       pass      3 of 3    cells 1,414,220 µm², core 5,329,459 µm²
antenna         pass      1 of 1    0 nets
grid            pass      7 of 7
crossings       pass      10 of 10
coverage        pass      3 of 3    100 % lines, 99.7 % branches
equiv           pass      6 of 6
macros          pass      7 of 7
parasitics      pass      3 of 3
electrical      pass      19 of 19  worst data slew 0.464 ns (slow)
slack           pass      39 of 39  setup +0.164 ns, hold +0.047 ns
corners         pass      12 of 12
constrained     pass      19 of 19
clocks          pass      16 of 16  port skew 0.143 ns at the slow corner
exceptions      pass      3 of 3
sdc             pass      23 of 23
gatesim         pass      22 of 22
rtl             pass      6 of 6
power           pass      4 of 4    91.25 mW on the workload
routing         pass      6 of 6    7.20 m of wire, 0 router violations
mutants         pass      2 of 2    29 of 30, 20 of 20 control
ir              pass      2 of 2    VDD 0.164 %, VSS 0.130 %
lvs             pass      10 of 10
drc             pass      3 of 3    0 markers
goals           pass      4 of 4    die 5.618 mm²
record          pass      21 of 21
lock            n/a                 no locked folder beside the clone
frozen          n/a                 the configuration freezes nothing
rebuilt         n/a                 no view is listed for rebuilding
levels          n/a                 no macro is a hardened block
faults          n/a                 no project fault is listed
==============  ========  ========  ====================================================

The mutant that survives is number 14: the scan enable inverted at the map's
clock gate, which changes no port in function and shows only as a gated clock
that never stops. ``make bench`` watches that clock in the idle run and fails
on this fault; sign-off's bench does not reach inside the block.

Project checks
~~~~~~~~~~~~~~

===============================  ========  ==================================================
Target                           Result    Figure
===============================  ========  ==================================================
check-utilization-synthesis      pass      62.3 % against 62 %
check-utilization-placed         pass      64.8 %
check-utilization-tree           pass      65.8 %, densest region 57.9 %
check-utilization-final          pass      66.0 %, densest region 58.1 %
check-clock-tree                 pass      slow: insertion 2.698 ns, skew 0.475 ns;
                                           typical 1.595 and 0.274 ns; fast 1.130 and
                                           0.193 ns
check-clock-slew                 pass      0.334 ns worst, 0 of 17,747 pins over
check-clock-trunks               pass      0 of 494 nets; 8 router patches within
                                           trunk-width metal
check-tm2-spacing                pass      0 places
check-scan                       pass      16 chains
check-xprop-rtl                  pass
check-xprop-netlist              pass
check-idle-power                 pass      7.359 / 60.179 mW = 12.2 %
check-views                      pass      92 of 92 at each corner
budget                           pass      every cut under 70 %
check-floorplan                  pass      97 of 97
===============================  ========  ==================================================

The flow check, the equivalence check and the checks on their bad inputs run
in CI (``make ci``) and were not part of this run.

Open items
~~~~~~~~~~

None. ``signoff/pending`` is empty.

Delivered views
~~~~~~~~~~~~~~~

``make views`` in the same run wrote the views into ``build/flow/views``. The
first 16 hexadecimal digits of each file's SHA-256:

=================================  ================
File                               SHA-256
=================================  ================
``lpc_top.gds``                    9e3ff374a652d40e
``lpc_top.lef``                    9d113c905b01255b
``lpc_top.v``                      53f1fbb637641939
``lpc_top_physical.v``             a3a9322709bf3cc1
``lpc_top_func.sdc``               ccb92e006860e683
``lpc_top_shift.sdc``              b0b1dcbc5c07b2fa
``lpc_top_slow.lib``               9d5ded6f95058585
``lpc_top_typical.lib``            a17d21ff61a49083
``lpc_top_fast.lib``               39ad136a6440ebba
``lpc_top_slow.spef``              5e5144b14f85f31c
``lpc_top_typical.spef``           d30dbd6444485bfc
``lpc_top_fast.spef``              208867bb11bdc1e1
=================================  ================
