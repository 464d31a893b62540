# OWN CHECKS FOR THE TOP'S MUTANT SURVIVORS
# The scheduler walk covers survivors 6, 18, 22 and 28. Survivor 11 is
# covered by tb/result_merge_checks.sv, which the bench target binds into
# every top bench run.
REACH_DIR := build/mutant_reach
REACH_TOP := scheduler_reach_tb
REACH_THREADS ?= 2

# Bad inputs, each with the survivors whose facts must fail on it
REACH_BAD_CASES := scheduler_sum_order:6,22,28 scheduler_pair_order:18
MERGE_BAD_CASE := group_nexthop_held
MERGE_BAD_RUN := test=workload,seed=1

.PHONY: mutant-reach mutant-reach-selftest

# reach_walk(DIR, SCHEDULER): the walk built on one scheduler source, its log in DIR/reach.log
define reach_walk
	mkdir -p $(1)
	verilator --binary -j $(REACH_THREADS) --threads 1 -Wno-fatal --top-module $(REACH_TOP) \
	  --Mdir $(1)/obj rtl/lpm_pkg.sv $(2) tb/scheduler_reach_tb.sv > $(1)/build.log 2>&1 || \
	  { tail -n 40 $(1)/build.log; exit 1; }
	$(1)/obj/V$(REACH_TOP) > $(1)/reach.log 2>&1; echo "exit status $$?" >> $(1)/reach.log
endef

mutant-reach:
	rm -rf $(REACH_DIR)/rtl
	$(call reach_walk,$(REACH_DIR)/rtl,rtl/lpm_bank_scheduler.sv)
	@cat $(REACH_DIR)/rtl/reach.log
	@grep -q '^exit status 0$$' $(REACH_DIR)/rtl/reach.log && \
	  [ "$$(grep -v -e '^- ' -e '^exit status' $(REACH_DIR)/rtl/reach.log | tail -n 1)" = "BENCH PASS" ] && \
	  ! grep -q -e '%Error' -e 'FACT FAILS' $(REACH_DIR)/rtl/reach.log

# Each bad input must fail, and with the message of each fact it breaks.
# The merge check must fail on a top bench run with a patched group copy.
mutant-reach-selftest:
	@failed=0; \
	for case in $(REACH_BAD_CASES); do \
	  name=$${case%%:*}; dir=$(REACH_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/src/rtl; \
	  cp rtl/lpm_bank_scheduler.sv $$dir/src/rtl/; \
	  patch -s -p1 --no-backup-if-mismatch -d $$dir/src < tests/cases/$$name.patch || exit 1; \
	  $(MAKE) -s -f mk/mutant_reach.mk reach-case REACH_CASE_DIR=$$dir || exit 1; \
	  result=caught; \
	  if grep -q '^exit status 0$$' $$dir/reach.log || ! grep -q '%Error' $$dir/reach.log; then result=missed; fi; \
	  for survivor in $$(echo $${case#*:} | tr , ' '); do \
	    grep -q "^FACT FAILS .*: survivor $$survivor:" $$dir/reach.log || result=missed; \
	  done; \
	  printf '%-7s %-22s %s\n' $$result $$name "$$(grep '^FACT FAILS' $$dir/reach.log | sed 's/^FACT FAILS [^:]*: //; s/:.*//' | paste -sd, - | sed 's/,/, /g')"; \
	  [ $$result = caught ] || failed=1; \
	done; \
	dir=$(REACH_DIR)/$(MERGE_BAD_CASE); \
	rm -rf $$dir; mkdir -p $$dir; cp -r rtl model tb designs mk $$dir/; \
	patch -s -p1 --no-backup-if-mismatch -d $$dir < tests/cases/$(MERGE_BAD_CASE).patch || exit 1; \
	$(MAKE) -s -C $$dir -f mk/bench.mk build/bench/obj/Vdalmatian_lpm_tb || exit 1; \
	log=$$dir/build/bench/$(MERGE_BAD_RUN).log; \
	$$dir/build/bench/obj/Vdalmatian_lpm_tb $$(echo "+$(MERGE_BAD_RUN)" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	result=caught; \
	if [ $$status -eq 0 ] || ! grep -q '%Error.*result merge: pipe [0-3] merged next hop .* with merged valid low' $$log; then result=missed; fi; \
	printf '%-7s %-22s %s\n' $$result $(MERGE_BAD_CASE) "$$(grep -m 1 'result merge: pipe' $$log | sed 's/.*result merge/result merge/')"; \
	[ $$result = caught ] || failed=1; \
	exit $$failed

.PHONY: reach-case
reach-case:
	$(call reach_walk,$(REACH_CASE_DIR),$(REACH_CASE_DIR)/src/rtl/lpm_bank_scheduler.sv)
