# -----------------------------------------------------------------------------
# route.mk: clock tree, routing and GDS of the macro
# -----------------------------------------------------------------------------

.PHONY: cts groute route eco paths final report check-clock test-check-clock check-spares-final \
        test-check-used-spares slack picture-route picture-spares

# =============================================================================
# Variants
# =============================================================================

# ROUTE_VARIANT=NAME builds the stages from the clock tree on into
# build/acq.NAME, from the placement in build/acq, with flow/variant.tcl over
# the settings and constraints/acq_repair.sdc in the repairs. The variables
# below are its changes, each off when empty, and each goes into the stage
# hashes. Without ROUTE_VARIANT the stages and their hashes are the
# committed ones.
ROUTE_VARIANT       ?=
VARIANT_CLOCK_LAYERS ?=
VARIANT_TRUNK_STEP  ?=
VARIANT_BUFFER_DISTANCE ?=
VARIANT_SIZE_FLOPS  ?=
REPAIR_EDGE_DELAY   ?=
ECO_SETUP_MARGIN    ?=
VARIANT_AREA_PER_PERIOD ?=
VARIANT_FROM        ?= place
ECO_PATHS           ?=

ifeq ($(ROUTE_VARIANT),)
ROUTE          := $(ACQ)
route_inputs   := $(SDC) $(SETTINGS)
route_words    :=
route_stage     = $(call layout_stage,$(1),$(2),$(3))
grt_input      := 4_cts
final_input    := 5_5_paths
# Two rounds of path repair follow the repair rounds. They may size the scan
# flops, read the edge outputs against 6.90 ns of external delay and aim
# 0.20 ns above zero (runs/route-third.rst). The scan outputs are read
# against 6.05 ns, their 3.40 ns budget moved by the same 2.65 ns, because
# the test top's sign-off counts their budget from a copy's clk pin too.
PATHS_SIZE_FLOPS := 1
PATHS_EDGE_DELAY := 6.90
PATHS_SOUTH_DELAY := 6.05
PATHS_MARGIN     := 0.20
paths_from     := $(ACQ)/5_3_eco
paths_inputs   := constraints/acq_repair.sdc $(SDC) $(SETTINGS) flow/variant.tcl
paths_words    := $(PATHS_SIZE_FLOPS)/$(PATHS_EDGE_DELAY)/$(PATHS_SOUTH_DELAY)/$(PATHS_MARGIN)
paths_stage     = $(call timed,FLOW_THREADS=$(THREADS) FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) \
                      FLOW_SDC=constraints/acq_repair.sdc FLOW_SETTINGS=flow/variant.tcl ACQ_MODE=func \
                      VARIANT_SIZE_FLOPS=$(PATHS_SIZE_FLOPS) REPAIR_EDGE_DELAY=$(PATHS_EDGE_DELAY) \
                      REPAIR_SOUTH_DELAY=$(PATHS_SOUTH_DELAY) REPAIR_SETUP_MARGIN=$(PATHS_MARGIN) $(PNR) $(3) > $(2).log 2>&1,$(notdir $(2)))
