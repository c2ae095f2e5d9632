..
   =============================================================================
   08_handoff_checks.rst : checks of the hand-off views against the layout
   =============================================================================

================================
Run 08: checks of hand-off views
================================

The hand-off views that ``make handoff`` writes were checked against the
final layout by four new targets, which ``make handoff-check`` runs together.
The layout was the final database in the build folder at commit 7fd9f44
(sha256 d49eee71c2e3 of bucket_engine.odb), a rebuild after the pins of the
south edge were moved under their north partners. It is not the layout
signed off in run 05. Every view was written again from it by
``make handoff`` before the checks, which must run again once the final
layout is rebuilt.

1 Checks
========

The checks and what each compares are listed in the following table.

====================== ============================ =========================================
Target                 Views                        Compared against
====================== ============================ =========================================
handoff-check-liberty  bucket_engine_SS.lib,        flat timing of the final database with
                       bucket_engine_FF.lib         the same corner's SPEF and the functional
                                                    constraints without port drivers
handoff-check-lef      bucket_engine.lef            the final DEF
handoff-check-netlist  bucket_engine.v              the RTL by the equivalence proof with
                                                    scan_en at 0, and the scan shift
                                                    simulation through all eight chains
handoff-check-sdc      bucket_engine_func.sdc,      read on the hand-off netlist at SS and
                       bucket_engine_shift.sdc      FF, each mode alone
====================== ============================ =========================================

The Liberty check takes each port's setup and hold constraints as the data
delay from the port plus the library margin less the capture clock delay
(the reverse for hold), clock-to-output as the arrival at the port from the
clock edge at the clock pin, and insertion delay as the earliest and latest
arrival at register and SRAM clock pins. Inputs are read at the first grid
point of the model's tables, because the constraints have no driving cell
and the port slew is 0. Outputs are read at the mode's 5 fF load. The
model's delay arcs and clock tree paths carry no OCV derate, so the check
multiplies them by the mode's 0.95 and 1.05. The tolerance is 3 ps. It also
fails when the SPEF gives any warning on reading or leaves a connected
driver without parasitics.

The LEF check compares size, pin names, directions, layers and every pin
shape with the DEF, derives each pin's edge from both, and requires
obstructions that cover the outline on M1 to M7 and supply pins on M9 alone,
one for every M9 strap of the grid. The SDC check fails on any warning or
error of the timer while the file is read, and on any finding of
check_setup (unconstrained endpoints, unclocked registers, inputs without
delay, loops, several clocks on one register, generated clocks).

2 Results
=========

Every check passed on the layout above, and every bad case failed as
expected. ``make handoff-check`` and ``make handoff-check-bad`` took 4 min 12 s
together on two cores. The figures are given in the following table.

============== ===================================================================
Check          Result
============== ===================================================================
Liberty, SS    218 of 220 signal ports compared, largest difference 0.91 ps
               (clock-to-output of bk_data[37]); constraints within 0.02 ps
Liberty, FF    largest difference 0.51 ps (clock-to-output of bk_valid and pt_ready)
LEF            108.918 x 423.36 um, 220 signal pins equal shape for shape, 5 VDD
               and 5 VSS straps on M9 covered, M1 to M7 obstructed
Netlist        EQUIVALENT (exit 0) in about 40 s on two threads, with 449,558
               physical-only instances (fillers and taps) dropped; scan shift
               with 0 mismatches in 8 chains
SDC            func and shift at SS and FF: 0 warnings, no check_setup finding
============== ===================================================================

The figures of each port group at SS are given in the following table (the
binding constraint or delay of the group, and the largest difference of any
of its ports).

========= ===== ======================= ========= ========= ==========
Group     Edge  Figure                  Model ps  Flat ps   Diff ps
========= ===== ======================= ========= ========= ==========
pt_*      west  setup                   144.53    144.53    0.01
pt_*      west  hold                    175.39    175.39    0.00
pt_*      west  clock-to-output, late   544.23    543.34    0.89
clk       west  insertion, min and max  184.17,   184.16,   0.01
                                        272.03    272.03
bk_*      east  setup                   123.65    123.65    0.00
bk_*      east  clock-to-output, late   603.14    602.27    0.91
ring_in_* north setup                   923.71    923.69    0.02
ring_in_* north hold                    -11.95    -11.95    0.00
ring_clk  north insertion, min and max  86.01,    86.01,    0.01
                                        114.40    114.40
