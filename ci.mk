# Verification and CI targets, included from the Makefile

SIGNOFF := signoff run -j $(THREADS)
CI_OUT := $(OUT_ROOT)/ci

.PHONY: ci ci-signoff ci-signoff-part ci-early ci-early-solve_part ci-early-atria_ics bench lanes model model-test lint

# The test command: bench, mutants and lock at both levels, the partition's
# extra bench on the RTL and on its surviving mutants, the top's extra bench
# on the RTL, on release 1.2's and on a surviving mutant, where it must
# fail, the lockstep
# comparison with release 1.2's RTL, its failing case and the held core
# reset where the two differ, model tests,
# the partition through placement with its checks, the diode-join check's
# cases, early constraint checks
ci: ci-signoff ci-signoff-part extra-bench-mutants extra-bench-top extra-bench-top-old extra-bench-top-mutant lockstep lockstep-bad lockstep-repaired model-test lint ci-flow diode-joins-cases ci-early lanes
	@echo "CI PASS"

ci-signoff:
	$(SIGNOFF) signoff/atria_ics.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/atria_ics

ci-signoff-part:
	$(SIGNOFF) signoff/solve_part.toml --only lock,design,bench --out $(CI_OUT)/solve_part

bench:
	$(SIGNOFF) signoff/atria_ics.toml --only design,bench --out $(OUT_ROOT)/bench

model-test:
	$(PYTHON) -m pytest -q model

lint:
	verilator --lint-only -Wall +define+FUNCTIONAL flow/lint.vlt $(call rtl_files,design.json) \
		tb/models/sg13g2_slgcp_1.v $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
		RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
		RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
		--top-module atria_ics

# Early constraint checks: the placed partition, and the top's netlist with
# the placed partition's views
ci-early: ci-early-solve_part ci-early-atria_ics

ci-early-solve_part: $(OUT_ROOT)/solve_part/place.odb
	$(SIGNOFF) signoff/solve_part.toml --early $< --out $(CI_OUT)/early-solve_part

ci-early-atria_ics: $(OUT_ROOT)/atria_ics/synth.v $(PART_VIEWS)
	$(SIGNOFF) signoff/atria_ics.toml --early $< -D part_views=$(OUT_ROOT)/solve_part --out $(CI_OUT)/early-atria_ics

# The workload at two and eight lanes, held to the throughput and latency goals
lanes:
	$(PYTHON) tb/run_lanes.py

# Murphi models of the cache protocol, outside CI
model:
	bash model/run_models.sh

# Hand-off views of the assembled block: GDS, LEF, Liberty per corner,
# netlists, parasitics, stand-alone constraints and pin assignment of both
# levels, with the flat timing and clock reports. It collects from the
# signed-off layouts, so make signoff must have run first.
HANDOFF := $(OUT_ROOT)/handoff
HANDOFF_LOGS := $(OUT_ROOT)/handoff_logs

TOP_LAYOUT := $(LAYOUT_atria_ics)
TOP_GDS := $(OUT_ROOT)/atria_ics/final.gds
TOP_SIGNOFF := $(OUT_ROOT)/signoff-atria_ics
TOP_CHECKS := $(OUT_ROOT)/checks
TOP_FINAL := $(TOP_LAYOUT)/final
TOP_FINAL_VIEWS := $(addprefix $(TOP_FINAL)/atria_ics,.lef _slow.lib _typ.lib _fast.lib)

.PHONY: handoff handoff-bad handoff-trial
$(TOP_FINAL_VIEWS) &: $(TOP_LAYOUT)/final.odb flow/views_final.tcl constraints/atria_ics.sdc
	@for corner in slow typ fast; do \
		echo "views_final $$corner atria_ics"; \
		env $(atria_ics_ENV) OUT=$(TOP_LAYOUT) CORNER=$$corner $(OPENROAD) flow/views_final.tcl \
			> $(OUT_ROOT)/atria_ics/logs/views_final_$$corner.log 2>&1 \
			|| { tail -20 $(OUT_ROOT)/atria_ics/logs/views_final_$$corner.log; exit 1; }; \
	done

# Stand-alone constraints of each level and mode, written from the routed
# database with the parasitics of every corner
HANDOFF_DB_atria_ics := $(TOP_LAYOUT)/final.odb
HANDOFF_DB_solve_part := $(LAYOUT_solve_part)/final.odb
HANDOFF_VIEWS_atria_ics := $(TOP_FINAL)
HANDOFF_VIEWS_solve_part := $(PART_FINAL)
HANDOFF_VIEW_FILES_atria_ics = $(TOP_FINAL_VIEWS)
HANDOFF_VIEW_FILES_solve_part = $(PART_FINAL_VIEWS)
HANDOFF_SDCS := $(foreach level,atria_ics solve_part,$(foreach mode,func shift,$(HANDOFF_VIEWS_$(level))/$(level)_$(mode).sdc))
define handoff_sdc
$$(HANDOFF_VIEWS_$(1))/$(1)_$(2).sdc: LEVEL := $(1)
$$(HANDOFF_VIEWS_$(1))/$(1)_$(2).sdc: $$(HANDOFF_DB_$(1)) $$(HANDOFF_VIEW_FILES_$(1)) $$(VIEWS_$(1)) \
		scripts/handoff_sdc.tcl constraints/$(1).sdc $(COMMON)
	$$(call logged,env $$($(1)_ENV) SIGNOFF_MODE=$(2) CORNER="slow typ fast" STAGE_DB=$$(HANDOFF_DB_$(1)) \
		SPEF_SLOW=$$(HANDOFF_VIEWS_$(1))/$(1)_slow.spef SPEF_TYP=$$(HANDOFF_VIEWS_$(1))/$(1)_typ.spef \
		SPEF_FAST=$$(HANDOFF_VIEWS_$(1))/$(1)_fast.spef SDC_OUT=$$@ \
		$(OPENROAD) scripts/handoff_sdc.tcl,$(OUT_ROOT)/$(1)/logs/handoff_sdc_$(2).log)
