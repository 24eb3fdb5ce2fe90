Release 1.0
===========

Release 1.0 of Giske-CRS is the hard block ``crs_top`` with four placements of
the hardened slice ``crs_slice``, built from commit ``1755845``. Its RTL is the
RTL frozen at commit ``26d8354`` with the two later changes that the status in
the README names, and its outline is the frozen one (7,866.72 x 1,045.14 um
for the block, 1,933.92 x 805.14 um for a slice).

The release run is one ``make signoff`` from a clean checkout of that commit
into an empty build folder, made on 2026-12-20 in 44.3 minutes. It built both
levels from RTL to GDS, ran the sign-off command's whole run at both levels
with the release bars, every own check of the project, the BIST campaign, the
sustained workload on the final netlists, and the hand-off views with their
consumer checks. Both whole runs end SIGNOFF PASS. The record of the run, with
its summary, is ``runs/release.rst``.

What you receive
----------------

``make signoff`` leaves the hand-off views in ``build/handoff/``: the GDS and
final netlist of both levels, the LEF of both, Liberty and SPEF for the slow,
typical and fast corners, the SDC of each mode (func, shift, capture) at both
levels, and the IR maps of both modes. The small views are also committed in
``views/``, and the sign-off's ``rebuilt`` check held each of them equal to the
release build. :doc:`integration` says how to place, clock, test and power the
block.

Exit criteria
-------------

Each figure is from the release run.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - Release run
   * - Whole sign-off, both levels, release bars
     - SIGNOFF PASS, nothing open
     - slice PASS (31 checks), top PASS (32 checks)
   * - Setup at 8.511 ns, every mode and corner
     - at least 0
     - slice +0.307 ns; top +0.542 ns in func, 0.000 ns in shift (time
       borrowed by the slices' lockup latches)
   * - Hold, every mode and corner
     - at least 0
     - slice +0.067 ns, top +0.075 ns
   * - Flat timing across the hierarchy, every mode, slow and fast
     - at least 0
     - worst setup 0.000 ns (shift, slow), worst hold +0.075 ns
   * - Shift port skew
     - at most 0.6 ns
     - 0.578 ns
   * - Shift stagger, routed, fast corner
     - at least 1.2 ns between consecutive groups
     - 1.388, 1.233, 1.755, 1.500 ns
   * - Throughput, starvation and epoch latency on the final netlists
     - 128 samples per cycle, no starved cycle, at most 15 cycles
     - 128, 0, 9
   * - Static IR drop at 1.25 times each mode's power
     - 0.8% slice, 1.2% top
     - slice 0.141%, top 0.741% (shift, VSS)
   * - Hold cells
     - under 10% of cell area
     - slice 2.01%, top 9.77%, block 2.86%
   * - Memory BIST on the final netlists
     - clean run passes, every planted macro flagged and no other
     - 8 of 8 cases pass, planted stuck bits in every slice and in the queue
   * - Scan
     - chains within 10%, at most 320 flip-flops, every chain shifts
     - 64 chains of 268 and 269 flip-flops at the top, 16 chains of 231 and
       232 in each slice, every chain shifts
   * - DRC and LVS
     - clean, no waiver
     - clean at both levels; the kit's extra rules, which the release bars
       leave out, clean on both levels' release GDS in runs of their own
       (``runs/release.rst``)
   * - Testbench
     - 90% of lines and branches, 85% and 70% of mutants
     - 100% and 99.7%, 96.7% and 95% (top)
   * - Die area
     - at most 8,223,000 um\ :sup:`2`
     - 8,221,824 um\ :sup:`2`

Open items
----------

No target of the specification is open, and ``signoff/pending`` is empty.

Known weaknesses
----------------

* Three margins are thin: the top's hold cells take 9.77% of its cell area
  (limit under 10%), the stagger's step from slice 1 to the top is 1.233 ns (at
  least 1.2), and the shift port skew is 0.578 ns (at most 0.6). A change that
  adds hold repair at the top, or moves the top's tree, must be checked
  against all three.
* The load inputs' hold cells (about 1,900 um\ :sup:`2`) are left as repair
  placed them, and the replica outputs keep the padding that the mean register
  arrival asks for.
* Sign-off reads the late scan-enable latch's data-pin hold about 0.14 ns below
  the router's timer, and the flow keeps 0.25 ns of extra margin there.
* The top's shift setup slack of 0.000 ns is time borrowed through the slices'
  lockup latches. It is met, but it leaves no slack to show.
* The scan shift simulation runs without cell delays, so it proves the chains'
  connection and order; shift timing rests on static timing.
* The IR check takes each level on its own and adds the two drops.
* A few mutants survive that no port-level test reaches, each with its reason
  in :doc:`verification`.
* The sign-off command does not accept ``--record`` with ``--release``. The
  record file holds the closure runs' figures, which the release run's equal
  at the file's six significant digits.
