..
   =============================================================================
   01_first_synthesis.rst : first synthesis of the full top and digit width
   =============================================================================

===========================================
Run 01: first synthesis and the digit width
===========================================

The first full top was synthesized alone at a 1,000 ps clock on the SS RVT
library, before the layout flow existed, to count cells and set the
multiplier digit width. The counts in the following table are from that
synthesis, unit by unit.

=================== =========== ===================
Unit                Cells       Plan
=================== =========== ===================
mont_mul (each)     13,632      10,500
gcd_inverter        18,004      9,500
mod_addsub          6,588       3,800
control and ports   21,486      6,000
Top                 87,278      50,000
=================== =========== ===================

The top came out 75% over the planned size. The plan sets DIGIT_BITS to the
allowed value nearest 50,000 cells. The multiplier's trial synthesis at each
width gave the counts below, so d = 2 was taken.

====== ========== ==================
d      Cells      Latency (cycles)
====== ========== ==================
2      12,056     198
3      13,283     134
4      14,148     102
6      16,971     70
====== ========== ==================

The worst path (7 ps of slack) ran from the open-bank flag through the bank
capture select into the adder. The adder operands were then registered and
the selects made one-hot, which moved the worst path into the inverter
(18 ps) and brought the top to 84,961 cells at d = 4.

At d = 2 a full batch takes 41,609 cycles in the workload run, 208 product
latencies of 200 against the limit of 270. The size stays above the plan by
about half, because each unit synthesized at about twice its planned size.
This is listed as open in the README.
