Read capture after the clock tree
=================================

The read of every SRAM ends at a capture flop beside its ``A_DOUT`` pin, and
``A_CLK`` to ``A_DOUT`` takes 7.31 ns at the slow corner after the 1.134 derate.
With 0.24 ns of uncertainty and the scan flop's setup, the capture has little
more than 0.1 ns to spare, so any skew between the macro and its flops decides
it.

Cause
-----

The tree builder put each macro's ``A_CLK`` on a leaf of its own, and its 64
capture flops on other leaves that part from it several levels up. The late
derate on the macro's branch and the early derate on the flops' branch then
count against each other below the common point, and the capture missed:

::

    Startpoint: g_lane[0].u_lane.u_bank.u_macro
    Endpoint: g_lane[0].u_lane.rd_data[14]$_DFF_P_
       0.00    2.76 ^ g_lane[0].u_lane.u_bank.u_macro/A_CLK
       7.31   10.07 ^ g_lane[0].u_lane.u_bank.u_macro/A_DOUT[14]
             -0.13   slack (VIOLATED)

Fix
---

After the tree is built, ``flow/cts.tcl`` moves each macro's ``A_CLK`` to the
net above its leaf buffer and gives the macro's capture flops leaf buffers of
their own on that same net, with the driver of the net sized up to carry them.
The macro is then clocked one level before its flops, and the derates act only
on that last level.

Result
------

Both rows start from the same placed database, made by ``make ci`` at 9c4301b.
The first ran a copy of ``flow/cts.tcl`` without the step above, which was not
committed. The second is the committed step in that CI run.

=====================  ==============  ===========  =========  =========
Tree                   Setup WNS (ns)  Setup TNS    Skew (ns)  Insertion
=====================  ==============  ===========  =========  =========
Builder's leaves only  -0.128          -2.914       0.308      2.944
Shared capture net     0.208           0.000        0.479      2.980
=====================  ==============  ===========  =========  =========

Skew counts every core sink with the macros' clock pins, from late arrivals at
the slow corner. It grows by the level that the macros now lead, and stays under
0.6 ns. Insertion is 20 ps under its 3.0 ns limit, which leaves little room
for a larger netlist. These figures use placement parasitics. The routed skew
and insertion were not measured.
