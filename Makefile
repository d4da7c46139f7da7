# Crux-PMU physical flow: Yosys and OpenROAD, one script and one checkpoint per stage.
# A stage runs again when the content of its inputs changes: each checkpoint depends on a stamp that holds the
# hashes of its scripts, settings, constraints, previous checkpoint and tools, rewritten only when they differ.

REV ?= base
THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PARTITIONS := crux_sched crux_merge
LEVELS := $(PARTITIONS) crux_pmu
BUILD := build/$(REV)
STAGES := floorplan power_grid scan_swap place_global scan_stitch place_detail repair

floorplan.file := 2_floorplan.odb
power_grid.file := 3_power_grid.odb
scan_swap.file := 4_scan_swap.odb
place_global.file := 5_place_global.odb
scan_stitch.file := 6_scan_stitch.odb
place_detail.file := 7_place_detail.odb
repair.file := 8_repair.odb

# Sections of a level's settings that each stage reads
synth.sections := Synthesis
floorplan.sections := Synthesis,Floorplan
power_grid.sections := Synthesis,Floorplan,Power grid and routing
scan_swap.sections := Synthesis
place_global.sections := Synthesis,Power grid and routing,Placement
scan_stitch.sections := Synthesis,Scan
place_detail.sections := Synthesis
repair.sections := Synthesis,Repair
report.sections := Synthesis
views.sections := Synthesis

floorplan.input := 1_synth.v
power_grid.input := 2_floorplan.odb
scan_swap.input := 3_power_grid.odb
place_global.input := 4_scan_swap.odb
scan_stitch.input := 5_place_global.odb
place_detail.input := 6_scan_stitch.odb
repair.input := 7_place_detail.odb

# RTL of a level, from its design JSON, unless FILES is given
files = $(if $(FILES),$(FILES),$(shell $(PYTHON) flow/design_files.py designs/$(1).json $(REV)))

# Views of the partitions that the top reads
views = $(if $(filter crux_pmu,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)))
view_files = $(foreach view,$(call views,$(1)),$(view).lef $(view).lib)

# Tool identities count as inputs
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

FLOW_COMMON := flow/kit.tcl flow/open.tcl flow/stamp.py
FORCE:

.PHONY: place synth model ci clean-rev FORCE $(foreach level,$(LEVELS),synth-$(level) place-$(level) check-$(level) targets-$(level) ci-$(level)) \
	$(foreach stage,$(STAGES) report,$(foreach level,$(LEVELS),$(stage)-$(level))) $(foreach partition,$(PARTITIONS),views-$(partition))
.SECONDARY:
.DELETE_ON_ERROR:

place: $(foreach level,$(LEVELS),place-$(level))
ci: ci-crux_sched
synth: $(foreach level,$(LEVELS),synth-$(level))

model:
	$(MAKE) -C model

# Synthesis
$(BUILD)/%/1_synth.inputs: FORCE
	@$(if $(strip $(call files,$*)),,echo "no RTL files for $*"; exit 1;)
	@$(PYTHON) flow/stamp.py $@ flow/synth.tcl flow/abc.script flow/kit.tcl "flow/levels/$*.tcl#$(synth.sections)" $(call files,$*) \
		"=files $(call files,$*)" "=$(YOSYS_VERSION)"

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs
	@mkdir -p $(@D)/logs
	@echo "synth $* ($(REV))"
	@env FLOW_DIR=flow LEVEL=$* OUT=$(@D) FILES="$(call files,$*)" \
		yosys -c flow/synth.tcl -l $(@D)/logs/synth.log > /dev/null 2>&1 \
		|| { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E "^ +[0-9]+ +[0-9.E+-]+ +cells$$" $(@D)/synth_stat.txt | head -1

# OpenROAD stages
define openroad_stage
$(BUILD)/%/$($(1).file:.odb=.inputs): $(BUILD)/%/$($(1).input) $$$$(call view_files,$$$$*) FORCE
	@$(PYTHON) flow/stamp.py $$@ flow/$(1).tcl $(FLOW_COMMON) "flow/levels/$$*.tcl#$($(1).sections)" constraints/$$*.func.sdc \
		$$< $$(call view_files,$$*) "=$(OPENROAD_VERSION)"

$(BUILD)/%/$($(1).file): $(BUILD)/%/$($(1).file:.odb=.inputs)
	@mkdir -p $$(@D)/logs
	@echo "$(1) $$* ($(REV))"
	@env FLOW_DIR=flow LEVEL=$$* OUT=$$(@D) INPUT=$(BUILD)/$$*/$($(1).input) SDC=constraints/$$*.func.sdc \
		VIEWS="$$(call views,$$*)" THREADS=$(THREADS) \
		openroad -no_init -exit flow/$(1).tcl > $$(@D)/logs/$(1).log 2>&1 \
		|| { grep -v "ODB-0227\|ODB-0394" $$(@D)/logs/$(1).log | tail -20; exit 1; }
endef
.SECONDEXPANSION:
$(foreach stage,$(STAGES),$(eval $(call openroad_stage,$(stage))))

# Timing report at placement
$(BUILD)/%/reports/place.inputs: $(BUILD)/%/8_repair.odb $$(call view_files,$$*) FORCE
	@$(PYTHON) flow/stamp.py $@ flow/report.tcl $(FLOW_COMMON) "flow/levels/$*.tcl#$(report.sections)" constraints/$*.func.sdc \
		$< $(call view_files,$*) "=$(OPENROAD_VERSION)"

$(BUILD)/%/reports/place.rpt: $(BUILD)/%/reports/place.inputs
	@echo "report $* ($(REV))"
	@env FLOW_DIR=flow LEVEL=$* OUT=$(BUILD)/$* INPUT=$(BUILD)/$*/8_repair.odb SDC=constraints/$*.func.sdc \
		VIEWS="$(call views,$*)" THREADS=$(THREADS) \
		openroad -no_init -exit flow/report.tcl > $(BUILD)/$*/logs/report.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/logs/report.log; exit 1; }
	@grep -A14 "^Summary" $@

