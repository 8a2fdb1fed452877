Unit fences
===========

Without fences the placer spread every lane over several patches. In the
final layout of 928084f only 5% of lane 2's and lane 7's registers lay in the
patches that their state banks face, and no lane had more than 26% in its own.
Band 0 C and band 2 C held 6.7% and 8.2% of cells, while band 1 C held 59.3%.

Fix
---

``flow/fences.tcl`` runs in the scan step, after the flops are swapped and
before the placement that orders the chains. It labels every cell with a unit
(registers by name, gates by the registers and macros they alone feed), finds
each bank's patch from the placed macros, and makes a fence for each unit
against its pins. ``join_fences`` in ``flow/plan.tcl`` adds the buffers of
repair and of the tree to the fence they stand in before each legalisation,
because the placer keeps any other cell out of a fence.

Three faults showed on the way, each in a working copy that was not committed:

- One map fence over band 1 C and two strips in band 2 put the replay log far
  from its readers. Setup at placement fell to -7.3 ns, and global routing
  overflowed around band 2 (``GRT-0116``). The map now has its core in band 1 C
  and its high half in a fence of its own beside the B-high bank.
- Fences that stopped at the 2 µm macro halo left the capture flops, moved to
  the ``A_DOUT`` pins, just outside them. They lost their fence and were
  legalised up to 577 µm away. The fences now run to the macro edges.
- With the macro clock pins in the tree, the builder clustered lane 1's
  ``A_CLK`` (band 0) with lane 4's (band 1), 392 µm apart across two macro
  rows, on one 3,313 µm net. ``A_CLK`` slew reached 0.76 ns and the read capture
  missed by 0.24 ns. ``flow/cts.tcl`` now takes the macro clock pins off while
  the tree is built and hangs each macro on the branch of its capture flops.

A west fence that took the whole zone, and a setup margin of 0.1 ns on the
global-route repair, were each tried once and left the final setup at -0.671
and -0.129 ns, against -0.068 ns without them.

Result
------

Both rows ran ``make final`` on the same netlist. Sign-off figures are from
``signoff run signoff/lpc_top.toml --only slack`` (``build/signoff_hold_after``
and ``build/signoff_fences``).

=====================  ===========  ==========  ==============  ==============  ======
Run                    Lane regs    Worst       Setup (ns)      Hold (ns)       Skew
                       in own       region      flow,           flow,           (ns)
                       patch                    sign-off        sign-off
=====================  ===========  ==========  ==============  ==============  ======
928084f, no fences     5 to 26%     59.3%       0.001, 0.094    0.031, 0.019    0.337
c826857, fences        100%         63.8%       -0.068, 0.076   0.045, 0.048    0.388
=====================  ===========  ==========  ==============  ==============  ======

The worst region is band 1 C in both runs, read on the final layout. Skew is the
flow's figure after the tree, at the slow corner with placement parasitics. The
fences are 51 to 55% full after routing, the map's 64.0%.

The fences cost timing before repair. Setup at placement went from 0.124 to
-0.948 ns and after the tree from 0.096 to -0.937 ns, mostly on the pushes from
the extractor in the west zone to the event buffers of the far lanes. Repair
on the global routes wins it back. The last path in the flow's own figure is
the sweep gate's enable, an OR over all eight lanes' stored work that ends at
the gate beside the clock root and so loses the whole insertion delay
(-0.068 ns in the flow, met in sign-off). Global routing reported 7,935 gcell
edges over the adjusted capacity, against about 3,000 without fences, each with
free tracks left. The router left no violation.

Band 1 C, with the map core, is 63.8% full against the 65% limit. The replay
log is most of it, so a larger map log would not fit in the patch.
