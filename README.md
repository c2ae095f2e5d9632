# bucket_engine

`bucket_engine` is the affine batched-inversion bucket engine of the Redroot-MSM
zero-knowledge proving chip. It adds BLS12-377 G1 points into 128 buckets of a
13-bit window, pairs each new point with its bucket's sum, and shares one field
inversion among up to 64 additions of a batch. The block is one flat ASAP7 macro
with nine 256 x 128 SRAMs, closed at 1.0 GHz at SS (0.63 V, 100 C, 5% OCV), in a
4:1 north-south outline. Its behaviour at the ports is specified in
[doc/interface.rst](doc/interface.rst), and its implementation in
[doc/plan.rst](doc/plan.rst). Release 1.1 adds a flag for the point at
infinity, as a functional ECO on the routed layout of release 1.0.

<img src="doc/images/bucket_engine.png" alt="Routed layout" width="120">

The picture shows the routed block: bank SRAMs on the west edge, the bucket
memory on the east edge, the arithmetic in the middle channel. It is made by
`make picture` from the final layout. The close-up below (`make
eco1-picture`, run 15) shows the seven cells of the release 1.1 ECO beside
the point port logic, with the nets that were routed again.

<img src="doc/images/eco1.png" alt="Release 1.1 ECO" width="300">

## Targets and results

The targets of the specification are set against the measured results of
release 1.1 in the following table. The figures come from the whole sign-off
run of release 1.1 (run 16, commit d71cb9b, the ECO on the 1.0 layout of
commit 590d350, runs/signoff.csv) and the project's own checks on the same
layout, unless the last column names another run of [runs/](runs/). Release
1.0 gave the same figures within 1 ps and 0.1 mW (run 13).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, setup slack >= 0 | +37.8 ps | sign-off slack |
| Hold at FF, 10 ps uncertainty | >= 0 | +5.9 ps (+21.4 ps at SS) | sign-off slack |
| Ring clock, scan shift | 100 MHz | met (+1,396 ps in shift) | sign-off slack |
| Port budgets | 500 ps west, 450 ps east, 4 ns ring | met, from the mean clock arrival (251 ps at SS) | sign-off sdc, clocks, slack |
| Stall and digit broadcasts | no exception | none covers them; stall +262.6 ps setup at SS and +98.5 ps hold at FF, broadcasts +140.1 and +45.9 ps | make eco1-report, run 15 |
| Batch of 64 pairs | <= 270 product latencies | 208 (41,609 cycles at d = 2) | sign-off goals |
| Product latency | <= 384/d + 8 cycles from the operand read | 384/d + 7 (199 at d = 2) | mont_mul unit bench |
| Size | about 84,000 cells at d = 2, corrected from the first estimate of 50,000 (ceiling 100,000) | 73,514 synthesized from the 1.1 RTL, 84,549 placed | plan section 10, sign-off size, placement |
| Outline | 4:1, frozen at RTL freeze, die at most 46,112 um2 | core 104.598 x 419.04 um (4.01:1), die 46,112 um2 | sign-off goals, flow/settings.tcl |
| Utilization after routing | | 56.6% | sign-off placement |
| SLVT share | <= 25% of cells | 9.6% | make measure |
| Static IR drop, 3 mW a SRAM | <= 3% a rail | 0.88% | sign-off ir |
| Routing layers | signals M1 to M7, grid M8 and M9 | no signal above M7 | sign-off routing |
| Clock skew and insertion at SS | | 29.2 ps at port registers; flops 253 to 278 ps late, SRAMs 224 to 274 ps | sign-off clocks, make clock-tree-report |
| Hold buffers | | 796 (3,488 before run 09), none added by the ECO | make hold-buffers, runs 09 and 15 |
| DRC, LVS | clean | 0 violations, 7 of 7 LVS items | sign-off drc, lvs |
| Scan | full, eight chains | 12,760 scan flops in 8 chains (chain 0 at 1,815), shift simulation passes | make scan-sim |
| Power at SS on the workload | | 74.6 mW (2.18 mW leakage) | sign-off power |
| Release 1.1 change | bounds of the ECO configuration | 7 cells added (<= 12), 2 removed (<= 2), 0 moved, 17 nets rerouted (<= 20) | sign-off frozen and goals |
| Records at infinity | taken and discarded, no count | twelve testbench runs pass; the infinity run fails on the 1.0 RTL | sign-off bench, make eco1-bench-on-1.0 |

