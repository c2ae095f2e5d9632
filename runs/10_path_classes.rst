..
   =============================================================================
   10_path_classes.rst : worst path of each timing class on the final layout
   =============================================================================

=============================================
Run 10: worst path of each timing class
=============================================

The routed layout was timed by ``make path-classes``, first on the layout
of commit 6b91f85 (the final layout of run 05) and then on the final layout
of commit 590d350. Each of the four sessions (func and shift, SS and FF) loads the
libraries of one corner and the SDC of one mode, with its 5% derates (10% on
the SRAM) and 30 ps setup and 10 ps hold uncertainty, and times wires
extracted with the kit's rules. The four reports are joined into one table
in build/checks/path_classes.txt.

1 Classes
=========

The classes are found by instance name in the synthesized netlist, as the
following table lists. Register endpoints are D pins and clock gates their
ENA pins, so that scan paths into SI fall outside the functional classes.

================== ========================================== ==========================================
Class              Start                                      End
================== ========================================== ==========================================
whole_block        any                                        any
stall_gates        u_sequencer.compute_enable_q               ENA of every clock gate
stall_staging      u_sequencer.compute_enable_q               ENA of the gates of u_operand_stage
broadcast_mulN     digit and quotient copies, digit_low_q     sum and carry columns of the accumulator
quotient_mulN      any                                        quotient copies
sram_west          u_bank0_ram0..2, u_bank1_ram0..2           read capture registers of u_memory_arbiter
sram_east          u_bucket_ram0..2                           read capture registers of u_memory_arbiter
inverter_decision  ``apply_*`` and ``keep_*`` of u_inverter    u, v, x1 and x2 bits
pt_in, pt_out      pt_valid, pt_data                          pt_ready
bk_in, bk_out      bk_ready                                   bk_valid, bk_data
ring_in, ring_out  ring_in_valid, ring_in_data                ring_out_valid, ring_out_data
scan_in, scan_out  scan_in                                    scan_out
sync_first         any                                        D of every synchronizer's first stage
command_payload    held_limit, held_flush                     command_limit, command_flush
snapshot_payload   snapshot buffers (buffer_zero, buffer_one) every ring_clk register
================== ========================================== ==========================================

The stall drives only clock-gate enables, so it reaches the staging
registers through the enables of their gates, and that class ends there.

2 Results
=========

The final layout of commit 590d350 (run 09 and run 12 changed the clock
tree, the scan order, the hold repair, the pins and a density band) was
timed again by the same target. The worst slack of each class in mode func
is given in the following table, in ps.

================= ======== ======== ======== ========
Class             Setup SS Setup FF Hold FF  Hold SS
================= ======== ======== ======== ========
whole_block           30.7    251.6      6.0     21.3
stall_gates          262.6    560.5     98.5    200.3
stall_staging        264.5    560.9    110.1    217.8
broadcast_mul0       140.1    551.2     45.9    119.8
broadcast_mul1       145.1    550.0     55.6    148.1
quotient_mul0        125.7    549.2     71.5    178.5
quotient_mul1        151.8    551.5     73.7    186.2
sram_west            554.5    638.8    163.7    150.2
sram_east            645.7    665.1    145.7    113.6
inverter_decision    133.6    517.0     53.3    128.2
pt_in                 65.3    251.6     10.4     33.6
pt_out               163.3    306.5     57.1    164.8
bk_in                135.0    291.7     19.6     40.0
bk_out               147.3    326.6     38.1    109.3
ring_in             4935.1   5456.8     41.2     93.6
ring_out            5568.1   5764.3    125.7    249.8
scan_in              204.6    342.1     23.9     79.0
scan_out             167.3    322.4     53.9    111.6
sync_first           178.5    311.5        -        -
command_payload      802.5    906.1        -        -
snapshot_payload     309.4    653.2        -        -
================= ======== ======== ======== ========

The worst slack of each class in mode shift is given in the following table,
in ps.

