Exercise and do-not-revert ECO
==============================

The change after Release 1.2 was built as a script on Release 1.2's routed
database (``make eco2-layout``, ``eco2/eco.tcl`` and ``eco2/lane_change.tcl``).
The trials below ran the script by hand on the routed database of Release 1.2
rebuilt from fa0cab6's scripts, with 8 threads, and the figures are the
script's own (the flow's extraction at the slow corner) unless a row names
sign-off. Trials 23 and 21 ran the same inputs and gave the same figures, cell
for cell.

Equivalence first
-----------------

The change's gates were proved equal to the doubly patched RTL before any
timing work, on the layout of trial 8, and again after each change of
structure (trials 15, 26 and 27): every proof ended ``EQUIVALENT`` in 11 s or
less with registers unpaired.

What limited timing
-------------------

Release 1.2 left its own correction paths into the lanes' pending, busy and
status registers with 0.1 to 0.4 ns of setup slack, and Release 1.1's paths
into the same registers with 0.2 to 0.5 ns. Every trial read three limits:

* the change's own paths, from the registers it reads through the evaluation
  below MS to the pins, at first about 8 ns deep;
* a gate of the change in series with those earlier paths, which costs 0.15 to
  0.3 ns on a path that had less;
* routing round the new cells, which lengthens start nets (registers' nets
  that gain a tap, and neighbours that the router moves aside) and slows the
  earlier paths by 0.1 to 0.4 ns with no gate of the change on them.

The first was cured by working the results out for both values of the late
inputs (far-end acceptance, the WTR and DNR states, the selector) and picking
at the end, and by placing the inner gates between the pins that they join.
The second was cured by taking Release 1.2's multiplexers over, with the
change's select and value covering Release 1.2's own MS-W cases, so that the
earlier value reaches the pin through that multiplexer alone, and by driving
the timer pins from the change's own results for every case. The third was
reduced by legalizing in passes that draw each gate back to the place it got,
and by routing again the start nets that the router took round about.

==========  ===============================================================  =========  ========  =======
Trial       Change                                                           New cells  Setup ns  TNS ns
==========  ===============================================================  =========  ========  =======
1           Multiplexer at 44 pins a lane, repair moving start cells         4,404      -0.476    -14.33
2           Start cells locked during repair                                 4,328      -1.397    -44.28
3           Release 1.2's gate kept last, correction on one of its inputs    4,452      -1.168    -24.92
4           Results for both values of far-end acceptance                    --         -1.058    -23.38
5           Inner gates settled between their pins                           --         -0.206    -2.96
8           NAND switch; start nets held as they are in repair               --         -0.299    -4.28
9           Pending steps for both values of the selector                    --         -0.168    -2.32
11          Start nets buffered by repair (not taken)                        --         -0.338    -7.46
12          Switch input gate where the start net used to end                --         -0.239    -2.16
14          Detoured start nets routed again                                 --         -0.213    -2.87
15          Results by state (WTR, DNR, neither) picked last                 --         -0.294    -4.74
21          Three passes of settling and legalizing                          5,180      -0.121    -1.48
26          Release 1.2's multiplexers taken over                            5,048      -0.289    -0.66
27          Timer pins from the change's results                             5,000      -0.088    -0.34
28, make    As 27, with make's wire estimates (see below)                    4,474      -0.209    -2.33
29, make    Ends with no new cell on their worst path kept from repair       4,474      -0.172    -0.17
30, make    Gates of such a path sized up where they stand                   4,474      +0.028    0.00
31, make    One tap a register, from Release 1.2's; slow start nets mended   4,832      +0.017    0.00
32, make    Trunk nets that the router narrowed routed again                 4,832      +0.017    0.00
33, make    Only the gates at pins join the lane fences                      4,399      +0.088    0.00
==========  ===============================================================  =========  ========  =======

Sign-off's slack check on the layouts of trials 12, 21 and 27 read -0.155,
-0.079 and +0.009 ns of setup (hold +0.068, +0.068, +0.067 ns); its extraction
reads these paths up to 0.1 ns faster than the flow's. The script therefore
prints its own slack for reading, and sign-off's check judges the layout.

Hand trials and make
--------------------

