Floorplan at the freeze outline
===============================

The first run at the outline fixed at RTL freeze kept the plan's three columns
and five rows of macros and failed global routing between bands 1 and 2
(``freeze_outline.rst``). This record follows the floorplan that replaced it,
seven columns of two macros turned R90 and MXR90, from the first placement to
the first routed layout. The trials up to the last row of the first table ran
the stage scripts directly on the frozen netlist (58,730 cells, d80a202) in
folders of their own under ``build/``, with the flow of the commit named. The
last rows ran ``make final`` on a clean folder.

Placement and tree
------------------

Slacks are setup at the slow corner with the derates, in ns, at placement
(ideal clocks) and after the tree and its repair. Densities are of the plan
regions at placement.

====  =====================================  =========  ========  =====  ==========  =========  ========
Run   Change                                 Register   TNS       Read   Densest     Tree skew  Global
                                             at place   at place         region      and slack  route
====  =====================================  =========  ========  =====  ==========  =========  ========
1     Macros turned, flush north, west zone  -2.489     -5,715    -1.26  south band  not built  not run
      240 µm, lane channels 400 µm                                       65.1 %
2     Capture flops moved to the pin side    -2.321     -733      +0.10  lanes 1,3,  not built  not run
      of a turned macro                                                  5, 7 68 %
3     North band of 100 µm, west zone 200,   -3.503     -4,234    +0.11  lane 5      0.83,      GRT-0116
      lane channels 430                                                  54.5 %      -0.99
4     Register file and sweep fenced with    -4.695     -12,682   +0.09  north band  1.05,      GRT-0116
      the ring in the south band, fences     2.2                          59.5 %      -9.00
      over whole regions, 16x tree buffers
5     Fences at 55 % against their banks'    -1.462     -1,383    +0.12  lane 5      0.62,      passed
      side, sweep fenced with the timer,                                 55.7 %      +0.121
      capture roots one level up, early
      leaves delayed (eb11164)
6     As 5, with the three RTL changes       -0.861     -279      +0.12  lane 5      0.47,      passed
      after freeze, ``make final``                                       54.0 %      -6.87
      (2ee5eaf)
7     Tie cells beside their loads, trees    -1.499     -790      +0.09  lane 53.3 %  0.51,      passed
      on placed loads under 500 µm, 8x                                               -1.52
      tree buffers above 4x leaves,
      ``make final`` (6310ed8)
====  =====================================  =========  ========  =====  ==========  =========  ========

Run 1 left the read-capture flops where the placer put them. The script that
moves each to its ``A_DOUT`` pin assumed a macro in R0 or MX with its pins on a
horizontal edge, and the read captures missed by up to 1.26 ns. It now puts the
flop on the side that the pins face, level with the pin, and all 14 banks read
at +0.10 to +0.13 ns in every later run.

A trial between runs 2 and 3 fenced the extractor's per-lane push registers with
their lanes, so that the lane's event search would start from a register beside
it. The stream arbitration then crossed the die twice in one cycle, out to the
lane's register and back to ``fr_rx_ready``, and the register group fell to
-4.175 ns. The trial was dropped, and a push register stage in each lane was
asked of the RTL instead.

Global routing of runs 3 and 4 failed at the same place:

::

    [WARNING GRT-1285] 3643 nets must cross the edge of the area from (1987.2, 0.0)
        to (2903.0, 237.6) um, but at these settings the router counts 1521 tracks across it

That area is the south band east of lane channel B. In run 4 its piece below
column 5 held 1,283 repair buffers and 798 gates shared between lane 6 and
other units, and none of lane 6's own cells. The placer keeps every cell that
is not a member out of a fence, and with fences over whole regions the shared
gates and the repair buffers had only the band pieces below and above the
columns left. Run 5 sized each fence for its cells at 55 % against the side of
its region where its banks stand, which leaves the middle of each lane channel
to the shared gates. The band pieces then read 1 to 12 %, and global routing
passed.

Clock tree
----------

The tree builder left a skew of 0.83 to 1.05 ns in runs 3 and 4. Three causes
showed in the clock paths:

