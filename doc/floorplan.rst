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

The floorplan script sizes everything from the slice's view, its own LEF once
the slice is routed and an abstract of its placement before that, so the
block follows the slice whenever the slice outline changes. The figures below
are for the routed slice.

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
     - 7,859.04
     - 1,041.36
   * - Core
     - 7,851.48
     - 1,033.80
   * - Slice (its own view)
     - 1,932.00
     - 801.36
   * - North strip
     - 7,859.04
     - 200.00
   * - South strip
     - 7,859.04
     - 40.00
   * - Channel between slices
     - 30.24
     -
   * - Side margin
     - 20.16
     -

The aspect ratio is 7.5:1. The first estimate of 7,250 x 910 um assumed a
slice of 1,780 x 720 um; the slice came out larger, and the top grew with it.

The north strip holds the queue macro (784.48 x 118.78 um) against the north
edge and about 75 um of rows below it for the dispatcher, the load path and
the queue's own registers, which meet the queue's pins there. With a 150 um
strip only 27 um of rows were left under the queue, and global routing did
not converge there (see the run records). The south strip needs only the 544
alignment flip-flops and their buffers, which fit in its eight rows.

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
     - 1,982.40
     - 40.00
     - R0
   * - ``u_slice2``
     - 3,944.64
     - 40.00
     - R0
   * - ``u_slice3``
     - 5,906.88
     - 40.00
     - R0
   * - queue SRAM
     - 3,537.54
     - 916.94
     - R0

The queue sits in the middle of the north edge, R0, so its pins on the bottom
edge face south towards the dispatcher and load path. The rows are cut 15 um
left and right of every macro and one row above and below it. Half a channel
of halo on each side leaves no rows in the channels, which carry only the ring
hops between slices and the supply straps.

Pins
----

Pins are placed by interface, on Metal3 and Metal4 along both long edges.
Each group keeps its bits together and in order. No north pin stands above
the queue, which blocks Metal1 to Metal4 and would leave a pin there only the
4.8 um between its top edge and the die edge.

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
     - 600 um from 400 um into slice k's x range, moved east past the load
       pins where they would meet (slice 2)
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``
     - north
     - 100 to 20 um west of the queue, beside the clock stagger
   * - ``epoch_*``
     - north
     - 300 to 120 um west of the queue
   * - ``load_*``
     - north
     - 20 to 400 um east of the queue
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
     - 83.32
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
     - 1,309.84, 3,929.52, 6,549.20
     - 27.78
     - 1,027.62
   * - VSS
     - TopMetal2
     - 1,309.84, 3,929.52, 6,549.20
     - 11.78
     - 1,011.62

Placement
---------

The flip-flops are swapped for their scan twins in the floorplan step, before
the power grid is built, so placement sees their true size. Each port gets a
buffer, the clock ports a ``sg13g2_buf_16``. The stagger's delay cells and
muxes and the ring clock mux are kept as instantiated (dont_touch) from here
on. Global placement runs at a target density of 0.45, so each unit gathers
near the pins and slice edges that it serves. Repair of slew, load and fanout
and one round of setup repair follow, then detailed placement.

Scan chains
-----------

Each of the 64 chains runs from ``scan_in[k]`` through a lockup flip-flop,
top head flip-flops, a latch into the slice, one of the slice's 16 segments, a
latch out of the slice, top tail flip-flops, a retiming flip-flop and
``scan_out[k]``. Chain k takes segment k mod 16 of slice k / 16. The latches
are ``sg13g2_dllrq_1`` and the two flip-flops ``sg13g2_dfrbpq_1``, each with
``RESET_B`` tied high. The lockup flip-flop takes ``scan_in`` on the falling
edge of an inverted clock tree of its own, fed from the top group's stagger
mux, and holds the bit until the head flip-flops' next edge without adding a
shift stage. The retiming flip-flop runs on the second group's clock, one stagger
step before the top, and drives ``scan_out`` early in the cycle. Both exist
because the scan ports are timed from the clock's edge at the block's pin
(the run record ``scan_pin_timing.rst``). A latch at a slice takes the
earlier of the two groups: the slice's own clock net ahead of its pin for
slices 0 and 1, the top's clock for slices 2 and 3. The latches stand just
north of the slice's scan pins, which lie at the west end (inputs) and the
east end (outputs) of its north edge.

