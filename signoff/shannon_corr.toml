# ----------------------------------------------------------------------------
# shannon_corr.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------------

include  = "signoff/shannon_corr.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/shannon_corr/1_synth.v"
odb   = "build/shannon_corr/6_final.odb"
gds   = "build/shannon_corr/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/shannon_corr.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/shannon_corr.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "corr_slice"
lef  = "build/shannon_corr/abstract/corr_slice.lef"
lib  = { slow = "build/shannon_corr/abstract/corr_slice_slow.lib", typical = "build/shannon_corr/abstract/corr_slice_typical.lib", fast = "build/shannon_corr/abstract/corr_slice_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and the chains are stitched after placement"
