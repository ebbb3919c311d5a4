# Extra bench of the solve partition at its own pins, included from the Makefile

EXTRA_BENCH_OUT := $(OUT_ROOT)/extra_bench

.PHONY: extra-bench extra-bench-mutants

extra-bench:
	$(PYTHON) tests/extra_bench/run_extra_bench.py --out $(EXTRA_BENCH_OUT)/bench --threads $(THREADS)

# Each mutation in tests/cases/mutants on its own copy of the RTL, with the
# unmutated copy beside them
extra-bench-mutants:
	$(PYTHON) tests/extra_bench/run_extra_bench.py --mutants --out $(EXTRA_BENCH_OUT)/mutants --threads $(THREADS)
