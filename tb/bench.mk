BENCH_BUILD := build/bench
BENCH_RUNS := workload return_stall ready_interleave end_then_request begin_in_flight \
  config overflow strips ring sensor reset_alone reset_cross
BENCH_SEED ?= 1

# every run of the top-level bench in Verilator, as sign-off builds it
$(BENCH_BUILD)/vbench: $(shell cat tb/bench.f)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module binner_tb -f tb/bench.f --Mdir $(BENCH_BUILD)/obj -o ../vbench \
	  > $(BENCH_BUILD)/build.log 2>&1

sim: $(BENCH_BUILD)/vbench
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_BUILD)/vbench +test=$$run +seed=$(BENCH_SEED) > $(BENCH_BUILD)/$$run.log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$$run.log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
