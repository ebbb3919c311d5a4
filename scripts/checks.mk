# Project checks beside signoff: flat timing, clock tree, scan shift and
# reset X check, each with a run on a known bad input

CHECKS_OUT = $(OUT_ROOT)/checks
# The top's folder of parasitics, another for a metal-only ECO
CHECK_TOP_DIR ?= atria_ics
CHECK_STA = sta -no_init -exit -threads $(THREADS)
CHECK_CORNERS := slow typ fast

# Inputs from the flow. With DRY_RUN=1 the checks read netlists written from
# the placed databases (or those of CHECK_DRY_STAGE), with estimated
# parasitics, until final views exist.
CHECK_DRY_STAGE ?= place
CHECK_VIEWS = $(CHECKS_OUT)/dry_run
ifeq ($(DRY_RUN),1)
CHECK_TOP_NETLIST ?= $(CHECK_VIEWS)/atria_ics.v
CHECK_PART_NETLIST ?= $(CHECK_VIEWS)/solve_part.v
check_top_spef = $(CHECK_VIEWS)/atria_ics_$(1).spef
check_part_spef = $(CHECK_VIEWS)/solve_part_$(1).spef
CHECK_LABEL ?= dry run on $(CHECK_DRY_STAGE).odb
CHECK_INPUTS := check-dry-run-views
else
CHECK_TOP_LAYOUT ?= $(LAYOUT_atria_ics)
CHECK_TOP_NETLIST ?= $(CHECK_TOP_LAYOUT)/final.v
CHECK_PART_NETLIST ?= $(LAYOUT_solve_part)/final.v
check_top_spef = $(OUT_ROOT)/$(CHECK_TOP_DIR)/$(1).spef
check_part_spef = $(OUT_ROOT)/solve_part/$(1).spef
CHECK_LABEL ?=
# Parasitics: each level's sign-off extraction, one file a corner
CHECK_INPUTS := $(foreach level,$(CHECK_TOP_DIR) solve_part,$(foreach corner,$(CHECK_CORNERS),$(OUT_ROOT)/$(level)/$(corner).spef))
endif
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
define signoff_spef
$(OUT_ROOT)/$(1)/$(2).spef: $(OUT_ROOT)/signoff-$(3)/parasitics/$$(SIGNOFF_CORNER_$(2)).spef
	ln -sf $$(abspath $$<) $$@
endef
$(foreach level,atria_ics solve_part,$(foreach corner,$(CHECK_CORNERS),$(eval $(call signoff_spef,$(level),$(corner),$(level)))))
CHECK_TOP_LOG ?= $(OUT_ROOT)/atria_ics/logs/place.log
CHECK_PART_LOG ?= $(OUT_ROOT)/solve_part/logs/place.log
CHECK_CLOCK_TREE ?= built

# Spares of the top that a metal-only ECO has taken, as the ECO's list
# names them. Left empty, every spare must still be tied and open.
USED_SPARES ?=
CHECK_USED_SPARES = $(if $(USED_SPARES),--used-spares $(USED_SPARES))

CHECK_SPEF_ENV = TOP_SPEF_SLOW=$(call check_top_spef,slow) PART_SPEF_SLOW=$(call check_part_spef,slow) \
	TOP_SPEF_TYP=$(call check_top_spef,typ) PART_SPEF_TYP=$(call check_part_spef,typ) \
	TOP_SPEF_FAST=$(call check_top_spef,fast) PART_SPEF_FAST=$(call check_part_spef,fast)

.PHONY: signoff-scripts signoff-scripts-bad check-dry-run-views electrical-margins \
	flat-timing flat-timing-bad clock-report clock-report-bad scan-sim scan-sim-bad xcheck xcheck-bad floorplan-final \
	diode-joins diode-joins-cases base-check base-check-bad used-spares-bad

# Every check runs even when one before it fails
signoff-scripts:
	@status=0; \
	for check in flat-timing clock-report scan-sim xcheck floorplan-final electrical-margins diode-joins; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-scripts-bad:
	@status=0; \
	for check in flat-timing-bad clock-report-bad scan-sim-bad xcheck-bad diode-joins-cases base-check-bad used-spares-bad; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Netlists and estimated parasitics of both levels, with the placed
