Hand-off views of the slice and the top
=======================================

The views were built from the routed slice and the routed top in the build:
the slice's final database with its own views (``make slice-views``), and the
top's final database, netlist and GDS, which the top's flow wrote with the
constraints as committed in ``cf607f3``. The work tree held later, uncommitted
edits to the top's shift-mode scan ports when the views were made. So the
top's views were written from a copy of ``constraints/crs_top.sdc`` and
``constraints/crs_top_stagger.sdc`` as committed, taken with ``git show
cf607f3:FILE`` into ``build/views/sources/``, and every top command below
ran with ``TOP_SDC=build/views/sources/crs_top.sdc``. The slice's constraints
had no edits.

Built
-----

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
     - Made by
   * - LEF
     - ``crs_slice.lef``, 348 pins
     - ``crs_top.lef``, 755 pins
     - slice flow; ``make views-top``
   * - Liberty, slow, typical, fast
     - ``crs_slice_{slow,typ,fast}.lib``, with ``test_mode`` free
     - ``crs_top_{slow,typ,fast}.lib``, functional mode
     - slice flow; ``make views-top``
   * - SPEF, slow, typical, fast
     - ``crs_slice_{slow,typ,fast}.spef``
     - ``crs_top_{slow,typ,fast}.spef``
     - slice flow; ``make views-top``
   * - SDC, func, shift, capture
     - ``crs_slice_{func,shift,capture}.sdc``
     - ``crs_top_{func,shift,capture}.sdc``
     - ``make views-sdc``
   * - Netlist
     - ``crs_slice.v``, 6.6 MB, not committed
     - ``crs_top.v``, 5.09 MB (4.86 MiB)
     - flows' final stages

``make views-commit`` copied the LEF, Liberty and SDC views and the top's
netlist into ``views/``. A second run of the top's slow session and of all
three SDC sessions wrote files equal byte for byte to the committed ones. The
three SPEF files of a level come from the same nominal extraction, since the
platform's rules file holds one model; they differ only in the last digits
of a few values.

LEF pins against the GDS
------------------------

``make views-pins`` looked up every pin rectangle of each LEF on the same
layer and at the same place among the GDS's pin shapes (datatype 2 on each
metal, from the platform's ``sg13g2.map``), and each pin's name among the
labels (datatype 25) on its shapes.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Rectangles found
     - Pins labelled
     - Extra GDS shapes or labels
   * - ``crs_slice``
     - 348
     - 422 of 422
     - 348 of 348
     - 0
   * - ``crs_top``
     - 755
     - 779 of 779
     - 755 of 755
     - 0

``make views-pins-selftest`` moved the first pin rectangle of each LEF by
0.48 um in a copy, onto the neighbouring track, and the check failed on it:

.. code-block:: text

   check_lef_pins: crs_top: 778 of 779 pin rectangles at the same place and layer, 754 of 755 pins labelled, 1 extra shapes, 0 extra labels
     FAIL: clk: no GDS pin shape at Metal4 (3443.42, 1044.42, 3443.62, 1045.14)
     FAIL: clk: no label on its pin shapes
     FAIL: 1 GDS pin shapes are no LEF pin's
   check_lef_pins: self-test pass, the moved pin was caught

Top timed from the slices' views
--------------------------------

``make views-timing TOP_SDC=build/views/sources/crs_top.sdc`` timed the
top's final netlist with the four slices as ``crs_slice`` Liberty cells, from
the top's per-mode SDC and per-corner SPEF, in every mode at the slow and
fast corners. It ran the project's flat timing in ``build/views/analysis/``
with the same constraints, the slices linked flat with their own parasitics,
and compared the two in ``build/views/timing/compare.txt``. Both ran in the
flow's timer. A path that stays inside one slice is hidden by the views, so
the worst slack of the flat run is taken over the top's own endpoints and the
slices' inputs; here it equals the flat run's overall worst in every mode.

