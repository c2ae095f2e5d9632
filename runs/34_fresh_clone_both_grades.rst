..
   =============================================================================
   34_fresh_clone_both_grades.rst : make signoff of both grades, release bars
   =============================================================================

==============================================================
Run 34: both grades from one fresh clone, with the new checks
==============================================================

After the Liberty check's path choice was mended and the sdc rows were
marked as the command's (run 33), one fresh clone of commit 3dcdd17 with an
empty build folder ran both grades, one after the other, and then the
release bars of the 1.0 GHz grade:

::

   git clone ... && make signoff GRADES="1200 1000" SIGNOFF_JOBS=8
   signoff run signoff/bucket_engine.toml --release -j 8 --out build/signoff-release

1 Rebuild
=========

Both grades were synthesized and laid out again at 8 threads and gave the
DEFs of runs 31 and 32 (sha256 8e388729 for the 1.2 GHz grade, b388c78f for
the 1.0 GHz grade). The 1.2 GHz grade took 48 minutes from synthesis to the
end of its own checks, the 1.0 GHz grade 53.

2 The 1.2 GHz grade
===================

::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 31 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN bucket_engine_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, sdc; not applicable: frozen, antenna, levels
   Liberty check at SS: PASS
   Liberty check at FF: PASS
   signoff-level: bucket_engine_1200 failed: sign-off

The figures are those of run 31 (setup +22.4 ps, hold +6.4 ps, 61.23 mW).
The open items are the pending rows of the locked limits (sdc, now 'tool:'
rows) and of the locked bench's sweep at 12:1 (bench, gatesim, coverage,
mutants). Every own check passed, the Liberty views at both corners among
them, so the grade now fails make signoff on the sign-off run alone.

3 The 1.0 GHz grade
===================

::

   PASS  gatesim      24 of 24 items passed, 2536 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 186 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 31 passed; not applicable: frozen, antenna, levels
   Liberty check at SS: PASS
   Liberty check at FF: PASS
   signoff-level: bucket_engine passed the sign-off run and the own checks
   signoff: failed at the grades 1200

4 Release bars
==============

On the same clone, signoff run signoff/bucket_engine.toml --release took
49 minutes:

::

   PASS  coverage     3 of 3 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 2608 s
   PASS  gatesim      24 of 24 items passed, 2732 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 31 passed; not applicable: frozen, antenna, levels

The release bars of the 1.2 GHz level were not run, since it is open on
rows that a release does not take.

5 CI
====

CI ran in another fresh clone of commit 3dcdd17 with an empty HOME, beside
the first grade's sign-off, and passed in 14.9 minutes.
