tb/unit/point_port_tb.sv
rtl/point_port.v
rtl/clock_gate.v
tb/cells/ICGx1_ASAP7_75t_R.v
+incdir+rtl
