Metal-only changes
==================

A metal-only change keeps a released part's base layers and changes its metal
and via masks alone. It rewires spare cells and tie connections only: no cell
is added, removed, moved or resized, no antenna diode or filler changes, and
the power grid on TopMetal1 and TopMetal2 stays. The stage below makes such a
change on release 2.0's own routed databases, the slice first and then the
top on the slice's abstract.

The change's function is a patch in ``eco/`` that make applies to a copy of
``rtl/`` in ``build/eco/source/``. The mainline's ``rtl/`` stays release
2.0's, and ``tb/`` stays the locked bench, which the copy's design files read
where it stands. The copy is synthesised by the mainline's synthesis script,
and that netlist is what ``equiv`` compares with the changed layouts.

The stage
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-start``
     - The base's final DEF and GDS of both levels held to
       ``views/release20/layout_digests.txt``, which release 2.0's run writes.
       A missing list or a different digest stops the stage
       (``eco-start-selftest``).
   * - ``eco-source``, ``eco-synth``
     - The patched copy of ``rtl/``, its design files and its netlists in
       ``build/eco/synth/``.
   * - ``eco-slice``, ``eco-top``
     - The change on each level's final database (``flow/eco/revision.tcl``
       with the level's change list), into ``build/eco/flow_slice/final`` and
       ``build/eco/flow_top/final``, with ``summary.rpt`` and
       ``spares_used.txt`` beside each layout.
   * - ``eco-slice-signoff``, ``eco-top-signoff``
     - Whole sign-off runs of the changed levels
       (``signoff/crs_slice_eco.toml``, ``signoff/crs_top_eco.toml``).
   * - ``eco-checks``, ``eco-late-checks``, ``eco-handoff``
     - The project's own checks and the hand-off views on the changed
       layouts, the mask list (``eco-masks``) and the ``REVISION`` read on
       the changed netlists (``revision-sim``).
   * - ``eco-layout-digests``
     - Digests of the changed layouts.
   * - ``rehearsal``
     - The rehearsal below, with its summary.

The base is named by ``ECO_BASE`` (default ``build``), or by
``ECO_BASE_SLICE`` and ``ECO_BASE_TOP`` where the two levels stand in
different folders. ``ECO_BASE_DIGESTS`` names the digest list. Each change
configuration names the level (``crs_slice``, ``crs_top``), so it includes
the same locked limits, and freezes the base layers, pins, pin order and
outline against the base's final DEF. Its ``layers`` keep TopVia1 to
TopMetal2, which carry the power grids, and leave Metal1 to Metal5 and their
vias to the new wires. The configurations take the base, the layout and the
copy of the sources as variables (``-D base=``, ``-D layout=``,
``-D source=``), which the make rules set.

Writing a change
----------------

A change consists of a patch on ``rtl/`` (``ECO_PATCHES``) and one change
list a level (``ECO_SLICE_SPEC``, ``ECO_TOP_SPEC``). A change list names the
sources it reads (``eco_sources``), the gates it needs, each with its spare
type and its inputs (``eco_gates``), the register pins it rewires
(``eco_rewire``) and the registers each gate serves (``eco_places``). Name a
register by ``node_register`` and a port's buffered net by
``port_buffer_net``. Synthesis renames and duplicates internal nets, so
``eco_header`` finds a ring node's header strobe by its function in the
read word's input cone (``flow/eco/find_net.py``). ``equiv`` then proves the
result.

``flow/eco/pick_spares.py`` takes for each gate the nearest spare of its type
whose use keeps that type's reach among the spares left, within
``ECO_SLICE_DISTANCE_UM`` or ``ECO_TOP_DISTANCE_UM`` (250 um) of the
registers it serves. Where none keeps the reach, it takes the one that
lengthens it least and prints the miss, which ``make spares`` then fails on.
A spare that an earlier change took has an input off its cluster's ties and
counts as a cell.

The rehearsal
-------------

