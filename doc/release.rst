Releases
========

Each release of Giske-CRS is the hard block ``crs_top`` with four placements
of the hardened slice ``crs_slice``, built by one ``make signoff`` from a clean
checkout of its commit into an empty build folder. The driver stops at the
first stage that fails and writes its summary to ``build/release/summary.txt``
(``build/eco/release/summary.txt`` in release 1.3, whose ``make signoff``
rebuilds release 1.2 first and then makes the change).

Rebuilding a release
--------------------

The sources in ``rtl/`` and ``tb/`` describe release 2.0's part, and ``make
signoff`` builds and signs it off from them. An earlier release is rebuilt
from its own release commit, as a release tag is used, and never from the
mainline's sources.

.. list-table::
   :header-rows: 1

   * - Command
     - Release
     - Commit
     - Judged by
   * - ``make signoff``
     - 2.0
     - this tree (release run at ``8fcdab6``)
     - both whole runs SIGNOFF PASS with the release bars, and the summary
       (``build/release/summary.txt``); its digests are in
       ``views/release20/layout_digests.txt``
   * - ``make release-1.3``
     - 1.3
     - ``50c2caf``
     - both whole runs SIGNOFF PASS with the release bars, the summary, and
       the changed levels' DEF and GDS against
       ``views/release13/layout_digests.txt``
   * - ``make release-1.2``
     - 1.2
     - ``1c85919``
     - both whole runs, the summary, and the DEF and GDS against
       ``views/start_digests.txt``
   * - ``make release-1.2-base``
     - 1.2, layouts and slice views only
     - ``1c85919``
     - the DEF and GDS against ``views/start_digests.txt``

Each of the last three checks the commit out in a work tree under
``build/releases/``, with an empty build folder of its own, and runs that
commit's make there, so it needs the repository's history. In a work tree the
sign-off command finds no lock and compares none; its lock line says so, and
the summary's lock rows read 0 for that reason alone. The lock was compared
in each release run. ``scripts/release_tree.py`` judges the result, and
``make release-tree-selftest`` shows it refusing a missed figure and a failed
lock. Release 2.0's ``make signoff`` runs ``make release-1.3`` beside its own
stages, and its drop-in check starts from the rebuilt release 1.3's final
DEF.

The metal-only change stage stays as the project's way of making a change
after tape-out (``eco/README.rst``). It now starts from release 2.0's routed
databases, held to ``views/release20/layout_digests.txt``, and was rehearsed
there with a real change on the release run's own databases, which passed
every step (``eco/README.rst``, "Rehearsal on release 2.0's layouts").

Release 1.3 was reproduced before release 2.0 began: one ``make
release-1.3`` from a clean clone of commit ``a8f08d4`` into an empty build
folder ran on 2026-12-21 from 15:53 to 16:20 UTC (26.8 minutes), all nine
stages of commit ``50c2caf``'s release run passed, both whole runs end
SIGNOFF PASS with the release bars, and the four digests equal release
1.3's; ``make release-1.2`` in the same clone rebuilt release 1.2 in 21.6
minutes with every figure and digest of its release run
(``runs/release.rst``). Release 2.0's own release run rebuilt release 1.3
again beside its stages, to the same four digests.

The trial of the 130 MHz grade on release 1.3's outline and floorplan is
recorded in ``runs/grade_trial.rst``.

Release 2.0
-----------

