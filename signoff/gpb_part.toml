# =============================================================================
# gpb_part.toml  Sign-off configuration of the bank partition
# =============================================================================

include = "signoff/gpb_part.limits.toml"
design  = "designs/gpb_part.json"

[files]
synth = "build/synth/gpb_part.v"
def   = "build/gpb_part/final.def"
gds   = "build/gpb_part/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gpb_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpb_part.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets of the partition (Galeras-PB specification, section 13.6)
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "arr_data*"
modes     = ["func"]
input_ns  = [0.025, 0.755]

[[timing.port]]
name      = "wr_*"
modes     = ["func"]
input_ns  = [0.025, 0.755]

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [0.025, 0.755]

[[timing.port]]
name      = "lw_*"
modes     = ["func"]
input_ns  = [0.025, 0.755]

[[timing.port]]
name      = "cell_*"
modes     = ["func"]
output_ns = [-0.01, 0.71]

[[timing.port]]
name      = "link_*"
modes     = ["func"]
output_ns = [-0.01, 0.71]

[[timing.port]]
name      = "fr_credit*"
modes     = ["func"]
input_ns  = [0.025, 0.755]

[[timing.port]]
name      = "fr_valid*"
modes     = ["func"]
output_ns = [-0.01, 0.71]

[[timing.port]]
name      = "fr_row*"
modes     = ["func"]
output_ns = [-0.01, 0.71]

[[timing.port]]
name      = "core_reset"
modes     = ["func"]
input_ns  = [0.025, 0.755]

[[timing.port]]
name      = "part_id*"
modes     = ["func"]
input_ns  = [0.0, 0.65]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.025, 0.8]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.025, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "arr_data*"
modes     = ["shift"]
input_ns  = [0.025, 4.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.025, 4.0]

[[timing.port]]
name      = "wr_*"
modes     = ["shift"]
input_ns  = [0.025, 4.0]

[[timing.port]]
name      = "rd_*"
modes     = ["shift"]
input_ns  = [0.025, 4.0]

[[timing.port]]
name      = "lw_*"
modes     = ["shift"]
input_ns  = [0.025, 4.0]

[[timing.port]]
name      = "fr_credit*"
modes     = ["shift"]
input_ns  = [0.025, 4.0]

[[timing.port]]
name      = "core_reset"
modes     = ["shift"]
input_ns  = [0.025, 4.0]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.025, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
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
# Crossings between clk and ring_clk (Galeras-PB specification, section 11.3)
# -----------------------------------------------------------------------------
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

[[crossing]]
scheme = "static"
from   = ["part_id"]
to     = ["part_id_ring"]
reason = "part_id is tied to a constant for each instance at the top and never changes after power-up"
