Clock trunks on Metal4 and Metal5
=================================

Every clock net from the root, through the four clock gates, down to the input
of the last buffer before the leaf flops must be routed on Metal4 and Metal5 at
0.40 µm, apart from pin access. ``make check-clock-trunks`` judges that on the
routed database. On the layout of 6e5dcd0 (``build/flow``) it fails:

::

    trunk: 447 nets, 348 failing, 2645 shapes off Metal4 and Metal5 at 0.40 um

This record gives the causes, three runs of a fix, and why the flow is left
as it was. None of the three runs meets both the trunk check and setup, so no
change to the flow was committed.

Cause
-----

The failing shapes of 6e5dcd0 are 1,037 on Metal3, 704 on Metal2, 20 on
Metal1, 172 at 0.20 µm on Metal4 and Metal5, and 712 vias below Metal4. Half of
them end more than 4.9 µm from a pin of their net, and the farthest 285 µm.
Four faults of the flow lie behind them.

* ``flow/cts.tcl`` puts the trunk rule only on clock nets with no macro and no
  flop among their loads. The 14 capture roots drive a macro's ``A_CLK``
  beside their leaf buffers, so they have no rule and are routed at 0.20 µm.
* ``set_routing_layers -clock`` covers only clock nets that reach no clock pin
  of a register or macro. The capture roots, which reach ``A_CLK``, are
  routed on the signal layers, with detours on Metal3 up to 172 µm.
* The detailed router does not keep the clock layer range. Of the nets with
  the rule, 108 have no wire at all on Metal4 or Metal5 at 0.40 µm, because
  their pins lie close together and the router joins them on Metal2 and
  Metal3. Most other nets with the rule jog on Metal3 beside the buffer pins.
* At twice the minimum spacing the router narrows a trunk to 0.20 µm where
  it passes the power grid's short Metal5 pads. The narrow pieces lie 0.2 to
  0.9 µm from a pad.

Fix tried
---------

Each run starts from the same synthesized netlist and placement as
6e5dcd0, with ``make final FLOW_DIR=build/flow_trunk`` and the flow changes
of the table. The placed DEF is identical to that of ``build/flow``. A run of
6e5dcd0 itself in ``build/flow_trunk_base`` gives the first row.

* Trunk rule. Every clock net that feeds a buffer, inverter or clock gate
  gets the rule, which is also how the check finds a trunk. Run 1 and 2 do
  this in ``flow/cts.tcl``, run 3 in ``flow/route.tcl`` before global route.
* Layers. ``set_net_routing -layers Metal4-Metal5`` on every net with the
  rule, before global route. The global and detailed routers then keep the
  trunks on Metal4 and Metal5 except for the ways into pins.
* Spacing. Runs 2 and 3 give the rule the layers' own spacing, which the
  specification does not fix, so that the trunk keeps its width beside the
  grid pads.
* Run 2 also marked the clock nets against tapering. The router does not keep
  to that (``DRT-9932 set_routing_auto_taper -disable is not kept``), so run 3
  leaves it out.

Result
------

Slacks are in ns, setup at the slow corner and hold at the fast corner after
extraction, as ``make check-flow`` reads them. Global route is the worst setup
slack before the repair at that stage.

=========================  ============  ==========  ============  ======  =====  ==========
Run                        Failing nets  Shapes off  Global route  Setup   Hold   Router DRC
=========================  ============  ==========  ============  ======  =====  ==========
6e5dcd0, no change         348 of 447    2,645       -0.798        0.135   0.044  0
1: rule in cts, layers     24            39          -1.456        -0.639  0.044  0
2: as 1, own spacing       15            25          -1.456        -0.628  0.032  0
3: rule in route, layers   14            15          -0.678        -0.087  0.043  0
=========================  ============  ==========  ============  ======  =====  ==========

The trunk figures of the first row come from ``build/flow``, whose routed
layout gives the same slacks at global route and after extraction. The trunk
check was not run on ``build/flow_trunk_base``.

Moving the rule to ``flow/cts.tcl`` changes the repair after the tree: the
tree row reads 0.021 ns setup against -0.769 ns for 6e5dcd0, but global route
then starts at -1.456 ns and the routed layout misses by 0.639 ns, between a
lane's ``map_valid`` and the map's ``log_count`` flops. Run 3 keeps the tree of
6e5dcd0, so its loss comes from the trunk layers alone. It misses setup at one
end by 0.087 ns:

::

    Endpoint: u_apsi.g_stream[2].arch_bit$_DFFE_PP_
          -0.09   slack (VIOLATED)

What is left
------------

The 12 shapes that every run leaves are on the capture roots of the SRAMs.
``A_CLK`` is a 0.26 µm square on Metal2 at the macro's edge, and Metal3 is
blocked over the whole macro, so the via stack stands about 0.8 µm outside
it. The router narrows a rule net to the pin's width over the last 2.1 to
2.5 µm of Metal4 before the stack, and that piece ends 2.83 to 3.01 µm from
the pin, beyond the check's 2 µm allowance:

::

    trunk: FAIL net g_lane\[0\].u_lane.u_bank.u_macro_capture_root_0_net: Metal4 width 0.20 um,
        2.09 um long at (736.59 391.13) (736.79 393.22), 2.83 um from a pin

This is pin access, but the check does not allow it, and no routing setting
tried here shortens the taper. The other three shapes of run 3 are a Metal3
jog and its via at 2.4 µm from a buffer pin on ``clknet_6_20__f_u_gate_map_gclk``,
and a 0.21 µm piece of Metal4 at 3.2 µm on ``clknet_8_1__f_u_gate_sweep_gclk``.

Not checked
-----------

* ``make check-floorplan`` was run on the routed DEF of run 3 and stopped
  after 32 minutes without a verdict. The placed DEF of every run is
  identical to that of 6e5dcd0, so the placed check is unchanged, but the
  figures after routing were not measured.
* Clock slew, insertion delay and skew were not measured on any of the three
  routed layouts, nor was sign-off run on them.
* Each run was made once. The repair after the tree and at global route
  answers small changes with large swings, so a single run does not show how
  much of a loss is due to the trunk layers.

Since
-----

Run 3's rule went into the flow at ee76035: ``flow/route.tcl`` gives every
clock net that feeds a buffer, inverter or clock gate, capture roots included,
the 0.40 µm rule and the Metal4-Metal5 range before global route. The check now
takes the via stack and taper beside a macro's ``A_CLK`` as pin access, from
the macro's placed geometry (``checks/README.rst``), which passed the 12 shapes
that every run above left. On run 3's layout the check then failed 2 nets and
3 shapes. On the freeze floorplan (``freeze_floorplan.rst``, run 7) it fails 14
of 632 nets, mostly Metal5 pieces narrowed where a trunk crosses a turned
macro beside its supply landings.