The bound is 0.17 ns, 2% of the 8.511 ns core period, in either direction.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views (ns)
     - Setup, flat (ns)
     - Hold, views (ns)
     - Hold, flat (ns)
   * - func
     - slow
     - 0.729
     - 0.729
     - 0.101
     - 0.117
   * - func
     - fast
     - 2.597
     - 2.604
     - 0.012
     - 0.019
   * - shift
     - slow
     - 0.000
     - 0.000
     - 0.118
     - 0.115
   * - shift
     - fast
     - 0.000
     - 0.000
     - 0.012
     - 0.017
   * - capture
     - slow
     - 0.729
     - 0.729
     - 0.101
     - 0.115
   * - capture
     - fast
     - 2.597
     - 2.601
     - 0.012
     - 0.017

The named paths cross the slice boundary: the replica outputs of each slice
into their ``u_output_align`` flip-flops (``data_q[0]``, ``[255]``,
``[256]``, ``[511]``, ``valid_q[0]``, ``[31]``), the ring from the top's
node into slice 0, each hop between slices, and slice 3 to ``ring_out_valid``.

.. list-table::
   :header-rows: 1

   * - Paths
     - Views minus flat (ns)
   * - Worst setup and hold, every mode and corner
     - -0.016 to +0.003
   * - Slices' inputs, every mode and corner, setup and hold
     - -0.139 (``scan_en`` into slice 0, shift, slow, setup) to -0.020
   * - Replica paths, slow corner, setup and hold
     - -0.048 to -0.041
   * - Replica paths, fast corner, setup and hold
     - -0.026 to -0.022
   * - Ring hops, capture, setup and hold
     - -0.144 to -0.021
   * - Ring paths, func, hold
     - -0.047 to -0.009
   * - Slice 3 to ``ring_out_valid``, func, setup
     - -0.015 to -0.007
   * - Ring hops, func, setup
     - -29.6 to -27.3, known pessimism
   * - Slice 3 to ``ring_out_valid``, shift and capture, setup
     - -3.04 (slow), -1.30 (fast), known pessimism

The check passed: 124 figures compared, 110 held to the bound, from
-0.144 ns to +0.003 ns, and none of the other 14 optimistic. The views are
pessimistic wherever they differ by more than a few picoseconds. The
replica paths lose the same 0.04 ns at the slow corner in func and capture;
its cause was not traced.

Two kinds of path are allowed any pessimism, and only those. The slices'
models are written with ``test_mode`` free, so a ring input also has a setup
check against ``clk``; the top's functional constraints disable the models'
``clk`` arcs to the ring outputs but not these checks, so in func each ring
hop is timed against the 8.511 ns bound between the clocks instead of the
ring's 40 ns period. The model is safe there. Disabling those checks in the
top's functional constraints, as is done for the output arcs, should make the
figures agree; that was not tried. In
shift and capture the ring output is bounded with
``set_max_delay -ignore_clock_latency``, and the model's ``clk`` to
``ring_out_valid`` arc holds the slice's inner clock latency, which a bound
that ignores latency cannot take out.

``make views-timing-selftest`` timed func at the fast corner from the slices'
slow view, and the comparison failed, as it must:

.. code-block:: text

   views_timing: held figures from -2.605 ns (replica_valid_slice0 setup, func fast) to +2.228 ns (replica_valid_slice0 hold, func fast)
   views_timing: FAIL, 22 figures out of bounds
   views-timing-selftest: pass, the slow view at the fast corner was caught

The same views in OpenROAD
--------------------------

