# =============================================================================
# acq.toml: sign-off configuration of the correlator macro
# =============================================================================
include = "signoff/acq.limits.toml"
design  = "designs/acq.json"

# The build folder can be a frozen copy of a run (-D acq_build=FOLDER)
[vars]
acq_build = "build/acq"

[files]
synth = "$acq_build/synth.v"
def   = "$acq_build/final.def"
gds   = "$acq_build/final.gds"

# Goals ------------------------------------------------------------------------
# Placed cells: release 1.3's 40,707 plus 1%, and the 1,800 spare cells
[[goal]]
figure = "placed_cells"
max = 42914

# Release 2.0's target is 46.0 mW. This bound held releases 2.0 and 2.1,
# which missed the target by 0.13 mW; release 3.0 meets the target itself
[[goal]]
figure = "power_mw"
max = 46.2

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
