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

# Power ------------------------------------------------------------------------
# The chip's core ring feeds the TopMetal2 straps at their ends on the west
# and east die edges, where the top's supply pins lie. Each rail has 33
# straps at a 60 um pitch (VSS from y = 13.78 um, VDD from 23.78 um), each
# fed 1.0 um inside either edge.
[power]
sources.VDD = [
    ["TopMetal2", 1.0,    23.78], ["TopMetal2", 5240.6,    23.78],
    ["TopMetal2", 1.0,    83.78], ["TopMetal2", 5240.6,    83.78],
    ["TopMetal2", 1.0,   143.78], ["TopMetal2", 5240.6,   143.78],
    ["TopMetal2", 1.0,   203.78], ["TopMetal2", 5240.6,   203.78],
    ["TopMetal2", 1.0,   263.78], ["TopMetal2", 5240.6,   263.78],
    ["TopMetal2", 1.0,   323.78], ["TopMetal2", 5240.6,   323.78],
    ["TopMetal2", 1.0,   383.78], ["TopMetal2", 5240.6,   383.78],
    ["TopMetal2", 1.0,   443.78], ["TopMetal2", 5240.6,   443.78],
    ["TopMetal2", 1.0,   503.78], ["TopMetal2", 5240.6,   503.78],
    ["TopMetal2", 1.0,   563.78], ["TopMetal2", 5240.6,   563.78],
    ["TopMetal2", 1.0,   623.78], ["TopMetal2", 5240.6,   623.78],
    ["TopMetal2", 1.0,   683.78], ["TopMetal2", 5240.6,   683.78],
    ["TopMetal2", 1.0,   743.78], ["TopMetal2", 5240.6,   743.78],
    ["TopMetal2", 1.0,   803.78], ["TopMetal2", 5240.6,   803.78],
    ["TopMetal2", 1.0,   863.78], ["TopMetal2", 5240.6,   863.78],
    ["TopMetal2", 1.0,   923.78], ["TopMetal2", 5240.6,   923.78],
    ["TopMetal2", 1.0,   983.78], ["TopMetal2", 5240.6,   983.78],
    ["TopMetal2", 1.0,  1043.78], ["TopMetal2", 5240.6,  1043.78],
    ["TopMetal2", 1.0,  1103.78], ["TopMetal2", 5240.6,  1103.78],
    ["TopMetal2", 1.0,  1163.78], ["TopMetal2", 5240.6,  1163.78],
    ["TopMetal2", 1.0,  1223.78], ["TopMetal2", 5240.6,  1223.78],
    ["TopMetal2", 1.0,  1283.78], ["TopMetal2", 5240.6,  1283.78],
    ["TopMetal2", 1.0,  1343.78], ["TopMetal2", 5240.6,  1343.78],
    ["TopMetal2", 1.0,  1403.78], ["TopMetal2", 5240.6,  1403.78],
    ["TopMetal2", 1.0,  1463.78], ["TopMetal2", 5240.6,  1463.78],
    ["TopMetal2", 1.0,  1523.78], ["TopMetal2", 5240.6,  1523.78],
    ["TopMetal2", 1.0,  1583.78], ["TopMetal2", 5240.6,  1583.78],
    ["TopMetal2", 1.0,  1643.78], ["TopMetal2", 5240.6,  1643.78],
    ["TopMetal2", 1.0,  1703.78], ["TopMetal2", 5240.6,  1703.78],
    ["TopMetal2", 1.0,  1763.78], ["TopMetal2", 5240.6,  1763.78],
    ["TopMetal2", 1.0,  1823.78], ["TopMetal2", 5240.6,  1823.78],
    ["TopMetal2", 1.0,  1883.78], ["TopMetal2", 5240.6,  1883.78],
    ["TopMetal2", 1.0,  1943.78], ["TopMetal2", 5240.6,  1943.78]
]
sources.VSS = [
    ["TopMetal2", 1.0,    13.78], ["TopMetal2", 5240.6,    13.78],
    ["TopMetal2", 1.0,    73.78], ["TopMetal2", 5240.6,    73.78],
    ["TopMetal2", 1.0,   133.78], ["TopMetal2", 5240.6,   133.78],
    ["TopMetal2", 1.0,   193.78], ["TopMetal2", 5240.6,   193.78],
    ["TopMetal2", 1.0,   253.78], ["TopMetal2", 5240.6,   253.78],
    ["TopMetal2", 1.0,   313.78], ["TopMetal2", 5240.6,   313.78],
    ["TopMetal2", 1.0,   373.78], ["TopMetal2", 5240.6,   373.78],
    ["TopMetal2", 1.0,   433.78], ["TopMetal2", 5240.6,   433.78],
    ["TopMetal2", 1.0,   493.78], ["TopMetal2", 5240.6,   493.78],
    ["TopMetal2", 1.0,   553.78], ["TopMetal2", 5240.6,   553.78],
    ["TopMetal2", 1.0,   613.78], ["TopMetal2", 5240.6,   613.78],
    ["TopMetal2", 1.0,   673.78], ["TopMetal2", 5240.6,   673.78],
    ["TopMetal2", 1.0,   733.78], ["TopMetal2", 5240.6,   733.78],
    ["TopMetal2", 1.0,   793.78], ["TopMetal2", 5240.6,   793.78],
    ["TopMetal2", 1.0,   853.78], ["TopMetal2", 5240.6,   853.78],
    ["TopMetal2", 1.0,   913.78], ["TopMetal2", 5240.6,   913.78],
    ["TopMetal2", 1.0,   973.78], ["TopMetal2", 5240.6,   973.78],
    ["TopMetal2", 1.0,  1033.78], ["TopMetal2", 5240.6,  1033.78],
    ["TopMetal2", 1.0,  1093.78], ["TopMetal2", 5240.6,  1093.78],
    ["TopMetal2", 1.0,  1153.78], ["TopMetal2", 5240.6,  1153.78],
    ["TopMetal2", 1.0,  1213.78], ["TopMetal2", 5240.6,  1213.78],
    ["TopMetal2", 1.0,  1273.78], ["TopMetal2", 5240.6,  1273.78],
    ["TopMetal2", 1.0,  1333.78], ["TopMetal2", 5240.6,  1333.78],
    ["TopMetal2", 1.0,  1393.78], ["TopMetal2", 5240.6,  1393.78],
    ["TopMetal2", 1.0,  1453.78], ["TopMetal2", 5240.6,  1453.78],
    ["TopMetal2", 1.0,  1513.78], ["TopMetal2", 5240.6,  1513.78],
    ["TopMetal2", 1.0,  1573.78], ["TopMetal2", 5240.6,  1573.78],
    ["TopMetal2", 1.0,  1633.78], ["TopMetal2", 5240.6,  1633.78],
    ["TopMetal2", 1.0,  1693.78], ["TopMetal2", 5240.6,  1693.78],
    ["TopMetal2", 1.0,  1753.78], ["TopMetal2", 5240.6,  1753.78],
    ["TopMetal2", 1.0,  1813.78], ["TopMetal2", 5240.6,  1813.78],
    ["TopMetal2", 1.0,  1873.78], ["TopMetal2", 5240.6,  1873.78],
    ["TopMetal2", 1.0,  1933.78], ["TopMetal2", 5240.6,  1933.78]
]
