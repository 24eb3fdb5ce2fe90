Far registers and long wires
============================

The dispatcher and the load path each keep one copy of their output
registers for every slice (``u_dispatcher.far_*``, ``u_load_path.far_*``),
fed from one near copy beside the queue. Before these runs global placement
put the far copies where it liked, and in the trial the wire from the far
registers to slice 3's dispatch pins ran 1.8 mm with two ``inv_1`` on it.
The port registers of the code-load and epoch inputs were placed the same
way.

Placement
---------

Placement now fixes each far register above the slice pin that it drives,
and each port register below its pin, in rows that leave a row free for the
mux and hold cells, before global placement, and sets them free for
legalisation. The long wire then lies between the near and the far copy,
where no logic is, and the hold cells of the slice pins stand beside the pins.
Run 2 read at sign-off (slow corner, func): dispatch into the slices
+3.89 ns, load path into the slices +3.82 ns. On run 8 hold at those pins is
+0.075 to +0.084 ns at the fast corner. Of run 8's 1,097 hold cells, one on
the dispatch and load paths sits on a net over 200 um (``far_flush[2]`` to
slice 2's ``flush``, 210 um); the 96 others on such nets are on scan paths,
the queue's SRAM inputs and the slices' outputs into the alignment registers.

The wires that remained
-----------------------

The near-to-far wires, up to 3.5 mm, then bound the top. Sign-off read on
run 2 and run 3:

.. code-block:: text

   run 2   0.169  u_load_path.near_data[27] -> u_load_path.far_data[27]/D
           Q, rebuffer4752, rebuffer4750, rebuffer4749, rebuffer2796, rebuffer2799, rebuffer6083 (all sg13g2_buf_1),
           0.75 to 0.94 ns a stage on 93 to 140 fF
   run 3  -0.392  u_load_path.near_bank[0] -> u_load_path.far_bank[0]/D     (flow's own timing +0.160)
          -0.374  u_queue.expect_stage[2] -> u_queue.fail_q/D
          -0.079  u_late_scan_en_latch.u_cell/Q -> u_load_path.far_data[99]/SCE   (shift)

Run 3 had added design repair of every wire over 500 um and a lower area
price in the optimizer, and the repeaters were again ``sg13g2_buf_1``. Run 4
kept ``sg13g2_buf_1`` out of every repair and kept 0.3 ns of setup in hand at
the tree's and the global routes' repair (0.25 ns on extracted wires), and
passed every slack item: +0.399 ns in func and capture.

Run 5 and run 7 still showed the flow reading the worst paths 0.4 to 0.9 ns
above sign-off (run 5 ``u_bist_ctrl.state`` to ``flag_shift`` +0.008 ns at
sign-off, +0.546 in the flow; run 7 ``u_top_ring.u_run_sync`` to
``u_dispatcher.credit`` -0.459 ns at sign-off, +0.435 in the flow). Timing
run 7's layout on both extractions in one session showed where:

.. code-block:: text

                              flow    sign-off
   launch clock at Q          4.815   5.149
   load_slew16685 (buf_2)     0.605   0.924     on a 137 fF net behind rebuffer15564
   load_slew16702 (buf_2)     0.731   0.900

The platform's wire settings set 2 ohms on each of Via1 to Via4 (0.4 and
0.22 on the top vias), the database keeps them, and the flow's extraction
read them, while sign-off extracts with the kit's 20 ohms. Every stage of the
top now sets the kit's values again after the wire settings
(``flow/top/via_resistance.tcl``), and the repairs keep every slew under
0.5 ns, so that nets of 300 fF with 1 ns slews get buffers. On run 8 the
flow's final timing reads +0.733 ns at the slow corner and sign-off +0.604.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off setup, func / capture, slow (ns)
     - Worst class
   * - 1
     - slice models on sign-off's extraction, trial flow
     - +0.088 / +0.085
     - load path far registers, code-load inputs
   * - 2
     - port and far registers fixed, reset tree, shift exception
     - -0.002 / -0.002
     - ``read_slot`` to ``ready_q`` (shift padding)
   * - 3
     - wires over 500 um repeated, lower area price
     - -0.392 / -0.392
     - near to far wires on ``sg13g2_buf_1``
   * - 4
     - no ``sg13g2_buf_1``, setup margins
     - +0.399 / +0.399
     - ``u_bist_ctrl``
   * - 5
     - slice 1's latches behind a buffer
     - +0.008 / +0.008
     - ``u_bist_ctrl`` broadcast, 1 ns slews
   * - 7
     - slews under 0.5 ns
     - -0.459 / -0.459
     - ``u_run_sync`` to ``credit``, many vias
   * - 8
     - kit's via resistance, slice of 525eae3
     - +0.604 / +0.604
     - ``u_bist_ctrl``, a scan path

Run 6 was stopped at routing to take the slew limit into the next run.

Run 8's classes at the slow corner (func, sign-off):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup (ns)
   * - queue SRAM read data (``A_DOUT`` to ``dout_q``)
     - +0.698
   * - load path registers (``read_slot`` to ``near_data``)
     - +0.840
   * - queue level update (``head_data_q`` to ``level_q``)
     - +1.046
   * - dispatcher far registers
     - +1.173
   * - load path far registers
     - +1.377
   * - dispatch into the slices
     - +4.357
   * - load path into the slices
     - +4.605

Cell area grew from 256,360 um2 (run 1) to 291,883 um2 (run 8), most of it
in the stronger buffers and the slew repair.