The chains are stitched by place after global placement. The top's 2,292
flip-flops are shared so that every chain has the same length with its
segment. A flip-flop whose output feeds only the data input of one other
flip-flop stays next to it, so a synchronizer always shifts from its first
stage straight into its second. The flip-flops of the south strip, west to
east, fill the heads of every third chain of each slice until they run out
(16 chains in this layout). Those heads go down a channel and back, and the
other chains stay in the north strip. Every chain keeps at least one north
flip-flop in its tail, because the latch out of a slice opens half a period
late and must not drive ``scan_out`` itself.

Inside the slice, each of the 16 segments starts at a flip-flop that only
``clk`` reaches. Where the placement order puts a ring register first, the
segment's first core flip-flop moves to its head, and the segment keeps its
length. A segment that started at a ring register put the slice's
``scan_in`` budget, counted from the core clock in func, against the
one-period bound between ``clk`` and ``ring_clk`` (the 130 MHz trial missed
by 0.18 ns there, ``runs/slice/scan_heads.rst``). The buffers on the slice's
16 ``scan_in`` and 16 ``scan_out`` ports are kept through every repair.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Chains
     - 64
   * - Flip-flops in a chain
     - 267 to 269 (limit 320, within 10%; release 2.0)
   * - Slice segment
     - 231 or 232
   * - Lockup latches
     - 192, one on each ``scan_in`` and two at each slice segment

``scan_en`` reaches the early slices through a buffer tree from the port. The
late scan-enable latch drives every top flip-flop and the late slices. That
net was first left to repair, which built it up to 26 buffers deep, 8.6 ns at
the slow corner against the 8 ns that shift leaves behind the latch. The scan
stage now takes those buffers out and splits the net into a branch buffer
(``sg13g2_buf_8``) at the centre of each 1 mm of each strip, fed by one
``sg13g2_buf_16`` trunk buffer a strip, and repair builds only the local
trees below the branches.

Clock trees
-----------

The clock port drives the delay line and the five stagger muxes through its
port buffer, and that net is kept as it is, so no group carries a common delay
ahead of the stagger. Each mux output roots the tree of its group: the top's
flip-flops, the queue and the latches on the top's clock, and each slice's
clock pin behind a buffer of its own, with the latches that its group clocks.
The ring clock's tree to the slices' ``ring_clk`` pins and the ring clock mux
is built first, in functional mode.

The core trees are built in capture mode, where every stagger mux takes the
plain clock and the ring clock mux the top's clock. One build then balances
the top's registers, the ring flip-flops, the latches and the slices' clock
pins, the latter with the clock latency inside the slice that its view gives
(2.6 ns at the slow corner, 1.1 ns at the fast corner). In shift the same
trees hang behind the delay line's taps, one step apart.

Routing
-------

Signals and clocks route on Metal2 to Metal5. Global routing keeps back 65% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5. The slice's view carries
no antenna areas, so an ``sg13g2_antennanp`` diode stands beside each slice
input and beside each gate that a slice drives, ahead of global routing.
Setup is repaired after the tree, on the global routes and on extracted wires
after detailed routing. Hold is repaired after the tree without margin, and on
extracted wires with a margin of 0.06 ns, which stands for the sign-off
command's minimum RC. Filler cells alone fill the rows, because decap cells
break the kit's Metal1 spacing rule.

Hold recovery
-------------

The routing stages time every mode and corner in one session, where the delay
line's clocks mix corners and the port budgets count from a register of the
flow's choosing, so their hold repair pads paths that sign-off passes with
room to spare. Two rounds after the ECO stage correct this on sign-off's own
terms. Each round runs the sign-off command's extraction on the layout before
it (``--only parasitics``), then times every mode and corner in a session of
its own on those wires, and writes each hold cell's slack and delay and every
endpoint under 0.12 ns. The port budgets in those sessions count as sign-off
counts them: from the register nearest the mean arrival of every register,
latches included, at that register's early arrival for hold and late arrival
for setup, with no credit for the shared clock path. On release 1.1's layout
every class of endpoint then agreed with sign-off within 2 ps where the
tables read more hold slack (``runs/top/hold_correlation.rst``). Where
registers tie for the reference within 3 ps, a port's budget counts from the
one that leaves it less slack, since the two timers can name different ones
(in capture mode at the fast corner two registers 0.14 ps apart had early
arrivals 0.043 ns apart).

