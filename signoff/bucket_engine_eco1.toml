# =============================================================================
# bucket_engine_eco1.toml : sign-off of release 1.1, the infinity-flag ECO
# =============================================================================

include = "signoff/bucket_engine.limits.toml"
design  = "eco/eco1/design.json"

[files]
synth = "build/eco1/synth/bucket_engine.v"
def   = "build/eco1/final/bucket_engine.def"
gds   = "build/eco1/final/bucket_engine.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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

# Frozen against the routed 1.0 layout that the ECO starts from
[frozen]
start  = "build/flow/11_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_point_port.infinity_q$_DFFE_PP_", "_121648_", "_121650_"]
reason = "u_point_port.infinity_q is the new flag register, one added sink on the clock leaf of its nearest flop. _121648_ (AO21, the filter's decision) and _121650_ (NOR2, the drop event) are the two gates that the ECO replaces with an AO31 and a NOR3 that also take the flag. Every other 1.0 cell keeps its place."

# Bounds on the change: six cells and two removed gates, and the eleven nets
# whose pins changed, with room for a few repair buffers
[[goal]]
figure = "cells_added"
max    = 12

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20
