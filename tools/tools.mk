# -----------------------------------------------------------------------------
# tools.mk: tool commands and build rules up to placement
# -----------------------------------------------------------------------------

# The including Makefile keeps its own default goal
tools_default_goal := $(.DEFAULT_GOAL)

THREADS      := 8
BUTTERFLIES  ?= 2
ACQ          := build/acq
QUAD         := build/acq_quad

# The released macro
MACRO        := $(ACQ)

SYNTH        := gatesyn
PNR          := laypnr -exit
EQCHECK      := eqcheck
SIGNOFF      := signoff
VIEWER       := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

RTL          := $(sort $(wildcard rtl/*.sv))
SDC          := constraints/acq.sdc
QUAD_SDC     := constraints/acq_quad.sdc
SETTINGS     := flow/settings.tcl flow/checks.tcl

comma        := ,
empty        :=
space        := $(empty) $(empty)

# =============================================================================
# Content stamps
# =============================================================================

# A stage is redone when the content of its inputs changes, never for a date.
# $(ACQ)/NAME.hash holds one hash over the named files and words, and is
# rewritten only when that hash changes, so its date moves only then.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each step leaves its wall time in seconds beside its results
define timed
	@mkdir -p $(ACQ); start=$$(date +%s.%N); ( $(1) ); status=$$?; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-22s %8.1f s\n", "$(2)", end - start }' \
	    >> $(ACQ)/times.txt; exit $$status
endef

.PHONY: FORCE synth synth-quad floorplan spares place check-floorplan test-check-floorplan \
        test-flow-checks eqcheck-place early early-quad flow-ci picture

# =============================================================================
# Synthesis
# =============================================================================

synth: $(ACQ)/synth.v
synth-quad: $(QUAD)/synth.v

$(ACQ)/synth.hash: FORCE
	$(call content_stamp,$(RTL) $(SDC) $(SETTINGS) tools/synth.tcl,BUTTERFLIES=$(BUTTERFLIES))

# The RTL is copied first, so that the reference of the equivalence check is
# made from exactly the text that was synthesized.
$(ACQ)/synth.v: $(ACQ)/synth.hash
	rm -rf $(ACQ)/stages $(ACQ)/rtl
	mkdir -p $(ACQ)/rtl
	cp $(RTL) $(ACQ)/rtl/
	$(call timed,FLOW_THREADS=$(THREADS) SYNTH_TOP=acq SYNTH_OUT=$(ACQ) SYNTH_SDC=$(SDC) SYNTH_RTL="$(addprefix $(ACQ)/,$(RTL))" \
	    SYNTH_PARAMETERS="BUTTERFLIES=$(BUTTERFLIES)" SYNTH_BLACKBOXES="" \
	    $(SYNTH) tools/synth.tcl > $(ACQ)/synth.log 2>&1,synth)

# The test top keeps each copy as a black box, as the hardened macro
$(QUAD)/synth.hash: FORCE
	$(call content_stamp,$(RTL) $(QUAD_SDC) $(SETTINGS) tools/synth.tcl,acq_quad)

$(QUAD)/synth.v: $(QUAD)/synth.hash
	rm -rf $(QUAD)/stages $(QUAD)/rtl
	mkdir -p $(QUAD)/rtl
	cp $(RTL) $(QUAD)/rtl/
	$(call timed,SYNTH_TOP=acq_quad SYNTH_OUT=$(QUAD) SYNTH_SDC=$(QUAD_SDC) SYNTH_RTL="$(addprefix $(QUAD)/,$(RTL))" \
	    SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="acq" \
	    $(SYNTH) tools/synth.tcl > $(QUAD)/synth.log 2>&1,synth-quad)

# =============================================================================
# Layout stages
# =============================================================================

# $(call layout_stage,INPUT,OUTPUT,SCRIPT): one stage in its own session,
# which saves a database and a DEF under OUTPUT
define layout_stage
	$(call timed,FLOW_THREADS=$(THREADS) FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) FLOW_SDC=$(SDC) FLOW_SETTINGS=flow/settings.tcl ACQ_MODE=func \
	    $(PNR) $(3) > $(2).log 2>&1,$(notdir $(2)))
endef

floorplan: $(ACQ)/2_pdn.odb
spares: $(ACQ)/2_1_spares.odb
place: $(ACQ)/3_place.odb

$(ACQ)/1_floorplan.hash: FORCE $(ACQ)/synth.v
	$(call content_stamp,$(ACQ)/synth.v $(SDC) $(SETTINGS) flow/floorplan.tcl flow/scan.tcl,)

$(ACQ)/1_floorplan.odb: $(ACQ)/1_floorplan.hash
	$(call layout_stage,$(ACQ)/synth.v,$(ACQ)/1_floorplan,flow/floorplan.tcl)

$(ACQ)/2_pdn.hash: FORCE $(ACQ)/1_floorplan.odb
	$(call content_stamp,$(ACQ)/1_floorplan.def $(SDC) $(SETTINGS) flow/pdn.tcl,)

$(ACQ)/2_pdn.odb: $(ACQ)/2_pdn.hash
	$(call layout_stage,$(ACQ)/1_floorplan.odb,$(ACQ)/2_pdn,flow/pdn.tcl)

$(ACQ)/2_1_spares.hash: FORCE $(ACQ)/2_pdn.odb
	$(call content_stamp,$(ACQ)/2_pdn.def $(SDC) $(SETTINGS) flow/spares.tcl,)

$(ACQ)/2_1_spares.odb: $(ACQ)/2_1_spares.hash
	$(call layout_stage,$(ACQ)/2_pdn.odb,$(ACQ)/2_1_spares,flow/spares.tcl)

$(ACQ)/3_place.hash: FORCE $(ACQ)/2_1_spares.odb
	$(call content_stamp,$(ACQ)/2_1_spares.def $(SDC) $(SETTINGS) flow/place.tcl flow/scan.tcl flow/guides.tcl flow/ties.tcl,)

$(ACQ)/3_place.odb: $(ACQ)/3_place.hash
	$(call layout_stage,$(ACQ)/2_1_spares.odb,$(ACQ)/3_place,flow/place.tcl)

# =============================================================================
# Equivalence of the placed netlist
# =============================================================================

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below. Scan is held off and
# the scan outputs are taken off both sides. The proof of the placed macro
# has taken from under a minute to over 20 minutes on this machine, so it
# gets an hour before it counts as undecided.
PLATFORM     := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS     := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQ           := $(ACQ)/eqcheck
EQ_WALL      := 3600

eqcheck-place: $(EQ)/pass

$(EQ)/pass.hash: FORCE $(ACQ)/3_place.odb
	$(call content_stamp,$(ACQ)/3_place.v $(ACQ)/synth.v tools/remove_ports.py,BUTTERFLIES=$(BUTTERFLIES) $(EQ_WALL))

$(EQ)/pass: $(EQ)/pass.hash
	rm -rf $(EQ)/ref $(EQ)/net $(EQ)/stages $(EQ)/pass
	mkdir -p $(EQ)/ref $(EQ)/net
	$(SYNTH) ref --top acq -G BUTTERFLIES=$(BUTTERFLIES) $(addprefix --lib ,$(KIT_LIBS)) \
	    --remove-port scan_out --findings $(EQ)/ref/findings.txt -o $(EQ)/ref/acq.v $(addprefix $(ACQ)/,$(RTL)) \
	    > $(EQ)/ref.log 2>&1
	python3 tools/remove_ports.py $(ACQ)/3_place.v $(EQ)/net/acq.v acq scan_out
	cp -r $(ACQ)/stages $(EQ)/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['ref/acq.v', 'ref/acq.v.boxes']" \
	    "  - ['net/acq.v', 'ref/acq.v.boxes']" \
	    "verilog_design1_top: 'acq'" \
	    "verilog_design2_top: 'acq'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(KIT_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQ_WALL)" \
	    "report_json: 'report.json'" \
	    > $(EQ)/job.yaml
	$(call timed,cd $$(realpath $(EQ)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1,eqcheck-place)
	touch $(EQ)/pass

# =============================================================================
# Checks of the placed macro
# =============================================================================

check-floorplan: $(ACQ)/3_place.odb
	$(call timed,CHECK_DEF=$(ACQ)/3_place.def CHECK_NETLIST=$(ACQ)/synth.v CHECK_SETTINGS=flow/settings.tcl \
	    $(VIEWER) scripts/check_floorplan.tcl > $(ACQ)/check_floorplan.log 2>&1 \
	    || { cat $(ACQ)/check_floorplan.log; exit 1; },check-floorplan)
	@grep -E '^(pass|FAIL) |^check_floorplan' $(ACQ)/check_floorplan.log

test-check-floorplan: $(ACQ)/3_place.odb
	$(call timed,python3 tests/flow/test_check_floorplan.py,test-check-floorplan)

# The floorplan and grid stages in OpenROAD, stopped by each broken input
test-flow-checks: $(ACQ)/synth.v
	$(call timed,python3 tests/flow/test_flow_checks.py,test-flow-checks)

# =============================================================================
# Early sign-off
# =============================================================================

# Each early run has a folder of its own, since a run empties its folder and
# the whole runs of both levels keep theirs under build/signoff/NAME.

EARLY_CONFIG      ?= signoff/acq.toml
EARLY_QUAD_CONFIG ?= signoff/acq_quad.toml

early: $(ACQ)/3_place.odb
	$(call timed,$(SIGNOFF) run $(EARLY_CONFIG) --early $(ACQ)/3_place.def --out build/signoff/acq.early,early)

early-quad: $(QUAD)/synth.v
	$(call timed,$(SIGNOFF) run $(EARLY_QUAD_CONFIG) --early $(QUAD)/synth.v --out build/signoff/acq_quad.early,early-quad)

# =============================================================================
# Continuous integration and pictures
# =============================================================================

# Synthesis, floorplan, grid, placement with its checks, the floorplan check
# and the tests of both checks, equivalence and both early sign-off runs
flow-ci: check-floorplan test-check-floorplan test-flow-checks eqcheck-place early early-quad
	@cat $(ACQ)/times.txt

PICTURE      ?= runs/acq-place.png
PICTURE_DEF  ?= $(ACQ)/3_place.def

# Drawn by OpenROAD, then cut to 32 colours to keep the file small
picture: $(ACQ)/3_place.odb
	PICTURE_SETTINGS=flow/settings.tcl PICTURE_DEF=$(PICTURE_DEF) PICTURE_WIDTH=480 PICTURE_PNG=$(ACQ)/picture.png \
	    $(VIEWER) scripts/layout_picture.tcl > $(ACQ)/picture.log 2>&1
	magick $(ACQ)/picture.png -colors 32 PNG8:$(PICTURE)

# Later stages, each in a file of its own
include tools/route.mk tools/views.mk tools/quad.mk tools/checks.mk tools/floorplan.mk

.DEFAULT_GOAL := $(tools_default_goal)