# Abstract and timing view of a partition, from its placed checkpoint
define partition_views
$(BUILD)/$(1)/views/view.inputs: $(BUILD)/$(1)/8_repair.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ flow/views.tcl $(FLOW_COMMON) "flow/levels/$(1).tcl#$(views.sections)" constraints/$(1).func.sdc \
		$$< "=$(OPENROAD_VERSION)"

$(BUILD)/$(1)/views/$(1).lib: $(BUILD)/$(1)/views/view.inputs
	@echo "views $(1) ($(REV))"
	@env FLOW_DIR=flow LEVEL=$(1) OUT=$(BUILD)/$(1) INPUT=$(BUILD)/$(1)/8_repair.odb SDC=constraints/$(1).func.sdc \
		VIEWS= THREADS=$(THREADS) \
		openroad -no_init -exit flow/views.tcl > $(BUILD)/$(1)/logs/views.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/views.log; exit 1; }

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1).lib ;

views-$(1): $(BUILD)/$(1)/views/$(1).lib
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

# Checks for continuous integration
# check-LEVEL holds the global placement to its constraints, macros and supplies; targets-LEVEL holds the placed
# design and the flow's settings to the floorplan and scan targets. ci runs both on the counter partition.
$(BUILD)/%/reports/check.log: $(BUILD)/%/5_place_global.odb flow/checks.tcl FORCE
	@mkdir -p $(@D)
	@echo "check $* ($(REV))"
	@env FLOW_DIR=flow LEVEL=$* OUT=$(BUILD)/$* INPUT=$< SDC=constraints/$*.func.sdc \
		VIEWS="$(call views,$*)" THREADS=$(THREADS) \
		openroad -no_init -exit flow/checks.tcl > $@ 2>&1 || { grep -v "ODB-0227\|ODB-0394" $@ | tail -20; exit 1; }
	@grep "^check" $@

$(BUILD)/%/reports/targets.log: $(BUILD)/%/8_repair.odb flow/targets.py FORCE
	@mkdir -p $(@D)
	@echo "targets $* ($(REV))"
	@env FLOW_DIR=flow LEVEL=$* REV=$(REV) OUT=$(BUILD)/$* INPUT=$< VIEWS="$(call views,$*)" \
		openroad -python -exit flow/targets.py > $@ 2>&1 || { grep -v "ODB-0227\|ODB-0394" $@ | tail -30; exit 1; }
	@grep "^target" $@

# Stage targets by level
define level_targets
synth-$(1): $(BUILD)/$(1)/1_synth.v
$(foreach stage,$(STAGES),$(stage)-$(1): $(BUILD)/$(1)/$($(stage).file)
)
report-$(1): $(BUILD)/$(1)/reports/place.rpt
place-$(1): report-$(1)
check-$(1): $(BUILD)/$(1)/reports/check.log
targets-$(1): $(BUILD)/$(1)/reports/targets.log
ci-$(1): check-$(1) targets-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

clean-rev:
	rm -rf $(BUILD)

# Continuous integration: the test command that the README gives
# The sign-off runs of the three levels and the flow of crux_sched go side by side, within 15 cores.
SIGNOFF_CORES ?= 3
CI_OUT := build/ci

ci:
	$(MAKE) -j 6 ci-lock $(foreach level,$(LEVELS),ci-function-$(level) ci-early-$(level)) ci-crux_sched

ci-lock:
	signoff lock

define ci_function
ci-function-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,mutants --out $(CI_OUT)/$(1) -j $(SIGNOFF_CORES)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_function,$(level))))

# The early check reads the placed counter partition, and the synthesized netlists of the levels that CI doesn't place.
ci-early-crux_sched: $(BUILD)/crux_sched/8_repair.odb
	signoff run signoff/crux_sched.toml --early $< --out $(CI_OUT)/crux_sched.early -j 1

ci-early-crux_merge: $(BUILD)/crux_merge/1_synth.v
	signoff run signoff/crux_merge.toml --early $< --out $(CI_OUT)/crux_merge.early -j 1

ci-early-crux_pmu: $(BUILD)/crux_pmu/1_synth.v
	signoff run signoff/crux_pmu.toml --early $< --out $(CI_OUT)/crux_pmu.early -j 1

.PHONY: ci ci-lock $(foreach level,$(LEVELS),ci-function-$(level) ci-early-$(level))

# Whole sign-off of every level on what the flow has built so far. Until the clock tree, routing and GDS stages
# exist, the layout checks fail on the placed databases, and those failures are the next work.
signoff: place
	status=0; $(foreach level,$(LEVELS),signoff run signoff/$(level).toml --out build/signoff/$(level) -j $(THREADS) || status=1;) exit $$status

.PHONY: signoff
