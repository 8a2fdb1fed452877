Port registers at the pins
==========================

Every stream and fabric port is registered at its pin, so that the 45% and 50%
port budgets cover only the way from the pin to its first register.

Cause
-----

On the first placement of the RTL, the registers of ``fab_rd_addr`` sat 540 to
630 um from their pins, pulled west by the four map macros whose addresses
they drive. Moving them to the pins was not enough at first. The east channel,
where the plan puts them, carried a partial blockage, and legalization pushed
them back out of it, 270 to 390 um from the pins.

Fix
---

``flow/place.tcl`` now moves the first registers behind every ``fr_*`` and
``fab_*`` input, and the registers that drive those outputs, to their pins
after global placement, counting at most two gates and any number of buffers.
All three channels carry soft blockages, which keep global placement out but
let those registers and repair buffers stay.

Result
------

=======================  ==========================================  ======================
Run                      fab_rd_addr registers                       Fabric inputs judged
=======================  ==========================================  ======================
Working copy, 10:37      540 to 630 um from the pin                  9 far from the pin
9c4301b, ``make ci``     in the east channel beside the pin          every one passes
=======================  ==========================================  ======================

The first row ran the RTL as it stood in the working copy before the map unit
was committed, so it is not repeatable from a commit. Its figures came from
the floorplan check of that time, which measured the distance to the pin. The
check now asks for a register in the west zone or the east channel within
150 um of the pin along the edge, so the two rows were judged by different
rules. In the run of 9c4301b, 421 registers were moved. The check as committed
there failed ``fab_swap_ack`` and ``fr_tx_ready[3]``, because its search stopped
at a buffer at the depth limit and it measured distance from the pin. The check
of b2fc048, run on the same placed DEF, passes every item.
