Integrating lpc_top
===================

``lpc_top`` is delivered as one flat hard block on IHP SG13G2, with fourteen
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros inside. It connects to the four line
framers on its west edge, to the switch fabric on its east edge, and to the
register ring, clocks, resets and test controls on its south edge. The port
behaviour is given in *Interface of lpc_top*, and the plan of the block in
*Specification of lpc_top*. This page gives what you need to place, supply,
clock, time and test the block in the chip, and tells you which figures still
come from a run before the final layout.

Figures that depend on the final layout come from the release run of Release
2.1, the one ``make signoff`` on a clean clone of aefecb6 that *Releases of
lpc_top* names, and each is printed by the command that this page names. A
figure from an earlier run names that run.

Release 2.1
-----------

Release 2.1 is Release 2.0 with three rules changed (*Specification of
lpc_top*, Release 2.1). It is signed off, and the figures on this page come
from its release run unless they name another run. For you as integrator:

* The LEF is a drop-in for Release 2.0's. Its size and every pin's name,
  direction, use, layer and shapes equal Release 2.0's (``make lef-compare`` on
  the release run's LEF, against the LEF of Release 2.0's views rebuilt from
  2ea84b5, with 479 pins and 813 shapes equal). The outline, macro places,
  supply straps and pin plan do not change. The cells inside, the clock tree
  and the obstructions of the routing are new, so use Release 2.1's GDS,
  netlists, Liberty and SPEF together and none of Release 2.0's.
* ``ID`` reads 0x4C50_4305. Software that checks the version must accept it.
* Status reads return the state word as before. Bit 63 now holds ``switch_kept``
  and bit 3 the lane's reservation inside the block, but a status read returns
  bits 63 and 3:1 as 0. No other register, port or request code changes.
* A defect on working that clears at both ends of a pair close together now
  leaves a revertive pair in wait-to-restore and a non-revertive pair in DNR on
  protection, provided both ends run Release 2.1 (*Interface of lpc_top*,
  Exercises and the do-not-revert state).
* An APS or map update that finds its lane's output register busy is handed over
  within a bound that holds while ``fr_tx_ready`` is high and the fabric
  acknowledges swaps (*Interface of lpc_top*, Lane output registers).
* A receive message that waits for a full event buffer stalls only its own
  stream (*Interface of lpc_top*, Receive streams).

Release 2.0
-----------

Release 2.0 is built again from RTL and holds Release 1.3's function with four
rules changed (*Interface of lpc_top*, Protection logic; *Specification of
lpc_top*, Release 2.0). For you as integrator:

* The LEF is a drop-in for Release 1.3's. Its size and every pin's name,
  direction, use, layer and shapes equal Release 1.3's, in the same order
  (``make lef-compare`` against the LEF that a whole ``make signoff`` of
  9d67d71 wrote, ``runs/release_2_0.rst``). The outline, macro places, supply
  straps and pin plan are those of Releases 1.1 to 1.3. The cells inside, the
  clock tree and the obstructions of the routing are new, so use Release 2.0's
  GDS, netlists, Liberty and SPEF together and none of Release 1.3's.
* ``ID`` reads 0x4C50_4304. The low byte counts releases (0x01 to 0x04 for
  Releases 1.1 to 2.0). Software that checks the version must accept it.
* The state word's bits 62:58 now hold the failure mark of the received APS
  (``mark``, ``mark_inv``, ``mark_pm``, ``mark_ticks``). Status reads return
  them. No other register, port or request code changes.
* A received APS that fails acceptance raises ``fop_inv`` or ``fop_pm`` only
  after three ticks, 200 to 300 ms at the reset ``TICK_PERIOD``, and the far
  end is followed on its last accepted request until then. Software that
  polls the flags sees them that much later than in Release 1.3. A far end
  that keeps sending failing APS keeps the sweep running after each tick until
  its flag is set, as a running timer does.
* A non-revertive pair that FS or MS-P held on protection now stays there in
  DNR when the command is cleared. Send MS-W, or a Clear at both ends, to return
  it to working.
* Exercises between ends of different revertive settings no longer need the
  operating rule of Release 1.3, provided both ends run Release 2.0: the
  exercise signal takes a non-revertive far end's RR with signal 1 as its DNR.
* Disable both ends of a protection group, or disable an end only while it
  sends NR. A disabled connection sends nothing, and its framer repeats the last
  APS sent before the disable.
