Top margins for release 1.1
===========================

Release 1.0 met every target with three thin margins at the top (hold cells
9.77%, stagger 1.233 ns between group means, shift port skew 0.578 ns), and
the register-to-register stagger failed (``margins_baseline.rst``). This
record follows the layouts that led to release 1.1. Every layout was built by
the top flow from the scan stage of release 1.0 on, with the slice as
released, and judged on the sign-off command's own extraction (a
``--only parasitics,slack,clocks,electrical`` run on the layout) and with
``make top-arrivals``, ``make margins-hold-cells`` and
``make margins-port-skew``.

Causes
------

Four causes were read from the reports.

* In shift, the 64 ``scan_in`` lockup flip-flops counted into the mean
  arrival 1.5 ns after the falling edge at the slow corner, because their
  inverted tree hung on the first group's stagger mux. With the early groups'
  latches and retiming flip-flops they held the mean 0.44 ns below the top's
  group, and the port registers stood off it by 0.578 ns.
* Slice 1's clock delay cell and its early latches and retiming flip-flops
  squeezed slice 1 against slice 0 on one side and the top on the other.
* The routing stages time every mode and corner in one session. There the
  delay line's clocks mix corners: after the ``scan_in`` lockup flip-flops
  moved behind the top group's mux, the routed repair padded each ``scan_in``
  by up to 4.3 ns (607 cells), where one corner at a time leaves over 6 ns of
  hold slack. Timed as sign-off times them, one mode and corner a session on
  its extraction with the budgets counted from the mean arrival, 618 of the
  855 "other" cells of release 1.0 and 241 of its 256 scan cells could each
  go alone with 0.07 ns to spare.
* The replica outputs need their padding. Sign-off's scenes read them at
  0.064 ns at the least on release 1.0, with a delay cell as each port's
  buffer.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - B
     - no clock delay on any slice; ``scan_in`` lockup tree from the top's
       mux; early slices' latches and retiming flip-flops behind a delay cell
     - hold cells 14.63%: slices 0 to 3 now launched early into the alignment
       flip-flops (922 cells) and the flow padded ``scan_in`` (607 cells)
   * - C
     - as B, with slice 1 on a small delay cell and slices 2 and 3 on their
       1.0 delays; the flow leaves the ``scan_in`` lockup flip-flops' hold to
       sign-off
     - stagger 1.325, 1.366, 1.500, 1.405 ns; shift port skew 0.398 ns; hold
       cells 10.15%
   * - C, recovered on 1.0's rule
     - hold cells out where every scene keeps 0.08 ns
     - hold cells 6.39%, but slew over the limit at the SRAM's data inputs
       and hold -0.003 ns there
   * - C, recovered, slew mended
     - design repair after the removal, 0.1 ns more on paths into the SRAM
     - hold +0.008 ns at ``A_DIN[9]``, a path that the routed repair had
       already left there
   * - C, recovered and padded
     - endpoints under 0.08 ns padded with a delay cell
     - hold +0.034 ns at ``load_addr[2]`` (shift, fast): a removal also
       sharpens the slew into the cells behind it
   * - C, two rounds (release 1.1)
     - 0.1 ns kept at removal; a second round pads on the new extraction
     - hold +0.087 ns; hold cells 6.86%; stagger and port skew as C

The same recovery on the release 1.0 layout, as a trial, took out 779 cells
(8,549.5 um2), left sign-off hold at +0.027 ns and broke the slew limit at
three SRAM inputs, which led to the design repair and the SRAM margin above.

Figures of the last development layout
--------------------------------------

Sign-off's partial run and the project's checks on the development build, on
the same scripts that release 1.1 was built from:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Development layout
   * - Stagger, register to register, fast (ns)
     - 1.033, 1.108, 1.620, 1.424
     - 1.325, 1.366, 1.501, 1.404
   * - Latch windows at slow, derated, inside 10 ns (ns)
     - 2.042, 1.364
     - 2.084, 1.668
   * - Shift port skew, slow (ns)
     - 0.578
     - 0.398
   * - Top hold cells (% of cell area)
     - 9.772
     - 6.857
   * - Top hold, fast (ns)
     - +0.075
     - +0.087
   * - Top setup, func, slow (ns)
     - +0.542
     - +0.656

The hold cells by class on that layout:

.. code-block:: text

   hold_cells: slice_to_align     127 cells    1148.5 um2   0.455%
   hold_cells: align_to_ports     587 cells    8143.0 um2   3.229%
   hold_cells: load_inputs        167 cells    2264.4 um2   0.898%
   hold_cells: scan                81 cells     912.6 um2   0.362%
   hold_cells: scan_enable         25 cells     390.1 um2   0.155%
   hold_cells: slice_clock          3 cells      45.4 um2   0.018%
   hold_cells: other              301 cells    4390.8 um2   1.741%
   hold_cells: total 1291 cells, 17294.9 of 252210.7 um2, 6.857%

The replica outputs now hold almost half of the hold-cell area. They are left
padded: the recovery's own sessions read them at about 0.09 ns, against 0.22 ns
in sign-off's output-hold items, and the difference was not traced.

Not tried
---------

The alignment flip-flops were not put on a branch of their own: any register
of the top's group that takes its edge earlier narrows the gap from slice 1,
which has 0.166 ns to spare. A seventh delay cell a step was not tried, since
the delay line is frozen RTL.
