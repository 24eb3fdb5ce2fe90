Flow-mode scan enable and the rounded uncertainty
=================================================

The constraints set the core clock's setup uncertainty to 3% of the period,
which is 0.23076 ns at 7.692 ns. The locked limits state 0.231 ns, so sign-off's
``sdc`` check failed in ``func`` and ``capture`` on run 7. The constraint now
rounds the 3% up to the whole picosecond (0.231 ns). The period stays the only
setting.

Run 8: the rounded uncertainty alone
------------------------------------

Synthesis reads the same constraints, so run 8 started from a new netlist
(31,098 cells against 30,849) and built a different layout. Its global route
stage stopped on the gate that keeps overflow out of the detailed route:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Error: grt.tcl, 48 grt: 1 gcell edges over capacity, listed in build/flow_slice/grt/congestion.rpt

The edge lay at (1296.0, 338.4) to (1303.2, 345.6) um, in the crossbar patch
under the third bank that the run record *Global route: horizontal overflow
beside the crossbar* describes. The tree stage had already ended at 558,028 um2
of cells, 20,000 um2 over run 7, with setup at -0.470 ns in the flow mode.

Cause
-----

The flow mode's worst paths were not in any sign-off mode. They ran from
``scan_en`` into the enable pins (``SCE``) of 177 ring registers, on
``ring_clk``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring.u_status.status_q[27]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by ring_clk)
                               7.692    7.692   max_delay
                              -0.366    7.326   library setup time
                                       -7.640   data arrival time
                                       -0.314   slack (VIOLATED)

With ``test_mode`` free the ring registers see both clocks, so the flow timed
``scan_en``'s 4.5 ns core budget against the one-period bound into
``ring_clk``. No mode has that pairing. ``func`` holds ``scan_en`` low, and
``shift`` and ``capture`` stop ``ring_clk``, so the ring registers take
``clk``. At 8.511 ns the path met the bound, at 7.692 ns it cannot. The tree
stage's setup repair spent itself on these endpoints (955 buffers inserted, 553
removed, 2,670 cells resized in run 8), and which other cells it grew depended
on the netlist, so the area and the crossbar's demand moved from run to run.

Fix
---

The flow mode now cuts ``scan_en`` from ``clk`` to ``ring_clk``, next to the
ring ports' cuts and with its reason beside it. The sign-off modes do not read
that line. Run 9 built the whole flow with both constraint changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
     - Run 9
   * - Synthesized cells
     - 30,849
     - 31,098
     - 30,530
   * - Flow setup WNS after the tree, slow (ns)
     - -0.472
     - -0.470
     - +0.058
   * - Cell area after the tree (um2)
     - 537,883
     - 558,028
     - 542,047
   * - Global route overflow (edges)
     - 0
     - 1
     - 0
   * - Flow setup WNS, routed, slow (ns)
     - -0.314
     - not routed
     - +0.173
   * - Flow hold WNS, routed, fast (ns)
     - +0.078
     - not routed
     - +0.073
   * - Cell area, routed (um2)
     - 543,877
     - not routed
     - 543,950

Run 9 routed with no router marker and no antenna violation. The sign-off
timing of it (``build/signoff/slice_timing2``) passed every item, ``sdc``
included:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   figures: period_ns=7.692 setup_slack_ns=0.27057 hold_slack_ns=0.085261

Setup by class, slow corner
---------------------------

The classes are read from each endpoint and its startpoint in the sign-off
timing of run 9. ``capture`` differs from ``func`` by under 5 ps in every
class but the ring inputs.

.. list-table::
   :header-rows: 1

   * - Class
     - Grade trial (ns)
     - Run 9, ``func`` (ns)
     - Run 9, ``capture`` (ns)
   * - core reset recovery
     - +0.529
     - +0.271
     - +0.273
   * - SRAM read data (``A_DOUT`` to ``dout_q``)
     - +0.342
     - +0.292
     - +0.292
   * - core reset into the channels' clock gates
     - +0.410
     - +0.332
     - +0.334
   * - bank words into the channels (crossbar)
     - +0.444
     - +0.614
     - +0.614
   * - ring inputs
     - (40 ns)
     - (40 ns)
     - +0.649
   * - ``scan_in`` into the chains
     - -0.181
     - +1.842
     - +1.845

The SRAM read keeps +0.29 ns with ``dout_q`` clocked as the tree left it, so
the bank's clock pin is not moved. The reset recovery lost 0.26 ns against the
trial. Its worst path runs through 13 buffers of the reset's repair tree, 2.18 ns
after the 4.5 ns budget, and still keeps the +0.20 ns bar.
