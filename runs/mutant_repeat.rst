Slice mutant figure between runs
================================

The sign-off command draws the slice's mutants from the text of the RTL, so
every run of release 1.2's sources tries the same 30 mutants, and the same 20
in control logic. The control figure read 90.0% in every run below. The figure
over all mutants read 90.0% in the release run of commit ``1c85919`` and 86.7%
in the release attempt of commit ``c39ad67``, which has the same RTL, testbench
and configuration. Two runs of the mutant check alone at commit ``d23f096``
also read 86.7%. The other figures of the whole runs agree.

.. code-block:: text

   1c85919, release run:  90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   c39ad67, attempt:      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
                          survivor 22 (all): rtl/crs_bank.sv:153: g_bank[0].u_bank.flight_channel is never reset

Mutant verdicts
---------------

Compared one by one, ``mutants/mutants.csv`` of the two release runs differs
in one verdict. Mutant 22 is proved equivalent in the 90.0% runs and survives
in the 86.7% runs. An equivalent mutant is redrawn, so mutant 32 joins the
draw only in the 90.0% runs, and the wrap run catches it. Mutants 1, 97 and 99
are caught in every run, but by different runs, because the check tries the
runs shortest first and the order follows each run's measured time.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Location
     - Change
     - 90.0% runs
     - 86.7% runs
   * - 22
     - ``rtl/crs_bank.sv:153``
     - ``g_bank[0].u_bank.flight_channel`` never reset
     - equivalent
     - survived
   * - 32
     - ``rtl/crs_bank_arbiter.sv:120``
     - ``|read_pick`` stuck at 1 in ``g_bank[0].u_arbiter.access_valid``
     - caught (wrap)
     - not drawn

Cause
-----

With mutant 22 on, every bench run passes in all five runs. Each uses the
same seed and start (``+verilator+seed+1`` and all ones) and finishes in 1 to
2 s, far inside its limit, so no simulation decides the verdict. The verdict
rests on the proof that follows the mutant's difference through the design
(``mutants/proofs/spread22.log``). ABC runs that proof under ``prlimit
--cpu=16``, 16 s of processor time. It first looks at the registers next to
the mutant and then at all of them. Two undecided answers end the search, and
the thorough proof that comes after it (``proof22.log``) stops at its conflict
limit.

In the 90.0% runs the first answer was ``Property proved`` after 8.35 s and
9.88 s, and the same proof without the RAM assumptions also held. In the 86.7%
runs both answers were cut off at the limit, and the thorough proof then read:

.. code-block:: text

   No output failed in 0 frames.  Time =     0.02 sec
   Reached local conflict limit (500).

The proof is the same search in every run. The cut-off attempts print the
same steps, and one of them got further than the others before the limit. A
busy machine only makes the search slower. The limit counts processor time
and not wall time, yet the same work takes more processor time when other
heavy jobs share the cores and caches. Mutant 11's proof measures this, taking
3.4 s in the 90.0% runs and 5.3 to 6.6 s in the others. The first proof of
mutant 22 took 9.5 and 11.3 s in all in the 90.0% runs, and 1.6 to 1.9 times
that is 15 to 21 s, at or over the limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Beside it on the machine
     - Mutant 11 proof (s)
     - Mutant 22 verdict
     - Mutant 22 proof
     - Figure
   * - ``1c85919``, release run, 06:46 UTC
     - top extra-rule DRC
     - 3.46
     - equivalent
     - proved in 8.35 s
     - 90.0%
   * - ``1c85919``, whole run with ``--record``, 07:12 UTC
     - slice extra-rule DRC
     - 3.36
     - equivalent
     - proved in 9.88 s
     - 90.0%
   * - ``c39ad67``, release attempt, 05:50 UTC
     - a second build of both levels, and CI's top mutant check at ``-j 12``
     - 6.56
     - survived
     - cut off twice at 16 s
     - 86.7%
   * - ``d23f096``, mutant check alone at ``-j 4``, first
     - another whole slice sign-off and routing, load about 18 on 15 cores
     - 5.33
     - survived
     - cut off twice at 16 s
     - 86.7%
   * - ``d23f096``, mutant check alone at ``-j 4``, second
     - as above
     - 6.63
     - survived
     - cut off twice at 16 s
     - 86.7%

Why no test catches it
----------------------

Mutant 22 cannot be caught by any test, so no testbench change is proposed for
it. ``flight_channel`` takes ``tag_channel`` at every clock edge, with no
enable, and it is read only together with ``flight_valid``, which keeps its
reset. After any reset ``flight_valid`` is low until a read has passed the
macro, and by then ``flight_channel`` has been loaded from the reset
``tag_channel``. No output can differ, and that is what the proofs of the
90.0% runs showed with and without their assumptions.

Using the figure
----------------

The slice's figure over all mutants is 90.0% when mutant 22's proof finishes
and 86.7% when it does not. Both meet the bar of 85%, but 86.7% is 26 of 30,
the least that passes, so a busy run has no mutant to spare. Take the slice's
figure from a run that shares the machine with no other sign-off, flow or CI
run (the 1.2 release run had only a DRC job beside it). When a run reads
86.7%, look up mutant 22 in ``mutants/mutants.csv`` before you look for a
change in the bench.

A test for survivor 29
----------------------

Mutants 26, 29 and 31 survive in every run of release 1.2, and again in the
whole run of the release 1.3 sources in ``build/eco/signoff/crs_slice``, which
draws the same mutants. Mutant 29 takes the reset off ``sample_valid`` in
channel 0 of slice 0, the flip-flop that drives the slice's
``replica_valid[0]``. It is not equivalent, because the proofs find a
difference at the slice's own ports within 13 frames
(``mutants/proofs/proof29.log`` or ``spread29.log``).

