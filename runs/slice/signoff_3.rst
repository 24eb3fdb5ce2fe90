Sign-off 3: release 2.0's slice at 7.692 ns
===========================================

The whole run took the layout of run 9 (``make slice-signoff SIGNOFF_JOBS=4``),
with the views of that layout copied into ``views/crs_slice/`` as
``make views-commit`` copies them. It took 21 minutes. Every check passed but
``record``:

.. code-block:: text

   FAIL  record       15 of 19 items passed, 0 s
           fail excepted_endpoints: 284, recorded as 256 (within 0.02)
           fail max_delays_ns: 7.692, recorded as 8.511 (within 0.17)
           fail period_ns: 7.692, recorded as 8.511 (within 0.17)
           fail power_mw: 14.251, recorded as 12.109 (within 0.242)
   SIGNOFF FAIL crs_slice (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults

``runs/signoff.csv`` still holds release 1.3's figures, so ``record`` can only
pass once the release run records release 2.0's with ``--record``. The four
items that it fails follow from the new period:

* ``period_ns`` and ``max_delays_ns`` are the period itself, which also bounds
  the clock crossings.
* ``power_mw`` is 17.7% over release 1.3's, of which 10.7% is the clock rate.
  The rest comes with the larger wire length (+1.9%) and cell area (+0.9%).
* ``excepted_endpoints`` counts each endpoint of the clock crossings once in
  setup and once in hold. Of run 9's 142 crossing endpoints in ``func``, 52 are
  shift data pins where a chain passes between a core and a ring register, 44 in
  run 7. The count follows the stitch order, which the new heads change. The
  crossing exceptions themselves are unchanged.

``lock`` had nothing to compare in this work tree, and ``frozen``, ``levels``
and ``faults`` have nothing to judge at the slice.

.. list-table:: Slack by mode (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - 0.271
     - 1.289
     - 1.839
     - 0.286
     - 0.169
     - 0.085
   * - ``shift``
     - 4.615
     - 5.672
     - 6.269
     - 0.279
     - 0.169
     - 0.085
   * - ``capture``
     - 0.273
     - 1.291
     - 1.841
     - 0.279
     - 0.169
     - 0.085

The worst setup is the core reset's recovery into channel 7 (+0.271 ns), then
the SRAM read (+0.292 ns). The worst hold in every mode is the bank's BIST
enable, ``pin_men`` to ``A_BIST_MEN`` of bank 0 (+0.085 ns at the fast corner).

.. list-table:: Figures against release 1.3's slice
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Sign-off 3
   * - Period (ns)
     - 8.511
     - 7.692
   * - Synthesized cells
     - 30,802
     - 30,530
   * - Cell area (um2)
     - 539,465
     - 544,097
   * - Utilization, cells and banks over the core (%)
     - 56.6
     - 56.9
   * - Hold cells, spares left out (``scripts/hold_area.tcl``)
     - 1.91%
     - 1.82% (827 cells)
   * - Worst setup (ns)
     - 0.355
     - 0.271
   * - Worst hold (ns)
     - 0.065
     - 0.085
   * - Clock skew and port skew (ns)
     -
     - 0.123 and 0.068
   * - Power (mW)
     - 12.1
     - 14.3
   * - Static drop, VDD and VSS (%)
     -
     - 0.046 and 0.044
   * - Lines and branches covered (%)
     -
     - 100 and 99.5
   * - Mutants caught, all and control (%)
     - 93.3 and 90
     - 93.3 and 90
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The hold cells were counted on the final database with the project's rules
(names ``hold*`` and every ``sg13g2_dly*`` cell, the 1,128 spare cells left
out), against a bar of 2.5%. The deck ran its 862 rules without the density
check. The drop was computed with the slice fed over its own TopMetal1 pin
shapes, as a block is by default.
