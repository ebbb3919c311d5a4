# Atria-ICS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
PYTHON ?= python3
OUT_ROOT ?= build
CLOCK_PERIOD_PS := 8000

export THREADS
export FLOW_DIR := flow

LEVELS := solve_part atria_ics
STAGES := synth floorplan scan pdn place

# Levels
DESIGN_solve_part ?= designs/solve_part.json
DESIGN_atria_ics ?= design.json
BLACKBOXES_solve_part :=
BLACKBOXES_atria_ics := solve_part

# The top is built against the views of the routed partition. The views of
# the placed partition serve the early checks of the top's constraints.
VIEWS_solve_part :=
PART_VIEWS := $(addprefix $(OUT_ROOT)/solve_part/solve_part,.lef _slow.lib _typ.lib _fast.lib)
PART_FINAL := $(OUT_ROOT)/solve_part/eco/final
PART_FINAL_VIEWS := $(addprefix $(PART_FINAL)/solve_part,.lef _slow.lib _typ.lib _fast.lib)
VIEWS_atria_ics := $(PART_FINAL_VIEWS)
VIEW_ENV_solve_part :=
VIEW_ENV_atria_ics := PART_LEF=$(PART_FINAL)/solve_part.lef \
	PART_LIB_SLOW=$(PART_FINAL)/solve_part_slow.lib \
	PART_LIB_TYP=$(PART_FINAL)/solve_part_typ.lib \
	PART_LIB_FAST=$(PART_FINAL)/solve_part_fast.lib

OPENROAD := openroad -no_init -exit -threads $(THREADS)
COMMON := flow/common.tcl

rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# A stamp changes only when the content of its inputs does, so a stage is
# redone after a real edit and never after a mere touch
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a tool with its log in the level's logs folder, and show the log's end if it fails
define logged
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(2:.log=)) $(LEVEL)"
	@$(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed, see $(2)"; exit 1; }
endef

.PHONY: flow ci-flow check-flow-bad check-floorplan-bad FORCE
flow: $(addprefix place-,$(LEVELS))
FORCE:

# Flow stages of each level

define level_rules
$(1)_OUT := $(OUT_ROOT)/$(1)
$(1)_RTL = $$(call rtl_files,$$(DESIGN_$(1)))
$(1)_ENV := LEVEL=$(1) OUT=$$($(1)_OUT) SDC=constraints/$(1).sdc SIGNOFF_MODE=func $$(VIEW_ENV_$(1))

.PHONY: $(addsuffix -$(1),$(STAGES)) check-flow-$(1) check-floorplan-$(1)
synth-$(1): $$($(1)_OUT)/synth.v
floorplan-$(1): $$($(1)_OUT)/floorplan.odb
scan-$(1): $$($(1)_OUT)/scan.odb
pdn-$(1): $$($(1)_OUT)/pdn.odb
place-$(1): $$($(1)_OUT)/place.odb $$($(1)_OUT)/place_timing.txt

# Synthesis
$$($(1)_OUT)/synth.sha: FORCE
	@test -n "$$($(1)_RTL)" || { echo "no RTL file list in $$(DESIGN_$(1))"; exit 1; }
	$$(call stamp,$$(DESIGN_$(1)) $$($(1)_RTL) flow/synth.tcl flow/abc_delay.script flow/synth_stats.py)
$$($(1)_OUT)/synth.v: LEVEL := $(1)
$$($(1)_OUT)/synth.v: $$($(1)_OUT)/synth.sha
	$$(call logged,env $$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$(BLACKBOXES_$(1))" \
		CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) yosys -c flow/synth.tcl,$$($(1)_OUT)/logs/synth.log)
	$(PYTHON) flow/synth_stats.py $$($(1)_OUT)/synth.json $(1) $$($(1)_OUT)/synth_stats.txt

# Floorplan: outline, banks or partitions, halos, pins
$$($(1)_OUT)/floorplan.sha: FORCE $$(VIEWS_$(1))
	$$(call stamp,$(COMMON) flow/settings_$(1).tcl flow/floorplan_$(1).tcl $$(VIEWS_$(1)))
$$($(1)_OUT)/floorplan.odb: LEVEL := $(1)
$$($(1)_OUT)/floorplan.odb: $$($(1)_OUT)/synth.v $$($(1)_OUT)/floorplan.sha
	$$(call logged,env $$($(1)_ENV) $(OPENROAD) flow/floorplan_$(1).tcl,$$($(1)_OUT)/logs/floorplan.log)

# Scan flops, before the power grid
$$($(1)_OUT)/scan.sha: FORCE
	$$(call stamp,$(COMMON) flow/scan.tcl)
$$($(1)_OUT)/scan.odb: LEVEL := $(1)
$$($(1)_OUT)/scan.odb: $$($(1)_OUT)/floorplan.odb $$($(1)_OUT)/scan.sha
	$$(call logged,env $$($(1)_ENV) $(OPENROAD) flow/scan.tcl,$$($(1)_OUT)/logs/scan.log)

# Power grid
$$($(1)_OUT)/pdn.sha: FORCE
	$$(call stamp,$(COMMON) flow/pdn_$(1).tcl)
$$($(1)_OUT)/pdn.odb: LEVEL := $(1)
$$($(1)_OUT)/pdn.odb: $$($(1)_OUT)/scan.odb $$($(1)_OUT)/pdn.sha
	$$(call logged,env $$($(1)_ENV) $(OPENROAD) flow/pdn_$(1).tcl,$$($(1)_OUT)/logs/pdn.log)

# Placement, scan stitching and repair
$$($(1)_OUT)/place.sha: FORCE
	$$(call stamp,$(COMMON) flow/settings_$(1).tcl flow/place.tcl flow/place_mirror.tcl flow/spares.tcl flow/spare_check.tcl flow/scan_stitch.tcl constraints/$(1).sdc)
$$($(1)_OUT)/place.odb: LEVEL := $(1)
$$($(1)_OUT)/place.odb: $$($(1)_OUT)/pdn.odb $$($(1)_OUT)/place.sha
	$$(call logged,env $$($(1)_ENV) $(OPENROAD) flow/place.tcl,$$($(1)_OUT)/logs/place.log)
	$$(call logged,env $$($(1)_ENV) $(OPENROAD) flow/place_mirror.tcl,$$($(1)_OUT)/logs/place_mirror.log)

# Setup at slow and hold at fast in both modes
$$($(1)_OUT)/place_timing.txt: LEVEL := $(1)
$$($(1)_OUT)/place_timing.txt: $$($(1)_OUT)/place.odb flow/report_timing.tcl constraints/$(1).sdc
	@rm -f $$@
	$$(call logged,env $$($(1)_ENV) STAGE_DB=$$< REPORT=$$@ SIGNOFF_MODE=func $(OPENROAD) flow/report_timing.tcl,$$($(1)_OUT)/logs/timing_func.log)
	$$(call logged,env $$($(1)_ENV) STAGE_DB=$$< REPORT=$$@ SIGNOFF_MODE=shift $(OPENROAD) flow/report_timing.tcl,$$($(1)_OUT)/logs/timing_shift.log)
	@grep '^mode' $$@

# Flow checks on the placed database in both modes, and endpoints that
# neither mode constrains
check-flow-$(1): LEVEL := $(1)
check-flow-$(1): $$($(1)_OUT)/place.odb
	$$(call logged,env $$($(1)_ENV) STAGE_DB=$$< SIGNOFF_MODE=func UNTIMED=$$($(1)_OUT)/logs/untimed_func.txt \
		$(OPENROAD) flow/check_flow.tcl,$$($(1)_OUT)/logs/check_func.log)
	$$(call logged,env $$($(1)_ENV) STAGE_DB=$$< SIGNOFF_MODE=shift UNTIMED=$$($(1)_OUT)/logs/untimed_shift.txt \
		$(OPENROAD) flow/check_flow.tcl,$$($(1)_OUT)/logs/check_shift.log)
	@grep -h "^CHECK" $$($(1)_OUT)/logs/check_func.log $$($(1)_OUT)/logs/check_shift.log
	@comm -12 <(sort -u $$($(1)_OUT)/logs/untimed_func.txt) <(sort -u $$($(1)_OUT)/logs/untimed_shift.txt) \
		> $$($(1)_OUT)/logs/untimed.txt
	@if [ -s $$($(1)_OUT)/logs/untimed.txt ]; then \
		echo "CHECK FAIL $$$$(wc -l < $$($(1)_OUT)/logs/untimed.txt) endpoints are unconstrained in both modes:"; \
		head -20 $$($(1)_OUT)/logs/untimed.txt; exit 1; \
	else \
		echo "CHECK PASS: every endpoint is constrained in some mode"; \
	fi

# Floorplan and scan targets
check-floorplan-$(1): $$($(1)_OUT)/place.odb
	openroad -python -exit -threads $(THREADS) scripts/check_floorplan.py --level $(1) --db $$< --settings flow/settings_$(1).tcl --placed
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views for the top, one corner a session
$(PART_VIEWS): LEVEL := solve_part
$(PART_VIEWS) &: $(OUT_ROOT)/solve_part/place.odb flow/views.tcl
	$(call logged,env $(solve_part_ENV) CORNER=slow $(OPENROAD) flow/views.tcl,$(OUT_ROOT)/solve_part/logs/views_slow.log)
	$(call logged,env $(solve_part_ENV) CORNER=typ $(OPENROAD) flow/views.tcl,$(OUT_ROOT)/solve_part/logs/views_typ.log)
	$(call logged,env $(solve_part_ENV) CORNER=fast $(OPENROAD) flow/views.tcl,$(OUT_ROOT)/solve_part/logs/views_fast.log)

# CI: the partition through placement with its flow and floorplan checks,
# and each check once on its bad input
ci-flow: place-solve_part check-flow-solve_part check-floorplan-solve_part check-flow-bad check-floorplan-bad

# The flow checks must fail on a known bad database and SDC, for each planted fault
BAD_FLOW := $(OUT_ROOT)/solve_part/logs/flow_bad
check-flow-bad: $(OUT_ROOT)/solve_part/place.odb
	@mkdir -p $(OUT_ROOT)/solve_part/logs
	@STAGE_DB=$< BAD_DB=$(OUT_ROOT)/solve_part/flow_bad.odb $(OPENROAD) tests/cases/flow_bad/damage.tcl > $(BAD_FLOW)_damage.log 2>&1
	@if env $(solve_part_ENV) STAGE_DB=$(OUT_ROOT)/solve_part/flow_bad.odb SDC=tests/cases/flow_bad/constraints.sdc UNTIMED=$(BAD_FLOW)_untimed.txt \
		$(OPENROAD) flow/check_flow.tcl > $(BAD_FLOW).log 2>&1; then \
		cat $(BAD_FLOW).log; echo "check_flow passed a bad database"; exit 1; \
	fi
	@for fault in "while reading the SDC" "off the" "overlap" "not on a supply net"; do \
		grep -q "^CHECK FAIL.*$$fault" $(BAD_FLOW).log || { echo "check_flow missed: $$fault"; exit 1; }; \
	done
	@test -s $(BAD_FLOW)_untimed.txt || { echo "check_flow listed no unconstrained endpoint"; exit 1; }
	@echo "check_flow failed the bad database on every planted fault, see $(BAD_FLOW).log"

# The floorplan check must fail on a known bad input, for each planted fault
BAD_FLOORPLAN_LOG := $(OUT_ROOT)/solve_part/logs/check_floorplan_bad.log
check-floorplan-bad:
	@mkdir -p $(dir $(BAD_FLOORPLAN_LOG))
	@if openroad -python -exit -threads $(THREADS) scripts/check_floorplan.py --level solve_part \
		--def tests/cases/floorplan_bad/solve_part.def \
		--settings tests/cases/floorplan_bad/settings.tcl > $(BAD_FLOORPLAN_LOG) 2>&1; then \
		cat $(BAD_FLOORPLAN_LOG); echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@for kind in outline utilization halo pins orientation scan spares layers; do \
		grep -q "^FAIL $$kind:" $(BAD_FLOORPLAN_LOG) || { echo "check_floorplan missed the bad $$kind"; exit 1; }; \
	done
	@! grep -q "^FAIL read:" $(BAD_FLOORPLAN_LOG) || { echo "check_floorplan could not read the bad floorplan"; exit 1; }
	@echo "check_floorplan failed the bad floorplan on every planted fault, see $(BAD_FLOORPLAN_LOG)"

# Clock tree, routing and GDS of each level

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS_solve_part := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMS_atria_ics := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LEFS_solve_part := $(addprefix $(SRAM_DIR)/lef/,$(addsuffix .lef,$(SRAMS_solve_part)))
LEFS_atria_ics := $(addprefix $(SRAM_DIR)/lef/,$(addsuffix .lef,$(SRAMS_atria_ics))) $(PART_FINAL)/solve_part.lef
GDS_solve_part := $(addprefix $(SRAM_DIR)/gds/,$(addsuffix .gds,$(SRAMS_solve_part)))
GDS_atria_ics := $(PART_FINAL)/solve_part.gds $(addprefix $(SRAM_DIR)/gds/,$(addsuffix .gds,$(SRAMS_atria_ics)))

# The layout that GDS, sign-off and hand-off read: the partition's as
# routed, the top's after its ECO
LAYOUT_solve_part := $(OUT_ROOT)/solve_part/eco
LAYOUT_atria_ics := $(OUT_ROOT)/atria_ics/eco/antenna

define finish_rules
.PHONY: cts-$(1) route-$(1) finish-$(1) gds-$(1)
cts-$(1): $$($(1)_OUT)/cts.odb
route-$(1): $$($(1)_OUT)/grt.odb
finish-$(1): $$($(1)_OUT)/final.odb
gds-$(1): $$($(1)_OUT)/final.gds

# Clock trees, then setup and hold repair at both corners
$$($(1)_OUT)/cts.sha: FORCE
	$$(call stamp,$(COMMON) flow/settings_$(1).tcl flow/wire_rc.tcl flow/cts.tcl flow/tie_fanout.tcl flow/cts_srams.tcl flow/cts_partitions.tcl flow/clock_repair.tcl flow/clock_balance.tcl flow/clock_report.tcl flow/sram_inputs.tcl flow/spare_check.tcl constraints/$(1).sdc)
$$($(1)_OUT)/cts.odb: LEVEL := $(1)
$$($(1)_OUT)/cts.odb: $$($(1)_OUT)/place.odb $$($(1)_OUT)/cts.sha
	$$(call logged,env $$($(1)_ENV) $(OPENROAD) flow/cts.tcl,$$($(1)_OUT)/logs/cts.log)
	@grep -E "^clock |^worst slack" $$($(1)_OUT)/logs/cts.log

# Global route, repair on its parasitics, antennas
$$($(1)_OUT)/route.sha: FORCE
	$$(call stamp,$(COMMON) flow/settings_$(1).tcl flow/wire_rc.tcl flow/clock_repair.tcl flow/clock_report.tcl flow/sram_inputs.tcl flow/route.tcl $$(wildcard flow/route_$(1).tcl) flow/spare_check.tcl constraints/$(1).sdc)
$$($(1)_OUT)/grt.odb: LEVEL := $(1)
$$($(1)_OUT)/grt.odb: $$($(1)_OUT)/cts.odb $$($(1)_OUT)/route.sha
	$$(call logged,env $$($(1)_ENV) $(OPENROAD) flow/route.tcl,$$($(1)_OUT)/logs/route.log)
	@grep -E "^Total  |^worst slack" $$($(1)_OUT)/logs/route.log

# Detailed route, fill, final database and DEF
$$($(1)_OUT)/finish.sha: FORCE
	$$(call stamp,$(COMMON) flow/settings_$(1).tcl flow/finish.tcl flow/spare_check.tcl constraints/$(1).sdc)
$$($(1)_OUT)/final.odb $$($(1)_OUT)/final.def &: LEVEL := $(1)
$$($(1)_OUT)/final.odb $$($(1)_OUT)/final.def &: $$($(1)_OUT)/grt.odb $$($(1)_OUT)/finish.sha
	$$(call logged,env $$($(1)_ENV) $(OPENROAD) flow/finish.tcl,$$($(1)_OUT)/logs/finish.log)

# GDS with the kit's cell and SRAM layouts, and at the top the partition's
$$($(1)_OUT)/final.gds: $$(LAYOUT_$(1))/final.def flow/gds.py $$(GDS_$(1))
	$$(PYTHON_EXE) flow/gds.py --def $$< --top $(1) --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(LEFS_$(1)) \
		--gds $$(GDS_$(1)) $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --out $$@ > $$($(1)_OUT)/logs/gds.log 2>&1 \
		|| { tail -20 $$($(1)_OUT)/logs/gds.log; exit 1; }
	@tail -1 $$($(1)_OUT)/logs/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call finish_rules,$(level))))

