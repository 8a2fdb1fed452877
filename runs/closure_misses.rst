Closing the last misses of the freeze layout
============================================

The whole sign-off at 30a537b (``freeze_signoff.rst``) left one antenna net
and three project checks over their limits: clock skew 0.620 ns, 9 of 454
trunk nets, and idle power at 15.1 %. This record holds the trial builds that
decided each fix. Every trial ran ``make final`` and the named checks in a
clone of the repository with its own build folder, the flow on 8 threads; the
commits named are the ones that carry each change. The whole run on the result
is in ``final_signoff.rst``.

Antenna at the SRAM address pins
--------------------------------

Report (sign-off at 30a537b, ``antenna``)::

    Net: net20226
      Pin:   u_timer.g_bank\[0\].u_bank.u_macro/A_ADDR[8] (RM_IHPSG13_1P_512x64_c2_bm_bist)
        Layer: Metal2
          Cumulative area ratio:  224.86
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

Diagnosis. The net runs 223 um of Metal2 beside the turned macro's pin edge,
from a buffer placed that far away. The macro's abstract gives ``A_ADDR[2]``,
``A_ADDR[3]`` and ``A_ADDR[8]`` their gate area on Metal3 (``ANTENNAGATEAREA
0.20085 LAYER Metal3``), the other inputs on Metal2. The flow's antenna check,
run on the flow's database, counted no Metal2 against those three pins and
read the net at a ratio of 15.29 on Metal3; sign-off's check, run on the
database that it reads from the DEF, counts the Metal2 wire at the pin. Both
read the same layout, so the repair rounds after detailed routing never saw
the net.

Fix (f32a8e0). A diode (``sg13g2_antennanp``) beside each macro input whose
gate the abstract puts above the pin's layer, outside the halo on the pin's
side, before global routing: 42 diodes, three at each macro. Diodes also join
their fences now (``join_fences`` took only cells of class CORE, so the
repair's diodes were left outside the exclusive fences that they were
inserted in). A diode named after its pin (``..._diode_A_ADDR[3]``) was read
as a bus bit in the netlist, and sign-off's parasitics check then failed on
the 38 nets with a diode (whole run of 9ce058f); the names end in ``_3`` since
abf96e0.

Result. The antenna check of the sign-off's own tool, read on the trial's
``8_final.def``: 0 net and 0 pin violations. ``signoff run --only
parasitics,antenna`` on the build of abf96e0: parasitics 3 of 3, antenna
passed on every net (the item left open was the pending row, which had
nothing left under it).

Clock skew
----------

Report (``make checks`` at 30a537b, slow corner)::

    tree: 12469 register clock pins, insertion 2.088 to 2.708 ns
    tree: skew 0.620 ns over 12483 sinks, limit 0.6

Diagnosis. Arrival by gate domain at the slow corner, extracted:

=================  =====  ======  ======  ======
Domain             Sinks  Min     Mean    Max
=================  =====  ======  ======  ======
free clock         1316   2.088   2.220   2.399
``u_gate_apsi``    604    2.324   2.353   2.366
``u_gate_ohx``     532    2.290   2.323   2.346
``u_gate_sweep``   8246   2.160   2.357   2.568
``u_gate_map``     1785   2.291   2.497   2.708
=================  =====  ======  ======  ======

The map branch alone spread over 0.42 ns, in three groups (2.30, 2.50 and
2.60 ns): its last levels zig-zag across the map's channel, up to 700 um from
a branch buffer to its leaf. The tree builder balances the gated branches
against the free one coarsely, and the capture roots and delayed leaves are
put in after it has built the tree.

Fix (bb35762, 2e9f5d1). After the capture roots and the delayed leaves, the
tree is evened out to 0.35 ns leaf by leaf, each round judged by the data
paths' worst slack and kept only where it gains, ahead of setup and hold
repair.

==========================================  ===========  ===========  =====================
Trial (clock tree stage, placement wires)    Skew (ns)    Setup (ns)   Extracted skew, slow
==========================================  ===========  ===========  =====================
30a537b as it was                            0.544        -1.108       0.620
evening, delayed leaves kept                 0.470        +0.033       0.503
evening, no delayed leaves                   0.536        +0.047       0.622
==========================================  ===========  ===========  =====================