else
ROUTE          := $(ACQ).$(ROUTE_VARIANT)
route_inputs   := constraints/acq_repair.sdc $(SDC) $(SETTINGS) flow/variant.tcl
route_words    := $(VARIANT_CLOCK_LAYERS)/$(VARIANT_TRUNK_STEP)/$(VARIANT_BUFFER_DISTANCE)/$(VARIANT_SIZE_FLOPS)/$(REPAIR_EDGE_DELAY)/$(ECO_SETUP_MARGIN)/$(VARIANT_AREA_PER_PERIOD)/$(VARIANT_FROM)/$(ECO_PATHS)
grt_input      := 4_1_tune
final_input    := $(word $(or $(ECO_PATHS),0),5_4_paths 5_5_paths)
final_input    := $(or $(final_input),5_3_eco)
# $(call route_stage,INPUT,OUTPUT,SCRIPT[,SETUP_MARGIN[,SDC]])
route_stage     = $(call timed,FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) FLOW_SDC=$(or $(5),constraints/acq_repair.sdc) \
                      FLOW_SETTINGS=flow/variant.tcl FLOW_THREADS=$(THREADS) ACQ_MODE=func \
                      VARIANT_CLOCK_LAYERS=$(VARIANT_CLOCK_LAYERS) VARIANT_TRUNK_STEP=$(VARIANT_TRUNK_STEP) \
                      VARIANT_BUFFER_DISTANCE=$(VARIANT_BUFFER_DISTANCE) \
                      VARIANT_SIZE_FLOPS=$(VARIANT_SIZE_FLOPS) REPAIR_EDGE_DELAY=$(REPAIR_EDGE_DELAY) \
                      VARIANT_AREA_PER_PERIOD=$(VARIANT_AREA_PER_PERIOD) FLOW_HOOKS=tools/variant_hooks.tcl \
                      REPAIR_SETUP_MARGIN=$(4) $(PNR) $(3) > $(2).log 2>&1,$(notdir $(2)))
endif

# =============================================================================
# Layout stages
# =============================================================================

cts: $(ROUTE)/4_cts.odb
groute: $(ROUTE)/5_1_grt.odb
route: $(ROUTE)/5_route.odb
final: $(ROUTE)/final.gds $(ROUTE)/6_report.log

$(ROUTE)/4_cts.hash: FORCE $(ACQ)/3_place.odb
	$(call content_stamp,$(ACQ)/3_place.def $(route_inputs) flow/cts.tcl flow/clock_tree.tcl flow/hold.tcl flow/scan.tcl,$(route_words))

$(ROUTE)/4_cts.odb: $(ROUTE)/4_cts.hash
	$(call route_stage,$(ACQ)/3_place.odb,$(ROUTE)/4_cts,flow/cts.tcl)

# A variant's changes behind the tree, in a stage of their own
$(ROUTE)/4_1_tune.hash: FORCE $(ROUTE)/4_cts.odb
	$(call content_stamp,$(ROUTE)/4_cts.def $(route_inputs) flow/tree_tune.tcl tools/variant_hooks.tcl,$(route_words))

$(ROUTE)/4_1_tune.odb: $(ROUTE)/4_1_tune.hash
	$(call route_stage,$(ROUTE)/4_cts.odb,$(ROUTE)/4_1_tune,flow/tree_tune.tcl)

$(ROUTE)/5_1_grt.hash: FORCE $(ROUTE)/$(grt_input).odb
	$(call content_stamp,$(ROUTE)/$(grt_input).def $(route_inputs) flow/global_route.tcl flow/clock_tree.tcl flow/hold.tcl,$(route_words))

$(ROUTE)/5_1_grt.odb: $(ROUTE)/5_1_grt.hash
	$(call route_stage,$(ROUTE)/$(grt_input).odb,$(ROUTE)/5_1_grt,flow/global_route.tcl)

# Detailed routing takes most of the flow's time; its violations are left in
# 5_route_drc.rpt
$(ROUTE)/5_route.hash: FORCE $(ROUTE)/5_1_grt.odb
	$(call content_stamp,$(ROUTE)/5_1_grt.def $(route_inputs) flow/route.tcl,$(route_words))

$(ROUTE)/5_route.odb: $(ROUTE)/5_route.hash
	$(call route_stage,$(ROUTE)/5_1_grt.odb,$(ROUTE)/5_route,flow/route.tcl)

# =============================================================================
# Repair on extracted wires
# =============================================================================

# OpenROAD extracts a stage's wires as sign-off will, into one file for each
# corner
$(ROUTE)/%_slow.spef $(ROUTE)/%_fast.spef: $(ROUTE)/%.odb flow/extract.tcl
	$(call timed,FLOW_INPUT=$(ROUTE)/$*.def FLOW_OUTPUT=$(ROUTE)/$* FLOW_SETTINGS=flow/settings.tcl \
	    $(VIEWER) flow/extract.tcl > $(ROUTE)/$*_extract.log 2>&1,$*-extract)

