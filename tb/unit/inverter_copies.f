tb/unit/inverter_copies_tb.sv
rtl/gcd_inverter.v
rtl/clock_gate.v
tb/cells/ICGx1_ASAP7_75t_R.v
+incdir+rtl
