# -----------------------------------------------------------------------------
# quad.mk: four-copy test top layout
# -----------------------------------------------------------------------------

.PHONY: quad quad-trial quad-floorplan quad-place quad-cts quad-route quad-final quad-gds \
        quad-part quad-picture quad-eco

QUAD_SETTINGS  := flow/quad_settings.tcl flow/settings.tcl flow/checks.tcl flow/quad_procs.tcl \
                  tools/quad_hooks.tcl
TRIAL          := $(QUAD)/trial
VIEWS          := $(MACRO)/views

# Each step leaves its wall time beside the top's results
define quad_timed
	@mkdir -p $(QUAD); start=$$(date +%s.%N); ( $(1) ); status=$$?; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%-22s %8.1f s\n", "$(2)", end - start }' \
	    >> $(QUAD)/times.txt; exit $$status
endef

# =============================================================================
# Copy views
# =============================================================================

# The copies are the routed macro's hand-off views, or with QUAD_COPY=trial
# the trial views written from the placed macro. The choice is made here and
# not by which files exist, since a whole build makes the views in the same
# call of make.
QUAD_COPY      ?= views
ifeq ($(QUAD_COPY),trial)
COPY_LEF       := $(TRIAL)/acq.lef
COPY_LIB_SLOW  := $(TRIAL)/acq_slow.lib
COPY_LIB_FAST  := $(TRIAL)/acq_fast.lib
COPY_MADE_HERE := $(TRIAL)/acq.lef
QUAD_GDS       := $(TRIAL)/final.gds
else
COPY_LEF       := $(VIEWS)/acq.lef
COPY_LIB_SLOW  := $(VIEWS)/acq_slow.lib
COPY_LIB_FAST  := $(VIEWS)/acq_fast.lib
COPY_MADE_HERE :=
QUAD_GDS       := $(QUAD)/final.gds
endif
COPY_VIEWS     := $(COPY_LEF) $(COPY_LIB_SLOW) $(COPY_LIB_FAST)
COPY_GDS       := $(MACRO)/final.gds

quad-trial: $(TRIAL)/acq.lef

# The macro's own files are inputs here, never targets, so that no rule of
# the top rebuilds the macro
define need_file
	@for file in $(1); do test -f $$file || { echo "quad: $$file is missing"; exit 1; }; done
endef

$(TRIAL)/views.hash: FORCE
	$(call need_file,$(ACQ)/3_place.odb)
	$(call content_stamp,$(ACQ)/3_place.def $(SDC) flow/settings.tcl flow/quad_trial.tcl,)

# laypnr's abstract and timing model, one corner a session, from the macro's
# SDC without its driving cells
$(TRIAL)/acq.lef: $(TRIAL)/views.hash
	grep -v '^set_driving_cell' $(SDC) > $(TRIAL)/acq_views.sdc
	$(call quad_timed,FLOW_INPUT=$(ACQ)/3_place.odb TRIAL_SDC=$(TRIAL)/acq_views.sdc TRIAL_OUTPUT=$(TRIAL)/acq \
	    TRIAL_CORNER=slow ACQ_MODE=func $(PNR) flow/quad_trial.tcl > $(TRIAL)/slow.log 2>&1,trial-slow)
	$(call quad_timed,FLOW_INPUT=$(ACQ)/3_place.odb TRIAL_SDC=$(TRIAL)/acq_views.sdc TRIAL_OUTPUT=$(TRIAL)/acq \
	    TRIAL_CORNER=fast ACQ_MODE=func $(PNR) flow/quad_trial.tcl > $(TRIAL)/fast.log 2>&1,trial-fast)

$(TRIAL)/acq_slow.lib $(TRIAL)/acq_fast.lib: $(TRIAL)/acq.lef

# =============================================================================
# Layout stages
# =============================================================================

# $(call quad_stage,INPUT,OUTPUT,SCRIPT): one stage in its own session
define quad_stage
	$(call quad_timed,FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) FLOW_SDC=$(QUAD_SDC) FLOW_SETTINGS=flow/quad_settings.tcl \
	    FLOW_HOOKS=tools/quad_hooks.tcl ACQ_MODE=func QUAD_COPY_LEF=$(COPY_LEF) \
	    QUAD_COPY_LIB_SLOW=$(COPY_LIB_SLOW) QUAD_COPY_LIB_FAST=$(COPY_LIB_FAST) \
	    $(PNR) $(3) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; },$(notdir $(2)))
