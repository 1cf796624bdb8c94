# ----------------------------------------------------------------------------
# kpb_beam.toml
# Sign-off configuration of the beam partition
# ----------------------------------------------------------------------------
include = "signoff/kpb_beam.limits.toml"
design  = "designs/kpb_beam.json"
patience = 2

[files]
synth = "build/kpb_beam/results/ihp-sg13g2/kpb_beam/base/1_2_yosys.v"
odb   = "build/kpb_beam/results/ihp-sg13g2/kpb_beam/base/6_final.odb"
gds   = "build/kpb_beam/results/ihp-sg13g2/kpb_beam/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/kpb_beam/kpb_beam.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/kpb_beam/kpb_beam.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's banks, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ============================================================================
# Port budgets
# ============================================================================
# Derived in the specification: each boundary path is split at the pin, the
# reset giving the partition the larger share.
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name   = ["smp_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ============================================================================
# Test logic
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no clock gate or test logic of its own; the port keeps one pin list for both levels' test controls"
