..
   =============================================================================
   21_sram_inputs_and_activity.rst : SRAM input slack and enable shares
   =============================================================================

=======================================================
Run 21: SRAM input slack and enable shares, release 1.2
=======================================================

Before the SRAM clocks were gated, two things were measured on release 1.2:
the slack at every SRAM input pin of its final layout, which decides where
each gate's enable may come from, and the share of workload cycles in which
each SRAM is enabled, which predicts the power. Both ran on commit 9f76157.

1 Slack at the SRAM inputs
==========================

scripts/sram_inputs.tcl read the final database of the release 1.2 rebuild
(run 20, commit 3ab6484) with extracted parasitics, once for each mode and
corner, and took the worst setup and hold path ending at each input group of
each SRAM:

::

   make sram-inputs SRAM_INPUTS_DB=<1.2 build>/flow/final/bucket_engine.odb \
       SRAM_INPUTS_DIR=build/rel12_sram_inputs

The worst slack over the nine SRAMs, in ps, is given in the following table.
Shift mode gives the same hold figures and 9 ns more setup.

========= ========= ======== ========= ========
Input     Setup SS  Hold SS  Setup FF  Hold FF
========= ========= ======== ========= ========
ce_in     295.6     97.1     599.3     24.2
we_in     279.4     104.5    573.1     19.3
addr_in   170.4     112.6    476.0     19.8
wd_in     61.9      106.0    473.8     15.3
========= ========= ======== ========= ========

The following table gives ce_in of each SRAM, setup at SS and hold at FF in
mode func.

============== ======== ======= =========================================
SRAM           Setup SS Hold FF Start of the worst setup path
============== ======== ======= =========================================
u_bank0_ram0   326.7    33.0    u_point_port.beat_q[2]
u_bank0_ram1   376.4    35.6    u_point_port.beat_q[2]
u_bank0_ram2   363.2    25.5    u_point_port.beat_q[2]
u_bank1_ram0   299.6    37.7    u_filter.job_bank_select
u_bank1_ram1   375.3    27.3    u_filter.job_bank_select
u_bank1_ram2   373.8    24.2    u_filter.job_bank_select
u_bucket_ram0  295.6    137.2   u_filter.job_bucket_request
u_bucket_ram1  343.7    102.1   u_filter.job_bucket_request
u_bucket_ram2  541.0    31.0    u_filter.job_bucket_request
============== ======== ======= =========================================

Decision. A gate clocked about 35 ps ahead of the macro pin, with 60 to 90
ps of enable setup against ce_in's 50 ps, takes up to about 75 ps of this
slack. Every ce_in has at least 295 ps, so each gate's enable stays the
combinational enable that drives ce_in, and the gate is fed from the tree
near the leaves, where the SRAM clock buffer was. No registered next-cycle
request was needed in memory_arbiter.

The tightest SRAM input is the bank write data (+61.9 ps at SS), which the
gate does not touch.

2 Enable shares on the workload
===============================

tests/power/sram_activity.sv is bound into every SRAM wrapper for one RTL run
of the workload (make sram-activity) and counts the rising edges of clk and
those at which the wrapper's enable is high. The three cycles before reset,
in which the enable is unknown, are counted as enabled.

============== ======== ======= ======== ==========
SRAM           Cycles   Enabled Share    Pin power
============== ======== ======= ======== ==========
u_bank0_ram0   431,289  7,288   1.69%    0.045 mW
u_bank0_ram1   431,289  7,288   1.69%    0.045 mW
u_bank0_ram2   431,289  7,288   1.69%    0.045 mW
u_bank1_ram0   431,289  6,372   1.48%    0.040 mW
u_bank1_ram1   431,289  6,372   1.48%    0.040 mW
u_bank1_ram2   431,289  6,372   1.48%    0.040 mW
u_bucket_ram0  431,289  4,608   1.07%    0.029 mW
u_bucket_ram1  431,289  4,608   1.07%    0.029 mW
u_bucket_ram2  431,289  4,608   1.07%    0.029 mW
============== ======== ======= ======== ==========

The pin power is the 2.691 mW that one SRAM clock pin took at SS in release
1.2 (run 19, 1.345 pJ on each edge at 1 GHz) times the share. The nine pins
drop from 24.22 mW to 0.34 mW, a saving of 23.87 mW, which predicts a
workload power of 50.10 mW against release 1.2's 73.97 mW. The clock gates
replace the nine SRAM clock buffers, which took 0.14 mW in release 1.2, and
were assumed to take as much. The power goal of the sign-off configuration is
this prediction with 2% for run-to-run noise, 51.1 mW.
