# ============================================================================
# Makefile : nozzle data engine build, checks and hand-off
# ============================================================================

SHELL    := /bin/bash
BUILD    ?= build
THREADS  ?= 8

# ----------------------------------------------------------------------------
# Tool bindings and flow stages
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include flow.mk
-include checks.mk

# ----------------------------------------------------------------------------
# Function: testbench on the RTL of both kits
# ----------------------------------------------------------------------------

.PHONY: bench bench-sky130 mutants

bench:
	signoff run signoff/nde.toml --only lock,design,bench --out $(BUILD)/signoff/bench

bench-sky130:
	signoff run signoff/nde_sky130.toml --only lock,design,bench --out $(BUILD)/signoff/bench_sky130

mutants:
	signoff run signoff/nde.toml --only mutants,coverage --out $(BUILD)/signoff/mutants

# ----------------------------------------------------------------------------
# Function: the two-lane configuration
# ----------------------------------------------------------------------------

# Sign-off's bench takes no parameter override, so the two-lane design runs
# the runs of designs/nde.json under the simulator of tools/tools.mk, with
# LANES set by a configuration. BENCH_TOP=nde_tb runs four lanes the same way.

.PHONY: bench-two-lanes

BENCH_TOP      ?= nde_tb_two_lanes
BENCH_DESIGN    = designs/nde.json
TWO_LANES_DIR   = $(BUILD)/bench_two_lanes/$(BENCH_TOP)
bench_sources   = $(CELL_MODELS) $(shell jq -r '.files[], .bench.files[]' $(BENCH_DESIGN)) \
	checks/two_lanes/nde_tb_two_lanes.sv

bench-two-lanes: $(CELL_MODELS)
	@rm -rf $(TWO_LANES_DIR) && mkdir -p $(TWO_LANES_DIR); \
	period=$$(jq -r '.clocks[0].period_ns' $(BENCH_DESIGN)); \
	mapfile -t runs < <(jq -r '.bench.plusargs[]' $(BENCH_DESIGN)); \
	echo "bench at $(BENCH_TOP), $${#runs[@]} runs at $$period ns, logs in $(TWO_LANES_DIR)"; \
	failed=0; start=$$SECONDS; \
	for plusargs in "$${runs[@]}"; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); log="$(TWO_LANES_DIR)/run.$$name.log"; \
		began=$$SECONDS; \
		$(call bench_run,$(BENCH_TOP),"$$log",$(bench_sources),$$plusargs +period_ns=$$period) < /dev/null; \
		status=$$?; figures=$$(sed -n 's/^FIGURE //p' "$$log" | tr '\n' ' '); \
		if [ $$status -eq 0 ] && [ "$$(tail -1 "$$log")" = "BENCH PASS" ] \
			&& ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' "$$log"; then verdict=PASS; \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%s  %s  %d s  %s\n' $$verdict "$$name" $$((SECONDS - began)) "$$figures"; \
		[ $$verdict = PASS ] || grep -m 8 -e '^ERROR' -e 'BENCH FAIL' -e 'rror' "$$log" | sed 's/^/        /'; \
	done; \
	echo "$$(( $${#runs[@]} - failed )) of $${#runs[@]} runs passed in $$((SECONDS - start)) s"; \
	test $${#runs[@]} -gt 0 && test $$failed -eq 0

# The two-lane design is synthesized for its cell count alone and is not laid
# out.
.PHONY: synth-two-lanes

synth-two-lanes:
	$(MAKE) --no-print-directory -f flow.mk BLOCK=nde THREADS=$(THREADS) SYNTH_DIR=build/synth/nde_two_lanes \
		SYNTH_PARAMETERS=LANES=2 synth

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci

ci: bench bench-sky130 bench-two-lanes mutants ci-flow own-checks own-check-cases

# ----------------------------------------------------------------------------
# sky130 reference: the checks that a synthesized-only design can take
# ----------------------------------------------------------------------------

.PHONY: signoff-reference

signoff-reference:
	$(MAKE) --no-print-directory -f flow.mk BLOCK=nde_sky130 THREADS=$(THREADS) synth
	signoff run signoff/nde_sky130.toml --only lock,design,bench,gatesim,size -j $(THREADS) --out $(BUILD)/signoff/nde_sky130

# Registers behind a clock gate on one kit only. IHP's are listed first and
# sky130's indented.
.PHONY: clock-gates

clock-gates:
	$(MAKE) --no-print-directory -f flow.mk BLOCK=nde THREADS=$(THREADS) gates
	$(MAKE) --no-print-directory -f flow.mk BLOCK=nde_sky130 THREADS=$(THREADS) gates
	@LC_ALL=C comm -3 <(cut -d' ' -f1 $(BUILD)/synth/nde/gated_registers.txt | LC_ALL=C sort) \
		<(cut -d' ' -f1 $(BUILD)/synth/nde_sky130/gated_registers.txt | LC_ALL=C sort) > $(BUILD)/synth/gated_one_kit.txt
	@echo "gated on one kit only: $$(wc -l < $(BUILD)/synth/gated_one_kit.txt) registers"
	@cat $(BUILD)/synth/gated_one_kit.txt
