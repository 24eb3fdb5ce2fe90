Shift drop and replica hold: trial
==================================

Two targets were missed on the routed top: the static drop in shift mode
(VDD 2.272%, VSS 1.225% against the top's 1.2%) and the hold cells (10.1% of
cell area by name, 12.8% with every delay cell, against under 10%). This
record gives the cause of each, the fix that was tried, and why the kept layout
is still run 6.

Drop: cause
-----------

The check put each slice's whole current on one node at the slice's middle.
It now draws the slices' TopMetal1 pins as wires of their rail and spreads the
current along them (Power and IR drop, Method). On the kept layout the worst
drop did not move (2.272% and 1.225%, now at the west end of slice 0 and on
the north edge of the slice row), so the single node was not the cause.

The drop across a slice was under 1 mV; from the strips to the slices it was
over 20 mV. The straps over the slices met the strips only through the three
TopMetal1 channel pairs, so the current for the far ends of slices 0 and 3
came through one channel pair and 1,950 um of TopMetal2.

Drop: fix tried
---------------

TopMetal2 straps of 24 um, 2 um apart (61% of the layer, under the kit's
70%), and strip TopMetal1 straps of 4.4 um. The south pair's VDD strap then
lies over both the strip's TopMetal1 straps and the south ends of the slices'
VDD pins (31.78 to 55.78 um; the pins start at 47.34 um), so VDD enters every
slice pin from the south strip. Wider channel pairs (11 um, 2 um apart) cut
the VSS channel strap again, as in ``grid_vss.rst``, and were left out. The
taps stay at a sixth, a half and five sixths of the width, at the new strap
centres (VDD 43.78 and 1,025.50 um, VSS 17.78 and 999.50 um).

Hold: cause
-----------

The tree builder takes a slice's clock pin for a sink and leaves most of the
slice's inner latency out. On the routed kept layout, functional mode:

.. list-table::
   :header-rows: 1

   * - Clock arrival (ns)
     - Fast corner
     - Slow corner
   * - slice 0 pin + view latency
     - 0.654 + 1.085
     - 1.367 + 2.52
   * - slice 1
     - 0.447 + 1.085
     - 1.024 + 2.52
   * - slice 2
     - 0.413 + 1.085
     - 0.973 + 2.52
   * - slice 3
     - 0.619 + 1.085
     - 1.369 + 2.52
   * - output-align flip-flops, mean of 544
     - 1.770
     - 4.014

Slices 1 and 2, next to the root, launched 0.24 to 0.27 ns (fast) and about
0.5 ns (slow) before the alignment flip-flops captured; slices 0 and 3 0.03 to
0.12 ns. Hold repair filled the difference with delay cells.

Hold: fix tried
---------------

After the tree, a delay cell on each slice's leaf clock net, kept with
``set_dont_touch``: ``sg13g2_dlygate4sd3_1`` for slices 1 and 2 (about 0.28
ns fast, 0.6 ns slow) and ``sg13g2_dlygate4sd1_1`` for slices 0 and 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Kept (run 6)
     - Trial
   * - Shift drop VDD / VSS (%)
     - 2.272 / 1.225
     - 0.399 / 0.735
   * - Functional drop VDD / VSS (%)
     - 1.008 / 0.628
     - 0.301 / 0.349 (default activity)
   * - Hold cells, by name (%)
     - 10.09
     - 3.48
   * - Hold cells, with every delay cell (%)
     - 12.75
     - 4.27
   * - Flow setup WNS, func slow (ns)
     - 0.410
     - 0.647
   * - Flow hold WNS, func fast (ns)
     - 0.107
     - 0.015
   * - Stagger separations, fast (ns)
     - 1.280, 1.649, 1.299, 1.664
     - 1.511, 1.247, 1.708, 1.509
   * - Sign-off, timing and layout
     - pass
     - fail: antenna, electrical, clocks