endef
$(foreach level,atria_ics solve_part,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

# Pin assignment of both levels, and the partition's pins in its four places
HANDOFF_PINS := $(TOP_FINAL)/atria_ics_pins.def $(TOP_FINAL)/atria_ics_pins.csv $(TOP_FINAL)/solve_part_placements.csv \
	$(PART_FINAL)/solve_part_pins.def $(PART_FINAL)/solve_part_pins.csv
$(HANDOFF_PINS) &: $(TOP_LAYOUT)/final.odb $(LAYOUT_solve_part)/final.odb scripts/handoff_pins.py
	@mkdir -p $(HANDOFF_LOGS)
	@openroad -python -exit -threads $(THREADS) scripts/handoff_pins.py --top-db $(TOP_LAYOUT)/final.odb \
		--part-db $(LAYOUT_solve_part)/final.odb --top-out $(TOP_FINAL) --part-out $(PART_FINAL) \
		> $(HANDOFF_LOGS)/pins.log 2>&1 || { tail -25 $(HANDOFF_LOGS)/pins.log; exit 1; }
	@grep "^handoff pins" $(HANDOFF_LOGS)/pins.log

# Reports of the project's own flat checks, as make signoff-scripts left them
HANDOFF_FLAT := $(foreach session,func_slow func_fast shift_slow shift_fast,\
	$(addprefix $(TOP_CHECKS)/flat_timing/$(session),.txt .log _paths.rpt))
HANDOFF_CLOCK := $(TOP_CHECKS)/clock_report/report.log

# The folder is emptied first, so that it holds exactly what the manifest lists
handoff: $(TOP_GDS) $(TOP_FINAL_VIEWS) $(PART_FINAL_VIEWS) $(PART_FINAL)/solve_part.gds \
		$(HANDOFF_SDCS) $(HANDOFF_PINS)
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/reports/flat_timing
	cp $(TOP_GDS) $(HANDOFF)/atria_ics.gds
	cp $(TOP_LAYOUT)/final.v $(HANDOFF)/atria_ics.v
	cp $(LAYOUT_solve_part)/final.v $(HANDOFF)/solve_part.v
	cp $(TOP_FINAL_VIEWS) $(PART_FINAL_VIEWS) $(PART_FINAL)/solve_part.gds $(HANDOFF)/
	cp $(TOP_FINAL)/atria_ics_*.spef $(PART_FINAL)/solve_part_*.spef $(HANDOFF)/
	cp $(HANDOFF_SDCS) $(HANDOFF_PINS) $(HANDOFF)/
	cp -p $(HANDOFF_FLAT) $(HANDOFF)/reports/flat_timing/
	cp -p $(HANDOFF_CLOCK) $(HANDOFF)/reports/clock_report.log
	$(PYTHON) scripts/handoff_check_sdc.py --handoff $(HANDOFF) --logs $(HANDOFF_LOGS)/sdc \
		$(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_SDCS)))
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --top-db $(TOP_LAYOUT)/final.odb \
		--part-db $(LAYOUT_solve_part)/final.odb --top-views $(TOP_FINAL) --part-views $(PART_FINAL) \
		--top-signoff $(TOP_SIGNOFF) --part-signoff $(OUT_ROOT)/signoff-solve_part

# The SDC check must fail on a missing port and on constraints that still
# need the sign-off helper and the environment
HANDOFF_BAD_LOG := $(HANDOFF_LOGS)/sdc_bad.log
handoff-bad:
	@mkdir -p $(HANDOFF_LOGS)
	@if $(PYTHON) scripts/handoff_check_sdc.py --handoff $(HANDOFF) --logs $(HANDOFF_LOGS)/sdc_bad --corners slow \
		tests/cases/handoff_bad/missing_port/atria_ics_func.sdc tests/cases/handoff_bad/helper/atria_ics_func.sdc \
		> $(HANDOFF_BAD_LOG) 2>&1; then \
		cat $(HANDOFF_BAD_LOG); echo "the SDC check passed a bad input"; exit 1; \
	fi
	@for fault in "missing_port/.*port 'me_status\[0\]' not found" "helper/.*sources a file" \
		"helper/.*calls the helper" "helper/.*reads an environment" "helper/.*can't read"; do \
		grep -q "^FAIL $$fault" $(HANDOFF_BAD_LOG) || { cat $(HANDOFF_BAD_LOG); echo "the SDC check missed: $$fault"; exit 1; }; \
	done
	@echo "the SDC check failed both bad inputs, see $(HANDOFF_BAD_LOG)"

# The top timed from the hand-off folder alone, against the sign-off run
handoff-trial: handoff
	$(PYTHON) scripts/handoff_trial.py --handoff $(HANDOFF) --signoff $(TOP_SIGNOFF) \
		--logs $(HANDOFF_LOGS)/trial
