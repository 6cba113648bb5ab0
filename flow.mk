# ==============================================================================
# flow.mk : synthesis, layout and check targets
# ==============================================================================

ifndef LAYOUT_TOOL
include tools/tools.mk
endif

BLOCK        ?= nde
FLOW_THREADS ?= $(or $(THREADS),8)
PYTHON       ?= python3
SYNTH_DIR     = build/synth/$(BLOCK)
FLOW_DIR      = build/flow/$(BLOCK)
EQUIV_DIR     = build/equiv/$(BLOCK)
NDE_KIT_nde        = ihp-sg13g2
NDE_KIT_nde_sky130 = sky130hd

export NDE_KIT   = $(NDE_KIT_$(BLOCK))
export FLOW_BLOCK = $(BLOCK)
export FLOW_DIR
export SYNTH_NETLIST = $(SYNTH_DIR)/synth.v

# RTL comes from the design description unless given on the command line.
RTL_FILES ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(BLOCK).json 2>/dev/null)

CONSTRAINTS   = $(wildcard constraints/*.sdc)
MODES         = func shift
BLOCK_SETUP   = flow/$(BLOCK)/setup.tcl
COMMON_TCL    = flow/common/procs.tcl flow/common/scan.tcl flow/common/spares.tcl

PHONY_STAGES = synth floorplan place cts grt route repair-rounds final
.PHONY: $(PHONY_STAGES) kinds gates pin-table views insertion checks checks-cts checks-final checks-views check-cases equivalence early picture congestion-picture feeds signoff ci-flow clean-flow path-groups FORCE

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

# A stage runs again only when the text of its inputs changes: its key file
# is rewritten, and so gets a new time, only when the hash differs.
define content_key
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(SYNTH_DIR)/synth.key: $(RTL_FILES) tools/synth.tcl $(BLOCK_SETUP) $(CONSTRAINTS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files for $(BLOCK)"; exit 1; }
	$(content_key)

$(FLOW_DIR)/floorplan.key: $(SYNTH_DIR)/synth.key $(COMMON_TCL) $(BLOCK_SETUP) flow/common/run_floorplan.tcl \
		flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/grid.tcl $(wildcard flow/$(BLOCK)/pin_places.tcl) $(CONSTRAINTS) FORCE
	$(content_key)

$(FLOW_DIR)/global.key: $(FLOW_DIR)/floorplan.key flow/common/run_place.tcl flow/$(BLOCK)/place.tcl FORCE
	$(content_key)

$(FLOW_DIR)/repair.key: $(FLOW_DIR)/global.key flow/common/run_repair.tcl flow/common/check_mode.tcl FORCE
	$(content_key)

$(FLOW_DIR)/cts.key: $(FLOW_DIR)/repair.key flow/common/run_cts.tcl flow/$(BLOCK)/clock.tcl FORCE
	$(content_key)

$(FLOW_DIR)/grt.key: $(FLOW_DIR)/cts.key flow/common/run_grt.tcl flow/$(BLOCK)/route.tcl FORCE
	$(content_key)

$(FLOW_DIR)/route.key: $(FLOW_DIR)/grt.key flow/common/run_route.tcl FORCE
	$(content_key)

$(FLOW_DIR)/eco.key: $(FLOW_DIR)/route.key flow/common/run_eco.tcl flow/$(BLOCK)/eco.tcl FORCE
	$(content_key)

$(FLOW_DIR)/final.key: $(FLOW_DIR)/eco.key flow/common/run_final.tcl flow/common/stream.tcl \
		flow/common/def2gds.py FORCE
	$(content_key)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/synth.v

# Run-time copies of kit views that need a correction (IHP alone).
KIT_COPIES_nde = build/kit/nde.stamp
KIT_COPIES     = $(KIT_COPIES_$(BLOCK))

build/kit/%.stamp: flow/%/setup.tcl flow/common/kit_copies.tcl
	tclsh flow/common/kit_copies.tcl
	@touch $@

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.key $(KIT_COPIES)
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(BLOCK),$(SYNTH_DIR),$(RTL_FILES))
	@cat $(SYNTH_DIR)/area.rpt

# Clock gates and the registers behind them, from the synthesized netlist
gates: $(SYNTH_DIR)/synth.v
	@FLOW_BLOCK=$(BLOCK) GATES_NETLIST=$(SYNTH_DIR)/synth.v GATES_LIST=$(SYNTH_DIR)/gated_registers.txt \
		$(OPENROAD) -no_init -exit flow/common/clock_gates.tcl > $(SYNTH_DIR)/clock_gates.log 2>&1; \
		status=$$?; grep -v '^\[' $(SYNTH_DIR)/clock_gates.log | sed -n '/^netlist/,$$p'; exit $$status

# ------------------------------------------------------------------------------
# Layout through placement
# ------------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.key $(SYNTH_DIR)/synth.v
	$(call layout,flow/common/run_floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)
	@$(call run_check,macros,$(FLOW_DIR)/2_floorplan.def,$(FLOW_DIR)/check_floorplan_macros.log)

$(FLOW_DIR)/3_global.odb: $(FLOW_DIR)/global.key $(FLOW_DIR)/2_floorplan.odb
	$(call layout,flow/common/run_place.tcl,$(FLOW_DIR)/3_global.log)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/repair.key $(FLOW_DIR)/3_global.odb
	$(call layout,flow/common/run_repair.tcl,$(FLOW_DIR)/3_place.log)
	@cat $(FLOW_DIR)/reports/3_place_summary.rpt
	@for mode in $(MODES); do \
		FLOW_MODE=$$mode $(call layout,flow/common/check_mode.tcl,$(FLOW_DIR)/3_place_$$mode.log); \
		tail -1 $(FLOW_DIR)/3_place_$$mode.log; \
	done

place: $(FLOW_DIR)/3_place.odb checks

# ------------------------------------------------------------------------------
# Clock tree, routing and the final database
# ------------------------------------------------------------------------------

cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_grt.odb
route: $(FLOW_DIR)/5_route.odb
repair-rounds: $(FLOW_DIR)/5_eco.odb
final: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.key $(FLOW_DIR)/3_place.odb
	$(call layout,flow/common/run_cts.tcl,$(FLOW_DIR)/4_cts.log)
	@cat $(FLOW_DIR)/reports/4_cts_summary.rpt

$(FLOW_DIR)/5_grt.odb: $(FLOW_DIR)/grt.key $(FLOW_DIR)/4_cts.odb
	$(call layout,flow/common/run_grt.tcl,$(FLOW_DIR)/5_grt.log)
	@cat $(FLOW_DIR)/reports/5_grt_summary.rpt

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.key $(FLOW_DIR)/5_grt.odb
	$(call layout,flow/common/run_route.tcl,$(FLOW_DIR)/5_route.log)

# Hold is repaired on extracted wires in each mode in turn, twice over: the
# shift mode has paths of its own from the reset ports through the bypassed
# synchronizers, and each round's new wires move the other mode's slack a
# little. A round that finds nothing to repair only copies the database.
ECO_ROUNDS = 1 2

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.key $(FLOW_DIR)/5_route.odb
	@from=$(FLOW_DIR)/5_route.odb; for round in $(ECO_ROUNDS); do for mode in $(MODES); do \
		step=5_eco_$${round}_$$mode; \
		ECO_FROM=$$from ECO_TO=$(FLOW_DIR)/$$step.odb FLOW_MODE=$$mode \
			$(call layout,flow/common/run_eco.tcl,$(FLOW_DIR)/$$step.log); \
		grep '^eco ' $(FLOW_DIR)/$$step.log; from=$(FLOW_DIR)/$$step.odb; \
	done; done; cp $$from $@

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/final.key $(FLOW_DIR)/5_eco.odb
	$(call layout,flow/common/run_final.tcl,$(FLOW_DIR)/6_final.log)
	@cat $(FLOW_DIR)/reports/6_final_summary.rpt
	tclsh flow/common/stream.tcl > $(FLOW_DIR)/6_stream.log 2>&1 || { tail -20 $(FLOW_DIR)/6_stream.log; exit 1; }

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR    = build/views
VIEW_CORNERS = slow typ fast
VIEW_FILES   = $(addprefix $(VIEWS_DIR)/$(BLOCK),.gds .lef .v .sdc _shift.sdc _nominal.spef _slow.spef _fast.spef) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner).lib)
VIEW_INPUTS  = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/common/views_timing.tcl \
	$(CONSTRAINTS) $(KIT_COPIES)
export VIEWS_DIR

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS_DIR)/$(BLOCK).gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(BLOCK).v: $(FLOW_DIR)/6_final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The kit's extraction rules hold a single nominal model. The slow and fast
# files carry sign-off's capacitance scale of those corners in their C_UNIT.
$(VIEWS_DIR)/$(BLOCK)_nominal.spef: $(FLOW_DIR)/6_final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(BLOCK)_%.spef: $(FLOW_DIR)/6_final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/6_final_$*.spef $@

$(VIEWS_DIR)/$(BLOCK).lef: $(FLOW_DIR)/6_final.odb flow/common/views_abstract.tcl
	$(call layout,flow/common/views_abstract.tcl,$(FLOW_DIR)/7_abstract.log)
	@grep '^keep-out' $(FLOW_DIR)/7_abstract.log

# $(call write_model,CORNER): one layout session for each corner. The slow
# corner's session also writes the chip constraints.
write_model = VIEW_CORNER=$(1) $(call layout,flow/common/views_timing.tcl,$(FLOW_DIR)/7_model_$(1).log)

$(VIEWS_DIR)/$(BLOCK)_slow.lib $(VIEWS_DIR)/$(BLOCK).sdc &: $(VIEW_INPUTS)
	$(call write_model,slow)

$(VIEWS_DIR)/$(BLOCK)_%.lib: $(VIEW_INPUTS)
	$(call write_model,$*)

# The shift mode's constraints, resolved as nde.sdc is, in a session of
# their own.
$(VIEWS_DIR)/$(BLOCK)_shift.sdc: $(VIEW_INPUTS)
	VIEW_MODE=shift VIEW_CORNER=slow $(call layout,flow/common/views_timing.tcl,$(FLOW_DIR)/7_sdc_shift.log)

# Insertion delay of each clock at each corner on the final layout, one
# layout session a corner, for the integration notes.
insertion: $(FLOW_DIR)/6_final.odb flow/common/insertion.tcl
	@for corner in $(VIEW_CORNERS); do \
		INSERTION_CORNER=$$corner $(call layout,flow/common/insertion.tcl,$(FLOW_DIR)/7_insertion_$$corner.log); \
		grep '^insertion:' $(FLOW_DIR)/7_insertion_$$corner.log || exit 1; \
	done

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------

OPENROAD ?= openroad
CHECKS    = utilization keepout macros pins chains layers ties spares

# $(call run_check,NAME,DEF,LOG[,SESSION]): passes only on the check's own PASS
# line. SESSION is the program that runs it, OpenROAD unless given.
run_check = CHECK_BLOCK=$(BLOCK) CHECK_DEF=$(2) $(or $(4),$(OPENROAD)) -no_init -exit checks/$(1).tcl > $(3) 2>&1; \
	status=$$?; grep -E '^(CHECK|FAIL)' $(3) | head -20; grep -q "^CHECK $(1) PASS" $(3) && exit $$status; exit 1

checks: $(FLOW_DIR)/3_place.odb
	@export CHECK_STAGE=placed; failed=""; for check in $(CHECKS); do \
		( $(call run_check,$$check,$(FLOW_DIR)/3_place.def,$(FLOW_DIR)/check_$$check.log) ) || failed="$$failed $$check"; \
	done; test -z "$$failed" || { echo "failed checks:$$failed"; exit 1; }

# The clock tree is held to its limits on the stage's own DEF, with the wires
# estimated in the layout tool as the stage estimated them when it chose the
# SRAM clock taps. OpenROAD's own estimate of r27's tree put the flops 0.27 ns
# later on average and the SRAM offsets at 0.382 to 0.603 ns, against the
# stage's 0.407 to 0.550 ns.
LAYOUT_SESSION = $(LAYOUT_TOOL) -threads $(FLOW_THREADS)

checks-cts: $(FLOW_DIR)/4_cts.odb
	@$(call run_check,latency,$(FLOW_DIR)/4_cts.def,$(FLOW_DIR)/cts_check_latency.log,$(LAYOUT_SESSION))

# Each check must fail on its own small bad case, named check_NAME_*.def, or
# for the timing models check_models_*_CORNER.lib. The latency cases are
# placed, so they run as checks-cts runs. The fanout tree builder must keep
# the ports of its case, which sit behind placer buffers, on their drivers
# with the same polarity. The global route gate must pass its met case and
# stop on a missing or unreadable table, on tracks over capacity without a
# report and on more edges over capacity than its limit. The insertion
# report must stop on its case, a flop that clk reaches with no edge.
TREE_CASE      = tests/cases/fanout_trees_port.tcl
GRT_CASE       = tests/cases/grt_gate.tcl
INSERTION_CASE = tests/cases/insertion_no_arrival

check-cases:
	@mkdir -p build/cases; failed=""; for case in tests/cases/check_*.def; do \
		name=$$(basename $$case .def); check=$$(echo $$name | cut -d_ -f2); \
		session="$(OPENROAD)"; [ $$check = latency ] && session="$(LAYOUT_SESSION)"; \
		if ( $(call run_check,$$check,$$case,build/cases/$$name.log,$$session) ); then failed="$$failed $$name"; fi; \
	done; \
	for case in tests/cases/check_models_*_fast.lib; do \
		name=$$(basename $$case _fast.lib); \
		if ( CHECK_MODELS=$${case%_fast.lib} $(call run_check,models,,build/cases/$$name.log) ); then failed="$$failed $$name"; fi; \
	done; \
	$(OPENROAD) -no_init -exit $(TREE_CASE) > build/cases/fanout_trees_port.log 2>&1; \
	grep -E '^(CASE|FAIL)' build/cases/fanout_trees_port.log; \
	grep -q '^CASE fanout_trees_port PASS' build/cases/fanout_trees_port.log || failed="$$failed fanout_trees_port"; \
	tclsh $(GRT_CASE) > build/cases/grt_gate.log 2>&1; \
	grep -E '^(case|CASE|FAIL)' build/cases/grt_gate.log; \
	grep -q '^CASE grt_gate PASS' build/cases/grt_gate.log || failed="$$failed grt_gate"; \
	INSERTION_CORNER=slow INSERTION_CASE=$(INSERTION_CASE) $(LAYOUT_SESSION) -no_init -exit flow/common/insertion.tcl \
		> build/cases/insertion_no_arrival.log 2>&1 && failed="$$failed insertion_no_arrival"; \
	grep -h '^Error.*has no arrival' build/cases/insertion_no_arrival.log || failed="$$failed insertion_no_arrival"; \
	test -z "$$failed" || { echo "bad cases not met:$$failed"; exit 1; }

# The routed database meets the same checks, and the clock's insertion delay
# is measured on its extracted wires.
ROUTED_CHECKS = $(CHECKS) latency

checks-final: $(FLOW_DIR)/6_final.gds
	@failed=""; for check in $(ROUTED_CHECKS); do \
		( $(call run_check,$$check,$(FLOW_DIR)/6_final.def,$(FLOW_DIR)/final_check_$$check.log) ) || failed="$$failed $$check"; \
	done; test -z "$$failed" || { echo "failed checks:$$failed"; exit 1; }

# The abstract is held to the routed DEF, and the timing models of the three
# corners to each other.
checks-views: $(VIEW_FILES)
	@failed=""; \
	( CHECK_LEF=$(VIEWS_DIR)/$(BLOCK).lef $(call run_check,abstract,$(FLOW_DIR)/6_final.def,$(FLOW_DIR)/views_check_abstract.log) ) \
		|| failed="$$failed abstract"; \
	( CHECK_MODELS=$(VIEWS_DIR)/$(BLOCK) $(call run_check,models,,$(FLOW_DIR)/views_check_models.log) ) \
		|| failed="$$failed models"; \
	sed -n '/^ns, outputs/,/^CHECK/p' $(FLOW_DIR)/views_check_models.log | grep -v '^CHECK'; \
	test -z "$$failed" || { echo "failed checks:$$failed"; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

EQUIV_LIBS = $(realpath $(shell cat $(SYNTH_DIR)/libs.txt))

equivalence: $(FLOW_DIR)/3_place.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call reference,nde_top,$(EQUIV_DIR)/in/ref.v,$(EQUIV_LIBS),scan_out,$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1
	PROOF_NETLIST=$(EQUIV_DIR)/in/net.v $(call layout,flow/common/proof_netlist.tcl,$(EQUIV_DIR)/netlist.log)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call prove,$(EQUIV_DIR),nde_top,$(EQUIV_LIBS),clk head_clk reg_clk)

# ------------------------------------------------------------------------------
# Setup by path group
# ------------------------------------------------------------------------------

# Worst slack, failing endpoints and the worst path's depth and wire share of
# each group of flow/BLOCK/groups.tcl, and each SRAM's read and write windows,
# at the slow corner. GROUPS_STAGE=4_cts times the clock tree's stage, and
# GROUPS_STAGE=6_final the routed one on its extracted wires.
GROUPS_STAGE ?= 3_place

path-groups: $(FLOW_DIR)/$(GROUPS_STAGE).odb flow/common/path_groups.tcl flow/$(BLOCK)/groups.tcl
	GROUPS_STAGE=$(GROUPS_STAGE) $(call layout,flow/common/path_groups.tcl,$(FLOW_DIR)/path_groups_$(GROUPS_STAGE).log)
	@cat $(FLOW_DIR)/reports/$(GROUPS_STAGE)_groups.rpt

# ------------------------------------------------------------------------------
# Sign-off's early run, picture and CI
# ------------------------------------------------------------------------------

# The IHP block is judged on its placed DEF, the sky130 reference, which is
# synthesized only, on its netlist.
EARLY_INPUT_nde        = $(FLOW_DIR)/3_place.def
EARLY_INPUT_nde_sky130 = $(SYNTH_DIR)/synth.v

early: $(EARLY_INPUT_$(BLOCK))
	signoff run signoff/$(BLOCK).toml --early $<

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb

# Microns a pixel. Above about 3.7 the standard cells are no longer drawn.
PICTURE_RESOLUTION ?= 1.5

picture: $(FLOW_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$(BLOCK) PICTURE_DEF=$(FLOW_DIR)/3_place.def \
		PICTURE_FILE=$(FLOW_DIR)/$(BLOCK)_place.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		$(OPENROAD) -no_init -exit flow/common/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@echo "picture in $(FLOW_DIR)/$(BLOCK)_place.png"

# The tree's placement with the gcell edges that the global route after it
# left over capacity. The stage writes its report only where there are such
# edges, so its log must show the stage's figure.
congestion-picture: $(FLOW_DIR)/4_cts.odb
	@grep -h '^global route:' $(FLOW_DIR)/5_grt.log || { echo "no global route after the tree in $(FLOW_DIR)/5_grt.log"; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$(BLOCK) PICTURE_DEF=$(FLOW_DIR)/4_cts.def \
		PICTURE_MARKERS=$(wildcard $(FLOW_DIR)/reports/5_grt_congestion.rpt) \
		PICTURE_FILE=$(FLOW_DIR)/$(BLOCK)_congestion.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		$(OPENROAD) -no_init -exit flow/common/picture.tcl > $(FLOW_DIR)/picture_congestion.log 2>&1
	@grep '^picture:' $(FLOW_DIR)/picture_congestion.log || true
	@echo "picture in $(FLOW_DIR)/$(BLOCK)_congestion.png"

# ------------------------------------------------------------------------------
# Supply feed points and sign-off
# ------------------------------------------------------------------------------

# Placed cells by kind, for the specification's size table. KINDS_STAGE=3_place
# counts a trial placement.
KINDS_STAGE ?= 6_final

kinds: $(FLOW_DIR)/$(KINDS_STAGE).def
	FLOW_BLOCK=$(BLOCK) KINDS_DEF=$(FLOW_DIR)/$(KINDS_STAGE).def $(OPENROAD) -no_init -exit flow/common/cell_kinds.tcl \
		> $(FLOW_DIR)/cell_kinds.log 2>&1; status=$$?; grep -v '^\[' $(FLOW_DIR)/cell_kinds.log | tail -12; exit $$status

# The pin table that the floorplan places the pins from, written from a
# routed DEF: PIN_DEF names it and PIN_SOURCE the run, as the table's
# header gives them. It is release 2.0's (run r27) and is kept, since the
# chip's floorplan follows its pin order.
PIN_DEF    ?= $(FLOW_DIR)/6_final.def
PIN_SOURCE ?= this build

pin-table:
	FLOW_BLOCK=$(BLOCK) PIN_DEF=$(PIN_DEF) PIN_FILE=flow/$(BLOCK)/pin_places.tcl PIN_SOURCE="$(PIN_SOURCE)" \
		$(OPENROAD) -no_init -exit flow/common/pin_table.tcl > $(FLOW_DIR)/pin_table.log 2>&1 \
		|| { tail -5 $(FLOW_DIR)/pin_table.log; exit 1; }
	@tail -1 $(FLOW_DIR)/pin_table.log

# The drop check's feed points follow the supply pins of the floorplan.
feeds: $(FLOW_DIR)/2_floorplan.odb
	FLOW_BLOCK=$(BLOCK) FEED_DEF=$(FLOW_DIR)/2_floorplan.def FEED_FILE=signoff/$(BLOCK).feeds.toml \
		$(OPENROAD) -no_init -exit flow/common/feed_points.tcl

# Rebuilds the block from its sources alone, then runs every check of the
# sign-off command and the project's own scripts. Each part runs even where
# an earlier one failed, and the target fails if any did.
SIGNOFF_OUT     = build/signoff/$(BLOCK)
# --record renews runs/signoff.csv from this run, after a change that moves
# the figures. Sign-off keeps the rows of levels that it does not run, so the
# file is removed first and holds this run's level alone.
SIGNOFF_FLAGS ?=
OWN_TARGETS  = checks-cts checks-final check-cases views checks-views equivalence-final equivalence-final-case $(if $(wildcard checks.mk),own-checks)

signoff:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR) $(EQUIV_DIR) $(VIEWS_DIR) build/kit
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final
	@failed=""; mkdir -p build/signoff; \
	$(if $(filter --record,$(SIGNOFF_FLAGS)),rm -f runs/signoff.csv;) \
	signoff run signoff/$(BLOCK).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1 || failed="$$failed signoff"; \
	tail -3 $(SIGNOFF_OUT).log; \
	for target in $(OWN_TARGETS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

ci-flow: place check-cases equivalence early
	$(MAKE) -f flow.mk BLOCK=nde_sky130 synth early

clean-flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR) $(EQUIV_DIR) $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Account of the cells without logic, and of power
# ------------------------------------------------------------------------------

# The account reads the stage DEFs as they stand and never rebuilds them, so
# that it can be run on a kept build. The power table needs sign-off's power
# of each cell and is left out when there is none.
ACCOUNT_STAGES ?= 2_floorplan 3_global 3_place 4_cts 5_grt 5_route 6_final
ACCOUNT_DEFS   ?= $(foreach stage,$(ACCOUNT_STAGES),$(FLOW_DIR)/$(stage).def)
ACCOUNT_POWER  ?= $(wildcard $(SIGNOFF_OUT)/power/instances.tsv)
ACCOUNT_REPORT ?= $(FLOW_DIR)/repair_account.rpt
ACCOUNT_LOG    ?= build/account/$(BLOCK).log

.PHONY: account

account:
	@mkdir -p $(dir $(ACCOUNT_REPORT)) $(dir $(ACCOUNT_LOG)); rm -f $(ACCOUNT_REPORT)
	@FLOW_BLOCK=$(BLOCK) ACCOUNT_DEFS="$(ACCOUNT_DEFS)" ACCOUNT_POWER="$(ACCOUNT_POWER)" ACCOUNT_REPORT=$(ACCOUNT_REPORT) \
		$(OPENROAD) -no_init -exit flow/common/repair_account.tcl > $(ACCOUNT_LOG) 2>&1; \
		status=$$?; grep -E '^(FAIL|Error)' $(ACCOUNT_LOG); \
		test $$status -eq 0 && test -s $(ACCOUNT_REPORT) && cat $(ACCOUNT_REPORT)

# ------------------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# ------------------------------------------------------------------------------

# The routed netlist is proved against the RTL itself, so the proof covers the
# repair, hold and tree buffers, resized cells, diodes and tie cells that
# layout adds after placement. It takes no synthesis stages.
FINAL_EQUIV_DIR = build/equiv/$(BLOCK)_final
FINAL_CASE_DIR  = build/equiv/$(BLOCK)_final_case

.PHONY: equivalence-final equivalence-final-case

# $(call final_proof_inputs,DIR): reference and routed netlist of one proof.
define final_proof_inputs
	@rm -rf $(1) && mkdir -p $(1)/in
	$(call reference,nde_top,$(1)/in/ref.v,$(EQUIV_LIBS),scan_out,$(RTL_FILES)) > $(1)/reference.log 2>&1
	PROOF_STAGE=6_final PROOF_NETLIST=$(1)/in/net.v $(call layout,flow/common/proof_netlist.tcl,$(1)/netlist.log)
endef

equivalence-final: $(FLOW_DIR)/6_final.gds
	$(call final_proof_inputs,$(FINAL_EQUIV_DIR))
	$(call prove,$(FINAL_EQUIV_DIR),nde_top,$(EQUIV_LIBS),clk head_clk reg_clk,$(FINAL_PROOF_JOB))

# The same proof on a copy of the routed netlist with one gate of a lane's
# down sum changed must find the difference.
equivalence-final-case: export PROOF_CASE = tests/cases/equiv_final_sum_gate.tcl
equivalence-final-case: $(FLOW_DIR)/6_final.gds
	$(call final_proof_inputs,$(FINAL_CASE_DIR))
	@grep '^case' $(FINAL_CASE_DIR)/netlist.log
	$(call disprove,$(FINAL_CASE_DIR),nde_top,$(EQUIV_LIBS),clk head_clk reg_clk,$(FINAL_PROOF_JOB))

# Spare cells of the routed layout, for the chip team's later fixes
SPARES_FILE ?= $(FLOW_DIR)/spares.csv

.PHONY: spares

spares:
	@FLOW_BLOCK=$(BLOCK) SPARES_DEF=$(FLOW_DIR)/6_final.def SPARES_FILE=$(SPARES_FILE) \
		$(OPENROAD) -no_init -exit flow/common/spare_list.tcl > $(FLOW_DIR)/spares.log 2>&1; status=$$?; \
		grep -E '^(spare list|FAIL)' $(FLOW_DIR)/spares.log; exit $$status
