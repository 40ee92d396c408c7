# =============================================================================
# acq.toml: sign-off configuration of the correlator macro
# =============================================================================
include = "signoff/acq.limits.toml"
design  = "designs/acq.json"

[files]
synth = "build/acq/synth.v"
def   = "build/acq/final.def"
gds   = "build/acq/final.gds"

# Modes ------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/acq.sdc"]
vars = { ACQ_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/acq.sdc"]
vars = { ACQ_MODE = "shift" }

# Memories ---------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan -------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the layout scripts"
