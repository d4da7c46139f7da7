# Crux-PMU physical flow: Yosys and OpenROAD, one script and one checkpoint per stage.
# A stage runs again when the content of its inputs changes: each checkpoint depends on a stamp that holds the
# hashes of its scripts, settings, constraints, previous checkpoint and tools, rewritten only when they differ.

REV ?= base
THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PARTITIONS := crux_sched crux_merge
CORNERS_ALL := SS TT FF
LEVELS := $(PARTITIONS) crux_pmu
BUILD := build/$(REV)
STAGES := floorplan power_grid scan_swap place_global scan_stitch place_detail repair cts hold route_global route_detail eco finish

floorplan.file := 2_floorplan.odb
power_grid.file := 3_power_grid.odb
scan_swap.file := 4_scan_swap.odb
place_global.file := 5_place_global.odb
scan_stitch.file := 6_scan_stitch.odb
place_detail.file := 7_place_detail.odb
repair.file := 8_repair.odb
cts.file := 9_cts.odb
hold.file := 10_hold.odb
route_global.file := 11_route_global.odb
route_detail.file := 12_route_detail.odb
eco.file := 13_eco.odb
finish.file := 14_final.odb

# Sections of a level's settings that each stage reads
synth.sections := Synthesis
floorplan.sections := Synthesis,Floorplan
power_grid.sections := Synthesis,Floorplan,Power grid and routing
scan_swap.sections := Synthesis
place_global.sections := Synthesis,Power grid and routing,Placement
scan_stitch.sections := Synthesis,Scan
place_detail.sections := Synthesis,Placement
repair.sections := Synthesis,Placement,Repair
cts.sections := Synthesis,Placement,Clock tree,Repair
hold.sections := Synthesis,Placement,Repair,Clock tree
route_global.sections := Synthesis,Power grid and routing,Placement,Repair,Clock tree,Routing
route_detail.sections := Synthesis,Power grid and routing
eco.sections := Synthesis,Power grid and routing,Placement,Repair,Clock tree
finish.sections := Synthesis
report.sections := Synthesis
views.sections := Synthesis

floorplan.input := 1_synth.v
power_grid.input := 2_floorplan.odb
scan_swap.input := 3_power_grid.odb
place_global.input := 4_scan_swap.odb
scan_stitch.input := 5_place_global.odb
place_detail.input := 6_scan_stitch.odb
repair.input := 7_place_detail.odb
cts.input := 8_repair.odb
hold.input := 9_cts.odb
route_global.input := 10_hold.odb
route_detail.input := 11_route_global.odb
eco.input := 12_route_detail.odb
finish.input := 13_eco.odb

# The final revision's floorplan is held to the base's pins, so it reads the base's floorplan database.
floorplan.base = $(if $(filter final,$(REV)),build/base/$$*/2_floorplan.odb)

# Corners loaded by a stage; the hold repair loads the fast one too
hold.corners := SS FF
eco.corners := SS FF

# Detailed routing is most of a level's run, so it takes more threads than the other stages.
route_detail.threads := 8
eco.threads := 8

# Scripts that a stage runs besides its own, for every level or for one
eco.scripts := flow/extract.tcl flow/route_check.tcl
route_detail.scripts := flow/route_check.tcl
crux_pmu.cts.scripts := flow/clock_trunk.tcl

# RTL of a level, from its design JSON, unless FILES is given
files = $(if $(FILES),$(FILES),$(shell $(PYTHON) flow/design_files.py designs/$(1).json $(REV)))

# Views of the partitions that the top reads
# A partition's views come from its final database unless PARTITION.views_from = route_global, which takes them
# from its global-route database with placement parasitics, so that the top can be laid out while the
# partition's detailed route runs. Its abstract is the same, and its clock insertion reads about 20 ps higher.
crux_sched.views_from ?= final
crux_merge.views_from ?= final
view_dir = $(BUILD)/$(1)/views$(if $(filter route_global,$($(1).views_from)),/route_global)
views = $(if $(filter crux_pmu,$(1)),$(foreach partition,$(PARTITIONS),$(call view_dir,$(partition))/$(partition)))
view_files = $(foreach view,$(call views,$(1)),$(view).lef $(view).SS.latency $(foreach corner,$(CORNERS_ALL),$(view).$(corner).lib))