The interface document (Clocks and resets) requires every register that the
core reset clears to clear on the level, and lets both resets bypass their
synchronizers in shift and capture. In functional mode the mutant cannot show
at the top's ports. The synchronizer and the slice's reset pipeline hold the
reset for at least two edges, the channel's clock gate is open under reset, so
``sample_valid`` takes the cleared ``interpolate_valid`` at the first of them,
and the output alignment register is held in reset meanwhile. In capture mode a
reset pulse shorter than a clock period reaches every register with no edge
under it. Only the level can then clear ``sample_valid``, and with the mutant
the first edge after the pulse takes a high valid into the output alignment
register.

``eco/crs_mutant_tb.patch`` adds this case to the end of run ``reset_core``,
and make applies it after ``eco/crs_revision_tb.patch``. A workload block runs
on every channel, and ``test_mode`` rises at a falling edge of ``clk`` with
``ring_clk`` low, so that the ring's clock mux passes no extra edge. ``rst_n``
is then low from 1/8 to 3/8 of a period after an edge. Eight cycles later the
bench returns to functional mode and reads every register. The bench's check at
every edge expects the replica port idle from the pulse on. The bench already
has twelve runs, the most that the sign-off command takes, so no run was added.
Run ``reset_core`` grows from 33,313 to 35,221 cycles, and the twelve runs
took 6.7 s together.

With mutant 29 on, run ``reset_core`` fails at the second edge after the pulse:

.. code-block:: text

   bench: core reset pulsed between edges 33593 and 33594
   BENCH FAIL cycle 33595: edge 33594 channel 0: valid 1 data 0000, expected idle

You can repeat it with ``build/eco/h5dev/mutants/mutants/runs/29.log.cmd``.

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench
     - All mutants
     - Control mutants
     - Mutant 22
     - Mutant 29
   * - Whole run of the 1.3 sources, ``build/eco/signoff/crs_slice``
     - revision patch
     - 86.667%, 26 of 30
     - 90%, 18 of 20
     - survived
     - survived
   * - Mutant check, ``build/eco/h5dev/private_mutants``, 09:35 UTC
     - revision and mutant patches
     - 90%, 27 of 30
     - 90%, 18 of 20
     - survived
     - caught (``reset_core``)
   * - Mutant check, ``build/eco/h5dev/mutants``, 09:53 UTC
     - revision and mutant patches
     - 93.333%, 28 of 30
     - 90%, 18 of 20
     - equivalent, proved in 10.23 s
     - caught (``reset_core``)

The first mutant check ran from a private copy of the patched sources while
the whole runs of both levels still read ``build/eco/source``. The second ran
``signoff/crs_slice_eco.toml`` after ``make eco-source`` and took 3 minutes
(bench 46 s, mutants 180 s). Mutant 22 still decides between the two figures,
as described above, but a busy run now has one mutant to spare. The benches of
both levels pass with the patch (``--only lock,design,bench``, 24 s for the
slice and 27 s for the top).

Mutants 26 and 31 stay. Mutant 31 keeps a prefetch word whose generation is
old. Such a word follows only a drop, flush or disable, and it comes back
within four edges of its grant. The next hypothesis for that channel waits for
the released credit, which passes the slice's release register, the
dispatcher's credit register and both dispatch stages, so it reaches the
channel six edges after the release at the earliest, when the stale word has
gone. The drop and flush sweeps of run ``swap`` already place drops on
prefetches in flight. Mutant 26 changes only the order of refill grants in
bank 1 when channel 7 waits together with lower channels, which are then all
served first. Samples change only if a window runs dry, which takes a wait of
about nine cycles (Read path and refill bound in the specification). A scratch
testbench ran 240 blocks with seven channels of slice 0 on bank 1, random start
phases near the wrap of the 10,230-chip code and steps near half a chip, and
did not catch it. Mutants 92 and 104 of the control draw also stay. Mutant 92
would let a code write through while BIST holds bank 0, but ``load_ready`` is
low through the whole run and BIST starts only with no write in flight.
Mutant 104 holds a BIST enable high in the idle cycles of the March run, which
the macro ignores.

Not checked
-----------

* The proofs were not rerun by hand at other limits or loads. ABC prints no
  total for a proof that is cut off, so the times of the cut-off attempts come
  from the times of their log files.
* No run on an idle machine was made at ``d23f096``. Both runs of this record
  shared the machine with other heavy jobs.
* The new case switches ``test_mode`` in the middle of a run, which the
  interface document calls static. Only run ``reset_core`` was repeated on the
  slice's synthesized and final netlists, from three random starts and from
  all ones, and all eight runs passed. The gate-level runs of the other eleven
  and the top's coverage and mutant checks were not repeated with the patch.
* No test was found for mutant 26, and the reasons above for mutants 26, 31,
  92 and 104 come from reading the RTL, not from a proof.

After release 1.3
-----------------

The capture-mode pulse above changed ``test_mode`` with the clock running and
pulsed the core reset between capture edges, outside the stated use. The
bench of the merged sources replaces it with a core reset in test mode that
keeps to the interface document and the constraints: the clocks are stopped
before ``test_mode`` rises, the reset is asserted and released with the clock
stopped, and one capture pulse follows the release by 20 ns
(``doc/verification.rst``, "Core reset in test mode"). Mutant 29 is caught
there, after the capture pulse. Without the pulse it survives, since in
functional mode the synchronizer and the slice's reset pipeline hold the reset
for at least two edges with the channel's clock gate open.
