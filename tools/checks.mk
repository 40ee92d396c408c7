# -----------------------------------------------------------------------------
# checks.mk: scan flush and four-state simulations
# -----------------------------------------------------------------------------

.PHONY: scan-flush scan-flush-sim scan-flush-quad test-scan-flush

SIM            := build/sim
SIM_THREADS    := 3
SIM_CELL_LIB   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIM_SRAM       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_FILES := $(SIM_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(SIM_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CLOCK_GATE := tests/unit/sg13g2_slgcp_1.sv

# =============================================================================
# Cell models
# =============================================================================

# Functional models of the standard cells, made from the Liberty file at run
# time. Yosys writes no model of the clock gates, whose function is a state
# table, so those come from SIM_CLOCK_GATE.
$(SIM)/cells/sg13g2_cells.v: $(SIM_CELL_LIB)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log \
	    -p "read_liberty -ignore_miss_func $(SIM_CELL_LIB); write_verilog -noattr $@.new"
	! grep -q 'module sg13g2_slgcp_1\b' $@.new
	mv $@.new $@

# =============================================================================
# Scan flush
# =============================================================================

# The routed netlist, as make signoff runs it. The chains' report is the
# clock tree stage's, which orders them again leaf by leaf.
SCAN_NETLIST   ?= $(MACRO)/final.v
SCAN_REPORT    ?= $(MACRO)/4_cts.log
SCAN_OUT       ?= $(SIM)/scan
SCAN_SEED      ?= 7

SCAN_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                  --timescale 1ns/1ps --x-initial unique -j $(SIM_THREADS) +define+FUNCTIONAL

# $(call scan_flush,OUT,NETLISTS,DEFINES,COPIES): build the flush bench on the
# netlists in OUT and shift through every chain. The lengths come from the
# stitch's own report, and the run passes only on its pass line.
define scan_flush
	@test -s $(SCAN_REPORT) || { echo "scan flush: no stitch report $(SCAN_REPORT)"; exit 1; }
	@for file in $(2); do test -s $$file || { echo "scan flush: no netlist $$file"; exit 1; }; done
	rm -rf $(1)/obj && mkdir -p $(1)
	$(call timed,$(SCAN_VERILATOR) $(3) -Mdir $(1)/obj --top-module scan_flush_tb \
	    $(SIM)/cells/sg13g2_cells.v $(SIM_CLOCK_GATE) $(addprefix -v ,$(SIM_SRAM_FILES)) \
	    $(2) tests/scan/scan_flush_tb.sv > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; },$(notdir $(1))-build)
	plusargs=$$(python3 tests/scan/scan_chains.py report $(SCAN_REPORT)) || exit 1; \
	start=$$(date +%s.%N); \
	$(1)/obj/Vscan_flush_tb $$plusargs +copies=$(4) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
	    > $(1)/run.log 2>&1; status=$$?; \
	awk -v start=$$start -v end=$$(date +%s.%N) \
	    'BEGIN { printf "%-22s %8.1f s\n", "$(notdir $(1))-run", end - start }' >> $(ACQ)/times.txt; \
	grep -E '^(chain|scan flush)|Error|error' $(1)/run.log; \
	test $$status -eq 0 && grep -q '^scan flush: PASS' $(1)/run.log
endef

# Structure first, then the shift itself
scan-flush: $(SIM)/cells/sg13g2_cells.v
	mkdir -p $(SCAN_OUT)
	python3 tests/scan/scan_chains.py trace $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_OUT)/chains.txt
	$(call scan_flush,$(SCAN_OUT),$(SCAN_NETLIST),,1)

# The shift alone, for netlists that the trace already refuses
scan-flush-sim: $(SIM)/cells/sg13g2_cells.v
	$(call scan_flush,$(SCAN_OUT),$(SCAN_NETLIST),,1)

# Four copies of the macro netlist under the routed test top (or the RTL
# one, rtl/acq_quad.sv), chains daisy-chained
SCAN_QUAD_TOP  ?= $(QUAD)/6_finish.v

