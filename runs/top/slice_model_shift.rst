Top timed with the changed slice's models
=========================================

Release 1.2's slice models were characterised on the flow's nominal
extraction at every corner. Before the top's change, the rebuilt release 1.2
top was timed in sign-off with the changed slice's models, written on
sign-off's own extraction of each corner (``make handoff-slice-views``), and
with nothing else changed (``make eco-top-before``). The reference is a
sign-off timing run of the same top with release 1.2's models. Both runs are
``signoff run ... --only timing`` in the release 1.3 run (commit ``50c2caf``);
``scripts/slack_shift.py`` compares them endpoint by endpoint and writes
``build/eco/top_before_shift.txt``. 146,037 endpoints were compared, the
same in both runs.

The table gives, for each endpoint class, the worst slack over the three
modes with each model and the largest shift of one endpoint.

.. list-table:: Worst slack by endpoint class (ns)
   :header-rows: 1

   * - Check, corner
     - Class
     - Release 1.2 models
     - Changed models
     - Largest shift
   * - hold, fast
     - register to register
     - 0.078
     - 0.071
     - -0.016
   * - hold, fast
     - from slice pins
     - 0.089
     - 0.095
     - +0.024
   * - hold, fast
     - slice input pins
     - 0.233
     - 0.211
     - -0.044
   * - hold, fast
     - latches, memory pins, inputs, outputs
     - 0.064 to 0.120
     - unchanged
     - -0.020
   * - hold, slow
     - every class
     - 0.163 and more
     - 0.163 and more
     - +0.216
   * - setup, slow
     - slice input pins, shift
     - 0.029 (``u_slice0/scan_en``)
     - -0.043
     - -0.072
   * - setup, slow
     - slice input pins, capture (ring hops)
     - 0.794
     - 0.820
     - -1.057
   * - setup, slow
     - from slice pins
     - 2.052
     - 1.946
     - -0.213
   * - setup, slow
     - register to register, inputs, outputs, memory pins
     - 0.489 and more
     - unchanged
     - -0.122

No hold endpoint fell under +0.05 ns at any scene. The slices' outputs do not
get faster at the fast corner on sign-off's minimum-RC wires: their
clock-to-output arcs stay within 20 ps of release 1.2's, since sign-off's
extraction reads about 2.7 times the nominal via resistance, which offsets its
lower capacitance. The least hold stays at the queue's ``A_BIST_REN``
(+0.064 ns), as in release 1.2.

One setup endpoint fails: ``scan_en`` into slice 0 in shift at the slow
corner, at -0.043 ns. The changed model asks 0.07 ns more setup at the slice's
``scan_en`` pin, whose inner tree reaches every scan enable of the slice on
sign-off's maximum-RC wires. The path runs from the port through four hold
cells and the eleven delay cells of the stagger line, and the last delay cell
drives 118 fF over 530 um to slice 0's branch, so it takes 1.15 ns where the
others take 0.63 ns.

The top's change mends it with a spare buffer (``spare_g17_buf0``, 34 um from
the last delay cell), which drives slice 0's branch from the input of that
cell. On the changed layout the path keeps +0.430 ns at the slow corner
(+4.728 ns typical), slice 0's ``scan_en`` hold stays over 2 ns at the fast corner, and
the late slices' scan-enable latch, whose last delay cell now drives a
lighter load, keeps +0.117 ns of hold at the fast corner. The figures of the
changed top's whole run are in ``runs/release.rst``.