# ECO of the routed top on its extracted parasitics, each corner extracted
# in a session of its own: first the partitions' clock pins are trimmed,
# then hold and capacitance are repaired on the trimmed layout
ECO := $(OUT_ROOT)/atria_ics/eco
ECO_CLOCK := $(ECO)/clock
.PHONY: eco-atria_ics
eco-atria_ics: $(LAYOUT_atria_ics)/final.odb
define eco_extract
	$(call logged,env $(atria_ics_ENV) ECO_INPUT=$(1) ECO_DIR=$(2) CORNER=slow $(OPENROAD) flow/eco_extract.tcl,$(OUT_ROOT)/atria_ics/logs/$(3)_extract_slow.log)
	$(call logged,env $(atria_ics_ENV) ECO_INPUT=$(1) ECO_DIR=$(2) CORNER=fast $(OPENROAD) flow/eco_extract.tcl,$(OUT_ROOT)/atria_ics/logs/$(3)_extract_fast.log)
endef
$(ECO_CLOCK)/slow.spef $(ECO_CLOCK)/fast.spef &: LEVEL := atria_ics
$(ECO_CLOCK)/slow.spef $(ECO_CLOCK)/fast.spef &: $(OUT_ROOT)/atria_ics/final.odb flow/eco_extract.tcl
	$(call eco_extract,$(OUT_ROOT)/atria_ics/final.odb,$(ECO_CLOCK),eco_clock)
