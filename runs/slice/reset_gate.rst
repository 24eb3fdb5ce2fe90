Clock gates held open under reset
=================================

The wide-strap trial of the top failed the sign-off's gate-level runs from one
random start: a channel's replica data read 5a47 with its valid low at edge 25.
From that start the last stage of slice 0's reset pipeline began at 0, so the
slice's reset was low from time zero and never fell. The channel registers
reset asynchronously, but the simulator clears such a register only on the
reset's falling edge or on a clock edge, and each channel's clock gate was
closed while the channel was idle, so its output register kept its start value
past the reset. Silicon acts on the level, but a register behind a closed gate
can still miss a reset that is low from power-up with no edge in the
simulation that the sign-off runs.

Fix
---

Each channel's gate enable now takes the inverted reset, so the gate passes the
clock while the reset is asserted and every register behind it sees clock
edges under reset (``rtl/crs_channel.sv``). The interface page lists what each
reset does to every register class.

A new bench (``tests/reset/reset_level_tb.sv``, ``make reset-level-sim``)
holds the slice's resets low from time zero with no falling edge, checks the
enable of every clock gate cell at each rising clock edge under reset through
a checker bound into the kit's gate cell, and then checks the idle outputs
after the release. It runs on the RTL and on the routed slice netlist, and its
self-test removes the reset from the enable.

.. code-block:: text

   previous channel:  reset_level: 104 gate samples under reset, 104 closed; 200 idle samples, 0 wrong
                      reset_level: FAIL
   this channel:      reset_level: 104 gate samples under reset, 0 closed; 200 idle samples, 0 wrong
                      reset_level: PASS

Rebuild and sign-off
--------------------

The change moved the slice's synthesized area, and the floorplan, which sized
the die from it at 53%, gave a die of 1,933.44 x 801.36 um. The floorplan now
keeps the outline frozen at RTL freeze (4,001 sites by 209 rows, 1,933.92 x
805.14 um, 52.7% at the floorplan) and reports what the netlist alone would
ask for. The global route left one edge a track over its capacity over the
crossbar at 70% of Metal3, and routes clean at 75%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous slice (run of record)
     - This slice
   * - Whole sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup / hold slack (ns)
     - +0.484 / +0.090
     - +0.307 / +0.066
   * - Power, workload (mW)
     - 11.3
     - 11.6
   * - Gate-level runs
     - pass
     - pass, from three random starts and all ones

The whole run is ``signoff run signoff/crs_slice.toml --record``, recorded in
``runs/signoff.csv``. Its configuration then had no ``[[rebuilt]]`` entry, so
the committed slice views were not compared in it.
