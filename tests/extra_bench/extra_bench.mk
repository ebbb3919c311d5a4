# Extra benches beside the locked one, included from the Makefile

EXTRA_BENCH_OUT := $(OUT_ROOT)/extra_bench

.PHONY: extra-bench extra-bench-mutants extra-bench-top extra-bench-top-old extra-bench-top-mutant

extra-bench:
	$(PYTHON) tests/extra_bench/run_extra_bench.py --out $(EXTRA_BENCH_OUT)/bench --threads $(THREADS)

# Each mutation in tests/cases/mutants on its own copy of the RTL, with the
# unmutated copy beside them
extra-bench-mutants:
	$(PYTHON) tests/extra_bench/run_extra_bench.py --mutants --out $(EXTRA_BENCH_OUT)/mutants --threads $(THREADS)

# Directed tests of the top at its ports, with the kit's models of
# lockstep.mk. Release 1.2's RTL lacks the repairs of the stamp write
# against a miss and of the start-up under a core reset, so there both
# tests must fail.
extra-bench-top:
	$(PYTHON) tests/extra_bench/run_top_bench.py --design design.json --out $(EXTRA_BENCH_OUT)/top \
		--threads $(THREADS) --models $(LOCKSTEP_MODELS)

extra-bench-top-old:
	$(PYTHON) tests/extra_bench/run_top_bench.py --rtl-list $(LOCKSTEP_REFERENCE)/files.txt \
		--out $(EXTRA_BENCH_OUT)/top-old --threads $(THREADS) --models $(LOCKSTEP_MODELS) \
		--expect-fail stamp_race,reset_startup

# signoff's top survivor 97 (the core reset never reaches the mailbox) on a
# patched copy of the RTL, where reset_startup must fail
TOP_MUTANT := $(EXTRA_BENCH_OUT)/top-mutant
extra-bench-top-mutant:
	$(PYTHON) scripts/eco_source.py --patch tests/cases/topbench_mutants/core_reset_ring_released.patch \
		--out $(TOP_MUTANT)/src
	$(PYTHON) tests/extra_bench/run_top_bench.py --design $(TOP_MUTANT)/src/design.json --out $(TOP_MUTANT)/run \
		--threads $(THREADS) --models $(LOCKSTEP_MODELS) --expect-fail reset_startup
