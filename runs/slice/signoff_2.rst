Sign-off 2: routed slice with the queue macro listed
====================================================

The second whole run took the layout of run 5: the netlist synthesized again
after the ring node's RTL change, Metal3 at 0.3 in the global route, and the
raised hold uncertainty at both bank clock pins. The configuration now names
the queue macro that the top's bench builds. It took 47 minutes, 42 of them in
the DRC deck. Every check passed but two:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent, 1 set aside)
           fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for crs_slice: run once with --record, and commit it
   SIGNOFF FAIL crs_slice (not signed off): 27 passed; failed: mutants, record

.. list-table:: Slack by mode (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
     - Hold at a bank pin, fast
   * - ``func``
     - 0.484
     - 2.544
     - 0.140
     - 0.119
     - 0.090
     - 0.124
   * - ``shift``
     - 4.231
     - 6.011
     - 0.138
     - 0.117
     - 0.090
     - 0.124
   * - ``capture``
     - 0.564
     - 2.727
     - 0.138
     - 0.117
     - 0.090
     - 0.124

.. list-table:: Figures against run 1
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 2
   * - Worst hold, fast (ns)
     - 0.050 (bank BIST pin)
     - 0.090 (``bist_addr_q[2]``)
   * - Cell area (um2)
     - 524,670
     - 528,858
   * - Clock skew (ns)
     - 0.109
     - 0.140
   * - Port skew (ns)
     - 0.062
     - 0.081
   * - Lines covered (%)
     - 89.98
     - 90.02
   * - Power (mW) and static drop (%)
     - 11.3, 0.036
     - 11.3, 0.036
   * - DRC and router markers
     - 0 and 0
     - 0 and 0

What remains
------------

The surviving mutants lie in the RTL and are left to the bench: a stuck bit of
the channel's fraction adder, the status handshake's answer synchronizer and
request toggle, the arbiter's round-robin pointer, the bank's BIST data and
``bist_stable``, and registers whose reset was removed (``flight_channel``,
``sample_valid``). None of them is a layout matter.

The record check needs a run with ``--record``, which writes the project's run
record outside the slice's files.

The drop is computed with the slice fed over all 38 of each rail's TopMetal1
pin shapes, as a block is by default, so it leaves out the top's grid from its
TopMetal2 taps. Flat timing across the levels was not run.
