# ============================================================================
# eco.mk : release 1.2 sources as patches on the frozen design
# ============================================================================

ECO_SRC     = build/eco/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-bench eco-function

# ----------------------------------------------------------------------------
# Patched copies of rtl/, tb/ and model/
# ----------------------------------------------------------------------------

eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	set -e; for patch_file in $(ECO_PATCHES); do \
	    echo "applying $$patch_file"; \
	    patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch_file; \
	done

# ----------------------------------------------------------------------------
# Function of the ECO
# ----------------------------------------------------------------------------

eco-bench: eco-sources
	signoff run signoff/nde_eco.toml -j 4 --only lock,design,bench --out $(BUILD)/signoff/eco_bench

eco-function: eco-sources
	signoff run signoff/nde_eco.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco_function