$(OUT_ROOT)/atria_ics/eco_clock.sha: FORCE
	$(call stamp,$(COMMON) flow/settings_atria_ics.tcl flow/wire_rc.tcl flow/clock_repair.tcl flow/clock_balance.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/spare_check.tcl constraints/atria_ics.sdc)
$(ECO_CLOCK)/final.odb &: LEVEL := atria_ics
$(ECO_CLOCK)/final.odb &: $(ECO_CLOCK)/slow.spef $(ECO_CLOCK)/fast.spef $(OUT_ROOT)/atria_ics/eco_clock.sha
	$(call logged,env $(atria_ics_ENV) ECO_INPUT=$(OUT_ROOT)/atria_ics/final.odb ECO_DIR=$(ECO_CLOCK) ECO_OUT=$(ECO_CLOCK) \
		$(OPENROAD) flow/eco_clock.tcl,$(OUT_ROOT)/atria_ics/logs/eco_clock.log)
	@grep -E "^eco" $(OUT_ROOT)/atria_ics/logs/eco_clock.log
$(ECO)/slow.spef $(ECO)/fast.spef &: LEVEL := atria_ics
$(ECO)/slow.spef $(ECO)/fast.spef &: $(ECO_CLOCK)/final.odb flow/eco_extract.tcl
	$(call eco_extract,$(ECO_CLOCK)/final.odb,$(ECO),eco)
