Manual-switch ECO
=================

The change after Release 1.1 was built as a script on Release 1.1's routed
database (``make eco-layout``, ``eco/eco.tcl``). The trials below ran the script
by hand on the routed database of a CI build of 830b3a7, and the last ones by
make on clean clones of the commits named.

Equivalence first
-----------------

The gate change was written and proved before any placement. The first version
decoded its cases from the evaluation's results at the state bank's data pins
(transmitted and top request), with a tap that read the status register's data
while the initial sweep held the bank pins at 0. It missed the identity
register, and the equivalence check ended undecided after 470 s with a suspect at
``u_regs.access_rdata[0]``. With bits 1:0 of ``ID`` corrected it proved the
netlist equal to the patched RTL in 15 s, and unequal to Release 1.1's RTL.

Timing of the first layout
--------------------------

Placed and routed without repair, the first version missed setup by 5.874 ns.
The worst path ran from ``command_hit`` through the evaluation to the top
request at the bank pins (arrival 9.61 ns), and then through twelve gates of the
change to ``pending_rise``::

    9.61 v load_slew20946/X (sg13g2_buf_1)
    9.98 v eco_lane5_word28/X (sg13g2_a21o_1)
   ...
   13.67 ^ eco_lane5_tx_held/Y (sg13g2_nor2b_1)      slew 1.23 ns
   15.78 ^ eco_lane5_pending_rise/X (sg13g2_mux2_1)
   -5.87   slack (VIOLATED)

The top and transmitted request arrive about 2 ns after the effective defects
and the far-end fields, and 2.5 ns after the command. The cases were therefore
decoded again from registers alone: the effective defects, the far end after
the visit's message and the wait-to-restore state are rebuilt from the read
state word, the event registers and the timer flag. That took the change from
1,921 to 2,425 gates and the worst slack to -0.905 ns, now on Release 1.1's own
paths, whose drivers the new gates loaded.

Repair of the changed paths
---------------------------

Repair then ran twice, once at placement and once on the extracted layout, with
every start cell and every net that the change did not touch held as it was.
Repair still moved up to 10 start cells (tie cells, buffers), so the script puts
them back before it legalizes the new cells. The second trial left three pins
at 1.064 ns of slew at the slow corner in sign-off's electrical check, so repair
now keeps a 20% slew and capacitance margin.

================================  =========  ======  ======  ==========  =============
Trial                             Cells new  Setup   Hold    Nets routed  Start cells moved
================================  =========  ======  ======  ==========  =============
Results decoded, no repair        1,921      -5.874  -0.037  2,671       0
Registers decoded, one repair     2,597      -0.905  -0.044  3,723       0
Two repairs                       3,105      +0.104  +0.082  5,573       10
Two repairs, start cells put back 3,330      +0.133  +0.074  4,456       0
Clean clone of d6f0c69 (margin)   3,203      +0.144  +0.077  4,329       0
================================  =========  ======  ======  ==========  =============

Setup and hold are the script's own figures on its extraction, at the slow and
fast corners. Sign-off on the layout of d6f0c69 read setup +0.164 ns and hold
+0.068 ns (slack 39 of 39), electrical 19 of 19, frozen 6 of 6 with 3,203 cells
added, none removed, resized or moved and 6,855 nets rerouted, antenna and
placement clean. On the earlier layout of the fourth trial it read 3,330 cells
added and 7,021 nets rerouted. The trials run by hand gave different results from one run to the next (3,105
to 3,339 cells), and their cause was not found. Run by make on clean clones of
d6f0c69 and 09400e3, the ECO wrote the same DEF byte for byte, and so did the
flow of Release 1.1 in three builds.

Scan chain through the change
-----------------------------

The whole ``make signoff`` at 09400e3 gave SIGNOFF PASS on both configurations,
but the project's scan check failed on the changed layout::

    Error: scan_chains.tcl, 32 chain 8 forks or ends after 825 flops (0 scan inputs follow, scan_out reached 0)

The last flop was ``g_lane[7].u_lane.rd_data[49]``. Its net drove a Release 1.1
buffer (``rebuffer15856``) that fed both the evaluation and the next flop's scan
input, and the change had moved that buffer behind its MS-W gate, so the chain
shifted through the change. Equivalence holds ``scan_en`` at 0 and could not see
it. The change now leaves such a buffer on the register's net and moves only its
other loads.

That small change of the netlist took repair from +0.133 ns to -1.66 ns, and
four further rounds of repair stopped at -0.225 ns. The paths that missed were
Release 1.1's own paths into ``pending_rise`` and ``pending_fall``, slowed by the
loads that the change hung on their registers, and the change's path from the
effective defects through the case select to the same flops. Four changes
closed them, each read from the worst path of the trial before:

======================================================  =======  ======  =========
Trial                                                   Setup    Hold    Cells new
======================================================  =======  ======  =========
Scan path kept, one repair round                        -1.280   +0.082  2,921
Four repair rounds on the extracted layout              -0.225   +0.084  3,953
Cases decoded last from the defects, pending per case   -0.050   +0.083  3,625
A buffer beside each register that the change reads     -0.008   +0.081  3,993
MS-W shown from the written and stored codes alone      +0.068   +0.078  4,089
======================================================  =======  ======  =========

On the last layout sign-off read slack 39 of 39 (setup +0.164 ns, hold
+0.068 ns), electrical 19 of 19, frozen 6 of 6 with 4,089 cells added, none
removed or moved and 9,425 nets rerouted, and the scan check and the equivalence
proof passed.
