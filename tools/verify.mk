# ==============================================================================
# verify.mk : simulator and model commands of the project's own checks
# ==============================================================================

SYNTH_TOOL ?= gatesyn
SIM_TOOL   ?= poppy

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# $(call cell_models,LIBERTY,OUT): a model without delays for every cell whose
# function the Liberty gives. Clock gates get none.
cell_models = $(SYNTH_TOOL) models --lib $(1) -o $(2) > $(2).log 2>&1 || { cat $(2).log; exit 1; }

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call simulate,TOP,LOG,SOURCES,DEFINES,ARGUMENT_FILE): compiles and runs in
# four states, with specify blocks off, and exits 1 on $error. Cell models
# carry no timescale of their own.
simulate = $(SIM_TOOL) sim --top $(1) --timescale 1ns/1ps -nospecify \
	$(addprefix +define+,$(4)) $(3) $(if $(5),-f $(5)) > $(2) 2>&1
