Runs of the top
===============

Each row is a run of the top's flow that decided something. Timing is the
worst over modes at the stage's own parasitics: estimates up to the tree,
global routes, then extracted wires (kit's nominal rules). Hold is at the fast
corner. Areas leave out fillers and the two macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
     - Hold cells (um2)
   * - 1, slice abstract, tree from the clock root
     - tree
     - -11.364 (shift)
     - -154.1
     - 0.064
     -
     -
     -
     - 855 cells
   * - 2, slice views, 150 um north strip
     - global route
     - not timed
     - not timed
     - not timed
     - 15,442, not converging
     -
     -
     -
   * - 3, 200 um strip, pins off the queue, hold margin 0.10
     - final
     - 0.000
     - 0
     - 0.091
     - 3,156
     - 0
     - 278,155
     - 35,851
   * - 4, VSS channel strap mended, hold margin 0.07
     - final
     - 0.000
     - 0
     - 0.071
     - not kept
     - 0
     - 276,081
     - 32,235
   * - 5, no hold repair on global routes
     - final
     - 0.000
     - 0
     - 0.071
     - 3,231
     - 0
     - 269,135
     - 26,617
   * - 6, kept: hold repair without margin at the tree
     - sign-off (timing, layout)
     - 0.000
     - 0
     - 0.071 (sign-off 0.015)
     - 3,231
     - 0
     - 269,460
     - 26,418 (33,392 with every delay cell)
   * - 7, trial: hold on extracted wires alone, margin 0.03
     - final
     - 0.000
     - 0
     - 0.031
     - 3,231
     - 0
     - 266,494
     - 23,769 (28,990 with every delay cell)
   * - 8, trial: slice clock delays, 24 um TopMetal2 straps
     - sign-off (timing, layout): fails antenna, electrical, clocks
     - 0.000
     - 0
     - 0.015 (sign-off 0.008)
     - not kept
     - 0
     - 244,088
     - 8,494 (10,424 with every delay cell)
   * - G1, 7.692 ns, trial slice, slice models on sign-off's extraction
     - sign-off (timing): fails sdc
     - +0.085 (capture)
     - 0
     - +0.071
     - 4,916
     - 0
     - 256,360
     - 19,773 (7.71%)
   * - G2, port and far registers fixed, reset tree, shift exception
     - sign-off (timing): fails slack
     - -0.002
     - -0.002
     - +0.061
     - 4,085
     - 0
     - 249,937
     - 12,385 (4.96%)
   * - G3, ready register in the exception, long wires repeated
     - sign-off (timing): fails slack
     - -0.392
     - -1.251
     - +0.082
     - 7,541
     - 0
     - 255,286
     - 17,538 (6.87%)
   * - G4, no sg13g2_buf_1, setup margins
     - sign-off (timing); stagger 1.167 ns
     - +0.399
     - 0
     - +0.072
     - 5,783
     - 0
     - 257,536
     - 16,059 (6.24%)
   * - G5, slice 1's latches behind a buffer
     - sign-off (timing); stagger 1.135 ns
     - +0.008
     - 0
     - +0.072
     - 5,643
     - 0
     - 259,501
     - 16,533 (6.37%)
   * - G7, slews under 0.5 ns
     - sign-off (timing): fails slack
     - -0.459
     - -10.36
     - +0.075
     - 8,295
     - 0
     - 290,366
     - 11,075 (3.81%)
   * - G8, kit's via resistance, slice of 525eae3
     - sign-off (timing, all bars)
     - +0.604
     - 0
     - +0.075
     - 8,917
     - 0
     - 291,883
     - 13,971 (4.79%)
   * - G9, release run c: G8's flow from RTL on the release slice, spares
       by the ring-node rule
     - sign-off (timing, whole run); spare reach missed (211.0 um)
     - +0.580
     - 0
     - +0.071
     - not read
     - 0
     - 293,105
     - 11,532 (3.93%)
   * - G10, kept, release 2.0: every row point a spare target, planning
       radius 182 um with the rows' east ends
     - release run e, whole sign-off with the release bars
     - +0.322
     - 0
     - +0.060
     - 12,773 (first pass)
     - 0
     - 296,455
     - 15,049 (5.08%)

Rows G1 to G8 are runs 1 to 8 of the 130 MHz grade (7.692 ns), as their
records name them. Setup is the worst of func and capture at the slow corner
and hold the worst scene, both from the sign-off command's timing of each
final layout, and the overflow is the first global route's. Run 6 was stopped
at routing. G9 and G10 are the tops of release runs c and e
(``runs/release.rst``, release 2.0): G9 took G8's flow from RTL with the
spares of the ring-node rule and missed the spare reach by 11 um at a scan
repeater in a strip row that held no cell at the scan stage; G10 plans the
spares over every row point at 182 um and is the release 2.0 top, which
``crs_top.png`` shows. Their hold cells are counted by ``make hold-area``
(spares left out).
The records are ``grade_inputs.rst``, ``grade_wires.rst``,
``grade_signoff.rst`` and ``grade_signoff_whole.rst``.

The zero setup WNS from run 3 on is that of the ``scan_in`` lockup latches,
which borrow time while open. Run 1 used the slice's abstract, whose clock pin
had no inner latency; all later runs use the slice's own views. Run 3's first
timing report showed no wires at all: extraction in the timing session needs
``-for_timing``, or the timer never sees it.

Stages of the kept run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cell area (um2)
     - Hold cells (um2)
   * - place (slow, ideal clocks)
     - 2.273
     - not timed
     - 219,004
     - 0
   * - scan
     -
     -
     - 230,625
     - 0
   * - cts (estimates)
     - -0.336 (shift, slow)
     - 0.050
     - 244,594
     - 12,053
   * - global route
     - -0.035 (shift, slow)
     - -0.192
     - not counted
     - not counted
   * - routed, extracted
     - 0.000
     - 0.071
     - 269,460
     - 26,418
   * - sign-off
     - 0.113 func, 0.000 shift (latches)
     - 0.015
     - 269,460
     - not counted

Run 6 was rebuilt unchanged after run 8 (identical DEF); with every delay cell
outside the stagger its hold cells take 12.75% of the cell area (10.09% by
name), and its shift drop is 2.272% (VDD) and 1.225% (VSS).

Run records: ``route_congestion.rst``, ``cts_stem.rst``, ``grid_vss.rst``,
``signoff_timing_layout.rst``, ``signoff_whole.rst``, ``hold_share.rst``,
``shift_drop_replica_hold.rst``, and
the summaries ``scan_chains.rst`` and ``stagger_arrivals.rst``.
``crs_top.png`` is the routed top with the supply grid hidden.