scan-flush-quad: $(SIM)/cells/sg13g2_cells.v
	$(call scan_flush,$(SIM)/scan-quad,$(SCAN_NETLIST) $(SCAN_QUAD_TOP),+define+SCAN_QUAD,4)

# Broken netlists and reports, each of which must fail
test-scan-flush: $(SIM)/cells/sg13g2_cells.v
	$(call timed,python3 tests/scan/test_scan_flush.py,test-scan-flush)

# =============================================================================
# Four-state simulation after reset
# =============================================================================

.PHONY: xcheck xcheck-netlist test-xcheck

XCHECK_OUT     := $(SIM)/xcheck
XCHECK_NETLIST ?= $(SCAN_NETLIST)
KIT_CELLS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_MODELS  := +define+FUNCTIONAL \
                  $(addprefix -v ,$(SIM_SRAM_FILES) $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v)
XCHECK_RTL     := $(XCHECK_MODELS) $(RTL) tests/xcheck/acq_xcheck_tb.sv
XCHECK_GATES   := $(XCHECK_MODELS) -nospecify $(XCHECK_NETLIST) tests/xcheck/acq_xcheck_tb.sv
XCHECK_SIM     := poppy sim --top acq_xcheck_tb --seed 1 --threads $(SIM_THREADS) --timescale 1ns/1ps

# $(call xcheck_run,NAME,SOURCES,PLUSARGS): from unknown registers, in the
# simulator's four states, with the kit's cell and SRAM models
define xcheck_run
	@mkdir -p $(XCHECK_OUT)
	$(call timed,$(XCHECK_SIM) $(2) $(3) > $(XCHECK_OUT)/$(1).log 2>&1 \
	    || { grep -E 'ERROR|FATAL' -A1 $(XCHECK_OUT)/$(1).log | head -40; exit 1; },xcheck-$(1))
	@grep -E '^(xcheck|note):' $(XCHECK_OUT)/$(1).log
	@grep -q '^xcheck: PASS' $(XCHECK_OUT)/$(1).log
endef

# Copy 0 and copy 2, whose west sides follow different acceptance rules.
# IDENT carries REVISION 2.
XCHECK_REVISION ?= 2

xcheck:
	$(call xcheck_run,copy0,$(XCHECK_RTL),+copy_id=0 +revision=$(XCHECK_REVISION))
	$(call xcheck_run,copy2,$(XCHECK_RTL),+copy_id=2 +revision=$(XCHECK_REVISION))

# The same on a netlist, where scan_out shows the chains' last flops
xcheck-netlist:
	@test -s $(XCHECK_NETLIST) || { echo "xcheck: no netlist $(XCHECK_NETLIST)"; exit 1; }
	$(call xcheck_run,netlist,$(XCHECK_GATES),+copy_id=2 +scan_out_free +revision=$(XCHECK_REVISION))

# Without reset the control outputs stay unknown, and each run must say so
# $(call xcheck_fails,NAME,SOURCES,PLUSARGS)
define xcheck_fails
	@mkdir -p $(XCHECK_OUT)
	! $(XCHECK_SIM) $(2) $(3) +no_reset > $(XCHECK_OUT)/$(1).log 2>&1
	grep -E 'cycle 4: (w_smp_ready|e_smp_valid) is x' $(XCHECK_OUT)/$(1).log
	grep -q '^FATAL: .*xcheck: FAIL' $(XCHECK_OUT)/$(1).log
endef

test-xcheck:
	$(call xcheck_fails,no_reset,$(XCHECK_RTL),)
	$(call xcheck_fails,netlist_no_reset,$(XCHECK_GATES),+scan_out_free)
	@echo "test-xcheck: both runs without reset failed on unknown control outputs, as expected"

# =============================================================================
# Surviving mutants
# =============================================================================

.PHONY: mutant-proofs mutant-benches

# Proofs of the equivalent survivors and of two mutants that must differ
# (about five minutes), and the bench runs that must catch the others
MUTANT_OUT ?= build/mutants

mutant-proofs:
	tests/mutants/run.sh proofs $(MUTANT_OUT)/proofs

mutant-benches:
	tests/mutants/run.sh benches $(MUTANT_OUT)/benches
