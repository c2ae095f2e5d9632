tb/unit/window_search_tb.sv
+incdir+rtl
