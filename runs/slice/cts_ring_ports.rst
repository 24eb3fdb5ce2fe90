Clock tree: ring ports paired with the wrong clock
==================================================

The first clock tree run of the slice repaired setup in the flow mode and
stopped far short. Its stage summary read:

.. code-block:: text

   cts: slow: setup WNS -13.760 ns, TNS -3654.871 ns; hold WNS 0.069 ns, TNS 0.000 ns
   cts: fast: setup WNS -12.461 ns, TNS -3321.997 ns; hold WNS 0.051 ns, TNS 0.000 ns

The worst path started at ``ring_in_data[1]``, with its 20 ns input delay on
``ring_clk``, and ended at ``u_ring.u_node.read_word[3]`` clocked by ``clk``
through the ring clock mux. It was timed against the 8.511 ns bound that the
constraints put on every path from ``ring_clk`` to ``clk``. About 450 ring
registers failed the same way, and the repair spent its time on them.

Cause
-----

The flow mode leaves ``test_mode`` free, so the ring registers see both clocks.
A ring port, however, carries ``ring_clk`` only in ``func`` and ``clk`` only in
the test modes, so no mode pairs a ring port's ``ring_clk`` budget with a ring
register on ``clk``. The placement timing had not shown it, because the placed
reports are taken in the sign-off modes and not in the flow mode.

Fix
---

The flow mode now cuts the four pairings of a ring port's clock with the other
clock at the ring registers (``set_false_path -through`` the ring ports, one per
direction and clock), with the reason beside them in the constraints. The
sign-off modes do not read these lines. The same run also moved the tree from
the smallest buffers to ``sg13g2_buf_4`` and up.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, slow (ns)
     - -13.760
     - 0.072
   * - Setup TNS, slow (ns)
     - -3654.9
     - 0
   * - Hold WNS, fast (ns)
     - 0.051
     - 0.055
   * - Clock latency (ns)
     - 3.12 to 3.18
     - 2.81 to 2.87
   * - Hold buffer area (share of cell area)
     - 1.20 %
     - 1.21 %

Figures are on estimated wires after the tree stage, with the slow and fast
Liberty of the cells and banks loaded together.
