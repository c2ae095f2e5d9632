..
   =============================================================================
   30_release_1_4.rst : release 1.4 from fresh clones
   =============================================================================

===================================
Run 30: release 1.4 in fresh clones
===================================

The 1.0 GHz grade was rebuilt and judged in fresh clones with empty build
folders beside the locked limits, and CI ran in a third.

1 make signoff
==============

A clone of commit 512b944 ran make signoff for the 1.0 GHz grade alone,
at four sign-off jobs, while run 28 was running beside it:

::

   make signoff GRADES=1000 SIGNOFF_JOBS=4

Every stage rebuilt from synthesis to the same synthesized netlist, final
DEF and final netlist as run 26 (sha256 285699ec, b388c78f and e7e1133b),
and the sign-off passed with the record check comparing the figures of run
27 within 2%:

::

   PASS  faults       13 of 13 items passed, 266 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 31 passed; not applicable: frozen, antenna, levels

The own checks that follow passed, with every failing case failing as
expected (handoff-check, measure, path-classes, sram-inputs, sram-gates,
scan-sim, xcheck, checks-bad, handoff-check-bad, port-budgets and
port-budgets-bad), and make ended with "signoff: every grade passed the
sign-off run and the own checks". Later commits change the 1.2 GHz grade's
clock tree setting, configuration and pending rows, the folders that make
takes for a grade, and the documents. The 1.0 GHz grade rebuilt at commit
b9028ae to the same DEF.

make signoff of both grades in one clone was not run. It would have shown
a fault of the Makefile that commit 2c35ef2 mends: make exported the 1.0
GHz grade's FLOW_DIR, which a sub-make for the 1.2 GHz grade took over, so
that CI's 1.2 GHz stage ran the 1.0 GHz flow again (section 3) and make
signoff would have built the 1.2 GHz grade in build/flow. Every 1.2 GHz
result of runs 26 to 29 was made with GRADE=1200 on the command line of a
make of its own, which set its folders right.

2 Release bars
==============

A clone of commit b9028ae built the 1.0 GHz grade to GDS and its hand-off
views, again to the same DEF, and ran the release bars:

::

   make final gds handoff
   signoff run signoff/bucket_engine.toml --release -j 8 --out build/signoff-release

Thirty checks passed, the record among them (18 of 18 figures within 2% of
run 27), but six of the thirteen faults could not run, since the disk
filled while the faults check copied the project:

::

   ERROR faults       7 of 13 items passed, 184 s
           error sram_gate_ungated: the project could not be copied: [Errno 28] No space left on device: ...
   SIGNOFF FAIL bucket_engine (not signed off): 30 passed; failed: faults

Old build folders of earlier releases were removed, which left 68 GB free,
and the release bars were started again in the same clone at six jobs.

The second attempt passed every check, release true, in about 70 minutes
beside the last whole run of the 1.2 GHz grade:

::

   signoff run signoff/bucket_engine.toml --release -j 6 --out build/signoff-release

   PASS  faults       13 of 13 items passed, 201 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bucket_engine: 31 passed; not applicable: frozen, antenna, levels

3 CI
====

CI ran twice in fresh clones with an empty HOME. At commit 3a896ee its 1.2
GHz stage ran the 1.0 GHz flow again and then stopped, since the scan
simulation found no netlist of the 1.2 GHz grade:

::

   scan-sim: no netlist build/flow_1200/7_scan_stitch.v

The cause was the exported FLOW_DIR of section 1. At commit 2c35ef2 CI
passed in about 12 minutes, with the 1.2 GHz stage in its own folders (the
race runs at 12:1 with 5 points closing their batch, the flow through scan
stitch with its checks, the early run PARTIAL with the sdc check open, the
equivalence proof of build/flow_1200, the scan simulation and the SRAM gate
check):

::

   PASS limits_1200: LIMIT race: 5 points closed their batch, 12 left it open
   SIGNOFF PARTIAL bucket_engine_1200 (not signed off): 4 passed; open: sdc; ...
   flow-ci: all checks passed
   SRAM gates: PASS, 9 SRAMs behind 9 clock gates
   ci: all checks passed

Not run: make signoff of both grades in one fresh clone, and the 1.2 GHz
grade's release bars, which cannot pass while its pending rows stand. The
1.2 GHz grade's whole sign-off is run 29, in the work tree.