Trials 1 to 27 ran the script by hand. Make exports the flow's hooks, and the
one for wire estimates prices estimated wires by the extraction rules, so a
build by make placed and repaired the change differently from the hand trials
from the first repair on (placement repair ended at +0.001 ns against -0.806 ns
by hand). The layout that CI built at b9127ab, the script of trial 27, read
-0.098 ns at sign-off, on Release 1.1's path from the lanes' event buffers to the
sweep clock gate, which no gate of the change touches: the new wires beside its
long nets had slowed it by 0.26 ns. Repair then took back all its work in each
round (``The repair is taken back ... it ended worse than it began``), because
that end stayed the worst. Trials 28 to 30 therefore ran with make's
settings. The script now keeps such ends from repair (trial 29) and sizes up,
where they stand, the gates of those paths that drive long wires (trial 30: four
gates, among them a ``sg13g2_buf_1`` and an ``sg13g2_or4_1`` that drive 455 um
and 374 um).

The hook is loaded only when make exports its name, and the layout scripts
went on without it unawares. Release 1.3's script therefore stops at its start
when the hook is not set (``make eco2-test-guard`` runs it so, as its bad input,
and expects that stop; it is a step of CI). The same difference between hand
runs and make is the likely cause of the spread of Release 1.2's hand trials
(3,105 to 3,339 cells); those trials were not repeated to show it, and Release
1.2's script stays as it was released. Trials 21 and 23, by hand with the same settings,
gave the same figures, and builds by make are compared under Release 1.3's
record.

Electrical check of trial 30
----------------------------

The whole ``make signoff`` on a clean clone of 96cbd7d built trial 30's layout
(the DEF that the hand trial gave, SHA-256 2580fe59afdef040). Releases 1.1 and
1.2 passed every check there, and Release 1.1's project checks passed 12 of 12,
but sign-off's electrical check failed on the changed layout, 9 of 19 items;
its other checks that had run by then passed (slack 39 of 39, frozen 6 of 6).
The run was stopped there. The misses, read from sign-off's reports and the
flow's extraction of both layouts:

* Fanout of ``u_sweep.access_index[8]`` 16 and ``[7]`` 11, against 8: each lane
  put its own buffer on these shared registers, and ``[8]`` already drove 8
  pins. ``slot_command[0]`` of lane 1 drove 8 pins before its buffer (9).
* Slew at the data pin 57 of the state banks of lanes 1, 3 and 5, up to
  0.872 ns at the slow corner against the SRAM's 0.595 ns: the pending steps'
  four gates hung on the bank's data net, which grew from 14 um to 480 um on a
  ``sg13g2_buf_1``.
* Data slew over 1.0 ns at 8 pins. ``rd_data[9]`` of lane 6 (1.069 ns): a buffer
  on the register's net made the router route the whole net again, 542 um to
  673 um. Three ``sg13g2_nand4_1`` nets of lane 6's event logic (1.02 to
  1.03 ns), which the change neither loads nor routes: the new wires beside them
  raised their capacitance.

Trial 31 therefore takes one buffer for each register, whatever lanes read it,
and feeds it from Release 1.2's buffer of that register where there is one, so
that the register's own net keeps its pins and its wire; else from the register
within the fanout limit of 8. The bank data net gets a buffer beside its driver.
After routing, every start net whose worst slew is over 0.9 ns on the flow's
extraction (0.5 ns at an SRAM pin) has its driver sized up where it stands, or,
where it is a register or the row has no room, as for all eight nets found
(one register, seven gates), a ``sg13g2_buf_2`` halfway between the driver and
its loads. Sign-off's checks of timing,
electrical, frozen, goals' layout figures, routing, antennas and equivalence on
trial 31's layout (``--only``, in the working build): electrical 19 of 19,
worst data slew 0.929 ns at ``_069465_/B_N``, setup +0.085 ns, hold +0.068 ns,
4,832 cells added, 3 resized, 15,415 nets rerouted.

Clock trunks of trial 31
------------------------

