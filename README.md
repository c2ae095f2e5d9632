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

The picture shows the routed block of the 1.2 GHz grade of release 1.5
(layout of commit 27c14d7, run 37): bank SRAMs on the west edge, the
bucket memory on the east edge, the arithmetic in the middle channel. The
1.0 GHz grade's is doc/images/bucket_engine.png. Both are made by `make
picture` (with GRADE=1200 for the second) from the final layouts.

## Targets and results

The targets of the specification are set against the measured results of
both grades of release 1.5 in the following table. The figures come from
the whole sign-off runs of run 37 (levels bucket_engine and
bucket_engine_1200), on the layouts built at commit 27c14d7, and from the
own checks on the same layouts, unless the last column names another run of
[runs/](runs/). Both grades are signed off (SIGNOFF PASS). Later commits
change no layout input.

| Target | Specification | 1.0 GHz grade | 1.2 GHz grade | Source |
|---|---|---|---|---|
| Compute clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz (1.2 GHz for the second grade), setup slack >= 0 | +25.8 ps | +15.8 ps | sign-off slack |
| Hold at FF, 10 ps uncertainty | >= 0 | +6.9 ps | +5.1 ps | sign-off slack |
| Ring clock, scan shift | 100 MHz, every mode timed | met; scan_en and the reset pins timed in shift | met, the same | sign-off slack |
| Port budgets, west / east / ring | 50% / 45% of the period, 4 ns | 500 / 450 ps, met | 417 / 375 ps, met | sign-off sdc |
| Stall and digit broadcasts | no exception | none covers them; stall +259.7 ps setup, +136.2 ps hold; broadcasts +105.8 and +55.5 ps | stall +112.2 ps setup, +110.0 ps hold; broadcasts +77.2 and +53.3 ps | make path-classes |
| Batch of 64 pairs | <= 270 product latencies | 208 (41,609 cycles at d = 2) | 208 (41,685 cycles) | sign-off goals |
| Product latency | <= 384/d + 8 cycles from the operand read | 384/d + 7 (199 at d = 2) | the same RTL | mont_mul unit bench |
| Size | about 50,000 cells and nine 256 x 128 SRAMs | missed: 71,269 cells synthesized (43% over) and 82,463 placed (65% over) at d = 2, the smallest allowed digit width, so no allowed width reaches the target; the plan's re-estimate of about 84,000 is met, under the ceiling of 100,000 | missed: 75,083 synthesized (50% over) and 87,619 placed (75% over) | sign-off size |
| Outline | 4:1, frozen at RTL freeze, die at most 46,112 um2 | core 104.598 x 419.04 um, die 46,112 um2 | the same | sign-off goals |
| Pins | those of release 1.1 | abstract equal to views/bucket_engine_1.1.lef | the same | sign-off rebuilt |
| Utilization after routing | | 56.4% of the core | 57.3% of the core | sign-off placement |
| SLVT share | <= 25% of cells | 3.8% | 9.6% | make measure |
| Static IR drop, SRAMs at 3 mW (3.6 mW at 1.2 GHz) | <= 3% a rail; 0.90% and 0.75% given to the chip | 0.60% | 0.48% | sign-off ir, goals |
| Power at SS on the workload | predicted 50.43 and 61.06 mW; goals 51.1 and 62.3 mW | 49.54 mW (leakage 1.62 mW) | 60.55 mW (leakage 2.06 mW) | sign-off power, goals |
| Mean clk arrival at SS | 250.9 ps of release 1.1, within 10 ps | 241.6 ps, 0.7 ps inside the band | 260.0 ps, 0.9 ps inside the band | sign-off clocks, goals |
| SRAM clock gates | one per SRAM, driving its clock pin alone | 9 SRAMs behind 9 gates | 9 behind 9 | make sram-gates |
| Routing layers | signals M1 to M7, grid M8 and M9 | no signal above M7 | the same | sign-off routing |
| Clock skew at port registers, SS | | 16.8 ps | 20.5 ps | sign-off clocks |
| Hold buffers | | 2,154 | 2,115 | make hold-buffers |
| DRC, LVS | clean | 0 violations, 7 of 7 LVS items | 0 violations, 7 of 7 LVS items | sign-off drc, lvs |
| Scan | full, eight chains | 12,822 scan flops in 8 chains; shift simulation passes | the same chains by count; passes | make scan-sim |
| Function at the grade's clock | the locked testbench passes | 12 of 12 runs, netlists too; coverage 99.76% of lines, 99.25% of branches; mutants 26 of 30 and 17 of 20 | 12 of 12 runs, netlists too; coverage 99.76% of lines, 99.25% of branches; mutants 26 of 30 and 17 of 20 | sign-off bench, gatesim, coverage, mutants |

## Releases

Release 1.5 is prepared on main, with the RTL, constraints, scripts and
tests of commit d69c1cd and the layouts of commit 27c14d7. A LIMIT write
that reaches the compute logic in mid-record now takes effect at once, also
while a last beat is held, where release 1.4 held it until the record had
been decided (interface specification, section 5.2). Mode shift now times
scan_en and the reset pins, and the 1.2 GHz grade's locked limits give its
port budgets in ns alone. Both grades were laid out again at commit 27c14d7
and both are signed off: `signoff run` ended SIGNOFF PASS for the 1.0 GHz
grade with 30 checks and for the 1.2 GHz grade with 30 (run 37), the first
pass of that grade. Their hand-off views and scan chains replace those of
release 1.4 (integration notes, section 14). In a fresh clone of commit
f49c923 with an empty build folder both grades rebuilt to the same netlists
and DEFs (DEF sha256 fa99434a and 1a1ec618). The release bars (`signoff run
... --release`) were not run for release 1.5. CI passed at commit d69c1cd
in 36 minutes.

Release 1.4 is commit 104559f. It added the 1.2 GHz grade beside the 1.0
GHz grade from one RTL. The 1.0 GHz grade was signed off and passed the
release bars (runs 27 and 30). The 1.2 GHz grade was released as not signed
off, since its level was open on rows of its locked limits and locked
bench, and was built again at commit 854eefd with denser M5 straps and
clock gate copies (run 36). Release 1.3 is commit 6ec3bda, the SRAM clock
gates (runs 21 to 24). Release 1.2 is commit 3ab6484, the function of
release 1.1 held in the RTL and implemented again from synthesis (runs 18
to 20). Release 1.1 is commit 61ba4dd, the infinity flag as a functional
ECO on the routed database of release 1.0, signed off in run 16 and
released in run 17. Release 1.0 is commit f43ad1c (runs 13 and 14). Each
is rebuilt and signed off from its own commit, in a fresh clone beside the
locked limits with an empty build folder:

    git checkout 104559f && make signoff GRADES=1000   # release 1.4
    git checkout 6ec3bda && make signoff               # release 1.3
    git checkout 3ab6484 && make signoff               # release 1.2
    git checkout 61ba4dd && make signoff               # releases 1.0 and 1.1, both levels
    git checkout f43ad1c && make signoff               # release 1.0

The lock now holds the 1.2 GHz grade's limits in ns alone, which the
checkouts of release 1.4 and before predate, so their lock check fails
until the files of their time are copied in beside them. The checkouts of
releases 1.3 and before know one grade only.

## Status

RTL freeze is declared at commit d26d3bb, with the outline of its first full
synthesis at 52% starting utilization (core 104.598 x 419.04 um) frozen in
flow/settings.tcl and held by the locked limits as a goal. Both grades keep
that outline, the floorplan, the grid and the pins of release 1.0, except
that the 1.2 GHz grade has its M5 and M6 straps at half the pitch inside
the same abstract. `make signoff` builds and judges both grades, one after
the other, and passes a grade only on the sign-off's SIGNOFF PASS line and
every own check; GRADE=1200 selects the 1.2 GHz grade in every other
target.

Closed:

- RTL, reference model, unit benches (among them the directed bench of a
  LIMIT written against a held last beat, with a sweep across the beat's
  release), the locked twelve-run top-level testbench with its bank read
  check at both grades' clocks, and the reset testbench, which pass in both
  simulators. Coverage 99.76% of lines and 99.25% of branches at 1.0 GHz
  (99.76% of lines, 99.25% of branches at 1.2 GHz); mutants 26 of 30 and 17 of 20 caught at 1.0 GHz
  (26 of 30 and 17 of 20 at 1.2 GHz).
- The Murphi models of the protocol (make model) and the tests of their
  counterexamples.
- A LIMIT that reaches the compute logic in mid-record takes effect at
  once, also while a last beat is held. The locked LIMIT sweeps reach both
  sides of the last beat at both clocks (9 of 14 and 4 of 14 points closed
  their batch at 1.0 and 1.2 GHz), and three faults of the rule each fail
  the directed bench (run 37).
- scan_en and the reset pins are timed in mode shift at SS and FF, and met
  (integration notes, section 14.2).
- Both grades laid out from synthesis in the frozen outline (run 37), and
  their whole sign-off with the goals on drop, power and clock arrival,
  the rebuilt abstract and 14 faults: SIGNOFF PASS at both levels. The two
  faults added after those runs for the new mutant survivors pass with the
  others, 16 of 16 at both levels (`--only faults`). The sdc check judges
  every port budget of both grades.
- The hand-off views of both grades (make handoff, GRADE=1200 make handoff)
  with their own checks, the Liberty views at SS and FF among them (run
  37), and the integration notes with each grade's power for 64 copies,
  budgets, arrival, drop share, chains and shift-mode timing.
- Releases 1.0 to 1.3 signed off and released at their commits, and the
  1.0 GHz grade of release 1.4.

Open:

- The size target of the requirements, about 50,000 cells, is missed in
  both grades at the smallest allowed digit width (Size row). The plan
  re-estimated the block at about 84,000 cells, which it meets.
- The mean clk arrival lies 0.7 ps inside the lower edge of its goal band
  (240.9 to 260.9 ps) in the 1.0 GHz grade (241.6 ps) and 0.9 ps inside the
  upper edge in the 1.2 GHz grade (260.0 ps). A rebuild of the 1.2 GHz
  grade moved its arrival by about 4 ps (run 36), so a rebuild of either
  layout can leave the band.
- Seven mutants survive the sign-off draw of the 1.0 GHz grade. Five are
  those of every release, each failing a check outside the draw: the ring
  unit bench, the bank read check of the simulator runs, the inverter's
  unit bench or the four-state runs (run 06). Two are in the release term
  of the LIMIT wait, and each fails the LIMIT hold bench, as faults of the
  sign-off (run 37).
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
- Hold buffers at the SRAM inputs are 1,400 in the 1.0 GHz grade and 1,251
  in the 1.2 GHz grade, since the bank write select leaves registers and
  the write data paths are short against the SRAM's 50 ps hold time.
- The sign-off DRC of ASAP7 samples windows of the layout, and LVS traces
  metal to pins without extracting devices, as the command does for this
  kit. Paths through the SRAMs and the SRAM power rest on their typical-only
  view.
- No test patterns were generated, and fault coverage is not known.
- The release bars of release 1.5 were not run, and the sign-off of its
  fresh-clone rebuild was not run either (the rebuild gave the same DEFs).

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
| tests/faults/ | faults of the infinity flag, the SRAM clock gates, the release 1.4 logic and the LIMIT wait for the sign-off's faults check |
| tests/power/ | the SRAM enable counter bound into the workload run |
| constraints/ | SDC by mode (func, shift) and grade (func.sdc, func_1200.sdc) |
| flow/ | layout stages in OpenROAD commands, settings by stage |
| views/ | the abstract of release 1.1, whose pins releases 1.2 to 1.5 keep |
| scripts/ | own checks of the layout and the integration tables |
| signoff/ | sign-off configurations of both levels, the locked limits and the pending rows |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes, design review |
| tools/ | everything that names a tool of the flow |