## Releases

Release 1.1 is commit 61ba4dd. It adds the infinity flag of the interface
specification (section 3.2) as a functional ECO on the routed database of
release 1.0, with its own sign-off configuration,
signoff/bucket_engine_eco1.toml, under the same locked limits. Its figures
come from the whole sign-off run of run 16 on commit d71cb9b, which ended in
SIGNOFF PASS (29 checks, frozen and goals included); later commits change
only make targets, documents and records. In a fresh clone, every stage of
both releases was rebuilt to GDS with the same netlists, `signoff run
signoff/bucket_engine_eco1.toml --release` passed (30 checks, release true),
and `make signoff` passed on both levels with the own checks (run 17). CI
passed at the same commit in 9 min 23 s.

Release 1.0 is commit f43ad1c. In a fresh clone with an empty build folder,
`make signoff` rebuilt every stage to GDS and the hand-off views, the whole
sign-off ended in SIGNOFF PASS (29 checks, the record check matching run
13) and the own checks passed; `signoff run signoff/bucket_engine.toml
--release` then passed as well (run 14). Release 1.0 is still built and
signed off from this checkout: its RTL, testbench, cases and model are
unchanged, and `make signoff` runs both levels.

## Status

RTL freeze is declared at commit d26d3bb, with the outline of its first full
synthesis at 52% starting utilization (core 104.598 x 419.04 um) frozen in
flow/settings.tcl and held by the locked limits as a goal. Later layout
changes, all within that outline, are the clock root at the core centre,
scan chains stitched by clock gate, hold repair at a 5 ps margin, a
post-route ECO stage, a density band beside the inner bank column and
south ports aligned under their north partners (runs 09, 11 and 12). After
release 1.0 the RTL changes only through the patches of eco/eco1, and the
layout only through the ECO of flow/eco1.tcl (runs 15 and 16).

Closed:

- RTL, reference model, unit benches, the eleven-run top-level testbench
  with its bank read check, and the reset testbench (runs 06 and 07), which
  pass in both simulators; coverage 99.75% of lines and 99.62% of
  branches; mutants 27 of 30 and 18 of 20 caught.
- The Murphi models of the protocol (make model) and the tests of their
  counterexamples.
- The routed layout with GDS, the hand-off views (make handoff) and their
  own checks (make handoff-check, run 08).
- Sign-off of release 1.0: the whole `signoff run` on commit b437dfd ends in
  SIGNOFF PASS and the own checks pass on the same layout (run 13).
- The worst path of each timing class at both corners and modes (run 10),
  the hold buffers by class with the fix of the largest class (run 09), the
  clock tree as built and at the centre (run 09), and the ECO stage (run
  11).
- Release 1.1: the patches, the twelve-run testbench with the infinity run,
  which fails on the 1.0 RTL, the layout ECO with 7 cells added, 2 removed
  and none moved, its views with a LEF equal to 1.0's, and its whole
  sign-off (SIGNOFF PASS, run 16) with the own checks of the ECO layout.
- The interface specification states the counter snapshot age that holds
  when a synchronizer resolves late (six ring cycles), and the plan states
  the corrected planned size (about 84,000 cells at d = 2).
- The infinity run sends records at infinity under output back-pressure,
  with gaps and stalls at the source, in a LIMIT race sweep and during ring
  resets. The LIMIT race operation carries the infinity flag in a field of
  its own. The ring unit bench checks the counter snapshot age against six
  ring cycles with late synchronizers at both ring speeds, and the drops and
  infinity runs read DROPS at that age after a dropped record.

Open:

- Global routing ends with six gcell edges over the layer reserve by one
  track each, all with free tracks, which detailed routing clears with no
  violation. The cause is the point data that runs from the point port to
  every SRAM row of both banks, in one bundle beside the bank write-data
  logic, and removing it would need an RTL change (run 12).
- Five mutants survive the sign-off draw, in both releases. Each fails a
  check outside it: the ring unit bench, the bank read check of the
  simulator runs, the inverter's unit bench or the four-state runs (run 06).
  No drawn mutant fell in the new logic of release 1.1, which six hand-made
  mutants cover instead (run 16).
