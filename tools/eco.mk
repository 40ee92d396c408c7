# -----------------------------------------------------------------------------
# eco.mk: metal-only ECO on the released macro's spare cells
# -----------------------------------------------------------------------------

.PHONY: eco-start test-eco-start eco-patch test-eco-logic eco-change eco-wires picture-eco

# The ECO starts from release 2.0's routed database, which make rebuilds from
# the frozen sources; its final DEF must be the release's, byte for byte.
ECO_START_SUM  ?= $(ECO_CHANGE)/start.sha256
ECO_RTL         = $(sort $(wildcard $(ECO_SOURCES)/patched/src/rtl/*.sv))

# A tapped net stays within the constraints' set_max_fanout
SPARE_MAX_FANOUT := 8

# Spare kinds as Specification 7.5 places them in each group
SPARE_FLOP     := sg13g2_sdfrbpq_1
SPARE_KINDS    := sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                  sg13g2_a22oi_1 sg13g2_xor2_1 sg13g2_mux2_1

# Insertion and skew of release 2.0 at each corner (run record 'Release 2.0:
# spare cells'), which the ECO's tree must keep within 0.02 ns
CLOCK_REFERENCE           := slow=2.507 typ=1.598 fast=1.058
CLOCK_SKEW_REFERENCE      := slow=0.463 typ=0.303 fast=0.198
CLOCK_REFERENCE_TOLERANCE := 0.020

eco-start: $(ACQ)/final.gds
	@expected=$$(awk '{ print $$1 }' $(ECO_START_SUM)); \
	actual=$$(sha256sum $(ACQ)/final.def | awk '{ print $$1 }'); \
	if [ "$$expected" != "$$actual" ]; then \
	    echo "eco-start: $(ACQ)/final.def is $$actual, not the release's $$expected"; exit 1; \
	fi; \
	echo "eco-start: $(ACQ)/final.def is release 2.0's ($$actual)"

# A sum of another layout must stop the ECO
test-eco-start: $(ACQ)/final.gds
	@mkdir -p $(ECO_BUILD)
	sha256sum $(ACQ)/3_place.def > $(ECO_BUILD)/wrong_start.sha256
	! $(MAKE) --no-print-directory eco-start ECO_START_SUM=$(ECO_BUILD)/wrong_start.sha256
	@echo "test-eco-start: a start sum of another layout stopped the ECO, as expected"

# =============================================================================
# Synthesis of the changed RTL
# =============================================================================

# The release's settings, following the operator choices of its own run, so
# that the netlists differ only where the RTL does
$(ECO_BUILD)/synth.hash: FORCE $(ECO_SOURCES)/acq.json $(ACQ)/synth.v
	$(call content_stamp,$(ECO_SOURCES)/sources.hash $(ACQ)/choices.txt $(SDC) $(SETTINGS) tools/synth.tcl,BUTTERFLIES=$(BUTTERFLIES))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	rm -rf $(ECO_BUILD)/stages $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)/rtl
	cp $(ECO_RTL) $(ECO_BUILD)/rtl/
	cp $(ACQ)/choices.txt $(ECO_BUILD)/release_choices.txt
	$(call timed,FLOW_THREADS=$(THREADS) SYNTH_TOP=acq SYNTH_OUT=$(ECO_BUILD) SYNTH_SDC=$(SDC) \
	    SYNTH_RTL="$$(ls $(ECO_BUILD)/rtl/*.sv | sort)" SYNTH_PARAMETERS="BUTTERFLIES=$(BUTTERFLIES)" \
	    SYNTH_BLACKBOXES="" SYNTH_LIKE=$(ECO_BUILD)/release_choices.txt \
	    $(SYNTH) tools/synth.tcl > $(ECO_BUILD)/synth.log 2>&1,eco-synth)

# =============================================================================
# Logic patch on spare kinds
# =============================================================================

ECO_LIBS := $(KIT_LIBS)

$(ECO_BUILD)/patch.hash: FORCE $(ECO_BUILD)/synth.v
	$(call content_stamp,$(ACQ)/synth.v $(ECO_BUILD)/synth.v scripts/eco_logic.py,)

$(ECO_BUILD)/patch.v: $(ECO_BUILD)/patch.hash
	$(call timed,python3 scripts/eco_logic.py cones --released $(ACQ)/synth.v --changed $(ECO_BUILD)/synth.v \
	    --liberty $(ECO_LIBS) --constant scan_en=0 --out $(ECO_BUILD)/patch.json --verilog $@ \
	    > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; exit 1; },eco-patch)
	@grep '^eco_logic: [0-9]' $(ECO_BUILD)/patch.log

# The patch's logic mapped onto the spare kinds alone
$(ECO_BUILD)/patch_mapped.v: $(ECO_BUILD)/patch.v tools/spare_map.tcl
	$(call timed,SPARE_PATCH=$< SPARE_OUT=$@ SPARE_KINDS="$(SPARE_KINDS)" \
	    $(SYNTH) tools/spare_map.tcl > $(ECO_BUILD)/patch_mapped.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch_mapped.log; exit 1; },eco-map)

# Each mapped gate and new flop on a free spare, by distance to the nets that
# it joins; the used-spare list, the layout's connections, and the release's
# synthesized netlist with the patch for the equivalence check
$(ECO_BUILD)/connections.tcl: $(ECO_BUILD)/patch_mapped.v $(ACQ)/final.gds scripts/eco_logic.py
	$(MAKE) --no-print-directory eco-start
	$(call timed,python3 scripts/eco_logic.py spares --patch $(ECO_BUILD)/patch.json --mapped $< \
	    --layout $(ACQ)/final.v --def $(ACQ)/final.def --liberty $(ECO_LIBS) --kinds $(SPARE_KINDS) \
	    --flop $(SPARE_FLOP) --max-fanout $(SPARE_MAX_FANOUT) --used $(ECO_BUILD)/used_spares.csv --tcl $@.new \
	    --netlist $(ECO_BUILD)/synth_patched.v --upper $(ECO_BUILD)/upper_nets.txt > $(ECO_BUILD)/spares.log 2>&1 \
	    || { cat $(ECO_BUILD)/spares.log; exit 1; },eco-spares)
	@grep '^eco_logic:' $(ECO_BUILD)/spares.log
	mv $@.new $@

eco-patch: $(ECO_BUILD)/connections.tcl

# A mapped gate of a kind that no group holds, and a run without the solver,
# must stop the patch
test-eco-logic: $(ECO_BUILD)/connections.tcl
	python3 tests/eco/test_eco_logic.py

# =============================================================================
# Layout
# =============================================================================

# $(call eco_stage,INPUT,OUTPUT,SCRIPT): one stage in its own session
define eco_stage
	$(call timed,FLOW_THREADS=$(THREADS) FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) FLOW_SDC=$(SDC) \
	    FLOW_SETTINGS=flow/settings.tcl ACQ_MODE=func ECO_CONNECTIONS=$(ECO_BUILD)/connections.tcl \
	    FLOW_HOOKS=tools/eco_hooks.tcl \
	    $(PNR) $(3) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; },$(notdir $(2)))
endef

# The spares wired on the release's routed database; no cell is added,
# removed, moved or resized, and only the touched nets are routed again
$(ECO_BUILD)/7_spares.hash: FORCE $(ECO_BUILD)/connections.tcl $(ACQ)/final.gds
	$(call content_stamp,$(ACQ)/final.def $(ECO_BUILD)/connections.tcl $(SDC) $(SETTINGS) flow/eco_spares.tcl \
	    tools/eco_hooks.tcl,)

$(ECO_BUILD)/7_spares.odb: $(ECO_BUILD)/7_spares.hash
	$(call eco_stage,$(ACQ)/6_final.odb,$(ECO_BUILD)/7_spares,flow/eco_spares.tcl)

$(ECO_BUILD)/%_slow.spef $(ECO_BUILD)/%_fast.spef: $(ECO_BUILD)/%.odb flow/extract.tcl
	$(call timed,FLOW_INPUT=$(ECO_BUILD)/$*.def FLOW_OUTPUT=$(ECO_BUILD)/$* FLOW_SETTINGS=flow/settings.tcl \
	    $(VIEWER) flow/extract.tcl > $(ECO_BUILD)/$*_extract.log 2>&1,eco-$*-extract)

$(ECO_BUILD)/6_final.hash: FORCE $(ECO_BUILD)/7_spares.odb
	$(call content_stamp,$(ECO_BUILD)/7_spares.def $(SDC) $(SETTINGS) flow/finish.tcl,)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.hash
	$(call eco_stage,$(ECO_BUILD)/7_spares.odb,$(ECO_BUILD)/6_final,flow/finish.tcl)

$(ECO_BUILD)/6_report.log: export FLOW_PARASITICS = $(ECO_BUILD)/6_final
$(ECO_BUILD)/6_report.log: $(ECO_BUILD)/6_final_slow.spef flow/report.tcl
	$(call eco_stage,$(ECO_BUILD)/6_final.odb,$(ECO_BUILD)/6_report,flow/report.tcl)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/6_final.odb scripts/merge_gds.py
	$(call timed,$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM)/sg13g2.lyt $(addprefix --lef ,$(KIT_LEFS)) \
	    --def $(ECO_BUILD)/final.def --top acq --allow-empty '$(EMPTY_GDS)' --out $@ $(KIT_GDS) \
	    > $(ECO_BUILD)/final_gds.log 2>&1 || { cat $(ECO_BUILD)/final_gds.log; exit 1; },eco-gds)

eco-change: $(ECO_BUILD)/final.gds $(ECO_BUILD)/6_report.log

# Nets whose wires differ from the release's, by layer (a report)
eco-wires: $(ECO_BUILD)/final.gds
	python3 scripts/def_wires.py --before $(ACQ)/final.def --after $(ECO_BUILD)/final.def

# The macro with the used spares marked
ECO_PICTURE ?= runs/eco-spares.png

picture-eco: $(ECO_BUILD)/final.gds
	PICTURE_SETTINGS=flow/settings.tcl PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_WIDTH=480 \
	    PICTURE_PNG=$(ECO_BUILD)/picture.png $(VIEWER) scripts/layout_picture.tcl > $(ECO_BUILD)/picture.log 2>&1
	python3 scripts/spare_picture.py --picture $(ECO_BUILD)/picture.png --def $(ECO_BUILD)/final.def \
	    --used $(ECO_BUILD)/used_spares.csv --out $(ECO_PICTURE)