The delayed leaves stay. Setup at the tree stage is read before repair.

Idle power
----------

Report (``make checks`` at 30a537b)::

    power: idle sequential 3.659 mW, combinational 0.119 mW, clock 5.418 mW, macros 17.325 mW
    power: idle 9.197 mW over workload 60.938 mW is 15.1%, limit 15%

Diagnosis. All four gated clocks stand still in the idle run (one value each
in its dump), so the idle figure is the free-running registers and their
tree. By group in the idle run on the trial layout of 2e9f5d1 (typical corner,
extracted): registers 3.659 mW, of which the extractor's ``g_stream``
registers 1.141 mW (428 registers: 396 skid entries, the slot pointers and
counts), the map's read registers 0.678 mW and fabric read registers 0.343 mW,
the extractor's pin registers 0.340 mW; leaf buffers 2.484 mW; tree buffers
above the leaves 1.659 mW; the map macros' capture leaves 0.832 mW. The skid
entries take a beat only in a cycle with their pin register valid.

Fix (9ce058f, an RTL change after freeze). The skid entries move to
``clk_ohx``, whose gate now also opens on a valid pin register. Bench 11 of
11, latency 1,037 cycles, planted bench faults 2 of 2, sign-off's bench 15 of
15, coverage 100 % lines and 99.7 % branches, mutants 29 of 30 and 20 of 20,
equivalence passed.

Result on the routed layout of 9ce058f (``make check-idle-power``)::

    power: idle 7.354 mW over workload 60.172 mW is 12.2%, limit 15%
    power: PASS

Clock trunks
------------

Report (``make checks`` at 30a537b)::

    trunk: 454 nets, 9 failing, 45 shapes off Metal4 and Metal5 at 0.40 um

On the layouts of this round the Metal5 narrowing over the turned macros did
not appear. What failed was pin access: on the layout of 9ce058f, 10 of 494
nets with 26 shapes, every one a Metal3 or Metal2 stub of 2.0 to 3.7 um
between a trunk's Metal4 drop and a tree cell's pin, and one 0.08 um Metal4
patch 37 um from any pin.

Diagnosis. At the stub of ``clknet_8_1__f_u_gate_sweep_gclk`` (pin at x
587.04 um) the Metal4 tracks at 587.52 and 588.00 um carry signal wires of 12
to 23 um through the area; a 0.40 um trunk needs its own track and both
neighbours free, so the router dropped it at 589.44 um and reached the pin on
Metal3. The patch fills the 0.08 um gap between two parallel 0.40 um wires of
the same net at a jog, so the metal there is 0.88 um wide.

Attempts:

1. The trunks routed first by the detailed router (a routing option that names
   the nets to take first): the routed DEF came out byte for byte the same.
2. Trunk pin access rounds after detailed routing (abf96e0): find the stubs
   over the 2 um reach, move the cell at the stub's end under the drop, hold it
   while the legalizer moves its neighbours, reroute the nets of every moved
   cell, twice. Along rows only, with the moved cell free during legalizing:
   16 pins, then 10; 5 nets and 11 shapes failed. With the moved cells held:
   2 nets and 6 shapes, one of them a stub that runs across the rows. With
   moves to the next row for such stubs: no stub left.
3. The trunk check judges a narrow piece on Metal4 or Metal5 by the metal of
   its net that it lies in (b38e999): the patch and seven other pieces inside
   trunk wires pass as pieces within wide metal; a narrow piece beyond a wide
   wire's end, planted, fails.

Result on the layout of b38e999 (``make check-clock-trunks``)::

    trunk: 8 narrow pieces within trunk-width metal of their net
    trunk: 494 nets, 0 failing, 0 shapes off Metal4 and Metal5 at 0.40 um

The routing step's own count reads 4 pins left with stubs after the rounds:
it counts the same router patches, which it does not join with the wires
beside them.

Timing of the result
--------------------

``make final`` on a clean clone of c41387b (1 min 46 s; the flow and sources of b38e999): setup +0.159 ns,
hold +0.056 ns (flow's own final timing), skew at the tree stage 0.429 ns.
