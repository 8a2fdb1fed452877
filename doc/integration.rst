Integrating lpc_top
===================

``lpc_top`` is delivered as one hard block of 3,190 x 2,127 µm on IHP SG13G2.
It connects to the four line framers on its west edge, to the switch fabric on
its east edge, and to the register ring, clocks, resets and test controls on its
south edge. The block uses all metal layers, and no chip wiring may cross it.
The port behaviour is given in *Interface of lpc_top*, and this page adds what
you need to place, supply, clock and time the block in the chip.

Hand-off views
--------------

The Makefile builds the views from the final routed database of a clean
checkout. None of them is committed.

================  ===============================================================
View              Contents
================  ===============================================================
GDS               The merged layout, with the macros and standard cells drawn in
LEF               Outline, pins and obstructions, with the TopMetal2 supply straps
                  as power pins
Liberty           Timing model of the ports, at the slow and fast corners, made
                  with the long-life settings below
Netlist           Final Verilog netlist with scan chains and clock tree
SPEF              Parasitics extracted from the final layout, one file a corner
SDC               One file for each mode, ``func`` and ``shift``
================  ===============================================================

The Liberty arcs already contain the 1.134 late derate at the slow corner and
the derated capture clock at the fast corner. Do not apply the long-life derate
to the block's arcs a second time, but do apply it to your own logic.

Supplies
--------

The supply pins are the block's horizontal TopMetal2 straps, ``VDD`` and
``VSS``, which run across the full width of the block. Connect them at their
ends on the west and east edges, or continue them on the same layer and pitch.
The macros' ``VDD!`` and ``VDDARRAY!`` pins are tied to ``VDD`` inside the block.
TopMetal2 lines wider than 5 µm must keep 5 µm from any parallel TopMetal2 line
that runs beside them for more than 50 µm. This applies to your straps beside
the block's straps too. The block's static IR drop is analysed with an ideal
supply at the strap ends and must stay under 3 % on each rail. Any drop in the
chip grid adds to it, so share the chip's limit between the two levels.

Pins
----

==============  ========  ==================================================================
Edge            Layer     Ports
==============  ========  ==================================================================
West            Metal3    ``fr_rx_*`` and ``fr_tx_*``. The receive and transmit ports of
                          stream ``k`` lie together, stream 0 southmost
East            Metal3    ``fab_*``. ``fab_rd_data[63:0]`` beside band 1,
                          ``fab_rd_data[127:64]`` beside band 2, the other fabric ports
                          between them
South           Metal2    ``clk``, ``rst_n``, ``scan_mode`` and ``scan_en`` below the channel
                          between macro columns A and B. The ring ports with
                          ``scan_in[15]`` and ``scan_out[15]`` below column B. The other
                          scan ports on the same edge
==============  ========  ==================================================================

The columns and bands are shown in *Specification of lpc_top*, section
Floorplan. Each stream and fabric port is registered at its pin inside the
block.

Clocks
------

==============  ============================  ============================================
Clock           Period                        Notes
==============  ============================  ============================================
``clk``         8.0 ns (func), 40 ns (shift)  Core clock. Insertion inside the block under
                                              3.0 ns, skew under 0.6 ns
``ring_clk``    40 ns in both modes           Asynchronous to ``clk``. Each crossing is
                                              synchronised inside the block
==============  ============================  ============================================

You can supply ``ring_clk`` from any source. No phase relation to ``clk`` is
assumed, and the block needs no clock groups. Both clocks must run while their
resets are asserted and released. Paths from ``clk`` to ``ring_clk`` and back are
bounded inside the block by one core period, with no hold check.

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
together. After ``rst_n`` is released, the block runs its initial sweep of 512
cycles of ``clk`` (4.1 µs). Until it ends, ring accesses are answered not ready,
``fr_rx_ready``, ``fr_tx_valid``, ``fab_rd_valid`` and ``fab_swap_req`` stay
low, and fabric reads and acknowledges are ignored. Poll ``STATUS`` bit 0 through
the ring before you configure the block. A core reset disables all connections,
so the software must configure and enable each one again. A ring reset alone
leaves the core running and its registers unchanged.

Port timing
-----------

The budgets below are the share of the period that the chip may use outside the
block. They count from the mean arrival of the clock at the block's port
registers, so your launching and capturing registers must see the clock at that
mean arrival, or the difference comes out of the budget.

=============================  ============  ======  ===============  =======
Ports                          Clock         Budget  Input and        Minimum
                                                     output delay
=============================  ============  ======  ===============  =======
``fr_*`` (adjacent framers)    ``clk``       45 %    3.6 ns           0 ns
``fab_*`` (across the die)     ``clk``       50 %    4.0 ns           0 ns
``ring_in_*``, ``ring_out_*``  ``ring_clk``  40 %    16 ns            0 ns
=============================  ============  ======  ===============  =======

The budgets hold in mode ``func``. Inputs are timed with an ``sg13g2_buf_4``
driver, and outputs with a load of 10 fF, or 20 fF on ``fab_rd_valid``,
``fab_rd_data`` and ``fab_swap_req``. ``scan_mode`` and ``scan_en`` must be held
at 0 in operation.

Scan
----

The block has 16 scan chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``ring_clk``. Shift runs both clocks at 25 MHz with ``scan_mode`` and
``scan_en`` at 1. ``scan_mode`` bypasses both reset synchronisers, and
``scan_en`` opens the clock gates through their test enable. The chain lengths
are given by the scan report of the final netlist. Only the modes ``func`` and
``shift`` are timed, so run capture cycles at the shift period.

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
bank. The protection latency of 1,600 cycles assumes an immediate acknowledge,
and each cycle that the fabric waits adds to it.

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

Long-life settings
------------------

The block is built and timed for 20-year outdoor equipment. The settings are
applied by the build on top of the unchanged PDK views.

=======================================  ==========================================
Setting                                  Value
=======================================  ==========================================
OCV, cells and nets                      0.95 early, 1.05 late
Late cell derate, slow corner            1.05 x 1.08 = 1.134, macros included
Hold at the fast corner                  1.134 kept on the capture clock's cells
Maximum transition                       1.0 ns data, 0.4 ns clock paths
Clock trunks                             Metal4 and Metal5 at 0.40 µm, from the root
                                         through the gates to the last buffer before
                                         the leaf flops
Setup corner                             slow, 1.08 V, 125 °C
=======================================  ==========================================

Apply the same settings to the logic around the block, so that both sides of
each port are timed alike.
