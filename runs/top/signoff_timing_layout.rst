Sign-off, timing and layout groups
==================================

The timing and layout groups of the sign-off command ran on the routed top
three times while the flow settled (``--only timing,layout``, each with its
own output folder). The slice was timed by its own views.

First run
---------

.. code-block:: text

   FAIL  electrical  slew/func/slow_1p08V_125C: 13 pins over; worst u_slice3/test_mode 6.892 ns (at most 2.507)
   FAIL  slack       hold/shift/fast_1p32V_m40C: -0.020066 ns, scan_en to u_queue.bist_men_q$_DFF_PN0_/SCE
   FAIL  sdc         input_delay/shift: scan_in[0] ... [-6.736, 1.264] ns against the mean clock arrival
                     output_delay/shift: scan_out[0] ... [6.736, 14.74] ns against the mean clock arrival

``test_mode`` is held by case analysis in every mode, and repair leaves a
constant net alone, so one buffer drove it across the die. The scan stage now
lifts the case analysis of ``test_mode``, ``scan_en`` and the late slices'
latch output before its repair of slew, load and fanout. The hold margin of
the repair on extracted wires went up from 0.05 ns.

Second run
----------

.. code-block:: text

   FAIL  grid        connected/VSS: 2000 pins and shapes are cut off: FILLER_11_0/VSS ...
   ERROR ir          drop/VSS: VSS is not in one piece; see the check grid
   FAIL  electrical  capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer2004/X 325.5 fF (at most 300)
   FAIL  slack       setup/func/slow_1p08V_125C: -0.023823 ns, u_slice3/disp_release[0] to u_dispatcher.release_q[24]$_DFF_PN0_/D
                     hold/shift/fast_1p32V_m40C: -0.025373 ns, load_data[23] to u_load_path.port_data[23]$_DFFE_PN0P_/D
   FAIL  clocks      port_skew/shift/slow_1p08V_125C/clk: 0.75556 ns (at most 0.6), u_late_scan_en_latch.u_cell/GATE_N

The VSS fault is in its own record (``grid_vss.rst``). The repair on
extracted wires now keeps 5% of the period for setup, 10% of the slew limits
and 15% of the capacitance limits in hand. The sign-off command takes the
kit's capacitance 12% lower at the fast corner and 12% higher at the slow
one, which the flow's nominal extraction does not see; these margins stand
for that.

Third run
---------

.. code-block:: text

   PASS  placement, grid, antenna, parasitics, electrical, macros, slack, corners,
         power, routing, clocks, constrained, exceptions, ir
   FAIL  sdc  input_delay/shift: scan_in[0] ... [-6.502, 1.498] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 8)
              output_delay/shift: scan_out[0] ... [6.502, 14.5] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 8)
   figures: cell_area_um2=2.6946e+05 power_mw=19.586 setup_slack_ns=0 hold_slack_ns=0.014515

The two ``sdc`` items are the scan ports. The constraints time them against
the undelayed clock's arrival at the ``scan_in`` lockup latches, as the
specification says, and the command restates every port budget against the
mean arrival of ``clk`` at the top's registers, which in shift lies two
stagger steps (6.5 ns at the slow corner) later. Timed against that mean, a
``scan_out`` would have to wait for the top's edge, and ``scan_in`` would meet
its latch two steps after the latch had closed; timed against the port's own
edge, ``scan_out`` would miss at the slow corner by the tree's latency. The
items stand in the pending list with a reason that starts with ``tool:``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Second
     - Third
   * - Failing groups
     - 3
     - 6
     - 1 (sdc)
   * - Setup slack (ns)
     - 0
     - -0.024
     - 0
   * - Hold slack (ns)
     - -0.020
     - -0.025
     - 0.015
   * - Hold cells (share of cell area)
     - not counted
     - 12.9%
     - 9.8% by name, 12.4% with every delay cell