* Pairs with a far end on an older release can still move traffic (*Interface
  of lpc_top*, Exercises and the do-not-revert state).

Release 1.3
-----------

Release 1.3 changes the exercise and do-not-revert rules (*Interface of
lpc_top*, Protection logic, and Exercises and the do-not-revert state). For
you as integrator:

* Ports, pin shapes and order, the outline, the supply straps and the clock
  tree are those of Release 1.1 and 1.2. The abstract's pins and obstructions
  do not change.
* ``ID`` reads 0x4C50_4303. Software that checks the version must accept it.
  No other register, port or request code changes.
* Change both ends of a protection group together. Against a far end that runs
  Release 1.2 or 1.1, an exercise at the older end can still move traffic or
  hold it on protection past wait-to-restore (*Specification of lpc_top*,
  Change after Release 1.2). With exercises only at the Release 1.3 end, such a
  pair behaves as two Release 1.3 ends do.
* Keep exercises off a pair whose ends have different revertive settings:
  write the setting at both ends first, and clear every stored exercise before
  you change the setting of either end.
* An exercise is transmitted only while the far end is active. A connection
  that is configured after its far end has started sending can hold a
  protocol-failure flag (a message of the other architecture seen while it was
  disabled) until the far end's next message, and its exercise waits until then.
* The change was made as an ECO on Release 1.2's routed database
  (``make eco2-layout`` at its release commit). The views of the changed layout come from
  ``make eco2-views`` into ``build/eco2/views``, with the same files and names as
  Release 1.1's. Use the Liberty, netlists and SPEF of Release 1.3 together.

Release 1.2
-----------

Release 1.2 adds the operator command manual switch to working and changes
the exercise, the answer to a far-end exercise and the rank of a received RR
(*Interface of lpc_top*, Protection logic). For you as integrator:

* Ports, pin shapes and order, the outline, the supply straps and the clock
  tree are those of Release 1.1. The abstract's pins and obstructions do not
  change.
* ``ID`` reads 0x4C50_4302. Software that checks the version must accept it.
* ``CONN_DATA_LO[2:0]`` value 5 of op 2 is now a command, and the state word's
  command field can read 5. A manual switch that a higher request pre-empts
  reads 0 afterwards.
* The change was made as an ECO on Release 1.1's routed database
  (``make eco-layout`` at its release commit). The views of the changed layout come from
  ``make eco-views`` into ``build/eco/views``, with the same files and names as
  Release 1.1's. Port timing changes within the figures of the release run
  (*Release*, Release 1.2). Use the Liberty, netlists and SPEF of Release 1.2
  together.

Outline and pins
----------------

The plan's outline is a 3:2 die of 2,903.04 x 1,935.36 µm (*Specification of
lpc_top*, section Die and core). The outline of the delivered block is the one
that ``make views`` prints from the final database, in its line ``views: die``.

=======================  ===============================================================
Item                     Final value
=======================  ===============================================================
Die, µm                  2,903.04 x 1,935.36 (``views: die``)
Signal pins by edge      280 on the west edge and 141 on the east on Metal3, 56 on
                         the south on Metal2
Pin span of each port    ``views: pins NAME EDGE LAYER, N from x|y A to B um``
Supply straps            31 TopMetal2 straps of 5.00 µm each for ``VDD`` and ``VSS``
=======================  ===============================================================

The step stops with an error if any signal pin lies inside the die rather than
on its edge, so every pin in the LEF is on the edge that the map below gives.
The exact shape of each pin is in the LEF.

==============  ========  =====  ===========================================================
Edge            Layer     Pins   Ports
==============  ========  =====  ===========================================================
West            Metal3    280    ``fr_rx_*`` and ``fr_tx_*``. The receive and transmit ports
                                 of stream ``k`` lie together, stream 0 southmost
East            Metal3    141    ``fab_*``. ``fab_rd_data[63:0]`` beside the low map banks,
                                 ``fab_rd_data[127:64]`` beside the high banks, and the other
                                 fabric ports where the two meet
South           Metal2    56     ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``, the ring
                                 ports, ``ring_clk``, ``ring_rst_n`` and all ``scan_in`` and
                                 ``scan_out`` bits
North           none      0
==============  ========  =====  ===========================================================

The pin counts follow from the port list. Where each group stands along its
edge is set in *Specification of lpc_top*, section Keep-outs and pins. Every
stream and fabric port is registered at its pin inside the block.

