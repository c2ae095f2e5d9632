..
   =============================================================================
   14_release.rst : release 1.0 from a fresh clone
   =============================================================================

=======================
Run 14: release 1.0
=======================

Release 1.0 is commit f43ad1c. It was cloned into a new folder with an
empty build folder, beside the locked limits, and built and judged there in
two runs.

1 make signoff
==============

make signoff rebuilt every stage from synthesis to GDS, ran the whole
sign-off and then the own checks. It took 29 min 37 s. The final DEF equals
the one of run 13 byte for byte (sha256 af4be493...). The GDS differs only
in its header, since the merge stamps the time.

::

   PASS  slack        36 of 36 items passed, 380 s
   PASS  drc          3 of 3 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1129 s
   PASS  ir           2 of 2 items passed, 1263 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   handoff-check: every view passed
   signoff: the sign-off run and the own checks passed

The record check found every figure of run 13 again within its 2%, since
the figures are equal: setup +37.8 ps at SS, hold +5.9 ps at FF, power
74.6 mW, die area 46,112 um2 and batch_latencies 208.0.

2 Release bars
==============

The sign-off command was then run with its release bars on the same
build, with no item on a pending list:

::

   signoff run signoff/bucket_engine.toml --release -j 12 --out build/signoff-release
   SIGNOFF PASS bucket_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its report gives release true and no check left out.

3 Continuous integration
========================

.ci/run passed in a fresh clone of commit f18ab0b (run 10's excerpt added
to f43ad1c), outside the folder of the locked limits, with an empty HOME,
in 10 min 34 s, while the release run used twelve cores beside it.

4 Not checked
=============

Frozen, antenna, rebuilt, levels and faults have nothing to judge for this
block. The weaknesses that the README lists stay as they are in the release.
