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
-include eco.mk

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
	$(MAKE) --no-print-directory -f flow.mk BLOCK=nde_sky130 synth
	signoff run signoff/nde_sky130.toml --only lock,design,bench,gatesim,size --out $(BUILD)/signoff/nde_sky130
