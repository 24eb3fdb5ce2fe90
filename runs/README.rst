Runs
====

This table keeps the runs that decided something, at both levels. The stage
tables of each level are in ``slice/runs.rst`` and ``top/runs.rst``, and each
run named here has its record beside them. Setup is the worst over the modes at
the slow corner, hold the worst at the fast corner. Flow rows read the flow's
own extraction with the kit's nominal rules; sign-off rows read the sign-off
command's report. Overflow is the global route's, DRC the router's markers in
flow rows and the kit's deck in sign-off rows. Area is standard-cell area
without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice, first placement
     - placement
     - +0.871
     - 0
     - not timed
     -
     -
     - 485,307
     - (placed timing in ``tools/flow.mk``'s reports)
   * - slice 1, first tree
     - clock tree
     - -13.760
     - -3,654.9
     - +0.051
     -
     -
     - 526,847
     - ``slice/cts_ring_ports.rst``
   * - slice 2, first route
     - final
     - +0.356
     - 0
     - +0.048
     - 16
     - 0
     - 524,523
     - ``slice/grt_overflow.rst``
   * - slice 3, sign-off of 2
     - sign-off
     - +0.524
     - 0
     - +0.050
     -
     - 0
     - 524,670
     - ``slice/signoff_1.rst``
   * - slice 5, Metal3 at 0.3 in the global route
     - final
     - +0.235
     - 0
     - +0.074
     - 0
     - 0
     - 528,700
     - ``slice/grt_overflow.rst``
   * - slice 6, sign-off of 5
     - sign-off
     - +0.484
     - 0
     - +0.090
     -
     - 0
     - 528,858
     - ``slice/signoff_2.rst``
   * - top 1, slice abstract, tree from the clock root
     - clock tree
     - -11.364
     - -154.1
     - +0.064
     -
     -
     -
     - ``top/cts_stem.rst``
   * - top 2, slice views, 150 um north strip
     - global route
     - not timed
     -
     -
     - 15,442
     -
     -
     - ``top/route_congestion.rst``
   * - top 3, 200 um north strip, pins beside the queue
     - final
     - 0.000
     - 0
     - +0.071
     - 3,231 (cleared in detail)
     - 0
     - 269,460
     - ``top/route_congestion.rst``, ``top/grid_vss.rst``
   * - top 4, sign-off of 3
     - sign-off
     - 0.000
     - 0
     - +0.015
     -
     - 0
     - 269,460
     - ``top/signoff_whole.rst``
   * - top 5, 24 um TopMetal2 straps, clock delays at the slices, ECO
     - final, then sign-off
     - +0.711 (flow)
     - 0
     - +0.015 (flow)
     - 0 in detail
     - 0
     - 244,086
     - ``top/shift_drop_replica_hold.rst`` (failed gate-level runs; not
       delivered)
   * - slice 7, whole sign-off with record
     - sign-off
     - +0.484
     - 0
     - +0.090
     -
     - 0
     - 528,858
     - ``signoff.csv``: SIGNOFF PASS
   * - top 6, whole sign-off with record (layout of run 3)
     - sign-off
     - 0.000
     - 0
     - +0.015
     -
     - 0
     - 269,460
     - ``signoff.csv``: SIGNOFF OPEN, sdc pending
   * - slice 8, clock gates open under reset, frozen outline
     - sign-off
     - +0.307
     - 0
     - +0.066
     - 0
     - 0
     - 529,420
     - ``slice/reset_gate.rst``, ``signoff.csv``: SIGNOFF PASS
   * - top 7, port references per mode, 24 um straps, slice clock delays
     - final
     - +0.73 (flow)
     - 0
     - +0.091 (flow)
     - cleared in detail
     - 0
     - 240,530
     - ``top/port_reference.rst`` (hold cells 5.38%)
   * - top 8, scan ports from the pin: retiming, latched scan enable
     - sign-off, timing and layout
     - +0.676 (flow)
     - 0
     - +0.112 (flow)
     - cleared in detail
     - 0
     - 264,549
     - ``top/scan_pin_timing.rst`` (hold cells 12.37%)
   * - top 9, falling-edge scan_in lockup, queue on the latched enable,
       ECO takes out unneeded output hold cells
     - sign-off, whole
     - +0.542
     - 0
     - +0.075
     - cleared in detail
     - 0
     - 260,018
     - ``top/scan_pin_timing.rst``, ``top/hold_share_2.rst``,
       ``top/signoff_final.rst``
   * - release 1.0, ``make signoff`` from a clean checkout (commit
       ``1755845``), both levels
     - sign-off, whole, with ``--release``
     - +0.542 (top), +0.307 (slice)
     - 0
     - +0.075 (top), +0.067 (slice)
     - cleared in detail
     - 0
     - 260,018 (top)
     - ``release.rst``: SIGNOFF PASS at both levels
   * - top 11 B, no slice clock delays, ``scan_in`` lockup tree from the
       top group's mux
     - final, no sign-off run
     - +0.568 (flow)
     - 0
     - +0.070 (flow)
     - cleared in detail
     - 0
     - 273,719
     - ``top/margins_11.rst``: hold cells 14.63%
   * - top 11 C, slice 1 on a small delay, the flow leaves ``scan_in``
       hold to sign-off, two hold recovery rounds
     - sign-off, partial and whole with ``--record``
     - +0.656
     - 0
     - +0.087
     - cleared in detail
     - 0
     - 252,211
     - ``top/margins_11.rst``, ``top/margins_baseline.rst``
   * - release 1.1, ``make signoff`` from a clean checkout (commit
       ``f2e3881``), both levels
     - sign-off, whole, with ``--release``
     - +0.656 (top), +0.307 (slice)
     - 0
     - +0.087 (top), +0.067 (slice)
     - cleared in detail
     - 0
     - 252,211 (top)
     - ``release.rst``: SIGNOFF PASS at both levels
   * - top 12 A, spares planned on the placed cells, enable left to repair
     - sign-off, partial
     - -0.592 (shift)
     - -4.49
     - -0.072
     - cleared in detail
     - 0
     - 250,999
     - ``top/spares_12.rst``: spare reach 227.5 um, shift setup and latch
       hold missed
   * - top 12 B, late scan enable split into branches, latch cells kept
     - sign-off, partial
     - +0.579 (func)
     - 0
     - +0.083
     - cleared in detail
     - 0
     - not counted
     - ``top/spares_12.rst``: spare reach 201.3 um
   * - top 12 C, spare radius 185 um, recovery margin 0.07 ns
     - sign-off, partial
     - +0.500 (func)
     - 0
     - +0.085
     - cleared in detail
     - 0
     - 247,990
     - ``top/spares_12.rst``: hold cells 6.95%
   * - top 12 D, recovery margin 0.06 ns
     - sign-off, partial
     - +0.491 (func)
     - 0
     - +0.040
     - cleared in detail
     - 0
     - 247,811
     - ``top/spares_12.rst``: a replica output under 0.05 ns
   * - top 12 E, tied references, outputs padded, ring hop cells kept
     - sign-off, partial and whole with ``--record``
     - +0.493 (func)
     - 0
     - +0.064
     - cleared in detail
     - 0
     - 247,920
     - ``top/spares_12.rst``, ``release.rst``
   * - release 1.2, ``make signoff`` from a clean checkout (commit
       ``1c85919``), both levels
     - sign-off, whole, with ``--release``
     - +0.493 (top), +0.356 (slice)
     - 0
     - +0.064 (top), +0.065 (slice)
     - cleared in detail
     - 0
     - 247,920 (top)
     - ``release.rst``: SIGNOFF PASS at both levels, the same layouts as
       12 E by digest
   * - top before the change: rebuilt 1.2 top with the changed slice's models
     - sign-off, timing only
     - -0.043 (shift, slice 0's ``scan_en``)
     - -0.043
     - +0.064
     - not routed again
     - not run
     - 247,920
     - ``top/slice_model_shift.rst``: mended in the change by a spare buffer
   * - release 1.3 attempt, ``make signoff`` (commit ``ae41b0c``)
     - stage 6 of 9, the changed slice signed off
     - +0.355 (slice)
     - 0
     - +0.065 (slice)
     - none
     - 0
     - unchanged
     - ``release.rst``: two make calls rewrote release 1.2's file lists at once
   * - release 1.3, ``make signoff`` from a clean checkout (commit
       ``50c2caf``), both changed levels
     - sign-off, whole, with ``--release``
     - +0.489 (top), +0.355 (slice)
     - 0
     - +0.064 (top), +0.065 (slice)
     - none, 29 and 36 nets rerouted
     - 0
     - unchanged (no cell added, removed or moved)
     - ``release.rst``: SIGNOFF PASS at both levels; top spare reach and
       mutant figure listed
   * - release 1.2 base, ``make release-1.2-base`` (work tree of ``1c85919``)
     - final layouts and slice views
     - not timed
     -
     -
     -
     -
     - unchanged
     - ``release.rst``: DEF and GDS equal to ``views/start_digests.txt``
   * - grade trial, slice at 7.692 ns (``make grade130``)
     - sign-off, timing only, routed
     - -0.181 (func, two ``scan_in`` paths); capture +0.342
     - -0.358
     - +0.066 (capture, fast)
     - 0
     - 0
     - 549,925
     - ``grade_trial.rst``
   * - grade trial, top at 7.692 ns on the trial slice's views
     - global route, flow
     - +0.541; corrected by class offsets -0.773
     - 0
     - -0.710 (not yet repaired)
     - none over free tracks
     - not routed
     - not counted
     - ``grade_trial.rst``
   * - release 1.3 rebuilt, ``make release-1.3`` from a clean clone of
       ``a8f08d4`` (work tree of ``50c2caf``)
     - sign-off, whole, with ``--release``
     - +0.489 (top), +0.355 (slice)
     - 0
     - +0.064 (top), +0.065 (slice)
     - none
     - 0
     - unchanged
     - ``release.rst``: SIGNOFF PASS at both levels, release 1.3's four
       digests
   * - release 1.2 rebuilt, ``make release-1.2`` in the same clone (work
       tree of ``1c85919``)
     - sign-off, whole, with ``--release``
     - +0.493 (top), +0.356 (slice)
     - 0
     - +0.064 (top), +0.065 (slice)
     - cleared in detail
     - 0
     - 247,920 (top)
     - ``release.rst``: SIGNOFF PASS at both levels, every figure and digest
       of its release run
   * - slice at 7.692 ns, chains from core-clock registers, scan port
       buffers kept (commit ``525eae3``)
     - sign-off, whole, with ``--record``
     - +0.271
     - 0
     - +0.085
     - none
     - 0
     - 544,097
     - ``slice/signoff_3.rst``
   * - top G8 at 7.692 ns on the slice of ``525eae3``
     - sign-off (timing)
     - +0.604
     - 0
     - +0.075
     - 8,917
     - 0
     - 291,883
     - ``top/runs.rst``, ``top/grade_signoff.rst``
   * - release 2.0 runs c and d, ``make signoff`` from clean clones
       (``28f4f50``, ``af2c5e2``)
     - stage 4: the top's spare reach (211.0 and 202.0 um)
     - +0.580 (c)
     - 0
     - +0.071 (c)
     -
     - 0
     - 293,105 (c)
     - ``release.rst``, release 2.0, "Earlier attempts"
   * - release 2.0, ``make signoff`` from a clean clone of ``8fcdab6``
     - sign-off, whole, with ``--release``, both levels
     - +0.322 (top), +0.271 (slice)
     - 0
     - +0.060 (top), +0.085 (slice)
     - 12,773 (top, first pass)
     - 0
     - 296,455 (top, without spares)
     - ``release.rst``: SIGNOFF PASS at both levels, ``release: PASS``