# Tool identities count as inputs
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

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
# Each checkpoint is touched when its stage ends, since the ECO passes an untouched database on as a copy, which
# keeps the old date, and make would then run the ECO again.
define openroad_stage
$(BUILD)/%/$($(1).file:.odb=.inputs): $(BUILD)/%/$($(1).input) $$$$(call view_files,$$$$*) FORCE
	@$(PYTHON) flow/stamp.py $$@ flow/$(1).tcl $($(1).scripts) $$($$*.$(1).scripts) $(FLOW_COMMON) "flow/levels/$$*.tcl#$($(1).sections)" constraints/$$*.func.sdc \
		$$< $$(call view_files,$$*) $($(1).base) "=$(OPENROAD_VERSION)" $(if $($(1).corners),"=corners $($(1).corners)")

$(BUILD)/%/$($(1).file): $(BUILD)/%/$($(1).file:.odb=.inputs)
	@mkdir -p $$(@D)/logs
	@echo "$(1) $$* ($(REV))"
	@env FLOW_DIR=flow LEVEL=$$* OUT=$$(@D) INPUT=$(BUILD)/$$*/$($(1).input) SDC=constraints/$$*.func.sdc BASE_FLOORPLAN=$($(1).base) \
		VIEWS="$$(call views,$$*)" THREADS=$(if $($(1).threads),$($(1).threads),$(THREADS)) \
		CORNERS="$(if $($(1).corners),$($(1).corners),SS)" \
		openroad -no_init -exit flow/$(1).tcl > $$(@D)/logs/$(1).log 2>&1 \
		|| { grep -v "ODB-0227\|ODB-0394" $$(@D)/logs/$(1).log | tail -20; exit 1; }
	@touch $$@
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

# Abstract and timing views of a partition, one corner a session
# With several corners loaded, the fast view would take the slow corner's clock-to-output and hide hold misses at
# the top.
final.view_input = 14_final.odb
final.view_dir = views
route_global.view_input = 11_route_global.odb
route_global.view_dir = views/route_global

define partition_views
$(BUILD)/$(1)/$($(3).view_dir)/$(2).inputs: $(BUILD)/$(1)/$($(3).view_input) FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) flow/stamp.py $$@ flow/views.tcl $(FLOW_COMMON) "flow/levels/$(1).tcl#$(views.sections)" constraints/$(1).func.sdc \
		$$< $(if $(filter final,$(3)),$(BUILD)/$(1)/final/$(1).spef) "=$(OPENROAD_VERSION)"

$(BUILD)/$(1)/$($(3).view_dir)/$(1).$(2).lib: $(BUILD)/$(1)/$($(3).view_dir)/$(2).inputs
	@echo "views $(1) $(2) from $(3) ($(REV))"
	@env FLOW_DIR=flow LEVEL=$(1) OUT=$(BUILD)/$(1) INPUT=$(BUILD)/$(1)/$($(3).view_input) SDC=constraints/$(1).func.sdc \
		VIEW_DIR=$(BUILD)/$(1)/$($(3).view_dir) SPEF=$(if $(filter final,$(3)),$(BUILD)/$(1)/final/$(1).spef) \
		VIEWS= THREADS=$(THREADS) CORNERS=$(2) \
		openroad -no_init -exit flow/views.tcl > $(BUILD)/$(1)/logs/views_$(3)_$(2).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/views_$(3)_$(2).log; exit 1; }

endef
$(foreach partition,$(PARTITIONS),$(foreach corner,$(CORNERS_ALL),$(foreach source,final route_global,\
	$(eval $(call partition_views,$(partition),$(corner),$(source))))))

define partition_abstract
$(foreach source,final route_global,$(BUILD)/$(1)/$($(source).view_dir)/$(1).lef $(BUILD)/$(1)/$($(source).view_dir)/$(1).SS.latency: $(BUILD)/$(1)/$($(source).view_dir)/$(1).SS.lib ;
)
views-$(1): $(foreach corner,$(CORNERS_ALL),$(BUILD)/$(1)/views/$(1).$(corner).lib)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_abstract,$(partition))))

# GDS, with the partitions' own streams merged in at the top
GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT := $(FLOW_HOME)/platforms/asap7
view_lefs = $(foreach view,$(call views,$(1)),$(view).lef)
gds_partitions = $(if $(filter crux_pmu,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final/$(partition).gds))

