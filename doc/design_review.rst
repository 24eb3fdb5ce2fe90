Design review
=============

The plan was reviewed against the requirements before design work began. Each
fault below was shown with a concrete failing case, and the plan in
:doc:`spec` contains its fix. No fault was found in the epoch latency, the
output alignment, the bank bandwidth, the SRAM read path at the slow corner,
the scan chain count, the static IR split or the SRAM hold budget.

Bench runs are named by their test argument (for example ``+test=wrap``).
The other checks are make targets, listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 10,230-chip code starts at chip 10,207 with all channels on one bank.
       The two prefetched words give only 1 + 22 = 23 chips, and the last
       channel served after 8 grants and a 4-cycle read has used 24, so it
       emits wrong samples with valid high.
     - serious
     - A pending window is full only with at least 33 chips (a third read
       near a code's end). A refill request counts a word that arrives in the
       same cycle. The bound is derived from 29 chips held.
     - ``model/refill_bound.py`` over all start offsets and both wraps at
       ``CHANNELS = 9``. Bench run ``wrap``. Window assertion in run
       ``workload``.
   * - R2
     - With one read slot per channel, a prefetch blocks the refill needed a
       cycle later, which then runs dry under contention. A refill granted
       just before the strobe returns after the swap and appends chips of the
       old code.
     - serious
     - Two read slots per channel. Each read carries its slot and generation,
       stale words are discarded, and ungranted refills are withdrawn at the
       swap.
     - Bench run ``swap``. Window assertion in run ``workload``.
   * - R3
     - Software writes a new code into a slot and at once pushes a hypothesis
       that uses it. The prefetch reaches the bank before the buffered writes,
       which have the lowest priority, and reads the old code.
     - serious
     - The load path holds each queue push until every earlier code write has
       been written into its bank.
     - Bench run ``order``.
   * - R4
     - A hypothesis arrives one cycle after its strobe. Its pending register
       never frees, the queue head blocks behind it, all channels go idle and
       ``load_ready`` stays low.
     - serious
     - At each strobe, pending hypotheses whose tag lies behind it are dropped
       and counted. A ring command flushes the queue and the pending
       registers.
     - Bench run ``late`` (late tag, missing tag, flush).
   * - R5
     - BIST is started during traffic. A refill granted just before
       ``A_BIST_EN`` rises breaks the datasheet's guard rule, March data
       reaches the channels with valid high, and the queue test overwrites
       live entries.
     - serious
     - BIST starts only when the server is idle, else it is refused. Arbiters
       grant nothing during BIST, with a guard cycle around each change of
       ``A_BIST_EN``. Queue and ``BANK_LOADED`` are cleared afterwards.
     - Bench run ``bist_traffic``.
   * - R6
     - At the slow corner a four-step tap holds a pulse up to 24.7 ns after
       the plain edge. ``scan_en`` falling 12 ns after the last shift edge
       drops slice 3's last edge, and rising soon after a capture pulse gives
       slices 2 and 3 an extra edge.
     - serious
     - The clock controller holds ``clk`` low for at least 40 ns before and
       after every ``scan_en`` change.
     - Stagger simulation (``stagger-sim``) counting edges per group over
       shift, capture and shift, at the slow and fast delays; it fails with
       12 ns of dead time.
   * - R7
     - A positive-level scan-enable latch is opaque while the clock is low, so
       the first capture pulse still sees ``scan_en`` high in the top and
       slices 0 and 1.
     - serious
     - Slices 0 and 1 take ``scan_en`` straight from the port. The top's
       flip-flops and slices 2 and 3 take it through a negative-level latch
       on the top's clock, open during the dead time. (The top first took it
       from the port too; it moved behind the latch when the scan ports came
       to be timed from the clock's edge at the pin.)
     - Stagger simulation checking ``scan_en`` at each group's first edge,
       and shift-mode timing at both corners in the sign-off runs.
   * - R8
     - Five delay cells give 1.24 to 1.28 ns per step at the fast corner, or
       1.18 ns after derate, below the 1.2 ns separation. Separate lines per
       group add derate across steps.
     - serious
     - Six cells per step (1.52 ns fast, 3.5 to 3.7 ns slow) on cascaded
       taps.
     - Routed-arrival measurement at the fast corner (``top-arrivals``):
       1.280 ns at the least.
   * - R9
     - A lockup latch clocked by slice 3, the launching group, opens too late
       for the top's tail flip-flop, and the crossing from the top to slice 0
       fails setup by 0.30 ns at the slow corner.
     - serious
     - Every crossing's latch is clocked by the earlier of its two groups.
     - Shift-mode timing at slow and fast in the sign-off runs of both
       levels, and flat (``flat-timing``).
   * - S1
     - A hypothesis that misses its strobe is only dropped at the next strobe.
       The entries behind it in the queue then reach their channels late as
       well, so one late hypothesis makes every later block late.
     - serious
     - On arrival, a hypothesis whose tag equals or lies behind the last
       strobe's tag is dropped at once and counted.
     - Bench run ``late``.
   * - S2
     - The tester changes ``scan_in`` just after the undelayed edge, while the
       top's head flip-flops shift two steps later. This fails hold by about
       3 ns at the fast corner.
     - serious
     - A lockup element on the undelayed clock between each ``scan_in`` and
       its head flip-flop: first a negative-level latch, now a flip-flop on
       the falling edge of an inverted tree of its own (from release 1.1
       behind the top group's stagger mux), which needs no hold delay on the
       port. Scan ports are timed from the clock's edge at the
       pin in shift mode.
     - Scan shift simulation through the routed chains (``scan-sim``), with
       ``scan_in`` driven inside its 8 ns budget, and shift-mode timing, in
       which the scan ports now count from the clock's edge at the pin.
   * - S3
     - With one generation bit, a drop and a new arrival within the four
       edges of a read flip the bit twice, so a stale word after a flush is
       accepted into the new window.
     - serious
     - A 3-bit generation count per read slot, advanced as :doc:`units`
       states.
     - Bench run ``swap``. Test in the reference model.
   * - S4
     - During BIST the load path took code writes and hypotheses for parts
       not yet under test, and the run then destroyed them without notice.
     - serious
     - ``load_ready`` is held low from the BIST request until the run ends.
     - Bench run ``bist_traffic``.
   * - S5
     - A code write accepted after a hypothesis that uses the same slot can
       reach the bank before that hypothesis reads it, so the plan's promise
       of full order between writes and hypotheses could not be kept.
     - moderate
     - Order is kept only from a code write to a later hypothesis. Software
       waits for an empty queue and a clear bit in ``SLOT_BUSY`` before it
       overwrites a slot, as :doc:`interface` states.
     - Bench run ``order``.

Runs on the final design
------------------------

Each finding was run again on the final design after the changes that the
closure work made (the clock gates held open under reset, the scan ports timed
from the pin, the new grid and tree). The whole sign-off runs of both levels
ran the bench, with all twelve runs, on the RTL and on the synthesized and
final netlists from three random starts and all ones, so R1 to R5, S1 and S3
to S5 were run there. R6 and R7 were run by ``make stagger-sim`` at the slow
and fast delays on the final netlist, R8 by ``make top-arrivals`` (1.233 ns at
the least), R9 by shift-mode timing at every corner in the top's whole run and
by ``make flat-timing``, and S2 by ``make scan-sim`` through all 64 top chains
and by shift-mode timing.

Release 1.1 review
------------------

The plan for release 1.1, which works on the three thin margins of release
1.0 at the top's clock tree, was reviewed against the released design before
any change. Each finding below came with a failing case. The figures of the
runs that cover them are in ``runs/release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Sign-off holds the port registers to the mean arrival of every
       register on ``clk``. In shift that mean sat 0.44 ns below the top's
       group at the slow corner: the 64 ``scan_in`` lockup flip-flops counted
       only 1.5 ns after the falling edge, and the retiming flip-flops and the
       latches of slices 0 and 1 shift one or two steps early. The shift port
       skew was 0.578 ns against a limit of 0.6, and balancing the tree per
       corner does not move it.
     - serious
     - The ``scan_in`` lockup flip-flops take their inverted tree from the
       top group's stagger mux, half a period and two steps after the pin's
       edge, and each early slice's latches and retiming flip-flops sit behind
       a delay cell with that slice's registers. The port registers then lie
       between the functional and shift means, within their limits in every
       mode.
     - Port skew in all three modes in the top's whole run.
   * - U2
     - Counted flip-flop to flip-flop, two stagger pairs of release 1.0 were
       under 1.2 ns: slice 0 to slice 1 and slice 1 to the top, caused by the
       replica-hold delay cells on the slices' clock nets and by each group's
       latches and retiming flip-flops ahead of its registers.
     - serious
     - Slice 0 takes no clock delay and slice 1 a small one that centres it
       between slice 0 and the top; slices 2 and 3 keep the full delay, which
       the replica path's hold needs. Latches and retiming flip-flops are
       balanced with their group.
     - ``make top-arrivals`` on the 1.0 layout (fails, 1.033 and 1.108 ns)
       and on the 1.1 layout.
   * - U3
     - Read literally, the strict measure put the ``scan_in`` lockup
       flip-flops (falling edge) in slice 0's group, and took the slice's
       latency from a nominal-RC view at its smallest-slew entry.
     - serious
     - Each element counts at its own switching edge, the lockup flip-flops
       as an event of their own held 1.2 ns from every group, and the slice's
       minimum and maximum latency come from a view written on sign-off's
       minimum-RC wires, read at the pin's real slew.
     - ``make top-arrivals`` report and its self-test, which fails on a bound
       above one step and on a missing extraction.
   * - U4
     - Taking out load-input hold cells by the flow's margin broke hold at
       sign-off once (-0.025 ns at ``load_data[23]``, shift, fast), and the
       shift mean below the top's group makes input hold harder.
     - serious
     - Hold cells come out only where sign-off's own scenes keep the margin:
       a recovery stage times every mode and corner in a session of its own
       on sign-off's extraction, with the budgets counted from the mean
       arrival, takes out what the slack can spare and pads every endpoint
       under the floor; a second round pads on the new extraction.
     - Hold slack at every scene of the top's whole run, at least +0.05 ns.
   * - U5
     - A seventh delay cell a step would widen the gaps, but the top to
       slice 3 at the slow corner would reach about 9.4 ns with the derate,
       against the 10 ns half period that the top-clocked lockup latch gives,
       and the delay line is frozen RTL.
     - serious
     - Six cells a step. The slow-corner window from the top's group to
       slices 0 and 3, derated, is held 1 ns inside the half period, and each
       latch's borrowed time is reported against what it can lend.
     - The latch windows in ``make top-arrivals`` in the release run, and
       shift timing at the slow corner in the top's whole run.

The release 1.1 run covered each finding (``runs/release.rst``). U1: the top's
whole run read the port skew at 0.203 ns (func), 0.398 ns (shift) and
0.203 ns (capture) at the slow corner. U2 and U3: ``make top-arrivals`` failed
on the release 1.0 layout (1.033 and 1.108 ns, ``runs/top/margins_baseline.rst``)
and passed on the release 1.1 layout with 1.325, 1.366, 1.501 and 1.404 ns,
the ``scan_in`` lockup event 5.826 ns or more from every group; its self-test
refused a 2.0 ns bound and a missing extraction. U4: the top's whole run read
hold at +0.087 ns at the least over every mode and corner (+0.152 ns typical,
+0.279 ns slow). U5: the latch windows at the slow corner were 2.084 and
1.668 ns inside the half period, only the late scan-enable latch borrowed
(0.710 of 9.554 ns), and shift timing at the slow corner passed in the whole
run.

Release 1.2 review
------------------

The plan for release 1.2, which adds spare cells at both levels for later
metal-only changes, was reviewed against the released design, the flow, the
project's own checks and the sign-off command's notes on frozen, equivalence
and ECOs. Each finding came with a failing case. The figures of the runs
that cover them are in ``runs/release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The chain trace (``make scan-sim`` and the slice's floorplan check in
       CI) fails any scan flip-flop on no chain, and the scan-enable check
       fails any enable that does not reach ``scan_en``. The slice stitches
       right after global placement, so spares inserted then would be
       stitched, and the hold-cell count takes every delay cell outside the
       delay line, the spares' too.
     - serious
     - Spares go in after stitching, and the stitchers skip ``spare_*``. The
       chain trace, the scan-enable check and both hold-cell counts take
       spares as a class of their own, pass one that is fully tied off and
       fail one that is not. Spare buffers and delay cells never count as
       hold cells.
     - ``make spares-checks`` on the 1.2 layouts and
       ``make spares-checks-selftest``, in which each check fails on a spare
       flip-flop whose ``SCE`` is left open.
   * - V2
     - A full cluster is about 270 um2. The top's strips are 7.85 mm long,
       so a 200 um reach takes about 46 clusters, 4.9% of the top's cells,
       against a 3% cap.
     - serious
     - The top's budget is at most 5% of its own cell area, the slice's
       about 2% and at most 3%. Gate-only clusters fill in between full ones,
       spare flip-flops must reach every register within 400 um and gate
       types every cell within 200 um.
     - ``make spares`` (shares and distances at both levels) and
       ``make spares-selftest``, which fails on a 1 um bound, an open enable,
       a flip-flop on the root net and a missing database.
   * - V3
     - Fill and decap after the spares would break Metal1 spacing, since the
       kit's decap cells break M1.b beside routed wires.
     - serious
     - Fill stays plain fillers after routing, with no decap. Static IR needs
       none.
     - DRC in both whole runs and the kit's extra rules on both levels' GDS.
   * - V4
     - With their clocks tied low, spare flip-flops would need a leaf net
       later. The slice's leaves carry eight loads, the fanout limit, the base
       layers allow no new clock buffer, and a higher tree net moves a bit by
       a buffer's delay against hold margins under 0.1 ns. At the top the bit
       must be on the top group's tree.
     - serious
     - Spare flip-flops take their level's clock before the tree is built
       (the slice's ``clk``, the top group's clock behind its stagger mux),
       so the tree balances them. A later change rewires only data, reset
       and scan pins.
     - Clocks and electrical items in both whole runs, the stagger check
       with the spare flip-flops in the top's group, and the spare report's
       check that each spare flip-flop is a leaf of its group's tree.
   * - V5
     - The next change rebuilds the 1.2 database with make and runs its ECO
       on the rebuild, so the frozen check would compare a rebuild with
       itself and pass one that drifted from 1.2's masks.
     - serious
     - The 1.2 release record holds full digests of both levels' final DEF
       and GDS, the GDS with its dates set to zero
       (``scripts/layout_digest.py``). ``make start-check`` compares a
       rebuilt start with them, and the next change runs it before its ECO.
     - The digests in the release run, compared with a second build of the
       same commit, and ``make layout-digests-selftest``, which fails on one
       changed byte.

The release 1.2 run (commit ``1c85919``) covered each finding
(``runs/release.rst``). V1: in the
release checks the chain trace found 1,038 spares in the slice and 1,005 at
the top, fully tied off, and traced every chain; the scan-enable check
checked 2,297 pins; both hold-cell counts left the spares out (slice 1.91%,
top 6.90%); and each check failed on a spare flip-flop whose ``SCE`` was left
open, the chain trace also on too few spares. V2: ``make spares`` read 2.25%
at the slice and 4.82% at the top, every gate type within 197.0 um and
196.8 um and every register within 370.2 um and 371.8 um of a spare
flip-flop; its self-test refused a 1 um bound, an open enable, a flip-flop on
the root net and a missing database. V3: DRC passed in both whole runs,
which leave the kit's extra rules out, and the extra rules passed on each
level's GDS in a run of its own; the release's final DEFs hold fill cells
``sg13g2_fill_1`` to ``_8`` only, and no decap cell. V4: clocks and electrical items passed in
both whole runs, the stagger check counted the top's 40 spare flip-flops in
its group (2,400 sinks) and passed, and every spare flip-flop was a leaf of
its group's tree (32 of 32, 40 of 40). V5: the release run wrote the digests
of both levels' final DEF and GDS, equal to those committed in
``views/start_digests.txt``; a second clean build matched them in
``make start-check``, and ``make layout-digests-selftest`` failed a DEF with
one changed byte.

Release 1.3 review
------------------

The plan for release 1.3, which adds a read-only ``REVISION`` register at
each ring node as a metal-only change on release 1.2's base layers and
writes the hand-off views on each corner's sign-off extraction, was reviewed
against the released design, its make rules, views and records, and the
sign-off command's notes on frozen, equivalence, ECOs and the lock. Each
finding came with a failing case. The figures of the runs that cover them
are in ``runs/release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The top's floorplan, tree and GDS rules depend on a digest of the
       slice's LEF, its three Liberty views and its final database, and the
       tree takes the slice's latency per corner from them. Writing those
       views on sign-off's extraction changes the top's inputs, so the
       rebuilt top no longer matches release 1.2's digests; writing them
       into the slice's build after the change makes the top rebuild from
       its floorplan, and frozen fails on moved cells.
     - serious
     - Every script and view path that the release 1.2 build reads stays as
       released. The change and its views are made by new scripts
       (``flow/eco/``, ``flow/handoff/``) into folders of their own under
       ``build/eco/``, and the top's change reads only the rebuilt top's
       database and the changed slice's new views.
     - ``make eco-start`` in the release run (rebuilt DEF and GDS equal to
       ``views/start_digests.txt``), and frozen at both levels.
   * - W2
     - The ring test reads every index above the last register at each node
       and expects its data back unchanged. After the change, index 7 at
       node 0 and 6 at nodes 1 to 4 return ``0x00001201``, so the locked
       bench fails on the changed RTL and netlists at both levels.
     - serious
     - The testbench part of the change is a patch written from the new
       register entry of the interface document: the reads of indices
       without a register start above ``REVISION``, and every node reads
       ``REVISION``, writes it and reads it again. ``tb/`` stays equal to
       the locked testbench.
     - The bench of both changed levels' whole runs, and
       ``make eco-bench-selftest``: the locked bench fails on the patched
       RTL, and the patched bench on release 1.2's RTL, each at every node.
   * - W3
     - The top is timed by the slices' Liberty models, which release 1.2
       characterised on the flow's nominal wires at every corner. On
       sign-off's extraction the slices' arcs move, while many of the top's
       endpoints kept only about 0.06 ns of hold, and a metal-only change
       can add no cell.
     - serious
     - Before the change, the rebuilt top is timed in sign-off with the
       changed slice's models and nothing else changed, and the shift is
       recorded by endpoint class. An endpoint that falls under its bar is
       mended in the same change with spare cells.
     - ``make eco-top-before`` (``scripts/slack_shift.py``) and the top's
       whole run on the changed layout, with flat timing on the sign-off
       wires.
   * - W4
     - A top cluster holds one gate of each type, most cells are reached by
       one cluster only, and the farthest cells already sit 189 to 197 um
       away. Taking the nearest clusters' gates for the decode leaves cells
       beyond 200 um of any spare of that type.
     - serious
     - The change takes for each gate the nearest spare whose use keeps the
       reach of the spares left (``flow/eco/pick_spares.py``), and where none
       within the distance that the ring's timing allows keeps it, the one
       that lengthens it least. ``make spares`` judges the changed layouts
       by the release 1.2 rules over the spares left, and a reach that could
       not be kept is a listed miss.
     - ``make spares`` on the changed layouts in the release run, and the
       spare choice in each level's change log.

The release 1.3 run (commit ``50c2caf``) covered each finding
(``runs/release.rst``). W1: ``make eco-start`` found the rebuilt release 1.2
DEF and GDS of both levels equal to ``views/start_digests.txt`` before the
change, and frozen passed at both levels with no base-layer, pin, outline or
grid change and no cell added, removed, moved or resized. W2: both changed
levels' benches passed on the patched RTL and testbench; the locked bench
failed on the patched RTL and the patched bench on release 1.2's RTL, each at
every node and nowhere else, and the gate-level read found ``0x00001201`` at
every node of the changed netlists. W3: with the changed slice's models, no
hold endpoint of the rebuilt top fell under +0.05 ns (the least stayed
+0.064 ns), and one setup endpoint failed, slice 0's ``scan_en`` in shift at
the slow corner (-0.043 ns); the top's change mended it with a spare buffer,
and the changed top's whole run read hold +0.064 ns and that path +0.430 ns,
with flat timing on the sign-off wires at +0.064 ns of hold. W4: the slice's
change kept every reach (197.0 um at the most), while the top's lengthened
eleven gate types to 268.1 to 282.9 um, since no spare within 1 mm of the
ring node could be taken without it; that miss is listed in
``signoff/pending``.

Review after release 1.3
------------------------

The plan for the step after release 1.3, which moves the change into the
sources and tries a faster grade on new base layers, was reviewed against
the requirements, the plan and the project as landed after release 1.3. Each
finding came with a failing case. The targets that W2 and W3 name
(``make eco-bench-selftest``, ``make eco-top-before``) belong to commit
``50c2caf``; with the change in the sources the mainline keeps neither.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Keeping release 1.2's sources in the mainline as a reverse patch or a
       copy breaks at the next change: a faster grade's RTL stages would be
       carried into "1.2", a package hunk would no longer apply at zero
       fuzz, and any later change of a flow script, a constraint or the
       synthesis script that the 1.2 build reads would stop the base from
       rebuilding to ``views/start_digests.txt``, and release 1.3 with it.
     - serious
     - A released part is rebuilt from its own release commit, checked out
       in a work tree under the build folder, as a release tag is used:
       ``make release-1.3`` (commit ``50c2caf``) and ``make release-1.2``
       (``1c85919``), each held to its committed digests. The metal-only
       change stage starts from such a rebuilt base (``make
       release-1.2-base``, ``ECO_BASE``). This needs the repository's
       history. The lock is not compared in a work tree and was compared at
       each release run.
     - One ``make release-1.3`` from a clean clone of the step's final
       commit (``runs/release.rst``), and ``make release-tree-selftest``.
   * - X2
     - Slice views are written only from the slice's final database; without
       them the top reads the placement abstract, whose clocks are ideal, so
       the slices' 2.6 ns inner latency would be missing from every boundary
       path and from the top tree's balance. Run in the release's build
       folder, the top would read the 8.511 ns views and overwrite the
       databases that release 1.3's change starts from, and synthesis read
       the level's one SDC at 8.511 ns.
     - serious
     - The trial has its own constraints with the period as a variable
       (``constraints/grade130/``), its own synthesis entry and build
       folders (``tools/grade130.mk``). The slice goes through routing and
       its views at the trial period before the top is built on them.
     - ``runs/grade_trial.rst``, which names the slice views that the top
       read.
   * - X3
     - With 3% uncertainty and port budgets in ns, every slack of a layout
       timed at another period moves by 0.97 times the period change, which
       reads like a closure result at that frequency for a layout that was
       sized and given its tree for 7.692 ns.
     - serious
     - No layout is timed at another period. The flow's figures stand beside
       sign-off's timing of the routed slice, and the top's are corrected by
       flow-to-sign-off offsets by endpoint class, recorded on the released
       top.
     - ``runs/grade_trial.rst``.
   * - X4
     - Release 1.3's core-reset test raised ``test_mode`` while the clock ran
       and pulsed the core reset between capture edges, 5.3 ns before the
       next edge. The interface document calls test mode static, the
       constraints bound the test-mode reset at 20 ns and let it change only
       while the clock is stopped. A zero-delay bench cannot show that such
       a reset works, and stating it would promise behaviour that sign-off
       never times.
     - serious
     - Run ``reset_core`` ends with a core reset in test mode within the
       stated use: both clocks stop low before ``test_mode`` rises, the reset
       is asserted and released with the clocks stopped, and one capture
       pulse follows the release by 20 ns; ``test_mode`` falls with the
       clocks stopped. The interface document states what an asserted core
       reset does before any clock edge, as the design is built, and the
       test checks the replica port and ``load_ready`` before the first
       edge.
     - The bench of the merged sources at both levels, and the mutant
       record: slice mutant 29 is caught after the capture pulse
       (``doc/verification.rst``, "Core reset in test mode";
       ``runs/mutant_repeat.rst``).
   * - X5
     - Once ``tb/`` is locked and the bench's configuration is not, the
       expected ``REVISION`` value would sit in an unlocked file. At the
       next base layers the RTL might still return ``0x00001201``, or a
       wrong ``0x00001401``, and the configuration could be set to match.
     - serious
     - The bench holds a table of each release's ``REVISION``: none for
       releases 1.0 to 1.2, ``0x00001201`` for 1.3, ``0x00002000`` for 2.0.
       The configuration names only the release (``CRS_RELEASE``), and a
       release that the table does not hold, or none, fails at once. Every
       read is also held to the value's form: bits 31:16 zero, and bits 7:0
       zero on a release that makes new base layers.
     - ``make bench-release-selftest``: release 1.3 passes on the merged
       RTL; a wrong value, a build without the register, an unknown release,
       a value with bits 31:16 set, release 2.0 on release 1.3's RTL and
       release 1.2 on it each fail with their own report.

The runs after release 1.3 covered each finding. X1: ``make release-1.3``
from a clean clone of commit ``a8f08d4`` rebuilt release 1.3 from its commit
in 26.8 minutes, both whole runs SIGNOFF PASS with the release bars and all
four digests equal to the release run's; ``make release-tree-selftest``
refused a missed figure and a failed lock. X2: the trial's top read the
views of the trial's routed slice (``build/grade130/flow_slice/views``).
X3: the trial timed its layouts at 7.692 ns only. X4: run ``reset_core``
passes at both levels and catches slice mutant 29 after the capture pulse,
and its check before the first edge failed on a copy of the RTL whose output
registers reset only on the clock. X5: ``make bench-release-selftest`` passed
release 1.3 on the merged RTL and failed each of its six bad cases with its
own report, in CI at ``a8f08d4`` too.

Release 2.0 review
------------------

The plan for release 2.0, a 130 MHz grade on new base layers and a drop-in
part for release 1.3, was reviewed against the requirements, the plan, the
130 MHz trial's record and the specification's limits at the new period.
Each finding came with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The limits time the code-load inputs (0 to 4.6 ns) and the epoch
       inputs (0 to 3.8 ns) in shift too, from the top's mean clock arrival.
       In shift the top's registers sit two stagger steps late (release 1.3
       at the slow corner: ``input_strobe`` clocked at 11.41 ns against a
       mean of 10.99 ns), and hold counts from the reference's early
       arrival to the register's late one with 5% derate each way and no
       reconvergence credit, which asks for about 1.3 ns of delay at the
       slow corner. The same padding then costs func its setup: release
       1.3's ``load_addr[8]`` to ``port_addr[8]``, +0.49 ns at 8.511 ns,
       would read about -0.30 ns at 7.692 ns.
     - serious
     - In shift the port registers' D pins are never sampled: scan enable
       is high at every shift edge, and capture times the D pins. Shift's
       constraints move the hold check of those D pins one shift edge back,
       with that proof written above the exception, and the top's scan
       shift simulation asserts on the final netlist that every register
       that these inputs reach takes every shift edge with its scan enable
       high. The padding is then sized on func and capture hold at every
       corner, and the port registers stand at their pins.
     - The top's sign-off timing at 7.692 ns in func, shift and capture,
       with the inputs' hold padding by mode and corner
       (``runs/top/``), and ``make scan-sim-top`` with
       ``make scan-sim-port-selftest``.
   * - Y2
     - The trial clocks ``dout_q`` 0.29 ns before the bank. Clocking it
       0.29 ns later would help the bank read, which keeps +0.342 ns, and
       take the bank words into the channels from +0.444 to +0.154 ns,
       under the +0.20 ns that the plan asks.
     - moderate
     - Any skew for the read comes from clocking the bank earlier, since its
       input pins keep +4.83 ns. The slice's release 2.0 layout needed no
       skew at all: the read keeps +0.29 ns as the tree leaves it.
     - The slice's sign-off timing by class at 7.692 ns
       (``runs/slice/signoff_3.rst``).
   * - Y3
     - In the trial's corrected figures the load path's registers read
       +0.178 ns and the queue +0.076 ns. The plan gave the queue a
       look-ahead of its level update and the load path nothing, so the
       load path had no way to the +0.20 ns margin.
     - moderate
     - The load path's far registers are placed at their slices, as the far
       dispatch registers are, and the queue's level is stepped ahead of the
       pop in the same cycle. The figures of both are reported side by side.
     - The top's sign-off timing by class (``runs/top/``).
   * - Y4
     - A metal-only stage that is shown only with no change in the sources
       leaves both digests unchanged whatever it does, so the spare reach,
       ``frozen`` and ``equiv`` on release 2.0's databases go untried.
       Release 1.3 already listed a top spare reach of 282.9 um.
     - moderate
     - The stage is rehearsed on release 2.0's databases with a real change
       (``REVISION`` ``0x00002001`` at every node), judged by ``frozen``,
       ``equiv``, the bench on the changed RTL and the spare report. The
       spares are placed anew with two of each gate type within 200 um of
       each ring node. The rehearsal is not a release.
     - ``make rehearsal`` (``eco/README.rst``, ``runs/release.rst``).

The release 2.0 run (``make signoff`` at commit ``8fcdab6``,
``runs/release.rst``) covers Y1 to Y3, and the rehearsal Y4:

* Y1: the top's whole run passes ``sdc``, ``constrained`` and ``exceptions``
  with the shift mode's hold multicycle on the 57 port registers, and times
  the code-load and epoch inputs in every mode; the top's setup at the slow
  corner is +0.322 ns (its worst path is inside the load path, from
  ``read_slot`` to ``near_addr``), its hold +0.060 ns at the fast corner.
  The scan simulation of the final netlists checked the 57 registers of the
  56 input bits at 95,133 shift edges, each with scan enable high. The
  padding before and after the change, by mode and corner, is in
  ``runs/top/grade_inputs.rst`` (mean at the slow corner 1.273 ns before,
  0.623 ns after).
* Y2: the slice's worst setup path at the slow corner is the bank read,
  ``A_DOUT`` to ``dout_q``, at +0.292 ns, with no skew on ``dout_q``; the
  slice's worst figure, +0.271 ns, is reset recovery.
* Y3: the load path sets the top's worst setup, +0.322 ns, above the
  +0.20 ns bar, with the far registers at their slices and the queue's
  look-ahead in the RTL.
* Y4: see ``eco/README.rst`` ("Rehearsal on release 2.0's layouts") for the
  rehearsal on the release run's own databases.