The abstract blocks Metal1 to Metal5 over the whole die, since the block's
signal routing and its macros fill them. TopMetal1 is blocked only on the
block's vertical supply stripes, so you may route TopMetal1 between them.
TopMetal2 carries no obstruction, and the block's shapes there are its supply
pins. Any TopMetal2 line of yours wider than 5 µm must keep 5 µm from a parallel
TopMetal2 line that runs beside it for more than 50 µm, and this includes the
block's straps.

Supplies and IR drop
--------------------

The supply pins are the block's horizontal TopMetal2 straps, ``VDD`` and
``VSS``, 5 µm wide at a pitch of 60.48 µm for each net, which run across the
full width of the block. You can connect them at their ends on the west and east
edges, continue them on the same layer and pitch, or land bumps on them. The
macros' ``VDD!`` and ``VDDARRAY!`` pins are tied to ``VDD`` inside the block.

The block's static IR drop is analysed with the supply fed from an assumed area
array of bumps. The array has a pitch of 200 µm, ``VDD`` and ``VSS`` alternate
in a checkerboard, the outer bumps lie at least 100 µm inside the die, and each
bump feeds the nearest TopMetal2 strap of its net. ``make power-sources`` writes
these points from the final layout into ``signoff/lpc_top.sources.toml`` and
prints how many bumps of each net it placed. The file is committed, and the
release run's IR check read 63 bumps of each net from it. The drop must stay
under 3 % on each rail at the workload's power, that is 32 mV at 1.08 V. The
block is one level and was given the whole 3 %.

=====================================  =====================  =======================================
Figure                                 Value                  Run
=====================================  =====================  =======================================
Drop, worst rail                       0.180 % (2.16 mV),     ``make signoff`` of Release 2.1
                                       ``VDD``                (aefecb6)
Power of the workload run, typical     92.93 mW               Same run
Bumps of each net                      63                     Same run, its IR check
=====================================  =====================  =======================================

The figure holds only if your chip holds each of those bump points at the
supply voltage. Your grid must therefore feed both nets at least as densely as
the assumed array, one bump of each net in every 400 x 200 µm of the block,
spread as evenly, and count the drop from the supply to those points against the
chip's own budget. If the chip feeds the straps only at the block's edges, the
drop along 5 µm straps across the whole die has not been analysed, and it will
be many times the figure above.

Clocks
------

==============  ============================  ============================================
Clock           Period                        Notes
==============  ============================  ============================================
``clk``         8.0 ns (func), 40 ns (shift)  Core clock. Insertion inside the block under
                                              3.0 ns at each corner, skew under 0.6 ns
                                              over every sink, macros included
``ring_clk``    40 ns in both modes           Asynchronous to ``clk``. Each crossing is
                                              synchronised inside the block
==============  ============================  ============================================

You can supply ``ring_clk`` from any source. No phase relation to ``clk`` is
assumed, and the block needs no clock groups. Both clocks must run while their
resets are asserted and released, and ``ring_clk`` may stop between frames.
Paths from ``clk`` to ``ring_clk`` and back are bounded inside the block by one
core period, with no hold check.

The insertion delay of each clock inside the block is in the timing models as
their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. For the
release, ``clk`` reads 1.874 to 2.762 ns in the slow model, within 0.3 % of the
timer. Your
tree must deliver ``clk`` at the block's pin early enough that your registers
on the block's ports see the clock at the block's mean arrival, which the port
budgets below count from.

Resets
------

==============  ==========================================  ===============================
Reset           Minimum length                              Release
==============  ==========================================  ===============================
``rst_n``       4 cycles of ``clk`` and 2 of ``ring_clk``   Any time, resynchronised to
                (80 ns at the nominal clocks)               ``clk``
``ring_rst_n``  4 cycles of ``ring_clk`` (160 ns)           Any time, resynchronised to
                                                            ``ring_clk``
==============  ==========================================  ===============================

Both resets are asserted asynchronously, and either may come first or both
together. Inside the block each is bounded to one period of its own clock and has
no hold check, because its release passes a two-flop synchroniser.

After ``rst_n`` is released, the block runs its initial sweep of 512 cycles of
``clk`` (4.1 µs). Until it ends, ring accesses are answered not ready,
``fr_rx_ready``, ``fr_tx_valid``, ``fab_rd_valid`` and ``fab_swap_req`` stay
low, and fabric reads and acknowledges are ignored. ``STATUS`` bit 0 rises at
most 520 cycles after the first rising edge of ``clk`` with ``rst_n`` high. Poll
it through the ring before you configure the block.