``make views-read TOP_SDC=build/views/sources/crs_top.sdc`` read the same
views in OpenROAD, func at the slow and fast corners, without an error. Its
slack is 0.000 to 0.045 ns above the flow's timer on every named path and
worst slack, except slice 3 to ``ring_out_valid``: 0.146 ns (setup) and
0.143 ns (hold) above at the slow corner, 0.064 ns at the fast one. Its worst
func hold is 0.129 ns (slow) and 0.043 ns (fast), against 0.101 ns and
0.012 ns in the flow's timer. This is a difference between timers and was
not held to a bound.
``make views-read-selftest`` gave it a slice view cut in half, which it
refused.

Release 1.3 views on sign-off's wires
-------------------------------------

The 1.3 views and their check were first run on the 1.2 layouts, since the
changed databases do not exist yet: the final databases in
``build/flow_slice/final/`` and ``build/flow_top/final/``, with the
extraction of the 1.2 sign-off runs in ``build/signoff/crs_slice/`` and
``build/signoff/crs_top/``. The outputs went to a development folder. When
the changed layouts are built, run the same targets without the overrides.

.. code-block:: text

   make handoff HANDOFF_OUT=build/eco/h2dev \
     HANDOFF_SLICE_DB=build/flow_slice/final/crs_slice.odb HANDOFF_SLICE_SIGNOFF=build/signoff/crs_slice \
     HANDOFF_TOP_DB=build/flow_top/final/crs_top.odb HANDOFF_TOP_SIGNOFF=build/signoff/crs_top

.. list-table::
   :header-rows: 1

   * - Target
     - Time from an empty output folder (s)
   * - ``handoff-slice-views``
     - 22
   * - ``handoff-top-views``
     - 18
   * - ``handoff-check``
     - 27
   * - ``handoff-check-selftest``
     - 2
   * - ``handoff``, with its check
     - 30

A second run of the slice's slow session and the top's fast shift session
wrote files equal byte for byte to the first. Both LEF files are equal to
1.2's. The mode SDC files differ from 1.2's only in the register that each
level's port budgets count from.

The sign-off extraction moves the wires as the design review expects:

.. list-table::
   :header-rows: 1

   * - Level
     - Nominal, 1.2 (pF)
     - Slow (pF)
     - Typical (pF)
     - Fast (pF)
   * - ``crs_slice``
     - 322.3
     - 352.1 (+9.3%)
     - 314.4 (-2.5%)
     - 276.6 (-14.2%)
   * - ``crs_top``
     - 376.2
     - 415.1 (+10.3%)
     - 370.6 (-1.5%)
     - 326.2 (-13.3%)

The models move with them. At slow the block's clock-to-output arcs are
0.34 to 0.47 ns later than 1.2's, so a chip timed from the 1.2 models was that
much optimistic there. At fast they are later too, and so is the slice's
clock-to-replica arc. Sign-off's extraction sets its own via resistances and
carries 2.7 times the nominal wire resistance at the top (3.36 against
1.24 Mohm summed over the SPEF), which outweighs the 13% less capacitance.
The figures are the first table entry (fastest clock, no load) of each arc.

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - 1.2 (ns)
     - 1.3 (ns)
   * - slice ``clk`` to ``replica_data[0]``
     - slow
     - 3.152
     - 3.231
   * - slice ``clk`` to ``replica_data[0]``
     - fast
     - 1.339
     - 1.356
   * - block ``clk`` to ``replica_data[0]``, func
     - slow
     - 4.466
     - 4.805
   * - block ``clk`` to ``replica_data[0]``, func
     - fast
     - 1.979
     - 2.049
   * - block ``clk`` to ``load_ready``, func
     - slow
     - 4.704
     - 5.175
   * - block ``clk`` to ``load_ready``, func
     - fast
     - 2.098
     - 2.220

The first check failed the block's outputs by up to 0.41 ns, with both setup
and hold optimistic, which no shift of an arc gives. The model writer bakes
the block's derates into the setup and hold checks but leaves the
clock-to-output arcs underated: a slice model written with the derates taken
off had the same clock-to-output tables, and setup and hold checks 0.14 ns
lower. The
wrapper had taken the derates out with the other inner constraints. With the
block's derates kept in the chip constraints, every output agrees within
0.023 ns.

