Constraints
===========

Core period
-----------

The core clock runs at 130 MHz in func and capture. Its period, 1 / 130 MHz =
7.6923 ns, is taken as 7.692 ns, the figure of the specification's limits.
The setup uncertainty is 3% of it, 0.23076 ns, which the constraints round up
to the limits' 0.231 ns, and the hold uncertainty is 0.05 ns. Each level's SDC
sets the period once (``core_period`` in ``constraints/crs_slice.sdc``,
``grade_period`` in ``constraints/crs_top.sdc``) and derives every one-period
bound from it. Shift
stays at 20 ns (0.6 ns uncertainty) and the ring clock at 40 ns (1.2 ns). Every
port budget keeps its value in ns, since the chip around the block is timed to
release 1.3's budgets.

The period comes from the bank read, the slice's tightest core path. The
bank's clock-to-output is 6.74 ns at the slow corner, and its data goes
straight into ``dout_q`` beside the pins. At 7.692 ns the 130 MHz trial
(``runs/grade_trial.rst``) kept +0.342 ns on that path at sign-off. At 135 MHz
(7.407 ns, 0.222 ns uncertainty) the same path would keep about +0.06 ns.

Slice constraints
-----------------

The slice (``crs_slice``) is constrained by one file, ``constraints/crs_slice.sdc``,
which reads the mode from ``SIGNOFF_MODE`` and branches on it. The sign-off
command reads it once for each of ``func``, ``shift`` and ``capture``. Synthesis
and layout read it without a mode and get the flow mode, described below.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period (ns)
     - ``ring_clk`` period (ns)
     - Setup uncertainty (ns)
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 7.692
     - 40.0
     - 0.231 (``clk``), 1.2 (``ring_clk``)
     - 0
     - 0
   * - ``shift``
     - 20.0
     - stopped
     - 0.6
     - 1
     - timed as data
   * - ``capture``
     - 7.692
     - stopped
     - 0.231
     - 1
     - 0
   * - flow (no mode)
     - 7.692
     - 40.0
     - 0.231 (``clk``), 1.2 (``ring_clk``)
     - free
     - free

Hold uncertainty is 0.05 ns on every clock, and cells and nets carry derates of
0.95 early and 1.05 late. In the test modes ``ring_clk`` is held at 0 and the ring
flip-flops take ``clk`` through their clock mux, so the ring logic is timed at the
core period in capture. ``scan_en`` is held by case analysis in functional and
capture modes. In shift mode it is left free and timed at the shift period,
because the scan enable must be timed at shift speed.

The flow mode lets one synthesis and one layout serve all three modes. It has the
functional clocks, but leaves ``test_mode`` and ``scan_en`` free, so that the
ring flip-flops are also timed on ``clk`` through their clock mux, as in
capture, and the scan enable tree is timed at the core period, which is stricter
than shift. The ring ports carry both their ``ring_clk`` and their ``clk``
budgets in this mode.

Between ``clk`` and ``ring_clk`` every crossing is bounded by
``set_max_delay -ignore_clock_latency`` at one core period, and hold is not
checked between the two clocks. The slice's ``rst_n`` pin is the one exception,
bounded at two core periods in ``func`` and in the flow mode. It reaches
``ring_clk`` only at the status crossing's two-stage release synchronizer, as
one bit that no other bit has to match, and its 4.5 ns budget counts from the
core clock's arrival at the slice's registers (2.65 ns at the slow corner),
which the bound does not ignore. Held to one period, the pin's own buffer had
about 0.1 ns left, and the flow's repairs removed it.

In the flow mode the ring registers take both clocks through their clock mux,
so the timer also pairs a ring port's budget with the other clock. An input
timed 20 ns after ``ring_clk`` then meets the one-period bound at a ring
register on ``clk``, which failed the first clock tree run by 13.8 ns. No mode
has such a pairing, because the ring ports carry
``ring_clk`` only in ``func`` and ``clk`` only in the test modes. The flow mode
therefore cuts the four pairings of a ring port's clock with the other clock,
one ``set_false_path -through`` per direction and clock. The sign-off modes
never read these lines. Apart from them, the bounds above and the case
analysis, the file has no exceptions.

Views for the top
~~~~~~~~~~~~~~~~~

The slice's Liberty views are written from the flow mode, with ``test_mode``
free, so that the ring ports have arcs on both clocks. The file is copied
without its ``set_driving_cell`` line, since a timing model would count the
driver into every arc and the top gives the real drivers. Each corner's view
is written in a session with that corner alone.

Port budgets
~~~~~~~~~~~~

The slice's ports are registered on both sides, so each port path joins a
register in the top and a register in the slice within one period. Port delays
count from the mean clock arrival at the slice's registers (``at_mean_arrival``),
so the slice's own clock latency is not part of either share. The figures below
are for the slow corner with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Item
     - Time (ns)
   * - Period less setup uncertainty
     - 7.461
   * - Top register clock-to-output (``sg13g2_dfrbpq_1``, 50 fF)
     - 0.50
   * - 1.8 mm of Metal3/Metal4 with ``sg13g2_buf_4`` every 300 um
     - 1.60
   * - Register setup (``sg13g2_sdfrbpq_1``)
     - 0.33
   * - Skew between the top's port registers and the slice's mean arrival
     - 0.30

