The top at 7.692 ns, timed by sign-off
======================================

Run 8 is the kept layout of release 2.0's top: the flow of commit a3adf2d on
the slice of commit 525eae3, with its pins on release 1.3's shapes. The
sign-off command timed it in func, shift and capture
(``signoff run signoff/crs_top.toml --only
parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, folder
``build/signoff/run8_timing``), and all seven groups passed.

Slice models
------------

The top reads the slice as Liberty models characterised on sign-off's
extraction of the routed slice, one corner a session (``handoff-slice-views``
on the slice's final database and the ``parasitics`` folder of its sign-off
run). ``tools/top.mk`` makes them in ``SLICE_MODELS`` (by default
``build/flow_slice/models``) from ``SLICE_MODEL_DB`` and
``SLICE_MODEL_SIGNOFF``, and passes the same folder to every sign-off run of
the top as ``slice_models``, which the ``crs_slice`` macro of
``signoff/crs_top.common.toml`` reads. The flow and sign-off therefore time
the slice alike. The models of run 8 were made with the slice's own
constraints of 525eae3.

Setup and hold
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - +0.604 / +1.780 / +2.171
     - +0.272 / +0.148 / +0.075
   * - capture
     - +0.604 / +1.774 / +2.168
     - +0.272 / +0.148 / +0.075
   * - shift
     - 0.000 (the lockup latches borrow)
     - +0.272 / +0.148 / +0.078

The worst setup path in func is a scan path into the BIST controller
(``scan_lockup_exit_54`` to ``u_bist_ctrl.slice_compare_q[2]/SCD``), then the
queue's SRAM read (+0.698 ns), the load path's registers (+0.840), the
queue's level update (+1.046) and the far registers (+1.173 and +1.377).
Run 1 read +0.088 ns on the same flow without these changes
(``grade_inputs.rst``, ``grade_wires.rst``).

Reset
-----

Placement's repair strings the 2,117 loads of the reset pipeline's mux on a
network of repair buffers (456 on run 8; the trial's worst recovery path
passed 37 of them). The tree stage now takes those buffers out, builds a tree
from the mux as the tree builder builds a clock's, and keeps it as built (635
cells on run 8). Recovery and removal on run 8:

.. list-table::
   :header-rows: 1

   * - Mode
     - Recovery slow / typ / fast (ns)
     - Removal slow / typ / fast (ns)
   * - func
     - +3.476 / +4.996 / +5.857
     - +1.386 / +0.804 / +0.493
   * - shift and capture
     - +14.470 / +16.660 / +17.852
     - (resets from the port, no hold check)

Run 1 read the worst recovery at +0.658 ns.

Clock tree
----------

The tree is balanced against the slice's inner latency as its models give it.
The slice of 525eae3 has less than the trial's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice inner latency, max, trial / 525eae3 (ns)
     - Top insertion, func, early / late, run 1 (ns)
     - Top insertion, func, early / late, run 8 (ns)
   * - slow
     - 2.842 / 2.477
     - 4.339 / 4.828
     - 3.592 / 4.002
   * - typical
     -
     - 2.726 / 3.036
     - 2.276 / 2.539
   * - fast
     - 1.203 / 1.084
     - 1.784 / 1.988
     - 1.522 / 1.698

The insertion is the arrival of ``clk`` at the register nearest the mean over
the top's registers, from the hold slack tables of ``make top-input-padding``.

Shift
-----

``make top-arrivals`` on run 8's sign-off extraction (fast corner, minimum
RC):

.. code-block:: text

   pair              mean_gap       gap derated_gap
   slice0-slice1        1.448     1.230       1.007
   slice1-top           1.482     1.343       1.118
   top-slice2           1.676     1.510       1.269
   slice2-slice3        1.440     1.352       1.109
   scan_in lockup flip-flops: 64 on the falling edge, 13.779 to 13.803 ns, at least 6.021 ns from every group
   slice0 to top        3.104 ns, derated 3.411 ns, 6.589 ns inside
   top    to slice3     3.245 ns, derated 3.552 ns, 6.448 ns inside

On runs 4 and 5 slice 1's latches and retiming flip-flops, behind their delay
cell, took the edge 0.07 to 0.24 ns after the slice's own registers, and the
gap to the top was 1.167 and 1.135 ns. Slice 1's group now hangs on its
branch with no cell. The shift port skew is 0.421 ns.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Bound
   * - hold cells (``make hold-area``)
     - 4.79% (13,971 of 291,883 um2)
     - under 7%
   * - flat timing on both levels' sign-off extraction, setup
     - +0.289 ns (func and capture, slow)
     - at least 0
   * - flat timing, hold
     - +0.061 ns (func and capture, fast), +0.076 (shift)
     - at least 0

Run 1 had 7.71% hold cells. Flat timing ran with ``SIGNOFF_OUT`` pointing at
run 8's timing folder and the slice's whole run (``build/analysis_run8``).

Not done
--------

The whole sign-off run of the top on run 8 is recorded in
``grade_signoff_whole.rst``. No run here checked the GDS merge beyond its
log, the kit's extra DRC rules or the stricter antenna deck.
