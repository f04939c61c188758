# Invariant assertions of the top-level bench (tb/rob_invariants.sv)
#
# They read signals inside the design, which the sign-off bench may not, so
# they are built only here, with ROB_INVARIANTS. runs/mutants.rst tells which
# equivalent mutants they stand behind.

BENCH_INVARIANTS_SIMS ?= poppy verilator
BENCH_INVARIANTS_JOBS ?= 3
# Runs by their +test name, all when empty
BENCH_INVARIANTS_RUNS ?=

.PHONY: bench-invariants bench-invariants-one bench-invariants-bad

# Every run of the bench on the RTL, with the assertions, in each simulator
bench-invariants:
	tools/bench_invariants.sh good --sims "$(BENCH_INVARIANTS_SIMS)" --jobs $(BENCH_INVARIANTS_JOBS) \
	    $(if $(BENCH_INVARIANTS_RUNS),--runs "$(BENCH_INVARIANTS_RUNS)")

# The same in the first simulator alone, for the sign-off faults
bench-invariants-one:
	tools/bench_invariants.sh good --sims "$(firstword $(BENCH_INVARIANTS_SIMS))" --jobs $(BENCH_INVARIANTS_JOBS) \
	    $(if $(BENCH_INVARIANTS_RUNS),--runs "$(BENCH_INVARIANTS_RUNS)")

# Each case of tests/cases/invariant_*/ patches a copy of rtl/ under
# build/invariants/bad/ and must make its assertion fire
bench-invariants-bad:
	@if tools/bench_invariants.sh bad; then \
	  echo "bench-invariants-bad: each assertion fired on its bad case, as it should"; \
	else echo "bench-invariants-bad: an assertion did not fire on its bad case"; exit 1; fi