ring_out  south clock-to-output, late   498.99    498.18    0.83
scan_in   north setup                   80.18     80.18     0.00
scan_out  south clock-to-output, late   528.12    527.47    0.80
========= ===== ======================= ========= ========= ==========

The minimum insertion of clk is reached at an SRAM clock pin, so the check
marks it as an estimate that rests on the typical-only SRAM view. No port's
setup, hold or clock-to-output path passes an SRAM. test_mode and scan_en are
held by case analysis in the functional mode and have neither arcs nor
timed paths.

3 Findings
==========

The final database was rebuilt while the checks were written, and the views
were not. The Liberty check then failed at both corners with 861 misses at
SS. The hand-off SPEF of the earlier database was read with 3,004 warnings
and left 6,012 drivers without parasitics, and the model differed from flat
timing by up to 308 ps (clock-to-output of scan_out[7]):

::

   FAIL: reading build/handoff/bucket_engine_SS.spef gave 3004 warnings or errors,
         first: [WARNING STA-1647] ... net _000001_ has no pin u_ring_node\.out_data\[28\]\$_DFF_P_:SI.
   FAIL: bk_ready setup rise: model 105.68 ps, flat 263.42 ps, off by -157.74 ps
   Liberty check at SS: FAIL, 861 misses

After ``make handoff`` on the new database the check passed. The timer
reads a SPEF of another layout with warnings only, so the check now fails on
any such warning and on any connected driver without parasitics. 420 open
outputs of adder cells (CON, SN) have no wires and are allowed.

rst_n and ring_rst_n are bounded in the block by set_max_delay
-ignore_clock_latency. The model's setup arc from clk cannot drop the
latency, and carries the capture clock delay of the first synchronizer flop
(216.47 ps for rst_n and 92.91 ps for ring_rst_n at SS). The model is
therefore looser than the block's own bound by that delay, and the check
compares it with the latency put back and prints the amount. The hand-off
SDC keeps the bound for the top. Each reset also has a path delay that ends
at the input of its bypass gate, which case analysis blocks. It has no
capture clock and is listed as not compared.

The model's delay arcs carry no OCV derate, while its constraints do. A top
that times the model with other derates than 0.95 and 1.05 gets other
clock-to-output figures than the block. The load axis of each output table
starts at the capacitance of the port's own wire (0.24 fF for bk_valid).

The LEF obstructs M8 and M9 over the whole outline, over the supply pins
too, so the top's mesh can join the block only on its M9 pin shapes. The
signal pins lie inside the M4 and M5 obstructions, and their access from
outside was not checked.

4 Bad cases
===========

``make handoff-check-bad`` runs each check on a bad case and passes only when
the check fails with the expected messages. The cases are listed in the
following table.

================ ====================================== ====================================
Check            Bad case                               Expected failures
================ ====================================== ====================================
Liberty          bad.lib, a small model read against    bk_ready setup of 40 ps, bk_valid
                 the final layout at SS                 with fast delays and no early arc,
                                                        pt_valid without arcs, pt_data[0]
                                                        missing, pt_strobe extra
LEF              bad.lef against the small bad.def      size, missing and extra pin,
                                                        bk_valid on the west edge, VDD on
                                                        M8, M3 obstructed over 50.0%
Netlist          netlist_swap.txt, pt_ready and         NOT-EQUIVALENT (exit 1), difference
                 bk_valid trade drivers in a copy       found at bk_valid; a cut scan link
                                                        fails chain 3 alone (scan-sim-bad)
SDC              bad.sdc on the hand-off netlist        pt_strobe not found, no ring_clk,
                                                        unconstrained endpoints, unclocked
                                                        registers
================ ====================================== ====================================

A first netlist case swapped bk_data[0] and bk_data[1]. The proof was still
searching after 36 minutes, since the two outputs differ only once a bucket
is read out, and it was replaced by the swap of pt_ready and bk_valid, which
differ a few cycles after reset and fail in one to three minutes.

5 Not checked
=============

The following were not checked by these targets:

* minimum_period, min_pulse_width, max_transition, max_capacitance and pin
  capacitances of the Liberty views;
* timing in shift mode against a model, since no view is written for it;
* the GDS, which is a copy of the final GDS that sign-off checks;
* the SPEF beyond its reading against the final database;
* antenna data, which the LEF does not carry;
* the figures of the FF view that rest on the SRAM, whose view is typical
  only at both corners (here only the minimum insertion of clk).
