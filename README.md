# bucket_engine

`bucket_engine` is the affine batched-inversion bucket engine of the Redroot-MSM
zero-knowledge proving chip. It adds BLS12-377 G1 points into 128 buckets of a
13-bit window, pairs each new point with its bucket's sum, and shares one field
inversion among up to 64 additions of a batch. The block is one flat ASAP7 macro
with nine 256 x 128 SRAMs in a 4:1 north-south outline, closed at SS (0.63 V,
100 C, 5% OCV) in two speed grades of one RTL: 1.0 GHz, and from release 1.4
1.2 GHz for the chip variant with 9.6 Gb/s HBM3E. Both grades have the same
function, pins and outline. Its behaviour at the ports is specified in
[doc/interface.rst](doc/interface.rst), and its implementation in
[doc/plan.rst](doc/plan.rst).

<img src="doc/images/bucket_engine_1200.png" alt="Routed layout" width="120">

The picture shows the routed block of the 1.2 GHz grade of release 1.4
(layout of commit 854eefd): bank
SRAMs on the west edge, the bucket memory on the east edge, the arithmetic
in the middle channel. The 1.0 GHz grade's is doc/images/bucket_engine.png.
Both are made by `make picture` (with GRADE=1200 for the second) from the
final layouts.

## Targets and results

The targets of the specification are set against the measured results of
both grades of release 1.4 in the following table. The figures come from
the whole sign-off runs of the 1.0 GHz grade (run 27, level bucket_engine,
layout of commit 3322a74, run 26) and of the 1.2 GHz grade (run 36, level
bucket_engine_1200, layout of commit 854eefd), unless the last column names
another run of [runs/](runs/). The 1.2 GHz grade is not signed off: its
level has open items from its locked files, each a pending row (see
Status).

| Target | Specification | 1.0 GHz grade | 1.2 GHz grade | Source |
|---|---|---|---|---|
| Compute clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz (1.2 GHz for the second grade), setup slack >= 0 | +33.7 ps | +33.6 ps | sign-off slack |
| Hold at FF, 10 ps uncertainty | >= 0 | +7.4 ps | +5.9 ps | sign-off slack |
| Ring clock, scan shift | 100 MHz | met | met | sign-off slack |
| Port budgets, west / east / ring | 50% / 45% of the period, 4 ns | 500 / 450 ps, met | 417 / 375 ps, met by the timing; the sign-off cannot read the budgets (pending), make port-budgets holds them | sign-off sdc, make port-budgets |
| Stall and digit broadcasts | no exception | none covers them; stall +248.5 ps setup, +95.6 ps hold; broadcasts +156.6 and +49.2 ps | stall +161.0 ps setup, +112.0 ps hold; broadcasts +78.2 and +45.4 ps | make path-classes, runs 26 and 36 |
| Batch of 64 pairs | <= 270 product latencies | 208 (41,609 cycles at d = 2) | 208 (41,685 cycles) | sign-off goals |
| Product latency | <= 384/d + 8 cycles from the operand read | 384/d + 7 (199 at d = 2) | the same RTL | mont_mul unit bench |
| Size | about 84,000 cells at d = 2 (ceiling 100,000) | 71,339 synthesized, 82,176 placed | 74,947 synthesized, 87,363 placed | sign-off size, runs 26 and 36 |
| Outline | 4:1, frozen at RTL freeze, die at most 46,112 um2 | core 104.598 x 419.04 um, die 46,112 um2 | the same | sign-off goals |
| Pins | those of release 1.1 | abstract equal to views/bucket_engine_1.1.lef | the same | sign-off rebuilt |
| Utilization after routing | | 56.3% of the core | 57.1% of the core | sign-off placement |
| SLVT share | <= 25% of cells | 3.6% | 12.5% | make measure |
| Static IR drop, SRAMs at 3 mW (3.6 mW at 1.2 GHz) | <= 3% a rail; 0.90% and 0.75% given to the chip | 0.69% | 0.53%, with M5 and M6 straps twice as dense (second build 0.51%) | sign-off ir, goals, run 36 |
| Power at SS on the workload | predicted 50.43 and 61.06 mW; goals 51.1 and 62.3 mW | 49.49 mW (leakage 1.60 mW) | 60.84 mW (leakage 2.24 mW) | sign-off power, goals |
| Mean clk arrival at SS | 250.9 ps of release 1.1, within 10 ps | 254.9 ps | 246.8 ps (second build 251.1 ps) | sign-off clocks, goals, run 36 |
| SRAM clock gates | one per SRAM, driving its clock pin alone | 9 SRAMs behind 9 gates | 9 behind 9 | make sram-gates |
| Routing layers | signals M1 to M7, grid M8 and M9 | no signal above M7 | the same | sign-off routing |
| Clock skew at port registers, SS | | 6.6 ps | 8.8 ps | sign-off clocks |
| Hold buffers | | 1,887 | 1,759 | make hold-buffers, runs 26 and 36 |
| DRC, LVS | clean | 0 violations, 7 of 7 LVS items | 0 violations, 7 of 7 LVS items | sign-off drc, lvs |
| Scan | full, eight chains | 12,822 scan flops in 8 chains; shift simulation passes | the same chains by count; passes | make scan-sim |
| Function at the grade's clock | the locked testbench passes | 12 of 12 runs, netlists too | 10 of 12; limits and infinity fail their own sweep summary at 12:1 (pending), and pass with the sweep scaled | sign-off bench, make test-race-1200 |

