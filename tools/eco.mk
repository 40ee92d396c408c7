# -----------------------------------------------------------------------------
# eco.mk: functional ECO on the released macro's routed database
# -----------------------------------------------------------------------------

.PHONY: eco-start eco-change eco-cells picture-eco

# The ECO starts from the release's routed database, which make rebuilds
# from the frozen sources. Its final DEF must be the release's, byte for byte.
ECO_START_SUM  := $(ECO_CHANGE)/start.sha256
ECO_LIBS       := $(KIT_LIBS)

# Insertion of the start layout at each corner (release 1.2), which the
# ECO's tree must keep
CLOCK_REFERENCE           := slow=2.440 typ=1.542 fast=1.027
CLOCK_REFERENCE_TOLERANCE := 0.020

eco-start: $(ACQ)/final.gds
	@expected=$$(awk '{ print $$1 }' $(ECO_START_SUM)); \
	actual=$$(sha256sum $(ACQ)/final.def | awk '{ print $$1 }'); \
	if [ "$$expected" != "$$actual" ]; then \
	    echo "eco-start: $(ACQ)/final.def is $$actual, not the release's $$expected"; exit 1; \
	fi; \
	echo "eco-start: $(ACQ)/final.def is the release's ($$actual)"

# =============================================================================
# Synthesis of the changed RTL
# =============================================================================