# partition's views at the top. This reads the databases as they stand and
# never starts the flow.
check-dry-run-views:
	@mkdir -p $(CHECK_VIEWS)
	@env LEVEL=solve_part STAGE_DB=$(OUT_ROOT)/solve_part/$(CHECK_DRY_STAGE).odb CORNER="$(CHECK_CORNERS)" \
		VIEWS_OUT=$(CHECK_VIEWS)/solve_part \
		$(OPENROAD) scripts/dry_run_views.tcl > $(CHECK_VIEWS)/solve_part.log 2>&1 \
		|| { tail -20 $(CHECK_VIEWS)/solve_part.log; exit 1; }
	@env LEVEL=atria_ics STAGE_DB=$(OUT_ROOT)/atria_ics/$(CHECK_DRY_STAGE).odb CORNER="$(CHECK_CORNERS)" \
		VIEWS_OUT=$(CHECK_VIEWS)/atria_ics PART_LEF=$(OUT_ROOT)/solve_part/solve_part.lef \
		PART_LIB_SLOW=$(OUT_ROOT)/solve_part/solve_part_slow.lib \
		PART_LIB_TYP=$(OUT_ROOT)/solve_part/solve_part_typ.lib \
		PART_LIB_FAST=$(OUT_ROOT)/solve_part/solve_part_fast.lib \
		$(OPENROAD) scripts/dry_run_views.tcl > $(CHECK_VIEWS)/atria_ics.log 2>&1 \
		|| { tail -20 $(CHECK_VIEWS)/atria_ics.log; exit 1; }
	@echo "views of both levels from $(CHECK_DRY_STAGE).odb in $(CHECK_VIEWS)"

