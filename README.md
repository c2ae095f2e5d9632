# bucket_engine

`bucket_engine` is the affine batched-inversion bucket engine of the Redroot-MSM
zero-knowledge proving chip. It adds BLS12-377 G1 points into 128 buckets of a
13-bit window, pairs each new point with its bucket's sum, and shares one field
inversion among up to 64 additions of a batch. The block is one flat ASAP7 macro
with nine 256 x 128 SRAMs, closed at 1.0 GHz at SS (0.63 V, 100 C, 5% OCV), in a
4:1 north-south outline. Its behaviour at the ports is specified in
[doc/interface.rst](doc/interface.rst), and its implementation in
[doc/plan.rst](doc/plan.rst). Release 1.3 gates each SRAM's clock with its
own enable, which takes the workload power from 74.0 mW to 50.3 mW, with the
function, pins, outline and limits of release 1.2.

<img src="doc/images/bucket_engine.png" alt="Routed layout" width="120">

The picture shows the routed block of release 1.3: bank SRAMs on the west
edge, the bucket memory on the east edge, the arithmetic in the middle
channel. It is made by `make picture` from the final layout.

## Targets and results

The targets of the specification are set against the measured results of
release 1.3 in the following table. The figures come from the whole sign-off
run of release 1.3 (run 23, commit 342ba65, the layout of commit 86b1df1,
runs/signoff.csv) and the project's own checks on the same layout (run 22),
unless the last column names another run of [runs/](runs/). Run 22 compares
each figure with release 1.2.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, setup slack >= 0 | +32.2 ps | sign-off slack |
| Hold at FF, 10 ps uncertainty | >= 0 | +5.7 ps (+21.2 ps at SS) | sign-off slack, make path-classes |
| Ring clock, scan shift | 100 MHz | met | sign-off slack |
| Port budgets | 500 ps west, 450 ps east, 4 ns ring | met, from the mean clock arrival (245 ps at SS) | sign-off sdc, clocks, slack |
| Stall and digit broadcasts | no exception | none covers them; stall +308.5 ps setup at SS and +135.1 ps hold at FF, broadcasts +118.6 and +67.2 ps | make path-classes, run 22 |
| SRAM inputs and SRAM gate enables | | inputs +85.1 ps setup at SS and +18.8 ps hold at FF; enables +130.3 and +79.2 ps | make path-classes, make sram-inputs, run 22 |
| Batch of 64 pairs | <= 270 product latencies | 208 (41,609 cycles at d = 2) | sign-off goals |
| Product latency | <= 384/d + 8 cycles from the operand read | 384/d + 7 (199 at d = 2) | mont_mul unit bench |
| Size | about 84,000 cells at d = 2, corrected from the first estimate of 50,000 (ceiling 100,000) | 73,101 synthesized, 84,216 placed | plan section 10, sign-off size, placement |
| Outline | 4:1, frozen at RTL freeze, die at most 46,112 um2 | core 104.598 x 419.04 um (4.01:1), die 46,112 um2 | sign-off goals, flow/settings.tcl |
| Pins | those of release 1.1 | abstract equal to views/bucket_engine_1.1.lef | sign-off rebuilt |
| Utilization after routing | | 56.4% of the core | make measure |
| SLVT share | <= 25% of cells | 7.2% | make measure |
| Static IR drop, 3 mW a SRAM | <= 3% a rail; 0.90% given to the chip | 0.82% | sign-off ir, goals |
| Power at SS on the workload | predicted 50.10 mW, goal 51.1 mW | 50.3 mW (SRAM clock pins 0.35 mW, 1.89 mW leakage) | sign-off power, goals, run 21 |
| Mean clk arrival at SS | 250.9 ps of release 1.1, within 10 ps | 245.1 ps | sign-off clocks, goals |
| SRAM clock gates | one per SRAM, driving its clock pin alone, enable and ce_in from one driver | 9 SRAMs behind 9 gates | make sram-gates |
| Routing layers | signals M1 to M7, grid M8 and M9 | no signal above M7 | sign-off routing |
| Clock skew and insertion at SS | | 22.7 ps at port registers; registers and SRAMs 249 to 280 ps late | sign-off clocks, make clock-tree-report |
| Hold buffers | | 1,288 (1,153 in release 1.2) | make hold-buffers, run 22 |
| DRC, LVS | clean | 0 violations, 7 of 7 LVS items | sign-off drc, lvs |
| Scan | full, eight chains | 12,760 scan flops in 8 chains; shift simulation passes | make scan-sim |
| Records at infinity | taken and discarded, no count | the infinity run passes; six faults of the flag each fail it | sign-off bench, faults |