The first round takes out each hold cell whose slack, less its delay and that
of every cell already taken from the same paths, keeps 0.06 ns in every scene
(0.14 ns on paths into the SRAM, whose hold time follows its input slew),
turns a port's delay cell back into a buffer, mends slew and capacitance, and
pads every endpoint under 0.06 ns with a delay cell where its setup slack
allows, an output between its last cell and the port. It keeps every cell on
the late scan-enable latch's input and on the enable that it drives, since
the latch's data time is borrowed in shift and a cell taken out there moved
fanout repair onto the enable. It also keeps the cells on the ring hops from
one slice to the next: without one, the next slice's input hung on the
channel's long Metal4 wire, whose diode sign-off's antenna check counts only
from the higher metal that joins it. The second round
only pads, on the extraction of the first round's layout. Changed nets are
routed again in each round.

Stagger arrivals
----------------

In shift, neighbouring groups must be at least 1.2 ns apart at the fast
corner, counted from the latest register of the earlier group to the earliest
of the later one. The stagger check reads the routed database in shift mode
on the top sign-off run's extraction (minimum RC at the fast corner), with no
derate. Every flip-flop and latch counts at its rising clock arrival. A slice
counts at its pin's arrival plus its inner minimum or maximum latency at the
pin's slew, read from a view of the slice written on the slice sign-off run's
extraction. The ``scan_in`` lockup flip-flops rise on the falling edge and
are an event of their own, which must also stay 1.2 ns from every group in
the same cycle and its neighbours. The report gives each pair's gap between
group means, and its gap with 5% more delay on the later group's unshared path
and 5% less on the earlier one's, counted from the delay-line tap that both
share.

At the slow corner, on maximum RC, the check holds the lockup latches'
windows: the widest distance from any register of slice 0's group to any of
the top's, and from the top's to slice 3's, with the same derate, must stay
1 ns inside the 10 ns half period of the shift clock. It also reports each
latch's borrowed time against the time that it can lend. With the bound
raised to 2.0 ns, or without the extraction, the check must fail, which
``top-arrivals-selftest`` shows.

.. list-table::
   :header-rows: 1

   * - Pair
     - Gap, fast (ns)
     - Gap between means (ns)
     - Derated gap (ns)
   * - slice 0 to slice 1
     - 1.325
     - 1.413
     - 1.073
   * - slice 1 to top
     - 1.366
     - 1.476
     - 1.119
   * - top to slice 2
     - 1.501
     - 1.603
     - 1.247
   * - slice 2 to slice 3
     - 1.404
     - 1.492
     - 1.146

One delay step is about 1.49 ns at the fast corner. The 0.3 ns that a step
leaves above 1.2 ns pays for the slice's inner spread (0.09 ns), the top
group's spread (0.12 ns) and the delay on slice 1's clock. The latch windows
at the slow corner are 2.084 and 1.668 ns inside the half period, and only the
late scan-enable latch borrows (0.710 ns of 9.554 ns).

Spare cells
-----------

