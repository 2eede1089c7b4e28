Run r28: the carrier pull-in range at Es/N0 8 dB
================================================

The carrier recovery section gave +-69.7 kHz as the pull-in range and, in the
same paragraph, said that at -68 kHz and Es/N0 8 dB the loop settles on the
alias 139.4 kHz away in about a third of acquisitions. With release 1.4's
four RTL mends (03 to 06), earlier acquisitions at Es/N0 8 dB from 64 to
69.7 kHz of either sign had ended with carrier lock on the alias, superframe
lock, an uncorrectable TMCC and no packet, while those from 40 to 62 kHz
decoded. This run finds the range in which the loop takes the true frequency at 8 dB. The
loop is not changed.

Model
-----

``model/pull_in.py`` (added, run by ``make model-margins``, 44 s) follows the
loop's equations as the carrier recovery section gives them: the four burst
symbols at radius 64 with Gaussian noise, their sum's angle rounded to
2^-14 turn, the phase error modulo one turn truncated to 12 bits, the first
burst after a restart setting the phase, the gains of the section's table,
and zero frequency at the start, as after a core reset. It models the
equations in floating point, not the RTL bit for bit. An acquisition counts
as aliased when the loop frequency after 60 bursts lies more than 20 kHz from
the offset.

.. list-table:: Acquisitions on the alias, model, Es/N0 8 dB, random carrier phase
   :header-rows: 1

   * - Offset
     - Acquisitions
     - On the alias, + and -
   * - 0, 20, 40 and 45 kHz
     - 100,000 each
     - none
   * - 50 kHz
     - 1,000,000 each
     - 2 and 3
   * - 55 kHz
     - 100,000 each
     - 26 and 22
   * - 60 kHz
     - 100,000 each
     - 1,387 and 1,275
   * - 64 kHz
     - 100,000 each
     - 9,896 and 10,050
   * - 66 kHz
     - 100,000 each
     - 20,354 and 20,004
   * - 68 kHz
     - 100,000 each
     - 34,989 and 34,857
   * - 69.7 kHz
     - 100,000 each
     - 49,743 and 49,954

Without noise (Es/N0 60 dB), 1,000 acquisitions at +69.0 and at -69.0 kHz
all took the true frequency. The script fails when any offset up to the
stated range aliases in more than 1 of 100,000 acquisitions, or any clean
acquisition aliases; with ``--range 60`` it failed (0.0137 at 60 kHz), as
it should. The model's fractions are of the size seen in earlier top-level
acquisitions from 66 to 69.7 kHz, 9 of 24 on the alias (model 20 to 50 %);
those acquisitions were not repeated in this run.

The pull-in range at Es/N0 8 dB is set at +-50 kHz, where the model aliases
about 2 to 3 times in a million acquisitions.

Top-level acquisitions
----------------------

``superframe_offsets`` with ``+esn0=8`` now acquires at +50, -50, +45 and
-45 kHz, and the clean run keeps +60, -68, +45 and -45 kHz. The bench gained
``+seed=S``, which turns the four carrier phases by 2.4 S rad and changes the
noise seeds, for repeated acquisitions. Built with Verilator 5.046 on
release 1.3.1's RTL with patches 03 to 06 and the new bench patch, the runs
``+test=superframe_offsets +esn0=8 +seed=S`` for S = 0 to 7 each passed:
superframe lock from the lock frame's identification, slot map valid 8
frames later and every packet from the first of that frame, in all 8
acquisitions at +50 kHz, all 8 at -50 kHz and all 16 at +-45 kHz, at 16
different carrier phases for each end. The clean run passed at +60, -68,
+45 and -45 kHz. Each run took 190 to 215 s of wall time, four at once
beside a layout run.

Documents
---------

The carrier recovery section ("Lock") gives the noise-free bound and the
range at 8 dB once, with the model's figures, and the frame sync section
calls +-69.7 kHz the noise-free limit. The release 1.4 miss at -68 kHz and
8 dB, listed in run r27, is no longer a test: the 8 dB run takes the ends of
the stated range.

Sign-off of the bench
---------------------

``make check-function-r14`` (lock, design, bench, coverage, mutants, 8 jobs)
on release 1.4's sources with this bench ended ``SIGNOFF PARTIAL`` with all
five groups passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - bench
     - 15 of 15 items; the nine runs took 895 s together, beyond the 40 s
       that sign-off's guidance gives for gate-level and mutant runs
     - 733 s
   * - coverage
     - 3 of 3 items
     - 718 s
   * - mutants
     - 2 of 2 items: 27 of 30 drawn over all modules caught, 17 of 20 in
       control logic
     - 3,060 s

The six survivors are survivors 4, 26 and 28 (all modules) and 91, 99 and
109 (control), each listed with its outcome in the mutant record
(``runs/mutants.rst``) for release 1.3.1's RTL. Survivor 15 of that list
(``reply_read`` never reset) is not among them; that register's logic
changed with patch 06.