## Releases

Release 1.4 is commit 104559f. It adds the 1.2 GHz grade beside the 1.0
GHz grade, from one RTL whose timing fixes change no cycle at a unit's
ports, and both layouts, views and scan chains are new. The 1.0 GHz grade
is signed off (SIGNOFF PASS, 30 checks, run 27). In fresh clones with an
empty build folder its every stage rebuilt to the same netlist and DEF and
`make signoff GRADES=1000` passed with the own checks (runs 30 and 32, the
latter at commit 062fe4c), and `signoff run signoff/bucket_engine.toml
--release` passed on the same DEF (SIGNOFF PASS, 31 checks, run 30). The
1.2 GHz grade was built again at commit 8257dc4 with M6 straps twice as
dense (run 31), and is released as not signed off: in a fresh clone of
commit 904d317 it rebuilt to the same DEF and its whole sign-off ended
SIGNOFF OPEN with 26 checks passed, the goals and the record among them,
open only on the rows of its locked limits and locked bench (run 32), so
its release bars cannot pass. Its own checks passed there but for one arc
of the Liberty view at FF, which was a fault of that check's path choice,
mended at commit 3ed5b6e (run 33). CI passed at commit 1bce5ee in 18
minutes.

Later commits change the Liberty check, the pending list, records and
documents, and no layout, view or limit. At commit 3dcdd17 one fresh clone
rebuilt both grades to the same DEFs (run 34): `make signoff` passed the
1.0 GHz grade with every own check, the 1.2 GHz grade passed every own
check, the Liberty views at SS and FF among them, and ended SIGNOFF OPEN on
its locked rows alone, and `signoff run signoff/bucket_engine.toml
--release` passed (SIGNOFF PASS, 31 checks). CI passed at that commit in
15 minutes. Commits after it, up to 3261bcc, change only records and the
README.

Commit 854eefd builds the 1.2 GHz grade again with M5 straps twice as
dense and with copies of clock gates in its clock tree, as the 1.0 GHz
grade has (run 36). Its drop fell from 0.672% to 0.527%, and a second
build read 0.511% where run 31's had read 0.740%; its mean clk arrival is
246.8 ps (second build 251.1 ps). The whole sign-off of that layout ended
SIGNOFF OPEN on the locked rows alone, with the goals and every own check
passed. The 1.0 GHz grade builds to the same DEF as at release 1.4. The
1.2 GHz grade's hand-off views from this commit on replace those of commit
104559f, which remain the 1.0 GHz grade's. A fresh clone of commit 6a28812
rebuilt the 1.2 GHz grade to the same DEF, `make signoff GRADES=1200`
passed every own check there and ended SIGNOFF OPEN (26 checks passed, the
record among them) on the locked rows alone, and a second clone rebuilt
the 1.0 GHz grade to the DEF of release 1.4 (run 36). CI passed at commit
6e5e252 in 28 minutes. Later commits change only records and the README.

