Release 1.0
===========

Release 1.0 of ``lpc_top`` is the hard block at the outline fixed at RTL
freeze, its hand-off views and the record of the sign-off run made on them.
**It is not signed off.** The one ``make signoff`` run on a clean checkout gave
SIGNOFF FAIL on one antenna net, and three of the project's checks miss their
limits. The views come from that run's routed database, the best one built, and
each open item is listed below with its figure.

Release
-------

========================  ==========================================================
Field                     Value
========================  ==========================================================
Commit                    30a537b, cloned into an empty folder with an empty
                          ``build/``
Tool versions             ``make tool-versions``, listed in ``tools/README.rst``
Command                   ``make signoff`` (39 minutes)
Verdict                   ``SIGNOFF FAIL lpc_top (not signed off): 28 passed;
                          failed: antenna; not applicable: lock, frozen, rebuilt,
                          levels, faults``
Run record                ``runs/freeze_signoff.rst``; sign-off's figures in
                          ``runs/signoff.csv`` at 30a537b, which its record check
                          matched (21 of 21)
Final GDS                 SHA-256 begins 6da0b469ee41a467
Die                       2,903.04 x 1,935.36 µm
========================  ==========================================================

Lock does not apply in the clone, which has no locked folder beside it. The
limits file of the repository is a copy of the locked one.

Sign-off checks
---------------

==============  ========  ========  ====================================================
Check           Result    Items     Figure or note
==============  ========  ========  ====================================================
design          pass      14 of 14
size            pass      2 of 2    59,395 cells after synthesis
structure       pass      7 of 7
bench           pass      15 of 15  sweep 1,024 cycles, latency 1,037 cycles
placement       pass      3 of 3    cells 1,427,670 µm², core 5,329,459 µm²
antenna         fail      0 of 1    net20226 at timer bank 0 ``A_ADDR[8]``, ratio
                                    224.86 against 200
grid            pass      7 of 7
crossings       pass      10 of 10
coverage        pass      3 of 3    100 % lines, 99.7 % branches
equiv           pass      6 of 6
macros          pass      7 of 7
parasitics      pass      3 of 3
electrical      pass      19 of 19  worst data slew 0.921 ns
slack           pass      39 of 39  setup +0.181 ns, hold +0.018 ns
corners         pass      12 of 12
constrained     pass      19 of 19
clocks          pass      16 of 16  port skew 0.250 ns at the slow corner
exceptions      pass      3 of 3
sdc             pass      23 of 23
gatesim         pass      22 of 22
rtl             pass      6 of 6
power           pass      4 of 4    94.11 mW on the workload
routing         pass      6 of 6    7.26 m of wire, 0 router violations
mutants         pass      2 of 2    29 of 30, 20 of 20 control
ir              pass      2 of 2    VDD 0.165 %, VSS 0.149 %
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

Project checks
--------------

===============================  ========  ==================================================
Target                           Result    Figure
===============================  ========  ==================================================
check-utilization-synthesis      pass      62.4 % against 62 %
check-utilization-placed         pass      64.8 %
check-utilization-tree           pass      65.8 %, worst region 58.7 %
check-utilization-final          pass      66.2 %
check-clock-tree                 fail      slow: insertion 2.708 ns, skew 0.620 ns;
                                           typical 1.606 and 0.370 ns; fast 1.142 and
                                           0.270 ns
check-clock-slew                 pass      0.315 ns worst, 0 of 17,643 pins over
check-clock-trunks               fail      9 of 454 nets, 45 shapes
check-tm2-spacing                pass      0 places
check-scan                       pass      16 chains
check-xprop-rtl                  pass
check-xprop-netlist              pass
check-idle-power                 fail      9.197 / 60.938 mW = 15.1 %
check-views                      pass      92 of 92 at each corner
budget                           pass      every cut under 70 %
check-floorplan                  pass      97 of 97
===============================  ========  ==================================================

The flow check, the equivalence check and the checks on their bad inputs run
in CI (``make ci``) and were not part of this run.

Open items
----------

======================  ==============================  ============================
Key                     Figure                          Run
======================  ==============================  ============================
lpc_top:antenna:nets    1 net, ratio 224.86             ``make signoff`` at 30a537b
check_clock_tree        skew 0.620 ns                   ``make signoff`` at 30a537b
check_clock_trunks      9 of 454 nets                   ``make signoff`` at 30a537b
check_idle_power        15.1 %                          ``make signoff`` at 30a537b
======================  ==============================  ============================

``signoff/pending`` gives the cause of each.

Delivered views
---------------

``make views`` in the same run wrote the views into ``build/flow/views``. The
first 16 hexadecimal digits of each file's SHA-256:

=================================  ================
File                               SHA-256
=================================  ================
``lpc_top.gds``                    6da0b469ee41a467
``lpc_top.lef``                    262ea220b53fcc80
``lpc_top.v``                      2f1d8ecff6d7bf3b
``lpc_top_physical.v``             09afdf969de45609
``lpc_top_func.sdc``               b3a323ba87a05018
``lpc_top_shift.sdc``              1047ae28aa07a90a
``lpc_top_slow.lib``               0238b9c991943ad2
``lpc_top_typical.lib``            0c2a63e0be3f4f4b
``lpc_top_fast.lib``               d3750ed4b609063f
``lpc_top_slow.spef``              f5b88cf514289f1b
``lpc_top_typical.spef``           5122472ae2643e5d
``lpc_top_fast.spef``              f54a56b5a180c7c6
=================================  ================
