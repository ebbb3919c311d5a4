# Lockstep comparison with release 1.2's RTL, included from the Makefile

LOCKSTEP_OUT := $(OUT_ROOT)/lockstep
LOCKSTEP_REFERENCE := tests/reference/rtl_1.2
LOCKSTEP_REFERENCE_FILES = $(addprefix $(LOCKSTEP_REFERENCE)/,$(shell grep -v '^[#]' $(LOCKSTEP_REFERENCE)/files.txt))
LOCKSTEP_REFERENCE_COMMIT ?= v1.2
LOCKSTEP_SEEDS ?= 1,2,3,4,5,6
LOCKSTEP_CYCLES ?= 250000
LOCKSTEP_RING_NS ?= 20,27.3,40,23.1,33.7,20.9

LOCKSTEP_MODELS := tb/models/sg13g2_slgcp_1.v $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
LOCKSTEP_BENCH := tb/atria_tb_pkg.sv tests/lockstep/lockstep_tb.sv
LOCKSTEP_DATA := $(addprefix tests/cases/,config_words.hex changed_word.hex table_states.hex currents.hex)

# The bench beside the RTL of a design file ($(2)) in folder $(1). The
# delays of the bench are real-valued on purpose, so ZERODLY is off.
define lockstep_build
	@mkdir -p $(1)/obj
	@echo "verilate lockstep bench in $(1)"
	@verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY +define+FUNCTIONAL \
		flow/lint.vlt -Mdir $(1)/obj --top-module lockstep_tb -o lockstep_tb \
		$(LOCKSTEP_MODELS) $(call rtl_files,$(2)) $(LOCKSTEP_REFERENCE_FILES) $(LOCKSTEP_BENCH) \
		> $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; echo "failed, see $(1)/build.log"; exit 1; }
endef

.PHONY: lockstep lockstep-bad lockstep-repaired lockstep-formal lockstep-formal-bad lockstep-reference

$(LOCKSTEP_OUT)/obj/lockstep_tb: design.json $(call rtl_files,design.json) $(LOCKSTEP_REFERENCE)/files.txt \
		$(LOCKSTEP_REFERENCE_FILES) $(LOCKSTEP_BENCH) $(LOCKSTEP_MODELS) tests/lockstep/lockstep.mk
	$(call lockstep_build,$(LOCKSTEP_OUT),design.json)

lockstep: $(LOCKSTEP_OUT)/obj/lockstep_tb $(LOCKSTEP_DATA)
	$(PYTHON) tests/lockstep/run_lockstep.py --binary $< --logs $(LOCKSTEP_OUT)/logs --jobs $(THREADS) \
		--seeds $(LOCKSTEP_SEEDS) --cycles $(LOCKSTEP_CYCLES) --ring-ns $(LOCKSTEP_RING_NS)

# A copy of the RTL whose results reach the output block one cycle late
# must fail on ob_valid
LOCKSTEP_BAD := $(OUT_ROOT)/lockstep-bad
LOCKSTEP_BAD_PATCH := tests/cases/lockstep_bad/ob_valid_delay.patch

$(LOCKSTEP_BAD)/src/design.json: $(LOCKSTEP_BAD_PATCH) scripts/eco_source.py design.json $(call rtl_files,design.json)
	$(PYTHON) scripts/eco_source.py --patch $(LOCKSTEP_BAD_PATCH) --out $(LOCKSTEP_BAD)/src

$(LOCKSTEP_BAD)/obj/lockstep_tb: $(LOCKSTEP_BAD)/src/design.json $(LOCKSTEP_REFERENCE_FILES) $(LOCKSTEP_BENCH) \
		$(LOCKSTEP_MODELS) tests/lockstep/lockstep.mk
	$(call lockstep_build,$(LOCKSTEP_BAD),$(LOCKSTEP_BAD)/src/design.json)

lockstep-bad: $(LOCKSTEP_BAD)/obj/lockstep_tb $(LOCKSTEP_DATA)
	$(PYTHON) tests/lockstep/run_lockstep.py --binary $< --logs $(LOCKSTEP_BAD)/logs --jobs $(THREADS) \
		--seeds 1 --cycles 60000 --expect-mismatch ob_valid

# A core reset held while software runs its start-up, where the design and
# release 1.2 are meant to differ: both must be seen to part on ring_out,
# with the update and the capture that differ counted
lockstep-repaired: $(LOCKSTEP_OUT)/obj/lockstep_tb $(LOCKSTEP_DATA)
	$(PYTHON) tests/lockstep/run_lockstep.py --binary $< --logs $(LOCKSTEP_OUT)/repaired --jobs $(THREADS) \
		--seeds 1,2 --cycles 20000 --plusarg held_reset --expect-mismatch ring_out --expect-event "repaired updates" --expect-event "repaired captures"

# Equivalence with the reference under eqy. It takes far longer than CI
# allows, so it runs only by hand.
LOCKSTEP_FORMAL_TIMEOUT ?= 3600

lockstep-formal: design.json $(call rtl_files,design.json) $(LOCKSTEP_REFERENCE_FILES)
	$(PYTHON) tests/lockstep/formal.py --out $(LOCKSTEP_OUT)/formal --jobs $(THREADS) \
		--timeout $(LOCKSTEP_FORMAL_TIMEOUT)

# eqy stops on the delayed copy at partitioning, where ob_voltage matches
# two nets, so the target asks only that no proof results
lockstep-formal-bad: $(LOCKSTEP_BAD)/src/design.json $(LOCKSTEP_REFERENCE_FILES)
	@if $(PYTHON) tests/lockstep/formal.py --design $< --out $(LOCKSTEP_BAD)/formal --jobs $(THREADS) \
		--timeout $(LOCKSTEP_FORMAL_TIMEOUT) > $(LOCKSTEP_BAD)/formal.log 2>&1; then \
		cat $(LOCKSTEP_BAD)/formal.log; echo "the proof passed a copy with a delayed ob_valid"; exit 1; \
	fi
	@grep -q "^formal: no proof" $(LOCKSTEP_BAD)/formal.log || \
		{ cat $(LOCKSTEP_BAD)/formal.log; echo "the proof did not run on the delayed copy"; exit 1; }
	@grep "^formal: no proof" $(LOCKSTEP_BAD)/formal.log
	@echo "no proof on the delayed copy, see $(LOCKSTEP_BAD)/formal.log"

# The committed reference against a fresh copy from the release's tag. A
# checkout without the tag fails here.
lockstep-reference:
	$(PYTHON) scripts/reference_rtl.py --commit $(LOCKSTEP_REFERENCE_COMMIT) --out $(LOCKSTEP_OUT)/reference
	diff -r $(LOCKSTEP_REFERENCE) $(LOCKSTEP_OUT)/reference
	@echo "$(LOCKSTEP_REFERENCE) is what $(LOCKSTEP_REFERENCE_COMMIT) gives"