define level_gds
$(BUILD)/$(1)/final/gds.inputs: $(BUILD)/$(1)/14_final.odb $(call gds_partitions,$(1)) FORCE
	@$(PYTHON) flow/stamp.py $$@ flow/gds.py $(BUILD)/$(1)/final/$(1).def $(call gds_partitions,$(1)) $(call view_lefs,$(1)) "=$(KLAYOUT_VERSION)"

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/gds.inputs
	@echo "gds $(1) ($(REV))"
	@klayout -zz -r flow/gds.py -rd flow_home=$(FLOW_HOME) -rd def_file=$(BUILD)/$(1)/final/$(1).def -rd out=$$@ -rd top=$(1) \
		-rd lefs="$(GDS_LEFS) $(call view_lefs,$(1))" -rd gds_files="$(GDS_CELLS) $(call gds_partitions,$(1))" \
		> $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call level_gds,$(level))))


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
gds-$(1): $(BUILD)/$(1)/final/$(1).gds
route-$(1): gds-$(1)
measure-$(1): $(BUILD)/$(1)/reports/measure.log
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
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$(1) -j $(SIGNOFF_CORES)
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

# Own measures on the routed database: utilization, channels, SLVT share and clock-path slew
$(BUILD)/%/reports/measure.log: $(BUILD)/%/14_final.odb \
		$$(if $$(filter crux_pmu,$$*),$$(foreach partition,$$(PARTITIONS),$$(BUILD)/$$(partition)/14_final.odb)) \
		$$(wildcard constraints/$$*.*.sdc) flow/measure.py FORCE
	@mkdir -p $(@D)
	@echo "measure $* ($(REV))"
	@env FLOW_DIR=flow LEVEL=$* REV=$(REV) INPUT=$< PARTITION_DBS="$(filter-out $<,$(filter %.odb,$^))" \
		openroad -no_init -threads 1 -python -exit flow/measure.py > $@ 2>&1 || { grep "^measure\|^note\|^error\|^result" $@; exit 1; }
	@grep "^measure\|^note\|^result" $@

# Scan shift through every chain of the final netlists, and the four-state reset simulation
scan-shift: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).gds)
	$(PYTHON) tests/scan_shift/scan_shift.py --rev $(REV)

reset-x: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
	$(PYTHON) tests/reset_x/reset_x.py --rev $(REV)

.PHONY: scan-shift reset-x

# LOST saturation of a register window, about 2^32 losses, which the top-level bench cannot reach in its time
lost-saturation:
	@mkdir -p $(BUILD)/lost_saturation
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O3 --Mdir $(BUILD)/lost_saturation \
		--top-module crux_lost_tb -o bench -j 2 rtl/crux_pkg.sv rtl/crux_clock_gate.sv sim/icgx1_asap7.sv \
		rtl/crux_register_window.sv tb/crux_lost_tb.sv \
		> $(BUILD)/lost_saturation/build.log 2>&1 || { tail -20 $(BUILD)/lost_saturation/build.log; exit 1; }
	$(BUILD)/lost_saturation/bench > $(BUILD)/lost_saturation/bench.log 2>&1; \
		grep "BENCH" $(BUILD)/lost_saturation/bench.log; \
		grep -q "^BENCH PASS" $(BUILD)/lost_saturation/bench.log && ! grep -q "BENCH FAIL" $(BUILD)/lost_saturation/bench.log

.PHONY: lost-saturation

# Flat timing across the levels, every copy of each partition linked in, with clock skew and insertion delay
flat: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).gds) flow/flat_timing.py flow/flat_timing.tcl
	$(PYTHON) flow/flat_timing.py --build $(BUILD) --out $(BUILD)/flat --jobs 2

.PHONY: flat

# Idle power against full load: the bench's idle_power run on each level's final netlist, power at TT
power: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).gds) $(foreach partition,$(PARTITIONS),views-$(partition))
	$(PYTHON) tests/power/idle_power.py --rev $(REV) --jobs 2

.PHONY: power

# Idle and full-load power by instance group and cell class, written to a committed table
power-breakdown: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).gds) $(foreach partition,$(PARTITIONS),views-$(partition))
	$(PYTHON) tests/power/breakdown.py --rev $(REV) --table tests/power/breakdown.rst --jobs 2

