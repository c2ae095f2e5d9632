..
   =============================================================================
   17_release_1_1.rst : release 1.1 from a fresh clone
   =============================================================================

=======================
Run 17: release 1.1
=======================

Release 1.1 was cloned into a new folder with an empty build folder, beside
the locked limits, and built and judged there. The clone was first made at
commit 7128e4b and later brought to commit 61ba4dd, which changes only the
order of the two sign-off runs in make signoff.

1 First make signoff, at 7128e4b
================================

make signoff rebuilt every stage of release 1.0 from synthesis to GDS, then
the patched sources, their synthesis and the ECO with its GDS. The final
netlists of both releases equal those of the working build byte for byte
(sha256 caf21942... for 1.0 and c823ed9b... for 1.1).

That make signoff started the two sign-off runs side by side, and the
release bar run of section 2 was started beside them in the same clone.
Three runs at once ran out of the machine's 47 GB, and the kernel killed the
main process of the 1.0 sign-off run after its grid check. The make run was
stopped, and make signoff now runs the two sign-off runs one after the other
(commit 61ba4dd).

2 Release bars
==============

The sign-off command was run with its release bars on the ECO build of the
clone, with no item on a pending list:

::

   signoff run signoff/bucket_engine_eco1.toml --release -j 4 --out build/signoff-release/bucket_engine_eco1
   PASS  equiv        6 of 6 items passed, 306 s
   PASS  frozen       7 of 7 items passed, 341 s
   PASS  slack        36 of 36 items passed, 618 s
   PASS  bench        16 of 16 items passed, 1892 s
   PASS  drc          3 of 3 items passed, 3899 s
   PASS  mutants      2 of 2 items passed, 4204 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine_eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Its report gives release true and nothing left out. The record check found
the figures of run 16 again within its 2%.

3 Second make signoff, at 61ba4dd
=================================

make signoff was run again in the same clone at commit 61ba4dd, with nothing
else running. Every stage found its inputs unchanged, so the layouts were
those of section 1. The two sign-off runs took 36 and 41 minutes one after
the other, and the own checks of both releases 12 minutes. It passed:

::

   bucket_engine.log:SIGNOFF PASS bucket_engine: 29 passed; not applicable:
   frozen, antenna, rebuilt, levels, faults
   bucket_engine_eco1.log:SIGNOFF PASS bucket_engine_eco1: 30 passed; not
   applicable: antenna, rebuilt, levels, faults
   handoff-check: every view passed                 (release 1.0, build/handoff-1.0)
   eco1-bench-on-1.0: the infinity run failed on the 1.0 RTL as expected
   eco1-lef-equal: the ECO's LEF equals release 1.0's
   eco1-scan-sim-bad: chain 0 failed on the 1.0 chain summary, as expected
   eco1-checks: every own check of the ECO layout passed
   handoff-check-bad: every bad case failed as expected
   signoff: both sign-off runs and the own checks passed

Both record checks found the figures of runs 13 and 16 again within their
2%. The build folder was not empty for this second run, but every stage in
it had been rebuilt from an empty folder in section 1.

4 CI
====

.ci/run passed at commit 61ba4dd in a fresh clone with an empty HOME in
9 min 23 s. Besides the checks of release 1.0 it ran the patched model's
self-tests, the 1.1 testbench's infinity run on the 1.0 RTL, which failed
as required, and the sign-off checks design and bench on the ECO
configuration, whose twelve runs passed.
