..
   =============================================================================
   24_release_1_3.rst : release 1.3 from a fresh clone
   =============================================================================

=======================
Run 24: release 1.3
=======================

Commit 6ec3bda was cloned into a new folder beside the locked limits, with
an empty build folder (a link to an empty folder under /var/cache), and built
and judged there with the flow at 8 threads and the sign-off at -j 8.

1 make signoff
==============

make signoff rebuilt every stage from synthesis to GDS in about 5 minutes.
The synthesized netlist, the final DEF and the final netlist had the same
sha256 as those of runs 22 and 23. It then wrote the hand-off views, ran the
whole sign-off and the own checks, in 53 minutes in all:

::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 159 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 31 passed; not applicable: frozen, antenna, levels
   handoff-check: every view passed
   SRAM gates: PASS, 9 SRAMs behind 9 clock gates
   SCAN PASS
   XCHECK PASS
   sram-gates-bad: both edits failed as expected
   handoff-check-bad: every bad case failed as expected
   signoff: the sign-off run and the own checks passed

The record check compared the main figures with those that run 23 wrote to
runs/signoff.csv and found them equal within 2%. The own checks were
handoff-check (Liberty at SS and FF, LEF, the netlist proof in two steps
with scan shift, SDC at both corners and modes), measure, path-classes,
sram-inputs, sram-gates, scan-sim, xcheck and the failing cases of each.

2 Release bars
==============

After make signoff, `signoff run signoff/bucket_engine.toml --release -j 8`
ran in the same clone and passed in 50 minutes, with release true and
nothing left out:

::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 188 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 31 passed; not applicable: frozen, antenna, levels

3 CI
====

.ci/run ran in another fresh clone of the same commit with HOME set to an
empty folder and passed in 9 min 30 s. Besides the checks of release 1.2 it
ran the SRAM clock gate unit bench (20,570 macro clock edges, as expected),
the three faults of the SRAM gates in the sign-off's faults check (9 of 9),
and the SRAM gate check with its two failing cases on the stitched layout:

::

   SRAM gates: PASS, 9 SRAMs behind 9 clock gates
   sram-gates-bad: both edits failed as expected
   ci: all checks passed
