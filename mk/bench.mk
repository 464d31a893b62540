# BENCH
# Each entry of BENCH_RUNS is one run; commas separate its plusargs, so the
# run of "test=banks,seed=2" takes "+test=banks +seed=2". The same list is
# given as "+test=... +seed=..." strings under "bench" in the design file.
BENCH_RUNS := \
  test=workload,seed=1 \
  test=banks,seed=2 \
  test=updates,seed=3 \
  test=core_reset,seed=4 \
  test=fabric_reset,seed=5 \
  test=both_resets,seed=6 \
  test=ahb,seed=7 \
  test=drops,seed=8 \
  test=scan,seed=9 \
  test=protocol,seed=10 \
  test=lengths,seed=11 \
  test=bypass,seed=12

BENCH_DIR := build/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_TOP := dalmatian_lpm_tb
BENCH_PERIOD_NS := 0.833
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dalmatian_lpm.json"))["files"]))')
BENCH_MODELS := model/fakeram7_64x256.sv model/fakeram_256x128.sv model/ICGx1_ASAP7_75t_R.sv
# The result merge check reaches inside the top, which the sign-off bench may
# not do, so it is bound here and not listed in the design file.
BENCH_FILES := model/lpm_ref_model.sv tb/lpm_bench_pkg.sv tb/dalmatian_lpm_tb.sv tb/result_merge_checks.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)

# PARTITION BENCHES
# Each partition's own bench takes what the top cannot drive, a clear beat
# while the partition is in reset. Its runs are named PARTITION/RUN.
PARTITION_BENCH_RUNS := lpm_group/test=clear_in_reset lpm_root/test=clear_in_reset
partition_bench = $(BENCH_DIR)/$(1)/obj/V$(1)_tb
partition_sources = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))') \
  $(BENCH_MODELS) tb/$(1)_tb.sv

.PHONY: bench bench-build

bench-build: $(BENCH_OBJ)/V$(BENCH_TOP) $(call partition_bench,lpm_group) $(call partition_bench,lpm_root)

$(BENCH_OBJ)/V$(BENCH_TOP): $(BENCH_SOURCES) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_OBJ) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

define partition_bench_rule
$(call partition_bench,$(1)): $(call partition_sources,$(1)) mk/bench.mk
	@mkdir -p $(BENCH_DIR)/$(1)
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(1)_tb --Mdir $(BENCH_DIR)/$(1)/obj $(call partition_sources,$(1)) > $(BENCH_DIR)/$(1)/build.log 2>&1 || \
	  { tail -n 40 $(BENCH_DIR)/$(1)/build.log; exit 1; }
endef
$(foreach partition,lpm_group lpm_root,$(eval $(call partition_bench_rule,$(partition))))

# A run passes when its last line, Verilator's own closing lines aside, is
# BENCH PASS and it printed no BENCH FAIL, error or failed assertion.
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS) $(PARTITION_BENCH_RUNS); do \
	  binary=$(BENCH_OBJ)/V$(BENCH_TOP); \
	  case $$run in */*) binary=$(BENCH_DIR)/$${run%%/*}/obj/V$${run%%/*}_tb;; esac; \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $$binary $$(echo "+$${run#*/}" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '^\[[0-9]*\] %Error' $$log; then \
	    printf 'PASS  %-28s %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'FAIL  %-28s %6.2f s  (%s)\n' $$run $$seconds $$log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