.PHONY: power-breakdown

# Clock arrival of every register of a routed level, at SS on its extracted wires
$(BUILD)/%/reports/clock_spread.log: $(BUILD)/%/14_final.odb flow/clock_spread.tcl \
		$$(call view_files,$$*) FORCE
	@mkdir -p $(@D)
	@env FLOW_DIR=flow LEVEL=$* OUT=$(BUILD)/$* INPUT=$< SDC=constraints/$*.func.sdc VIEWS="$(call views,$*)" \
		THREADS=$(THREADS) CORNERS=SS SPEF=$(BUILD)/$*/final/$*.spef \
		openroad -no_init -exit flow/clock_spread.tcl > $@ 2>&1 || { grep -v "ODB-0227\|ODB-0394" $@ | tail -20; exit 1; }
	@grep "^spread\|^bin" $@

$(foreach level,$(LEVELS),$(eval clock-spread-$(level): $(BUILD)/$(level)/reports/clock_spread.log))
.PHONY: $(foreach level,$(LEVELS),clock-spread-$(level))

# Placed cells of a routed level by class
cells-%: $(BUILD)/%/14_final.odb
	@mkdir -p $(BUILD)/$*/reports
	@env INPUT=$< openroad -no_init -threads 1 -python -exit flow/cell_classes.py > $(BUILD)/$*/reports/cells.log 2>&1 \
		|| { grep "^error" $(BUILD)/$*/reports/cells.log; exit 1; }
	@grep "^cells" $(BUILD)/$*/reports/cells.log

# The project's own checks on the routed design
own-checks:
	status=0; \
	$(foreach level,$(LEVELS),$(MAKE) measure-$(level) || status=1;) \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) lost-saturation || status=1; \
	$(MAKE) flat || status=1; \
	$(MAKE) power || status=1; \
	exit $$status

.PHONY: own-checks

# Whole sign-off
# make signoff builds both revisions from their sources and judges every level of each. A level's whole run starts
# as soon as its GDS is built, and the top's run waits for its partitions' runs, since its check of the levels
# reads them. Each run's verdict is kept in build/REV/verdicts, with its output beside it, so that one level's
# failure stops no other level's run; the own checks' result is kept there too and runs beside the top's sign-off.
# The comparison of the revisions and the hand-off views of both follow. Anything but SIGNOFF PASS (OPEN and
# PARTIAL exit 0 too) or a failed own check fails the target, after all have run. A standalone signoff-LEVEL run
# fails at once.
# Order: a final level is held to the base's pins and outline, so its floorplan reads the base's floorplan and its
# sign-off the base's routed database. The base's partitions are floorplanned first. Then the base's partitions are
# laid out and judged and its top floorplanned, while the final's partitions are laid out one after the other, the
# counter partition first. Then both revisions finish side by side: the final's partitions are judged, both tops
# are laid out and judged, and the own checks run. The final's top run waits for the base's top database
# (wait_for_base).
# Memory: by the router's own peaks a merge's detailed route takes about 16 GB (19.5 GB in its ECO) and a counter
# partition's about 11 GB. In run route-r9 the final's partitions were laid out side by side, and four routes would
# have run at once (54 GB on this 47 GB machine) had the final merge's not been held by hand. Laid out one after
# the other, at most three run at once: both counter partitions' and the base merge's (38 GB), then both merges'.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := build/signoff-logs
BASE_PID := $(SIGNOFF_LOGS)/base.pid

routed: $(foreach level,$(LEVELS),gds-$(level))

# After a change that moves the main figures, SIGNOFF_RECORD=--record writes them to runs/signoff.csv, which is
# committed with the run. signoff refuses --record together with --release (a release run compares its figures with
# the committed record, which a run of its own writes first): run route-r10, started with both, got SIGNOFF ERROR
# from every level's run. Release runs are made after the target, each with its own --out.
SIGNOFF_RECORD ?=

verdict = $(BUILD)/verdicts/$(1)
level_configs = signoff/$(1).toml signoff/$(1).$(REV).toml signoff/$(1).limits.toml

