Hold correlation with sign-off
==============================

The top's hold recovery decides which hold cells can come out from tables of hold slack that it times
one mode and corner a session, on sign-off's extraction (``flow/top/hold_slack_table.tcl``). This record
compares those tables with sign-off on the release 1.1 layout (``flow_top/final/crs_top.def``, SHA-256
``bcc5235b``) and the release 1.1 sign-off run of 2026-12-20 (signoff 1.6d, its ``parasitics/*.spef``
and ``timing/MODE/CORNER/sta.tsv``). Every figure below was made on 2026-12-21.

Replica outputs
---------------

The tables read the replica outputs' hold at about 0.09 ns, where sign-off's output-hold items read
0.22 ns. The path below is ``u_output_align.data_q[238]`` to ``replica_data[238]``, func mode, fast
corner.

=============================== ================= ================= ==========
Term                            Flow, before      Sign-off          Difference
=============================== ================= ================= ==========
Launch clock at CLK (early)     1.6814            1.6887            -0.0073
Clock to Q and output buffer    0.3006            0.3005            +0.0001
Data arrival                    1.9820            1.9892            -0.0072
Reference register              data_q[277]       data_q[292]
Reference arrival               1.9097 (late)     1.7165 (early)    +0.1932
Uncertainty (hold)              0.050             0.050             0
Reconvergence credit            -0.0685           0                 -0.0685
Output delay (-min)             0                 0                 0
Required                        1.8912            1.7665            +0.1247
Slack                           0.0909            0.2228            -0.1319
=============================== ================= ================= ==========

Both read the same SPEF (min C, ``*C_UNIT 0.88``), the same derates (0.95 early, 1.05 late), the
``sg13g2_buf_2`` driver and the 20 fF load. The difference lies in the reference:

* The tables read the SDC before the SPEF, so the register nearest the mean arrival was named on
  unextracted wires. Sign-off reads the SPEF first. The version of ``/opt/signoff/sdc.tcl`` that the
  router's timer runs also leaves latches out of the mean. On extracted wires it named
  ``u_queue.head_data_q[49]``, 28 ps off sign-off's mean of 1.8069 ns.
* Sign-off's timer times output hold against the reference's early arrival, with no credit for the
  shared clock path. The router's timer takes the late arrival less that credit, about 0.12 ns more
  at the fast corner.

The mux at the root of the tree (``u_stagger.u_top_mux``) is calculated 7 ps faster by the router's
timer, on both the launch and the reference, so it cancels.

Note that sign-off's figure counts output hold from the reference's early arrival, about half the
derate spread (0.09 ns at fast, 0.2 ns at slow) before the mean arrival that ``signoff help timing``
names. This is sign-off's definition and the flow now follows it, but the outputs keep that much less
margin than the help text implies.

Late scan-enable latch
----------------------

The routing stages read the data-pin hold of ``u_late_scan_en_latch.u_cell`` about 0.14 ns above
sign-off. The path is ``scan_en`` to its D pin, shift mode, fast corner, with GATE_N clocked through
two steps of the delay line and the stagger mux.

=========================== ============================= ================= ================= ===========
Term                        Routing stages (final.tcl)    Tables, before    Sign-off          Final - s/o
=========================== ============================= ================= ================= ===========
Extraction                  own, nominal C, LEF vias      sign-off's SPEF   sign-off's SPEF
Input delay (-min), at edge 0                             0                 0                 0
Data arrival at D           5.149                         5.0972            5.0972            +0.052
Clock at GATE_N (early)     4.888                         4.9836            4.9760            -0.088
Uncertainty                 0.250 (0.05 + 0.2 flow)       0.050             0.050             +0.200
Reconvergence credit        0                             0                 0                 0
Library hold time           -0.041                        -0.041            -0.041            0
Slack                       0.052                         0.1046            0.1122            -0.060
Slack less flow margin      0.252                         0.1046            0.1122            +0.140
=========================== ============================= ================= ================= ===========

The 0.14 ns is not in the latch's check. It comes from the extraction of the routing stages, which
uses the tech LEF's via resistance and nominal capacitance at every corner. Sign-off sets 20 ohm on
Via1 to Via4 and 22 on Cont, and scales capacitance by 0.88 at the fast corner. The clock tree's
wires below the stagger mux then read 0.09 ns faster in the flow, while ``load_slew5367`` on the data
side reads 0.03 ns slower at its larger load. The tables, on sign-off's SPEF, are within 8 ps at fast
(11 ps typical, 16 ps slow), the flow reading less slack, so the tables need no change for this latch.

Inputs
------

The first class tables read up to 0.79 ns more input hold than sign-off. Most of it was not in the
tables. The class script took the first line of each report, which lists the clk path group ahead of
ring_clk, so the inputs row of func mode showed a clk input (1.1757 ns) beside sign-off's ring input.
The tables themselves read ``ring_in_valid`` to ``u_top_ring.u_node.idle_before`` (func mode, slow
corner) within 1.4 ps of sign-off, and both name ``u_top_ring.u_node.read_word[0]`` as the ring_clk
reference at that corner.

================================= ================= ================= ==========
Term                              Tables            Sign-off          Difference
================================= ================= ================= ==========
Reference register                read_word[0]      read_word[0]
Reference arrival (early)         2.7001            2.6995            +0.0006
Input delay (-min)                0                 0                 0
Driver (``sg13g2_buf_2``) to port 0.0438            0.0456            -0.0018
Port to D                         0.3845            0.3828            +0.0017
Data arrival                      3.1283            3.1278            +0.0005
Clock at CLK (late)               2.9823            2.9833            -0.0010
Uncertainty (hold)                0.050             0.050             0
Reconvergence credit              0                 0                 0
Library hold time                 -0.2930           -0.2931           +0.0001
Slack                             0.3890            0.3876            +0.0014
================================= ================= ================= ==========

The clk inputs did differ in the tables. The path below is ``load_addr[11]`` to
``u_load_path.port_addr[11]``, shift mode, typical corner.

================================= ================= ================= ================= ==========
Term                              Tables, before    Tables, after     Sign-off          After - s/o
================================= ================= ================= ================= ==========
Reference register                valid_q[28]       scan-enable latch scan-enable latch
Reference arrival (early)         6.6362            6.5786            6.5888            -0.0102
Port to D                         0.9492            0.9493            0.9491            +0.0002
Data arrival                      7.5854            7.5279            7.5379            -0.0100
Stagger mux, early / late         0.1999 / 0.2426   0.1999 / 0.2426   0.2096 / 0.2316
Clock at CLK (late)               7.4654            7.4654            7.4541            +0.0113
Uncertainty, credit, hold time    0.050, 0, -0.1463 0.050, 0, -0.1463 0.050, 0, -0.1463 0
Slack                             0.2163            0.1587            0.1801            -0.0214
================================= ================= ================= ================= ==========

The reference register is ``u_output_align.valid_q[28]`` in the tables before, and
``u_late_scan_en_latch.u_cell`` (pin GATE_N) at sign-off. Sign-off's mean takes latches and
falling-edge registers. The router's timer names its register without them, 47 ps later in the tree.
Both timers count an input's ``-min`` budget from the reference's early arrival and its ``-max`` budget
from the late arrival, with no reconvergence credit.

What remains is the stagger mux at the root of the clk tree (``u_stagger.u_top_mux.u_mux``). The
router's timer reads it 10 ps faster early and 11 ps slower late than sign-off. An input path counts
from one register's early arrival and is captured on another's late arrival, so no credit takes the
mux out, and the tables read up to 30 ps less slack than sign-off (shift and capture, slow corner).
The same spread gives the setup rows below. It is on the safe side and was left as it is. No
difference was found to be sign-off's error.

Setup by class
--------------

The class script selected paths with ``-from`` and ``-to`` lists. These ended a path behind a
borrowing latch in another class than sign-off does, and read only the first path group. It now
takes every endpoint's worst path in each group, as sign-off lists them, and classes it by the
endpoint and the startpoint of that path. A path behind a borrowing latch then starts at the latch on
both sides, and the borrowing latch itself reads 0.

Outputs agree within 1 ps in func and capture. Every other setup row reads 15 to 40 ps less slack in
the tables. The worst register path at the slow corner (``scan_lockup_exit_36`` to
``u_dispatcher.near_entry[29]`` pin SCD, func mode) launches on the falling edge and captures on the
rising edge, so the stagger mux is not common to both.

============================= ================= ================= ==========
Term                          Tables            Sign-off          Difference
============================= ================= ================= ==========
Stagger mux, fall (late)      0.4283            0.4058            +0.0225
Data arrival                  11.2232           11.2003           +0.0229
Stagger mux, rise (early)     0.3128            0.3264            -0.0136
Reconvergence credit          0.1169            0.1192            -0.0023
Data required                 11.8393           11.8563           -0.0170
Slack                         0.6161            0.6560            -0.0399
============================= ================= ================= ==========

Correction
----------

``flow/top/hold_slack_table.tcl`` reads the SPEF before and after the SDC. It names the register
nearest the mean arrival by sign-off's rule, latches included. Then it sets every port budget that
counts from a reference register (inputs and outputs, ``-min`` and ``-max``) again against the clock's
edge, offset by that register's early arrival for ``-min`` and its late arrival for ``-max``.

``scripts/slack_by_class.tcl`` classes the worst path of every endpoint, as above. The summary also
names the flow's endpoint where it differs from sign-off's.

The 0.2 ns of extra uncertainty at the latch's GATE_N in ``flow/top/scenes.tcl`` stays, because it
covers the routing stages' extraction.

Slack by class
--------------

``make hold-correlation`` times each mode and corner with the tables' own loading and reports the
worst slack of each endpoint class beside sign-off's ``sta.tsv``. An endpoint on an output port is an
output. Otherwise a path from an input port is an input, and an endpoint on a macro pin (the queue's
SRAM or a slice) is a macro pin, one on a latch's D is a latch, and the rest are register to
register. Recovery and removal are left out. The entries below give sign-off's worst slack in ns,
with the tables' difference from it in ps. A negative difference means the tables read less slack.

Hold:

======== ====== ============= ============= ============= ============= ====================
Mode     Corner Outputs       Inputs        Macro pins    Latches       Register to register
======== ====== ============= ============= ============= ============= ====================
func     slow   0.581 (+0.5)  0.388 (+1.4)  0.279 (-0.1)  0.282 (-0.4)  0.313 (0.0)
func     typ    0.354 (-0.1)  0.207 (+1.8)  0.152 (+0.1)  0.179 (+0.2)  0.185 (-0.1)
func     fast   0.223 (-0.1)  0.117 (+1.0)  0.087 (0.0)   0.129 (-0.1)  0.102 (-0.1)
shift    slow   0.728 (+0.5)  0.304 (-30.0) 0.279 (-0.1)  0.282 (-0.4)  0.313 (0.0)
shift    typ    0.428 (-0.1)  0.180 (-21.4) 0.152 (+0.1)  0.179 (+0.2)  0.185 (0.0)
shift    fast   0.258 (-0.1)  0.107 (-14.6) 0.087 (0.0)   0.129 (-0.1)  0.102 (-0.1)
capture  slow   0.581 (-0.2)  1.139 (-28.9) 0.279 (-0.1)  0.282 (-0.4)  0.313 (0.0)
capture  typ    0.352 (0.0)   0.689 (-22.0) 0.152 (+0.1)  0.179 (+0.2)  0.185 (-0.1)
capture  fast   0.220 (-0.1)  0.441 (-14.6) 0.087 (0.0)   0.129 (-0.1)  0.102 (-0.1)
======== ====== ============= ============= ============= ============= ====================

Setup:

======== ====== ============= ============= ============= ============= ====================
Mode     Corner Outputs       Inputs        Macro pins    Latches       Register to register
======== ====== ============= ============= ============= ============= ====================
func     slow   1.743 (+0.3)  0.869 (-30.5) 0.769 (-30.6) 1.372 (-35.2) 0.656 (-39.9)
func     typ    2.502 (+0.1)  1.925 (-22.1) 2.962 (-29.7) 2.468 (-24.7) 2.030 (-26.7)
func     fast   2.937 (-0.3)  2.511 (-14.5) 3.343 (-19.1) 3.038 (-16.1) 2.783 (-19.0)
shift    slow   2.684 (-13.8) 0 (0)         3.985 (-14.3) 0 (0)         0.951 (-15.4)
shift    typ    5.919 (-11.4) 0 (0)         6.522 (-27.4) 3.319 (-24.0) 4.336 (-27.7)
shift    fast   7.703 (-8.0)  0.216 (-9.1)  7.625 (-18.0) 5.359 (-15.6) 6.182 (-17.8)
capture  slow   1.744 (-0.6)  0.868 (-29.6) 0.769 (-30.6) 1.372 (-35.2) 0.656 (-39.9)
capture  typ    2.505 (0.0)   1.923 (-22.0) 2.962 (-29.7) 2.468 (-24.7) 2.030 (-26.7)
capture  fast   2.940 (-0.3)  2.508 (-14.5) 3.343 (-19.1) 3.038 (-16.1) 2.783 (-19.0)
======== ====== ============= ============= ============= ============= ====================

The largest difference of each class over the nine scenes, in ns, before this correction (tables
with the output fix above, the earlier class script) and after:

==================== ===================== ===================== ===================== =====================
Class                Hold, before          Hold, after           Setup, before         Setup, after
==================== ===================== ===================== ===================== =====================
Outputs              +0.0005 (func slow)   +0.0005 (func slow)   +12.5309 (shift slow) -0.0138 (shift slow)
Inputs               +0.7881 (func slow)   -0.0300 (shift slow)  +17.8285 (shift fast) -0.0305 (func slow)
Macro pins           -0.0001               -0.0001               +3.1383 (func fast)   -0.0306 (func slow)
Latches              -0.0004               -0.0004               -0.0352 (func slow)   -0.0352 (func slow)
Register to register -0.0001               -0.0001               +5.3028 (func slow)   -0.0399 (func slow)
==================== ===================== ===================== ===================== =====================

The tables read at most 1.8 ps more hold slack than sign-off in any class and scene (ring inputs, func
mode, typical corner).

Recovery margins
----------------

A hold cell can go, and an endpoint is padded, only so far that sign-off keeps at least 0.05 ns at
every scene, plus the tables' measured optimism of 2 ps. The margins that follow are:

============================ ======== ==========
Setting                      Now      Can be
============================ ======== ==========
Removal margin               0.10     0.06
Extra margin into a macro    0.10     0.08
Pad floor                    0.08     0.06
Table listing floor          0.12     0.12
============================ ======== ==========

The extra margin into a macro is the 0.08 ns by which one SRAM path read lower at sign-off after a
cell ahead of it came out. That is the SRAM's hold time following the sharper slew, which no table
foresees, so it stays on top of the removal margin. The listing floor only sets which endpoints the
tables write, and it must stay above the pad floor. Because the tables read up to 30 ps less on clk
inputs, these margins keep some cells that sign-off could spare.

What was not compared
---------------------

* Recovery and removal checks are not in the class tables.
* The stagger mux's early and late delays were measured, not traced to their cause in the router's
  timer.
* The routing stages' extraction was not changed. The routing stages keep 0.35 ns more hold at the
  late scan-enable latch's ``GATE_N`` to cover it (``runs/top/spares_12.rst``).

Release 1.2 layout
------------------

The tables were then used on the release 1.2 layout with the margins of 0.06 ns (0.14 ns into the
SRAM), outputs padded where short, and tied references taken at their worst. ``make hold-correlation``
on the development layout of commit ``1676cc6`` (the same DEF and GDS as the release build, by their
digests) and the top's whole sign-off run with ``--record`` of 2026-12-21 gives the largest
difference per class over the nine scenes (flow less sign-off, ns):

.. code-block:: text

   largest max   outputs                 -0.0292 at func typ
   largest max   inputs                  -0.0550 at capture fast
   largest max   macro_pins              -0.0306 at func slow
   largest max   latches                 -0.0367 at func slow
   largest max   register_to_register    -0.0266 at shift typ
   largest min   outputs                 -0.0371 at capture fast
   largest min   inputs                  -0.0333 at shift slow
   largest min   macro_pins              +0.0001 at func slow
   largest min   latches                 -0.0282 at capture slow
   largest min   register_to_register    -0.0283 at func slow

The flow reads at most 0.9 ps more setup slack than sign-off (register to register, func, slow) and
0.2 ps more hold slack (latches), and otherwise less. The outputs at the fast corner read 37 ps less
in capture mode, where two registers tie for the reference and the tables take the harder one. The
fast-corner rows:

.. code-block:: text

   func     fast  max   outputs                  3.1913  3.192604   -0.0013  load_ready
   func     fast  max   inputs                   2.3784  2.393628   -0.0152  u_load_path.port_data[18]$_DFFE_PN0P_/D
   func     fast  max   macro_pins               3.1233  3.139521   -0.0162  u_slice2/scan_in[13]
   func     fast  max   latches                  2.8292  2.844340   -0.0151  scan_lockup_entry_30/D
   func     fast  max   register_to_register     2.8457  2.864535   -0.0188  u_queue.head_data_q[29]$_DFFE_PN0P_/SCD
   func     fast  min   outputs                  0.1192  0.119973   -0.0008  replica_data[447]
   func     fast  min   inputs                   0.1538  0.155656   -0.0019  u_top_ring.u_node.idle_before$_DFF_P_/D
   func     fast  min   macro_pins               0.0641  0.064062   +0.0000  u_queue.u_sram.u_macro/A_BIST_REN
   func     fast  min   latches                  0.0870  0.086756   +0.0002  scan_lockup_entry_41/D
   func     fast  min   register_to_register     0.0757  0.078457   -0.0028  u_dispatcher.far_entry[91]$_DFFE_PN0P_/SCD, u_output_align.data_q[155]$_DFF_PN0_/D
   capture  fast  max   outputs                  3.1913  3.192604   -0.0013  load_ready
   capture  fast  max   inputs                   2.3386  2.393628   -0.0550  u_load_path.port_data[18]$_DFFE_PN0P_/D
   capture  fast  max   macro_pins               3.1233  3.139521   -0.0162  u_slice2/scan_in[13]
   capture  fast  max   latches                  2.8292  2.844340   -0.0151  scan_lockup_entry_30/D
   capture  fast  max   register_to_register     2.8457  2.864535   -0.0188  u_queue.head_data_q[29]$_DFFE_PN0P_/SCD
   capture  fast  min   outputs                  0.0829  0.119973   -0.0371  replica_data[447]
   capture  fast  min   inputs                   0.4352  0.450474   -0.0153  u_epoch_pipe.input_tag[5]$_DFFE_PN0P_/D
   capture  fast  min   macro_pins               0.0641  0.064062   +0.0000  u_queue.u_sram.u_macro/A_BIST_REN
   capture  fast  min   latches                  0.0870  0.086756   +0.0002  scan_lockup_entry_41/D
   capture  fast  min   register_to_register     0.0757  0.078457   -0.0028  u_dispatcher.far_entry[91]$_DFFE_PN0P_/SCD, u_output_align.data_q[155]$_DFF_PN0_/D