The trial's sign-off run (``--only timing,layout``) passed placement, grid,
routing, macros, power, parasitics, slack (hold 0.008 ns), corners and ir, and
failed three checks:

.. code-block:: text

   FAIL  antenna     net3090 on Metal4 at u_slice0/ring_in_valid (ratio 283.72, at most 200.00)
   FAIL  electrical  capacitance/*/slow_1p08V_125C: load_slew6042/X 307.5 fF, rebuffer2054/X 306.3 fF (at most 300)
   FAIL  clocks      port_skew/shift/slow_1p08V_125C/clk: 0.62079 ns (at most 0.6), u_late_scan_en_latch.u_cell/GATE_N

The antenna net has its diode, joined only through Metal5, and the router's
own check sees no violation, even with a gate area given to the slice's
inputs. With the deadline at hand, the flow went back to the previous
settings and was rebuilt; its DEF is identical to run 6's.

Next
----

- Move the late scan-enable latch's clock, or the slices' delays, so that the
  shift port skew stays under 0.6 ns with the slices delayed.
- Keep the capacitance margin of the repair on extracted wires above the
  sign-off's 12% at the slow corner on these two nets.
- Break the Metal4 run at ``u_slice0/ring_in_valid`` (a diode beside the pin
  joined below Metal4, or a net rule), since no checker of the flow sees it.

The trial's layout and scripts are kept in ``build/flow_top_trial/``
(``pdn_trial.tcl``, ``cts_trial.tcl``, ``route_trial.tcl``).

ECO and gate-level failure
--------------------------

The trial's three sign-off misses were mended by a scripted ECO on its routed
layout: two drivers over 300 fF resized to ``sg13g2_buf_2``, a buffer beside
the diode of ``u_slice0/ring_in_valid`` driving the pin, and the late
scan-enable latch hung on the clock branch above its own two buffers. Seven
nets were routed again, with no router or antenna violation, and
``--only timing,layout`` passed every check but the scan ports' ``sdc`` items.
Taken into the flow, the scripts rebuilt the same final DEF from the
floorplan, byte for byte, in 4 minutes 17 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Delivered (12 um straps)
     - Trial with ECO
   * - Shift drop at 1.25 x power, VDD / VSS
     - 2.272 / 1.225%
     - 0.399 / 0.735%
   * - Hold cells, every delay cell / by name
     - 12.75 / 10.09%
     - 4.27 / 3.48%
   * - Stagger separations, fast (ns)
     - 1.280, 1.649, 1.299, 1.664
     - 1.511, 1.247, 1.708, 1.509

The whole sign-off run of that layout then failed ``gatesim`` on the final
netlist from one of its three random starts, in every bench run alike:

.. code-block:: text

   FAIL  gatesim  final/test=workload: fails from seed2: BENCH FAIL cycle 26:
                  edge 25 channel 4: valid 0 data 5a47, expected idle

The synthesized netlist and the other starts passed, and the delivered layout
passes all of them. The run was stopped, and the delivered top keeps the
earlier grid and tree.

A later run of the gate-level check alone on the trial found the cause. The
flattened netlist that the check simulates has neither the clock tree nor the
new delay cells nor the ECO's buffer, so the clock ordering is the same as in
the delivered layout. What differs is the random start: the ECO renumbered the
top's cells, and from seed 2 the reset pipeline flip-flop of slice 0
(``g_slice_reset[0].u_reset_pipe.stage[1]``) now starts at 0. Slice 0's reset
is then low from time zero with no falling edge, and the slice, simulated as
its RTL, clears a register only on that edge or on a clock edge. A channel's
output register behind its closed clock gate keeps its random start (5a47) and
reaches the replica port through the output alignment register. With only that
start bit set to 1 the same run passes. In silicon the asynchronous reset acts
on the level, so this is not a fault of the layout, but the check is right that
a register behind a closed gate can miss a reset that is low from power-up. A
clock gate held open while its reset is asserted would remove the case; it is
an RTL change and needs the slice to be built and signed off again.