=======================  ==========================================================================
Reset asserted           Behaviour
=======================  ==========================================================================
``rst_n`` alone          The core stops and, after release, sweeps and disables every connection,
                         so the software must configure and enable each one again. The ring keeps
                         forwarding frames and answers served frames with status not ready. The
                         framers keep repeating their last APS bytes until connections are enabled
                         again.
``ring_rst_n`` alone     ``ring_out_valid`` is low and frames in the ring node are lost, and so may
                         be a frame that starts just after the release (*Interface of lpc_top*,
                         Resets). The core keeps running and its registers keep their values. An
                         access that the core took before the reset completes in the core, and one
                         that it had not taken is dropped.
Both                     Both domains start from reset, in either order of release.
=======================  ==========================================================================

Port timing
-----------

The budgets below are the share of the period that the chip may use outside the
block, for input and output delays alike. They count from the mean arrival of
the clock at the block's port registers, so your launching and capturing
registers must see the clock at that mean arrival, or the difference comes out of
the budget. Every minimum input and output delay is 0 ns.

=======================================  ============  ================  ================
Ports                                    Clock         ``func``          ``shift``
=======================================  ============  ================  ================
``fr_*`` (adjacent framers)              ``clk``       45 %, 3.6 ns      45 %, 18 ns
``fab_*`` (across the die)               ``clk``       50 %, 4.0 ns      50 %, 20 ns
``ring_in_*``, ``ring_out_*``            ``ring_clk``  40 %, 16 ns       40 %, 16 ns
``scan_in[14:0]``, ``scan_out[14:0]``    ``clk``       40 %, 3.2 ns      40 %, 16 ns
``scan_in[15]``, ``scan_out[15]``        ``ring_clk``  40 %, 16 ns       40 %, 16 ns
``rst_n``                                ``clk``       bound of 8 ns     bound of 40 ns
``ring_rst_n``                           ``ring_clk``  bound of 40 ns    bound of 40 ns
=======================================  ============  ================  ================

Inputs are timed with an ``sg13g2_buf_4`` driver, and outputs with a load of
10 fF, or 20 fF on ``fab_rd_valid``, ``fab_rd_data`` and ``fab_swap_req``.
``scan_mode`` and ``scan_en`` are held at 0 in ``func`` and at 1 in
``shift``, and must be held at 0 in operation.

The Liberty models give each port's figures from the block's pins, with an
ideal clock edge at the ``clk`` or ``ring_clk`` pin. Because the budgets count
from the mean arrival inside the block, an input's hold figure is close to the
clock's insertion delay and its setup figure is small or negative. Both are right once
your registers see the clock at that arrival. ``make check-views`` prints every
figure that it measures. The table gives the largest of each kind over the
ports that it measures, from the release run's models.

=============  ========  ==========================  ==========================  ======================
Interface      Corner    Input setup, worst          Input hold, worst           Clock to output
=============  ========  ==========================  ==========================  ======================
Framers        slow      1.056 ns                    1.550 ns                    5.053 ns
Framers        fast      0.330 ns                    0.586 ns                    1.890 ns
Fabric         slow      0.032 ns                    1.475 ns                    4.170 ns
Fabric         fast      -0.119 ns                   0.573 ns                    1.611 ns
Ring           slow      0.327 ns                    0.263 ns                    1.726 ns
Ring           fast      0.111 ns                    0.117 ns                    0.683 ns
=============  ========  ==========================  ==========================  ======================

Scan
----

The block has 16 scan chains, and chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``ring_clk``. Shift runs both clocks at 25 MHz with ``scan_mode`` and
``scan_en`` at 1. ``scan_mode`` bypasses both reset synchronisers, so the
tester controls every reset, and ``scan_en`` opens the four clock gates through
their test enable. Hold both resets inactive while the chains shift. Only the
modes ``func`` and ``shift`` are timed, so run capture cycles at the shift
period.

==========  ============  ========================  ===========================
Chains      Clock         Ports                     Length (flops)
==========  ============  ========================  ===========================
0 to 14     ``clk``       ``scan_in[14:0]``,        847 or 848 each, from the
                          ``scan_out[14:0]``        release's ``make check-scan``
15          ``ring_clk``  ``scan_in[15]``,          212, same run
                          ``scan_out[15]``
==========  ============  ========================  ===========================

