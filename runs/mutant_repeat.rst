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

Not checked
-----------

* The proofs were not rerun by hand at other limits or loads. ABC prints no
  total for a proof that is cut off, so the times of the cut-off attempts come
  from the times of their log files.
* No run on an idle machine was made at ``d23f096``. Both runs of this record
  shared the machine with other heavy jobs.