Release 1.3 is commit 6ec3bda, the SRAM clock gates (runs 21 to 24).
Release 1.2 is commit 3ab6484, the function of release 1.1 held in the RTL
and implemented again from synthesis (runs 18 to 20). Release 1.1 is commit
61ba4dd, the infinity flag as a functional ECO on the routed database of
release 1.0, signed off in run 16 and released in run 17. Release 1.0 is
commit f43ad1c (runs 13 and 14). Each is rebuilt and signed off from its own
commit, in a fresh clone beside the locked limits with an empty build
folder:

    git checkout 6ec3bda && make signoff   # release 1.3
    git checkout 3ab6484 && make signoff   # release 1.2
    git checkout 61ba4dd && make signoff   # releases 1.0 and 1.1, both levels
    git checkout f43ad1c && make signoff   # release 1.0

The checkouts of releases 1.3 and before know one grade only. The lock
now holds the limits of the 1.2 GHz grade as well, which those checkouts
predate, so their lock check fails until that file is copied in beside
them. The top-level testbench of release 1.4 is that of release 1.3,
locked.

## Status

RTL freeze is declared at commit d26d3bb, with the outline of its first full
synthesis at 52% starting utilization (core 104.598 x 419.04 um) frozen in
flow/settings.tcl and held by the locked limits as a goal. Both grades of
release 1.4 keep that outline, the floorplan, the grid and the pins of
release 1.0, except that the 1.2 GHz grade has its M5 and M6 straps at half
the pitch inside the same abstract. `make signoff` builds and judges both
grades, one after the other, and passes a grade only on the sign-off's
SIGNOFF PASS line and every own check (the command ends with status 0 on
SIGNOFF OPEN as well, which make signoff took as a pass until run 32);
GRADE=1200 selects the 1.2 GHz grade in every other target.

Closed:

- RTL, reference model, unit benches (four new in release 1.4: the window
  searches, the point port, the bucket port and the inverter decision
  copies), the locked twelve-run top-level testbench with its bank read
  check, and the reset testbench, which pass in both simulators; coverage
  99.76% of lines and 99.25% of branches; mutants 27 of 30 and 18 of 20
  caught, drawn again on the 1.4 RTL, with the survivors of release 1.3.
- The Murphi models of the protocol (make model) and the tests of their
  counterexamples.
- The 1.2 GHz grade measured first (run 25): the 1.3 layout at 833 ps missed
  by up to 141 ps in nine classes, the unchanged RTL built at 833 ps met
  them with 15.9% SLVT. The window compare, the SRAM write selects, the
  point and bucket inputs and the inverter decision were then fixed in the
  RTL, with no exception and no change of cycle behaviour at a unit's
  ports, and the broadcasts and quotient copies left to the repairs (plan
  section 16.2).
- Both grades laid out from synthesis in the frozen outline, and a second
  build of each for the run-to-run noise (runs 26, 29, 31 and 36). Both
  grades copy clock gates beside their registers in the clock tree, and
  the 1.2 GHz grade has its M5 and M6 straps twice as dense (commit
  854eefd). Its drop is 0.527% (second build 0.511%) against its goal of
  0.75%, and its mean clk arrival 246.8 ps (251.1 ps) in the band of 240.9
  to 260.9 ps (run 36), so a rebuild no longer reaches a goal's edge: the
  two builds of run 31, without gate copies and with denser M6 alone, had
  read 0.672% and 0.740% of drop and 253.6 and 260.7 ps, and without gate
  copies the tree's depth, and with it the arrival, changed with the
  placement by up to 35 ps.
