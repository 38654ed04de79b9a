SIM_EXE := poppy
SIM_THREADS := 2

# a generated bench, in four states from unknown registers and memories
# $(1) file list, $(2) bench top, $(3) log
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1

# one run of the top-level bench in four states
# $(1) file list, $(2) run, $(3) seed, $(4) log
bench_run = $(SIM_EXE) sim -f $(1) --top binner_tb --seed $(3) +test=$(2) +seed=$(3) \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(4) 2>&1
