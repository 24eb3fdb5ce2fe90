Trial of a 130 MHz grade
========================

The trial asks whether a drop-in derivative of release 1.3 can run its core
clock at 7.692 ns (130 MHz). It keeps the outline, pins and pin order, the
memories, the floorplan, the partitions and every port budget in ns, and
takes the merged RTL unchanged. Only the core period moves, with the
specification's 3% setup uncertainty on it (0.231 ns), 50 ps hold and 5%
OCV. Shift stays at 20 ns and the ring at 40 ns.

The trial has its own constraints (``constraints/grade130/``, the period in
``core_period`` and ``grade_period``), its own synthesis entry (``make
grade130-synth``, which points synthesis at that folder) and its own build
folders under ``build/grade130/``. The 117.5 MHz constraints and flow settings
are unchanged. ``make grade130`` runs it all:

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - ``grade130-slice``
     - The slice through synthesis, floorplan, placement, tree, global and
       detailed route, fill and its views, one corner a session, with the
       release flow's scripts on the grade's constraints.
   * - ``grade130-slice-signoff``
     - The sign-off command's timing of the routed slice
       (``signoff/grade130_slice.toml --only timing``, func and capture).
   * - ``grade130-top``
     - The top through synthesis, floorplan, placement, scan and its trees on
       the slice's own views (``build/grade130/flow_slice/views``), then
       global route with setup repair (``flow/grade130/top_grt.tcl``).
   * - ``grade130-offsets``
     - The same global route stage on release 1.2's top after its trees,
       at 117.5 MHz, as release 1.3's release run rebuilt it, compared
       endpoint by endpoint with that run's sign-off timing of the same top.
   * - ``grade130-report``
     - ``scripts/grade_trial.py``: worst slack by class and unit, counts
       under each bound, the worst distinct paths with their stages.

The top reads the slice's views written from the trial's routed slice, so
every boundary path carries the slice's own inner latency (2.6 to 2.9 ns at
the slow corner) and the top's tree is balanced against it. No layout is
timed at any other period.

Run
---

``make grade130`` from a clean clone of commit ``a8f08d4`` into an empty build
folder, on 2026-12-21 from 16:21 to 16:28 UTC (7 minutes), right after
``make release-1.3`` in the same clone, whose rebuilt build is the default
``GRADE130_BASE``. ``make grade130-base-paths`` ran after it. An earlier run
of the same scripts on the working tree, with the release run's own build as
the base, gave the same report line for line. The figures below are from
``build/grade130/report/grade_trial.txt``.

The sign-off command's timing of the routed slice, from its log:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 69 s
   FAIL  slack        41 of 42 items passed, 69 s
           fail setup/func/slow_1p08V_125C: -0.18055 ns (at least 0), scan_in[2] to u_ring.u_node.write_word[28]$_DFFE_PN0P_/SCD; 2 of 7762 endpoints miss, by 0.3582 ns in all
   PASS  clocks       13 of 13 items passed, 118 s
   SIGNOFF FAIL crs_slice-grade130 (not signed off): 4 passed; failed: slack, electrical, sdc, constrained; not run: ...

The other setup items pass: func +1.089 ns at typical and +1.787 ns at fast,
capture +0.342, +1.364 and +1.878 ns. Hold is +0.066 ns at the worst
(capture, fast corner). The clock reaches the slice's registers 2.84 ns after
its pin at the slow corner, on average. The slice routed with no router
marker and no antenna violation. Its cell area is 549,925 um2, against
539,312 um2 for release 1.2's slice, the base of release 1.3 (+2.0%), with
hold cells at 2.02% (1.84%). Synthesis gave 30,561 cells (28,042 without
buffers). The top's global route leaves no edge without a free track (1,710
edges over the adjusted capacity, all with free tracks).

Setup by class and unit, slow corner (ns)
-----------------------------------------

Slice: the sign-off command's timing of the routed slice, beside the flow's
timing on its own extraction. The classes are read from each endpoint and
its startpoint.

