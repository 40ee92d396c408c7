# -----------------------------------------------------------------------------
# views.mk: hand-off views and flat timing
# -----------------------------------------------------------------------------

.PHONY: views views-trial view-manifest test-view-manifest

VIEWS_THREADS  ?= 2
VIEW_CORNERS   := slow typ fast

# Each session stops at 16 GB, far above the 0.6 GB that a flat session of
# the four copies takes, so that a runaway one cannot starve the machine
VIEWS_MEMORY   := ulimit -v 16000000 &&

# =============================================================================
# Hand-off views of the macro
# =============================================================================

# $(call views_step,INPUT,OUTPUT,STAGE,STEP,MODE): one step of flow/views.tcl
# in a session of its own, with its log beside the views
define views_step
	$(call timed,$(VIEWS_MEMORY) FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) FLOW_SDC=$(SDC) FLOW_SETTINGS=flow/settings.tcl \
	    FLOW_THREADS=$(VIEWS_THREADS) VIEWS_STAGE=$(3) VIEWS_STEP=$(4) ACQ_MODE=$(5) \
	    $(PNR) flow/views.tcl > $(2)/$(4)_$(5).log 2>&1 || { tail -20 $(2)/$(4)_$(5).log; exit 1; },views-$(4)-$(5))
endef

# Every view of one database, each corner's Liberty and SPEF in a session of
# its own, so that no corner's delays leak into another's model
define views_all
	rm -rf $(2) && mkdir -p $(2)
	$(call views_step,$(1),$(2),$(3),abstract,func)
	$(call views_step,$(1),$(2),$(3),sdc,func)
	$(call views_step,$(1),$(2),$(3),sdc,shift)
	$(foreach corner,$(VIEW_CORNERS),$(call views_step,$(1),$(2),$(3),$(corner),func)
	)
endef

VIEWS_OUT      := $(MACRO)/views
VIEWS_INPUT    ?= $(MACRO)/6_final.odb
VIEWS_FILES    := acq.lef acq.v acq.sdc acq_shift.sdc $(foreach corner,$(VIEW_CORNERS),acq_$(corner).lib acq_$(corner).spef)

views: $(VIEWS_OUT)/done

$(VIEWS_OUT)/done.hash: FORCE $(VIEWS_INPUT)
	$(call content_stamp,$(VIEWS_INPUT) $(SDC) flow/settings.tcl flow/checks.tcl flow/views.tcl flow/views_procs.tcl,$(VIEWS_THREADS))

$(VIEWS_OUT)/done: $(VIEWS_OUT)/done.hash
	$(call views_all,$(VIEWS_INPUT),$(VIEWS_OUT)/run,routed)
	mv $(addprefix $(VIEWS_OUT)/run/,$(VIEWS_FILES)) $(VIEWS_OUT)/
	touch $@

$(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES)): $(VIEWS_OUT)/done ;

# The spare cells of the final layout, by group, for a later fix in metal
views: $(VIEWS_OUT)/acq_spares.csv

$(VIEWS_OUT)/acq_spares.csv: $(MACRO)/final.gds $(ACQ)/2_1_spares.odb scripts/spare_list.py
	@mkdir -p $(VIEWS_OUT)
	python3 scripts/spare_list.py --def $(MACRO)/final.def --groups $(ACQ)/2_1_spares_groups.tsv --out $@

# Manifest of the views as they lie; it never rebuilds them
view-manifest:
	python3 scripts/view_manifest.py --views $(VIEWS_OUT) --gds $(MACRO)/final.gds --out $(VIEWS_OUT)/manifest.rst \
	    --gds-target "make final" $(if $(VIEWS_COMMIT),--commit $(VIEWS_COMMIT))

test-view-manifest:
	python3 -m pytest -q -p no:cacheprovider tests/flow/test_view_manifest.py

# Trial on a copy of the placed database, with wires estimated from placement.
# It takes the database as it stands and never rebuilds the main stages.
VIEWS_TRIAL    := $(ACQ)/views-trial

views-trial: $(VIEWS_TRIAL)/done

$(VIEWS_TRIAL)/done.hash: FORCE
	$(call content_stamp,$(ACQ)/3_place.odb $(SDC) flow/settings.tcl flow/checks.tcl flow/views.tcl flow/views_procs.tcl,$(VIEWS_THREADS))

$(VIEWS_TRIAL)/done: $(VIEWS_TRIAL)/done.hash
	cp $(ACQ)/3_place.odb $(VIEWS_TRIAL)/3_place.odb
	$(call views_all,$(VIEWS_TRIAL)/3_place.odb,$(VIEWS_TRIAL)/run,placed)
	mv $(addprefix $(VIEWS_TRIAL)/run/,$(VIEWS_FILES)) $(VIEWS_TRIAL)/
	touch $@

