Second whole sign-off run
=========================

The second run of every sign-off check, on the layout of ``make final`` at
commit 09736bf (built at a5b37ae and unchanged by the later commits), after the
hold fix, the unit fences, the crossing and power entries and the renamed tree
nets. The layout was copied to a snapshot folder:

.. code-block:: sh

   signoff run signoff/lpc_top.toml -D flow=build/snap_b -j 8 --out build/signoff_full_b

It took 64 minutes, most of it in DRC (3,831 s from the start). The verdict
was SIGNOFF FAIL with 27 checks passed, two failed (structure, record) and one
open (electrical, listed in ``signoff/pending``).

Results
-------

=============  ======  ====================================================
Check          Result  Detail
=============  ======  ====================================================
slack          pass    setup +0.156 ns (func, slow), hold +0.020 ns (fast);
                       39 of 39 items
clocks         pass    latency 2.411 ns, skew 0.494 ns, clock slew 107 ps
                       at the typical corner, port skew 0.161 ns
crossings      pass    10 of 10 items
equiv, rtl     pass    the final netlist equals the synthesised one and the RTL
gatesim        pass    22 of 22 items: every run on both netlists, four starts
power, ir      pass    95.1 mW on the workload; drop 0.14% (1.7 mV) with the
                       assumed bump array
routing        pass    0 router violations, 9.06 m of wire
drc            pass    0 markers, main and extra rules
lvs            pass    10 of 10 items, macros as black boxes
antenna, grid  pass
placement      pass    79,435 cells, utilization 54.5% on the plan's outline
mutants        pass    29 of 30, 20 of 20 in control logic
coverage       pass    100% lines, 99.7% branches
goals          pass    sweep 1,024 cycles, latency 1,037 cycles
electrical     open    27 pins over 1.0 ns of slew at the slow corner, worst
                       2.393 ns on the constant-one tree
structure      fail    44 constant outputs not listed
record         error   no row in ``runs/signoff.csv``
=============  ======  ====================================================

Fixes after the run
-------------------

The 44 constant outputs are transmit data bits that the message format holds
at 0 in both beats (bits 15:12 and 23:17 of every stream). Commit 1fe73d0 lists
them under ``[[allow]]`` with that reason, and ``--only structure`` on the same
layout then passed (7 of 7 items, ``build/signoff_struct``). The record row was
written by a later ``--record`` run on the same snapshot.

The slew miss stays open. The constant-one net ties the reset pin of every
register that has no reset, and the SRAMs' tied inputs. The scan step builds a
buffer tree for it from one tie cell, whose top wires span the die. Three
attempts to split it (``signoff_timing.rst``) each cost 0.41 to 1.18 ns of setup
slack, so the tree was kept and the miss listed.