================= ======== ======== ======== ========
Class             Setup SS Setup FF Hold FF  Hold SS
================= ======== ======== ======== ========
whole_block         1400.5   1669.1      6.0     21.3
stall_gates         9262.6   9560.5     98.5    200.3
stall_staging       9264.5   9560.9    110.1    217.8
broadcast_mul0      9140.1   9551.2     45.9    119.8
broadcast_mul1      9145.1   9550.0     55.6    148.1
quotient_mul0       9125.7   9549.2     71.5    178.5
quotient_mul1       9151.8   9551.5     73.7    186.2
sram_west           9554.5   9638.8    163.7    150.2
sram_east           9645.7   9665.1    145.7    113.6
inverter_decision   9133.6   9517.0     53.3    128.2
pt_in               5565.3   5751.6     10.4     33.6
pt_out              1451.8   1698.9     57.1    164.8
bk_in               5585.0   5741.7     19.6     40.0
bk_out              1400.5   1669.1     38.1    109.3
ring_in             4935.1   5456.8     41.2     93.6
ring_out            5568.1   5764.3    125.7    249.8
scan_in             5704.6   5842.1     23.9     79.0
scan_out            5666.9   5804.0     53.9    111.6
sync_first          5534.0   5741.8        -        -
command_payload     9802.5   9906.1        -        -
snapshot_payload    9309.4   9653.2        -        -
================= ======== ======== ======== ========

A dash marks a class that has no hold check in that mode. The crossings and
the reset inputs carry set_false_path -hold, so the synchronizer first
stages and both payloads have setup bounds only. Every other class has a
path in both modes. In shift the internal classes gain the 9 ns of the
longer period and keep their hold slack.

The stall and the digit broadcasts meet at both corners with no exception.
The stall keeps 262.6 ps of setup at SS and 98.5 ps of hold at FF, and the
broadcasts 140.1 ps and 45.9 ps.

The worst path of each class and check over both modes and corners, with
its startpoint and endpoint, is given in the following excerpt of the
report on the final layout.