## Releases

Release 1.3 is commit 6ec3bda. It gates each SRAM's clock with its own
enable, and its layout, views and scan chains are new. Its figures come from
the whole sign-off run of run 23, which ended in SIGNOFF PASS (30 checks,
rebuilt, goals and nine faults included); the layout inputs have not changed
since. In a fresh clone of commit 6ec3bda with an empty build folder, every
stage was rebuilt with the same netlists and DEF, `make signoff` passed
(SIGNOFF PASS with 31 checks, the record check included, and the own
checks), `signoff run signoff/bucket_engine.toml --release` passed, and CI
passed in 9 min 30 s (run 24). Later commits change only records and
documents.

Release 1.2 is commit 3ab6484, the function of release 1.1 held in the RTL
and implemented again from synthesis (runs 18 to 20). Release 1.1 is commit
61ba4dd, the infinity flag as a functional ECO on the routed database of
release 1.0, signed off in run 16 and released in run 17. Release 1.0 is
commit f43ad1c (runs 13 and 14). Each is rebuilt and signed off from its own
commit, in a fresh clone beside the locked limits with an empty build
folder:

    git checkout 3ab6484 && make signoff   # release 1.2
    git checkout 61ba4dd && make signoff   # releases 1.0 and 1.1, both levels
    git checkout f43ad1c && make signoff   # release 1.0

Release 1.2's checkout no longer builds releases 1.0 and 1.1: the patches,
the ECO's configuration and script and their make targets left the tree,
and their run records stay in runs/. The top-level testbench of release 1.3
is that of release 1.2, unchanged.

## Status

RTL freeze is declared at commit d26d3bb, with the outline of its first full
synthesis at 52% starting utilization (core 104.598 x 419.04 um) frozen in
flow/settings.tcl and held by the locked limits as a goal. Release 1.3 keeps
that outline, the floorplan, the grid and the pins of release 1.0. Its RTL
adds a clock gate to each SRAM wrapper, and its clock tree script puts each
gate where the SRAM's clock buffer stood (run 22).

Closed:

- RTL, reference model, unit benches (now with the SRAM clock gate bench),
  the twelve-run top-level testbench with its bank read check, and the
  reset testbench (runs 06 and 07), which pass in both simulators; coverage
  99.75% of lines and 99.62% of branches; mutants 27 of 30 and 18 of 20
  caught, drawn again on the 1.3 RTL.
- The Murphi models of the protocol (make model) and the tests of their
  counterexamples.
- Release 1.3: the slack at every SRAM input of release 1.2 read before the
  change (run 21), the enable shares and the predicted power, the layout
  rebuilt from synthesis with the SRAM gates in place of the SRAM clock
  buffers (run 22), and its whole sign-off (SIGNOFF PASS, run 23) with the
  goals on drop, power (51.1 mW) and clock arrival, the rebuilt abstract,
  the six faults of the infinity flag and three faults of the SRAM gates.
- The structural check of the SRAM gates on the placed layout in CI and on
  the final layout in make signoff, with its two failing cases.
- The hand-off views of release 1.3 (make handoff) with their Liberty, LEF,
  netlist and SDC checks (make handoff-check), and the integration notes
  with the power per copy, the SRAMs in shift and capture, and the new chain
  table.
- Releases 1.0, 1.1 and 1.2, signed off and released at their commits.

Open:

- Five mutants survive the sign-off draw, as in every release. Each fails a
  check outside it: the ring unit bench, the bank read check of the
  simulator runs, the inverter's unit bench or the four-state runs (run 06).
  The draw takes no mutant in the infinity flag or the SRAM gates, which the
  faults of the sign-off configuration cover.
- The reset checks of the testbench expect each reset synchronizer to
  resolve in its first cycle. With +sync_seed the runs reset_compute,
  reset_ring, reset_both and infinity therefore fail in their reset
  sections (for example "pt_ready still low four cycles after the compute
  reset ended"), while the other eight runs pass.
- A LIMIT write that lands before the first entry of a batch copied from
  deferred entries sets that batch's limit, which the interface
  specification allows, but the race model makes its copy at the batch's
  close and cannot express it, so that case is untested.
- The hand-off netlist is proved against the RTL in two steps, through the
  stitched netlist, because the one-step proof of a netlist with copies of
  clock gates did not end in an hour. The second step assumes that the
  copies of a gate power up alike.
- Hold buffers rose from 1,153 to 1,288, 143 of them at SRAM inputs, where
  the SRAM clock branch now meets the launch registers' branches higher up
  the tree; why was not traced (run 22). The scan chains are stitched by
  clock gate before the tree builder copies the gates, which keeps about
  380 buffers on scan links.
- Setup at SS fell from +42.3 to +32.2 ps, on a sequencer compare path that
  synthesis mapped anew, and the quotient copies lost up to 71 ps (run 22).
  Both are traced to synthesis and repair, not to the gates.
- The sign-off DRC of ASAP7 samples windows of the layout, and LVS traces
  metal to pins without extracting devices, as the command does for this
  kit. Paths through the SRAMs and the SRAM power rest on their typical-only
  view.
- Hold at FF keeps 5.7 ps, less than before the hold repair was cut to a
  5 ps margin (run 09).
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
its failing cases on the placed layout. Other targets:

| Target | What it does |
|---|---|
| `make place`, `make final gds` | synthesis to detailed placement; clock tree, routing, ECO stage, filler and GDS |
| `make signoff` | rebuilds every stage to GDS, runs the sign-off command and the own checks with their failing cases |
| `make handoff` | GDS, LEF, Liberty at SS and FF, scan netlist, SPEF and SDC in build/handoff |
| `make handoff-check`, `make handoff-check-bad` | own checks of the hand-off views: Liberty against flat timing, LEF against the final DEF, netlist proof in two steps and scan shift, SDC on the hand-off netlist; and their bad cases |
| `make measure`, `make scan-sim`, `make xcheck` | clock skew and insertion, utilization and SLVT share; scan shift through all chains; no unknown control output after reset |
| `make path-classes`, `make hold-buffers`, `make clock-tree-report` | worst path of each timing class at SS and FF in both modes; hold buffers by endpoint class; the clock tree as built |
| `make sram-gates`, `make sram-gates-bad` | one clock gate per SRAM, driving its clock pin alone, with its enable and ce_in from one driver; and the two failing cases |
| `make sram-inputs`, `make sram-activity` | slack at every SRAM input and gate enable by mode and corner; the share of workload cycles in which each SRAM is enabled, and the predicted power |
| `make test-resets`, `make test-resets-bad` | reset testbench: each reset at its minimum, first accesses, crossings, late synchronizer resolution, random start; its failing cases |
| `make eco`, `make congestion-picture` | the post-route ECO stage; the nets through the global-route edges over capacity |
| `make test-bench`, `make test-bench-verilator` | the twelve runs of the top-level testbench, with the bank read check in the simulator runs |
| `make bench-cases` | the cases of tests/cases from the generator |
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
| tests/faults/ | faults of the infinity flag and of the SRAM clock gates for the sign-off's faults check |
| tests/power/ | the SRAM enable counter bound into the workload run |
| constraints/ | SDC by mode (func, shift) |
| flow/ | layout stages in OpenROAD commands, settings by stage |
| views/ | the abstract of release 1.1, whose pins releases 1.2 and 1.3 keep |
| scripts/ | own checks of the layout and the integration tables |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes, design review |
| tools/ | everything that names a tool of the flow |
