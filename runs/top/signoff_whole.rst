Sign-off, whole run of the top
==============================

The whole sign-off run of the routed top ran once the slice's own whole run
had written its report, with the kit's extra DRC rules left to a decks run of
their own. Its verdict:

.. code-block:: text

   SIGNOFF FAIL crs_top (not signed off): 28 passed; failed: sdc, levels, record; not applicable: frozen, rebuilt, faults
   FAIL  sdc     input_delay/shift: scan_in[0] ... and 61 more: [-6.502, 1.498] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 8)
                 output_delay/shift: scan_out[0] ... and 61 more: [6.502, 14.5] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 8)
   FAIL  levels  crs_slice: build/signoff/crs_slice/report.json says FAIL
   ERROR record  runs/signoff.csv has no row for crs_top: run once with --record, and commit it

Every other check passed: bench, coverage, mutants, gate simulation,
equivalence with the synthesized netlist and with the RTL, structure,
crossings, placement, grid, antennas, routing, power, static drop, DRC (main
rules), LVS, the timing groups and the goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and capture, slow (ns)
     - 0.113
   * - Setup slack, shift, slow (ns)
     - 0.000 (scan_in latches, borrowing)
   * - Setup slack, shift, fast (ns)
     - 0.102
   * - Hold slack, func and capture, fast (ns)
     - 0.087
   * - Hold slack, shift, fast (ns)
     - 0.015
   * - Hold slack, shift, slow (ns)
     - 0.120
   * - Port skew, worst (ns)
     - 0.541
   * - Static drop (of the 0.96% limit)
     - 0.78%, 9.36 mV
   * - Power at the workload (mW)
     - 64.7, of which the slices 45.1
   * - Cell area (um2)
     - 269,460
   * - Router markers, DRC markers
     - 0, 0
   * - Wire length (m)
     - 2.36

The ``sdc`` items are the scan ports, timed against the undelayed clock's
arrival at the ``scan_in`` lockup latches while the command restates port
budgets against the mean arrival of ``clk`` (``signoff_timing_layout.rst``).
``levels`` follows the slice's own run, which failed on mutants and record.
``record`` needs a row of this run in the project's table of sign-off
figures, which a run with ``--record`` writes.

Not judged: the kit's extra DRC rules, whose decks run of its own was stopped
after 63 minutes with four of its parts still running; a shift simulation
through the chains; and the antenna ratio of nets into the slices under the
kit's stricter antenna deck, which was not run.
