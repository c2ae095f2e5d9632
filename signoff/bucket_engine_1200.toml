# =============================================================================
# bucket_engine_1200.toml : sign-off of the 1.2 GHz grade
# =============================================================================

include = "signoff/bucket_engine_1200.limits.toml"
design  = "design_1200.json"

[vars]
flow    = "build/flow_1200"
handoff = "build/handoff_1200"

[files]
synth = "$flow/synth/bucket_engine.v"
def   = "$flow/final/bucket_engine.def"
gds   = "$flow/final/bucket_engine.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_sync.u_first"]
modes  = ["func"]
reason = "compute reset pin, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.u_sync.u_first"]
modes  = ["func"]
reason = "ring reset pin, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.u_sync.u_second", "u_ring_reset_sync.u_sync.u_second"]
modes  = ["func"]
reason = "each synchronized reset is seen by the other domain through a synchronizer of its own"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_ring_node.u_compute_reset_sync.u_first", "u_ring_node.u_snapshot.u_ring_reset_sync.u_first"]
modes  = ["shift"]
reason = "in test mode each reset pin passes the bypass to the synchronizer through which the other domain sees it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_command.request", "u_ring_node.u_command.acknowledge", "u_ring_node.u_snapshot.newest", "u_ring_node.u_snapshot.u_newest_sync.u_second"]
reason = "four-phase handshakes of the ring commands and of the counter snapshot"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_command.held_limit", "u_ring_node.u_command.held_flush"]
to     = ["u_ring_node.u_command.command_limit", "u_ring_node.u_command.command_flush"]
reason = "command payload held by the ring side while its request is up, taken when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_snapshot.buffer_one", "u_ring_node.u_snapshot.buffer_zero"]
reason = "snapshot buffers written only while the ring side selects the other one, selected by the synchronized buffer index"

# =============================================================================
# LIMIT races at the grade's clock ratio
# =============================================================================
# The locked runs limits and infinity sweep a point's start in clk cycles
# against a LIMIT write timed in ring cycles, with steps set for a 10:1
# ratio. These runs repeat both with the sweep scaled to 12:1, and must also
# reach both sides of the last beat.
[[extra_bench]]
top      = "bucket_engine_tb"
files    = ["tb/bucket_engine_tb.sv"]
inc      = ["tb", "rtl"]
plusargs = ["+test=limits_1200", "+test=infinity_1200"]

# =============================================================================
# What integration holds for both grades
# =============================================================================

# Pins and outline: the abstract must equal that of release 1.1, so that the
# column slot serves both grades.
[[rebuilt]]
committed = "views/bucket_engine_1.1.lef"
built     = "$handoff/bucket_engine.lef"

# Static drop predicted for this grade, 0.736% on the worse rail, with 2% for
# run-to-run noise. This is the share of the 3% given to the chip for the
# 1.2 GHz variant.
[[goal]]
figure = "ir_drop_pct"
max    = 0.75

# Workload power predicted for this grade, 61.06 mW, with 2% for run-to-run
# noise
[[goal]]
figure = "power_mw"
max    = 62.3

# The chip's tree is balanced against the mean clk arrival of release 1.1
# (250.9 ps at SS), and the port budgets count from it.
[[goal]]
figure = "clock_latency_ns"
min    = 0.2409
max    = 0.2609

# =============================================================================
# Faults of the infinity flag
# =============================================================================
# The sign-off draw of mutants takes none in the flag logic, so these are
# planted by hand. Each must fail the infinity run.
[[fault]]
patch = "tests/faults/infinity_stuck_at_0.patch"
fails = "bench:run/test=infinity"

[[fault]]
patch = "tests/faults/infinity_stuck_at_1.patch"
fails = "bench:run/test=infinity"

[[fault]]
patch = "tests/faults/infinity_other_bit.patch"
fails = "bench:run/test=infinity"

[[fault]]
patch = "tests/faults/infinity_inverted.patch"
fails = "bench:run/test=infinity"

[[fault]]
patch = "tests/faults/drop_without_flag.patch"
fails = "bench:run/test=infinity"

[[fault]]
patch = "tests/faults/drops_enable_without_flag.patch"
fails = "bench:run/test=infinity"

# =============================================================================
# Faults of the SRAM clock gates
# =============================================================================
# The function is that of an ungated SRAM, so the top-level testbench cannot
# see these. Each must fail the wrapper's unit bench.
[[fault]]
patch   = "tests/faults/sram_gate_ungated.patch"
command = "make test-unit-sram_gating"
says    = "BENCH FAIL"

[[fault]]
patch   = "tests/faults/sram_gate_test_enable_low.patch"
command = "make test-unit-sram_gating"
says    = "BENCH FAIL"

[[fault]]
patch   = "tests/faults/sram_gate_enable_high.patch"
command = "make test-unit-sram_gating"
says    = "BENCH FAIL"

# =============================================================================
# Faults of the release 1.4 logic
# =============================================================================
# Each new register group and the window searches have a unit bench of their
# own, which each fault must fail.
[[fault]]
patch   = "tests/faults/window_search_top_tie_low.patch"
command = "make test-unit-window_search"
says    = "BENCH FAIL"

[[fault]]
patch   = "tests/faults/point_port_hold_frozen.patch"
command = "make test-unit-point_port"
says    = "BENCH FAIL"

[[fault]]
patch   = "tests/faults/bucket_port_head_ignores_ready.patch"
command = "make test-unit-bucket_port"
says    = "BENCH FAIL"

[[fault]]
patch   = "tests/faults/inverter_copy_x1_odd_stuck.patch"
command = "make test-unit-inverter_copies"
says    = "BENCH FAIL"

# =============================================================================
# Faults of the LIMIT timing
# =============================================================================
# Release 1.4 held a new LIMIT until the end of the record, so a last beat
# held at the old limit waited for the computing batch. The directed bench
# must fail with that behaviour restored, and with each of the two mutants
# of the release term that the sign-off draw leaves alive, since its top
# level bench never lands a LIMIT in the one cycle that they change.
[[fault]]
patch   = "tests/faults/limit_waits_for_record.patch"
command = "make test-unit-limit_hold"
says    = "BENCH FAIL"

[[fault]]
patch   = "tests/faults/limit_lands_at_release.patch"
command = "make test-unit-limit_hold"
says    = "BENCH FAIL"

[[fault]]
patch   = "tests/faults/limit_release_without_hold.patch"
command = "make test-unit-limit_hold"
says    = "BENCH FAIL"