The rehearsal runs the stage on a release 2.0 build with a real change:
metal revision 1 on base layers 2.0, so that ``REVISION`` reads
``0x00002001`` at every node (``eco/rehearsal_rtl.patch``,
``flow/eco/slice_revision.tcl``, ``flow/eco/top_revision.tcl``). At each
level five spare gates OR the node's index decode and header strobe into
``read_word[0]``; the read word's bit 0 was zero for that index, so an XOR
serves as the OR. The rehearsal is not a release.

.. code-block:: sh

   make rehearsal ECO_BASE_SLICE=FOLDER ECO_BASE_TOP=FOLDER ECO_BASE_DIGESTS=LIST

.. list-table::
   :header-rows: 1

   * - Step
     - Judged by
   * - ``start``
     - The digest list, and the start check's self-test.
   * - ``layouts``
     - The patched copy and its netlists, then both changes.
   * - ``frozen_equiv``
     - ``frozen`` and ``equiv`` of both changed levels
       (``build/eco/signoff/crs_*.rehearsal``), and no cell added, removed or
       moved.
   * - ``bench``
     - The locked bench on the changed RTL, with the 11 runs of the design
       file other than ``ring_load`` (``build/eco/signoff/crs_top.bench``).
   * - ``ring_load``
     - ``ring_load`` on the changed RTL must fail on the ``REVISION`` reads
       alone, at all five nodes, before and after a write.
   * - ``revision``
     - The gate-level ``REVISION`` read on the changed netlists, with
       ``0x00002001`` expected at every node.
   * - ``spares``
     - ``make spares`` on the changed layouts, with the used spares counted
       as cells (the 1.2 rules and the ring-node rules), and its self-tests.

The locked bench's ``REVISION`` table holds no release 2.0 metal revision 1,
so the bench cannot pass ``ring_load`` on the changed RTL. It judges every
other run, and ``ring_load`` is held to fail with exactly two reports at each
of the five nodes, before and after a write: bits 7:0 not zero on release
2.0, and ``00002001`` read where its table gives ``00002000``. The expected
value of the gate-level read is the rehearsal rule's own
(``REHEARSAL_REVISION``), which the read takes as ``+revision=``, as the
release checks give it theirs.
The summary is written to ``build/eco/rehearsal/summary.txt``.

Rehearsal on release 2.0's layouts
----------------------------------

On the release run's own layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rehearsal ECO_BASE_DIGESTS=build/release/layout_digests.txt`` ran in
the clone of release 2.0's release run (commit ``8fcdab6``, the tools rule of
the read as in commit ``98dd39b``), after that run, on its final databases,
from 22:03:40 to 22:05:53 UTC on 2026-12-21 (2.2 minutes). Every step
passed (``build/eco/rehearsal/summary.txt``):

.. code-block:: text

   rehearsal: start pass
   rehearsal: layouts pass
   rehearsal: frozen_equiv pass
   rehearsal: bench pass
   rehearsal: ring_load pass
   rehearsal: revision pass
   rehearsal: spares pass
   change: crs_slice pick_spares: 6 spares chosen, 0 break the reach of their role
   change: crs_top pick_spares: 5 spares chosen, 0 break the reach of their role
   sign-off: crs_slice.rehearsal cells_added=0 cells_removed=0 cells_moved=0 nets_rerouted=15
   sign-off: crs_top.rehearsal cells_added=0 cells_removed=0 cells_moved=0 nets_rerouted=15
   bench: ring_load on the changed RTL reported 20 REVISION reads at nodes 0 1 2 3 4
   gate level: revision: PASS, every node reads 00002001 and keeps it across a write
   spares: crs_slice PASS, share 2.39%, gate reach 197.0 um (or), flop reach 379.4 um (dff), reach after a further change 197.0 um (or), fewest spares of a type near the ring node 7 (and)
   spares: crs_top PASS, share 4.45%, gate reach 190.6 um (mux), flop reach 386.1 um (dff), reach after a further change 274.1 um (or), fewest spares of a type near the ring node 2 (nand)
   rehearsal: PASS