# =============================================================================
# Flat timing of the four-copy top
# =============================================================================

FLAT           := build/flat
FLAT_MODES     := func shift
FLAT_LIMIT     := 0.255

# Kit Liberty of each corner, cells first
flat_libs_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
flat_libs_typ  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                  $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
flat_libs_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                  $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

flat_lefs      := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                  $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# $(call flat_session,VIEWS,TOP_NETLIST,TOP_SPEF,STAGE,OUTPUT,CORNER,MODE,STEP):
# TOP_SPEF is the name of the top's SPEF files without _CORNER.spef, or none
define flat_session
	$(call timed,$(VIEWS_MEMORY) FLAT_STEP=$(8) FLAT_CORNER=$(6) ACQ_MODE=$(7) FLAT_STAGE=$(4) FLOW_THREADS=$(VIEWS_THREADS) \
	    FLAT_LEFS="$(flat_lefs)" FLAT_LIBS="$(flat_libs_$(6))" FLAT_MACRO_LEF=$(1)/acq.lef FLAT_MACRO_NETLIST=$(1)/acq.v FLAT_MACRO_SPEF=$(1)/acq_$(6).spef \
	    FLAT_MACRO_LIB=$(1)/acq_$(6).lib FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(if $(filter none,$(3)),none,$(3)_$(6).spef) FLAT_SDC=$(QUAD_SDC) \
	    FLAT_OUTPUT=$(5)/$(6)_$(7)_$(8).tsv \
	    $(PNR) scripts/flat_timing.tcl > $(5)/$(6)_$(7)_$(8).log 2>&1 \
	    || { tail -20 $(5)/$(6)_$(7)_$(8).log; exit 1; },flat-$(6)-$(7)-$(8))
endef

# $(call flat_all,VIEWS,TOP_NETLIST,TOP_SPEF,STAGE,OUTPUT,SLACK_JUDGED): both
# designs at every corner and mode, then the comparison, which fails on any
# miss; SLACK_JUDGED is 1 where the top is repaired and its flat slack counts
define flat_all
	mkdir -p $(5)
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(FLAT_MODES),$(foreach step,flat model,\
	    $(call flat_session,$(1),$(2),$(3),$(4),$(5),$(corner),$(mode),$(step))
	)))
	FLAT_STEP=compare FLAT_TABLES=$(5) FLAT_CORNERS="$(VIEW_CORNERS)" FLAT_MODES="$(FLAT_MODES)" \
	    FLAT_LIMIT=$(FLAT_LIMIT) FLAT_SLACK_JUDGED=$(6) FLAT_SUMMARY=$(5)/summary.txt tclsh scripts/flat_timing.tcl
endef

.PHONY: flat flat-trial

# The routed top's netlist and its SPEF of each corner
FLAT_TOP_DB    ?= $(QUAD)/6_finish.odb

flat: $(VIEWS_OUT)/done $(FLAT_TOP_DB)
	rm -rf $(FLAT)/routed && mkdir -p $(FLAT)/routed
	$(call timed,$(VIEWS_MEMORY) FLAT_STEP=extract FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_OUTPUT=$(FLAT)/routed/acq_quad \
	    FLOW_SETTINGS=flow/settings.tcl FLOW_THREADS=$(VIEWS_THREADS) \
	    $(PNR) scripts/flat_timing.tcl > $(FLAT)/routed/extract.log 2>&1 \
	    || { tail -20 $(FLAT)/routed/extract.log; exit 1; },flat-extract)
	$(call flat_all,$(VIEWS_OUT),$(FLAT)/routed/acq_quad.v,$(FLAT)/routed/acq_quad,routed,$(FLAT)/routed,1)

# Trial on the placed views and the synthesized top, whose abutted nets have
# no extraction yet and only join at the pins, and whose ports have no hold
# repair
flat-trial: $(VIEWS_TRIAL)/done
	rm -rf $(FLAT)/trial && mkdir -p $(FLAT)/trial
	$(call flat_all,$(VIEWS_TRIAL),$(QUAD)/synth.v,none,placed,$(FLAT)/trial,0)

# The comparison on broken copies of the trial's tables, and the model
# session on a missing file and an unreported hop pin
.PHONY: test-flat-timing

test-flat-timing: flat-trial
	$(call timed,python3 tests/flow/test_flat_timing.py,test-flat-timing)
