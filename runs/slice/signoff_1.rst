Sign-off 1: first whole run of the routed slice
===============================================

The first whole sign-off run took the routed slice of run 2 (Metal3 at 0.5 in
the global route). Every layout, timing and deck check passed. The run took 45
minutes, of which the kit's DRC deck with its extra rules took 44.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       18 of 18 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   ERROR bench        0 of 1 items passed
           error run: the bench does not build: %Error-MODMISSING: rtl/crs_sram_256x64.sv:19:3:
           Cannot find file containing module: 'RM_IHPSG13_1P_256x64_c2_bm_bist'
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for crs_slice

.. list-table:: Slack by mode (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - 0.524
     - 2.461
     - 0.140
     - 0.088
     - 0.050
   * - ``shift``
     - 4.240
     - 6.060
     - 0.138
     - 0.088
     - 0.050
   * - ``capture``
     - 0.629
     - 2.461
     - 0.138
     - 0.088
     - 0.050

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area (um2)
     - 524,670
   * - Utilization (%)
     - 55.9
   * - Clock latency (ns)
     - 2.72
   * - Clock skew (ns)
     - 0.109
   * - Port skew (ns)
     - 0.062
   * - Clock slew at registers, typical (ps)
     - 55
   * - Wire length (mm), Metal2 to Metal5
     - 1,947
   * - Router and DRC markers
     - 0 and 0

Causes and fixes
----------------

The slice is tested where it stands, in the top's bench, which also builds the
hypothesis queue. The slice's configuration named only the bank macro, so the
bench, coverage, mutants, gate simulation, power and drop checks could not build
it. The queue macro and its model are now listed as well. Run alone on the same
layout with that entry, the bench passed, gate simulation passed, power read
11.3 mW and the static drop 0.036%.

Coverage (89.98% of lines against 90%) and mutants (70% against 85%, and 55%
against 70% in control logic) then failed. Both measure the bench, whose
uncovered lines are resets of the channel registers, the bank's BIST clear and
compare, and the ring's clear and enable writes.

The worst hold at the fast corner, 0.050 ns in every mode, was at a bank's
BIST address pin (``g_bank[3].u_bank.u_sram.u_macro/A_BIST_ADDR[7]``). The
flow had raised the hold uncertainty at the banks' ``A_CLK`` pins only, and
the BIST inputs are checked against the macro's own ``A_BIST_CLK``. The flow now
raises it at both clock pins, by 0.1 ns. On the next layout, the second whole
run read 0.124 ns of hold at the worst bank pin at the fast corner, against
0.050 ns before.

The record check needs a row of this run's figures in the project's run record,
which only a run with ``--record`` writes.

Not checked here: the top with these views, and flat timing across the levels.