- The reset checks of the testbench expect each reset synchronizer to
  resolve in its first cycle. With +sync_seed the runs reset_compute,
  reset_ring, reset_both and infinity therefore fail in their reset
  sections (for example "pt_ready still low four cycles after the compute
  reset ended"), while the other eight runs pass.
- The sign-off DRC of ASAP7 samples windows of the layout, and LVS traces
  metal to pins without extracting devices, as the command does for this
  kit. Paths through the SRAMs rest on their typical-only timing view.
- Hold at FF keeps 5.9 ps, less than before the hold repair was cut to a
  5 ps margin (run 09).
- In the ECO layout, the hold at SS into pt_ready fell by 10.3 ps (to
  154.5 ps) on a path that the ECO did not touch, for a cause not traced
  (run 15).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-tests, the unit benches, the reset testbench with its
failing cases, the sign-off checks lock, design, bench, coverage and mutants,
the same for release 1.1 with lock, design and bench, the patched model's
self-tests and the 1.1 testbench on the 1.0 RTL, which must fail, the flow
through scan stitch with its closing checks, the early sign-off on the placed layout, the floorplan check
with its failing case, the equivalence proof of the placed netlist against the
RTL, and the scan shift and reset checks on the stitched netlist. Other targets:

| Target | What it does |
|---|---|
| `make place`, `make final gds` | synthesis to detailed placement; clock tree, routing, ECO, filler and GDS |
| `make signoff` | rebuilds every stage to GDS and the release 1.1 ECO, runs the sign-off command on both levels and the own checks of both |
| `make eco1` | patched sources in build/eco1/src, their synthesis, the layout ECO on the routed 1.0 database, and its GDS |
| `make eco1-bench`, `make eco1-bench-on-1.0` | the twelve runs of the 1.1 testbench on the patched RTL; its infinity run on the 1.0 RTL, which must fail |
| `make eco1-checks` | own checks of the ECO layout: views and their checks, LEF equal to 1.0's, scan shift with the ECO's chain summary and its failing case, floorplan and scan check, the change report with path classes before and after, figures, four-state |
| `make handoff` | GDS, LEF, Liberty at SS and FF, scan netlist, SPEF and SDC of release 1.1 in build/handoff (make signoff writes those of 1.0 into build/handoff-1.0) |
| `make measure`, `make scan-sim`, `make xcheck` | own checks of release 1.1, or of 1.0 with the RELEASE_1_0 settings of the Makefile: clock skew and insertion, utilization and SLVT share; scan shift through all chains; no unknown control output after reset |
| `make handoff-check`, `make handoff-check-bad` | own checks of the hand-off views: Liberty against flat timing, LEF against the final DEF, netlist proof and scan shift, SDC on the hand-off netlist; and their bad cases |
| `make path-classes`, `make hold-buffers`, `make clock-tree-report` | worst path of each timing class at SS and FF in both modes; hold buffers by endpoint class; the clock tree as built |
| `make test-resets`, `make test-resets-bad` | reset testbench: each reset at its minimum, first accesses, crossings, late synchronizer resolution, random start; its failing cases |
| `make eco`, `make congestion-picture` | the post-route ECO stage; the nets through the global-route edges over capacity |
| `make test-bench`, `make test-bench-verilator` | the eleven runs of the top-level testbench, with the bank read check in the simulator runs |
| `make model` | the two Murphi models of the protocol (outside CI) |

Required tools: the machine's `signoff` command, which is the project's
sign-off; the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions; OpenROAD and KLayout
(pictures and the GDS merge); Verilator; Python 3 with sympy; rsync; rumur for
`make model`. `build/` holds every result and is rebuilt from the committed
files.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog RTL, one module per file |
| tb/ | top-level testbench, unit benches, scan and reset checks, cell models for simulation |
| model/ | field and engine reference models, case generators, Murphi models |
| tests/cases/ | generated test inputs, each with its generator named; eco1/ holds those of release 1.1 |
| eco/eco1/ | release 1.1 patches of the RTL, model, case generator and testbench, and its design description |
| constraints/ | SDC by mode (func, shift) |
| flow/ | layout stages in OpenROAD commands, settings by stage |
| scripts/ | own checks of the layout |
| signoff/ | sign-off configurations of both releases and the locked limits |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes, design review |
| tools/ | everything that names a tool of the flow |