``frozen`` and ``equiv`` passed at both levels against the patched RTL, with
no cell added, removed or moved. The locked bench passed its 11 other runs
on the changed RTL, and ``ring_load`` failed on the ``REVISION`` reads
alone, two at each node. ``make spares`` passes the 1.2 rules and the
ring-node rule at both levels after the change. At the top, a second change
that took the spare of a type nearest the ring node would leave the reach of
that type at up to 274.1 um (OR): the top's clusters hold one spare of each
type, two in the two clusters by the node.

The first attempt, a minute earlier, stopped at the gate-level read: its
rule still wrote the expected value into a copy of the read's testbench,
which now takes it as ``+revision=``. Commit ``98dd39b`` mends the rule; the
steps before it had passed with the same figures.

On the candidate layouts
~~~~~~~~~~~~~~~~~~~~~~~~

The rehearsal ran on the release 2.0 candidate layouts before the release
run: the slice built by commit ``525eae3`` and the top of commit ``0223749``
(its eighth layout run), with the top's GDS streamed by ``flow/top/gds.py``
into the rehearsal's own base folder. Release 2.0's run had written no
digest list yet, so the start check held the base to a list written at the
start of the rehearsal (``make eco-base-digests``). The whole rehearsal took
2.5 minutes (``build/eco/rehearsal/summary.txt``).

Its first run found a fault in the stage that a change-free run cannot show.
The top's ``ring_in_data[1]`` feeds an inverter and no buffer, and the stage
took the net behind that cell as the bit itself, so the decode at node 0
looked for the wrong index. The gate-level read returned ``0x00002000`` at
node 0 and ``0x00002001`` at nodes 1 to 4, and ``equiv`` failed at the top.
Reading the port net straight was refused by the stage's cell check, because
the router then put an antenna diode on the port's long wire. A ring input
behind an inverter is now given back by a spare inverter.

.. list-table::
   :header-rows: 1

   * - Step
     - Slice
     - Top
   * - Spares used
     - 6, no reach lost
     - 6, six gate types beyond 200 um
   * - ``frozen``
     - pass, 8 of 8, 15 nets rerouted
     - pass, 8 of 8, 15 nets rerouted
   * - Cells added, removed, moved
     - 0, 0, 0
     - 0, 0, 0
   * - ``equiv`` against the patched RTL
     - pass, 6 of 6
     - pass, 6 of 6
   * - Gate-level ``REVISION`` read
     - ``0x00002001`` at nodes 1 to 4, kept across a write
     - ``0x00002001`` at node 0, kept across a write
   * - ``make spares``
     - pass: share 2.39%, gate reach 197.0 um, flip-flop reach 379.4 um,
       at least 7 of each gate type near ``u_ring.u_node``
     - FAIL: gate reach up to 367.4 um (NAND), no NAND left within 200 um of
       ``u_top_ring.u_node``; share 4.26%

The locked bench passed its other 11 runs on the changed RTL (15 of 15
items), and ``ring_load`` failed on the ``REVISION`` reads alone: 20 reports,
two at each node before and after a write. The spare report's self-tests all
failed as they must on the changed layouts.

The top's spare miss comes from the base. Its spares were placed by the
scripts before the ring-node rule, one gate of a type in each cluster, and
the base itself already fails the 1.2 reach for seven gate types (202.0 to
211.4 um, at the ring input's inverter ``_07178_`` by the north edge) and the
reach with the nearest spare taken (273.4 to 293.3 um). Re-planned by
``make spares-replan`` on that top's scanned placement, two clusters by the
node hold two of each gate, the spares take 12,372 um2 (4.99% of the scanned
top's 247,776 um2 of cells, against a final 291,883 um2), and the reach with
the nearest spare taken is 187.6 to 195.3 um. The top must therefore be
placed again from its scan stage with the current spare scripts before the
release.

Timing of the changed levels was not part of the rehearsal's judgement.

Release 1.3
-----------

Release 1.3 was made on release 1.2's base layers by commit ``50c2caf``,
which holds its change lists, configurations and make rules. It is rebuilt
from that commit by ``make release-1.3`` (see the README), not by this
stage.
