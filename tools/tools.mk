# ==============================================================================
# tools.mk : commands of the installed synthesis, layout and proof tools
# ==============================================================================

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,BLOCK,OUT_DIR,SOURCES); SYNTH_PARAMETERS overrides
# parameters of the top, such as LANES=2.
synthesize = SYNTH_THREADS=$(FLOW_THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG): the layout tool runs one stage script and exits.
layout = $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call bench_run,TOP,LOG,SOURCES,PLUSARGS): builds the testbench at TOP, a
# module or a configuration, from SOURCES and runs it once with PLUSARGS, on
# one thread, in four states, with specify blocks off and FUNCTIONAL defined
# as sign-off's bench has it. The verdict is the log's: a build that fails
# exits non-zero, and a run ends on the bench's own PASS or FAIL line.
bench_run = $(SIM_TOOL) sim --top $(1) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
	--threads 1 --build-threads 1 $(3) $(4) > $(2) 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(call reference,TOP,OUT_FILE,LIBS,REMOVED_PORTS,SOURCES)
reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
	--findings $(2).found -o $(2) $(5)

PLACED_PROOF_JOB = tools/eqcheck.yaml
FINAL_PROOF_JOB  = tools/eqcheck_final.yaml

# $(call prove,JOB_DIR,TOP,LIBS,CLOCKS[,JOB]): fills the job and runs it from
# the job's own folder, with the inputs one folder below, as eqcheck needs.
comma := ,
space := $(empty) $(empty)
prove = sed -e "s|TOP|$(2)|; s|LIBS|$(subst $(space),$(comma)$(space),$(strip $(3)))|; s|CLOCKS|$(subst $(space),$(comma)$(space),$(strip $(4)))|" \
	$(or $(5),$(PLACED_PROOF_JOB)) > $(1)/job.yaml && cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -3 eqcheck.log | cut -c1-400; exit $$status

# $(call disprove,JOB_DIR,TOP,LIBS,CLOCKS,JOB): passes only where eqcheck
# finds a difference (exit 1). A pass, no answer (2) or a refusal fails.
disprove = ( $(call prove,$(1),$(2),$(3),$(4),$(5)) ); status=$$?; \
	test $$status -eq 1 || { echo "expected a difference, got exit $$status"; exit 1; }