# $(call eco_round,INPUT,OUTPUT): one round of repair on the input's extracted
# wires, with incremental routing
define eco_round
$(ROUTE)/$(2).hash: FORCE $(ROUTE)/$(1)_slow.spef
	$$(call content_stamp,$(ROUTE)/$(1).def $(ROUTE)/$(1)_slow.spef $(ROUTE)/$(1)_fast.spef $(route_inputs) flow/eco.tcl flow/hold.tcl,$(route_words))

$(ROUTE)/$(2).odb: export FLOW_PARASITICS = $(ROUTE)/$(1)
$(ROUTE)/$(2).odb: $(ROUTE)/$(2).hash
	$$(call route_stage,$(ROUTE)/$(1).odb,$(ROUTE)/$(2),flow/eco.tcl,$(ECO_SETUP_MARGIN))
endef

$(eval $(call eco_round,5_route,5_2_eco))
$(eval $(call eco_round,5_2_eco,5_3_eco))

eco: $(ROUTE)/5_3_eco.odb

# =============================================================================
# Path repair
# =============================================================================

# Two rounds of flow/eco_paths.tcl follow the repair rounds. A variant runs
# ECO_PATHS=1 or 2 of them, or none, and with VARIANT_FROM=final starts them
# from the final layout in build/acq

# $(call paths_round,INPUT,OUTPUT): INPUT is a stage's path without suffix
define paths_round
$(ROUTE)/$(2).hash: FORCE $(1)_slow.spef
	$$(call content_stamp,$(1).def $(1)_slow.spef $(1)_fast.spef $(paths_inputs) flow/eco_paths.tcl flow/hold.tcl,$(paths_words))

$(ROUTE)/$(2).odb: export FLOW_PARASITICS = $(1)
$(ROUTE)/$(2).odb: $(ROUTE)/$(2).hash
	$$(call paths_stage,$(1).odb,$(ROUTE)/$(2),flow/eco_paths.tcl)
endef

ifneq ($(ROUTE_VARIANT),)
paths_from     := $(if $(filter final,$(VARIANT_FROM)),$(ACQ)/6_final,$(ROUTE)/5_3_eco)
paths_inputs   := $(route_inputs)
paths_words    := $(route_words)
paths_stage     = $(call route_stage,$(1),$(2),$(3),$(ECO_SETUP_MARGIN))
endif
$(eval $(call paths_round,$(paths_from),5_4_paths))
$(eval $(call paths_round,$(ROUTE)/5_4_paths,5_5_paths))

paths: $(ROUTE)/5_5_paths.odb

# =============================================================================
# Final views and report
# =============================================================================

$(ROUTE)/6_final.hash: FORCE $(ROUTE)/$(final_input).odb
	$(call content_stamp,$(ROUTE)/$(final_input).def $(route_inputs) flow/finish.tcl,$(route_words))

$(ROUTE)/6_final.odb: $(ROUTE)/6_final.hash
	$(call route_stage,$(ROUTE)/$(final_input).odb,$(ROUTE)/6_final,flow/finish.tcl)

# The final report reads the committed constraints, also in a variant
$(ROUTE)/6_report.log: export FLOW_PARASITICS = $(ROUTE)/6_final
$(ROUTE)/6_report.log: $(ROUTE)/6_final_slow.spef flow/report.tcl
	$(call route_stage,$(ROUTE)/6_final.odb,$(ROUTE)/6_report,flow/report.tcl,,$(SDC))

report: $(ROUTE)/6_report.log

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

$(ROUTE)/final.gds: $(ROUTE)/6_final.odb scripts/merge_gds.py
	$(call timed,$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM)/sg13g2.lyt $(addprefix --lef ,$(KIT_LEFS)) \
	    --def $(ROUTE)/final.def --top acq --allow-empty '$(EMPTY_GDS)' --out $@ $(KIT_GDS) \
	    > $(ROUTE)/final_gds.log 2>&1 || { cat $(ROUTE)/final_gds.log; exit 1; },final-gds)

