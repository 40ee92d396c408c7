# =============================================================================
# acq.toml: sign-off configuration of the correlator macro
# =============================================================================
include = "signoff/acq.limits.toml"
design  = "build/eco/acq.json"

# Release 2.1 is a metal-only ECO of STATUS[7] POWER_SATURATED and
# IDENT[15:8] REVISION on release 2.0's routed database, wired into its spare
# cells. make eco-sources writes the design file, which points at the RTL and
# bench with the ECO's patches applied. The build folders can be frozen
# copies of a run (-D acq_build=FOLDER -D start_build=FOLDER).
[vars]
acq_build   = "build/eco/acq"
start_build = "build/acq"

# synth_patched.v is release 2.0's synthesized netlist with the patch in the
# spare cells' names. The patched RTL's own synthesis builds other logic
# apart from the change otherwise, which the equivalence check would have to
# prove beside it; the rtl check holds the final netlist to the patched RTL.
[files]
synth = "$acq_build/synth_patched.v"
def   = "$acq_build/final.def"
gds   = "$acq_build/final.gds"

# ECO --------------------------------------------------------------------------
# Release 2.0's ports, pins, outline, placement, clock tree and base layers
# stay as they were, and so do the layers listed, which the change does not
# reach. Metal1 to Metal5 and Via1 to Via4 may differ: the new nets and the
# spares' tie nets route on Metal1 to Metal3, and four nets that the patch
# taps climbed to Metal4 and Metal5, where the router takes their old wires
# up to route them again (u_accum.pass_last_block among them, a register
# output whose every copy climbs so high).
[frozen]
start  = "$start_build/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Goals ------------------------------------------------------------------------
# Placed cells: release 1.3's 40,707 plus 1%, and the 1,800 spare cells
[[goal]]
figure = "placed_cells"
max = 42914

# Release 2.0's target of 46.0 mW is missed by 0.13 mW and stands in
# signoff/pending with its cause; this bound holds the release to it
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
