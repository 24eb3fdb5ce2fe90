Scan chains of the top
======================

The stitch step read the slice's 16 segments from its routed database and
shared the top's 2,292 flip-flops among the 64 chains so that every chain
ends up the same length. Its summary and the floorplan check's lines on the
stitched layout:

.. code-block:: text

   scan stitch: 64 chains of 267 to 268 flip-flops, 64 tie cells removed
   64 chains of 267 to 268 flip-flops, 17093 in all
   pass: longest chain 268 flip-flops (at most 320)
   pass: chains within 10% of each other (267 to 268)

.. list-table::
   :header-rows: 1

   * - Length (flip-flops)
     - Chains
   * - 267
     - 55
   * - 268
     - 9

.. list-table::
   :header-rows: 1

   * - Part of a chain
     - Flip-flops or cells
   * - Slice segment
     - 231 (12 segments) or 232 (4 segments)
   * - Top flip-flops in a chain
     - 35 to 37
   * - Chains through the south strip
     - 16 (five of each of slices 0 to 2, one of slice 3), with 34 or 35
       south flip-flops in their head
   * - Lockup latches
     - 192 (64 on ``scan_in``, 64 into and 64 out of the slices)

Every top scan flip-flop's enable and every slice's ``scan_en`` pin reach
the ``scan_en`` port through buffers alone, or through the late slices'
latch, on the routed layout:

.. code-block:: text

   scan enable: 2297 pins checked
   scan enable: pass, every scan flip-flop and slice follows scan_en through buffers only
   scan enable: self-test pass, the tied enable was caught

No shift simulation through the chains was run at the top; the chains are
checked by their structure only.