# =============================================================================
# Checks of the routed macro
# =============================================================================

CLOCK_CORNERS := slow typ fast

check-clock: $(MACRO)/final.gds
	$(call timed,for corner in $(CLOCK_CORNERS); do \
	    CHECK_DEF=$(MACRO)/final.def CHECK_SETTINGS=flow/settings.tcl CHECK_SDC=$(SDC) CHECK_CORNER=$$corner \
	    CHECK_INSERTION_REFERENCE=$$(echo "$(CLOCK_REFERENCE)" | tr ' ' '\n' | sed -n "s/^$$corner=//p") \
	    CHECK_INSERTION_TOLERANCE=$(CLOCK_REFERENCE_TOLERANCE) \
	    CHECK_SKEW_REFERENCE=$$(echo "$(CLOCK_SKEW_REFERENCE)" | tr ' ' '\n' | sed -n "s/^$$corner=//p") \
	    $(VIEWER) scripts/check_clock.tcl > $(MACRO)/check_clock_$$corner.log 2>&1 \
	    || { cat $(MACRO)/check_clock_$$corner.log; exit 1; }; \
	    grep -E '^(pass|FAIL) ' $(MACRO)/check_clock_$$corner.log; done,check-clock)

test-check-clock: $(MACRO)/final.gds
	$(call timed,python3 tests/flow/test_check_clock.py,test-check-clock)

# The floorplan check on the final layout, whose spares must keep the
# placement's cells, places and orientations. USED_SPARES names the CSV of
# the spares that a metal fix wired in, which the tie-net and open-output
# items leave out; empty for a layout without such a fix.
USED_SPARES ?=

check-spares-final: $(MACRO)/final.gds $(ACQ)/3_place.odb
	$(call timed,CHECK_DEF=$(MACRO)/final.def CHECK_NETLIST=$(ACQ)/synth.v CHECK_SETTINGS=flow/settings.tcl \
	    CHECK_SPARES_REFERENCE=$(ACQ)/3_place.def $(if $(USED_SPARES),CHECK_USED_SPARES=$(USED_SPARES)) \
	    $(VIEWER) scripts/check_floorplan.tcl > $(MACRO)/check_spares_final.log 2>&1 \
	    || { cat $(MACRO)/check_spares_final.log; exit 1; },check-spares-final)
	@grep -E '^(pass|FAIL|note) |^check_floorplan' $(MACRO)/check_spares_final.log

# Spares wired into copies of the final layout, with good and broken lists
test-check-used-spares: $(ACQ)/final.gds $(ACQ)/3_place.odb
	$(call timed,python3 tests/flow/test_check_used_spares.py,test-check-used-spares)

# Slack, electrical limits and clocks between layouts, in a folder of their
# own; a variant's run reads its own folder
SLACK_OUT ?= build/signoff/acq.slack

slack: $(ROUTE)/final.gds
	$(call timed,$(SIGNOFF) run signoff/acq.toml $(if $(ROUTE_VARIANT),-j $(THREADS) -D acq_build=$(ROUTE)) \
	    --only slack$(comma)electrical$(comma)clocks --out $(SLACK_OUT),slack)

ROUTE_PICTURE ?= runs/acq-route.png

picture-route: $(ROUTE)/final.gds
	$(MAKE) picture PICTURE=$(ROUTE_PICTURE) PICTURE_DEF=$(ROUTE)/final.def

# Release 2.0's routed macro with a ring at the middle of each spare group
SPARE_PICTURE ?= runs/acq-spares.png

picture-spares: $(ACQ)/final.gds
	PICTURE_SETTINGS=flow/settings.tcl PICTURE_DEF=$(ACQ)/final.def PICTURE_WIDTH=480 \
	    PICTURE_PNG=$(ACQ)/picture.png $(VIEWER) scripts/layout_picture.tcl > $(ACQ)/picture.log 2>&1
	python3 scripts/spare_picture.py --picture $(ACQ)/picture.png --def $(ACQ)/final.def --out $(SPARE_PICTURE)