The project's checks on trial 31's layout failed the trunk check on 4 of 494
trunk nets (``clknet_8_140__f_u_gate_sweep_gclk``, ``clknet_6_2_0`` and
``clknet_5_3_0`` of the sweep clock, and lane 2's bank capture root): pieces of
Metal4 and Metal5 at 0.10 and 0.20 um, 95 to 170 um from any pin, which the
script had not routed. The router had taken up stretches of these trunks beside
the change's new wires and laid them again at the default width (``TAPER`` in
the DEF). The same four nets, with their wires destroyed and routed again alone
on that layout, took the trunk width, the router left no violation, and the
trunk check passed (0 of 494 failing). Trial 32 therefore ends with that stage:
each trunk net with a narrow piece on Metal4 or Metal5 farther than 4 um from
every pin of its net is routed again, up to three rounds, and the script stops
if one is left. On trial 31's layout it found 5 nets (the 4 above and one whose
narrow piece lies within wider metal of its net, which the trunk check
accepts); on trial 32's, after one round, none.

Lane fences of trial 32
-----------------------

The floorplan check on trial 32's layout failed the eight lane fences at 66.0 to
67.1 % full, against the plan's 65 % for every region after the tree and repair
(Release 1.2: 61.9 to 63.0 %); the plan regions of the lanes read 54.7 to
61.0 %. The flow sizes each lane's fence for the lane's own cells at 55 % and
leaves the rest of the plan region open to shared gates and buffers, and the
change had put about 560 cells a lane inside the fences, because each
legalization joined every new cell whose centre lay in a fence to it. In trial
33 only the gates at pins of the start (the buffers at the registers, the
switches and clearing gates in front of pins, the timer drivers; 1,005 cells)
join their fences; the inner gates and the buffers of repair are legalized into
the open part of their plan regions. The fences then read 63.0 to 64.0 % and
the floorplan check passed 97 of 97; the flow's slack rose to +0.088 ns, and
repair added 4,399 cells in all.

Slew at ``_048890_/A``
----------------------

Release 1.2's worst data slew, 0.914 ns at ``_048890_/A``, is on net
``_002304_``: a ``sg13g2_nand4_1`` (``_048889_``) drives one ``sg13g2_or2_1``
(``_048890_``) over about 210 um in lane 6's event logic. Release 1.2 added no
load to it. On the flow's extraction its slew was 0.655 ns in Release 1.1 and
0.912 ns in Release 1.2, with its wire 201 um and then 214 um, and the wire
capacitance of its neighbour ``_002258_`` rose from 0.03 to 0.04 pF at the same
length: the cause is the wires that Release 1.2 routed beside these nets, not a
load. Release 1.3 loads it no more either. In trial 31 its wires raised it
again (0.988 ns) and the slow-net stage split it with a buffer; in trial 33,
whose inner gates lie outside the fences, it reads 0.873 ns on the flow's
extraction, under the stage's 0.9 ns, and is left as Release 1.2 left it. The
stage split three other nets there.

Trials that were not taken
--------------------------

* Repair free to buffer start nets (trial 11): it took more from Release 1.2's
  paths than it gave back.
* Repair free to size start cells where they stand (trials 17, 18, 20):
  legalization inside repair moved about a thousand start cells, and some that
  were put back overlapped others, so the placement check failed. A stage of the
  script's own that sized gates of the missing paths into free sites (trials 23,
  24) gained nothing and moved flipped cells.
* New cells kept out of the fences (trial 19): 4,699 of 4,969 cells landed more
  than 50 um from where they were put.
* A multiplexer in place of the NAND switch wherever slack was ample (trial 25):
  -0.277 ns.

Placement of the new cells
--------------------------

The first legalization moved 1,133 to 1,330 of the new cells more than 50 um,
because the lanes' fences are full where their registers and bank pins are. Two
more passes, each drawing a gate to the place that the last legalization gave
it, left 208 to 236 cells over 50 um (trial 21 on).

Figures of the final trial
--------------------------

Trial 33 added 4,243 gates (224 multiplexers of Release 1.2 taken over, 40 of
its clearing gates switched, 16 pins switched in front, 64 pins driven by the
change alone, about 100 taps a lane, one for each register), and with repair's
buffers and the slow-net stage's 3 buffers that made 4,399; seven start gates
were sized up where they stand. No start cell was moved or removed. The
sign-off figures of the release build are in ``runs/release_1_3_signoff.rst``.
Trial 27's layout, checked by sign-off's frozen check, kept all six items and
counted 15,731 nets rerouted, which sized the goal.

What was not done
-----------------

Which start nets the router detours, and by how much, changed from trial to
trial with the new wiring; the script routes again only those that grew by 30 %
and 60 um. Whether a start net left wholly unrouted until the new nets are in
would fare better was not tried.
