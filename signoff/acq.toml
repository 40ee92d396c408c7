# =============================================================================
# acq.toml: sign-off configuration of the correlator macro
# =============================================================================
include = "signoff/acq.limits.toml"
design  = "build/eco/acq.json"

# Release 1.3 is the functional ECO of STATUS[6] SATURATED on release 1.2's
# routed database. make eco-sources writes the design file, which points at
# the RTL and bench with the ECO's patches applied. The build folder can be
# a frozen copy of a run (-D acq_build=FOLDER -D start_build=FOLDER).
[vars]
acq_build   = "build/eco/acq"
start_build = "build/acq"

# synth_patched.v is the release's synthesized netlist with the ECO's patch,
# whose cones come from the patched RTL's synthesis (synth.v)
[files]
synth = "$acq_build/synth_patched.v"
def   = "$acq_build/final.def"
gds   = "$acq_build/final.gds"

# ECO --------------------------------------------------------------------------
# The except list is the ECO stage's own record of its clock sinks and of the
# start cells that it removes (build/eco/acq/7_eco_cells.txt).
[frozen]
start  = "$start_build/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.status_saturated$_SDFF_PP0_", "u_accum.saturated$_SDFF_PP0_",
  "u_accum.word_clamped$_DFFE_PP_", "u_accum.coherent_clamped$_DFFE_PP_",
  "hold36928", "_44295_", "_44296_", "_44297_", "_44298_", "_44299_",
  "_44300_", "_44301_", "_44302_", "_44303_", "_44304_",
]
reason = "the four flops of STATUS[6] SATURATED are new sinks on leaves of the free tree, and the ten gates and one hold buffer of the old read path of STATUS bit 6 go where the patch rebuilds it"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "placed_cells"
max = 40900

[[goal]]
figure = "power_mw"
max = 45.5

[[goal]]
figure = "bench_block_cycles"
min = 9503
max = 9503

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

# Coverage ---------------------------------------------------------------------
[[coverage.exclude]]
module = "acq_seq"
text   = ["default: begin"]
reason = "the state has five codes in three bits and resets to IDLE, so no input reaches the other three"

[[coverage.exclude]]
module = "acq_regs"
text   = ["end else if (reg_write) begin"]
reason = "the bank clock gate opens only on a register write or in reset, so the bank never clocks with both low"

[[coverage.exclude]]
module = "acq_wipeoff"
text   = ["pending_point <= pending_full ?"]
reason = "at averaging 1 to 5 no beat closes two groups while a point is pending, so the held point is always the first sum"

# Mutants ----------------------------------------------------------------------
[[mutants.keep]]
module = "acq_clkgate"
reason = "holds only the kit's clock gate cell. An inverted clock pin moves each gated edge by half a period, which no port shows in a cycle-based bench, and faults of the enables are drawn in the logic that drives them"
