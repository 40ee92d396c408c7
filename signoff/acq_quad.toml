# =============================================================================
# acq_quad.toml: sign-off configuration of the four-copy test top
# =============================================================================
include = "signoff/acq_quad.limits.toml"
design  = "design.json"

# The build folders can be frozen copies of a run
# (-D acq_build=FOLDER -D quad_build=FOLDER)
[vars]
acq_build  = "build/acq"
quad_build = "build/acq_quad"

[files]
synth = "$quad_build/synth.v"
def   = "$quad_build/final.def"
gds   = "$quad_build/final.gds"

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
lef  = "$acq_build/views/acq.lef"
gds  = "$acq_build/final.gds"
lib  = { slow = "$acq_build/views/acq_slow.lib", typical = "$acq_build/views/acq_typ.lib", fast = "$acq_build/views/acq_fast.lib" }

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
