Sign-off of the final layouts
=============================

Both levels were signed off with whole runs of the sign-off command, with
``--record``, on the final layouts: the slice with its clock gates held open
under reset and its frozen outline, the top with the 24 um TopMetal2 grid,
the scan ports timed from the pin, and the ECO stage.

First top run
-------------

The first whole run of the final top passed 30 checks and failed one:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
         fail crs_slice: build/signoff/crs_slice/report.json says PASS, but changed since: rtl/crs_top.sv
   SIGNOFF FAIL crs_top (not signed off): 30 passed; failed: levels

The slice's run of record came before the queue took the latched scan enable
in ``crs_top.sv``, which the slice's run also reads. The slice was signed off
again with the same RTL, and the top after it.

An earlier attempt on the same layout read a GDS that an earlier final stage
had written (``lvs``: 136,780 shapes of the database missing from the GDS),
because the final DEF was a target without a recipe in the make rules and a
new final layout did not renew the GDS. The DEF is now one of the final
recipe's targets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crs_slice``
     - ``crs_top``
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Commit of the run
     - ``b1adfe7``
     - ``91895a1``
   * - Setup slack, func, slow (ns)
     - +0.307
     - +0.542
   * - Setup slack, shift (ns)
     - +5.954 (fast)
     - 0.000 slow (latch borrowing), +0.248 fast
   * - Hold slack, worst (ns)
     - +0.067
     - +0.075
   * - Port skew (ns, limit 0.6 in shift)
     - 0.056
     - 0.578
   * - Static drop at workload power (%)
     - 0.039
     - 0.296
   * - Power, workload (mW)
     - 11.6
     - 67.1
   * - Cell area (um2)
     - 529,422
     - 267,426
   * - Mutants caught, all / control (%)
     - 86.7 / 90
     - 96.7 / 95

The two commits differ only in documents and a run record. Both runs read the
committed hand-off views (``rebuilt``), and the top's ``levels`` check found
the slice's PASS on the same GDS and RTL. The top's run leaves out the kit's
extra DRC rules, as the command allows over 10,000 cells. ``runs/signoff.csv``
holds both runs' figures.

.. code-block:: text

   SIGNOFF PASS crs_slice: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS crs_top: 31 passed; not applicable: frozen, faults, record
