Top floorplan
=============

The top of Giske-CRS is a long, low block. Its north edge faces the replay
controller, which sends the clocks, the epoch strobe, the code loads, the ring
and the test controls. Its south edge faces the correlator array, which takes
the replicas. Between them the four slices stand in one row, slice 0 west, in
the order in which their replica bits leave the block. The top's own logic
lives in two strips: a north strip with the load path, the epoch pipe, the
ring node, the BIST sequencer, the dispatcher and the hypothesis queue, and a
south strip with the output alignment registers.

The floorplan script sizes everything from the slice's abstract, so the block
follows the slice whenever the slice outline changes. The figures below are
for the slice outline of the current slice placement.

Outline
-------

The die width is four slices, three channels and two side margins, with the
slice pitch rounded up to whole placement sites so that every channel is the
same. The die height is the slice height and the two strips.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Die
     - 7,331.04
     - 1,055.62
   * - Core
     - 7,323.36
     - 1,048.06
   * - Slice (abstract)
     - 1,800.00
     - 865.62
   * - North strip
     - 7,331.04
     - 150.00
   * - South strip
     - 7,331.04
     - 40.00
   * - Channel between slices
     - 30.24
     -
   * - Side margin
     - 20.16
     -

The aspect ratio is 6.9:1. The first estimate of 7,250 x 910 um assumed a
slice of 1,780 x 720 um; the slice came out taller, and the top grew with it.

The north strip must hold the queue macro (784.48 x 118.78 um) against the
north edge and leave rows below it for the logic that meets its pins. The
top's cells, about 170,000 um2 after repair, fill 22% of the strips' rows, so
there is room for the clock tree, scan and hold buffers. The south strip needs
only the 544 alignment flip-flops and their buffers, which fit in its eight
rows.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - ``u_slice0``
     - 20.16
     - 40.00
     - R0
   * - ``u_slice1``
     - 1,850.40
     - 40.00
     - R0
   * - ``u_slice2``
     - 3,680.64
     - 40.00
     - R0
   * - ``u_slice3``
     - 5,510.88
     - 40.00
     - R0
   * - queue SRAM
     - 3,273.42
     - 932.06
     - R0

The queue sits in the middle of the north edge, R0, so its pins on the bottom
edge face south towards the dispatcher and load path. The rows are cut 15 um
left and right of every macro and one row above and below it. Half a channel
of halo on each side leaves no rows in the channels, which carry only the ring
hops between slices and the supply straps.

Pins
----

Pins are placed by interface, on Metal4 along both long edges. Each group
keeps its bits together and in order.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Stretch (x, um)
   * - ``ring_in_*``
     - north
     - first 200 um over slice 0, where the ring leaves the top node for
       slice 0's west edge
   * - ``scan_in``, ``scan_out`` of slice k's chains
     - north
     - 400 to 1,000 um into slice k's x range
   * - ``epoch_*``
     - north
     - 200 to 60 um west of the middle
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``
     - north
     - within 40 um of the middle, beside the clock stagger
   * - ``load_*``
     - north
     - 60 to 400 um east of the middle, over the queue
   * - ``ring_out_*``
     - north
     - last 200 um over slice 3, above its east edge
   * - ``replica_*`` of slice k
     - south
     - slice k's x range less 20 um each end, channel by channel, west to east

Power grid
----------

The slices bring their own grid, with TopMetal1 straps that are their supply
pins. The top adds three layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails of the top's rows
     - 0.44
     - row height
   * - TopMetal1
     - north and south strips
     - 2.2
     - 75.6
   * - TopMetal1
     - one VDD and VSS pair in each channel
     - 8.0
     - slice pitch
   * - TopMetal2
     - 13 VDD and VSS pairs along the block, over the slices too
     - 12.0
     - 84.58
   * - Metal5
     - over the queue, crossing its Metal4 pins
     - 2.0
     - 12.0

TopMetal1 over a slice belongs to the slice, so the script puts a routing
obstruction on TopMetal1 over each slice before the grid is built, and the
top's strip straps stop at the slice edges. The TopMetal2 straps over a slice
meet its TopMetal1 pins through vias only. The channel pairs are the only
vertical metal between the strips and the slice row, so they join the north
and south taps to the straps over the slices. VDDARRAY of the queue joins VDD.

Each rail has six TopMetal2 taps, three on the strap pair nearest the north
edge and three on the pair nearest the south edge, at a sixth, a half and five
sixths of the die width. Give these to the sign-off configuration as the power
sources.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - x (um)
     - y south (um)
     - y north (um)
   * - VDD
     - TopMetal2
     - 1,221.84, 3,665.52, 6,109.20
     - 27.78
     - 1,042.74
   * - VSS
     - TopMetal2
     - 1,221.84, 3,665.52, 6,109.20
     - 11.78
     - 1,026.74

Placement
---------

Global placement runs at a target density of 0.45, so each unit gathers near
the pins and slice edges that it serves instead of spreading along the whole
strip. Repair of slew, load and fanout and one round of setup repair follow,
then detailed placement. The placed timing below is at the slow corner with
ideal clocks and estimated wires. The slices are timed by a view written from
the slice's placement, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
   * - func
     - +1.85
     - 0.00
   * - capture
     - +1.85
     - 0.00

The closest path in both modes is the queue SRAM's read into its DOUT
register, whose 6.45 ns clock-to-output leaves under 2 ns for the wire to the
register beside the pins.

Running and checking
--------------------

The make include has one target a stage. Each writes its database and DEF
under the top's build folder, in ``synth``, ``floorplan`` and ``place``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``top-synth``
     - netlist, with the slices as black boxes
   * - ``top-abstract``
     - slice LEF and slow timing view, from the slice placement
   * - ``top-floorplan``
     - die, macros, pins and power grid
   * - ``top-place``
     - placement and the timing reports of func and capture
   * - ``top-image``
     - picture of the placed top
   * - ``top-check``
     - the floorplan check and its self-test

The floorplan check reads a placed DEF of either level and the flow scripts
that set the routing layers. At the top it checks macro placement and
orientation, the queue on the north edge with its pins facing south, the
slice row and its channels (at most 40 um), the keep-outs, the pin sides and
the routing layers. For a slice it also checks the utilization against 53%
within three points, and the four banks in one row on the north edge. Scan
chains are checked against a chain report (one chain and its length a line)
once the layout holds scan flip-flops; until then the check says so. It exits
non-zero on any miss and on an input that it cannot read. With
``--self-test`` it turns one macro to MX in a copy of the DEF and fails if the
check does not catch it.