endef

quad-floorplan: $(QUAD)/2_pdn.odb
quad-place:     $(QUAD)/3_place.odb
quad-cts:       $(QUAD)/4_cts.odb
quad-route:     $(QUAD)/5_route.odb
quad-eco:       $(QUAD)/5_1_eco.odb
quad-final:     $(QUAD)/final.def

$(QUAD)/1_floorplan.hash: FORCE $(QUAD)/synth.v $(COPY_MADE_HERE)
	$(call need_file,$(COPY_VIEWS))
	$(call content_stamp,$(QUAD)/synth.v $(COPY_VIEWS) $(QUAD_SDC) $(QUAD_SETTINGS) flow/quad_floorplan.tcl,$(QUAD_COPY))

$(QUAD)/1_floorplan.odb: $(QUAD)/1_floorplan.hash
	$(call quad_stage,$(QUAD)/synth.v,$(QUAD)/1_floorplan,flow/quad_floorplan.tcl)

$(QUAD)/2_pdn.hash: FORCE $(QUAD)/1_floorplan.odb
	$(call content_stamp,$(QUAD)/1_floorplan.def $(QUAD_SETTINGS) flow/quad_pdn.tcl $(COPY_VIEWS),)

$(QUAD)/2_pdn.odb: $(QUAD)/2_pdn.hash
	$(call quad_stage,$(QUAD)/1_floorplan.odb,$(QUAD)/2_pdn,flow/quad_pdn.tcl)

$(QUAD)/3_place.hash: FORCE $(QUAD)/2_pdn.odb
	$(call content_stamp,$(QUAD)/2_pdn.def $(QUAD_SDC) $(QUAD_SETTINGS) flow/quad_place.tcl $(COPY_VIEWS),)

$(QUAD)/3_place.odb: $(QUAD)/3_place.hash
	$(call quad_stage,$(QUAD)/2_pdn.odb,$(QUAD)/3_place,flow/quad_place.tcl)

$(QUAD)/4_cts.hash: FORCE $(QUAD)/3_place.odb
	$(call content_stamp,$(QUAD)/3_place.def $(QUAD_SDC) $(QUAD_SETTINGS) flow/quad_cts.tcl $(COPY_VIEWS),)

$(QUAD)/4_cts.odb: $(QUAD)/4_cts.hash
	$(call quad_stage,$(QUAD)/3_place.odb,$(QUAD)/4_cts,flow/quad_cts.tcl)

$(QUAD)/5_route.hash: FORCE $(QUAD)/4_cts.odb
	$(call content_stamp,$(QUAD)/4_cts.def $(QUAD_SDC) $(QUAD_SETTINGS) flow/quad_route.tcl $(COPY_VIEWS),)

$(QUAD)/5_route.odb: $(QUAD)/5_route.hash
	$(call quad_stage,$(QUAD)/4_cts.odb,$(QUAD)/5_route,flow/quad_route.tcl)

# OpenROAD extracts the routed top as sign-off does, one file for each corner
$(QUAD)/5_route_extract.hash: FORCE $(QUAD)/5_route.odb
	$(call content_stamp,$(QUAD)/5_route.def $(COPY_LEF) $(QUAD_SETTINGS) flow/quad_extract.tcl flow/views_procs.tcl,)

$(QUAD)/5_route_slow.spef $(QUAD)/5_route_fast.spef &: $(QUAD)/5_route_extract.hash
	$(call quad_timed,FLOW_INPUT=$(QUAD)/5_route.def FLOW_OUTPUT=$(QUAD)/5_route FLOW_SETTINGS=flow/quad_settings.tcl \
	    QUAD_COPY_LEF=$(COPY_LEF) QUAD_COPY_LIB_SLOW=$(COPY_LIB_SLOW) QUAD_COPY_LIB_FAST=$(COPY_LIB_FAST) \
	    $(VIEWER) flow/quad_extract.tcl > $(QUAD)/5_route_extract.log 2>&1 \
	    || { tail -20 $(QUAD)/5_route_extract.log; exit 1; },5_route-extract)

