# bucket_engine

`bucket_engine` is the affine batched-inversion bucket engine of the Redroot-MSM
zero-knowledge proving chip. It adds BLS12-377 G1 points into 128 buckets of a
13-bit window, pairs each new point with its bucket's sum, and shares one field
inversion among up to 64 additions of a batch. The block is one flat ASAP7 macro
with nine 256 x 128 SRAMs, closed at 1.0 GHz at SS (0.63 V, 100 C, 5% OCV), in a
4:1 north-south outline. Its behaviour at the ports is specified in
[doc/interface.rst](doc/interface.rst), and its implementation in
[doc/plan.rst](doc/plan.rst).

<img src="doc/images/bucket_engine.png" alt="Routed layout" width="120">

The picture shows the routed block: bank SRAMs on the west edge, the bucket
memory on the east edge, the arithmetic in the middle channel. It is made by
`make picture` from the final layout.

## Targets and results

The targets of the specification are set against the measured results in
the following table. The figures come from the whole sign-off run on commit
39c5c3f (runs/signoff.csv) and the project's own checks on the same layout,
unless the last column names another run of [runs/](runs/).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz, setup slack >= 0 | +34.0 ps | sign-off slack |
| Hold at FF, 10 ps uncertainty | >= 0 | +12.0 ps | sign-off slack |
| Ring clock, scan shift | 100 MHz | met (+1,450 ps in shift) | sign-off slack |
| Port budgets | 500 ps west, 450 ps east, 4 ns ring | met, from the mean clock arrival | sign-off sdc, slack |
| Stall and digit broadcasts | no exception | none covers them | constraints/ |
| Batch of 64 pairs | <= 270 product latencies | 208 (41,609 cycles at d = 2) | sign-off goals |
| Product latency | <= 384/d + 8 cycles from the operand read | 384/d + 7 (199 at d = 2) | mont_mul unit bench |
| Size | about 50,000 cells (ceiling 100,000) | 73,021 synthesized, 85,379 placed | run 01, sign-off size |
| Outline | 4:1, from 52% at RTL freeze | core 104.598 x 419.04 um (4.01:1), 51.9% at floorplan | flow/settings.tcl |
| Utilization after routing | | 56.8% | sign-off placement |
| SLVT share | <= 25% of cells | 8.0% | make measure |
| Static IR drop, 3 mW a SRAM | <= 3% a rail | 0.95% | sign-off ir |
| Routing layers | signals M1 to M7, grid M8 and M9 | no signal above M7 | sign-off routing |
| Clock skew and insertion at SS | | 28.8 ps at port registers, 247 ps mean; 120 ps over all registers with derates, insertion 203 to 294 ps | sign-off clocks, make measure |
| DRC, LVS | clean | 0 violations, 7 of 7 LVS items | sign-off drc, lvs |
| Scan | full, eight chains | 12,751 scan flops in 8 chains, shift simulation passes | make scan-sim |
| Power at SS on the workload | | 73.9 mW | sign-off power |

## Status

RTL freeze is declared at commit d26d3bb. The outline that the first full
synthesis of that commit gave at 52% starting utilization (core 104.598 x
419.04 um, 12,640 um2 of SRAM, 10,112 um2 of cells) is frozen with it in
flow/settings.tcl. The frozen settings rebuild the signed-off layout byte for
byte. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

Closed:

- RTL, reference model, unit benches and the eleven-run top-level testbench,
  which pass in both simulators; coverage 99.75% of lines and 99.61% of
  branches; mutants 27 of 30 and 17 of 20 caught.
- The Murphi models of the protocol (make model) and the tests of their
  counterexamples.
- The routed layout with GDS, and the hand-off views (make handoff).
- Sign-off: the whole `signoff run` on commit 39c5c3f ends in SIGNOFF PASS
  (29 checks passed; frozen, antenna, rebuilt, levels and faults not
  applicable), and the own checks (handoff, measure, scan-sim, xcheck and
  their failing cases) pass on the same layout (run 05). The block is
  signed off at that commit. Later commits change documents, records and
  the frozen outline setting, which rebuilds the same layout byte for byte.
  `make signoff` in a fresh clone of commit 992aa09 rebuilt every stage to GDS
  and passed again (run 05).

Open:

- The size is about half over the planned 50,000 cells, although d = 2 is
  the smallest allowed digit width. Every arithmetic unit synthesized at
  about twice its planned size (run 01).
- Global routing ends with three gcell edges over the layer reserve, which
  detailed routing clears with no violation (run 04).
- Six mutants survive the top-level testbench, each for a reason written in
  run 03. One of them is caught by the inverter's unit bench.
- The sign-off DRC of ASAP7 samples 95 of 473 windows, and LVS traces metal
  to pins without extracting devices, as the command does for this kit.
- About 2,850 hold buffers were added at the clock tree and not broken down
  by path.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-tests, the unit benches, the sign-off checks lock,
design, bench, coverage and mutants, the flow through scan stitch with its
closing checks, the early sign-off on the placed layout, the floorplan check
with its failing case, the equivalence proof of the placed netlist against the
RTL, and the scan shift and reset checks on the stitched netlist. Other targets:

| Target | What it does |
|---|---|
| `make place`, `make final gds` | synthesis to detailed placement; clock tree, routing, filler and GDS |
| `make signoff` | rebuilds every stage to GDS, runs the sign-off command and the own checks |
| `make handoff` | GDS, LEF, Liberty at SS and FF, scan netlist, SPEF and SDC in build/handoff |
| `make measure`, `make scan-sim`, `make xcheck` | own checks: clock skew and insertion, utilization and SLVT share; scan shift through all chains; no unknown control output after reset |
| `make test-bench`, `make test-bench-verilator` | the eleven runs of the top-level testbench |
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
| constraints/ | SDC by mode (func, shift) |
| flow/ | layout stages in OpenROAD commands, settings by stage |
| scripts/ | own checks of the layout |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes, design review |
| tools/ | everything that names a tool of the flow |
