Clock trees: a buffered stem ahead of the stagger
=================================================

The first tree of the top was built from the clock's root in functional mode
on the slice abstract. It balanced the groups, but it also buffered the clock
port's net ahead of the delay line and the stagger muxes, and it hung the ring
clock mux on a leaf of the top's tree. In shift the routed scan_out paths then
read:

.. code-block:: text

   -2.958  hold at scan_lockup_in_36/D (shift, slow, before repair)
   -11.364 setup at scan_out[32] from scan_lockup_exit_32 (shift, slow)
   clkbuf_0_clk ... clkbuf_leaf_4_clk   five buffers, 1.1 ns, ahead of u_stagger.g_step[1]

Cause
-----

Three faults stacked up. The stem buffers added about 1 ns to every group, so
the undelayed clock reached the scan_in latches 2.4 to 3 ns after the port's
edge. The ring flip-flops, clocked through the ring clock mux at the end of the
top's tree, shifted 0.7 to 0.9 ns after the other top flip-flops. And chains
whose whole top share lay in the south strip had no tail flip-flop, so the
latch out of the slice, which opens half a period late, drove scan_out itself.

Fix
---

The clock port now has one ``sg13g2_buf_16`` at the pin, and its net is kept
as it is (dont_touch), so the delay line and the muxes see the port's edge
directly. The core trees are built in capture mode, where every stagger mux
takes the plain clock and the ring clock mux the top's clock, so one build
balances the top's registers, the ring, the latches and the slices' clock pins
through the muxes. The ring clock's own tree to the slices is built first, in
functional mode. The stitch script keeps at least one north flip-flop in every
chain's tail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Buffers ahead of the delay line
     - 5
     - 1 (the port buffer)
   * - Shift setup WNS, slow, after repair (ns)
     - -11.364
     - -0.624 (scan_en into slice 0)
   * - Hold buffers after the tree
     - 855
     - 757

Figures are on estimated wires after the tree stage. The first run used the
abstract of the placed slice; the second the slice's own views, which add
about 2.6 ns of clock latency inside each slice at the slow corner.