An input from the top's north strip therefore needs about 2.4 ns outside the
slice (clock-to-output, wire and skew). Inside, the port buffer, up to 1 mm of
wire to the input register and its setup need about 1.4 ns. The 4.5 ns input
delay was set at 117.5 MHz, where it split the 4.4 ns left of 8.256 ns about
evenly. Release 2.0 keeps it, because the top's side of every port is as in
release 1.3, so the slice's side takes the whole of the faster clock's cost and
keeps 2.96 ns of the 7.461 ns. Outputs to the north strip are the mirror case: the top
needs 2.2 ns for wire, setup and skew, the slice 1.6 ns for clock-to-output, wire
and port buffer, and 4.5 ns splits the slack evenly again.

The replica and status outputs go to the output alignment registers in the top's
south strip, directly below the slice. That wire is under 0.3 mm, so the top
needs about 0.9 ns, and 3.0 ns gives the slice more room for its channel output
registers.

The ring runs at 25 MHz in functional mode and takes half its period on each
side of a port, as at the server's ring ports. In the test modes it runs on
``clk`` and takes the north budgets.

Scan ports carry the budgets below in shift mode. In the other modes they take
the north budgets, so that every chain end stays timed without an exception,
although the chains carry no captured data there. Each slice chain segment is joined to
the top by a negative-level lockup latch beside the slice's scan pins, clocked
by the earlier of the two stagger groups, and the groups stand up to two steps
(7.3 ns at the slow corner) apart. A latch opens at the half period (10 ns) of
its clock, so a bit reaches ``scan_in`` no later than about 12 ns after this
slice's edge, and no earlier than 2.7 ns when the latch's clock runs two steps
ahead. On the output side a latch two steps ahead closes 12.7 ns after this
slice's edge.

The minimum input delay of 0.1 ns is the fastest top clock-to-output at the
fast corner. Minimum output delays are 0, since the top repairs hold at its own
registers on its side of the wire.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``rst_n``, dispatch, epoch, code load, BIST, ``flush``, ``clear``
     - ``clk``
     - 4.5 / 0.1
     - 4.5 / 0.0
   * - ``replica_data``, ``replica_valid``, ``busy``
     - ``clk``
     - 
     - 3.0 / 0.0
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``slice_index``
     - ``ring_clk`` (func), ``clk`` (shift, capture)
     - 20.0 / 0.1 (func), 4.5 / 0.1
     - 20.0 / 0.0 (func), 4.5 / 0.0
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``clk`` (shift)
     - 12.0 / 2.0
     - 9.0 / 0.0
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``clk`` (other modes)
     - 4.5 / 0.1
     - 4.5 / 0.0

``slice_index`` is tied by the top and sets the ring node number. It carries
the ring's budget in every mode, which costs nothing and needs no exception.
Every input, the clocks included, is driven by ``sg13g2_buf_4``, and every
output loads 20 fF, one repeater and a short wire.

Top constraints
---------------

Shift mode
~~~~~~~~~~

In shift mode the code-load inputs (``load_valid``, ``load_addr``,
``load_data``) and the epoch inputs (``epoch_strobe``, ``epoch_tag``) are not
timed into the functional D pins of the registers that they reach. Those D
pins are never sampled in shift. Every register that the inputs reach is a
scan flip-flop (``sg13g2_sdfrbpq``), which takes ``SCD`` while ``SCE`` is high,
and the tester holds ``scan_en`` high at every shift edge. The D pins are
sampled only at the broadside capture pulses, which run with ``scan_en`` held
low, and capture mode times these paths at 7.692 ns with the same port
budgets. Without the exclusion, shift would size the inputs' hold padding
against the top group's shift latency (about 11 ns at the slow corner, two
stagger steps), and functional mode would then pay that padding in setup.

The top's shift simulation checks this on the final netlists (Verification,
Scan shift and the port registers). It finds the registers by the inputs'
fan-in and asserts that each of them finds ``SCE`` high at every rising edge
while shifting. On release 1.3's netlists the 56 input bits reach 57
registers, the 56 port registers ``u_load_path.port_*`` and
``u_epoch_pipe.input_*`` and also ``u_load_path.ready_q``, which
``load_valid`` reaches through ``take``. The exclusion must therefore cover
every register that these inputs reach, ``ready_q`` included. It is the shift
mode's ``set_multicycle_path -hold 1`` from ``$load_inputs`` and
``$epoch_inputs`` to those D pins, in ``constraints/crs_top.sdc`` ("Code-load
and epoch port registers in shift"). It moves their hold check one shift edge
back rather than removing it: the ports keep a hold check in shift, set up
from the previous shift edge, and the setup check stays at one shift period.
The padding on the inputs is then sized by func and capture, at the core
period. The exception's reason is the one above, and its assertion is the
scan simulation's port register check.
