Hold after extraction
=====================

The CI run of 9c4301b reported a final hold slack of -0.55 ns, and hold repair
at global route stopped with no room for delay cells at 53% utilization. This
record follows that figure to four faults of the flow, none of them in the
design, and gives the sign-off slack before and after.

Cause
-----

The final hold figure was read without wires. ``flow/finish.tcl`` extracted the
layout but never handed the parasitics to the timer, which takes them only from
a SPEF. Every net then carried its pin loads alone, so data paths into the
SRAMs looked far too fast against the 1.03 ns hold time of ``A_DIN`` at the slow
corner:

::

    Startpoint: u_timer.held_entry[0][27]$_DFFE_PP_
    Endpoint: u_timer.g_bank[0].u_bank.u_macro
         1    0.00    0.05    0.09    1.81 v _074127_/Y (sg13g2_a22oi_1)
                                  1.03    2.48   library hold time
                                         -0.53   slack (VIOLATED)

The net behind ``_074127_`` is 224 µm long and carries about 38 fF. Read with
the SPEF, the same endpoint met hold, and the whole layout read 0.014 ns at
the slow corner and -0.012 ns at the fast one. Sign-off, which extracts the
layout itself, found one end short, by 0.010 ns, at ``scan_in[1]``.

Hold repair at global route had no room because the fillers were placed ahead
of it. The route log showed the rows full:

::

    [INFO DPL-0001] Placed 236669 filler instances.
    [INFO DPL-0009] Utilization: 98.5%
    [WARNING RSZ-9913] No room was found in the rows for more hold cells.

Two faults in the wire values hid the rest. The platform's correlation sets the
via resistance to 2 Ω a cut, a tenth of the technology LEF's 20 Ω, which
sign-off uses. Clock branches with many vias were therefore later in sign-off
than in the flow, and a scan hop between two leaves of the sweep gate's tree
missed hold by 0.071 ns in sign-off while the flow read it as met. The
placement and global-route estimates, taken from the correlation values alone,
differed from extraction by up to 0.2 ns at the SRAM pins and ports, so repair
padded ends that did not need it and left others short.

Once the estimates followed extraction, setup at global route fell to -3.9 ns.
Nets between two bands detour through a channel because the macros block
vertical routing, and a 1,396 µm detour was still driven by a single
``sg13g2_a22oi_1``. Placement had buffered it for its 500 µm span.

Fix
---

================================  =============================================
File                              Change
================================  =============================================
``flow/finish.tcl``               Writes the SPEF and reads it for each corner,
                                  with 1.12 times the capacitance at the slow
                                  corner and 0.88 at the fast one, the spread
                                  of the kit's maximum and minimum rules
``flow/route.tcl``                Repairs slew, setup and hold on the global
                                  routes before the fillers go in
``flow/timing.tcl``               Via resistance from the technology LEF
``tools/hooks/estimate.tcl``      Estimates priced by the kit's extraction
                                  rules
================================  =============================================

The hold margin of both repairs stays at 0.1 ns. It covers the SRAM inputs, and
the scan hops between the gated and free branches of the tree now get delay
cells where they need them: 1,057 at the tree and 667 at global route in the
run of 928084f.

Result
------

Every row ran ``make final`` on the RTL of 4e4ec8f, which gave the same
netlist. Flow figures are the final step's worst setup and hold over both
corners. Sign-off figures are ``signoff run signoff/lpc_top.toml --only
slack`` over both modes and all three corners. The middle rows were working
copies on the way to the fix and were not committed.

=======================================  =============  ==============  ======================
Flow                                     Flow setup,    Sign-off setup  Sign-off worst hold
                                         hold (ns)      (ns)            (ns)
=======================================  =============  ==============  ======================
4e4ec8f, before                          0.231, -0.527  0.213           -0.010, fast
SPEF read, fillers after repair          -0.289, 0.048  not run         not run
And estimates by the extraction rules    -0.645, 0.048  -0.495          -0.071, fast
And the LEF's via resistance             -2.806, 0.036  not run         not run
928084f, slew repaired on global routes  0.001, 0.031   0.094           0.019, fast
=======================================  =============  ==============  ======================

In the run of 928084f, sign-off's hold slack is 0.217 ns at the slow corner,
0.098 ns at the typical one and 0.019 ns at the fast one, in both modes. The
router left no violation. Sign-off's reports are in
``build/signoff_hold_before`` and ``build/signoff_hold_after``.

The fast-corner hold margin of 19 ps is thin. The flow reads that corner about
10 ps more hopefully than sign-off, so a later layout can miss by a few
picoseconds. Only the slack checks were run here. Clock skew, slew and the
electrical limits on this layout were not checked by sign-off in these runs.
