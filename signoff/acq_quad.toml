# =============================================================================
# acq_quad.toml: sign-off configuration of the four-copy test top
# =============================================================================
include = "signoff/acq_quad.limits.toml"
design  = "design.json"

[files]
synth = "build/acq_quad/synth.v"
def   = "build/acq_quad/final.def"
gds   = "build/acq_quad/final.gds"

# Modes ------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/acq_quad.sdc"]
vars = { ACQ_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/acq_quad.sdc"]
vars = { ACQ_MODE = "shift" }

# Hardened copies --------------------------------------------------------------
[[macro]]
name = "acq"
lef  = "build/acq/views/acq.lef"
gds  = "build/acq/final.gds"
lib  = { slow = "build/acq/views/acq_slow.lib", typical = "build/acq/views/acq_typ.lib", fast = "build/acq/views/acq_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan -------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains in each copy by its layout scripts"