Both levels carry spare cells, so that a later change of function needs new
metal and via masks only. The spares stand in clusters, named ``spare_f<k>_*``
(full) and ``spare_g<k>_*`` (gates only), flat at the level's top. Every input
is tied to a tie cell of its own cluster and every output is left open. The
gates and ties are dont_touch. The flip-flops are not, because the tree
builder stops on a dont_touch sink.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cell
     - Slice, full
     - Slice, gates only
     - Top, full
     - Top, gates only
   * - ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``
     - 2 each
     - 2 each
     - 1 each
     - 1 each
   * - ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``,
       ``xnor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``
     - 2 each
     - 2 each
     - 1 each
     - 1 each
   * - ``sg13g2_sdfrbpq_1`` (the design's scan flip-flop with reset)
     - 4
     - 0
     - 2
     - 0
   * - ``sg13g2_tiehi``
     - 1
     - 1
     - 1
     - 1
   * - ``sg13g2_tielo``
     - 7
     - 5
     - 3
     - 2
   * - Area (um2)
     - 561
     - 293
     - 281
     - 146

The smallest drive strengths are used, because a fix mostly drives one or two
nearby loads and the top's budget is tight. The slice has room for two of
each gate in every cluster. At the top, every cluster whose site lies within
the gate radius of the ring node ``u_top_ring.u_node`` holds two of each gate
as well (the slice's clusters around ``u_ring.u_node`` already do). A tie cell drives at most eight pins, the fanout
limit of the cells' Liberty that sign-off's electrical check holds, so a
cluster has one tie-high cell (the flip-flops' ``RESET_B`` and some gate
inputs) and as many tie-low cells as its other inputs need. The flip-flops'
``D``, ``SCD`` and ``SCE`` are tied low. They are on no scan chain.

The clusters go in after scan stitching and before the clock tree, at the end
of the slice's placement and of the top's scan stage, once the other cells are
legal (``flow/spares.tcl``). A spare flip-flop's ``CLK`` joins the level's
clock at that point: the slice's ``clk`` and, at the top, the top group's
clock behind its stagger mux. The tree builder then balances them with their
group. Sites lie on rows only, and the floorplan cuts the rows back around
every macro's halo and leaves none in the channels. Neither level has a
placement blockage under its grid. The sites are planned by
``flow/spare_sites.py`` from the placed cells and from row points, sampled
every 10 um, where buffers of the clock tree, the long-wire repeaters and
hold repair can land later: at the slice the row points within 20 um of a
cell, at the top every row point of the strips and each row's east end.
Each band of cells is swept from west to east, and every new site must reach
the westmost cell not yet covered, within 180 um (slice 188 um) for the
gates and 394 um (slice 390 um) for the flip-flops. A cluster's gates stand
up to 11.3 um from its site and a cell up to 5 um from the nearest row
point, which at the top leaves 3.7 um against the 200 um rule for
legalization; on release 2.0's top the farthest cell is 190.6 um from a
spare of its type. The top's earlier plan (a reach of 100 um from the placed
cells and a radius of 185 um) missed by up to 11 um at repeaters that the
tree stage put in rows that held no cell at the scan stage
(``runs/release.rst``, release 2.0, "Earlier attempts"). The full clusters are the
fewest of those sites that reach every register. The gates of a cluster are
packed around its site, with the flip-flops and ties in the rows above and
below.

The ring node's centre, the mean place of its registers, is a target of the
sweep too, so at least one site lies within the gate radius of it, and the
plan marks every such site. A change at the ring node, such as release 1.3's
``REVISION`` register, takes the spares nearest to the node. With one gate of
a type in a cluster, taking it leaves the cells that only that cluster
reached beyond 200 um. Two of each gate in the marked clusters keep the reach
once one of them is used. On release 1.3's scanned top the plan marks two
clusters, and the spares take 12,238 um2 against release 1.2's 11,944 um2.
On release 1.2's final standard-cell area (247,920 um2) that is 4.94% of the
5% cap. ``make spares-replan`` plans the spares again on a copy of a
placement with the current scripts; these figures are from its run on
release 1.3's scanned top and the 130 MHz trial's slice placement
(``build/dev/analysis/spares/replan``).

``make spares`` judges the spares around each ring node by two rules beside
the 1.2 rules:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
   * - ``ring_node``
     - At least two spares of each gate type within 200 um of the node's
       centre.
   * - ``ring_reach_um``
     - With the spare of each gate type nearest to the node taken, and
       counted as a cell, every cell within 200 um of a spare of that type.

On a layout that a change has made, ``ring_reach_um`` tells what a further
change would leave and is printed as a note. The report's self-test moves
every spare NAND near the top's ring node to the die's corner and must fail
on ``ring_node``. ``make spares-ring-selftest`` runs the report on release
1.2's top, as ``make release-1.3`` rebuilds it, and must fail on
``ring_reach_um``: its two clusters by the node hold one gate of a type each,
so the count rule passes with exactly two, and the reach with the nearest
taken reads 274.8 to 283.9 um. That is the miss that release 1.3's change
listed (``signoff/pending``). The same top re-placed by ``make
spares-replan`` reads 186.7 to 195.0 um, and the trial's slice 188.0 to
197.6 um.

.. list-table:: Spares of release 1.2 (``make spares`` in the release run)
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Clusters, full and gates only
     - 8 and 25
     - 20 and 43
   * - Spare cells, of them flip-flops
     - 1,038, 32
     - 1,005, 40
   * - Spare area, share of the other standard cells
     - 11,848 um2, 2.25% (at most 3%)
     - 11,944 um2, 4.82% (at most 5%)
   * - Farthest cell from a spare of each gate type
     - 197.0 um (``a21oi``)
     - 196.8 um (``and2``)
   * - Farthest register from a spare flip-flop
     - 370.2 um
     - 371.8 um
   * - Spare flip-flops on a leaf of their group's tree
     - 32 of 32, 21 cells below ``clk``
     - 40 of 40, 22 to 27 cells below the top group's mux

.. figure:: spares_slice.png

   The slice, with full clusters in red and gate-only clusters in orange
   (``make spare-maps``).

.. figure:: spares_top.png

   The top: clusters in both strips and beside the queue.

A later change of function uses the spares with new metal and vias only.
You may rewire a spare gate's inputs from its tie net to the logic and take
its output to new loads, and rewire a spare flip-flop's ``D``, ``RESET_B``,
``SCD`` and ``SCE``. Its ``CLK`` stays on the leaf that it has, so no tree
buffer or leaf changes. To put a new flip-flop on a scan chain, cut the
chain's wire between two neighbouring flip-flops, take the earlier one's
``Q`` to the spare's ``SCD`` and the spare's ``Q`` to the later one's
``SCD``, and join its ``SCE`` to the nearest branch of the scan enable (at
the top, the late scan-enable latch's tree). The chain grows by one
flip-flop, which the chain trace reports. Before the change, rebuild the
release and run ``make start-check``: it stops unless the rebuilt DEF and GDS
of both levels match ``views/start_digests.txt``. The change's sign-off
configuration then freezes, against that final DEF, the base layers (the
same cells in the same places, fill too), the pins, their order and the
outline:

.. code-block:: toml

   [frozen]
   start = "build/flow_top/final/crs_top.def"
   keep = ["base_layers", "pins", "pin_order", "outline"]

Release 1.3 used the spares for the ``REVISION`` register, with the change
lists of its commit ``50c2caf``; the change stage (``eco/README.rst``) now
holds release 2.0's rehearsal in their place. For each gate of a change,
``flow/eco/pick_spares.py`` takes the nearest spare of its type whose use
keeps that type's reach among the spares left, the used spares counted as
cells to reach. Where no spare within the distance that the gate's timing
allows keeps the reach (250 um from the ring node's registers, 100 um from
the last scan-enable delay cell for the top's buffer), it takes the one that
lengthens the reach least. No input is tied: a gate that needs fewer inputs
takes one input twice, and a multiplexer or XOR stands in for OR where its
other input is zero whenever the new term is one. Each level writes the list
of the spares it used (``spares_used.txt`` beside the changed layout), which
the chain trace, the scan-enable check, the hold-cell counts and
``make spares`` read, so that the used spares count as logic.

.. list-table:: Spares used by release 1.3
   :header-rows: 1

   * - Level
     - Cluster (site, um)
     - Spares used
     - Function
   * - slice
     - ``spare_f0`` (195, 414)
     - ``nor1``, ``nand1``, ``xor1``, ``mux0``, ``or1``
     - index 6 decode, read word bits 9 and 12, frame match and type
   * - slice
     - ``spare_g2`` (260, 474)
     - ``and1``, ``a21oi``, ``or0``, ``nor0``, ``xor0``
     - index 6 decode with the header, read word bit 0, replace flag
   * - top
     - ``spare_f5`` (2,362, 948)
     - ``and0``, ``nand0``, ``a21oi``, ``xor0``, ``inv0``, ``xnor0``,
       ``nor0``, ``o21ai``
     - index 7 decode with the header, read word bits 9 and 12, replace flag
   * - top
     - ``spare_g16`` (2,748, 947)
     - ``or0``, ``mux0``, ``xnor0``
     - index decode, read word bit 0, replace flag
   * - top
     - ``spare_g17`` (3,114, 943)
     - ``buf0``
     - slice 0's scan enable, one stagger delay earlier
       (``runs/release.rst``, release 1.3)

The slice keeps every reach, because each of its clusters holds two of each
gate and the change takes at most one of a type from a cluster. The top's
clusters hold one of each, and every spare within 1 mm of the top's ring node
is the only one of its type for some cells: the nearest whose use keeps the
reach lies 6 mm away, too far for the ring's capture timing and for a spare's
drive. The top's change therefore lengthens the reach of eleven gate types
to 268 to 283 um, a listed miss (``signoff/pending``). Flip-flop reach and
both levels' shares are unchanged, since no spare flip-flop is used.

.. figure:: spares_used_slice.png

   The changed slice, with the used spares ringed in green
   (``make eco-spare-maps``).

.. figure:: spares_used_top.png

   The changed top, with the used spares ringed in green.

Timing
------

The figures below are the flow's own, from the final stage's report
(``build/flow_top/final/final.log``), on the routed layout with extracted wires
and the slice's own views. The sign-off run's figures are in the run records.
In shift the scan ports, ``scan_en`` among them, count from the clock's edge at
the block's pin, and the other ports from the mean arrival of the top's
registers.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - 0.852
     - 0
     - 0.269
   * - func
     - typ
     - 1.905
     - 0
     - 0.158
   * - func
     - fast
     - 2.489
     - 0
     - 0.098
   * - shift
     - slow
     - 0.000
     - 0
     - 0.269
   * - shift
     - typ
     - 0.000
     - 0
     - 0.157
   * - shift
     - fast
     - 0.058
     - 0
     - 0.052
   * - capture
     - slow
     - 0.852
     - 0
     - 0.269
   * - capture
     - typ
     - 1.905
     - 0
     - 0.158
   * - capture
     - fast
     - 2.489
     - 0
     - 0.098

The zero setup slack in shift is that of the late scan-enable latch, which
borrows time while it is open (0.71 ns of the 9.55 ns that it can lend at the
slow corner); the lockup latches borrow nothing, and every flip-flop endpoint
in shift has slack to spare. Hold cells, counted with every delay cell outside the stagger,
take 6.86% of the top's cell area (``make hold-area``, limit 7%); the run
records give how they came under it.

Running and checking
--------------------

The make include has one target a stage. Each reads the database of the
stage before and writes its own database and DEF under the top's build
folder, so a run restarts from the stage that changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``top-synth``
     - netlist, with the slices as black boxes
   * - ``top-abstract``
     - slice LEF and timing views for each corner, from the slice placement,
       until the slice's own views are written
   * - ``top-floorplan``
     - die, macros, pins, scan flip-flops and power grid
   * - ``top-place``
     - placement and the placed timing of func and capture
   * - ``top-scan``
     - stitched chains, lockup latches and the chain report
   * - ``top-cts``
     - clock trees, then setup and hold repair at both corners in all modes
   * - ``top-route``
     - antenna diodes, global route, repair, detailed route, repair on
       extracted wires
   * - ``top-eco``
     - the ECO on the routed layout: limits, last hold misses, new routes
   * - ``top-recover``
     - the two hold recovery rounds on sign-off's extraction
   * - ``top-final``
     - fillers, final database, DEF and netlist, timing of every scene
   * - ``top-timing-final``
     - timing in a session for each mode and corner
   * - ``top-gds``
     - layout merged with the slice's, the kit's cells and the queue
   * - ``top-arrivals``, ``top-arrivals-selftest``
     - the stagger check and its failing case
   * - ``top-scan-enable``
     - the scan-enable check and its failing case
   * - ``top-picture``
     - picture of the routed top
   * - ``top-check``
     - the floorplan and scan check and its self-test
   * - ``top-signoff``
     - the sign-off run of the top, once the slice's own run exists

The floorplan check reads the stitched DEF and the chain report. At the top
it checks macro placement and orientation, the queue on the north edge with
its pins facing south, the slice row and its channels (at most 40 um), the
keep-outs, the pin sides, the routing layers and the chains (at most 320
flip-flops, within 10% of each other). It exits non-zero on any miss and on an
input that it cannot read. With ``--self-test`` it turns one macro to MX in a
copy of the DEF and fails if the check does not catch it.

The scan-enable check follows each top scan flip-flop's ``SCE`` pin and each
slice's ``scan_en`` pin back to its driver through buffers and inverters, and
through the late slices' latch. It fails unless every one reaches the
``scan_en`` port with no inversion. With one enable tied low in memory it must
fail. This is what makes the shift-mode exceptions between groups true: with
``scan_en`` high every flip-flop takes its shift data, and no functional path
between groups is captured.
