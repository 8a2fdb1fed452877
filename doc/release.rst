Release 1.0
===========

Release 1.0 of ``lpc_top`` is the hard block, its hand-off views and the
record of the sign-off run that passed on them. The block is released only on
the verdict SIGNOFF PASS of the installed ``signoff`` command. This page is
filled from that one run of ``make signoff`` on a clean checkout, and every
place marked *fill* names the output that its value comes from. A value from
any other run does not belong here.

Release
-------

========================  ========  ==========================================================
Field                     Value     Where it comes from
========================  ========  ==========================================================
Commit                    *fill*    ``git rev-parse HEAD`` of the checkout that ran
                                    ``make signoff``, with ``git status --porcelain`` empty
Tool versions             *fill*    ``make tool-versions`` in the same checkout
Command                   *fill*    ``make signoff``, and the path of its log
Verdict                   *fill*    The last line of the sign-off command's output, which must
                                    read ``SIGNOFF PASS lpc_top``
Checks passed             *fill*    The same line, with the counts of passed checks and of
                                    checks that do not apply
Run record                *fill*    The row for ``lpc_top`` that ``--record`` wrote to
                                    ``runs/signoff.csv``, and the commit that holds it
Final GDS                 *fill*    ``sha256sum build/flow/results/8_final.gds``
Die                       *fill*    ``views: die`` of ``make views``
========================  ========  ==========================================================

Sign-off checks
---------------

Each row is one check of the sign-off command, in the order of its output. A
check reported OPEN, FAIL or ERROR stops the release, and one that does not
apply is listed with the reason the command gives.

==============  ========  ========  ====================================================
Check           Result    Items     Figure or note from the command's output
==============  ========  ========  ====================================================
lock            *fill*    *fill*
rebuilt         *fill*    *fill*
frozen          *fill*    *fill*
design          *fill*    *fill*
size            *fill*    *fill*    *fill*: ``synth_cells``
structure       *fill*    *fill*
bench           *fill*    *fill*    *fill*: ``bench_sweep_cycles``,
                                    ``bench_protection_latency_cycles``
placement       *fill*    *fill*    *fill*: ``cell_area_um2``, ``core_area_um2``
antenna         *fill*    *fill*
grid            *fill*    *fill*
crossings       *fill*    *fill*
coverage        *fill*    *fill*
equiv           *fill*    *fill*
macros          *fill*    *fill*
parasitics      *fill*    *fill*
electrical      *fill*    *fill*
slack           *fill*    *fill*    *fill*: ``setup_slack_ns``, ``hold_slack_ns``
corners         *fill*    *fill*
constrained     *fill*    *fill*
clocks          *fill*    *fill*
exceptions      *fill*    *fill*
sdc             *fill*    *fill*
gatesim         *fill*    *fill*
rtl             *fill*    *fill*
power           *fill*    *fill*    *fill*: ``power_mw``
routing         *fill*    *fill*    *fill*: ``wire_length_um``
mutants         *fill*    *fill*
ir              *fill*    *fill*    *fill*: worst drop of each rail
lvs             *fill*    *fill*
drc             *fill*    *fill*
levels          *fill*    *fill*
goals           *fill*    *fill*
faults          *fill*    *fill*
record          *fill*    *fill*
==============  ========  ========  ====================================================

Project checks
--------------

``make signoff`` runs the project's own checks after the command (``make
checks``). The targets below that it does not run are run by hand in the same
build, and their logs are named in the last column.

===============================  ========  ==================================================
Target                           Result    Figure, from its log
===============================  ========  ==================================================
check-utilization-synthesis      *fill*    *fill*: utilization against 62 %
check-utilization-placed         *fill*    *fill*
check-utilization-tree           *fill*    *fill*: worst region against 65 %
check-utilization-final          *fill*    *fill*: worst region against 65 %
check-clock-tree                 *fill*    *fill*: insertion and skew of each corner
check-clock-slew                 *fill*    *fill*: worst clock-path slew
check-clock-trunks               *fill*    *fill*: failing trunk nets
check-tm2-spacing                *fill*    *fill*
check-scan                       *fill*    *fill*: chains and their lengths
check-xprop-rtl                  *fill*    *fill*
check-xprop-netlist              *fill*    *fill*
check-idle-power                 *fill*    *fill*: idle over full load
check-floorplan                  *fill*    *fill*: items passed
check-flow                       *fill*    *fill*
equivalence                      *fill*    *fill*: verdict and compare points
check-views                      *fill*    *fill*: figures within 2 % at each corner
===============================  ========  ==================================================

Each check is also run on its bad input (``make test-checks``,
``test-check-floorplan``, ``test-check-flow``, ``test-equivalence`` and
``test-check-views``). Record each result, *fill*, and list any target that
passed its bad input as a miss.

Open items
----------

At release, every row of ``signoff/pending`` at the released commit is copied
here by its key, with its figure and the run that figure comes from. A row that
the sign-off command reads must carry the release run's own figure. *Integrating
lpc_top*, section Open items, gives the same rows for the chip integrator.

==================  ===========================  ============================
Key                 Figure                       Run
==================  ===========================  ============================
*fill*              *fill*                       *fill*
==================  ===========================  ============================

Delivered views
---------------

``make views`` of the release run writes the views into ``build/flow/views``,
and ``make check-views`` compares their timing models with the timer. Record the
SHA-256 of each file (``sha256sum build/flow/views/lpc_top*``), *fill*.

=================================  ========
File                               SHA-256
=================================  ========
``lpc_top.gds``                    *fill*
``lpc_top.lef``                    *fill*
``lpc_top.v``                      *fill*
``lpc_top_physical.v``             *fill*
``lpc_top_func.sdc``               *fill*
``lpc_top_shift.sdc``              *fill*
``lpc_top_slow.lib``               *fill*
``lpc_top_typical.lib``            *fill*
``lpc_top_fast.lib``               *fill*
``lpc_top_slow.spef``              *fill*
``lpc_top_typical.spef``           *fill*
``lpc_top_fast.spef``              *fill*
=================================  ========