::

   whole_block setup 30.7 (func SS): u_sequencer.turn_q$_SDFFE_PP0P_/QN -> u_sequencer.previous0_q[0]$_SDFFE_PP0P_/D
   whole_block hold 6.0 (func FF): u_mul1.g_slice[3].sum_slice_q[5]$_DFFE_PP_/QN -> u_mul1.g_slice[3].operand_a_slice_q[8]$_DFF_P_/SI
   stall_gates setup 262.6 (func SS): u_sequencer.compute_enable_q$_SDFF_PP1_/QN -> u_mul0.g_slice[3].u_clock_gate.u_cell/ENA
   stall_gates hold 98.5 (func FF): u_sequencer.compute_enable_q$_SDFF_PP1_/QN -> u_addsub.g_slice[28].u_slice_gate.u_cell/ENA
   stall_staging setup 264.5 (func SS): u_sequencer.compute_enable_q$_SDFF_PP1_/QN -> u_operand_stage.g_group[1].u_stage1_gate.u_cell/ENA
   stall_staging hold 110.1 (func FF): u_sequencer.compute_enable_q$_SDFF_PP1_/QN -> u_operand_stage.g_group[6].u_stage0_gate.u_cell/ENA
   broadcast_mul0 setup 140.1 (func SS): u_mul0.g_slice[4].g_copy.digit_copy_slice_q[0]$_DFF_P_/QN -> u_mul0.g_slice[3].sum_slice_q[4]$_DFFE_PP_/D
   broadcast_mul0 hold 45.9 (func FF): u_mul0.digit_low_q[1]$_DFF_P_/QN -> u_mul0.g_slice[0].carry_slice_q[0]$_DFFE_PP_/D
   broadcast_mul1 setup 145.1 (func SS): u_mul1.g_slice[28].g_copy.quotient_copy_slice_q[1]$_SDFF_PP0_/QN -> u_mul1.g_slice[30].sum_slice_q[6]$_DFFE_PP_/D
   broadcast_mul1 hold 55.6 (func FF): u_mul1.digit_low_q[1]$_DFF_P_/QN -> u_mul1.g_slice[0].carry_slice_q[0]$_DFFE_PP_/D
   quotient_mul0 setup 125.7 (func SS): u_mul0.g_slice[0].sum_slice_q[0]$_DFFE_PP_/QN -> u_mul0.g_slice[28].g_copy.quotient_copy_slice_q[1]$_SDFF_PP0_/D
   quotient_mul0 hold 71.5 (func FF): u_mul0.digit_low_q[0]$_DFF_P_/QN -> u_mul0.g_slice[4].g_copy.quotient_copy_slice_q[0]$_SDFF_PP0_/D
   quotient_mul1 setup 151.8 (func SS): u_mul1.low_carry_q[0]$_DFF_P_/QN -> u_mul1.g_slice[28].g_copy.quotient_copy_slice_q[1]$_SDFF_PP0_/D
   quotient_mul1 hold 73.7 (func FF): u_mul1.low_carry_q[1]$_SDFF_PP0_/QN -> u_mul1.g_slice[4].g_copy.quotient_copy_slice_q[0]$_SDFF_PP0_/D
   sram_west setup 554.5 (func SS): u_bank0_ram2.u_macro/rd_out[20] -> u_memory_arbiter.g_group[2].job_bits[20]$_DFF_P_/D
   sram_west hold 150.2 (func SS): u_bank1_ram1.u_macro/rd_out[122] -> u_memory_arbiter.g_group[1].compute_bits[122]$_DFF_P_/D
   sram_east setup 645.7 (func SS): u_bucket_ram0.u_macro/rd_out[3] -> u_memory_arbiter.g_group[0].bucket_bits[3]$_DFF_P_/D
   sram_east hold 113.6 (func SS): u_bucket_ram2.u_macro/rd_out[121] -> u_memory_arbiter.g_group[2].bucket_bits[121]$_DFF_P_/D
   inverter_decision setup 133.6 (func SS): u_inverter.keep_x2$_SDFF_PP1_/QN -> u_inverter.g_slice[23].minus_x2_bits[11]$_DFF_P_/D
   inverter_decision hold 53.3 (func FF): u_inverter.apply_v_reduce$_SDFF_PP0_/QN -> u_inverter.g_slice[0].minus_v_bits[1]$_DFF_P_/D
   pt_in setup 65.3 (func SS): pt_valid -> u_point_port.data_q[6]$_DFFE_PP_/D
   pt_in hold 10.4 (func FF): pt_data[27] -> u_point_port.data_q[27]$_DFFE_PP_/D
   pt_out setup 163.3 (func SS): u_reset_sync.u_sync.u_second/QN -> pt_ready
   pt_out hold 57.1 (func FF): u_point_port.ready_q$_SDFF_PP0_/QN -> pt_ready
   bk_in setup 135.0 (func SS): bk_ready -> u_bucket_port.head_q[9]$_DFFE_PP_/D
   bk_in hold 19.6 (func FF): bk_ready -> u_bucket_port.head_q[44]$_DFFE_PP_/D
   bk_out setup 147.3 (func SS): u_bucket_port.head_valid_q$_SDFF_PP0_/QN -> bk_valid
   bk_out hold 38.1 (func FF): u_bucket_port.head_q[56]$_DFFE_PP_/QN -> bk_data[56]
   ring_in setup 4935.1 (func SS): ring_in_data[18] -> u_ring_node.out_data[15]$_DFF_P_/D
   ring_in hold 41.2 (func FF): ring_in_data[15] -> u_ring_node.out_data[15]$_DFF_P_/D
   ring_out setup 5568.1 (func SS): u_ring_node.out_data[28]$_DFF_P_/QN -> ring_out_data[28]
   ring_out hold 125.7 (func FF): u_ring_node.out_data[5]$_DFF_P_/QN -> ring_out_data[5]
   scan_in setup 204.6 (func SS): scan_in[6] -> u_filter.g_slot[11].entry1_q[1]$_DFF_P_/SI
   scan_in hold 23.9 (func FF): scan_in[0] -> u_filter.g_slot[16].entry1_q[2]$_DFF_P_/SI
   scan_out setup 167.3 (func SS): u_mul0.g_slice[7].operand_b_slice_q[7]$_DFFE_PP_/QN -> scan_out[4]
   scan_out hold 53.9 (func FF): u_mul1.g_slice[8].carry_slice_q[0]$_DFFE_PP_/QN -> scan_out[6]
   sync_first setup 178.5 (func SS): rst_n -> u_reset_sync.u_sync.u_first/D
   command_payload setup 802.5 (func SS): u_ring_node.u_command.held_flush$_DFFE_PP_/QN -> u_ring_node.u_command.command_flush$_SDFFE_PP0P_/D
   snapshot_payload setup 309.4 (func SS): u_ring_node.u_snapshot.buffer_zero[135]$_DFFE_PP_/QN -> u_ring_node.out_data[15]$_DFF_P_/D

