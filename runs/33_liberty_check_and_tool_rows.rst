..
   =============================================================================
   33_liberty_check_and_tool_rows.rst : Liberty check path choice, sdc retried
   =============================================================================

===============================================================
Run 33: the Liberty check's path choice, and the sdc rows again
===============================================================

This run read the miss of the 1.2 GHz grade's Liberty view at FF again,
on the layout of runs 31 and 32 (DEF sha256 8e388729), and tried the sign-off's
constraints check of that grade once more.

1 The FF miss of pt_ready
=========================

Runs 31 and 32 reported:

::

   FAIL: pt_ready clock-to-output late rise: model 285.48 ps, flat 281.05 ps, off by 4.42 ps

and run 31 put it down to the load points that the model keeps. Timing the
fresh clone's final layout at FF with its SPEF and the hand-off SDC
(report_checks to pt_ready, five paths) shows two launches:

::

   Startpoint                          arrival   slack
   u_reset_sync.u_sync.u_second        281.05 ps  250.36 ps
   u_point_port.ready_q                285.11 ps  251.97 ps

The output budget stands against the clock pin of a register in the filter,
so each path's required time carries the reconvergence credit of the tree
that it shares with that register: 5.43 ps for the first launch, 11.10 ps
for the second. The path of the worst slack is therefore not the latest
arrival. The check took the arrival of the worst-slack path (281.05 ps),
while the model's late arc holds the latest arrival (285.11 ps, 285.48 ps
read from its table at 6.92 fF): the table was right, and the check picked
the wrong path.

With the credit off (the timer's variable sta_crpr_enabled), the same query
returns ready_q at 285.11 ps for the rise and 287.17 ps for the fall, and the
reset synchronizer for the earliest rise and fall arrivals. The figures
compared carry no credit, so the check now picks its paths that way, for
inputs as for outputs (scripts/check_liberty.tcl, commit 3ed5b6e).

2 The check again
=================

make handoff-check-liberty on the final layouts of both grades in the work
tree (the DEFs of runs 31 and 32: b388c78f and 8e388729) at four threads:

::

   1.0 GHz   Liberty check at SS: PASS    Liberty check at FF: PASS
   1.2 GHz   Liberty check at SS: PASS    Liberty check at FF: PASS

   pt_ready  clock-to-output late rise  FF  model 285.48  flat 285.11  diff 0.37

Against the reports of the fresh clones of run 32 (868 figures for each
grade and corner), that line is the only one that changed. The largest
differences are now 0.90 ps (1.0 GHz, SS, bk_data[7] late fall), 0.50 ps
(1.0 GHz, FF, bk_data[24] late rise), 0.99 ps (1.2 GHz, SS, ring_out_data[3]
late rise) and 0.55 ps (1.2 GHz, FF, ring_out_data[19] late fall). GRADE=1200 make handoff-check-liberty-bad
still fails the bad model with each of its seven expected messages.

3 The sdc rows
==============

signoff run signoff/bucket_engine_1200.toml --only sdc -j 4 on the same
layout, with signoff 1.6d, took 19 minutes and stopped as before:

::

   OPEN  sdc          17 of 21 items passed, 1157 s
           error input_delay/func: timing.port.input_pct takes two numbers, [min, max], in place of input_ns
           error output_delay/func: timing.port.output_pct takes two numbers, [min, max], in place of output_ns

The locked limits give the point and bucket entries both forms, and state
why; the command takes a share only in place of a time. The limits state the
requirements' budgets correctly, so the command is what cannot serve them:
the four sdc rows of signoff/pending now give reasons that start with
'tool:'. make port-budgets still stands in. The bench, netlist simulation,
coverage and mutant rows keep their reasons, since their cause is the locked
bench's sweep at 12:1, not the command.
