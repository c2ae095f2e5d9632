// =============================================================================
// limit_hold.f : simulator file list of the LIMIT hold testbench
// =============================================================================

tb/unit/limit_hold_tb.sv
rtl/bucket_engine.v
rtl/point_port.v
rtl/collision_filter.v
rtl/batch_sequencer.v
rtl/operand_stage.v
rtl/memory_arbiter.v
rtl/bucket_port.v
rtl/mont_mul.v
rtl/mont_mul_compressor.v
rtl/gcd_inverter.v
rtl/mod_addsub.v
rtl/ring_node.v
rtl/ring_command_crossing.v
rtl/ring_snapshot_crossing.v
rtl/reset_sync.v
rtl/sync_cell.v
rtl/clock_gate.v
rtl/sram_256x128.v
tb/fakeram_256x128.v
tb/cells/DFFHQNx1_ASAP7_75t_R.v
tb/cells/ICGx1_ASAP7_75t_R.v
tb/cells/INVx1_ASAP7_75t_R.v
tb/cells/AOI22x1_ASAP7_75t_R.v
+incdir+rtl