* A ``sg13g2_buf_4`` above the leaves drove 0.25 pF with a 0.47 ns slew and a
  0.46 ns stage on the west branch. The tree now uses 16x buffers above the
  leaves and 8x at the leaves. A shorter buffer distance (250 and 500 µm, tried
  on the placement of run 3) made the tree deeper, 3.7 and 4.2 ns of insertion,
  and was dropped.
* The capture roots added a level below the branch of their flops, so the 64
  capture flops of a bank came 0.2 to 0.5 ns after their neighbours. The roots
  now hang one level higher, so the flops stand as deep as their neighbours and
  the macro's ``A_CLK`` one level before them.
* The register file and the first stream's port registers, near the root, came
  0.3 to 0.4 ns before the median. Each leaf more than 0.2 ns ahead of the
  median now gets delay buffers in front of it (119 leaves and 119 buffers in
  run 6).

Run 6's tree reads 0.472 ns of skew and 2.396 ns of insertion, with a worst
clock slew of 0.334 ns, from ``6_cts_summary.rpt``.

Routing
-------

Run 5's first detailed route left 363 nets with antenna violations and one
Metal2 spacing violation. The long east-west wires on Metal5 over the macros
reach gates whose lower layers the global routes had not foreseen. Two rounds
of ``repair_antennas`` and a new detailed route cleared the antennas. The
spacing violation stayed at the address pins of the map's A-low bank, which a
turned macro presents on its east edge at 0.51 µm pitch, so the routing step
now also takes the wires off every net that the router names in a violation
before it routes again. In run 6 the first route left two such nets and the
second round none:

::

    route: global setup worst slack -6.968, hold 0.039
    route: repaired setup worst slack 0.202, hold 0.099
    route: repair round 1, 0 antenna nets and 2 nets in router violations left
    route: repair round 2, 0 antenna nets and 0 nets in router violations left
    eco: nothing to repair at a setup margin of 0.0 ns and a hold margin of 0.03 ns, routed layout kept
    finish: setup worst slack 0.192 total negative slack 0.000
    finish: hold worst slack 0.053 total negative slack 0.000

Run 7
-----

Run 7 is the layout that the sign-off figures of this stage come from. Its
route needed no repair round, and the checks on it gave:

=================================================  ==============================
Check                                              Result
=================================================  ==============================
Setup and hold, flow's extraction                  +0.167 ns, +0.039 ns
Sign-off timing, electrical, crossings, structure  slack 39 of 39, clocks 16 of
(``--only``, ``build/signoff_r2``)                 16, sdc 23 of 23, electrical
                                                   19 of 19 (the old slew row
                                                   then had nothing to cover)
Floorplan check on the routed DEF                  97 passed, 0 failed
Wiring budget at placement                         rows 37 and 35 %, columns 6
                                                   to 19 % of their tracks
Clock tree (``make checks``), slow corner          insertion 2.602 ns, skew
                                                   0.549 ns
Clock trunks                                       14 of 632 nets fail
Idle power                                         9.995 / 62.207 mW = 16.1 %
=================================================  ==============================

Idle power was 16.0 % on run 6 (12.067 / 75.522 mW), where the tree took
7.0 mW of the idle run. Run 7's smaller tree buffers cut both runs, and the
ratio stayed. On run 7's netlist, with its idle activity, the free-running
leaves take 2.44 mW, the tree above them 1.9 mW and the 166 buffers that
delay early leaves 0.55 mW. A trial that only resized cells in the power
analysis read 15.3 % with 4x buffers in the free-running tree, and about 14.5 %
with the delay buffers gone as well, but the delay buffers are what hold the
skew at 0.549 ns (0.618 ns without them in run 5). That trade was not made.

A trial on run 6's tree kept Metal5 off the macros' Metal4 supply pins, so that
the trunks would cross the macros between the pins at full width. Global route
then started at -7.80 ns and repaired to -0.08 ns, and the detailed route left
two violations after three repair rounds, so it was dropped.

What is left
------------

* The tree's repair read -6.87 ns after the tree in run 6 and the global route
  started at -6.97 ns, which repair at global route closed. The cause was not
  read before this record.
* The push path from the extractor to each lane's event search (-0.86 ns at
  placement in run 6) and the sweep's indexes to the lanes are closed by repair,
  not at their cause. RTL changes for them were written but not taken into
  the layout.
* The whole sign-off of run 7's commit is in ``freeze_signoff.rst``.
