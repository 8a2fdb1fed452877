First whole sign-off run
========================

The first run of every sign-off check, in both modes and at all three corners,
on the routed layout of commit 928084f (the hold fix, before the unit fences).
The layout was copied to a snapshot folder so that the flow could go on:

.. code-block:: sh

   signoff run signoff/lpc_top.toml -D flow=build/snap_a -j 4 --out build/signoff_full_a

It took 73 minutes, most of it in DRC (4,375 s from the start) and routing
(2,180 s). The verdict was SIGNOFF FAIL, with 19 checks passed.

Results
-------

=============  ======  ====================================================
Check          Result  Detail
=============  ======  ====================================================
slack          pass    setup +0.094 ns (func, slow), hold +0.019 ns (shift,
                       fast); 39 of 39 items
clocks         pass    latency 2.187 ns, skew 0.283 ns, clock slew 55 ps at
                       the typical corner, port skew 0.086 ns
sdc            pass    23 of 23 items
constrained    pass    19 of 19 items
exceptions     pass    3 of 3 items
corners        pass    12 of 12 items
routing        pass    0 router violations, 7.05 m of wire
drc            pass    0 markers, main and extra rules (density not run)
lvs            pass    10 of 10 items, macros as black boxes
antenna        pass
grid, macros   pass
placement      pass    utilization 53.7% on the plan's outline
bench          pass    15 of 15 items, sweep 1,024, latency 1,037
coverage       pass    99.7% lines, 99.1% branches
goals          pass    both bench goals
mutants        fail    25 of 30 (85% needed); the bench of that moment
parasitics     fail    4,935 nets without parasitics
electrical     fail    clock buffers with fanout up to 15 (limit 8), four
                       pins at 1.162 ns slew, 13 ports without a buffer
rtl, equiv,    error   the netlist written from the layout could not be read
structure,
crossings,
power, ir,
gatesim
record         error   no row in runs/signoff.csv yet
=============  ======  ====================================================

Diagnosis
---------

The unread netlist and the missing parasitics had one cause. The scan stage's
buffer trees for ``scan_en`` and the resets named each new net after its
buffer (``_046974__tree_0_122`` was both), so the written Verilog declared a
wire and an instance of one name, which Yosys refused::

    layout/final.v:237949: ERROR: Failed to detect width for identifier \_046974__tree_0_122

The 4,935 nets without parasitics are the same tree nets. Commit f340b22 gives
each net a name of its own. The mutant figure came from the bench as it stood
when the run started. The bench of commit 41b8f34 catches 29 of 30.

The electrical misses are the flow's: the tree builder left leaf clusters
above the kit's fanout limit of 8, four data pins behind long nets exceed
1.0 ns at the slow corner, and the input ports drive their pin registers
without a buffer. These are the next work of the flow.
