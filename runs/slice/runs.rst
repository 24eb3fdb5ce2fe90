Slice runs
==========

Each row is one run of the slice's layout stages or of the sign-off command on
its result. Flow figures are those of the stage summaries (``summary.rpt``): setup
at the slow corner and hold at the fast corner, in the flow mode, on estimated
wires up to the global route and on extracted wires after it. Sign-off figures
are the worst over its three modes. Run 4 is on a netlist synthesized again
after a change to the ring node's RTL, with 3,701 flip-flops where run 2 had
3,708. Runs 7 on are release 2.0's, at 7.692 ns. Overflow counts the global route's gcell
edges over their adjusted capacity, and DRC the router's markers (flow rows) or
the kit's deck (sign-off rows).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Hold buffers (um2, share)
     - Record
   * - 1
     - clock tree
     - -13.760
     - -3654.9
     - 0.051
     - 
     - 
     - 526,847
     - 6,321 (1.20 %)
     - ``cts_ring_ports.rst``
   * - 2
     - final, GDS, views
     - 0.356
     - 0
     - 0.048
     - 16
     - 0
     - 524,523
     - 9,130 (1.74 %)
     - ``grt_overflow.rst``
   * - 3 (sign-off of 2)
     - sign-off
     - 0.524
     - 0
     - 0.050
     - 
     - 0
     - 524,670
     - 
     - ``signoff_1.rst``
   * - 4
     - final, GDS, views
     - 0.228
     - 0
     - 0.051
     - 0
     - 0
     - 530,941
     - 9,226 (1.74 %)
     - ``grt_overflow.rst``
   * - 5
     - final, GDS, views
     - 0.235
     - 0
     - 0.074
     - 0
     - 0
     - 528,700
     - 9,310 (1.76 %)
     - ``signoff_1.rst``
   * - 6 (sign-off of 5)
     - sign-off
     - 0.484
     - 0
     - 0.090
     - 
     - 0
     - 528,858
     - 
     - ``signoff_2.rst``
   * - 7
     - final, GDS, views
     - -0.314
     - -51.2
     - 0.078
     - 0
     - not kept
     - 543,877
     - 8,891 (1.63 %)
     - ``scan_heads.rst``
   * - 7 (sign-off timing)
     - sign-off, timing groups only
     - 0.320
     - 0
     - 0.100
     - 
     - 
     - 
     - 
     - ``scan_heads.rst``
   * - 8
     - clock tree, global route stopped
     - -0.470
     - -70.3
     - 0.058
     - 1
     - 
     - 558,028
     - 6,494 (1.16 %)
     - ``flow_scan_enable.rst``
   * - 9
     - final, GDS, views
     - 0.173
     - 0
     - 0.073
     - 0
     - 0
     - 543,950
     - 9,604 (1.77 %)
     - ``flow_scan_enable.rst``
   * - 9 (sign-off timing)
     - sign-off, timing groups only
     - 0.271
     - 0
     - 0.085
     - 
     - 
     - 
     - 
     - ``flow_scan_enable.rst``
   * - 10 (sign-off of 9)
     - sign-off
     - 0.271
     - 0
     - 0.085
     - 
     - 0
     - 544,097
     - 9,667 (1.82 %)
     - ``signoff_3.rst``
