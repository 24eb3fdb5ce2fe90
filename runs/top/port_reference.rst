Port budgets in the layout flow
===============================

The top's layout stages hold every mode and corner in one session. Behind the
clock tree, each port budget counts from a reference register whose clock
arrives at the mean, and the constraints name that register through the
sign-off command's mean-arrival procedure. In the flow that procedure ranked the
registers over the scenes of all three modes at once and picked a ring
flip-flop (``u_top_ring.u_flush_command.u_acknowledge_sync.first_stage``). In
functional mode that flip-flop runs on ``ring_clk``, so ``clk`` has no arrival
there, and every functional port budget counted from the clock's edge instead
of from the registers, 1.9 ns early at the fast corner and 3.8 ns at the slow
one. Sign-off reads one mode at a time and was not affected.

The worst hold path of the clock tree stage, before repair, read:

.. code-block:: text

   Startpoint: epoch_tag[3] (input port clocked by clk)
   Endpoint: u_epoch_pipe.input_tag[3]$_DFFE_PN0P_
      0.001 ^ u_top_ring.u_flush_command.u_acknowledge_sync.first_stage$_DFF_PN0_/CLK
      0.152   data arrival time
      2.007   data required time
     -1.855   slack (VIOLATED)            func, fast corner

Hold repair then padded every functional input, which is where much of the
top's hold-cell area came from, and the padding cost those inputs setup at
sign-off (the thin +0.113 ns of the earlier top).

Fix
---

The flow now names each mode's reference register itself, over that mode's
own scenes, with the wires estimated, and passes it to the constraints
(``core_reference_pin``). Sign-off, which never sets it, still uses the
procedure. The typical corner was added to the flow's scenes at the same time,
because sign-off's shift-mode hold at the inputs was worst there.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Reference chosen over all modes
     - Reference chosen per mode
   * - Hold WNS before repair, func, slow / fast (ns)
     - -3.774 / -1.855
     - -0.593 / -0.313
   * - Hold TNS before repair, func, fast (ns)
     - -160.1
     - -9.8
   * - Hold buffers added at the tree stage
     - 1,200
     - 605
   * - Routed setup WNS, func, slow (ns, flow)
     - +0.41 (earlier top)
     - +0.73

The figures come from ``build/flow_top/cts/cts.log`` and
``build/flow_top/route/route.log`` of the two builds, with the slice built
from the same RTL. The hold-cell share of that routed top was 5.38% of cell
area (``make hold-area``), against 12.75% for the earlier top.
