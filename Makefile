# Queanbeyan-DFE

include tools/tools.mk
include tools/layout.mk

CLUSTERS ?= 3
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
SDC_FILE := constraints/func.sdc
PYTHON_EXE ?= python3
export CLUSTERS THREADS DESIGN_BUILD SDC_FILE PDK_ROOT FLOW_HOME CTS_ARGS

BASE_RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) \
  $(filter-out rtl/dfe.sv $(wildcard rtl/*_pkg.sv),$(sort $(wildcard rtl/*.sv))) rtl/dfe.sv

DESIGN_BUILD := build/dfe
RTL_FILES := $(BASE_RTL_FILES)
SIGNOFF_CONFIG := signoff/dfe.toml
SIGNOFF_NAME := dfe
export DESIGN_BUILD
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
LAYOUT_STAGES := floorplan power_grid scan_insert place_global scan_stitch place_detail \
  clock_tree route_global route_detail finish
FLOW_COMMON := flow/common.tcl flow/grade.tcl flow/fanout_trees.tcl flow/layout_image.tcl flow/extract_rcx.tcl $(LAYOUT_HOOKS)
LAST_NETLIST := $(DESIGN_BUILD)/final.v

.PHONY: all synth floorplan place cts route gds spef equivalence scan-sim reset-sim cases check-cases check-place \
  check-floorplan check-route check-clock check-em sources check-sources netlist-sim signoff ci clean FORCE
all: place

# A step runs only when the content of its inputs or its settings has changed since its target was made. The sum
# of both is kept beside the target, so dates do not matter and a fresh checkout with an older build/ redoes
# nothing that is still the same. Arguments: target, input files, settings, command.
define when_changed
	@mkdir -p $(dir $(1)); \
	sum=$$({ sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64); \
	if [ -e $(1) ] && [ "$$sum" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1)"; \
	  rm -f $(1).sha256; \
	  $(4) > $(1).log 2>&1 || { tail -n 40 $(1).log; exit 1; }; \
	  echo "$$sum" > $(1).sha256; \
	fi
endef

# Synthesis
synth: $(DESIGN_BUILD)/synth.v

$(DESIGN_BUILD)/synth.v: FORCE
	$(call when_changed,$@,$(RTL_FILES) tools/synthesis.tcl tools/tools.mk $(CONSTRAINTS),CLUSTERS=$(CLUSTERS) PDK_ROOT=$(PDK_ROOT),\
	  RTL_FILES="$(RTL_FILES)" $(SYNTHESIS))

# Layout stages, each from the database of the one before. Arguments: target, input, script, further inputs.
define layout_stage
$(DESIGN_BUILD)/$(1): $(DESIGN_BUILD)/$(2) FORCE
	$$(call when_changed,$$@,$(DESIGN_BUILD)/$(2) flow/$(3).tcl $(4) $$(FLOW_COMMON) tools/tools.mk $$(CONSTRAINTS),\
	  CLUSTERS=$$(CLUSTERS) THREADS=$$(THREADS) PDK_ROOT=$$(PDK_ROOT) FLOW_HOME=$$(FLOW_HOME),\
	  STAGE_INPUT=$(DESIGN_BUILD)/$(2) STAGE_OUTPUT=$$@ $$(LAYOUT) flow/$(3).tcl)
endef

$(eval $(call layout_stage,1_floorplan.odb,synth.v,floorplan))
$(eval $(call layout_stage,2_power_grid.odb,1_floorplan.odb,power_grid))
$(eval $(call layout_stage,3_scan.odb,2_power_grid.odb,scan_insert))
$(eval $(call layout_stage,4_global_place.odb,3_scan.odb,place_global))
$(eval $(call layout_stage,5_scan_stitch.odb,4_global_place.odb,scan_stitch))
$(eval $(call layout_stage,6_detail_place.odb,5_scan_stitch.odb,place_detail))
$(eval $(call layout_stage,6_detail_place.def,6_detail_place.odb,export))
$(eval $(call layout_stage,7_clock_tree.odb,6_detail_place.odb,clock_tree,tools/layout.mk))
$(eval $(call layout_stage,8_global_route.odb,7_clock_tree.odb,route_global))
$(eval $(call layout_stage,9_detail_route.odb,8_global_route.odb,route_detail))
$(eval $(call layout_stage,9_route_repair.odb,9_detail_route.odb,route_repair))

# Metal fill of the block's own layers by the layout tool, with rules generated from the kit's. The
# setup repair at the crosstalk bound lays the same fill to extract it.
FILL_RULES := $(DESIGN_BUILD)/fill_rules.json
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
export FILL_RULES

$(FILL_RULES): FORCE
	$(call when_changed,$@,scripts/fill_rules.py $(KIT_RULES),PDK_ROOT=$(PDK_ROOT),python3 scripts/fill_rules.py $@)

$(DESIGN_BUILD)/9_route_eco.odb $(DESIGN_BUILD)/9_fill.odb: $(FILL_RULES)
$(eval $(call layout_stage,9_route_eco.odb,9_route_repair.odb,route_eco,flow/fill_common.tcl $(FILL_RULES)))
$(eval $(call layout_stage,9_route_trunks.odb,9_route_eco.odb,route_trunks,scripts/check_clock_trunks.py scripts/check_routed.py))
$(eval $(call layout_stage,9_fill.odb,9_route_trunks.odb,fill,flow/fill_common.tcl $(FILL_RULES)))
$(eval $(call layout_stage,final.def,9_fill.odb,finish))

# GDS of the routed design, with the kit's cell and SRAM layouts, and the Activ and GatPoly fill of the kit's
# own filler
$(DESIGN_BUILD)/final.gds: $(DESIGN_BUILD)/final.def FORCE
	$(call when_changed,$@,$(DESIGN_BUILD)/final.def flow/merge_gds.py flow/fill_front.py,PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME),\
	  { $(PYTHON_EXE) flow/merge_gds.py $(DESIGN_BUILD)/final.def $(DESIGN_BUILD)/final_metal.gds && \
	  $(PYTHON_EXE) flow/fill_front.py $(DESIGN_BUILD)/final_metal.gds $@ --work $(DESIGN_BUILD)/fill_front; })

# The kit's density rules on the delivered GDS, by the sign-off's DRC with its density deck. TopMetal2 is
# the chip's, so its minimum density (TM2.c) stands here.
.PHONY: density
density: $(DESIGN_BUILD)/final.gds
	signoff run $(basename $(SIGNOFF_CONFIG)).density.toml --only drc --out build/signoff/$(SIGNOFF_NAME).density

# The kit's extra DRC rules on the GDS as built, which a release of this size leaves out. The sign-off's
# configuration with them on is written beside the build, since an included file cannot turn them on.
EXTRA_CONFIG := build/signoff/$(SIGNOFF_NAME).extra.toml
.PHONY: extra-drc
extra-drc:
	@test -e $(DESIGN_BUILD)/final.gds || { echo "FAIL $(DESIGN_BUILD)/final.gds is missing: make gds first"; exit 1; }
	@mkdir -p $(dir $(EXTRA_CONFIG))
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(EXTRA_CONFIG) || { echo "FAIL no extra_rules setting in $(SIGNOFF_CONFIG)"; exit 1; }
	signoff run $(EXTRA_CONFIG) --only drc --out build/signoff/$(SIGNOFF_NAME).extra

# Parasitics of the routed design, one SPEF a corner from one extraction
$(DESIGN_BUILD)/final.odb $(DESIGN_BUILD)/final.v: $(DESIGN_BUILD)/final.def ;
$(eval $(call layout_stage,spef/final_slow.spef,final.odb,extract,flow/fill_common.tcl))
$(DESIGN_BUILD)/spef/final_fast.spef $(DESIGN_BUILD)/spef/final_fill_slow.spef $(DESIGN_BUILD)/spef/final_fill_fast.spef: \
  $(DESIGN_BUILD)/spef/final_slow.spef ;

# Clock arrival at every sink of the routed design, one corner a session. Arguments: corner.
define clock_report
$(DESIGN_BUILD)/clock/routed_$(1).rpt: $(DESIGN_BUILD)/final.odb $(DESIGN_BUILD)/spef/final_$(1).spef FORCE
	$$(call when_changed,$$@,$(DESIGN_BUILD)/final.odb $(DESIGN_BUILD)/spef/final_$(1).spef flow/clock_report.tcl \
	  $$(FLOW_COMMON) tools/tools.mk $$(CONSTRAINTS),THREADS=$$(THREADS) PDK_ROOT=$$(PDK_ROOT) FLOW_HOME=$$(FLOW_HOME),\
	  CORNER=$(1) SPEF=$(DESIGN_BUILD)/spef/final_$(1).spef STAGE_INPUT=$(DESIGN_BUILD)/final.odb STAGE_OUTPUT=$$@ \
	  $$(LAYOUT) flow/clock_report.tcl)
endef
$(eval $(call clock_report,slow))
$(eval $(call clock_report,fast))
CLOCK_REPORTS := $(DESIGN_BUILD)/clock/routed_slow.rpt $(DESIGN_BUILD)/clock/routed_fast.rpt

floorplan: $(DESIGN_BUILD)/2_power_grid.odb

place: $(DESIGN_BUILD)/6_detail_place.def

cts: $(DESIGN_BUILD)/7_clock_tree.odb

route: $(DESIGN_BUILD)/9_route_trunks.odb

gds: $(DESIGN_BUILD)/final.gds

spef: $(DESIGN_BUILD)/spef/final_slow.spef

# Equivalence of the routed netlist with the RTL
equivalence: $(DESIGN_BUILD)/final.def
	$(EQUIVALENCE) $(LAST_NETLIST) $(DESIGN_BUILD)/equivalence $(DESIGN_BUILD)/synth_stages $(RTL_FILES)

# Scan shift through every chain of the last netlist, whose chain lengths are traced first
SCAN_SIM := $(DESIGN_BUILD)/scan_sim

scan-sim:
	@test -e $(LAST_NETLIST) || { echo "$(LAST_NETLIST) is missing: run make gds first"; exit 1; }
	@mkdir -p $(SCAN_SIM)
	python3 tests/scan/trace_chains.py $(LAST_NETLIST) --plusargs $(SCAN_SIM)/lengths.f
	$(SIMULATION) scan_shift_tb $(SCAN_SIM)/simulation.log $(LAST_NETLIST) tests/scan/scan_shift_tb.sv \
	  $(SCAN_SIM)/lengths.f
	@grep -q '^PASS' $(SCAN_SIM)/simulation.log

# Four-state reset from an unknown state, on the RTL and on the last netlist where there is one
RESET_SIM := $(DESIGN_BUILD)/reset_sim

reset-sim:
	$(SIMULATION) reset_sim_tb $(RESET_SIM)/rtl.log $(RTL_FILES) tests/reset/reset_sim_tb.sv
	@grep -q '^PASS' $(RESET_SIM)/rtl.log
	@if [ -e $(LAST_NETLIST) ]; then \
	  echo "$(SIMULATION) reset_sim_tb $(RESET_SIM)/netlist.log $(LAST_NETLIST) tests/reset/reset_sim_tb.sv"; \
	  $(SIMULATION) reset_sim_tb $(RESET_SIM)/netlist.log $(LAST_NETLIST) tests/reset/reset_sim_tb.sv && \
	  grep -q '^PASS' $(RESET_SIM)/netlist.log; \
	else \
	  echo "$(LAST_NETLIST) is missing: RTL only"; \
	fi

# Bench cases from the reference model
cases:
	python3 model/make_cases.py --clusters $(CLUSTERS) --out tests/cases

check-cases:
	rm -rf build/cases
	mkdir -p build
	python3 model/check_model.py
	python3 model/make_cases.py --clusters $(CLUSTERS) --out build/cases > build/cases.log
	for case in $$(ls tests/cases | grep -v README); do \
	  cmp build/cases/$$case/timeline.hex tests/cases/$$case/timeline.hex && \
	  cmp build/cases/$$case/expected.hex tests/cases/$$case/expected.hex && \
	  cmp build/cases/$$case/count.hex tests/cases/$$case/count.hex && \
	  { [ ! -e tests/cases/$$case/truth.hex ] || cmp build/cases/$$case/truth.hex tests/cases/$$case/truth.hex; } || exit 1; \
	done

# Bench runs in the simulator beside the sign-off's. The bench's files are those of design.json.
BENCH_FILES := tb/dfe_tb_axi_master.sv tb/dfe_tb_symbol_monitor.sv tb/dfe_tb_mbist_monitor.sv tb/dfe_tb.sv

# The convergence case at the smallest, the plan and the largest size, its decisions counted against the symbols
# sent. Every size must pass.
SIZES ?= 3 8 10
SIZES_SIM ?= $(DESIGN_BUILD)/sizes

.PHONY: sizes
sizes:
	@status=0; for clusters in $(SIZES); do \
	  log=$(SIZES_SIM)/clusters_$$clusters.log; \
	  echo "$(SIMULATION) dfe_tb $$log ... +define+DFE_CLUSTERS=$$clusters +case=convergence"; \
	  $(SIMULATION) dfe_tb $$log $(RTL_FILES) $(BENCH_FILES) +define+DFE_CLUSTERS=$$clusters +case=convergence \
	    +period_ns=8.0 > /dev/null; \
	  grep -h 'differ from the symbols sent' $$log; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "PASS $$clusters clusters"; \
	  else grep -h 'BENCH FAIL' $$log; echo "FAIL $$clusters clusters"; status=1; fi; \
	done; exit $$status

# The reset sweep with the flops of the AXI handshake that the other clock's domain reads compared between resets
# that fall just before and just after an edge. The comparison looks inside the design, so it stays out of the
# sign-off's bench.
CROSSING_SIM ?= $(DESIGN_BUILD)/crossing

.PHONY: crossing
crossing:
	$(SIMULATION) dfe_tb $(CROSSING_SIM)/reset_sweep.log $(RTL_FILES) $(BENCH_FILES) tb/dfe_tb_crossing.sv \
	  +test=reset_sweep +period_ns=8.0 > /dev/null || true
	@grep -h 'edges load\|unchecked\|^BENCH' $(CROSSING_SIM)/reset_sweep.log
	@grep -q '^BENCH PASS' $(CROSSING_SIM)/reset_sweep.log && ! grep -q 'BENCH FAIL\|unchecked' $(CROSSING_SIM)/reset_sweep.log

# Placed design against the floorplan, scan and timing targets
check-floorplan: place
	python3 scripts/check_floorplan.py $(DESIGN_BUILD)/6_detail_place.def

check-place: check-floorplan
	python3 scripts/check_flow_slack.py $(DESIGN_BUILD)/6_detail_place.odb.log signoff/pending
	signoff run signoff/dfe.toml --early $(DESIGN_BUILD)/6_detail_place.def

# Hand-off views from the routed database, and their read-back in the router and the timer
HANDOFF := $(DESIGN_BUILD)/handoff
HANDOFF_WORK := $(DESIGN_BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_ROUTED := $(DESIGN_BUILD)/final.odb
HANDOFF_SPEF = $(DESIGN_BUILD)/spef/final_$(1).spef
HANDOFF_VIEWS := $(HANDOFF)/dfe.gds $(HANDOFF)/dfe.lef $(HANDOFF)/grade.tcl \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/dfe_%.spef) $(HANDOFF_MODES:%=$(HANDOFF)/dfe_%.sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/dfe_$(mode)_%.lib))

.PHONY: handoff check-handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/dfe.gds: $(DESIGN_BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/grade.tcl: flow/grade.tcl
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dfe_%.spef: $(DESIGN_BUILD)/spef/final_%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

# Abstract, and the netlists with and without physical-only cells beside it
$(HANDOFF)/dfe.lef: $(HANDOFF_ROUTED) FORCE
	$(call when_changed,$@,$(HANDOFF_ROUTED) flow/handoff.tcl $(FLOW_COMMON) tools/tools.mk,THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME),\
	  STAGE_INPUT=$(HANDOFF_ROUTED) STAGE_OUTPUT=$@ $(LAYOUT) flow/handoff.tcl)

# Constraints of each mode as the chip takes them. Arguments: mode.
define handoff_sdc
$(HANDOFF)/dfe_$(1).sdc: $(HANDOFF_ROUTED) $(call HANDOFF_SPEF,slow) $(call HANDOFF_SPEF,fast) FORCE
	$$(call when_changed,$$@,$(HANDOFF_ROUTED) $(call HANDOFF_SPEF,slow) $(call HANDOFF_SPEF,fast) flow/handoff_sdc.tcl $$(FLOW_COMMON) $$(CONSTRAINTS) tools/tools.mk,THREADS=$$(THREADS) PDK_ROOT=$$(PDK_ROOT) FLOW_HOME=$$(FLOW_HOME),\
	  STAGE_INPUT=$(HANDOFF_ROUTED) SPEF_SLOW=$(call HANDOFF_SPEF,slow) SPEF_FAST=$(call HANDOFF_SPEF,fast) SDC_FILE=constraints/$(1).sdc STAGE_OUTPUT=$$@ $$(LAYOUT) flow/handoff_sdc.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# Timing model of each mode at each corner, one corner a session. The model as written is then raised or lowered
# arc by arc to bound the delivered netlist's own figures under the delivered constraints. Arguments: mode, corner.
HANDOFF_WRITTEN = $(HANDOFF_WORK)/written/dfe_$(1)_$(2).lib
HANDOFF_BOUNDS = $(HANDOFF_WORK)/bounds/$(1)_$(2).txt
define handoff_model
$(HANDOFF)/dfe_$(1)_$(2).lib: $(HANDOFF_ROUTED) $(call HANDOFF_SPEF,$(2)) $(HANDOFF)/dfe.lef $(HANDOFF)/dfe_$(2).spef \
  $(HANDOFF)/dfe_$(1).sdc $(HANDOFF)/grade.tcl FORCE
	$$(call when_changed,$$@,$(HANDOFF_ROUTED) $(call HANDOFF_SPEF,$(2)) $(HANDOFF)/dfe.v $(HANDOFF)/dfe_$(2).spef \
	  $(HANDOFF)/dfe_$(1).sdc $(HANDOFF)/grade.tcl flow/handoff_timing.tcl \
	  flow/handoff_bounds.tcl flow/handoff_probe.tcl scripts/handoff_bounds.py flow/grade.tcl $$(CONSTRAINTS) tools/tools.mk,\
	  THREADS=$$(THREADS) PDK_ROOT=$$(PDK_ROOT) FLOW_HOME=$$(FLOW_HOME),\
	  { mkdir -p $(HANDOFF_WORK)/written $(HANDOFF_WORK)/bounds && \
	  STAGE_INPUT=$(HANDOFF_ROUTED) SPEF_FILE=$(call HANDOFF_SPEF,$(2)) SDC_FILE=constraints/$(1).sdc MODE=$(1) CORNER=$(2) \
	    VIEWS_SDC=$(HANDOFF_WORK)/views_$(1)_$(2).sdc STAGE_OUTPUT=$(call HANDOFF_WRITTEN,$(1),$(2)) \
	    $$(LAYOUT) flow/handoff_timing.tcl && \
	  HANDOFF_DIR=$(HANDOFF) MODE=$(1) CORNER=$(2) \
	    MODEL=$(call HANDOFF_WRITTEN,$(1),$(2)) STAGE_OUTPUT=$(call HANDOFF_BOUNDS,$(1),$(2)) \
	    $$(LAYOUT) flow/handoff_bounds.tcl && \
	  python3 scripts/handoff_bounds.py apply $(call HANDOFF_WRITTEN,$(1),$(2)) $(call HANDOFF_BOUNDS,$(1),$(2)) $$@; })
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Read-back: the abstract and each model in a small top, routed once, and the netlist and SPEF under the delivered
# constraints, under the models' own and under zero port budgets
HANDOFF_READBACK := $(HANDOFF_WORK)/readback

check-handoff: handoff
	rm -rf $(HANDOFF_READBACK)
	mkdir -p $(HANDOFF_READBACK)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  route=$$([ $$mode-$$corner = func-slow ] && echo 1 || echo 0); \
	  echo "read-back of the $$mode model at $$corner"; \
	  HANDOFF_DIR=$(HANDOFF) MODE=$$mode CORNER=$$corner ROUTE=$$route REPORT=$(HANDOFF_READBACK)/top_$${mode}_$$corner.txt \
	    $(LAYOUT) flow/handoff_check_top.tcl > $(HANDOFF_READBACK)/top_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_READBACK)/top_$${mode}_$$corner.log; exit 1; }; \
	  HANDOFF_DIR=$(HANDOFF) CORNER=$$corner SDC_FILE=$(HANDOFF)/dfe_$$mode.sdc PROBE=1 \
	    REPORT=$(HANDOFF_READBACK)/probe_flat_$${mode}_$$corner.txt \
	    $(LAYOUT) flow/handoff_check_flat.tcl > $(HANDOFF_READBACK)/probe_flat_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_READBACK)/probe_flat_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "read-back of the netlist and SPEF at $$corner"; \
	  HANDOFF_DIR=$(HANDOFF) CORNER=$$corner SDC_FILE=$(HANDOFF)/dfe_func.sdc PROBE=0 \
	    REPORT=$(HANDOFF_READBACK)/flat_func_$$corner.txt \
	    $(LAYOUT) flow/handoff_check_flat.tcl > $(HANDOFF_READBACK)/flat_func_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_READBACK)/flat_func_$$corner.log; exit 1; }; \
	  HANDOFF_DIR=$(HANDOFF) CORNER=$$corner SDC_FILE=$(HANDOFF_WORK)/views_func_$$corner.sdc PROBE=0 \
	    REPORT=$(HANDOFF_READBACK)/flat_views_func_$$corner.txt \
	    $(LAYOUT) flow/handoff_check_flat.tcl > $(HANDOFF_READBACK)/flat_views_func_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_READBACK)/flat_views_func_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_handoff.py $(HANDOFF) --design-build $(DESIGN_BUILD) --readback $(HANDOFF_READBACK)

# Routed design: no router violation, clock trees within their limits, no unlisted negative setup slack,
# every net routed and joined, supply pins on their grid, clock trunks on their rule
check-route: route $(DESIGN_BUILD)/final.def
	grep -q '^router violations: 0$$' $(DESIGN_BUILD)/9_detail_route.odb.log
	grep -q '^router violations: 0$$' $(DESIGN_BUILD)/9_route_repair.odb.log
	grep -q '^router violations: 0$$' $(DESIGN_BUILD)/9_route_eco.odb.log
	grep -q '^router violations: 0$$' $(DESIGN_BUILD)/9_route_trunks.odb.log
	python3 scripts/check_clock_tree.py $(DESIGN_BUILD)/7_clock_tree.odb.log
	python3 scripts/check_flow_slack.py $(DESIGN_BUILD)/9_route_repair.odb.log signoff/pending
	python3 scripts/check_routed.py $(DESIGN_BUILD)/final.def
	python3 scripts/check_clock_trunks.py $(DESIGN_BUILD)/final.def signoff/pending

# Bench cases on the routed netlist with back-annotated delays, at the slow corner unless a case is named
# CASE:fast. The SDF does not depend on the layout targets, as scan-sim does not, so that a damaged copy of the
# netlist is simulated as it is.
NETLIST_CASES ?= move move_reset placement workload move:fast mbist mbist:fast mbist_abort echo echo:fast
NETLIST_SIM := $(DESIGN_BUILD)/netlist_sim
NETLIST_JOBS ?= 6
NETLIST_CORNERS = $(sort $(foreach case,$(NETLIST_CASES),$(or $(word 2,$(subst :, ,$(case))),slow)))

# Delays at one corner, one corner a session. Arguments: corner.
define timed_sdf
$(DESIGN_BUILD)/final_$(1).sdf: FORCE
	@test -e $(DESIGN_BUILD)/spef/final_$(1).spef || { echo "$(DESIGN_BUILD)/spef/final_$(1).spef is missing: run make spef first"; exit 1; }
	$$(call when_changed,$$@,$(DESIGN_BUILD)/final.odb $(DESIGN_BUILD)/spef/final_$(1).spef flow/write_sdf.tcl flow/grade.tcl \
	  tools/tools.mk $$(CONSTRAINTS),THREADS=$$(THREADS) PDK_ROOT=$$(PDK_ROOT) FLOW_HOME=$$(FLOW_HOME),\
	  CORNER=$(1) SPEF=$(DESIGN_BUILD)/spef/final_$(1).spef STAGE_INPUT=$(DESIGN_BUILD)/final.odb STAGE_OUTPUT=$$@ \
	  $$(LAYOUT) flow/write_sdf.tcl)
endef
$(eval $(call timed_sdf,slow))
$(eval $(call timed_sdf,fast))

netlist-sim: $(NETLIST_CORNERS:%=$(DESIGN_BUILD)/final_%.sdf)
	@test -e $(DESIGN_BUILD)/final.v || { echo "$(DESIGN_BUILD)/final.v is missing: run make gds first"; exit 1; }
	TIMED_SIMULATION=$(TIMED_SIMULATION) NETLIST_JOBS=$(NETLIST_JOBS) \
	  tests/netlist/run.sh $(DESIGN_BUILD)/final.v $(DESIGN_BUILD)/final_ \
	  $(NETLIST_SIM) $(NETLIST_CASES)

# IR feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps. sources
# writes the committed file; check-sources fails when the routed design no longer gives it.
sources: $(DESIGN_BUILD)/final.def
	python3 scripts/power_sources.py $(DESIGN_BUILD)/final.def -o signoff/dfe.sources.toml

check-sources: $(DESIGN_BUILD)/final.def
	python3 scripts/power_sources.py $(DESIGN_BUILD)/final.def -o $(DESIGN_BUILD)/power_sources.toml
	tail -n +2 $(DESIGN_BUILD)/power_sources.toml > $(DESIGN_BUILD)/power_sources.body
	tail -n +2 signoff/dfe.sources.toml > $(DESIGN_BUILD)/power_sources.committed
	cmp $(DESIGN_BUILD)/power_sources.body $(DESIGN_BUILD)/power_sources.committed || \
	  { echo "FAIL signoff/dfe.sources.toml differs from the routed design's feed points: run make sources"; exit 1; }

# Routed clock trees within their insertion and skew limits, on extracted wires at both corners
check-clock: $(CLOCK_REPORTS)
	python3 scripts/check_routed_clock.py $(CLOCK_REPORTS)

# Surviving mutants of run 6: proofs of mutants 92 and 95 and the readback bench of mutant 10, each with a
# planted claim that must fail
MUTANTS_BUILD := build/mutants

.PHONY: mutant-proofs
mutant-proofs:
	SIMULATION=$(SIMULATION) RTL_FILES="$(RTL_FILES)" tests/mutants/run.sh $(MUTANTS_BUILD)

# Reset proofs on the RTL, each with a planted claim that must fail
RESET_PROOFS := build/reset_proofs

.PHONY: reset-proofs
reset-proofs:
	tests/reset/run_proofs.sh $(RESET_PROOFS)

# Memory self-test on the RTL with one fault planted in a macro's model a run, and a run with a wrong
# expected report that must fail
MBIST_FAULTS ?= build/mbist_faults

.PHONY: mbist-faults
mbist-faults:
	SIMULATION=$(SIMULATION) RTL_FILES="$(RTL_FILES)" tests/mbist/run.sh $(MBIST_FAULTS)

# Electromigration of every signal and clock net of the routed design under the grade
check-em: $(DESIGN_BUILD)/spef/final_slow.spef
	python3 scripts/check_em.py $(DESIGN_BUILD)/final.def $(DESIGN_BUILD)/spef/final_slow.spef

# Crosstalk bound of the routed design, one mode and corner a session: early arrivals without the
# couplings and late ones with them twice, on the sign-off's parasitics and again on those with the fill
# grounded
CROSSTALK := $(DESIGN_BUILD)/crosstalk
CROSSTALK_MODES := func shift
CROSSTALK_SESSIONS := $(foreach mode,$(CROSSTALK_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))
CROSSTALK_REPORTS := $(CROSSTALK_SESSIONS:%=$(CROSSTALK)/%.rpt)
CROSSTALK_FILL_REPORTS := $(CROSSTALK_SESSIONS:%=$(CROSSTALK)/fill/%.rpt)
CROSSTALK_MIXED_REPORTS := $(CROSSTALK_SESSIONS:%=$(CROSSTALK)/mixed/%.rpt)

# Arguments: mode, corner, report folder, SPEF stem, and the late side's SPEF stem where it differs.
define crosstalk_report
$(3)/$(1)_$(2).rpt: $(DESIGN_BUILD)/spef/final_slow.spef FORCE
	$$(call when_changed,$$@,$(DESIGN_BUILD)/final.odb $(DESIGN_BUILD)/spef/$(4)_$(2).spef \
	  $(if $(5),$(DESIGN_BUILD)/spef/$(5)_$(2).spef) flow/crosstalk.tcl \
	  flow/grade.tcl tools/tools.mk $$(CONSTRAINTS),THREADS=$$(THREADS) PDK_ROOT=$$(PDK_ROOT) FLOW_HOME=$$(FLOW_HOME),\
	  CORNER=$(2) SPEF=$(DESIGN_BUILD)/spef/$(4)_$(2).spef $(if $(5),SPEF_LATE=$(DESIGN_BUILD)/spef/$(5)_$(2).spef) \
	  SDC_FILE=constraints/$(1).sdc STAGE_INPUT=$(DESIGN_BUILD)/final.odb STAGE_OUTPUT=$$@ $$(LAYOUT) flow/crosstalk.tcl)
endef
$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,slow fast,\
  $(eval $(call crosstalk_report,$(mode),$(corner),$(CROSSTALK),final))\
  $(eval $(call crosstalk_report,$(mode),$(corner),$(CROSSTALK)/fill,final_fill))\
  $(eval $(call crosstalk_report,$(mode),$(corner),$(CROSSTALK)/mixed,final,final_fill))))

# The grounded fill bounds the floating fill's capacitance from above and no fill from below, so the
# mixed reports, late arrivals on the first and early ones on the second, are the bound of the
# delivered layout.
.PHONY: crosstalk check-crosstalk
crosstalk: $(CROSSTALK_REPORTS) $(CROSSTALK_FILL_REPORTS) $(CROSSTALK_MIXED_REPORTS)

check-crosstalk: $(CROSSTALK_REPORTS) $(CROSSTALK_FILL_REPORTS) $(CROSSTALK_MIXED_REPORTS)
	python3 scripts/check_crosstalk.py $(CROSSTALK_REPORTS)
	python3 scripts/check_crosstalk.py $(CROSSTALK_FILL_REPORTS)
	python3 scripts/check_crosstalk.py $(CROSSTALK_MIXED_REPORTS)

# Static drop and electromigration of the supply grid at both corners, fed at the chip's crossings, with
# the activity of the sign-off's workload run, which must come first
POWER_EM := $(DESIGN_BUILD)/power_em
POWER_ACTIVITY := build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl

.PHONY: power-em
power-em: $(DESIGN_BUILD)/spef/final_slow.spef
	@test -e $(POWER_ACTIVITY) || { echo "FAIL $(POWER_ACTIVITY) is missing: run the sign-off first"; exit 1; }
	@mkdir -p $(POWER_EM)
	@for corner in slow fast; do \
	  echo "power grid at $$corner"; \
	  CORNER=$$corner SPEF=$(DESIGN_BUILD)/spef/final_$$corner.spef ACTIVITY=$(POWER_ACTIVITY) \
	    SOURCES=signoff/dfe.sources.toml SDC_FILE=constraints/func.sdc STAGE_INPUT=$(DESIGN_BUILD)/final.odb \
	    STAGE_OUTPUT=$(POWER_EM)/$$corner.rpt $(LAYOUT) flow/power_em.tcl > $(POWER_EM)/$$corner.log 2>&1 \
	    || { tail -n 20 $(POWER_EM)/$$corner.log; exit 1; }; \
	  grep -v '^VDD [MTV]\|^VSS [MTV]' $(POWER_EM)/$$corner.rpt; \
	done

# Power, static drop and grid electromigration with all ten macros active in the memory self-test. The
# sign-off's configuration is copied beside the build with the self-test's bench run and window as its power
# workload; the grid check then runs on that activity.
MBIST_RUN := case=mbist
MBIST_CONFIG := build/signoff/$(SIGNOFF_NAME).mbist.toml
MBIST_POWER := build/signoff/$(SIGNOFF_NAME).mbist

.PHONY: power-mbist
power-mbist: $(DESIGN_BUILD)/spef/final_slow.spef
	@mkdir -p $(dir $(MBIST_CONFIG))
	{ cat $(SIGNOFF_CONFIG); printf '\n[power]\nworkload = "%s"\nfrom_ns = "mbist_begin_ns"\nto_ns = "mbist_end_ns"\n' \
	  '$(MBIST_RUN)'; } > $(MBIST_CONFIG)
	signoff run $(MBIST_CONFIG) --only power,ir --out $(MBIST_POWER)
	$(MAKE) power-em POWER_ACTIVITY=$(MBIST_POWER)/activity/activity.tcl POWER_EM=$(DESIGN_BUILD)/power_em_mbist

# Planted bad input for power-em: the chip feeds each net at one crossing only, so the whole current of the
# slow corner passes one source, and the grid check must fail on it
.PHONY: power-em-fault
power-em-fault: $(DESIGN_BUILD)/spef/final_slow.spef
	@test -e $(POWER_ACTIVITY) || { echo "FAIL $(POWER_ACTIVITY) is missing: run the sign-off first"; exit 1; }
	@mkdir -p $(POWER_EM)/fault
	@awk '/^sources\./ {print; keep = 1; next} /^\]/ {print; next} keep && /TopMetal1/ {print; keep = 0; next} !/TopMetal1/ {print}' \
	  signoff/dfe.sources.toml > $(POWER_EM)/fault/one_crossing.toml
	@test "$$(grep -c TopMetal1 $(POWER_EM)/fault/one_crossing.toml)" = 2 || { echo "FAIL the planted sources file is not one crossing a net"; exit 1; }
	@CORNER=slow SPEF=$(DESIGN_BUILD)/spef/final_slow.spef ACTIVITY=$(POWER_ACTIVITY) \
	  SOURCES=$(POWER_EM)/fault/one_crossing.toml SDC_FILE=constraints/func.sdc STAGE_INPUT=$(DESIGN_BUILD)/final.odb \
	  STAGE_OUTPUT=$(POWER_EM)/fault/slow.rpt $(LAYOUT) flow/power_em.tcl > $(POWER_EM)/fault/slow.log 2>&1; \
	  status=$$?; grep '^FAIL' $(POWER_EM)/fault/slow.rpt | head -n 4; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL .* ratio' $(POWER_EM)/fault/slow.rpt; then \
	    echo "PASS power-em fails on one crossing a net"; \
	  else echo "FAIL power-em passed one crossing a net (exit $$status)"; exit 1; fi

# Own checks of the fill stages on planted bad inputs, the layout stages among them on a small routed block
FILL_GUARDS ?= build/fill_guards

.PHONY: fill-guards
fill-guards:
	LAYOUT="$(LAYOUT)" $(PYTHON_EXE) tests/fill/check_guards.py --work $(FILL_GUARDS)

# Continuous integration
ci: check-cases
	signoff run signoff/dfe.toml --only lock,design,bench,coverage,mutants
	$(MAKE) sizes
	$(MAKE) crossing
	$(MAKE) mutant-proofs
	$(MAKE) reset-proofs
	$(MAKE) mbist-faults
	$(MAKE) fill-guards
	$(MAKE) check-place
	$(MAKE) check-route
	signoff run signoff/dfe.toml --only bench,placement,goals --out build/signoff/dfe.goals
	$(MAKE) check-clock
	$(MAKE) check-em
	$(MAKE) check-crosstalk
	$(MAKE) check-handoff
	$(MAKE) check-sources
	signoff run signoff/dfe.toml --only faults --out build/signoff/dfe.faults
	$(MAKE) equivalence

# Sign-off: the layout built to GDS, every check of the sign-off command, then the project's own checks
# of what it does not measure. Every part runs; the target fails when any of them fails.
SIGNOFF_ARGS ?=
OWN_CHECKS := sizes crossing scan-sim reset-sim check-floorplan check-route check-clock check-sources check-em check-crosstalk \
  power-em power-em-fault power-mbist fill-guards equivalence

signoff: signoff-layout

# One layout's sign-off and own checks. The clock reports and the hand-off views come first, because the
# sign-off's faults damage copies of them. The timed netlist runs take over an hour on single threads, so
# they go beside the sign-off run.
.PHONY: signoff-layout
signoff-layout:
	$(MAKE) gds spef $(CLOCK_REPORTS) crosstalk check-handoff
	@status=0; \
	( $(MAKE) netlist-sim NETLIST_JOBS=$(NETLIST_JOBS) > $(DESIGN_BUILD)/netlist_sim.log 2>&1; \
	  echo $$? > $(DESIGN_BUILD)/netlist_sim.status ) & \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee $(DESIGN_BUILD)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(DESIGN_BUILD)/signoff.log || { echo "FAIL the sign-off verdict is not SIGNOFF PASS"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "FAIL make $$check"; status=1; }; \
	done; \
	wait; \
	tail -n 10 $(DESIGN_BUILD)/netlist_sim.log; \
	[ "$$(cat $(DESIGN_BUILD)/netlist_sim.status)" = 0 ] || { echo "FAIL make netlist-sim"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "make signoff-layout: $(SIGNOFF_NAME) sign-off and own checks pass"; \
	else echo "make signoff-layout: $(SIGNOFF_NAME) FAIL"; fi; \
	exit $$status

clean:
	rm -rf $(DESIGN_BUILD)

FORCE:
