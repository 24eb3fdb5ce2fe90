Hold cells and port skew of release 1.0
=======================================

These figures describe the released top layout
(``build/flow_top/final/crs_top.odb``), timed on the sign-off's extracted
parasitics (``build/signoff/crs_top/parasitics``), one mode and corner a
session. You can reproduce them with ``make margins-hold-cells`` and
``make margins-port-skew`` once ``tools/margins.mk`` is included. The reports
are written to ``build/analysis/margins/``.

Hold cells by what they serve
-----------------------------

Hold cells are counted as ``make hold-area`` counts them: every instance named
``hold*`` and every ``sg13g2_dly*`` cell, less the stagger delay line. Each cell
is followed forward to the registers, macro pins and output ports that it
reaches, and back to the registers and ports that start its paths. The total
matches the hold-area count on the same database (2,029 cells). The share is
of the top's cell area of 260,018 um2 (13,391 cells, fill and antenna cells
left out).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share (%)
   * - Slice outputs into the output-alignment flip-flops
     - 5
     - 50.8
     - 0.020
   * - Alignment flip-flops to the replica ports
     - 685
     - 8,745.4
     - 3.363
   * - Load and epoch inputs
     - 200
     - 2,561.9
     - 0.985
   * - Scan crossings
     - 256
     - 3,295.0
     - 1.267
   * - Scan enable
     - 24
     - 368.3
     - 0.142
   * - Slice clock-net delay cells
     - 4
     - 61.7
     - 0.024
   * - Other (below)
     - 855
     - 10,325.8
     - 3.971
   * - Total
     - 2,029
     - 25,408.9
     - 9.772

The other class is mostly two groups that the earlier records did not name.
The top's registers that drive slice inputs (``far_data``, ``far_entry``,
``far_addr`` and the BIST and epoch pins) carry 635 cells (7,285 um2), and the
queue's registers into its SRAM pins carry 178 cells (2,589 um2). Scan shift
between the top's own flip-flops (``SCD`` pins) takes 32 cells (321 um2), and
10 cells sit on register-to-register paths inside the top.

Port register skew
------------------

The mean is taken over the 2,550 registers of the top on ``clk`` (slices and the
queue SRAM left out). Each register counts at its active edge, midway between
early and late, from the edge of ``clk`` that causes it. A port register is a
register on a path from an input port or to an output port. In every session
601 of them are held to the mean, which is the sign-off's count. The rest are
the registers that the sign-off settings list as clocked apart (``scan_lockup_in_*``,
``scan_retime_out_*`` and the late scan-enable latch). In every session the
worst register is ``u_load_path.port_addr[12]$_DFFE_PN0P_/CLK``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst (ns)
     - Arrival (ns)
     - Mean (ns)
     - Sign-off worst / mean (ns)
   * - func
     - slow
     - 0.198
     - 4.164
     - 3.966
     - 0.1985 / 3.966
   * - func
     - typ
     - 0.116
     - 2.650
     - 2.533
     - 0.1167 / 2.533
   * - func
     - fast
     - 0.065
     - 1.770
     - 1.705
     - 0.0647 / 1.704
   * - shift
     - slow
     - 0.578
     - 11.068
     - 10.490
     - 0.578 / 10.49
   * - shift
     - typ
     - 0.356
     - 6.995
     - 6.640
     - 0.356 / 6.638
   * - shift
     - fast
     - 0.229
     - 4.745
     - 4.516
     - 0.229 / 4.516
   * - capture
     - slow
     - 0.199
     - 4.164
     - 3.965
     - 0.1998 / 3.965
   * - capture
     - typ
     - 0.116
     - 2.650
     - 2.534
     - 0.1162 / 2.533
   * - capture
     - fast
     - 0.063
     - 1.770
     - 1.707
     - 0.0629 / 1.706

Every mean is within 0.002 ns of the sign-off's, so no session needed a
second look.

Registers in the shift mean
---------------------------

In shift the mean sits well below the top group. The scan_in lockup
flip-flops count from the falling edge of ``clk`` through their inverted tree,
and the retiming flip-flops and the lockup latches of the first two groups
shift one or two stagger steps early. Together they pull the mean 0.44 ns below
the top group at the slow corner, so the worst port register is only 0.13 ns
above its own group.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock root
     - Count
     - Mean, slow (ns)
     - Mean, fast (ns)
   * - Top group registers
     - ``u_stagger.u_top_mux``
     - 2,129
     - 10.934
     - 4.706
   * - Ring flip-flops
     - ``u_ring_clock_mux``
     - 164
     - 10.850
     - 4.708
   * - Lockup latches
     - ``u_stagger.u_top_mux``
     - 64
     - 11.336
     - 4.766
   * - Late scan-enable latch
     - ``u_stagger.u_top_mux``
     - 1
     - 11.006
     - 4.688
   * - Lockup latches
     - ``u_stagger.u_slice1_mux``
     - 32
     - 7.689
     - 3.240
   * - Retiming flip-flops ``scan_retime_out_*``
     - ``u_stagger.u_slice1_mux``
     - 64
     - 7.526
     - 3.215
   * - Lockup latches
     - ``u_stagger.u_slice0_mux``
     - 32
     - 4.037
     - 1.827
   * - scan_in lockup flip-flops ``scan_lockup_in_*``
     - ``scan_in_clock`` (inverted)
     - 64
     - 1.539
     - 0.736
   * - All registers on ``clk``
     -
     - 2,550
     - 10.490
     - 4.516

Over the 2,357 registers clocked from the rising edge alone, the shift mean
is 10.836 ns at the slow corner and 4.666 ns at the fast one.

Not checked
-----------

The forward trace passes every combinational cell, so a cell ahead of a wide
cone is classed by its start points first. The port registers are found in each
session on the full constraints, whereas the sign-off finds them in its slow
session after replaying the path exceptions. The counts agree here (601) but
were not compared register by register.
