Stagger arrivals on the routed top
==================================

The stagger check read the routed top at the fast corner in shift mode, with
extracted wires and the slice's fast view, and took each group's mean rising
clock arrival over its sinks. A slice's clock pin counts once for each of its
3,701 flip-flops, at its arrival plus the 1.133 ns that the view gives for
the clock inside the slice.

.. code-block:: text

   group     sinks   mean_ns    min_ns    max_ns  separation
   slice0       97     1.749     1.746     1.775
   slice1       33     3.028     3.027     3.217       1.280
   top        2360     4.677     4.592     4.741       1.649
   slice2        1     5.976     5.976     5.976       1.299
   slice3        1     7.640     7.640     7.640       1.664
   stagger arrivals: pass

.. list-table::
   :header-rows: 1

   * - Neighbours
     - Separation (ns)
     - Margin over 1.2 ns
   * - slice 0 to slice 1
     - 1.280
     - 0.080
   * - slice 1 to top
     - 1.649
     - 0.449
   * - top to slice 2
     - 1.299
     - 0.099
   * - slice 2 to slice 3
     - 1.664
     - 0.464

One delay step is 1.52 ns at this corner. The trees are balanced at the slow
corner, where the slices' inner latency is 2.6 ns, and at the fast corner the
top's tree lands about 0.2 ns later than the slice pins and their 1.1 ns, so
the gaps on either side of the top differ by that much.

With the bound raised to 2.0 ns, above one step, the same check fails, as it
must:

.. code-block:: text

   Error: stagger_arrivals.tcl, 152 stagger arrivals: FAIL, 4 neighbouring groups less than 2.0 ns apart
   stagger arrivals: self-test pass, 2.0 ns was refused

The extraction uses the kit's nominal rules. The sign-off command's minimum RC
is 12% lower in capacitance at the fast corner; it was not used here.

Final layout
------------

On the final layout, with the scan_in lockup flip-flops on an inverted tree
of their own and delay cells on the slices' clock nets, ``make top-arrivals``
reads (fast corner, shift mode; the 64 lockup flip-flops rise on the clock's
falling edge and are left out of slice 0's group):

.. code-block:: text

   group     sinks   mean_ns    min_ns    max_ns  separation
   slice0       33     2.001     1.709     2.003
   slice1       97     3.388     3.160     3.394       1.388
   top        2360     4.622     4.535     4.701       1.233
   slice2        1     6.376     6.376     6.376       1.755
   slice3        1     7.876     7.876     7.876       1.500
