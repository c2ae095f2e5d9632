tb/unit/bucket_port_tb.sv
rtl/bucket_port.v
+incdir+rtl