.. list-table::
   :header-rows: 1

   * - Unit
     - Class
     - Sign-off func
     - Sign-off capture
     - Flow func
     - Flow capture
   * - ports
     - ``scan_in`` (the chains' first flip-flops)
     - -0.181
     - +1.895
     - -0.092
     - +1.858
   * - bank
     - SRAM read data (``A_DOUT`` to ``dout_q``)
     - +0.342
     - +0.342
     - +0.333
     - +0.333
   * - ports
     - core reset into the channels' clock gates
     - +0.410
     - +0.412
     - +0.503
     - +0.435
   * - crossbar
     - bank words into the channels
     - +0.444
     - +0.444
     - +0.645
     - +0.645
   * - resets
     - core reset recovery
     - +0.529
     - +0.531
     - +0.604
     - +0.535
   * - ports
     - ring inputs (capture runs the ring on ``clk``)
     - (40 ns)
     - +0.661
     - (40 ns)
     - +0.561
   * - channel
     - phase accumulator and word advance (``current_*``, ``refill_*``)
     - +0.794
     - +0.794
     - +0.617
     - +0.617
   * - channel
     - pending hypothesis and prefetch
     - +0.826
     - +0.826
     - +0.818
     - +0.818
   * - crossbar
     - channel requests into the banks
     - +0.884
     - +0.884
     - +0.927
     - +0.927
   * - channel
     - interpolation (``select_*``, ``interpolate_*``, ``sample_*``)
     - +1.090
     - +1.090
     - +0.825
     - +0.825
   * - ring
     - ring node and counters
     - +1.133
     - +1.133
     - +1.077
     - +1.077
   * - ports
     - code load, dispatch, epoch, BIST inputs
     - +1.188
     - +1.191
     - +1.166
     - +1.098
   * - slice, bank
     - other slice registers, bank registers
     - +1.401
     - +1.401
     - +1.609
     - +1.609
   * - ports
     - outputs (scan, ring, dispatch, code load, BIST, replica)
     - +1.780
     - +1.778
     - +1.573
     - +1.676
   * - arbiter
     - bank arbiter
     - +2.582
     - +2.582
     - +2.582
     - +2.582
   * - bank
     - SRAM input pins
     - +4.833
     - +4.833
     - +4.883
     - +4.883

The flow's own stage summary of the routed slice reads -0.605 ns. It times
the flow mode, in which ``test_mode`` is free, so paths that no sign-off mode
has are in it.

Top: the flow's timing at global route, and the same figure corrected by the
flow-to-sign-off offset of its class. The offset is the released top's worst
sign-off slack in the class less its worst at the same global route stage,
both at 117.5 MHz. It holds what the routed repair, the hold cells and
extraction did to that class in release 1.2, so a corrected figure is an
estimate, not a timed slack.

.. list-table::
   :header-rows: 1

   * - Unit
     - Class
     - Flow func
     - Flow capture
     - Offset
     - Corrected
   * - ports
     - epoch inputs (``epoch_strobe`` to ``input_tag``)
     - +1.889
     - +1.889
     - -2.663
     - -0.773
   * - ports
     - code-load inputs (``load_addr`` to ``port_addr``)
     - +1.382
     - +1.382
     - -2.072
     - -0.690
   * - slice pins
     - dispatch into the slices (``far_valid`` to ``disp_valid``)
     - +0.917
     - +0.917
     - -1.458
     - -0.540
   * - queue
     - queue registers (head data to ``level_q``)
     - +0.982
     - +0.982
     - -0.906
     - +0.076
   * - load path
     - load path registers
     - +1.333
     - +1.333
     - -1.155
     - +0.178
   * - slice pins
     - BIST into the slices
     - +1.242
     - +1.242
     - -0.938
     - +0.304
   * - dispatcher
     - dispatcher registers
     - +1.317
     - +1.317
     - -0.686
     - +0.632
   * - resets
     - reset recovery
     - +0.541
     - +13.573
     - +0.349
     - +0.890
   * - scan
     - lockup latches and retiming flip-flops
     - +0.807
     - +0.807
     - +0.143
     - +0.951
   * - BIST
     - BIST registers
     - +1.578
     - +1.578
     - -0.595
     - +0.983
   * - epoch pipeline
     - epoch pipeline registers
     - +1.289
     - +1.289
     - -0.190
     - +1.099
   * - ring
     - ring registers
     - +1.434
     - +1.434
     - -0.126
     - +1.308
   * - queue
     - queue SRAM read data
     - +1.091
     - +1.091
     - +0.272
     - +1.364
   * - output alignment
     - output alignment registers
     - +2.778
     - +2.778
     - -0.847
     - +1.930
   * - ports
     - replica outputs
     - +2.595
     - +2.595
     - +0.213
     - +2.808

Every other top class is above +1.8 ns corrected. The top's hold is not
repaired at global route (func -0.710 ns), as in the release flow, which
repairs it on the extracted wires.

Endpoints under each bound
--------------------------

The worst of func and capture for each endpoint, slow corner.

.. list-table::
   :header-rows: 1

   * - Level and timing
     - Endpoints
     - Under 0
     - Under -0.1
     - Under -0.3
     - Under -0.5
   * - slice, sign-off, routed
     - 11,640
     - 2
     - 2
     - 0
     - 0
   * - slice, flow, routed
     - 11,640
     - 2
     - 0
     - 0
     - 0
   * - top, flow, global route
     - 8,544
     - 0
     - 0
     - 0
     - 0
   * - top, flow, global route, corrected
     - 8,544
     - 58
     - 58
     - 57
     - 37

The 58 corrected misses are 48 code-load inputs, 9 epoch inputs and one
dispatch pin of slice 3.

Ten worst distinct paths
------------------------

Distinct means that paths which differ only in a bit index count once. The
stages are the flow's: cell delay of the data path, number of cells, wire
delay, the port's input budget, and the clock latency at the launching and
capturing register.

Slice, routed, flow's timing:

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Cells (stages)
     - Wire
     - Input
     - Launch / capture
     - Cause
   * - -0.092
     - ``scan_in[2]`` to ``u_ring.u_node.write_word[28]`` ``SCD`` (func)
     - 0 (0)
     - 0.003
     - 4.500
     - 2.93 (reference) / ring clock
     - The chain starts at a ring register, so in func the port's 4.5 ns
       budget, counted from the core clock's mean arrival, meets the
       one-period bound between the clocks. The port has no buffer.
   * - -0.090
     - ``scan_in[1]`` to ``u_ring.u_node.idle_before`` ``SCD`` (func)
     - 0 (0)
     - 0.003
     - 4.500
     - as above
     - As above.
   * - +0.333
     - bank 1 ``A_DOUT[5]`` to ``dout_q[5]``
     - 6.737 (1)
     - 0.000
     -
     - 2.908 / 2.617
     - The bank's clock-to-output at the slow corner, with the capture
       register clocked 0.29 ns before the bank.
   * - +0.435
     - ``rst_n`` to channel 3's clock gate (capture)
     - 0.869 (5)
     - 0.069
     - 4.500
     - / 1.595
     - The gate sits high in the tree, so it captures 1 ns earlier than the
       registers that the 4.5 ns budget is counted from.
   * - +0.535
     - ``rst_n`` to channel 1's ``interpolate_data`` recovery (capture)
     - 1.706 (10)
     - 0.078
     - 4.500
     - / 2.575
     - The reset's buffer tree to 3,700 pins after a 4.5 ns budget.
   * - +0.535
     - ``rst_n`` to channel 1's ``sample_data`` recovery
     - 1.706 (10)
     - 0.078
     - 4.500
     - / 2.575
     - As above.
   * - +0.551
     - ``rst_n`` to bank 1's ``buffer_address`` recovery
     - 1.739 (10)
     - 0.099
     - 4.500
     - / 2.614
     - As above.
   * - +0.554
     - ``rst_n`` to channel 3's ``prefetch_generation`` recovery
     - 1.739 (10)
     - 0.075
     - 4.500
     - / 2.601
     - As above.
   * - +0.561
     - ``ring_in_data[2]`` to ``u_ring.u_node.read_word[4]`` (capture)
     - 1.647 (7)
     - 0.027
     - 4.500
     - / 2.569
     - The ring node's read decode after the north budget.
   * - +0.579
     - ``rst_n`` to bank 1's ``pin_expect`` recovery
     - 1.706 (11)
     - 0.099
     - 4.500
     - / 2.611
     - The reset's buffer tree.

Top, global route, flow's timing:

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Cells (stages)
     - Wire
     - Launch / capture
     - Cause
   * - +0.541
     - ``u_top_reset_pipe.stage[1]`` to ``u_output_align.data_q[1]``
       recovery
     - 5.303 (37)
     - 0.186
     - 5.149 / 3.831
     - The top's reset reaches 2,300 pins through a chain of 37 repair
       buffers, and its pipeline register is clocked 1.3 ns after the
       alignment registers.
   * - +0.627
     - the same to ``u_output_align.valid_q[5]``
     - 5.227 (36)
     - 0.167
     - 5.149 / 3.831
     - As above.
   * - +0.807
     - ``u_bist_ctrl.addr_q[1]`` to ``scan_lockup_entry_24``
     - 1.670 (2)
     - 0.113
     - 5.139 / latch
     - A chain's entry latch, timed in func against its closing edge.
   * - +0.888
     - reset pipeline to ``u_load_path.far_data[116]`` recovery
     - 5.363 (22)
     - 0.196
     - 5.149 / 4.170
     - The reset's buffer chain.
   * - +0.889
     - reset pipeline to ``u_load_path.far_addr[27]`` recovery
     - 5.363 (22)
     - 0.195
     - 5.149 / 4.170
     - As above.
   * - +0.917
     - ``u_dispatcher.far_valid[3]`` to ``u_slice3/disp_valid``
     - 4.044 (6)
     - 0.242
     - 5.186 / 1.706 (the view's setup arc)
     - 1.8 mm from the dispatcher's far registers to slice 3. In release
       1.2 the routed repair left two ``inv_1`` on that wire (1.29 ns each)
       and the path lost 1.46 ns to sign-off.
   * - +0.980
     - ``u_output_align.data_q[322]`` to ``scan_lockup_entry_28``
     - 1.137 (4)
     - 0.549
     - 5.091 / latch
     - An entry latch, as above.
   * - +0.982
     - ``u_queue.head_data_q[58]`` to ``u_queue.level_q[8]``
     - 5.686 (29)
     - 0.172
     - 5.250 / 4.616
     - The queue's level update from its head word, 29 cells deep, with the
       capture register 0.63 ns earlier than the launch.
   * - +1.029
     - ``u_dispatcher.near_channel[2]`` to ``scan_lockup_entry_29``
     - 1.539 (3)
     - 0.041
     - 5.148 / latch
     - An entry latch.
   * - +1.040
     - ``u_queue.din_q[41]`` to ``scan_lockup_entry_51``
     - 1.614 (2)
     - 0.077
     - 5.164 / latch
     - An entry latch.

What the failing classes lose to sign-off was read on the released top
(``make grade130-base-paths``, its sign-off extraction at the slow corner).
``load_addr[13]`` to ``port_addr[13]`` carries 1.61 ns of hold cells
(``dlygate4sd3`` twice, ``dlygate4sd2``), and ``epoch_strobe`` to
``input_tag[3]`` 1.92 ns (``dlygate4sd3`` three times), both behind a 4.6 and
3.8 ns input budget. ``far_valid[3]`` to ``u_slice3/disp_valid`` has two
``inv_1`` on 0.18 and 0.15 pF of wire, 2.57 ns.

Fixes for the classes that fail
-------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Cost
   * - slice ``scan_in`` (-0.181 ns, 2 endpoints)
     - Start no chain at a ring register (chain order in the stitch), and
       buffer every scan port.
     - Two buffers. No latency, since the chains keep their lengths. Hold at
       the ports is unchanged (shift budgets).
   * - top code-load inputs (-0.690 ns corrected)
     - Clock the port registers of the code-load path on a tree branch at
       the reference register's latency at every corner, so that the 0 ns
       hold budget needs no delay cells; failing that, an input register
       stage at the port (RTL).
     - The branch: no new cells, and the inputs' hold cells (three on the
       path above) go. The stage: 47 flip-flops (``load_valid``,
       ``load_addr``, ``load_data``) and one cycle of code-load latency,
       which no requirement bounds.
   * - top epoch inputs (-0.773 ns corrected)
     - The same branch for ``input_tag``; failing that, one RTL stage ahead
       of the epoch pipeline.
     - The stage: 9 flip-flops (``epoch_strobe``, ``epoch_tag``) and one
       cycle of epoch latency, 10 of the 15 cycles that the requirements
       allow (9 in release 1.3's bench).
   * - top dispatch into the slices (-0.540 ns corrected, one pin)
     - Place each slice's far dispatch registers north of that slice, and
       repair the wire with repeaters before hold, leaving the hold cells at
       the slice pin.
     - No cells beyond the repeaters, no latency.

The slice's core classes, the phase accumulator and word advance among them,
meet 7.692 ns with at least +0.34 ns at sign-off, so no RTL stage is needed
inside the slice, and the accumulator stays at one cycle. The SRAM read is
the bound there (6.74 ns from the bank's clock, +0.342 ns). The top's
register classes keep +0.08 ns or more once corrected.

Not done in the trial
---------------------

No hold repair after global route at the top, no detailed route, extraction
or sign-off run of the top, and no whole sign-off run of the slice: only the
sign-off command's timing. That run fails its constraint checks, because the
locked limits are the 117.5 MHz part's (setup uncertainty at least 0.255 ns,
against the grade's 0.231) and the trial times no shift mode, so
``scan_en`` is held in every mode. It also fails ``port_buffers`` on the two
unbuffered ``scan_in`` ports above. The top's corrected figures rest on one
released layout's offsets.
