Hold cells at the top, second round
===================================

The specification allows hold cells under 10% of the cell area, counting every
delay cell that repair adds. The earlier top read 12.75%. ``make hold-area``
measured each layout below, and a script grouped the hold cells by the first
endpoint that they drive (``u_output_align/D``, a replica port, and so on).

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold cells (share)
     - Largest groups
   * - Earlier top, reference over all modes
     - 12.75%
     - replica path
   * - Reference per mode, delay cells on the slices' clocks
     - 5.38%
     - (scan ports still timed from the mean)
   * - Scan ports from the pin, latches on their own tree
     - 8.99 to 12.6%
     - replica outputs 6,500 to 8,400 um2, ``scan_in`` 4,700 um2
   * - ``scan_in`` lockup flip-flops on the falling edge
     - 10.09%
     - replica outputs 7,800 um2, load inputs 1,900 um2
   * - Output alignment clock delayed by one cell (tried, taken out)
     - 11.99%
     - slice outputs into the alignment flip-flops 8,000 um2
   * - Routed hold margin 0.04 ns, ECO 0.02 ns
     - 9.40%, but functional setup -0.10 ns
     - queue SRAM enables, 7 ns of delay from ``scan_en``
   * - Queue on the latched scan enable
     - 10.40%
     - replica outputs 9,700 um2
   * - ECO takes out the replica outputs' unneeded cells
     - 9.81%
     -

Replica outputs
---------------

On every routed layout each replica output kept more than 0.15 ns of hold
slack at its worst scene (functional, fast corner), 493 of 512 more than
0.2 ns, yet carried one or two delay cells. The repair on extracted wires had
padded them for a reference register whose routed arrival moved again when the
routes were extracted once more. The ECO stage now reads each replica output's
path in every scene and takes out each delay cell whose removal leaves at least
0.06 ns in all of them (500 cells on the layout above); its hold repair, with
0.02 ns of margin, would put back any that fell short.

Delaying the alignment flip-flops' clock by one cell removed the replica
outputs' padding but moved it onto the slices' outputs into those flip-flops,
since a later capture edge asks more hold of them, and it was taken out.

Not done
--------

The load inputs' hold cells (about 1,900 um2) were left as the repair placed
them; the same removal was not written for inputs, whose paths fan out.
