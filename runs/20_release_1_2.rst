..
   =============================================================================
   20_release_1_2.rst : release 1.2 from a fresh clone
   =============================================================================

=======================
Run 20: release 1.2
=======================

Commit 3ab6484 was cloned into a new folder beside the locked limits, with
an empty build folder (a link to an empty folder under /var/cache), and built
and judged there with the flow at 8 threads and the sign-off at -j 8.

1 make signoff
==============

make signoff rebuilt every stage from synthesis to GDS in about 5 minutes.
The synthesized netlist, the final DEF and the final netlist had the same
sha256 as those of runs 18 and 19. It then wrote the hand-off views, ran the
whole sign-off and the own checks, in 57 minutes in all:

::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 166 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 31 passed; not applicable: frozen, antenna, levels
   handoff-check: every view passed
   SCAN PASS
   XCHECK PASS
   handoff-check-bad: every bad case failed as expected
   signoff: the sign-off run and the own checks passed

The record check compared the main figures with those that run 19 wrote to
runs/signoff.csv and found them equal within 2%. The own checks were
handoff-check (Liberty at SS and FF, LEF, the netlist proof in two steps
with scan shift, SDC at both corners and modes), measure, path-classes,
scan-sim, xcheck and the failing cases of each.

A first attempt at commit 8cd9317 stopped in the rebuilt check, because make
signoff wrote the hand-off views only after the sign-off run, and the
abstract that the check reads did not exist yet in a fresh clone
("rebuilt.built: there is no file build/handoff/bucket_engine.lef"). make
signoff now writes the views first (commit 050ed66).

2 Release bars
==============

After make signoff, `signoff run signoff/bucket_engine.toml --release -j 8`
ran in the same clone and passed in 54 minutes, with release true and
nothing left out:

::

   PASS  faults       6 of 6 items passed, 206 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 31 passed; not applicable: frozen, antenna, levels

3 CI
====

.ci/run passed in a fresh clone of commit 3ab6484 with an empty HOME in 9
minutes 7 seconds. It ran make ci, with the sign-off checks lock, design,
bench, coverage, mutants and faults, the flow through scan stitch and its
checks, and ended with "ci: all checks passed".
