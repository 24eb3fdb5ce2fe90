Code-load and epoch inputs in shift
===================================

The code-load and epoch inputs meet their port registers on the north edge
with no logic between. Their budgets are locked in every mode, shift
included (``load_*`` [0, 4.6] ns, ``epoch_*`` [0, 3.8] ns), counted from the
mean arrival of ``clk`` at the top's registers. In shift the top's group sits
two stagger steps behind the pin, with 5% derate each way and no
reconvergence credit, so the hold repair padded every input for shift, and
func and capture paid the padding in setup. Run 1, the first routed top at
7.692 ns, read at sign-off (``build/scratch/repo/build/signoff_run1``):

.. code-block:: text

   0.085  load_data[25] -> u_load_path.port_data[25]/D     capture, slow, setup
          input41 (buf_1), mux2, hold7742, hold7743 (dlygate4sd3), hold7744 (dlygate4sd2): 1.60 ns of padding
   0.292  epoch_strobe  -> u_epoch_pipe.input_tag[5]/D      capture, slow, setup
   0.070  load_data[4]  -> u_load_path.port_data[4]/D       shift, fast, hold

Fix
---

In shift, scan enable is high at every shift edge, so the port registers
take SCD and their functional D pins are never sampled. The capture pulses
sample them, and capture times them. The shift constraints therefore move
the hold check from these inputs to these D pins one shift edge back
(``set_multicycle_path -hold 1``), in shift alone. The load handshake's ready
register is part of the group: ``load_valid`` reaches its D pin through
``take``, and run 2 left 1.28 ns of shift padding there, which put
``read_slot`` to ``ready_q`` at -0.002 ns.

The form had to keep a hold check at the ports. Sign-off's early run on the
scan layout of run 1 refused a false path:

.. code-block:: text

   set_false_path -hold -from [concat $load_inputs $epoch_inputs] -to $port_register_data
   FAIL  constrained  25 of 26 items passed
           fail port_hold: 55 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): epoch_strobe, epoch_tag[0], ...

``set_false_path -hold -to`` the same pins failed alike. The multicycle form
passed sdc, constrained and exceptions, and exceptions lists it among the
paths that need the project's proof (``constraints/crs_top.sdc:122``). The
other half of that proof is the gate-level assertion in the scan simulation
that these 57 registers see scan enable high at every shift edge.

The same early run also failed ``sdc``: the SDC gave ``clk`` 3% of 7.692 ns,
0.23076 ns of setup uncertainty, where the limit asks for at least 0.231 ns.
The constraints now write 0.231 ns.

Padding by mode and corner
--------------------------

``make top-input-padding`` times each input's shortest path on sign-off's
extraction, one mode and corner a session, and sums the hold and delay cells
on it (the port buffer among them once repair has made it a delay cell).
Before is run 1 (original constraints), after is run 8 (the kept layout,
``build/runs/run8/padding``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Padding, mean / most, run 1 (ns)
     - Padding, mean / most, run 8 (ns)
     - Cells an input, run 1
     - Cells an input, run 8
   * - slow
     - 1.273 / 1.633
     - 0.623 / 0.816
     - 2 to 5
     - 1 to 2
   * - typical
     - 0.800 / 1.029
     - 0.391 / 0.514
     -
     -
   * - fast
     - 0.546 / 0.704
     - 0.266 / 0.351
     -
     -

Worst hold slack at the inputs, from the same tables:

.. list-table::
   :header-rows: 1

   * - Mode
     - Run 1 slow / typ / fast (ns)
     - Run 8 slow / typ / fast (ns)
   * - func
     - 1.083 / 0.658 / 0.450
     - 0.252 / 0.129 / 0.077
   * - shift
     - 0.239 / 0.109 / 0.070
     - 19.461 / 19.624 / 19.727 (one shift edge back)
   * - capture
     - 1.092 / 0.662 / 0.453
     - 0.261 / 0.134 / 0.080

Func and capture now set the padding, and the fast corner binds it. Setup at
the slow corner, from sign-off's timing of each run:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 1 (ns)
     - Run 8 (ns)
   * - code-load inputs
     - +0.085
     - +1.070
   * - epoch inputs
     - +0.292
     - +1.091

Sign-off's own hold at the inputs on run 8 is +0.094 ns (``load_data[21]``,
func, fast); the tables read 17 ps less, since they take the later of two
registers that tie for the reference.

Release 2.0's top
-----------------

``make top-input-padding`` on release 2.0's top, in the release run's build
(commit ``8fcdab6``) after the run, on the top's whole run's extraction:

.. code-block:: text

   input padding: func    slow worst hold   0.275 ns at load_data[5]   padding mean 0.577 ns, most 0.693 ns, 56 inputs
   input padding: func    typ  worst hold   0.141 ns at load_data[5]   padding mean 0.363 ns, most 0.432 ns, 56 inputs
   input padding: func    fast worst hold   0.091 ns at load_data[5]   padding mean 0.248 ns, most 0.291 ns, 56 inputs
   input padding: shift   slow worst hold  19.405 ns at load_data[5]   padding mean 0.577 ns, most 0.693 ns, 56 inputs
   input padding: shift   fast worst hold  19.720 ns at load_data[5]   padding mean 0.248 ns, most 0.291 ns, 56 inputs
   input padding: capture slow worst hold   0.275 ns at load_data[5]   padding mean 0.577 ns, most 0.693 ns, 56 inputs
   input padding: capture fast worst hold   0.091 ns at load_data[5]   padding mean 0.248 ns, most 0.291 ns, 56 inputs

Against run 1 the mean padding at the slow corner fell from 1.273 ns to
0.577 ns and the most from 1.633 ns to 0.693 ns; func and capture set it,
and shift keeps its hold check one shift edge back. ``make top-class-slack``
on the same top reads the epoch inputs at +1.414 ns of setup at the slow
corner in func (``epoch_strobe`` to ``u_epoch_pipe.input_tag[0]``), and the
load path's worst, +0.323 ns, lies inside it (``read_slot`` to
``near_addr``), not at its inputs.