Release 2.0 is the 130 MHz grade of the part: the core clock at 7.692 ns in
func and capture, against release 1.3's 8.511 ns, built anew from synthesis
at both levels on new base layers. It is a drop-in part for release 1.3: the
top's outline, pins and pin order are release 1.3's, and every port behaves
cycle for cycle as in release 1.3. Only ``REVISION`` reads differently,
``0x00002000`` at every node. Shift (20 ns), the ring (40 ns), every port
budget, the IR shares, the cells, the layers and the bench goals are
unchanged. The period is derived once, in :doc:`constraints` ("Core
period").

The release run is one ``make signoff`` from a clean clone of commit
``8fcdab6`` into an empty build folder, made on 2026-12-21 from 21:29:55 to
21:59:00 UTC (29.1 minutes), with release 1.3 rebuilt from its commit beside
the stages. All seven stages passed, both whole runs end SIGNOFF PASS with
the release bars (31 and 32 checks passed, the lock among them), and the
summary ends ``release: PASS`` with one figure listed in ``signoff/pending``
(the top's control mutant figure against release 1.3's). The record is in
``runs/release.rst``. A second ``make signoff`` from a clean clone of commit
``b4d22c5``, the last change of any make file or script, passed the same way
(29.2 minutes) with every figure of its summary and all four digests equal
to the release run's; later commits change records only.

What changed
~~~~~~~~~~~~

* Constraints: each level's SDC sets the core period once (7.692 ns) and
  derives the setup uncertainty from it, rounded up to the limit's
  0.231 ns. No second set of 117.5 MHz files stays in the mainline.
* RTL: the ``REVISION`` constants (``0x20``, ``0x00``), and the hypothesis
  queue's level update as a look-ahead within the same cycle
  (``rtl/crs_queue.sv``), from the trial's corrected figure of +0.076 ns on
  the queue (design review, Y3). No port cycle changes.
* The slice: no scan chain starts at a ring register, every scan port keeps
  its buffer, and the flow's functional mode cuts ``scan_en`` from
  ``ring_clk`` (``runs/slice/scan_heads.rst``,
  ``runs/slice/flow_scan_enable.rst``). The bank read keeps its margin as the
  tree leaves it, with no skew on ``dout_q`` (Y2).
* The top is timed in its flow and sign-off on the slice's models from the
  sign-off command's extraction of the routed slice (``make slice-models``).
  In shift, the hold check of the code-load and epoch inputs into their port
  registers moves one shift edge back (Y1, :doc:`constraints`, "Top
  constraints"); the port registers stand under their pins, the far dispatch
  and load registers over their slices, the reset has a planned buffer tree,
  long wires are repeated before hold repair, the repairs use no
  ``sg13g2_buf_1`` and keep every slew under 0.5 ns, and the cut layers get
  the kit's via resistance in the flow's extraction (``runs/top/runs.rst``,
  rows G1 to G10).
* The top's pins are placed on release 1.3's shapes (``flow/top/pins.tcl``
  reads release 1.3's LEF), and ``make dropin`` holds the final DEF to
  release 1.3's rebuilt DEF.
* Spares are placed anew by the 1.2 rules and the ring-node rule: at least
  two of each gate type within 200 um of each ring node. At the top every
  row point of the strips is a planning target, at a radius of 182 um with
  the rows' east ends (:doc:`floorplan`, "Spare cells"); the two release
  runs before the last missed the top's reach by 11 and 2 um at repeaters
  that the later stages put where no cell stood at the scan stage.
* The hand-off views are written in ``views/release20/`` by the release run's
  hand-off rules on the sign-off command's extraction of each corner.
* No netlist is committed in ``views/``; the top's ``rebuilt`` check holds
  its seven other views.

Comparison with release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are from its release run at ``50c2caf`` and from the
rebuild of that commit beside release 2.0's release run, whose digests equal
the release's (power, cells, utilisation and insertion delay from its whole
runs' reports). Release 2.0's are from its release run at ``8fcdab6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Core period, func and capture
     - 8.511 ns (117.5 MHz)
     - 7.692 ns (130 MHz)
   * - Epoch latency, strobe to first sample of the new hypothesis
     - 9 cycles, 76.6 ns
     - 9 cycles, 69.2 ns
   * - ``load_ready`` after the core reset's release, at the earliest
     - 6 cycles, 51.1 ns
     - 6 cycles, 46.2 ns
   * - Replica samples, throughput
     - 128 a cycle, 15.0 G samples/s
     - 128 a cycle, 16.6 G samples/s
   * - Ring frame through the five nodes; write and read bound
     - 5 and 12 ``ring_clk`` cycles (200 and 480 ns)
     - unchanged
   * - Scan shift and BIST protocols
     - 20 ns shift clock, staggered groups
     - unchanged
   * - Power, func (whole block, sign-off)
     - 69.28 mW (slice 12.11 mW)
     - 79.78 mW (slice 14.25 mW)
   * - Power, shift (``make ir-drop``)
     - 117.65 mW (slice 26.26 mW)
     - 119.64 mW (slice 26.49 mW)
   * - Static IR drop at 1.25 times each mode's power, worst rail
     - slice 0.132% (func), top 0.742% (shift, VSS)
     - slice 0.182% (func), top 0.748% (shift, VSS)
   * - Static IR drop, sign-off (functional power)
     - slice 0.036%, top 0.308%
     - slice 0.046%, top 0.360%
   * - Placed cells
     - slice 36,559, top 14,723
     - slice 36,612, top 18,845
   * - Cell area
     - slice 539,465 um2, top 267,463 um2
     - slice 544,097 um2, top 316,983 um2
   * - Utilisation
     - slice 56.6%, top 80.9%
     - slice 56.9%, top 81.6%
   * - Hold cells
     - slice 1.91%, top 6.90%, block 2.43%
     - slice 1.82%, top 5.08%, block 2.22%
   * - Spares, share
     - slice 2.23%, top 4.76% (after the change)
     - slice 2.40%, top 4.46%
   * - Spares, farthest cell to a gate type and register to a flip-flop
     - slice 197.0 and 370.2 um; top 268.1 to 282.9 um (listed) and
       371.8 um
     - slice 197.0 and 379.4 um; top 190.6 and 386.1 um
   * - Clock insertion delay, sign-off mean arrival
     - slice 2.749 ns, top 10.990 ns
     - slice 2.493 ns, top 10.430 ns
   * - Stagger, register to register, fast, minimum RC
     - 1.337, 1.237, 1.283, 1.370 ns
     - 1.233, 1.272, 1.554, 1.494 ns
   * - Shift port skew
     - 0.424 ns
     - 0.409 ns

The top's insertion delay is the sign-off command's mean arrival of ``clk``
at the top's registers in shift, where the top's group sits behind two
stagger steps; the functional port registers' mean is 3.756 ns at the slow
corner. The throughput row is the bench's 128 samples a cycle at each
period.

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - Release 2.0
   * - Whole sign-off, both levels, release bars
     - SIGNOFF PASS
     - slice PASS (31 passed), top PASS (32 passed)
   * - Lock (limits and testbench), ``equiv``, ``rtl``
     - pass at both levels
     - pass
   * - Setup, func and capture, every corner
     - at least +0.20 ns
     - slice +0.271 ns (slow, reset recovery; the bank read +0.292 ns),
       top +0.322 ns (slow; typical +1.570, fast +2.021)
   * - Setup, shift
     - at least 0
     - top 0.000 ns (the lockup latches borrow; 8.305 ns left to lend),
       slice +4.615 ns
   * - Hold, every mode and corner, both levels
     - at least +0.05 ns
     - slice +0.085 ns, top +0.060 ns (fast, the queue's SRAM data input)
   * - Flat timing on the sign-off runs' wires, every mode, slow and fast
     - non-negative
     - func setup +0.289 ns, shift 0.000 ns (latches), hold +0.060 ns
   * - Stagger, register to register, fast, minimum RC
     - at least 1.2 ns for every pair
     - 1.233, 1.272, 1.554, 1.494 ns
   * - ``scan_in`` lockup event to every group, fast
     - at least 1.2 ns
     - 5.859 ns at the least
   * - Lockup-latch windows, slow, derated
     - at least 1 ns inside the half period
     - 1.958 and 1.480 ns inside
   * - Shift port skew
     - at most 0.5 ns
     - 0.409 ns
   * - Top hold cells
     - at most 7%
     - 5.08%
   * - Slice hold cells
     - at most 2.5%
     - 1.82%
   * - IR at 1.25 times each mode's power
     - 0.8% slice, 1.2% top
     - slice 0.182%, top 0.748%
   * - Scan chains
     - within 10%, none over 320
     - 64 of 267 to 269 (0.74%), every chain shifts at gate level
   * - Spares
     - 1.2 rules; slice 2 to 3%, top at most 5%; two of each gate type
       within 200 um of each ring node
     - met at both levels (figures above); at least 7 of each gate type
       within 200 um of the slice's node and 4 of the top's
   * - Bench, coverage, mutants
     - at least release 1.3's (top 93.3% and 95%, slice 90% and 90%)
     - top 100% lines, 99.73% branches, 93.3% and 90.0% (control listed);
       slice 100%, 99.50%, 93.3% and 90.0%
   * - BIST campaign, workload and ``REVISION`` on the final netlists
     - every case passes; 128, 0 and at most 15 cycles; ``0x00002000``
     - 8 of 8; 128, 0, 9; 5 of 5 nodes
   * - Drop-in
     - ports, pins, pin order and outline of release 1.3's rebuilt DEF
     - ``frozen`` passes 4 of 4; the self-test refuses a moved pin
   * - Hand-off models against flat timing
     - at most 10 ps optimistic
     - pass at both levels (``make handoff-check``)
   * - Digests, reproduced by a second build
     - equal
     - equal (``runs/release.rst``)
   * - The kit's extra DRC rules on both GDS; the stricter antenna deck on
       the top
     - clean
     - slice and top: 862 rules each, no marker; antenna: 31 rules, no
       marker (``runs/release.rst``, release 2.0)
   * - Release 1.3 still builds
     - its four digests
     - equal, in the same clone

Open items
~~~~~~~~~~

* The top's control mutant figure is 90.0% against release 1.3's 95.0%
  (``signoff/pending``, ``mutants-control-top``; the sign-off limit of 70%
  is met). Mutant 8 is caught by the locked testbench's ``reset_core`` only
  at 8.511 ns, and mutant 112 only while ``REVISION`` reads release 1.3's
  value (:doc:`verification`, "Surviving mutants"). The testbench is locked,
  so no test can be added to it. The top's mutant figure, 93.3%, equals
  release 1.3's.

Known weaknesses
~~~~~~~~~~~~~~~~

* The top's hold at the fast corner, +0.060 ns on the queue SRAM's data
  input, is 10 ps above the bar.
* The slice's setup at the slow corner, +0.271 ns, is reset recovery into a
  channel's counter; the bank read keeps +0.292 ns.
* The tightest stagger pair is slice 0 to slice 1, 0.033 ns above 1.2 ns.
* The spare plan covers the cells and row points of the scan stage, and the
  cells that later stages add only through the row points; the farthest
  cell is 190.6 um from a spare of its type (a multiplexer), 9.4 um inside
  the rule. After the rehearsal's change, a second change that took the
  spare nearest the top's ring node would leave that type's reach at up to
  274.1 um (``eco/README.rst``).
* The release run and the development build matched each other's digests
  at the pinned thread counts; other thread counts were not tried.

Release 1.3
-----------

Release 1.3 is built from commit ``50c2caf``. It is a change of function in
the metal and via masks alone: release 1.2's base layers carry a read-only
``REVISION`` register at each ring node (top register 7, slice register 6,
``0x00001201``), made from spare cells. The same release writes the hand-off
views on the sign-off command's extraction of each corner. The released
layouts are release 1.2's base layers with release 1.3's metal.
``make signoff`` rebuilds release 1.2 at both levels, stops unless the
rebuilt DEF and GDS match ``views/start_digests.txt``, patches a copy of the
RTL and testbench, makes the change on the slice and then on the top, signs
off both changed levels with the release bars and runs every own check. The
release run was made on 2026-12-21 from 10:36 to 11:14 UTC (37.3 minutes)
and is recorded in ``runs/release.rst``; both whole sign-off runs end
SIGNOFF PASS. One earlier attempt stopped at its sixth stage, before any
check ran on the changed layouts (``runs/release.rst``, release 1.3).
At that commit ``make release-1.2`` rebuilds and signs off release 1.2 on its
own.

What changed
~~~~~~~~~~~~

* The RTL and testbench change is three patches in ``eco/``, which make
  applies to a copy in ``build/eco/source/``: the register count in
  ``crs_top_ring`` (7 to 8) and ``crs_slice_ring`` (6 to 7), one case of each
  read mux and the revision constants in ``crs_pkg``; the testbench's
  register loops, which now start above ``REVISION`` and read and write it
  at every node; and a reset pulse between two clock edges for a slice
  mutant that survived (``eco/README.rst``). ``rtl/`` and ``tb/`` stay at
  release 1.2, and ``tb/`` equals the locked testbench. The patched RTL is
  synthesised by the frozen script; that netlist is what ``equiv`` compares.
* The change itself rewires spare gates only (``flow/eco/``): 10 in the
  slice and 12 at the top, no tie input. No cell is added, removed, moved or
  resized, no antenna diode or filler changes, and the grid on TopMetal1 and
  TopMetal2 stays. The router mends the new wires' antennas alone (no
  violation). The change repairs nothing by the routing stages' nominal
  extraction: its one timing mend was chosen from sign-off's timing of the
  rebuilt top on sign-off's extraction of each corner, and each changed
  level's whole run times the result on the same. The masks that change are Via1 to Metal5; Metal1 and every
  layer below it are unchanged at both levels (``make eco-masks``).
* The top's change also mends the one endpoint that the slices' corrected
  models broke: slice 0's ``scan_en`` in shift at the slow corner, -0.043 ns
  before the change and +0.430 ns after it, now driven by a spare buffer
  from one stagger delay earlier (``runs/top/slice_model_shift.rst``). No hold endpoint fell under
  +0.05 ns with those models.
* The spare choice keeps every reach in the slice. At the top it cannot:
  eleven gate types now reach 268.1 to 282.9 um, against 200 um
  (:doc:`floorplan`, "Spare cells"; ``signoff/pending``).
* The hand-off views of both levels are written from the changed databases
  on sign-off's own extraction of each corner (maximum RC slow, minimum RC
  fast, typical), and their Liberty models are characterised on those SPEF.
  The top's models cover func, and shift for the scan ports, at every
  corner; the top's sign-off reads the slices by the new models. A check
  times a chip wrapper with the block as one cell and holds every port
  group to flat timing of the block's netlists (``make handoff-check``).
  The views and their check are described in ``views/README.rst`` and
  ``runs/views.rst``.
* The chain trace, the scan-enable check, the hold-cell counts and
  ``make spares`` read each level's list of used spares and take those cells
  as logic.

Exit criteria
~~~~~~~~~~~~~

The criteria of release 1.2 hold, with the change's own beside them. Each
1.3 figure is from the release run.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - Release 1.2
     - Release 1.3
   * - Whole sign-off, both levels, release bars
     - SIGNOFF PASS, nothing open
     - slice PASS (31), top PASS (32)
     - slice PASS (31), top PASS (32)
   * - Start rebuilt, digests
     - equal to ``views/start_digests.txt``
     - written
     - equal (``make eco-start``)
   * - Frozen against the rebuilt release 1.2 DEF
     - base layers, pins, pin order, outline, TopMetal1 and TopMetal2 kept;
       no cell added, removed, moved or resized
     - none
     - pass at both levels; 0 cells; 29 nets rerouted (slice), 36 (top)
   * - Function
     - lock passes; ``equiv`` and ``rtl`` against the patched RTL
     - pass
     - pass at both levels
   * - ``REVISION`` on the changed netlists
     - reads ``0x00001201`` at every node, a write changes nothing
     - none
     - 5 of 5 nodes (``make revision-sim``); fails on 1.2's netlists
   * - Bench records
     - the locked bench fails on the patched RTL, the patched bench on 1.2's
     - none
     - both fail at every node, and only there (``make eco-bench-selftest``)
   * - Masks that change
     - nothing below Metal1
     - none
     - Via1, Metal2 to Metal5, Via2 to Via4, at both levels
   * - Top setup, func, every corner
     - at least +0.40 ns
     - +0.493 ns (slow)
     - +0.489 ns (slow; typical +1.703, fast +2.393)
   * - Slice setup, func
     - at least +0.25 ns
     - +0.356 ns
     - +0.355 ns; capture at the changed ring node +0.587 ns
   * - Hold, every mode and corner, both levels
     - at least +0.05 ns
     - slice +0.065 ns, top +0.064 ns
     - slice +0.065 ns, top +0.064 ns
   * - Stagger, register to register, shift, fast, minimum RC
     - at least 1.2 ns for every pair
     - 1.337, 1.238, 1.283, 1.370 ns
     - 1.337, 1.237, 1.283, 1.370 ns
   * - ``scan_in`` lockup event to every group, fast
     - at least 1.2 ns
     - 5.917 ns at the least
     - 5.919 ns at the least
   * - Lockup-latch windows at slow, derated
     - at least 1 ns inside 10 ns
     - 1.700 and 1.932 ns inside
     - 1.700 and 1.932 ns inside; 8.679 ns left to lend
   * - Shift port skew
     - at most 0.5 ns
     - 0.425 ns
     - 0.424 ns
   * - Top hold cells
     - at most 7%
     - 6.90%
     - 6.90% (the used spare buffer counted as a hold cell)
   * - Slice hold cells
     - at most 2.5%
     - 1.91%
     - 1.91%
   * - Spares, share of the other cells, over the spares left
     - slice at most 3%, top at most 5%
     - slice 2.25%, top 4.82%
     - slice 2.23%, top 4.76%
   * - Spares, farthest cell or register, over the spares left
     - 200 um to each gate type, 400 um to a flip-flop
     - slice 197.0 and 370.2 um, top 196.8 and 371.8 um
     - slice 197.0 and 370.2 um; top 268.1 to 282.9 um for eleven types
       (listed miss; ``dly`` 189.3 um) and 371.8 um
   * - Flat timing on the sign-off runs' wires, every mode, slow and fast
     - non-negative
     - hold +0.064 ns, func setup +0.463 ns
     - hold +0.064 ns, func setup +0.459 ns, shift setup 0.000 ns (latch)
   * - Static IR drop at 1.25 times each mode's power
     - 0.8% slice, 1.2% top
     - slice 0.132%, top 0.742%
     - slice 0.132%, top 0.742% (shift, VSS)
   * - Throughput, starvation and epoch latency, final netlists
     - 128, 0, at most 15 cycles
     - 128, 0, 9
     - 128, 0, 9
   * - Memory BIST campaign on the final netlists
     - every case passes
     - 8 of 8
     - 8 of 8
   * - Scan chains
     - as in 1.2, used spares logic
     - 64 of 267 to 269, 16 of 231 and 232
     - the same
   * - Coverage and mutants, patched RTL and testbench
     - at least release 1.2's
     - top 100%, 99.73%, 96.7% and 95%; slice 100%, 99.50%, 90% and 90%
     - top 100%, 99.73%, 93.3% (listed miss) and 95%; slice 100%, 99.50%,
       90% and 90%
   * - Hand-off models against flat timing
     - never more than 10 ps optimistic
     - not checked on sign-off's extraction
     - top +0.004 ns, slices -0.010 ns at the most optimistic; pessimism to
       0.102 ns (top ``scan_en``)
   * - DRC, LVS, antennas
     - clean, no waiver
     - clean; extra rules clean
     - clean; the kit's extra rules and the stricter antenna deck clean on
       the changed GDS (``runs/release.rst``)
   * - Outline
     - unchanged
     - 7,866.72 x 1,045.14 um
     - unchanged

Open items
~~~~~~~~~~

* The top's spare reach is missed for eleven gate types, at 268.1 to
  282.9 um against 200 um (``signoff/pending``, ``spare-reach-top``). Every
  spare within 1 mm of the top's ring node is the only one of its type for
  some cells; the nearest whose use keeps a type's reach lies 6 mm away, at
  the east end of the north strip, where a spare's drive could not carry the
  ring's capture-mode paths. The change takes the spares that lengthen the
  reach least within 250 um of the node. Three choices were tried: the
  nearest cluster for every gate (g15, 275 to 284 um, a routed layout);
  the least lengthening within 250 um (f5, g16 and g17, 268 to 283 um,
  released); and the spare choice with no bound on distance, which found
  the only reach-keeping spares in g40 and g41, 6.0 to 6.1 mm away (no
  layout was made).
* The top's mutant figure is 93.3% against release 1.2's 96.7% (the limit
  of 85% is met; ``signoff/pending``, ``mutants-top``). Mutant 17, the clock
  gate's test enable stuck at one, is drawn again and was proved equivalent
  in release 1.2 in about 2 s; on the patched design its proof runs out of
  the sign-off command's fixed processor time (47 s) in every run: the
  release run, two bench runs, and a run at patience 12, which does not
  lengthen that limit. An equivalent mutant cannot be caught by a test.
* ``signoff/pending`` holds these two rows under project keys; no sign-off
  item is open.

Known weaknesses
~~~~~~~~~~~~~~~~

* The slice's mutant figure still turns on mutant 22, an equivalent mutant
  whose proof takes 9 to 21 s of processor time against 16 s, depending on
  the load (``runs/mutant_repeat.rst``): release 1.2's release run read
  90.0% and a run at ``d23f096`` 86.7%. The new test for survivor 29 gives
  the figure one mutant to spare: 90.0% in the release run with mutant 22
  surviving, 93.3% where its proof ends in time.
* The new test pulses the core reset in capture mode, which the interface
  document does not specify as a use; it is there to reach a register that
  functional mode resets through its synchronizer.
* The top's new logic sits 220 to 240 um from the ring node's registers.
  Its capture-mode paths keep +1.762 ns at the slow corner (the replace
  flag; release 1.2 kept +5.76 ns there) and +2.920 ns at the read word;
  the used spares are the smallest drive strengths.
* The model check leaves out a latch that does not borrow: on the changed
  top the late scan-enable latch no longer borrows at the fast corner, so
  the ``scan_enable`` group's fast figure stands on the paths into slices 0
  and 1 (``runs/views.rst``).
* The release 1.2 weaknesses that this change leaves as they were still
  hold: the stagger's tightest pair (slice 1 to the top, now 0.037 ns above
  1.2 ns), the late latch's extraction gap at the routing stages, and the
  slow-corner hold on the flow's nominal extraction.

Release 1.2
-----------

Release 1.2 is built from commit ``1c85919``. It adds spare cells at both
levels, so that a later change of function needs new metal and via masks
only, and brings the top's hold recovery in line with sign-off. The RTL, the
testbench, the outline and the delay line are those of release 1.1. Both
levels are rebuilt from placement on. The release run was made on
2026-12-21 from 06:46 to 07:10 UTC (23.6 minutes) and is recorded in
``runs/release.rst``; both whole sign-off runs end SIGNOFF PASS with the
release bars. Three earlier attempts did not pass (the two that built both
levels gave the same layouts by digest): two stopped on flat timing read on
the flow's nominal extraction,
which the release now reads on the sign-off runs' wires, and one was cut off
by a machine stop (``runs/release.rst``, "Earlier attempts"). You receive the
same views as with release 1.1, built again
from the new layouts and committed in ``views/``, and
``views/start_digests.txt`` with the digests of both levels' final DEF and GDS.

What changed
~~~~~~~~~~~~

* Spare clusters stand at both levels, added after scan stitching and before
  the clock tree (``flow/spares.tcl``, ``flow/spare_sites.py``). The slice
  holds 8 full and 25 gate-only clusters, 2.25% of its cells, and the top 20
  full and 43 gate-only, 4.82%. Every cell lies within 200 um of each spare
  gate type and every register within 400 um of a spare flip-flop, and each
  spare flip-flop is a leaf of its group's tree (:doc:`floorplan`, "Spare
  cells"). ``make spares`` measures all of it.
* The chain trace, the scan-enable check and the hold-cell counts take the
  spares as a class of their own and fail one that is not fully tied off.
* The hold recovery's tables count the port budgets as sign-off does: from
  sign-off's reference register at its early arrival for hold, with no
  reconvergence credit, and from the harder of the registers that tie for
  it. The replica outputs, which the tables read at 0.09 ns where sign-off
  read 0.22 ns, now agree within 2 ps (``runs/top/hold_correlation.rst``).
  The recovery keeps 0.06 ns (0.14 ns into the SRAM) and pads outputs too.
* The late scan-enable latch's enable is split into a branch buffer for each
  1 mm of each strip. Left to repair, it had grown 26 buffers deep and
  failed shift setup by 0.59 ns once the spares went in
  (``runs/top/spares_12.rst``). The recovery keeps the cells on the latch's
  paths and on the ring hops between slices.
* Flat timing is judged on the sign-off runs' wires and port budgets, each
  corner on its own extraction (``make flat-timing-signoff``, after both
  whole runs). ``make flat-timing``, on the flow's nominal extraction at both
  corners, stays as the reference against which the view checks compare the
  hand-off views, with its slack reported and not judged there.

Exit criteria
~~~~~~~~~~~~~

The criteria of release 1.1 hold, with release 1.2's beside them. Each 1.2
figure is from the release run.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - Release 1.1
     - Release 1.2
   * - Whole sign-off, both levels, release bars
     - SIGNOFF PASS, nothing open
     - slice PASS (31), top PASS (32)
     - slice PASS (31), top PASS (32)
   * - Function unchanged
     - lock, ``equiv`` and ``rtl`` pass
     - pass
     - pass at both levels
   * - Spares, share of the other cells
     - slice about 2%, at most 3%; top at most 5%
     - none
     - slice 2.25%, top 4.82%
   * - Spares, farthest cell or register
     - 200 um to each gate type, 400 um to a flip-flop
     - none
     - slice 197.0 and 370.2 um, top 196.8 and 371.8 um
   * - Spare flip-flops on their group's tree
     - every one
     - none
     - 32 of 32 (slice), 40 of 40 (top)
   * - Top setup, func, every corner
     - at least +0.40 ns
     - +0.656 ns
     - +0.493 ns (slow; typical +1.703, fast +2.394)
   * - Slice setup, func
     - at least +0.25 ns
     - +0.307 ns
     - +0.356 ns
   * - Hold, every mode and corner, both levels
     - at least +0.05 ns
     - slice +0.067 ns, top +0.087 ns
     - slice +0.065 ns, top +0.064 ns
   * - Stagger, register to register, shift, fast, minimum RC
     - at least 1.2 ns for every pair, spare flip-flops in the top's group
     - 1.325, 1.366, 1.501, 1.404 ns
     - 1.337, 1.238, 1.283, 1.370 ns, with the top's 40 spare flip-flops in its group
   * - ``scan_in`` lockup event to every group, fast
     - at least 1.2 ns
     - 5.826 ns at the least
     - 5.917 ns at the least
   * - Lockup-latch windows at slow, derated
     - at least 1 ns inside 10 ns
     - 2.084 and 1.668 ns inside
     - 1.700 and 1.932 ns inside
   * - Shift port skew
     - at most 0.5 ns
     - 0.398 ns; func and capture 0.203 ns
     - 0.425 ns; func 0.265 ns, capture 0.278 ns
   * - Top hold cells
     - at most 7% (aim: not above 6.86%)
     - 6.86%
     - 6.90% (aim missed by 0.04 points)
   * - Slice hold cells
     - at most 2.5%
     - 2.01%
     - 1.91%
   * - Flat timing, every mode, slow and fast
     - non-negative
     - met
     - met on the sign-off runs' wires: hold +0.064 ns, func setup
       +0.463 ns at the least (1.1's figure is on the flow's nominal
       extraction; see the known weaknesses)
   * - Static IR drop at 1.25 times each mode's power
     - 0.8% slice, 1.2% top
     - 0.141%, 0.741%
     - slice 0.132%, top 0.742% (shift, VSS)
   * - Throughput, starvation and epoch latency, final netlists
     - 128, 0, at most 15 cycles
     - 128, 0, 9
     - 128, 0, 9
   * - Memory BIST campaign on the final netlists
     - every case passes
     - 8 of 8
     - 8 of 8
   * - Scan chains
     - as in 1.1, spares on none
     - 64 of 268 and 269 (top), 16 of 231 and 232 (slice)
     - 64 of 267 to 269 (top; one chain of 267, as the stitching follows
       the new placement), 16 of 231 and 232 (slice); spares on none
   * - DRC and LVS, both levels
     - clean, no waiver
     - clean; extra rules clean
     - clean; extra rules clean at both levels, each in a run of its own
   * - Outline
     - unchanged
     - 7,866.72 x 1,045.14 um
     - unchanged

Open items
~~~~~~~~~~

* The aim for the top's hold cells, not above release 1.1's 6.86%, is missed
  at 6.90% (the limit of 7% is met). Three layouts tried it
  (``runs/top/spares_12.rst``, rows 12 C to 12 E of ``runs/README.rst``): a
  recovery margin of 0.07 ns read 6.95%; 0.06 ns left a replica output under
  0.05 ns at sign-off; tied reference registers taken at their worst, the
  outputs padded and the ring-hop cells kept read 6.90%. What limits it is
  the cells that the recovery keeps on the late scan-enable latch's paths
  and on the ring hops, which the latch fix of 12 B and the antenna fix of
  12 E needed.
* ``signoff/pending`` is empty; no sign-off item is open.

Known weaknesses
~~~~~~~~~~~~~~~~

* The top's hold cells take 6.90% of its cell area, against 7%, 0.04
  points above release 1.1's 6.86%. The recovery now keeps the cells on the
  late scan-enable latch's paths and the ring hops, and pads two replica
  outputs that tied references left short.
* The stagger's tightest pair is slice 1 to the top, 0.038 ns above 1.2 ns.
  Its earliest top register is a replica alignment flip-flop.
* A spare gate type's farthest cell is 196.8 um away at the top and 197.0 um
  at the slice, with 200 um allowed. The plan allows 12 to 15 um for a
  cluster's spread and legalization, and a layout change that moves buffers
  into rows far from the placed cells can use it up.
* The late scan-enable latch borrows 1.355 ns of the 9.525 ns that it can
  lend at the slow corner, up from 0.71 ns, since the routing stages keep
  0.35 ns more hold at its ``GATE_N`` than sign-off asks. That margin covers
  a gap between the routing stages' extraction and sign-off's (0.14 ns on
  release 1.1's layout, 0.29 ns on the first layout with spares) that was
  traced to the extraction but not removed.
* The spare clusters use the smallest drive strengths. A fix that drives a
  long net will need two spare buffers in series.
* The hold recovery's own sessions name the port budgets' reference register
  by sign-off's rule, but ties within 3 ps are taken at their worst, which
  keeps some cells that sign-off could spare.
* On the flow's own nominal extraction, which no sign-off corner uses, flat
  timing at the slow corner misses hold by up to 0.166 ns on five paths into
  slice 1's retiming flip-flops, a lockup flip-flop and slice 2's BIST
  inputs; release 1.1's layout read +0.267 ns there. On the sign-off runs'
  slow extraction the same paths keep +0.134 ns. The recovery takes out hold
  cells by sign-off's scenes, as this release intends, so a timer that reads
  the slow cells with less wire capacitance than sign-off's slow corner will
  see these paths short.
* The slice's spares take 2.25% of its other cells, against about 2% (at
  most 3%).

Release 1.1
-----------

Release 1.1 is built from commit ``f2e3881``. It changes the top's layout
only: the RTL, the delay line (six cells a step), the slice's netlist and
layout, the outline and the testbench are those of release 1.0, and the
slice's GDS is the same file. The release run was made on 2026-12-20 from
22:14 to 22:56 UTC (41.3 minutes) and is recorded in ``runs/release.rst``;
both whole sign-off runs end SIGNOFF PASS with the release bars. You receive
the same set of views as with release 1.0 (below), the top's built again from
its new layout and committed in ``views/crs_top/``.

What changed
~~~~~~~~~~~~

Release 1.0 met the stagger between group means but not from register to
register, and three of its margins were thin. Release 1.1 moves the top's
clocks and hold cells to the causes that the 1.0 reports showed
(``runs/top/margins_baseline.rst``, ``runs/top/margins_11.rst``):

* The ``scan_in`` lockup flip-flops take their inverted tree from the top
  group's stagger mux. On the first group's mux they counted into the shift
  mode's mean arrival 1.5 ns after the falling edge and held the port
  registers 0.58 ns off that mean.
* Slice 0 takes no clock delay cell and slice 1 a small one, so that slice 1
  sits between slice 0's latest register and the top's earliest. Slices 2 and
  3 keep the delay that the replica path's hold needs. The latches and
  retiming flip-flops of slices 0 and 1 sit behind a delay cell with their
  slice's registers.
* Two hold recovery rounds follow the ECO stage. They time every mode and
  corner in a session of its own on the sign-off command's extraction, take
  out the hold cells that sign-off's slack can spare and pad every endpoint
  under 0.08 ns.
* The stagger check counts from register to register on the sign-off runs'
  extraction, holds the ``scan_in`` lockup flip-flops' event apart from every
  group, and bounds the lockup latches' windows at the slow corner.

Exit criteria
~~~~~~~~~~~~~

Release 1.0's criteria hold, with the release 1.1 targets beside them. Each
figure is from the release run.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Limit
     - Release 1.0
     - Release 1.1
   * - Whole sign-off, both levels, release bars
     - SIGNOFF PASS, nothing open
     - slice PASS (31), top PASS (32)
     - slice PASS (31), top PASS (32)
   * - Top setup, func, every corner
     - at least +0.40 ns
     - +0.542 ns
     - +0.656 ns
   * - Hold, every mode and corner, both levels
     - at least +0.05 ns
     - slice +0.067 ns, top +0.075 ns
     - slice +0.067 ns, top +0.087 ns
   * - Stagger, register to register, shift, fast, minimum RC
     - at least 1.2 ns for every pair
     - 1.033, 1.108, 1.620, 1.424 ns (not met)
     - 1.325, 1.366, 1.501, 1.404 ns
   * - ``scan_in`` lockup event to every group, fast
     - at least 1.2 ns
     - not measured
     - 5.826 ns at the least
   * - Lockup-latch windows at slow, derated
     - at least 1 ns inside 10 ns
     - 2.042 and 1.364 ns inside
     - 2.084 and 1.668 ns inside
   * - Shift port skew
     - at most 0.5 ns (sign-off's limit 0.6)
     - 0.578 ns
     - 0.398 ns; func 0.203 and capture 0.203 ns (limit 0.5)
   * - Top hold cells
     - at most 7% of the top's cell area
     - 9.77%
     - 6.86%
   * - Slice and block hold cells
     - not above release 1.0
     - 2.01%, 2.86%
     - 2.01%, 2.52%
   * - Flat timing, every mode, slow and fast
     - non-negative
     - met
     - met
   * - Static IR drop at 1.25 times each mode's power
     - 0.8% slice, 1.2% top
     - 0.141%, 0.741%
     - 0.141%, 0.741%
   * - Throughput, starvation and epoch latency, final netlists
     - 128, 0, at most 15 cycles
     - 128, 0, 9
     - 128, 0, 9
   * - Memory BIST campaign on the final netlists
     - every case passes
     - 8 of 8
     - 8 of 8
   * - DRC and LVS, both levels
     - clean, no waiver
     - clean; extra rules clean in runs of their own
     - clean; extra rules clean on the new top GDS in a run of its own, the
       slice's GDS unchanged
   * - Outline
     - unchanged
     - frozen
     - unchanged

Open items
~~~~~~~~~~

No target is open, and ``signoff/pending`` is empty.

Known weaknesses
~~~~~~~~~~~~~~~~

* The top's hold cells take 6.86% of its cell area against a bound of 7%.
  Almost half of them pad the replica outputs, which the recovery keeps: its
  own sessions read those outputs at about 0.09 ns, while the sign-off
  command's output-hold items read 0.22 ns, and the difference was not
  traced.
* The hold recovery uses the sign-off command's extraction inside the flow,
  so the top's layout depends on that command's parasitics step. Its margins
  (0.1 ns kept, 0.2 ns on paths into the SRAM, 0.08 ns floor) come from four
  trial layouts, not from a bound.
* The stagger's tightest pair is slice 0 to slice 1, 0.125 ns above 1.2 ns.
  Slice 1's small clock delay cell sets both of its gaps.
* The top's shift setup slack of 0.000 ns is time borrowed through the late
  scan-enable latch (0.71 ns of the 9.55 ns that it can lend at the slow
  corner). Release 1.0's documents gave it to the slices' lockup latches,
  which borrow nothing.
* The remaining weaknesses of release 1.0 below stand, less the thin margins
  and the load inputs' hold cells, which the recovery now judges on sign-off's
  scenes.

Release 1.0
-----------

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
its summary, is ``runs/release.rst``. To rebuild release 1.0, check out commit
``1755845`` and run ``make signoff``.

What you receive
~~~~~~~~~~~~~~~~

``make signoff`` leaves the hand-off views in ``build/handoff/``: the GDS and
final netlist of both levels, the LEF of both, Liberty and SPEF for the slow,
typical and fast corners, the SDC of each mode (func, shift, capture) at both
levels, and the IR maps of both modes. The small views are also committed in
``views/``, and the sign-off's ``rebuilt`` check held each of them equal to the
release build. :doc:`integration` says how to place, clock, test and power the
block.

Exit criteria
~~~~~~~~~~~~~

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
~~~~~~~~~~

No target of the specification is open, and ``signoff/pending`` is empty.

Known weaknesses
~~~~~~~~~~~~~~~~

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
