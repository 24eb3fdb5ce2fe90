Hold cells over the 10% limit
=============================

After the tree, every scene met hold on estimated wires, but the routed and
extracted top needed a second round of hold repair, and the hold cells grew
past the share that the specification allows (under 10% of cell area). Five
layouts of the same netlist, which differ only in where hold is repaired and
with what margin, gave:

.. list-table::
   :header-rows: 1

   * - Hold repair (tree / global route / extracted)
     - Hold cells by name (share)
     - With every delay cell (share)
     - Sign-off hold slack (ns)
   * - 0.05 / 0.05 / 0.10
     - 12.9%
     - not counted
     - -0.025
   * - 0.05 / 0.05 / 0.07
     - 11.7%
     - not counted
     - not run
   * - 0.05 / none / 0.07
     - 9.9%
     - not counted
     - not run
   * - 0.00 / none / 0.06
     - 9.8%
     - 12.4%
     - +0.015
   * - none / none / 0.03
     - 8.9%
     - 10.9%
     - not run

The first column counts the cells that the hold repair names as its own. The
repair on extracted wires also turns some of its cells into delay cells under
other names, so the second count takes every ``sg13g2_dlygate4sd*`` outside the
stagger as a hold cell too. By that count no layout is under 10%.

Cause
-----

Most of the hold cells sit on the replica path: 544 alignment flip-flops in
the south strip take the slices' outputs and drive the replica ports. In a
layout with hold repaired on extracted wires alone (margin 0.06 ns), cells on
that path took 23,800 um2 of the 32,300 um2 of hold cells. On the global
routes, before repair, the worst slacks read:

.. code-block:: text

   u_output_align.data_q[248]$_DFF_PN0_/D    2.15    1.76   -0.39 (VIOLATED)   func, fast
   replica_data[467] (output)                2.19    2.01   -0.18 (VIOLATED)   func, fast
   u_output_align.data_q[318]$_DFF_PN0_/D    4.23    3.97   -0.26 (VIOLATED)   func, slow
   replica_data[457] (output)                4.70    4.39   -0.31 (VIOLATED)   func, slow

The trees are balanced at placement in capture mode at the slow corner, with
the slice's 2.6 ns of inner latency. On routed wires the slices' pins land
earlier than the alignment flip-flops, and those earlier than the mean arrival
that the port budgets count from, so most of the 1,088 replica endpoints need
a delay cell or more. ``repair_clock_tree`` on the global routes
lowered the hold TNS of func at the fast corner from 124 to 111 ns only.

Not fixed
---------

The kept layout is the fourth row, whose timing passes the sign-off command.
A tree whose south strip is built as a branch of its own and delayed to the
top's mean, with the slices' clock pins moved later by the same measure on
routed wires, is the next attempt. The miss stands in the pending list.

Count and trial
---------------

``hold-area`` now counts every cell named ``hold*`` and every delay cell
outside the stagger's delay line, and reports the share by name beside it.
On the kept layout it reads 12.75% (33,392 of 261,851 um2; the 12.4% above
took the area with fill and taps). A trial that delays each slice's clock pin
by a delay cell after the tree brought it to 4.27% (3.48% by name); see
``shift_drop_replica_hold.rst`` for why that layout was not kept.
