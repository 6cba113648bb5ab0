# ==============================================================================
# checks.mk : scan flush, reset and foreign-cell checks
# ==============================================================================

include tools/verify.mk

OPENROAD   ?= openroad
VERIFY_DIR  = build/verify

.PHONY: scan-flush reset-x foreign-cells own-checks own-check-cases

# ------------------------------------------------------------------------------
# Netlists and models
# ------------------------------------------------------------------------------

# The routed netlist is checked once the flow has written it, else the
# placed one.
IHP_SYNTH_NETLIST  = build/synth/nde/synth.v
ROUTED_NETLIST    ?= build/flow/nde/6_final.v
LAYOUT_NETLIST    ?= $(if $(wildcard $(ROUTED_NETLIST)),$(ROUTED_NETLIST),build/flow/nde/3_place.v)
RESET_X_NETLISTS  ?= $(IHP_SYNTH_NETLIST) $(LAYOUT_NETLIST)

IHP_RTL        = $(shell cat rtl/nde_ihp.f)
IHP_CELL_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IHP_SRAM_MODELS = $(addprefix $(IHP_SRAM_DIR)/, \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CELL_MODELS    = $(VERIFY_DIR)/cells/sg13g2_models.v checks/cells/ihp_clock_gate.v $(IHP_SRAM_MODELS)

# Cell models are written from the slow Liberty at run time. The clock gate
# has no function there and comes from checks/cells.
$(VERIFY_DIR)/cells/sg13g2_models.v: $(IHP_CELL_LIB)
	@mkdir -p $(dir $@)
	@$(call cell_models,$<,$@)

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------

# $(call scan_flush,NETLIST,DIR): traces the chains, then shifts through them.
# Passes only on a clean trace and the harness's own PASS line.
scan_flush = mkdir -p $(2) && rm -f $(2)/chains.args; \
	SCAN_NETLIST=$(1) SCAN_ARGS=$(2)/chains.args $(OPENROAD) -no_init -exit \
		checks/scan_flush/trace_chains.tcl > $(2)/trace.log 2>&1; \
	traced=$$?; grep -E '^(FAIL|traced)' $(2)/trace.log; \
	test -s $(2)/chains.args || { echo "FAIL: no chains traced, see $(2)/trace.log"; exit 1; }; \
	$(call simulate,scan_flush_tb,$(2)/flush.log,$(CELL_MODELS) $(1) checks/scan_flush/scan_flush_tb.sv,FUNCTIONAL,$(2)/chains.args); \
	simulated=$$?; grep -E '^(pass|chain|SCAN)' $(2)/flush.log | head -20; \
	grep 'SCAN FLUSH FAIL' $(2)/flush.log || grep -q 'SCAN FLUSH' $(2)/flush.log || tail -20 $(2)/flush.log; \
	test $$traced -eq 0 && test $$simulated -eq 0 && grep -q '^SCAN FLUSH PASS' $(2)/flush.log

scan-flush: $(LAYOUT_NETLIST) $(CELL_MODELS)
	@echo "scan flush of $(LAYOUT_NETLIST)"
	@$(call scan_flush,$(LAYOUT_NETLIST),$(VERIFY_DIR)/scan_flush)

# ------------------------------------------------------------------------------
# Reset from unknown
# ------------------------------------------------------------------------------

# $(call reset_x,LOG,SOURCES): passes only on the harness's own PASS line.
reset_x = $(call simulate,reset_x_tb,$(1),$(CELL_MODELS) $(2) checks/reset_x/reset_x_tb.sv,FUNCTIONAL,); \
	status=$$?; grep -v ' read 0x' $(1) | tail -12; \
	test $$status -eq 0 && grep -q '^RESET X PASS' $(1)

reset-x: $(IHP_RTL) $(RESET_X_NETLISTS) $(CELL_MODELS)
	@test -n "$(IHP_RTL)" || { echo "FAIL: rtl/nde_ihp.f lists no files"; exit 1; }
	@mkdir -p $(VERIFY_DIR)/reset_x; failed=""; \
	echo "reset check of the RTL"; \
	( $(call reset_x,$(VERIFY_DIR)/reset_x/rtl.log,$(IHP_RTL)) ) || failed="$$failed rtl"; \
	for netlist in $(RESET_X_NETLISTS); do \
		name=$$(basename $$netlist .v); echo "reset check of $$netlist"; \
		( $(call reset_x,$(VERIFY_DIR)/reset_x/$$name.log,$$netlist) ) || failed="$$failed $$name"; \
	done; test -z "$$failed" || { echo "reset check failed on:$$failed"; exit 1; }

# ------------------------------------------------------------------------------
# Foreign cells
# ------------------------------------------------------------------------------

foreign-cells: $(IHP_SYNTH_NETLIST) $(LAYOUT_NETLIST)
	@tclsh checks/foreign_cells.tcl $^

# ------------------------------------------------------------------------------
# All checks and their bad cases
# ------------------------------------------------------------------------------

own-checks:
	@failed=""; for check in scan-flush reset-x foreign-cells; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; test -z "$$failed" || { echo "failed checks:$$failed"; exit 1; }

# Each check must reach its own FAIL verdict on its bad case. The reset case
# is a patch to a copy of the RTL, which must apply cleanly.
CASE_DIR   = $(VERIFY_DIR)/cases
RESET_CASE = tests/cases/reset_x_ack_unreset.patch

own-check-cases: $(CELL_MODELS)
	@mkdir -p $(CASE_DIR); failed=""; \
	for case in scan_cut_chain scan_swapped_flops; do \
		echo "case $$case"; \
		( $(call scan_flush,tests/cases/$$case.v,$(CASE_DIR)/$$case) ); \
		grep -q 'SCAN FLUSH FAIL' $(CASE_DIR)/$$case/flush.log || failed="$$failed $$case"; \
	done; \
	echo "case reset_x_ack_unreset"; \
	rm -rf $(CASE_DIR)/reset_x_rtl && mkdir -p $(CASE_DIR)/reset_x_rtl && \
	cp --parents $(IHP_RTL) $(CASE_DIR)/reset_x_rtl && \
	patch -s -p1 -d $(CASE_DIR)/reset_x_rtl < $(RESET_CASE) || failed="$$failed reset_x_ack_unreset(patch)"; \
	( $(call reset_x,$(CASE_DIR)/reset_x_ack_unreset.log,$(addprefix $(CASE_DIR)/reset_x_rtl/,$(IHP_RTL))) ); \
	grep -q 'RESET X FAIL' $(CASE_DIR)/reset_x_ack_unreset.log || failed="$$failed reset_x_ack_unreset"; \
	echo "case foreign_cells_sky130_buffer"; \
	tclsh checks/foreign_cells.tcl tests/cases/foreign_cells_sky130_buffer.v > $(CASE_DIR)/foreign_cells.log 2>&1; \
	cat $(CASE_DIR)/foreign_cells.log; \
	grep -q '^CHECK foreign_cells FAIL' $(CASE_DIR)/foreign_cells.log || failed="$$failed foreign_cells_sky130_buffer"; \
	echo "case clock_gates_logic_clock"; \
	FLOW_BLOCK=nde GATES_NETLIST=tests/cases/clock_gates_logic_clock.v GATES_LIST=$(CASE_DIR)/gated_registers.txt \
		$(OPENROAD) -no_init -exit flow/common/clock_gates.tcl > $(CASE_DIR)/clock_gates.log 2>&1; \
	grep '^FAIL' $(CASE_DIR)/clock_gates.log; \
	grep -q '^GATES FAIL' $(CASE_DIR)/clock_gates.log || failed="$$failed clock_gates_logic_clock"; \
	test -z "$$failed" || { echo "checks passed a bad case or could not run it:$$failed"; exit 1; }
