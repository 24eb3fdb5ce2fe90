Power grid: the north strip's VSS stood apart
=============================================

The first layout group of the sign-off command on the routed top failed the
grid and the drop checks on VSS alone:

.. code-block:: text

   FAIL  grid    fail connected/VSS: 2000 pins and shapes are cut off: FILLER_11_0/VSS,
                 antenna_slice_240/VSS, antenna_slice_248/VSS, FILLER_12_0/VSS ...
   ERROR ir      error drop/VSS: VSS is not in one piece; see the check grid

The cut-off pins were all in the north strip. Its TopMetal2 straps and its
TopMetal1 straps were whole and joined to each other, but nothing joined them
to the rest of VSS.

Cause
-----

The north strip's grid meets the slices' grid only through the TopMetal1 pair
that runs down each channel. The script set the pair's offset from the slice
edge and then took off the core's margin once more, so the pair stood 4 um
west of the channel's middle. Its VSS strap then lay 1 um from slice 0, and
the grid generator cut it along the whole height of the slice to keep its
spacing to the TopMetal1 obstruction over the slice. Only the pieces in the
strips were left. VDD, 12 um from the slice, ran through.

Fix
---

The pair is now centred between the two slices, 3.3 um from slice 0 and
5.3 um from slice 1, and both straps run from the south strip to the north
strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - VSS channel strap, y (um)
     - 3.15 to 34.65 and 844.64 to 1,032.57
     - 3.15 to 1,032.57
   * - Grid check, VSS
     - 2,000 pins cut off
     - see the sign-off record