- The whole sign-off of the 1.0 GHz grade with the goals on drop, power
  and clock arrival, the rebuilt abstract and 13 faults (SIGNOFF PASS, run
  27), and its fresh-clone rebuilds and release bars (runs 30, 32 and 34); the
  whole sign-off of the 1.2 GHz grade with its own goals (runs 28, 29,
  31 and 36) and its fresh-clone rebuilds (runs 32, 34 and 36), where every check that
  the project controls passes, the goals on drop, power and clock arrival
  among them.
- The hand-off views of both grades (make handoff, GRADE=1200 make handoff)
  with their own checks, the Liberty views at SS and FF of both grades
  among them (runs 33 and 36), and the integration notes with each
  grade's power for 64 copies and the 1.2 GHz grade's budgets, arrival,
  drop share and chains.
- Releases 1.0 to 1.3, signed off and released at their commits.

Open:

- The 1.2 GHz grade is not signed off (runs 31, 32 and 36). Its locked limits give the point and
  bucket budgets both in ns and as shares of the period, which the sign-off
  command refuses (input_pct "in place of input_ns"), so its sdc check
  judges no port budget of the level. The four items are pending rows
  whose reasons start with 'tool:', tried again with signoff 1.6d in runs 33 and 36,
  and make port-budgets stands in. The timing checks themselves pass with
  417 and 375 ps in the SDC.
- The locked runs limits and infinity fail at 0.833 ns on their own sweep
  summary alone: the case sweep is set in clk cycles for a 10:1 clock ratio
  and does not reach both sides of the LIMIT write at 12:1 (0 of 14 points
  closed their batch), as with the release 1.3 RTL. They stay as pending
  rows of the bench and of the netlist simulations. The same runs with the
  sweep scaled to 12:1 (tests/race) pass as an extra bench and in make
  test-race-1200. The coverage and mutant draws of the 1.2 GHz level stop
  on the same runs and are pending rows too. The 1.0 GHz level draws both
  on the same RTL and bench, and the six faults of the infinity flag fail
  the scaled run at 1.2 GHz.
- Five mutants survive the sign-off draw, as in every release. Each fails a
  check outside it: the ring unit bench, the bank read check of the
  simulator runs, the inverter's unit bench or the four-state runs (run 06).
- The reset checks of the testbench expect each reset synchronizer to
  resolve in its first cycle. With +sync_seed the runs reset_compute,
  reset_ring, reset_both and infinity therefore fail in their reset
  sections, while the other eight runs pass.
- A LIMIT write that lands before the first entry of a batch copied from
  deferred entries sets that batch's limit, which the interface
  specification allows, but the race model makes its copy at the batch's
  close and cannot express it, so that case is untested.
- The hand-off netlist is proved against the RTL in two steps, through the
  stitched netlist, because the one-step proof of a netlist with copies of
  clock gates did not end in an hour. The second step assumes that the
  copies of a gate power up alike.
- Hold buffers at the SRAM inputs rose to 1,038 in the 1.0 GHz grade (603
  in release 1.3), since the bank write select now leaves registers and the
  write data paths are shorter against the SRAM's 50 ps hold time (run 26).
- The sign-off DRC of ASAP7 samples windows of the layout, and LVS traces
  metal to pins without extracting devices, as the command does for this
  kit. Paths through the SRAMs and the SRAM power rest on their typical-only
  view.
- No test patterns were generated, and fault coverage is not known.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-tests, the unit benches, the reset testbench with its
failing cases, the sign-off checks lock, design, bench, coverage, mutants
and faults, the flow through scan stitch with its closing checks, the early
sign-off on the placed layout, the floorplan check with its failing case,
the equivalence proof of the stitched netlist against the RTL, the scan
shift and reset checks on the stitched netlist, and the SRAM gate check with
its failing cases on the placed layout, all for the 1.0 GHz grade. For the
1.2 GHz grade it runs the sign-off checks lock, design and bench at 0.833
ns, the race runs scaled to 12:1, the flow through scan stitch with the
same closing checks, the early sign-off and the equivalence proof, and the
scan shift and SRAM gate checks. Other targets, each for the grade that
GRADE selects (1000 by default, or 1200):