$(OUT_ROOT)/atria_ics/eco.sha: FORCE
	$(call stamp,$(COMMON) flow/settings_atria_ics.tcl flow/wire_rc.tcl flow/eco.tcl flow/eco_route.tcl flow/sram_inputs.tcl flow/spare_check.tcl constraints/atria_ics.sdc)
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: LEVEL := atria_ics
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/slow.spef $(ECO)/fast.spef $(OUT_ROOT)/atria_ics/eco.sha
	$(call logged,env $(atria_ics_ENV) ECO_INPUT=$(ECO_CLOCK)/final.odb ECO_DIR=$(ECO) $(OPENROAD) flow/eco.tcl,$(OUT_ROOT)/atria_ics/logs/eco.log)
	@grep -E "^eco" $(OUT_ROOT)/atria_ics/logs/eco.log

# The top's antenna nets that the ECO's repair rounds left, routed again
$(OUT_ROOT)/atria_ics/eco_antenna.sha: FORCE
	$(call stamp,$(COMMON) flow/settings_atria_ics.tcl flow/eco_antenna.tcl flow/spare_check.tcl)
$(LAYOUT_atria_ics)/final.odb $(LAYOUT_atria_ics)/final.def $(LAYOUT_atria_ics)/final.v &: LEVEL := atria_ics
$(LAYOUT_atria_ics)/final.odb $(LAYOUT_atria_ics)/final.def $(LAYOUT_atria_ics)/final.v &: $(ECO)/final.odb $(OUT_ROOT)/atria_ics/eco_antenna.sha
	$(call logged,env $(atria_ics_ENV) ECO_INPUT=$(ECO)/final.odb ECO_DIR=$(LAYOUT_atria_ics) $(OPENROAD) flow/eco_antenna.tcl,$(OUT_ROOT)/atria_ics/logs/eco_antenna.log)
	@grep -E "^eco antenna" $(OUT_ROOT)/atria_ics/logs/eco_antenna.log