# The release's settings, following the operator choices of its own run
$(ECO_BUILD)/synth.hash: FORCE $(ECO_SOURCES)/acq.json $(ACQ)/synth.v
	$(call content_stamp,$(ECO_SOURCES)/sources.hash $(ACQ)/choices.txt $(SDC) $(SETTINGS) tools/synth.tcl,BUTTERFLIES=$(BUTTERFLIES))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	rm -rf $(ECO_BUILD)/stages $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)/rtl
	cp $(ECO_SOURCES)/patched/src/rtl/*.sv $(ECO_BUILD)/rtl/
	cp $(ACQ)/choices.txt $(ECO_BUILD)/release_choices.txt
	$(call timed,FLOW_THREADS=$(THREADS) SYNTH_TOP=acq SYNTH_OUT=$(ECO_BUILD) SYNTH_SDC=$(SDC) \
	    SYNTH_RTL="$$(ls $(ECO_BUILD)/rtl/*.sv | sort)" SYNTH_PARAMETERS="BUTTERFLIES=$(BUTTERFLIES)" \
	    SYNTH_BLACKBOXES="" SYNTH_LIKE=$(ECO_BUILD)/release_choices.txt \
	    $(SYNTH) tools/synth.tcl > $(ECO_BUILD)/synth.log 2>&1,eco-synth)

# =============================================================================
# Logic patch
# =============================================================================

# The patch, as Tcl lists for the layout and as JSON, and the release's
# netlist with the patch (synth_patched.v), which sign-off's equivalence
# check holds the final netlist to

$(ECO_BUILD)/patch.hash: FORCE $(ECO_BUILD)/synth.v
	$(call content_stamp,$(ACQ)/synth.v $(ECO_BUILD)/synth.v scripts/eco_cones.py,)

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/patch.hash
	$(call timed,python3 scripts/eco_cones.py --released $(ACQ)/synth.v --changed $(ECO_BUILD)/synth.v \
	    --liberty $(ECO_LIBS) --out $(ECO_BUILD)/patch.json --tcl $@ --netlist $(ECO_BUILD)/synth_patched.v \
	    > $(ECO_BUILD)/patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch.log; exit 1; },eco-patch)
	@cat $(ECO_BUILD)/patch.log

# =============================================================================
# Layout stages
# =============================================================================

# $(call eco_stage,INPUT,OUTPUT,SCRIPT): one stage in its own session
define eco_stage
	$(call timed,FLOW_THREADS=$(THREADS) FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) FLOW_SDC=$(SDC) \
	    FLOW_SETTINGS=flow/settings.tcl ACQ_MODE=func ECO_PATCH=$(ECO_BUILD)/patch.tcl \
	    ECO_CELLS=$(ECO_BUILD)/7_eco_cells.txt $(PNR) $(3) > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; },$(notdir $(2)))
endef

# The patch on the release's routed database: new cells beside their loads,
# new flops on the nearest leaf of the free tree and in the nearest chain,
# and only the touched nets routed again
$(ECO_BUILD)/7_eco.hash: FORCE $(ECO_BUILD)/patch.tcl $(ACQ)/final.gds
	$(call content_stamp,$(ACQ)/final.def $(ECO_BUILD)/patch.tcl $(SDC) $(SETTINGS) flow/eco_change.tcl flow/scan.tcl,)

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/7_eco.hash
	$(MAKE) --no-print-directory eco-start
	$(call eco_stage,$(ACQ)/6_final.odb,$(ECO_BUILD)/7_eco,flow/eco_change.tcl)

$(ECO_BUILD)/%_slow.spef $(ECO_BUILD)/%_fast.spef: $(ECO_BUILD)/%.odb flow/extract.tcl
	$(call timed,FLOW_INPUT=$(ECO_BUILD)/$*.def FLOW_OUTPUT=$(ECO_BUILD)/$* FLOW_SETTINGS=flow/settings.tcl \
	    $(VIEWER) flow/extract.tcl > $(ECO_BUILD)/$*_extract.log 2>&1,eco-$*-extract)

# Repair on the extracted wires, of the ECO's own cells and nets alone
$(ECO_BUILD)/7_1_repair.hash: FORCE $(ECO_BUILD)/7_eco_slow.spef
	$(call content_stamp,$(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco_slow.spef $(ECO_BUILD)/7_eco_fast.spef \
	    $(ECO_BUILD)/7_eco_cells.txt $(SDC) $(SETTINGS) flow/eco_repair.tcl,)

$(ECO_BUILD)/7_1_repair.odb: export FLOW_PARASITICS = $(ECO_BUILD)/7_eco
$(ECO_BUILD)/7_1_repair.odb: $(ECO_BUILD)/7_1_repair.hash
	$(call eco_stage,$(ECO_BUILD)/7_eco.odb,$(ECO_BUILD)/7_1_repair,flow/eco_repair.tcl)

$(ECO_BUILD)/6_final.hash: FORCE $(ECO_BUILD)/7_1_repair.odb
	$(call content_stamp,$(ECO_BUILD)/7_1_repair.def $(SDC) $(SETTINGS) flow/finish.tcl,)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.hash
	$(call eco_stage,$(ECO_BUILD)/7_1_repair.odb,$(ECO_BUILD)/6_final,flow/finish.tcl)

$(ECO_BUILD)/6_report.log: export FLOW_PARASITICS = $(ECO_BUILD)/6_final
$(ECO_BUILD)/6_report.log: $(ECO_BUILD)/6_final_slow.spef flow/report.tcl
	$(call eco_stage,$(ECO_BUILD)/6_final.odb,$(ECO_BUILD)/6_report,flow/report.tcl)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/6_final.odb scripts/merge_gds.py
	$(call timed,$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM)/sg13g2.lyt $(addprefix --lef ,$(KIT_LEFS)) \
	    --def $(ECO_BUILD)/final.def --top acq --allow-empty '$(EMPTY_GDS)' --out $@ $(KIT_GDS) \
	    > $(ECO_BUILD)/final_gds.log 2>&1 || { cat $(ECO_BUILD)/final_gds.log; exit 1; },eco-gds)

eco-change: $(ECO_BUILD)/final.gds $(ECO_BUILD)/6_report.log

# Added and removed cells by kind, and the new flops' clock pins
eco-cells: $(ECO_BUILD)/7_eco.odb
	@head -1 $(ECO_BUILD)/7_eco_cells.txt
	@awk '($$1 == "added" || $$1 == "removed") && NR > 1 { count[$$1 " " $$3]++ } END { for (k in count) print k, count[k] }' \
	    $(ECO_BUILD)/7_eco_cells.txt | sort

# The macro with the ECO's cells marked: flops in red, other cells in yellow
ECO_PICTURE ?= runs/eco-saturation.png

picture-eco: $(ECO_BUILD)/final.gds
	PICTURE_SETTINGS=flow/settings.tcl PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_WIDTH=480 \
	    PICTURE_PNG=$(ECO_BUILD)/picture.png $(VIEWER) scripts/layout_picture.tcl > $(ECO_BUILD)/picture.log 2>&1
	python3 scripts/eco_picture.py --picture $(ECO_BUILD)/picture.png --def $(ECO_BUILD)/final.def \
	    --start $(ACQ)/final.def --out $(ECO_PICTURE)
