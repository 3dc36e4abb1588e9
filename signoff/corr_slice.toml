# ----------------------------------------------------------------------------
# corr_slice.toml: sign-off configuration of the correlation slice
# ----------------------------------------------------------------------------

include = "signoff/corr_slice.limits.toml"
design  = "designs/corr_slice.json"

[files]
synth = "build/corr_slice/1_synth.v"
odb   = "build/corr_slice/6_final.odb"
gds   = "build/corr_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/corr_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/corr_slice.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------

# One set for all four placements: outside delay from the top's port flops
# and wires, counted from the mean clock arrival. These are the budgets of
# the slice's constraints, with the minimum budgets and the 700 ps output
# budget from flat timing (Shannon-CORR Specification, section 5).
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [-0.02, 0.55]
output_ns = [-0.04, 0.70]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [-0.02, 4.0]
output_ns = [-0.04, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and the chains are stitched after placement"
