# -----------------------------------------------------------------------------
# route.mk: clock tree, routing and GDS of the macro
# -----------------------------------------------------------------------------

.PHONY: cts groute route eco final report check-clock test-check-clock slack picture-route

# =============================================================================
# Layout stages
# =============================================================================

cts: $(ACQ)/4_cts.odb
groute: $(ACQ)/5_1_grt.odb
route: $(ACQ)/5_route.odb
final: $(ACQ)/final.gds $(ACQ)/6_report.log

$(ACQ)/4_cts.hash: FORCE $(ACQ)/3_place.odb
	$(call content_stamp,$(ACQ)/3_place.def $(SDC) $(SETTINGS) flow/cts.tcl,)

$(ACQ)/4_cts.odb: $(ACQ)/4_cts.hash
	$(call layout_stage,$(ACQ)/3_place.odb,$(ACQ)/4_cts,flow/cts.tcl)

$(ACQ)/5_1_grt.hash: FORCE $(ACQ)/4_cts.odb
	$(call content_stamp,$(ACQ)/4_cts.def $(SDC) $(SETTINGS) flow/global_route.tcl,)

$(ACQ)/5_1_grt.odb: $(ACQ)/5_1_grt.hash
	$(call layout_stage,$(ACQ)/4_cts.odb,$(ACQ)/5_1_grt,flow/global_route.tcl)

# Detailed routing takes most of the flow's time; its violations are left in
# 5_route_drc.rpt
$(ACQ)/5_route.hash: FORCE $(ACQ)/5_1_grt.odb
	$(call content_stamp,$(ACQ)/5_1_grt.def $(SDC) $(SETTINGS) flow/route.tcl,)

$(ACQ)/5_route.odb: $(ACQ)/5_route.hash
	$(call layout_stage,$(ACQ)/5_1_grt.odb,$(ACQ)/5_route,flow/route.tcl)

# =============================================================================
# Repair on extracted wires
# =============================================================================

# OpenROAD extracts a stage's wires as sign-off will, into one file for each
# corner
$(ACQ)/%_slow.spef $(ACQ)/%_fast.spef: $(ACQ)/%.odb flow/extract.tcl
	$(call timed,FLOW_INPUT=$(ACQ)/$*.def FLOW_OUTPUT=$(ACQ)/$* FLOW_SETTINGS=flow/settings.tcl \
	    $(VIEWER) flow/extract.tcl > $(ACQ)/$*_extract.log 2>&1,$*-extract)

# $(call eco_round,INPUT,OUTPUT): one round of repair on the input's extracted
# wires, with incremental routing
define eco_round
$(ACQ)/$(2).hash: FORCE $(ACQ)/$(1)_slow.spef
	$$(call content_stamp,$(ACQ)/$(1).def $(ACQ)/$(1)_slow.spef $(ACQ)/$(1)_fast.spef $(SDC) $(SETTINGS) flow/eco.tcl,)

$(ACQ)/$(2).odb: export FLOW_PARASITICS = $(ACQ)/$(1)
$(ACQ)/$(2).odb: $(ACQ)/$(2).hash
	$$(call layout_stage,$(ACQ)/$(1).odb,$(ACQ)/$(2),flow/eco.tcl)
endef

$(eval $(call eco_round,5_route,5_2_eco))
$(eval $(call eco_round,5_2_eco,5_3_eco))

eco: $(ACQ)/5_3_eco.odb

# =============================================================================
# Final views and report
# =============================================================================

$(ACQ)/6_final.hash: FORCE $(ACQ)/5_3_eco.odb
	$(call content_stamp,$(ACQ)/5_3_eco.def $(SDC) $(SETTINGS) flow/finish.tcl,)

$(ACQ)/6_final.odb: $(ACQ)/6_final.hash
	$(call layout_stage,$(ACQ)/5_3_eco.odb,$(ACQ)/6_final,flow/finish.tcl)

$(ACQ)/6_report.log: export FLOW_PARASITICS = $(ACQ)/6_final
$(ACQ)/6_report.log: $(ACQ)/6_final_slow.spef flow/report.tcl
	$(call layout_stage,$(ACQ)/6_final.odb,$(ACQ)/6_report,flow/report.tcl)

report: $(ACQ)/6_report.log

# =============================================================================
# GDS
# =============================================================================

# The DEF's cells take their layouts from the kit's GDS of the cells and
# SRAMs. The SRAMs' bit-cell kit holds a few cells without layout.
SRAMS      := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_LEFS   := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
              $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)
KIT_GDS    := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(PLATFORM)/gds/$(sram).gds)
EMPTY_GDS  := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(ACQ)/final.gds: $(ACQ)/6_final.odb scripts/merge_gds.py
	$(call timed,$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM)/sg13g2.lyt $(addprefix --lef ,$(KIT_LEFS)) \
	    --def $(ACQ)/final.def --top acq --allow-empty '$(EMPTY_GDS)' --out $@ $(KIT_GDS) \
	    > $(ACQ)/final_gds.log 2>&1 || { cat $(ACQ)/final_gds.log; exit 1; },final-gds)

# =============================================================================
# Checks of the routed macro
# =============================================================================

CLOCK_CORNERS := slow typ fast

check-clock: $(ACQ)/final.gds
	$(call timed,for corner in $(CLOCK_CORNERS); do \
	    CHECK_DEF=$(ACQ)/final.def CHECK_SETTINGS=flow/settings.tcl CHECK_SDC=$(SDC) CHECK_CORNER=$$corner \
	    $(VIEWER) scripts/check_clock.tcl > $(ACQ)/check_clock_$$corner.log 2>&1 \
	    || { cat $(ACQ)/check_clock_$$corner.log; exit 1; }; \
	    grep -E '^(pass|FAIL) ' $(ACQ)/check_clock_$$corner.log; done,check-clock)

test-check-clock: $(ACQ)/final.gds
	$(call timed,python3 tests/flow/test_check_clock.py,test-check-clock)

# Slack, electrical limits and clocks between layouts, in a folder of their own
slack: $(ACQ)/final.gds
	$(call timed,$(SIGNOFF) run signoff/acq.toml --only slack$(comma)electrical$(comma)clocks \
	    --out build/signoff/acq.slack,slack)

picture-route: $(ACQ)/final.gds
	$(MAKE) picture PICTURE=runs/acq-route.png PICTURE_DEF=$(ACQ)/final.def
