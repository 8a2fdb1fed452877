Outline at RTL freeze
=====================

``flow/outline.tcl`` derives the outline from the synthesised netlist when the
flow runs with ``FLOORPLAN_OUTLINE=freeze``. This record is the first run of
it, ``make route FLOW_DIR=build/flow_freeze FLOORPLAN_OUTLINE=freeze`` with
the flow of af8d871, whose synthesis gave 58,744 cells. The plan's
outline stays in use.

Outline
-------

========================  ==============================  ==============================
Item                      Plan                            Freeze
========================  ==============================  ==============================
Cells, with scan flops    1.9 mm² (estimate)              1,202,704 µm²
Macros                    2,101,434 µm²                   2,101,434 µm²
Core                      3,129.60 x 2,067.66 µm          2,827.68 x 1,886.22 µm
Core area                 6.471 mm²                       5.334 mm²
Die                       3,190.08 x 2,128.14 µm          2,888.16 x 1,946.70 µm
Utilization, synthesis    61.8 % (planned cells)          61.9 %
West zone                 320.00 µm                       195.52 µm
Channels A-B, B-C         150.00 µm                       91.65 µm
East channel              156.56 µm                       95.42 µm
Bands                     363.43 µm                       303.17 µm
========================  ==============================  ==============================

The core is 3:2, so the die with its margin is 1.484:1. The floorplan check
holds the die to 1.5 within 1 %, and would fail it.

Placement and tree
------------------

At placement the cell area was 1,411,990 µm², a utilization of 65.9 %.

========================  ==============  ==============
Figure                    Placement       Tree
========================  ==============  ==============
Setup WNS (ns)            -3.005          -2.869
Setup TNS (ns)            -3,931.5        -2,520.2
Hold (ns)                 -0.527, ideal   0.058
Skew, insertion (ns)      not built       0.483, 2.345
========================  ==============  ==============

The worst path at placement runs from ``u_ring.access_addr`` to the register
file (``u_regs.conn_data_hi``), and the map's write to the B-high bank
(``A_MEN``) misses by 0.337 ns.

Region densities at placement, against the 65 % limit:

============  =======  ===========  =======  ===========  =======
Region        Density  Region       Density  Region       Density
============  =======  ===========  =======  ===========  =======
west          48.2 %   band0_A      49.0 %   band1_C      81.2 %
channel_ab    4.4 %    band0_B      52.9 %   band2_A      52.8 %
channel_bc    2.9 %    band0_C      46.2 %   band2_B      51.0 %
channel_east  6.5 %    band1_A      59.3 %   band2_C      47.9 %
row5_A        16.9 %   band1_B      57.9 %
============  =======  ===========  =======  ===========  =======

The map core does not fit its patch. Its fence was 77 % full when it was
made, against 64 % in the plan's outline, and band 1 C reached 81.2 %.

Global route
------------

Global routing stopped with congestion (``GRT-0116``), so neither its timing
nor hold was measured, and detailed routing did not run:

::

    [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill,
        up to 610% near (244.8, 1036.8) um.
    [WARNING GRT-1285] 2424 nets must cross the edge of the area from (0.0, 0.0)
        to (2888.2, 1029.6) um, but at these settings the router counts 1266 tracks across it

The cut at 1,029.6 µm is the south edge of row 3. Every vertical wire between
band 1 and band 2 passes the 91.65 µm channels, the west zone or the east
channel there, and those carry about half of the wires that need to cross.

What the run shows
------------------

The freeze outline needs more than a proportional shrink before it can be
switched: wider channels at the expense of the west zone (which reads 48 %),
room for the map core beside band 1 C, and the die aspect settled against the
floorplan check. None of these was tried here.
