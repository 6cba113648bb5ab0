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
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci

ci: bench bench-sky130 mutants ci-flow own-checks own-check-cases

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