# Flat timing: one sta session for each mode and corner, each judging setup
# and hold, then the summary.
# Arguments: output folder, extra environment, partition SPEF of a corner.
define check_flat_timing
	@rm -rf $(1)
	@mkdir -p $(1)
	@for session in func:slow func:fast shift:slow shift:fast; do \
		mode=$${session%:*}; corner=$${session#*:}; \
		env MODE=$$mode CORNER=$$corner CLOCK_TREE=$(CHECK_CLOCK_TREE) \
			TOP_NETLIST=$(CHECK_TOP_NETLIST) PART_NETLIST=$(CHECK_PART_NETLIST) \
			TOP_SPEF=$(call check_top_spef,$$corner) PART_SPEF=$(3) \
			SUMMARY=$(1)/$${mode}_$$corner.txt PATHS=$(1)/$${mode}_$${corner}_paths.rpt $(2) \
			$(CHECK_STA) scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 \
			|| echo "sta stopped in $$mode at $$corner, see $(1)/$${mode}_$$corner.log"; \
	done
endef

flat-timing: $(CHECK_INPUTS)
	$(call check_flat_timing,$(CHECKS_OUT)/flat_timing,,$(call check_part_spef,$$corner))
	@$(PYTHON) scripts/flat_timing.py $(CHECKS_OUT)/flat_timing --label "$(CHECK_LABEL)"

# The bad input drops every hundredth net from the partition's parasitics and
# raises the setup and hold uncertainties of clk past its period
FLAT_BAD = $(CHECKS_OUT)/flat_timing_bad
flat-timing-bad: $(CHECK_INPUTS)
	@mkdir -p $(FLAT_BAD)/spef
	@for corner in slow fast; do \
		awk -f tests/cases/flat_timing_bad/drop_nets.awk $(call check_part_spef,$$corner) \
			> $(FLAT_BAD)/spef/solve_part_$$corner.spef || exit 1; \
	done
	$(call check_flat_timing,$(FLAT_BAD)/run,SDC=tests/cases/flat_timing_bad/atria_ics.sdc,$(FLAT_BAD)/spef/solve_part_$$corner.spef)
	@if $(PYTHON) scripts/flat_timing.py $(FLAT_BAD)/run --label "bad input" > $(FLAT_BAD)/result.txt; then \
		cat $(FLAT_BAD)/result.txt; echo "flat timing passed a bad input"; exit 1; \
	fi
	@tail -1 $(FLAT_BAD)/result.txt
	@for fault in "drivers without parasitics" "func setup at slow: WNS -" "func hold at slow: WNS -"; do \
		grep -q "$$fault" $(FLAT_BAD)/result.txt || { echo "flat timing missed: $$fault"; exit 1; }; \
	done
	@echo "flat timing failed the bad input on both planted faults, see $(FLAT_BAD)/result.txt"

# Clock insertion and skew at every corner in one session
clock-report: $(CHECK_INPUTS)
	@mkdir -p $(CHECKS_OUT)/clock_report
	@env TOP_NETLIST=$(CHECK_TOP_NETLIST) PART_NETLIST=$(CHECK_PART_NETLIST) $(CHECK_SPEF_ENV) \
		CORNERS="$(CHECK_CORNERS)" LABEL="$(CHECK_LABEL)" USED_SPARES=$(USED_SPARES) PYTHON=$(PYTHON) \
		$(CHECK_STA) scripts/clock_report.tcl > $(CHECKS_OUT)/clock_report/report.log 2>&1; \
		status=$$?; \
		if grep -q "^clock report " $(CHECKS_OUT)/clock_report/report.log; then \
			sed -n '/^clock /,$$p' $(CHECKS_OUT)/clock_report/report.log; \
		else \
			tail -3 $(CHECKS_OUT)/clock_report/report.log; echo "clock report FAIL: sta stopped"; exit 1; \
		fi; \
		grep -q "^clock report PASS" $(CHECKS_OUT)/clock_report/report.log && exit $$status; exit 1

# The bad input takes the clock off a ring flop and off the tag SRAM
CLOCK_BAD = $(CHECKS_OUT)/clock_report_bad
clock-report-bad: $(CHECK_INPUTS)
	@mkdir -p $(CLOCK_BAD)
	@sed -f tests/cases/clock_report_bad/atria_ics.sed $(CHECK_TOP_NETLIST) > $(CLOCK_BAD)/atria_ics.v
	@! cmp -s $(CHECK_TOP_NETLIST) $(CLOCK_BAD)/atria_ics.v || { echo "the bad clock edit changed nothing"; exit 1; }
	@if env TOP_NETLIST=$(CLOCK_BAD)/atria_ics.v PART_NETLIST=$(CHECK_PART_NETLIST) $(CHECK_SPEF_ENV) \
		CORNERS="$(CHECK_CORNERS)" LABEL="bad input" \
		$(CHECK_STA) scripts/clock_report.tcl > $(CLOCK_BAD)/report.log 2>&1; then \
		tail -5 $(CLOCK_BAD)/report.log; echo "clock report passed a bad input"; exit 1; \
	fi
	@tail -1 $(CLOCK_BAD)/report.log
	@for sink in 'u_ring/segment\[50\]' 'u_lookup/u_tags/u_macro/A_CLK'; do \
		grep "sinks have no clock arrival" $(CLOCK_BAD)/report.log | grep -q "$$sink" \
			|| { echo "clock report missed the unclocked $$sink"; exit 1; }; \
	done
	@echo "clock report failed the bad input on both unclocked sinks, see $(CLOCK_BAD)/report.log"

# Scan shift through all seven chains
CHECK_SCAN_ARGS = --top-netlist $(CHECK_TOP_NETLIST) --part-netlist $(CHECK_PART_NETLIST) \
	--top-log $(CHECK_TOP_LOG) --part-log $(CHECK_PART_LOG) $(CHECK_USED_SPARES)
scan-sim: $(CHECK_INPUTS)
	@$(PYTHON) tests/scan/run_scan.py $(CHECK_SCAN_ARGS) --out $(CHECKS_OUT)/scan --label "$(CHECK_LABEL)"

# The bad input breaks chain 6 and the core reset synchronizer's scan bypass
SCAN_BAD = $(CHECKS_OUT)/scan_bad
scan-sim-bad: $(CHECK_INPUTS)
	@mkdir -p $(SCAN_BAD)
	@if $(PYTHON) tests/scan/run_scan.py $(CHECK_SCAN_ARGS) --patches tests/cases/scan_sim_bad \
		--out $(SCAN_BAD) --label "bad input" > $(SCAN_BAD)/result.txt; then \
		cat $(SCAN_BAD)/result.txt; echo "scan sim passed a bad input"; exit 1; \
	fi
	@tail -1 $(SCAN_BAD)/result.txt
	@for fault in "chain 6: .* flops shifted" "a reset pin was asserted"; do \
		grep -q "$$fault" $(SCAN_BAD)/result.txt || { echo "scan sim missed: $$fault"; exit 1; }; \
	done
	@echo "scan sim failed the bad input on both planted faults, see $(SCAN_BAD)/result.txt"

# Four-state reset simulation of the RTL, or of an ECO's patched copy
XCHECK_RTL ?= rtl
xcheck:
	@$(PYTHON) tests/xcheck/run_xcheck.py --rtl $(XCHECK_RTL) --out $(CHECKS_OUT)/xcheck

# The bad input is the RTL with the reset of the output buffer's read pointer removed
XCHECK_BAD = $(CHECKS_OUT)/xcheck_bad
xcheck-bad:
	@mkdir -p $(XCHECK_BAD)
	@if $(PYTHON) tests/xcheck/run_xcheck.py --patches tests/cases/xcheck_bad --out $(XCHECK_BAD) \
		--label "bad input" > $(XCHECK_BAD)/result.txt; then \
		cat $(XCHECK_BAD)/result.txt; echo "xcheck passed a bad input"; exit 1; \
	fi
	@tail -1 $(XCHECK_BAD)/result.txt
	@grep -q "unknown ob_hit" $(XCHECK_BAD)/result.txt || { echo "xcheck missed the unknown ob_hit"; exit 1; }
	@echo "xcheck failed the bad input on the unknown ob_hit, see $(XCHECK_BAD)/result.txt"

# Floorplan targets on the routed databases of both levels: partition
# utilization, channel widths, pins, macro places, scan chains and layers.
# Its bad input is check-floorplan-bad, in CI.
floorplan-final:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for entry in solve_part:$(LAYOUT_solve_part) atria_ics:$(CHECK_TOP_LAYOUT); do \
		level=$${entry%%:*}; \
		used=; [ $$level = atria_ics ] && used="$(CHECK_USED_SPARES)"; \
		openroad -python -exit -threads $(THREADS) scripts/check_floorplan.py --level $$level \
			--db $${entry#*:}/final.odb --settings flow/settings_$$level.tcl $$used \
			> $(CHECKS_OUT)/floorplan_$$level.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL|check_floorplan)|^  (core|channel|utilization|spares of)" $(CHECKS_OUT)/floorplan_$$level.log; \
	done; \
	exit $$status

# Used spares: tied.txt names two spare flops and an inverter of the
# engine's island that are still tied, ones that release 1.2's ECO leaves
# free, and the clock report sees the second flop moved onto a gated clock
# branch. unknown.txt names a spare that is not there and one under another
# cell.
USED_BAD = $(CHECKS_OUT)/used_spares_bad
used-spares-bad: $(CHECK_INPUTS)
	@mkdir -p $(USED_BAD)
	@for listing in tied unknown; do \
		if openroad -python -exit -threads $(THREADS) scripts/check_floorplan.py --level atria_ics \
			--db $(LAYOUT_atria_ics)/final.odb --settings flow/settings_atria_ics.tcl \
			--used-spares tests/cases/used_spares/$$listing.txt > $(USED_BAD)/floorplan_$$listing.log 2>&1; then \
			cat $(USED_BAD)/floorplan_$$listing.log; echo "check_floorplan passed the used-spare list $$listing.txt"; exit 1; \
		fi; \
	done
	@for fault in "tied:spare_engine_23/CLK is used but still tied" "tied:spare_engine_29/A is used but still tied" \
		"tied:spare_engine_29 is used but drives no load" "unknown:spare_engine_99 (line 4) is not in the design" \
		"unknown:spare_engine_29 (line 3) is a sg13g2_inv_1 in the design, listed as"; do \
		grep -qF "FAIL spares: $${fault#*:}" $(USED_BAD)/floorplan_$${fault%%:*}.log \
			|| { echo "check_floorplan missed: $${fault#*:}"; exit 1; }; \
	done
	@tail -qn1 $(USED_BAD)/floorplan_tied.log $(USED_BAD)/floorplan_unknown.log
	@sed -f tests/cases/used_spares/gated.sed $(CHECK_TOP_NETLIST) > $(USED_BAD)/atria_ics.v
	@! cmp -s $(CHECK_TOP_NETLIST) $(USED_BAD)/atria_ics.v || { echo "the gated clock edit changed nothing"; exit 1; }
	@if env TOP_NETLIST=$(USED_BAD)/atria_ics.v PART_NETLIST=$(CHECK_PART_NETLIST) $(CHECK_SPEF_ENV) \
		CORNERS="$(CHECK_CORNERS)" LABEL="bad input" USED_SPARES=tests/cases/used_spares/tied.txt PYTHON=$(PYTHON) \
		$(CHECK_STA) scripts/clock_report.tcl > $(USED_BAD)/clock_report.log 2>&1; then \
		tail -5 $(USED_BAD)/clock_report.log; echo "clock report passed the used-spare list tied.txt"; exit 1; \
	fi
	@for fault in "spare_engine_23/CLK is clocked from spare_engine_tie" "spare_engine_35/CLK is clocked from the clock gate"; do \
		grep -qF "used spare flop $$fault" $(USED_BAD)/clock_report.log || { echo "clock report missed: $$fault"; exit 1; }; \
	done
	@tail -1 $(USED_BAD)/clock_report.log
	@if $(PYTHON) tests/scan/run_scan.py $(CHECK_SCAN_ARGS) --used-spares tests/cases/used_spares/tied.txt \
		--out $(USED_BAD)/scan --label "bad input" > $(USED_BAD)/scan.txt; then \
		cat $(USED_BAD)/scan.txt; echo "scan sim passed the used-spare list tied.txt"; exit 1; \
	fi
	@for fault in "used spare flop spare_engine_23 .*outside the scan chains" "a reset pin was asserted"; do \
		grep -q "$$fault" $(USED_BAD)/scan.txt || { echo "scan sim missed: $$fault"; exit 1; }; \
	done
	@tail -1 $(USED_BAD)/scan.txt
	@echo "floorplan check, clock report and scan sim failed the used-spare lists on every planted fault, see $(USED_BAD)"

# Smallest slew and capacitance margins of each level at slow, on sign-off's
# own parasitics. A report, which fails only when it cannot be made.
electrical-margins: $(call check_top_spef,slow) $(call check_part_spef,slow)
	@mkdir -p $(CHECKS_OUT)/electrical_margins
	@env LEVEL=solve_part NETLIST=$(CHECK_PART_NETLIST) SPEF=$(call check_part_spef,slow) SDC=constraints/solve_part.sdc \
		REPORT=$(CHECKS_OUT)/electrical_margins/solve_part.txt \
		$(CHECK_STA) scripts/electrical_margins.tcl > $(CHECKS_OUT)/electrical_margins/solve_part.log 2>&1 \
		|| { tail -5 $(CHECKS_OUT)/electrical_margins/solve_part.log; exit 1; }
	@env LEVEL=atria_ics NETLIST=$(CHECK_TOP_NETLIST) SPEF=$(call check_top_spef,slow) SDC=constraints/atria_ics.sdc \
		PART_LIB=$(PART_FINAL)/solve_part_slow.lib REPORT=$(CHECKS_OUT)/electrical_margins/atria_ics.txt \
		$(CHECK_STA) scripts/electrical_margins.tcl > $(CHECKS_OUT)/electrical_margins/atria_ics.log 2>&1 \
		|| { tail -5 $(CHECKS_OUT)/electrical_margins/atria_ics.log; exit 1; }
	@cat $(CHECKS_OUT)/electrical_margins/solve_part.txt $(CHECKS_OUT)/electrical_margins/atria_ics.txt

# Diode joins at the partition's inputs, on the routed partition's DEF: from
# each input pin's layer upward, no gate behind the pin is reached without
# the pin's diode, as the partition's abstract states. Its cases, a diode
# joined on Metal2 and one joined only through Metal3, run in CI.
DIODE_JOIN_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
diode-joins: $(LAYOUT_solve_part)/final.def
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/diode_joins.py --def $< $(DIODE_JOIN_LEFS) --label "$(CHECK_LABEL)" \
		> $(CHECKS_OUT)/diode_joins.txt; status=$$?; tail -2 $(CHECKS_OUT)/diode_joins.txt; exit $$status

diode-joins-cases:
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/diode_joins.py --def tests/cases/diode_joins/good.def $(DIODE_JOIN_LEFS) --label "good case" \
		|| { echo "diode joins failed its good case"; exit 1; }
	@if $(PYTHON) scripts/diode_joins.py --def tests/cases/diode_joins/bad.def $(DIODE_JOIN_LEFS) --label "bad case" \
		> $(CHECKS_OUT)/diode_joins_bad.txt 2>&1; then \
		cat $(CHECKS_OUT)/diode_joins_bad.txt; echo "diode joins passed its bad case"; exit 1; \
	fi
	@grep -q "reaches gate_1/A through Metal2 and below without its diode" $(CHECKS_OUT)/diode_joins_bad.txt \
		|| { cat $(CHECKS_OUT)/diode_joins_bad.txt; echo "diode joins missed the diode joined through Metal3"; exit 1; }
	@tail -1 $(CHECKS_OUT)/diode_joins_bad.txt
	@echo "diode joins failed the bad case on the diode joined through Metal3"

# A build's stage databases against the release's list, in the list's order
# up to BASE_UPTO. The metal-only ECO starts from the top's layout after its
# antenna stage, with the partition's views and GDS, so the default holds
# every entry through the top's GDS. It reads the build and never starts the
# flow.
BASE_BUILD ?= $(OUT_ROOT)
BASE_LIST ?= runs/release-2.0.1/checksums.txt
BASE_UPTO ?= atria_ics:final.gds
base-check:
	@$(PYTHON) scripts/base_check.py --build $(BASE_BUILD) --list $(BASE_LIST) --upto $(BASE_UPTO) \
		--out $(CHECKS_OUT)/base_check.txt

# The bad case is the release's first partition stages against a build whose
# place.odb has two words mirrored, and an empty build folder
BASE_BAD = $(CHECKS_OUT)/base_check_bad
base-check-bad:
	@mkdir -p $(BASE_BAD)/empty
	@if $(PYTHON) scripts/base_check.py --build tests/cases/base_check_bad/build.txt \
		--list tests/cases/base_check_bad/release.txt --upto solve_part:cts_tree.odb --out $(BASE_BAD)/list.txt > /dev/null; then \
		cat $(BASE_BAD)/list.txt; echo "base check passed a bad list"; exit 1; \
	fi
	@grep -q "FAIL: first difference at solve_part place.odb, fingerprint parts that differ: instances (" $(BASE_BAD)/list.txt \
		|| { cat $(BASE_BAD)/list.txt; echo "base check missed the mirrored words at solve_part place.odb"; exit 1; }
	@if $(PYTHON) scripts/base_check.py --build $(BASE_BAD)/empty \
		--list tests/cases/base_check_bad/release.txt --upto solve_part:cts_tree.odb --out $(BASE_BAD)/empty.txt > /dev/null; then \
		cat $(BASE_BAD)/empty.txt; echo "base check passed an empty build"; exit 1; \
	fi
	@grep -q "FAIL: first difference at solve_part synth.v, missing in $(BASE_BAD)/empty/solve_part/synth.v" $(BASE_BAD)/empty.txt \
		|| { cat $(BASE_BAD)/empty.txt; echo "base check missed the missing synth.v"; exit 1; }
	@$(PYTHON) scripts/base_check.py --build tests/cases/base_check_bad/routed_bytes.txt \
		--list tests/cases/base_check_bad/routed_release.txt --upto solve_part:final.gds --out $(BASE_BAD)/bytes.txt > /dev/null \
		|| { cat $(BASE_BAD)/bytes.txt; echo "base check failed databases that differ in their bytes alone"; exit 1; }
	@if $(PYTHON) scripts/base_check.py --build tests/cases/base_check_bad/routed_layout.txt \
		--list tests/cases/base_check_bad/routed_release.txt --upto solve_part:final.gds --out $(BASE_BAD)/layout.txt > /dev/null; then \
		cat $(BASE_BAD)/layout.txt; echo "base check passed a changed layout"; exit 1; \
	fi
	@grep -q "FAIL: first difference at solve_part grt.odb, fingerprint parts that differ: wires (" $(BASE_BAD)/layout.txt \
		|| { cat $(BASE_BAD)/layout.txt; echo "base check missed the wires of solve_part grt.odb"; exit 1; }
	@if $(PYTHON) scripts/base_check.py --build tests/cases/base_check_bad/routed_unprinted.txt \
		--list tests/cases/base_check_bad/routed_release.txt --upto solve_part:final.gds --out $(BASE_BAD)/unprinted.txt > /dev/null; then \
		cat $(BASE_BAD)/unprinted.txt; echo "base check passed a database without a fingerprint"; exit 1; \
	fi
	@grep -q "FAIL: first difference at solve_part grt.odb, the build has no fingerprint of it (" $(BASE_BAD)/unprinted.txt \
		|| { cat $(BASE_BAD)/unprinted.txt; echo "base check missed the fingerprint that grt.odb lacks"; exit 1; }
	@echo "base check failed the bad list at solve_part place.odb, the empty build at its synth.v, the changed wires and the missing fingerprint at solve_part grt.odb, and passed the databases that differ in bytes alone, see $(BASE_BAD)"