$(QUAD)/5_1_eco.hash: FORCE $(QUAD)/5_route_slow.spef
	$(call content_stamp,$(QUAD)/5_route.def $(QUAD)/5_route_slow.spef $(QUAD)/5_route_fast.spef $(QUAD_SDC) $(QUAD_SETTINGS) flow/quad_eco.tcl $(COPY_VIEWS),)

$(QUAD)/5_1_eco.odb: export FLOW_PARASITICS = $(QUAD)/5_route
$(QUAD)/5_1_eco.odb: $(QUAD)/5_1_eco.hash
	$(call quad_stage,$(QUAD)/5_route.odb,$(QUAD)/5_1_eco,flow/quad_eco.tcl)

$(QUAD)/6_finish.hash: FORCE $(QUAD)/5_1_eco.odb
	$(call content_stamp,$(QUAD)/5_1_eco.def $(QUAD_SDC) $(QUAD_SETTINGS) flow/quad_finish.tcl $(COPY_VIEWS),)

$(QUAD)/6_finish.odb: $(QUAD)/6_finish.hash
	$(call quad_stage,$(QUAD)/5_1_eco.odb,$(QUAD)/6_finish,flow/quad_finish.tcl)

# Sign-off reads the DEF
$(QUAD)/final.def: $(QUAD)/6_finish.odb
	cp $(QUAD)/6_finish.def $@

# =============================================================================
# GDS
# =============================================================================

# KLayout merges the top's DEF with the cells' and the copies' layouts. On the
# trial views only a trial file is written, with empty copies. The LEF paths
# are whole, since KLayout takes relative ones from the DEF's folder. The
# copies' SRAMs bring the cells of the kit's bit-cell set that have no layout.
QUAD_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
QUAD_EMPTY_GDS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
QUAD_GDS_ARGS   = --tech $(QUAD_PLATFORM)/sg13g2.lyt --lef $(QUAD_PLATFORM)/lef/sg13g2_tech.lef \
                  --lef $(QUAD_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(abspath $(COPY_LEF)) \
                  --def $(QUAD)/final.def --top acq_quad

quad-gds: $(QUAD)/final.gds

$(QUAD)/gds.hash: FORCE $(QUAD)/final.def
	$(call need_file,$(COPY_GDS))
	$(call content_stamp,$(QUAD)/final.def $(COPY_GDS) $(COPY_LEF) scripts/merge_gds.py,)

$(QUAD)/final.gds: $(QUAD)/gds.hash
	$(call quad_timed,$(PYTHON_EXE) scripts/merge_gds.py $(QUAD_GDS_ARGS) --allow-empty '$(QUAD_EMPTY_GDS)' --out $@ \
	    $(QUAD_PLATFORM)/gds/sg13g2_stdcell.gds $(COPY_GDS) > $(QUAD)/gds.log 2>&1 \
	    || { cat $(QUAD)/gds.log; exit 1; },gds)

$(TRIAL)/final.gds: $(QUAD)/final.def
	$(call quad_timed,$(PYTHON_EXE) scripts/merge_gds.py $(QUAD_GDS_ARGS) --allow-empty '^acq$$' --out $@ \
	    $(QUAD_PLATFORM)/gds/sg13g2_stdcell.gds > $(TRIAL)/gds.log 2>&1 \
	    || { cat $(TRIAL)/gds.log; exit 1; },trial-gds)

quad: $(QUAD_GDS)

# =============================================================================
# Sign-off groups of the layout and picture
# =============================================================================

# Slack, extraction and the layout groups only; the whole run is made by hand
quad-part: $(QUAD)/final.gds
	$(SIGNOFF) run signoff/acq_quad.toml -j 4 --only parasitics,slack,electrical,clocks,placement,routing,antenna \
	    --out build/signoff/quad.part

quad-picture: $(QUAD)/final.def
	PICTURE_SETTINGS=flow/quad_settings.tcl PICTURE_DEF=$(QUAD)/final.def PICTURE_WIDTH=960 \
	    PICTURE_PNG=$(QUAD)/picture.png QUAD_COPY_LEF=$(COPY_LEF) \
	    QUAD_COPY_LIB_SLOW=$(COPY_LIB_SLOW) QUAD_COPY_LIB_FAST=$(COPY_LIB_FAST) \
	    $(VIEWER) scripts/layout_picture.tcl > $(QUAD)/picture.log 2>&1
	magick $(QUAD)/picture.png -colors 32 PNG8:runs/quad.png