The chains are stitched by placement, so their lengths follow the layout. ``make
check-scan`` traces each chain in the final database and shifts a pattern
through all 16.

Timing models
-------------

The block is built and timed for 20-year outdoor equipment. The long-life
settings are applied by the build on top of the unchanged PDK views, and you
should apply the same settings to the logic around the block, so that both
sides of each port are timed alike.

=======================================  ==========================================
Setting                                  Value
=======================================  ==========================================
OCV, cells and nets                      0.95 early, 1.05 late
Late cell derate, slow corner            1.05 x 1.08 = 1.134, macros included
Hold at the fast corner                  1.134 kept on the capture clock's cells
Maximum transition                       1.0 ns data, 0.4 ns clock paths
Setup corner                             slow, 1.08 V, 125 °C
=======================================  ==========================================

Each corner's Liberty model is written in a session of its own, with that
corner's views alone. The model writer leaves every session derate out of its
clock-to-output and clock tree arcs, so the derates are put into the library
views instead. Written with the derates in the session, the slow model gave
``clk`` an insertion delay of 2.567 ns against 2.888 ns in the timer, and
``fab_rd_valid`` 3.779 ns against 4.266 ns (``make check-views`` on
``build/flow``, layout of 09736bf).
``make views`` writes two copies of the cell and SRAM views of each corner into
``VIEWS_DIR/derated``, an early copy scaled by the corner's early cell derate
and a late copy scaled by its late one. The model session reads them as its
minimum and maximum libraries and sets no derate. Only the ``cell_rise`` and
``cell_fall`` tables are scaled, because a timer's cell derate changes delays
alone. Transition tables stay as they are, so the models' output transitions
are the library's slews at the load, as in the block's own timer. Constraint
tables (setup, hold, recovery, pulse width) and power tables also stay as they
are, since no check derate is set.

=========  ==========  =========  =================================================
Corner     Early       Late       Note
=========  ==========  =========  =================================================
slow       0.95        1.134      Matches sign-off
typical    0.95        1.05       OCV alone, matches sign-off
fast       0.95        1.134      Sign-off grades only clock cells by 1.134 and
                                  data cells by 1.05
=========  ==========  =========  =================================================

A copy derates a master wherever it is used, so it cannot grade a clock buffer
and a data buffer of the same master apart. The fast model is the view for hold
at the chip, and its hold checks need the capture clock at 1.134, so its late
copy takes 1.134 for every cell. Its early arcs and hold checks then match the
timer, and its setup checks and late clock-to-output arcs are pessimistic. On
``build/flow`` (layout of 09736bf, plan outline), measured against the sign-off
derates, the fast model's setup figures read up to 0.072 ns high and its late
clock-to-output arcs up to 0.052 ns late, while its hold figures and early arcs
stay within 0.007 ns. Setup at the fast corner has nanoseconds to spare.

Net delays carry no derate in the models, since wires are not in a library
view. Scaled delay tables also move the slews that the delay calculator finds
on long wires, which makes the models read a little late on long paths. On the
release's layout the models came within 0.7 % of the timer in every one of
the 276 figures that ``make check-views`` compares (largest 0.033 ns, on the
clock-to-output of ``fr_tx_valid[0]`` at the slow corner). Inside the
block the slow model's session is pessimistic: its worst setup slack read
0.108 ns against 0.177 ns in sign-off's timer. The models cover mode ``func``
only and leave out the bounds on the crossings between ``clk`` and
``ring_clk`` and on the resets.

The SRAM enters every figure through the PDK's views below.

==================  ======================================================  ================================
View                Used for                                                Kind
==================  ======================================================  ================================
Liberty, slow       Setup and hold at 1.08 V, 125 °C                        Characterised
Liberty, typical    Typical timing, and power and IR drop                   Characterised, fixed energy an
                                                                            access
Liberty, fast       Hold at 1.32 V and -55 °C, paired with the cells'       Characterised
                    1.32 V and -40 °C, the nearest the PDK gives
LEF                 Placement, routing and the block's abstract             Abstract
GDS                 Merged into the block's GDS                             Full layout
Verilog             Simulation of the netlists                              Behavioural model
==================  ======================================================  ================================

No timing figure rests on a typical-only view, since the SRAM has all three
corners. These figures rest on an abstract or simplified SRAM model:

* power and IR drop, which take the typical view's fixed energy for each access
  and are therefore estimates,