# ECO of the routed partition: hold and capacitance repair on its extracted
# parasitics. The first make signoff from an empty build missed hold by
# 13 ps at two bank inputs, which global routing had repaired to 0.05 ns.
PART_ECO := $(LAYOUT_solve_part)
.PHONY: eco-solve_part
eco-solve_part: $(PART_ECO)/final.odb
$(PART_ECO)/slow.spef $(PART_ECO)/fast.spef &: LEVEL := solve_part
$(PART_ECO)/slow.spef $(PART_ECO)/fast.spef &: $(OUT_ROOT)/solve_part/final.odb flow/eco_extract.tcl
	$(call logged,env $(solve_part_ENV) ECO_INPUT=$< ECO_DIR=$(PART_ECO) CORNER=slow $(OPENROAD) flow/eco_extract.tcl,$(OUT_ROOT)/solve_part/logs/eco_extract_slow.log)
	$(call logged,env $(solve_part_ENV) ECO_INPUT=$< ECO_DIR=$(PART_ECO) CORNER=fast $(OPENROAD) flow/eco_extract.tcl,$(OUT_ROOT)/solve_part/logs/eco_extract_fast.log)
$(OUT_ROOT)/solve_part/eco.sha: FORCE
	$(call stamp,$(COMMON) flow/settings_solve_part.tcl flow/wire_rc.tcl flow/eco.tcl flow/eco_route.tcl flow/sram_inputs.tcl flow/spare_check.tcl constraints/solve_part.sdc)
$(PART_ECO)/final.odb $(PART_ECO)/final.def $(PART_ECO)/final.v &: LEVEL := solve_part
$(PART_ECO)/final.odb $(PART_ECO)/final.def $(PART_ECO)/final.v &: $(PART_ECO)/slow.spef $(PART_ECO)/fast.spef $(OUT_ROOT)/solve_part/eco.sha
	$(call logged,env $(solve_part_ENV) ECO_INPUT=$(OUT_ROOT)/solve_part/final.odb ECO_DIR=$(PART_ECO) $(OPENROAD) flow/eco.tcl,$(OUT_ROOT)/solve_part/logs/eco.log)
	@grep -E "^eco" $(OUT_ROOT)/solve_part/logs/eco.log

# Views of the routed partition for the top, one corner a session
$(PART_FINAL_VIEWS) &: LEVEL := solve_part
$(PART_FINAL_VIEWS) &: $(PART_ECO)/final.odb flow/views_final.tcl flow/clock_report.tcl flow/lef_antenna.py constraints/solve_part.sdc
	$(call logged,env $(solve_part_ENV) OUT=$(PART_ECO) CORNER=slow $(OPENROAD) flow/views_final.tcl,$(OUT_ROOT)/solve_part/logs/views_final_slow.log)
	$(call logged,env $(solve_part_ENV) OUT=$(PART_ECO) CORNER=typ $(OPENROAD) flow/views_final.tcl,$(OUT_ROOT)/solve_part/logs/views_final_typ.log)
	$(call logged,env $(solve_part_ENV) OUT=$(PART_ECO) CORNER=fast $(OPENROAD) flow/views_final.tcl,$(OUT_ROOT)/solve_part/logs/views_final_fast.log)
	openroad -python -exit -threads 1 flow/lef_antenna.py --db $(PART_ECO)/final.odb --lef $(PART_FINAL)/solve_part.lef
