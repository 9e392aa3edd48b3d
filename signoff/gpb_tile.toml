# =============================================================================
# gpb_tile.toml  Sign-off configuration of the tile top level
# =============================================================================

include = "signoff/gpb_tile.limits.toml"
design  = "designs/gpb_tile.json"
patience = 3

[files]
synth = "build/synth/gpb_tile.v"
def   = "build/gpb_tile/final.def"
gds   = "build/gpb_tile/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gpb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpb_tile.shift.sdc"]

# -----------------------------------------------------------------------------
# Scan ports in functional mode
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

# -----------------------------------------------------------------------------
# Hardened partition and macros
# -----------------------------------------------------------------------------
[[macro]]
name = "gpb_part"
lef  = "build/gpb_part/gpb_part.lef"
gds  = "build/gpb_part/final.gds"
lib  = { slow = "build/gpb_part/gpb_part_slow.lib", typical = "build/gpb_part/gpb_part_typical.lib", fast = "build/gpb_part/gpb_part_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# -----------------------------------------------------------------------------
# Resets and crossings between clk and ring_clk (Galeras-PB specification,
# sections 3.3 and 11.3)
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_sync.metastable"]
reason = "the core reset pin, asserted and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.u_sync.metastable"]
reason = "the ring reset pin, asserted and released through a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.ack", "u_ring_node.core_up"]
reason = "request and acknowledge of a ring access, and the core's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_write", "u_ring_node.hold_addr", "u_ring_node.hold_wdata"]
to     = ["u_ring_node.reg_write", "u_ring_node.reg_addr", "u_ring_node.reg_wdata"]
reason = "held in the ring domain while the request is high, and loaded in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.resp_data", "u_ring_node.resp_error"]
to     = ["u_ring_node.ring_out_data", "u_ring_node.response_status"]
reason = "held in the core domain from before the acknowledge rises until the next access, and taken in the ring domain on the synchronized acknowledge"