# A final level's run reads the base's routed database of the level ([frozen] in its configuration). While the
# base's make, whose process id make signoff keeps in BASE_PID, still runs, it waits for the base's GDS of the
# level, which is written after that database is whole. From a clean build that GDS is new; a GDS left from an
# earlier build ends the wait at once, even if the base's make then writes the database again.
frozen_start = $(if $(filter final,$(REV)),build/base/$(1)/final/$(1).gds)
wait_for_base = while [ ! -e $(1) ] && [ -s $(BASE_PID) ] && kill -0 $$$$(cat $(BASE_PID)) 2>/dev/null; do sleep 30; done; \
	test -e $(1) || { echo "no $(1) for the final revision's run"; exit 1; }

# Explicit rules, since make takes no pattern rule for a phony target
signoff_run = signoff run signoff/$(1).toml -D variant=$(REV) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

define level_signoff
signoff-$(1): gds-$(1)
	$(call signoff_run,$(1))

$(call verdict,$(1)): $(BUILD)/$(1)/final/$(1).gds $(call level_configs,$(1)) \
		$(if $(filter crux_pmu,$(1)),$(foreach partition,$(PARTITIONS),$(call verdict,$(partition))))
	@mkdir -p $$(@D)
	$(if $(call frozen_start,$(1)),@$(call wait_for_base,$(call frozen_start,$(1))))
	$(call signoff_run,$(1)) > $$@.log 2>&1; tail -1 $$@.log
	@sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' $$@.log | tail -1 > $$@
	@test -s $$@ || echo "no verdict" > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_signoff,$(level))))

# The own checks' result as a word, PASS or FAIL, with their output beside it. It hangs on the levels' GDS files,
# not on the phony routed, which in run route-r10 made make signoff's second phase run the own checks again.
$(BUILD)/verdicts/own-checks: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).gds)
	@mkdir -p $(@D)
	$(MAKE) own-checks > $@.log 2>&1 && echo PASS > $@ || echo FAIL > $@
	@echo "own checks ($(REV)): $$(cat $@)"

# One revision: every level's whole run, with the own checks beside the top's
signoff-rev: $(foreach level,$(LEVELS),$(call verdict,$(level))) $(BUILD)/verdicts/own-checks
	status=0; \
	$(foreach level,$(LEVELS) own-checks,echo "verdict $(level) ($(REV)): $$(cat $(call verdict,$(level)))"; \
		test "$$(cat $(call verdict,$(level)))" = PASS || status=1;) \
	exit $$status

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	rm -f $(BASE_PID); \
	status=0; \
	$(MAKE) -j 2 REV=base floorplan-crux_sched floorplan-crux_merge > $(SIGNOFF_LOGS)/base-floorplans.log 2>&1 \
		|| status=1; \
	$(MAKE) -j 3 -k REV=base $(foreach partition,$(PARTITIONS),build/base/verdicts/$(partition)) floorplan-crux_pmu \
		> $(SIGNOFF_LOGS)/base-partitions.log 2>&1 & base=$$!; \
	$(MAKE) -j 1 -k REV=final $(foreach partition,$(PARTITIONS),gds-$(partition)) \
		> $(SIGNOFF_LOGS)/final-partitions.log 2>&1 || status=1; \
	wait $$base || status=1; \
	$(MAKE) -j 3 -k REV=base signoff-rev > $(SIGNOFF_LOGS)/base.log 2>&1 & base=$$!; echo $$base > $(BASE_PID); \
	$(MAKE) -j 3 -k REV=final signoff-rev > $(SIGNOFF_LOGS)/final.log 2>&1 || status=1; \
	wait $$base || status=1; \
	rm -f $(BASE_PID); \
	grep -h "^verdict\|^SIGNOFF\|^result" $(SIGNOFF_LOGS)/base.log $(SIGNOFF_LOGS)/final.log; \
	$(MAKE) compare || status=1; \
	$(MAKE) REV=base handoff > $(SIGNOFF_LOGS)/handoff-base.log 2>&1 & base=$$!; \
	$(MAKE) REV=final handoff > $(SIGNOFF_LOGS)/handoff-final.log 2>&1 || status=1; \
	wait $$base || status=1; \
	grep -h "^handoff" $(SIGNOFF_LOGS)/handoff-base.log $(SIGNOFF_LOGS)/handoff-final.log; \
	exit $$status

.PHONY: signoff signoff-rev routed $(foreach level,$(LEVELS),signoff-$(level))

include flow/handoff.mk