The same run failed ``scan_en`` in shift at fast by 6.8 ns. The flat run's
worst path from ``scan_en`` ends at the late slices' scan-enable latch, which
borrows 0.04 ns (2.6 ns at slow) and so reports zero slack:

.. code-block:: text

   0.042   14.156   time borrowed from endpoint
           0.000   slack (MET)

The check now takes a borrowing latch's figure from the paths that start at
its D pin (7.86 ns at fast, 2.07 ns at slow), and the next path, into slice
0's clock gate, is then the group's worst.

``make handoff-check`` then passed both checks:

.. list-table::
   :header-rows: 1

   * - Port group
     - Mode
     - Most optimistic (ns)
     - Most pessimistic (ns)
   * - ``epoch_inputs``
     - func
     - +0.004 (setup, fast)
     - -0.004 (hold, fast)
   * - ``load_inputs``
     - func
     - +0.001 (setup, fast)
     - -0.008 (setup, slow)
   * - ``load_outputs``
     - func
     - +0.003 (hold, fast)
     - -0.007 (setup, slow)
   * - ``replica_outputs``
     - func
     - +0.003 (hold, fast)
     - -0.009 (setup, slow)
   * - ``ring_inputs``
     - func
     - +0.000 (hold, slow)
     - -0.002 (setup, fast)
   * - ``ring_outputs``
     - func
     - -0.011 (setup, fast)
     - -0.023 (setup, slow)
   * - ``scan_inputs``
     - shift
     - +0.004 (setup, fast)
     - -0.005 (hold, slow)
   * - ``scan_enable``
     - shift
     - +0.000 (hold, slow)
     - -0.102 (setup, slow)
   * - ``scan_outputs``
     - shift
     - +0.002 (hold, fast)
     - -0.009 (setup, slow)

.. code-block:: text

   top models: pass, 36 figures compared, none optimistic by more than 0.010 ns
   slice models: pass, 112 figures compared, none optimistic by more than 0.010 ns

No slice model figure is optimistic at all. The replica paths are 0.019 to
0.044 ns pessimistic, in setup and hold alike. On ``replica_data[0]`` of slice
0 at slow the clock latency at the slice's pin and the reconvergence credit
equal the flat run's, and the model's late arc ends 0.035 ns later and its
early arc 0.034 ns earlier than the flat path through the slice. The ring hops
are 0.013 to 0.141 ns pessimistic, apart from the known cases of the 1.2 run
(func setup, and slice 3 to ``ring_out_valid`` in shift and capture). Into the
slices, ``scan_en`` in shift is the most pessimistic (0.099 ns at slow, 1.2
had 0.139 ns), and the block's model takes this from the slice model, whose
``scan_en`` check is the same when the slice is characterised in shift mode.
Its cause inside the slice's model was not traced.

The figures are slacks against budgets that count from the clock's edge at the
pin, not sign-off's, so the inputs' hold slack is negative by about the clock
latency (-2.88 ns at slow). They are compared and not judged.

``make handoff-check-selftest`` timed func at the slow corner from each
level's fast models, and both comparisons failed, as they must:

.. code-block:: text

   top models: FAIL, 7 figures out of bounds
   handoff-check-selftest: top models pass, the fast models at the slow corner were caught
   slice models: FAIL, 9 figures out of bounds
   handoff-check-selftest: slice models pass, the fast models at the slow corner were caught

On the changed layouts, in the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.3 run (commit ``50c2caf``) wrote the views from the changed
databases and the changed levels' whole sign-off runs, and ran the check and
its self-test in its eighth stage (0.7 minutes, ``make eco-handoff``). The
changed top's whole run read the slices by these slice models. Both
comparisons pass:

