Release 1.2 sign-off
====================

Two whole ``make signoff`` runs were made for Release 1.2, each on a clean
clone with an empty ``build/``: Release 1.1's flow and views, the ECO and its
views, the two sign-off runs side by side, then the project's checks on each
layout.

First run, 09400e3
------------------

Both configurations gave SIGNOFF PASS (Release 1.1: 29 passed; ECO: 30
passed). Release 1.1's checks passed 12 of 12, and the ECO's 11 of 12: the scan
check found chain 8 cut at ``g_lane[7].u_lane.rd_data[49]``, whose scan path
ran through a gate of the change. ``make signoff`` ended with::

    signoff: commands exit 0, Release 1.1 checks exit 0, ECO checks exit 2

The cause and the fix are in ``eco_manual_switch.rst``.

Release run, fa0cab6
--------------------

``make signoff`` took 57 minutes and ended with::

    SIGNOFF PASS lpc_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lpc_top_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    checks: 12 passed, 0 failed, 0 skipped
    checks: 12 passed, 0 failed, 0 skipped
    signoff: commands exit 0, Release 1.1 checks exit 0, ECO checks exit 0

Lock does not apply in the clone, which has no locked folder beside it.

=================================  ====================  ====================
Figure                             Release 1.1           Release 1.2 (ECO)
=================================  ====================  ====================
Setup, func slow                   +0.164 ns             +0.164 ns
Hold, func fast                    +0.047 ns             +0.068 ns
Worst data slew                    0.464 ns              0.914 ns
Port skew                          0.143 ns              0.135 ns
Insertion, skew (slow)             2.698, 0.475 ns       2.701, 0.468 ns
Clock-path slew                    0.334 ns              0.334 ns
Trunk nets failing                 0 of 494              0 of 494
Idle power                         12.2 %                12.1 %
IR drop VDD, VSS                   0.164, 0.130 %        0.164, 0.130 %
Power of the workload              91.25 mW              91.57 mW
Placed cells                       75,877                79,966
Densest region, final              58.1 %                58.6 %
Mutants, coverage                  29 of 30, 99.7 %      29 of 30, 99.7 %
cells added, removed, moved        n/a                   4,089, 0, 0
nets rerouted                      n/a                   9,425
=================================  ====================  ====================

The mutant that survives in both is the scan enable inverted at the map's
clock gate. The ECO's worst data slew is at a pin of a Release 1.1 gate
(``_048890_/A``); why that pin's slew rose from Release 1.1's figure was not
read.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of 7751111 in
15 minutes, every step, the ECO's included. The commits after it change
documents only.
