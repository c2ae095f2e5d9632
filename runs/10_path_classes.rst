..
   =============================================================================
   10_path_classes.rst : worst path of each timing class on the final layout
   =============================================================================

=============================================
Run 10: worst path of each timing class
=============================================

The routed layout of commit 6b91f85 (the final layout of run 05) was timed
by ``make path-classes`` at commit 569fac1. No stage of the flow was run
again. Each of the four sessions (func and shift, SS and FF) loads the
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

The worst slack of each class in mode func is given in the following table,
in ps.

================= ======== ======== ======== ========
Class             Setup SS Setup FF Hold FF  Hold SS
================= ======== ======== ======== ========
whole_block           26.8    236.7     12.1     31.7
stall_gates          303.2    598.8    100.7    201.3
stall_staging        332.7    612.8    100.8    201.3
broadcast_mul0       118.4    537.7     51.2    122.3
broadcast_mul1       129.4    542.4     51.5    127.9
quotient_mul0        166.9    565.4     58.5    149.5
quotient_mul1        143.3    553.2     79.6    178.7
sram_west            592.5    656.2    161.4    148.0
sram_east            664.5    682.2    149.6    124.0
inverter_decision    152.4    546.2     46.7    117.5
pt_in                 26.8    236.7     28.3     72.8
pt_out               155.3    297.7     51.8    114.0
bk_in                 28.9    264.6     37.2     88.5
bk_out               183.8    354.2     48.2    120.1
ring_in             5062.9   5515.5     32.9     88.4
ring_out            5532.3   5752.4    110.6    199.5
scan_in              238.3    355.1     16.9     53.8
scan_out             183.7    327.2     42.8     83.5
sync_first           174.9    310.5        -        -
command_payload      777.2    896.4        -        -
snapshot_payload     342.8    667.1        -        -
================= ======== ======== ======== ========

The worst slack of each class in mode shift is given in the following table,
in ps.

================= ======== ======== ======== ========
Class             Setup SS Setup FF Hold FF  Hold SS
================= ======== ======== ======== ========
whole_block         1445.7   1687.4     12.1     31.7
stall_gates         9303.2   9598.8    100.7    201.3
stall_staging       9332.7   9612.8    100.8    201.3
broadcast_mul0      9118.4   9537.7     51.2    122.3
broadcast_mul1      9129.4   9542.4     51.5    127.9
quotient_mul0       9166.9   9565.4     58.5    149.5
quotient_mul1       9143.3   9553.2     79.6    178.7
sram_west           9592.5   9656.2    161.4    148.0
sram_east           9664.5   9682.2    149.6    124.0
inverter_decision   9152.4   9546.2     46.7    117.5
pt_in               5526.8   5736.7     28.3     72.8
pt_out              1445.7   1687.4     51.8    114.0
bk_in               5478.9   5714.6     37.2     88.5
bk_out              1506.3   1719.3     48.2    120.1
ring_in             5062.9   5515.5     32.9     88.4
ring_out            5532.3   5752.4    110.6    199.5
scan_in             5738.3   5855.1     16.9     53.8
scan_out            5628.3   5785.0     42.8     83.5
sync_first          5497.4   5718.4        -        -
command_payload     9777.2   9896.4        -        -
snapshot_payload    9342.8   9667.1        -        -
================= ======== ======== ======== ========

A dash marks a class that has no hold check in that mode. The crossings and
the reset inputs carry set_false_path -hold, so the synchronizer first
stages and both payloads have setup bounds only. Every other class has a
path in both modes. In shift the internal classes gain the 9 ns of the
longer period and keep their hold slack, and pt_out is limited by rst_n
through the reset bypass, which test_mode opens.

The stall and the digit broadcasts meet at both corners with no exception.
The stall keeps 303.2 ps of setup at SS and 100.7 ps of hold at FF, and the
broadcasts 118.4 ps and 51.2 ps.

3 Limiting class
================

The clock is limited by the input ports of the compute clock. pt_in has the
least setup slack at SS (26.8 ps, pt_valid to u_point_port.data_q[53]), and
bk_in follows at 28.9 ps (bk_ready to u_bucket_port.tail_q[11]). The
pt_valid path from the func SS session reads:

::

   768.4 ^ input external delay
   809.1 ^ input9934/Y (BUFx2_ASAP7_75t_R)
   877.8 v _121093_/Y (OR3x4_ASAP7_75t_SL)
   962.4 ^ fanout10731/Y (BUFx3_ASAP7_75t_SL)
  1025.2 ^ _126047_/Y (OA222x2_ASAP7_75t_R)
  1054.8 ^ hold16512/Y (BUFx2_ASAP7_75t_R)
  1079.7 ^ hold16513/Y (BUFx2_ASAP7_75t_R)
  1105.4 ^ hold16514/Y (BUFx2_ASAP7_75t_R)
  1138.3 ^ hold19630/Y (BUFx4_ASAP7_75t_R)
  1165.1   data required time
    26.8   slack (MET)

Four hold buffers behind the enable mux of data_q[53] take 113 ps of the
path. They serve the hold path from pt_data, which starts 0 ps after the
mean clock arrival and keeps 28.3 ps of hold at FF with them. On bk_ready,
three hold buffers (hold19969, hold16622 and hold16623, 115.6 ps) sit on the
port net ahead of its fan-out, for the hold path to u_bucket_port.head_q
(37.2 ps at FF), and they delay the setup path to tail_q as well. Run 09
(hold buffers and clock tree as built) found nearly all port hold buffers
needed, so the delay cannot simply be removed.

4 Next step
===========

The hold delay should move off the segments that the setup paths share. On
the point port it belongs on each pt_data branch ahead of the enable mux,
and on bk_ready on the branch into head_q. The hold slack of pt_data and
bk_ready would stay as it is, and up to about 110 ps would come off the
pt_valid and bk_ready setup paths. This can be tried as an ECO on the final
database (remove the buffers, insert them on the branch nets, route again
incrementally) and measured with this check and the sign-off slack check.
It was not tried here.

5 Caveats and unchecked items
=============================

The layout tool's extraction is more pessimistic than the sign-off's on
these paths. The sign-off slack check of run 05 gave 34.0 ps on bk_ready to
tail_q[11] and 34.8 ps on pt_valid to data_q[53]. A func SS session that
read the sign-off's SPEF through PATH_CLASSES_SPEF gave 34.3 and 34.6 ps,
so the gap of about 7 ps comes from the extraction. With that SPEF the four
classes of least setup slack keep their order (pt_in, bk_in and the two
broadcasts).

The whole-block hold slack at FF (12.1 ps) is a scan path into SI
(u_point_port.bucket_q[1] to u_addsub.g_slice[30].second_plain_bits[3]),
which lies outside every class. The SRAM classes rest on the typical-only
SRAM model with its 10% derate and are estimates.

``make path-classes-bad`` fails as intended on reports in which the shift
FF session lacks class bk_in (``class bk_in has no setup row``). A pattern
that matches no instance stops a session, which was seen once on a copy of
the script with the stall pattern changed (``no instance matches``). No
make target repeats that case. The TT corner was not timed.