.. code-block:: text

   top models: model minus flat slack in ns, positive where the model is optimistic, bound +0.010
     epoch_inputs           most optimistic +0.004 (setup func fast), most pessimistic -0.005 (hold func slow)
     load_inputs            most optimistic +0.001 (setup func fast), most pessimistic -0.008 (setup func slow)
     replica_outputs        most optimistic +0.003 (hold func fast), most pessimistic -0.009 (setup func slow)
     ring_outputs           most optimistic -0.011 (hold func fast), most pessimistic -0.023 (setup func slow)
     scan_inputs            most optimistic +0.004 (setup shift fast), most pessimistic -0.005 (hold shift slow)
     scan_enable            most optimistic +0.001 (hold shift slow), most pessimistic -0.102 (setup shift slow)
     scan_outputs           most optimistic +0.002 (hold shift fast), most pessimistic -0.010 (setup shift slow)
   top models: pass, 36 figures compared, none optimistic by more than 0.010 ns
   slice models: pass, 112 figures compared, none optimistic by more than 0.010 ns

The slice models are 0.019 to 0.045 ns pessimistic on the replica paths and
0.013 ns or more on the ring hops, as on the 1.2 layouts. On the changed top
the late scan-enable latch does not borrow at the fast corner: its data comes
0.122 ns before its enable opens, since the change's scan-enable buffer took a
load off the last delay cell. The check leaves such a latch out of the
``scan_enable`` group's fast setup figure and names it in the flat run's log;
a first version, which took the latch's 0.122 ns as the group's margin, read
the block's model as 6.96 ns optimistic there. The self-test failed both
levels' fast models at the slow corner, as above.

Not checked
-----------

Release 1.2:

* ``make views`` was not run whole, since as it stands it starts the flows'
  stage rules; its parts were: ``views-top``, ``views-sdc``, ``views-check``
  and ``views-commit``. The IR maps were not redrawn.
* The top's own Liberty views are written but read by nothing here: no chip
  timing uses them. The 1.3 models are read by the chip wrapper of
  ``handoff-check``.
* The slice's per-mode SDC is written but read by nothing here, since the top
  reads the slice by its Liberty view. The top's per-mode SDC is read by
  ``views-timing``.
* The typical corner was not timed from the views.
* There is one RC model, so the SPEF of the slow and fast corners carries no
  wider RC than the typical one. The 1.3 views take sign-off's extraction of
  each corner instead.
* The pin check compares rectangles on the metal pin datatypes; blockages,
  antenna figures and the outline are not compared.
* The top is being rebuilt from the edits in the work tree. Its next final
  layout makes these views stale: run ``make views`` and
  ``make views-commit`` again, and the sign-off's ``rebuilt`` check shows
  any view left behind.

Release 1.3:

* Every figure above is of the 1.2 layouts. The changed layouts need their
  own run of ``make handoff``, after the sign-off command's extraction of
  each.
* The typical models are written and not checked; the check times the slow
  and fast corners only.
* The block has no capture model, since the chip times it in func and shift
  only. The slice models are checked in capture as well.
* Ports bounded only by a maximum delay have no group in the check: both
  resets, the scan ports outside shift and the ring ports in shift.
* The wrapper has no chip wires or cells other than the port drivers
  (``sg13g2_buf_2``) and loads (20 fF) of the block's constraints.
* Only the flow's timer read the 1.3 views. They were not read in OpenROAD as
  ``views-read`` does for 1.2, and ``views-pins`` was not run on the 1.3 LEF
  files, which equal 1.2's here.
* For a borrowing latch the check takes the slack of the paths behind it and
  not the latch's remaining borrow window (6.9 ns at slow here).
* A latch that does not borrow is left out of its group's figure. On the
  changed top the late scan-enable latch no longer borrows at the fast
  corner (its data comes 0.12 ns before the enable opens), so the
  ``scan_enable`` group's fast setup figure there stands on the paths into
  slices 0 and 1 alone, and the margin through the latch is not compared.