| Target | What it does |
|---|---|
| `make place`, `make final gds` | synthesis to detailed placement; clock tree, routing, ECO stage, filler and GDS |
| `make signoff` | for both grades in turn, rebuilds every stage to GDS, runs the sign-off command and the own checks with their failing cases; passes only on SIGNOFF PASS |
| `make signoff-level` | the same for the grade that GRADE selects |
| `make handoff` | GDS, LEF, Liberty at SS and FF, scan netlist, SPEF and SDC in build/handoff (build/handoff_1200) |
| `make handoff-check`, `make handoff-check-bad` | own checks of the hand-off views: Liberty against flat timing, LEF against the final DEF, netlist proof in two steps and scan shift, SDC on the hand-off netlist; and their bad cases |
| `make measure`, `make scan-sim`, `make xcheck` | clock skew and insertion, utilization and SLVT share; scan shift through all chains; no unknown control output after reset |
| `make path-classes`, `make hold-buffers`, `make clock-tree-report` | worst path of each timing class at SS and FF in both modes; hold buffers by endpoint class; the clock tree as built |
| `make sram-gates`, `make sram-gates-bad` | one clock gate per SRAM, driving its clock pin alone, with its enable and ce_in from one driver; and the two failing cases |
| `make sram-inputs`, `make sram-activity` | slack at every SRAM input and gate enable by mode and corner; the share of workload cycles in which each SRAM is enabled, and the predicted power |
| `make test-resets`, `make test-resets-bad` | reset testbench: each reset at its minimum, first accesses, crossings, late synchronizer resolution, random start; its failing cases |
| `make eco`, `make congestion-picture` | the post-route ECO stage; the nets through the global-route edges over capacity |
| `make test-bench`, `make test-bench-verilator` | the twelve runs of the top-level testbench, with the bank read check in the simulator runs |
| `make bench-cases` | the cases of tests/cases from the generators, those of the 12:1 race runs included |
| `make test-race-1200` | the runs limits and infinity with the LIMIT race swept at a 12:1 clock ratio |
| `make port-budgets`, `make port-budgets-bad` | every pt_* and bk_* delay of the written functional SDC against the limits; and a cut budget that must fail |
| `make power-groups` | workload power by group from a sign-off power report |
| `make drop-sensitivity` | static drop of the final layout with the resistance of some layers halved, as a guide to denser straps (a diagnostic) |
| `make model` | the two Murphi models of the protocol (outside CI) |

Required tools: the machine's `signoff` command, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions; OpenROAD and KLayout
(pictures and the GDS merge); Verilator; Python 3 with sympy; rumur for
`make model`. `build/` holds every result and is rebuilt from the committed
files.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog RTL, one module per file |
| tb/ | top-level testbench, unit benches, scan and reset checks, cell models for simulation |
| model/ | field and engine reference models, case generators, Murphi models |
| tests/cases/ | generated test inputs, each with its generator named |
| tests/race/ | generator of the race cases at the 1.2 GHz grade's clock ratio |
| tests/faults/ | faults of the infinity flag, the SRAM clock gates and the release 1.4 logic for the sign-off's faults check |
| tests/power/ | the SRAM enable counter bound into the workload run |
| constraints/ | SDC by mode (func, shift) and grade (func.sdc, func_1200.sdc) |
| flow/ | layout stages in OpenROAD commands, settings by stage |
| views/ | the abstract of release 1.1, whose pins releases 1.2 to 1.4 keep |
| scripts/ | own checks of the layout and the integration tables |
| signoff/ | sign-off configurations of both levels, the locked limits and the pending rows |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes, design review |
| tools/ | everything that names a tool of the flow |