3 Limiting class
================

On the final layout no port limits the clock. The least setup slack at SS
is an internal path of the sequencer (30.7 ps, u_sequencer.turn_q to
u_sequencer.previous0_q[0]), which lies in no named class. pt_in follows
at 65.3 ps, because the clock and hold changes of run 09 left fewer hold
buffers on the point port's enable path. The least hold slack at FF
(6.0 ps) is a scan hop into SI in u_mul1, also outside the classes.

The sequencer path is a chain of AO331 and OA331 cells on the lane
selection that feeds the next pair's operand registers. The next step to
raise its margin would be to let the ECO stage repair setup with a margin
(it now repairs only failing paths), or to move that selection one stage
earlier in the RTL, which would need a change after the freeze.

4 First layout
==============

On the layout of commit 6b91f85, before those changes, the clock was
limited by the input ports of the compute clock: pt_in at 26.8 ps (pt_valid
to u_point_port.data_q[53]) and bk_in at 28.9 ps (bk_ready to
u_bucket_port.tail_q[11]). Four hold buffers behind the enable mux of
data_q[53] took 113 ps of that path, serving the hold path from pt_data,
and three on the bk_ready net ahead of its fan-out took 115.6 ps. The
figures of that layout are compared with the final ones in the following
table, in ps.

================= ================ ================ ================ ================
Class             Setup SS, before Setup SS, after  Hold FF, before  Hold FF, after
================= ================ ================ ================ ================
whole_block       26.8             30.7             12.1             6.0
stall_gates       303.2            262.6            100.7            98.5
broadcast_mul0    118.4            140.1            51.2             45.9
broadcast_mul1    129.4            145.1            51.5             55.6
pt_in             26.8             65.3             28.3             10.4
bk_in             28.9             135.0            37.2             19.6
================= ================ ================ ================ ================

Moving the port hold delay off the segments that the setup paths share (on
each pt_data branch ahead of the enable mux, and on the bk_ready branch
into head_q) was the proposed next step there. It was not tried, because
the final layout no longer has a port as its limit.

5 Caveats and unchecked items
=============================

On the layout of 6b91f85 the layout tool's extraction was more
pessimistic than the sign-off's on the port paths. The sign-off slack check of run 05 gave 34.0 ps on bk_ready to
tail_q[11] and 34.8 ps on pt_valid to data_q[53]. A func SS session that
read the sign-off's SPEF through PATH_CLASSES_SPEF gave 34.3 and 34.6 ps,
so the gap of about 7 ps comes from the extraction. With that SPEF the four
classes of least setup slack keep their order (pt_in, bk_in and the two
broadcasts).

On the layout of 6b91f85 the whole-block hold slack at FF (12.1 ps) was a
scan path into SI (u_point_port.bucket_q[1] to
u_addsub.g_slice[30].second_plain_bits[3]), which lies outside every class. The SRAM classes rest on the typical-only
SRAM model with its 10% derate and are estimates.

``make path-classes-bad`` fails as intended on reports in which the shift
FF session lacks class bk_in (``class bk_in has no setup row``). A pattern
that matches no instance stops a session, which was seen once on a copy of
the script with the stall pattern changed (``no instance matches``). No
make target repeats that case. The TT corner was not timed.
