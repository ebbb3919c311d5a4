# Release 1.2: the metal-only ECO on release 1.1's routed top, included from
# the Makefile

ECO1 := $(OUT_ROOT)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_BASE := $(LAYOUT_atria_ics)/final.odb
ECO1_ENV = $(atria_ics_ENV) ECO_DIR=$(ECO1) ECO_OUT=$(ECO1) USED_SPARES=eco/eco1_spares.txt
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: eco1-source eco1 signoff-eco1 ci-signoff-eco1 eco1-checks antenna-strict-eco1
eco1-source: $(ECO1_SRC)/design.json
eco1: $(ECO1)/final.gds $(ECO1)/changes.txt

# The patched copy of the RTL, bench and models
$(ECO1)/source.sha: FORCE
	$(call stamp,eco/eco1.patch scripts/eco_source.py design.json $(call rtl_files,design.json) \
		$(wildcard tb/*.sv tb/models/*.v model/*.py model/*.m model/*.sh))
$(ECO1_SRC)/design.json: $(ECO1)/source.sha
	$(PYTHON) scripts/eco_source.py --patch eco/eco1.patch --out $(ECO1_SRC)

# The patched RTL synthesised as the top was, for equivalence with the layout
$(ECO1)/synth.v: LEVEL := atria_ics
$(ECO1)/synth.v: $(ECO1_SRC)/design.json flow/synth.tcl flow/abc_delay.script
	$(call logged,env $(atria_ics_ENV) OUT=$(ECO1) RTL_FILES="$(call rtl_files,$(ECO1_SRC)/design.json)" \
		BLACKBOXES="$(BLACKBOXES_atria_ics)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) yosys -c flow/synth.tcl,$(ECO1)/logs/synth.log)

# The ECO starts from the released base only
$(ECO1)/base_check.txt: $(ECO1_BASE) $(OUT_ROOT)/atria_ics/final.gds $(PART_FINAL_VIEWS) scripts/base_check.py \
		scripts/stage_checksums.py runs/release-1.1/checksums.txt signoff/pending
	@mkdir -p $(ECO1)
	$(PYTHON) scripts/base_check.py --build $(OUT_ROOT) --list runs/release-1.1/checksums.txt \
		--upto atria_ics:final.gds --pending signoff/pending --out $@

# Parasitics of the base, one corner a session
$(ECO1)/base/slow.spef $(ECO1)/base/fast.spef &: LEVEL := atria_ics
$(ECO1)/base/slow.spef $(ECO1)/base/fast.spef &: $(ECO1_BASE) flow/eco_extract.tcl
	$(call eco_extract,$(ECO1_BASE),$(ECO1)/base,eco1)

# Spares rewired and the touched nets routed again
$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v &: LEVEL := atria_ics
$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v &: $(ECO1)/base_check.txt $(ECO1)/base/slow.spef \
		$(ECO1)/base/fast.spef eco/eco1.tcl eco/eco1_spares.txt $(COMMON) flow/settings_atria_ics.tcl constraints/atria_ics.sdc
	$(call logged,env $(ECO1_ENV) ECO_INPUT=$(ECO1_BASE) $(OPENROAD) eco/eco1.tcl,$(ECO1)/logs/eco1.log)
	@grep -E "^eco1" $(ECO1)/logs/eco1.log

# Cells, nets and masks that the ECO changed
$(ECO1)/changes.txt: $(ECO1)/final.def $(LAYOUT_atria_ics)/final.def scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py --base $(LAYOUT_atria_ics)/final.def --eco $(ECO1)/final.def \
		--lef $(TECH_LEF) --out $@

$(ECO1)/final.gds: $(ECO1)/final.def flow/gds.py $(GDS_atria_ics)
	$(PYTHON_EXE) flow/gds.py --def $< --top atria_ics --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LEFS_atria_ics) \
		--gds $(GDS_atria_ics) $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --out $@ > $(ECO1)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO1)/logs/gds.log; exit 1; }
	@tail -1 $(ECO1)/logs/gds.log

# Sign-off of the ECO on its own configuration, then the project's checks
# on the ECO'd top with the partition as released
signoff-eco1: $(ECO1)/synth.v eco1
	@status=0; \
	signoff run signoff/atria_ics_eco1.toml -j $(THREADS) $(if $(RECORD),--record) --out $(OUT_ROOT)/signoff-atria_ics_eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

eco1-checks:
	$(MAKE) --no-print-directory signoff-scripts CHECKS_OUT=$(ECO1)/checks CHECK_TOP_DIR=eco1 \
		CHECK_TOP_LAYOUT=$(ECO1) USED_SPARES=eco/eco1_spares.txt \
		XCHECK_RTL=$(ECO1_SRC)/rtl

# CI: the patched bench, coverage and mutants
ci-signoff-eco1: $(ECO1_SRC)/design.json
	$(SIGNOFF) signoff/atria_ics_eco1.toml --only design,bench,coverage,mutants --out $(CI_OUT)/atria_ics_eco1

# The strict antenna reading on the ECO'd top's GDS
antenna-strict-eco1: $(ECO1)/final.gds
	$(MAKE) --no-print-directory antenna-strict ANTENNA_LEVELS=atria_ics ANTENNA_STRICT=$(ECO1)/antenna_strict \
		ANTENNA_GDS_atria_ics=$(ECO1)/final.gds ANTENNA_DB_atria_ics="$(ECO1)/final.odb $(LAYOUT_solve_part)/final.odb"
