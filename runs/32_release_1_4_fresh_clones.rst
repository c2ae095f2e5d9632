..
   =============================================================================
   32_release_1_4_fresh_clones.rst : both grades from fresh clones
   =============================================================================

=========================================================
Run 32: make signoff of both grades from fresh clones
=========================================================

Each grade was rebuilt and judged by make signoff in a fresh clone with an
empty build folder, beside the locked limits, after the 1.2 GHz grade's
new grid (run 31). The two clones ran side by side to fit the session, one
grade each:

::

   git clone ... && make signoff GRADES=1000 SIGNOFF_JOBS=6
   git clone ... && make signoff GRADES=1200 SIGNOFF_JOBS=6

1 Rebuild
=========

Both clones, of commit 062fe4c, synthesized and laid out every stage again
at 8 threads, and gave the netlists and DEFs of the work tree (sha256 of the
DEF b388c78f for the 1.0 GHz grade, as in runs 26 and 31, and 8e388729 for
the 1.2 GHz grade, as in run 31).

2 The 1.0 GHz grade
===================

The sign-off run passed with the record, and every own check and failing
case passed after it, in about 95 minutes:

::

   PASS  gatesim      24 of 24 items passed, 4409 s
   PASS  drc          3 of 3 items passed, 4427 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 310 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 31 passed; not applicable: frozen, antenna, levels
   signoff-level: bucket_engine passed the sign-off run and the own checks
   signoff: every grade passed the sign-off run and the own checks

Its DEF, configuration and RTL are those on which the release bars passed
in run 30, so they were not run again.

3 The 1.2 GHz grade
===================

The first attempt lost its sign-off run to the machine's memory: beside
the 1.0 GHz grade's run, the kernel ended its sign-off process (12.5 GB
resident) after the macros check, with the log ending in "Killed". The own
checks then ran on the same layout, and all passed but the Liberty view at
FF, with the miss of run 31 (pt_ready's late rise, 4.42 ps over the 3 ps
tolerance):

::

   Liberty check at FF: FAIL, 1 misses
   signoff-level: bucket_engine_1200 failed: sign-off handoff-check

Two whole sign-off runs side by side had run out of memory before, which
is why make signoff runs the grades one after the other; the side-by-side
clones repeated that. The clone was brought to commit 904d317, whose flow
removes old congestion lists and whose other changes are records and
documents, and make signoff GRADES=1200 was started again once the 1.0 GHz
grade's sign-off run had ended.

The second attempt ran alone and judged every check:

::

   PASS  ir           2 of 2 items passed, 2311 s
   PASS  drc          3 of 3 items passed, 2773 s
   OPEN  gatesim      20 of 24 items passed, 2780 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 40 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN bucket_engine_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, sdc; not applicable: frozen, antenna, levels
   Liberty check at FF: FAIL, 1 misses
   signoff-level: bucket_engine_1200 failed: handoff-check

The figures of run 31 were met again within 2% (record 18 of 18), the
goals on drop, power and clock arrival passed, and the open items are those
of the locked limits and the locked bench alone. Of the own checks, only
the Liberty view at FF failed, on the arc of run 31.

4 A fault of make signoff
=========================

The line of signoff-level above names handoff-check but not the sign-off
run, although the run ended SIGNOFF OPEN: the command ends with status 0
on an open verdict, and the target took the status alone. A grade whose
own checks all pass would therefore have passed make signoff while open.
The target now also requires the line "SIGNOFF PASS LEVEL:" in the run's
log. On the two logs of this run the new test passes the 1.0 GHz grade and
fails the 1.2 GHz grade. Earlier records are not changed by it: each quoted
the verdict line of its run, and the 1.2 GHz grade was never stated to
pass make signoff.

5 Release bars
==============

signoff run signoff/bucket_engine_1200.toml --release was not run, since
the level is open on rows that a release does not take. CI passed at commit
429efb5 in 22.5 minutes (slower beside the two clones), with both grades'
stages; the later commits change the flow only in removing old congestion
lists, the make signoff verdict, records and documents. CI passed again at
commit 1bce5ee, which holds all of them, in 18 minutes in a fresh clone
with an empty HOME.