* LVS and DRC, which treat the macro as a black box and do not check inside it,
* equivalence, which compares the macros at their pins,
* every gate-level simulation, which runs the behavioural model.

The idle-power ratio counts standard cells only and leaves the macros out.

Hand-off views
--------------

``make views`` writes the views into ``VIEWS_DIR``, ``build/flow/views`` by
default, from the final database of ``FLOW_DIR``. It does not run the flow, so
run ``make final`` first. It stops on any missing or empty view. None of the
views is committed.

==================================  ===============================================================
File                                Contents
==================================  ===============================================================
``lpc_top.gds``                     The merged layout that sign-off checks, macros and cells drawn in
``lpc_top.lef``                     Outline, signal and supply pins, and the obstructions above
``lpc_top.v``                       Logic netlist with scan chains and clock tree, without fill
``lpc_top_physical.v``              Physical netlist with fill cells and the ``VDD`` and ``VSS``
                                    connections of every cell and macro. The kit's cells need no tap
                                    cells, so there are none
``lpc_top_func.sdc``,               Each mode written flat, in plain numbers, with no source, variable
``lpc_top_shift.sdc``               or procedure. Each is read back alone and must give the project's
                                    worst slack
``lpc_top_slow.lib``,               Timing model of each corner, written as described above
``lpc_top_typical.lib``,
``lpc_top_fast.lib``
``lpc_top_slow.spef``,              Parasitics of the final layout. Typical is the nominal extraction,
``lpc_top_typical.spef``,           slow and fast take 1.12 and 0.88 times its capacitance
``lpc_top_fast.spef``
==================================  ===============================================================

The flat SDC files carry the slow corner's derates, which also bound hold at the
fast corner. The sign-off applies the derates of each corner separately, as the
table under Timing models gives.

To rebuild the views and check the models, run these from the repository's
root::

    make final
    make views
    make check-views
    make test-check-views

``make check-views`` compares each model with the timer on the final database
and fails beyond 2 % (see ``checks/README.rst``). ``make test-check-views``
writes a slow model with the derates in the session, which leaves its output
arcs underated, and passes only when the check fails on it. ``FLOW_DIR`` and
``VIEWS_DIR`` move both to other folders, for example ``make views
FLOW_DIR=build/trial VIEWS_DIR=build/trial_views``.

The fabric's side
-----------------

The fabric reads the active map bank through ``fab_rd_en`` and ``fab_rd_addr``
and gets the word four cycles later with ``fab_rd_valid``. It may read in each
cycle. For the swap it must do the following.

* Answer each rise of ``fab_swap_req`` with ``fab_swap_ack`` high for exactly
  one cycle, at a sub-frame boundary. An acknowledge while the request is low is
  ignored.
* Treat a read presented in the cycle after the acknowledge, or later, as a read
  of the new active bank. ``fab_swap_req`` falls in that cycle.
* Expect the request to stay low while the block copies its log into the new
  shadow bank, one cycle an entry, up to 64 cycles.

While the fabric does not acknowledge, up to 64 updates collect in the log and
later ones wait in the block. No update is lost, but none reaches the active
bank. The protection latency of 1,600 cycles assumes an immediate acknowledge
and one update alone (*Interface of lpc_top*, Latency and throughput), and each
cycle that the fabric waits adds to it.

The framers' side
-----------------

Each framer sends two-beat messages with the current flags of a connection on
stream ``c[11:10]``. A message on another stream is dropped and counted as
misrouted. The framer holds ``fr_rx_valid`` and the data until
``fr_rx_ready`` is high. It takes transmitted APS messages on the same stream.
The block sends an APS message only when a connection's transmitted APS changes
and once when the connection is enabled. The framer must therefore repeat the
last APS of each connection until a new message arrives for it. After a core
reset the framers keep repeating the old bytes until the software enables the
connection again. A disabled connection sends nothing, and the framer goes on
repeating its last APS until the software or the framer stops it.

Open items
----------

The release is signed off: ``signoff/pending`` is empty, and every project
check passed in the release run. In the function, R5-3 and R5-4 stay open
(*Design review*), and three mutants of sign-off's mutant run survive
(*Releases of lpc_top*, Release 2.1). The items that Release 1.0 left open were
closed by the changes in *Release 1.1* and ``runs/closure_misses.rst``: a diode
at each SRAM address pin whose gate the macro's abstract puts on Metal3, the
clock tree evened out after the build, the extractor's skid entries behind its
clock gate, and the trunks' pin access.
