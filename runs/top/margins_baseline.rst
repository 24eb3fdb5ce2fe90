Margins of release 1.0
======================

These figures describe the released top layout of release 1.0 (commit
``1755845``, ``build/flow_top/final/crs_top.odb``), timed on the sign-off's
extracted parasitics of that layout (``build/signoff/crs_top/parasitics``:
minimum RC at the fast corner, maximum RC at the slow one), one mode and
corner a session. They were measured before any change for release 1.1.
``make top-arrivals`` gives the stagger, the latch windows and the borrowing,
``make margins-hold-cells`` the hold cells and ``make margins-port-skew`` the
port skew. The reports are written to ``build/flow_top/arrivals/`` and
``build/analysis/margins/``.

Stagger, register to register
-----------------------------

Each group is counted from its earliest to its latest rising clock arrival at
any flip-flop or latch. A slice counts at its pin's arrival plus its inner
minimum or maximum latency, read at the pin's real slew from a view of the
slice written on the sign-off's minimum-RC wires with no derate (1.218 to
1.306 ns behind the pin at a 0.098 ns slew, fast corner). The check holds
every neighbouring pair to 1.2 ns at the fast corner in shift mode, and it
fails on this layout:

.. code-block:: text

   shift mode, fast corner, fast_1p32V_m40C.spef, slice latency from crs_slice_fast.lib
   group     sinks   mean_ns  early_ns   late_ns  earliest and latest register
   slice0       33     2.118     1.797     2.165  scan_lockup_entry_12/GATE_N, u_slice0/clk
   slice1       97     3.470     3.197     3.521  scan_retime_out_5/CLK, u_slice1/clk
   top        2360     4.707     4.628     4.768  u_late_scan_en_latch.u_cell/GATE_N, u_dispatcher.far_entry[184]$_DFFE_PN0P_/CLK
   slice2        1     6.432     6.388     6.476  u_slice2/clk, u_slice2/clk
   slice3        1     7.944     7.900     7.988  u_slice3/clk, u_slice3/clk

   pair              mean_gap       gap derated_gap
   slice0-slice1        1.352     1.033       0.774  under 1.2
   slice1-top           1.237     1.108       0.859  under 1.2
   top-slice2           1.725     1.620       1.370
   slice2-slice3        1.512     1.424       1.162

   scan_in lockup flip-flops: 64 on the falling edge, 10.731 to 10.740 ns
   Error: stagger_arrivals.tcl, 310 stagger arrivals: FAIL, 2 figures under their bounds

Release 1.0 met the stagger between group means (1.233 ns at the least, on the
nominal extraction) but not register to register. Two causes show in the
table. Slice 1's retiming flip-flops and lockup latches take their edge
0.32 ns before slice 1's registers, and the delay cell on slice 1's clock net
(added for the replica path's hold) moves slice 1 0.3 ns towards the top,
whose earliest register is the late scan-enable latch. The derated gap takes
5% more of the later group's unshared path and 5% less of the earlier one's,
counted from the delay-line tap that both share.

Latch windows and borrowing at the slow corner
----------------------------------------------

The lockup latches of slices 2 and 3 run on the top's clock and bridge up to
two stagger steps. The widest distance from any register of the top's group to
any of slice 0's, and from the top's group to slice 3's, with the 5% derate on
the unshared paths, must stay 1 ns inside the 10 ns half period of the shift
clock. On this layout it does:

.. code-block:: text

   latch windows against the 10.000 ns half period
     slice0 to top        7.221 ns, derated 7.958 ns, 2.042 ns inside
     top    to slice3     7.886 ns, derated 8.636 ns, 1.364 ns inside

   u_late_scan_en_latch.u_cell              borrows   0.667 of   9.542 ns, slack   0.000
   least time left to lend 8.875 ns

Of the 129 latches, only the late scan-enable latch borrows (0.667 ns of the
9.542 ns that it can lend); the 128 lockup latches borrow nothing. The
sign-off's shift setup of 0.000 ns at the slow corner is that latch's borrowed
time, not a missing margin.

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