$(PART_FINAL)/solve_part.gds: $(OUT_ROOT)/solve_part/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Sign-off of every level from the checkout. The partition's sign-off runs
# beside the top's flow as soon as its views are written, and the top's
# sign-off and the project's own checks follow the top's GDS. Every run goes
# on when one before it fails. RECORD=1 writes each level's figures to
# runs/signoff.csv. The checksum of each stage's database goes to
# checksums.txt in the build, so that two builds can be compared stage by
# stage.
PART_SIGNOFF_THREADS ?= 4
.PHONY: signoff
signoff: gds-solve_part $(PART_FINAL_VIEWS) $(PART_FINAL)/solve_part.gds
	@status=0; \
	rm -f $(OUT_ROOT)/signoff-solve_part.failed; \
	{ signoff run signoff/solve_part.toml -j $(PART_SIGNOFF_THREADS) $(if $(RECORD),--record) \
		--out $(OUT_ROOT)/signoff-solve_part > $(OUT_ROOT)/signoff-solve_part.log 2>&1 \
		|| touch $(OUT_ROOT)/signoff-solve_part.failed; } & \
	$(MAKE) --no-print-directory gds-atria_ics || status=1; \
	$(PYTHON) scripts/stage_checksums.py $(OUT_ROOT) --out $(OUT_ROOT)/checksums.txt || status=1; \
	wait; \
	echo "solve_part, from $(OUT_ROOT)/signoff-solve_part.log:"; tail -60 $(OUT_ROOT)/signoff-solve_part.log; \
	if [ -e $(OUT_ROOT)/signoff-solve_part.failed ]; then status=1; fi; \
	signoff run signoff/atria_ics.toml -j $(THREADS) $(if $(RECORD),--record) --out $(OUT_ROOT)/signoff-atria_ics || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# The kit's antenna deck made stricter, so that a driver or diode joined only
# through a higher metal counts as no protection, on the GDS of both levels.
# signoff's antenna check and the kit's own deck pass such nets. It lists the
# gates over the ratio of 200 with their instances, and fails on one over 220,
# the most that may stand. The top takes about ten minutes.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT ?= $(OUT_ROOT)/antenna_strict
ANTENNA_LEVELS ?= solve_part atria_ics
ANTENNA_GDS_solve_part ?= $(OUT_ROOT)/solve_part/final.gds
ANTENNA_GDS_atria_ics ?= $(OUT_ROOT)/atria_ics/final.gds
ANTENNA_DB_solve_part ?= $(LAYOUT_solve_part)/final.odb
ANTENNA_DB_atria_ics ?= $(LAYOUT_atria_ics)/final.odb $(LAYOUT_solve_part)/final.odb
.PHONY: antenna-strict
antenna-strict: $(foreach level,$(ANTENNA_LEVELS),$(ANTENNA_GDS_$(level)))
	@mkdir -p $(ANTENNA_STRICT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_STRICT)/strict.drc
	@status=0; \
	for level in $(ANTENNA_LEVELS); do \
		gds=$(abspath $(ANTENNA_GDS_solve_part)); [ $$level = atria_ics ] && gds=$(abspath $(ANTENNA_GDS_atria_ics)); \
		klayout -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$$gds -rd topcell=$$level \
			-rd report=$(abspath $(ANTENNA_STRICT))/$$level.lyrdb > $(ANTENNA_STRICT)/$$level.log 2>&1 || { tail -5 $(ANTENNA_STRICT)/$$level.log; exit 1; }; \
		dbs="$(ANTENNA_DB_solve_part)"; [ $$level = atria_ics ] && dbs="$(ANTENNA_DB_atria_ics)"; \
		echo "$$level:"; \
		openroad -python -exit -threads 1 scripts/antenna_report.py $(ANTENNA_STRICT)/$$level.lyrdb \
			--top $$level --db $$dbs 2>&1 | grep -v "^OpenROAD\|^Features\|^This program\|^Components\|ORD-0039" \
			| tee $(ANTENNA_STRICT)/$$level.txt; \
		grep -q "^antenna report: .* 0 beyond" $(ANTENNA_STRICT)/$$level.txt || status=1; \
	done; \
	exit $$status

# Layout pictures of the signed-off layouts, for the README and run records
.PHONY: pictures
pictures: $(LAYOUT_solve_part)/final.odb $(LAYOUT_atria_ics)/final.odb
	openroad -python -exit -threads $(THREADS) scripts/layout_picture.py --db $(LAYOUT_solve_part)/final.odb \
		--png runs/pictures/solve_part_routed.png
	openroad -python -exit -threads $(THREADS) scripts/layout_picture.py --db $(LAYOUT_atria_ics)/final.odb \
		--png runs/pictures/atria_ics_routed.png

include ci.mk
include tests/extra_bench/extra_bench.mk
include tests/lockstep/lockstep.mk
-include scripts/checks.mk
