Spare cells and the late scan enable (release 1.2 development)
=============================================================

These runs brought spare cells into both levels and closed the top's timing
again around them. They ran on 2026-12-21 in the development build, from the
release 1.1 build's synthesis and floorplan, with the sign-off command's
``--only`` runs in folders of their own. The release run's figures are in
``runs/release.rst``.

Spare plan
----------

The first plan covered only the cells placed when the spares go in, within
183 um of each cluster site, and picked the full clusters by largest gain.
The slice passed (every gate type within 197 um of every cell), but at the
top the clock tree and repair later put buffers in rows that were empty at
that point, up to 228 um from a spare (``make spares``)::

   spares: crs_top distance_um mux 227.5 limit 200 at rebuffer6107 FAIL
   spares: crs_top distance_um inv 220.3 limit 200 at load_slew6009 FAIL

Row points within 100 um of a placed cell became targets as well. With the
full clusters picked by the same west-to-east sweep as the sites, the top
needed 20 full clusters in place of 25, for 4.70% of its cells. The next
layout missed by one buffer of the tree::

   spares: crs_top distance_um xor 201.3 limit 200 at clkbuf_9_5_0__00827_ FAIL

The top's planning radius went from 188 to 185 um, which added one gate
cluster.

.. list-table::
   :header-rows: 1

   * - Plan
     - Top clusters (full, gates)
     - Top share
     - Farthest gate type
     - Result
   * - cells only, 183 um, largest gain
     - 23, 36
     - 4.70%
     - 227.5 um
     - missed
   * - row points to 100 um, 188 um, sweep
     - 20, 42
     - 4.77%
     - 201.3 um
     - missed
   * - row points to 100 um, 185 um, sweep
     - 20, 43
     - see ``runs/release.rst``
     - see ``runs/release.rst``
     - release

Late scan enable
----------------

The first top layout with spares failed two items of sign-off's slack check,
both at the late scan-enable latch (``--only parasitics,slack,clocks,sdc,electrical``)::

   fail setup/shift/slow_1p08V_125C: -0.59188 ns (at least 0), u_late_scan_en_latch.u_cell/Q to u_output_align.data_q[430]$_DFF_PN0_/SCE
   fail hold/shift/fast_1p32V_m40C: -0.071957 ns (at least 0), scan_en to u_late_scan_en_latch.u_cell/D

The latch's enable reaches 2,301 pins, and repair had built that net as one
tree up to 26 buffers deep (22 in release 1.1). Its path to the south strip
took 8.6 ns at the slow corner, 1.7 ns more than in release 1.1, against about
8 ns that shift leaves behind the latch. Of the difference, 0.56 ns came from
the hold recovery: a hold cell taken out of the tree put three fanout buffers
in series on that path. The latch's own hold at the fast corner was already
-0.080 ns on sign-off's extraction before the recovery, while the routing
stages read +0.21 ns there, and the recovery does not pad a latch whose setup
reads zero because it borrows.

Three changes followed. The scan stage takes the repair buffers off the
enable and splits it into a branch buffer for each 1 mm of each strip, fed by
one trunk buffer a strip. The recovery keeps every cell on the latch's input
and on the enable. The routing stages' extra hold uncertainty at the latch's
``GATE_N`` went from 0.2 to 0.35 ns, so that the delay line on ``scan_en``
is sized against the gap measured here. On the next layout the same sign-off
items passed (66 of 66), the latch borrowed nothing at the slow corner with
0.637 ns of setup slack behind it, and the stagger check passed
(``make top-arrivals`` on that run's extraction).

.. list-table::
   :header-rows: 1

   * - Layout
     - Shift setup, slow
     - Shift hold, fast
     - Enable depth
   * - first with spares
     - -0.592 ns
     - -0.072 ns
     - 29 buffers
   * - enable split, cells kept
     - met
     - met
     - see ``runs/release.rst``

Hold recovery margins
---------------------

With the tables counting port budgets as sign-off does, the recovery's
margin came down from 0.1 ns. Each row is a layout of the same commit but
for the recovery, judged by sign-off's ``--only parasitics,slack,clocks,sdc,electrical``
and ``make hold-area``.

.. list-table::
   :header-rows: 1

   * - Recovery
     - Hold cells taken out
     - Top hold-cell share
     - Sign-off hold, least
   * - margin 0.07 ns, floor 0.07 ns
     - 1,051 (13,799 um2)
     - 6.95%
     - +0.085 ns (func and capture, fast)
   * - margin 0.06 ns, floor 0.06 ns
     - 1,045 (13,953 um2)
     - 6.855%
     - +0.040 ns (``replica_data[449]``, capture, fast)
   * - 0.06 ns, and 0.05 ns more on port paths
     - 1,024 (13,329 um2)
     - 7.17%
     - not run (share over 7%)
   * - 0.06 ns, tied references taken at their worst
     - see ``runs/release.rst``
     - see ``runs/release.rst``
     - see ``runs/release.rst``

The miss at 0.06 ns was the reference register. In capture mode at the fast
corner, ``u_dispatcher.near_entry[57]`` and ``scan_retime_out_48`` lay 0.019 ns
either side of the mean arrival, 0.14 ps apart in distance, with early
arrivals 0.043 ns apart. Sign-off named the first, the tables the second, so
the table read that output at 0.075 ns where sign-off read 0.040 ns. A flat
0.05 ns more on every port path kept too many cells. The tables now take,
among the registers within 3 ps of the nearest distance, the one that leaves
each port budget less slack.

Antenna on a ring hop
---------------------

The first whole top run on the layout with the margins above failed one
antenna item, which the flow's own check had passed::

   fail nets: 1 nets break an antenna rule: _00405_ on Metal4 at u_slice2/ring_in_valid (ratio 286.40, at most 200.00)

The recovery had taken out ``hold8780``, the hold cell on the ring hop from
slice 1's ``ring_out_valid`` to slice 2's ``ring_in_valid``. The hop then
hung slice 2's input on the long Metal4 wire in the channel. Its diode,
``ANTENNA_77``, joins through Metal5, and sign-off's check counts a diode
only from the layer that joins it, while the flow's check counts it on the
whole net. The recovery now keeps the hold cells on the seven ring hops
between slices, which costs about 100 um2.
