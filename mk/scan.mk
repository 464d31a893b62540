# SCAN SHIFT SIMULATION
# Each level's final netlist: the sign-off layout's if there is one, else
# the flow's. The top also takes the partitions' netlists, since it
# instantiates them as modules.
scan_netlist = $(firstword $(wildcard build/signoff/$(1)/layout/final.v) build/flow/$(1)/results/asap7/$(1)/base/6_final.v)
SCAN_GROUP_NETLIST ?= $(call scan_netlist,lpm_group)
SCAN_ROOT_NETLIST ?= $(call scan_netlist,lpm_root)
SCAN_TOP_NETLIST ?= $(call scan_netlist,dalmatian_lpm)
SCAN_DIR := build/scan_shift

.PHONY: scan-shift scan-shift-lpm_group scan-shift-lpm_root scan-shift-dalmatian_lpm scan-shift-lpm_group_eco scan-shift-dalmatian_lpm_eco scan-shift-selftest

# One level at a time, since each build takes three jobs
scan-shift:
	$(MAKE) --no-print-directory -j1 -k scan-shift-lpm_group scan-shift-lpm_root scan-shift-dalmatian_lpm

scan-shift-lpm_group:
	bash scripts/scan_shift.sh lpm_group $(SCAN_GROUP_NETLIST)

scan-shift-lpm_root:
	bash scripts/scan_shift.sh lpm_root $(SCAN_ROOT_NETLIST)

scan-shift-dalmatian_lpm:
	bash scripts/scan_shift.sh dalmatian_lpm $(SCAN_TOP_NETLIST) $(SCAN_ROOT_NETLIST) $(SCAN_GROUP_NETLIST)

# The ECO'd group keeps the frozen group's chains, and the ECO'd top is the
# frozen top with the ECO'd group in all four places.
SCAN_GROUP_ECO_NETLIST ?= $(firstword $(wildcard build/signoff/lpm_group_eco/layout/final.v) build/eco/layout/6_final.v)
SCAN_TOP_ECO_NETLIST ?= $(firstword $(wildcard build/signoff/dalmatian_lpm_eco/layout/final.v) \
  build/eco/top/results/asap7/dalmatian_lpm/base/6_final.v)

scan-shift-lpm_group_eco:
	SCAN_SHIFT_DIR=$(SCAN_DIR)/lpm_group_eco bash scripts/scan_shift.sh lpm_group $(SCAN_GROUP_ECO_NETLIST)

scan-shift-dalmatian_lpm_eco:
	SCAN_SHIFT_DIR=$(SCAN_DIR)/dalmatian_lpm_eco bash scripts/scan_shift.sh dalmatian_lpm $(SCAN_TOP_ECO_NETLIST) \
	  $(SCAN_ROOT_NETLIST) $(SCAN_GROUP_ECO_NETLIST)

# SELF-TEST
# Copies of the group netlist with one flop taken out of a chain and with one
# scan input tied low. The first must fail on the flop count, the second on
# the chain itself.
SCAN_SELFTEST := $(SCAN_DIR)/selftest

scan-shift-selftest:
	mkdir -p $(SCAN_SELFTEST)
	python3 scripts/scan_shift_netlist.py mutate shorten $(SCAN_GROUP_NETLIST) $(SCAN_SELFTEST)/shortened.v
	python3 scripts/scan_shift_netlist.py mutate break $(SCAN_GROUP_NETLIST) $(SCAN_SELFTEST)/broken.v
	SCAN_SHIFT_DIR=$(SCAN_SELFTEST)/shortened bash scripts/scan_shift.sh lpm_group $(SCAN_SELFTEST)/shortened.v \
	  > $(SCAN_SELFTEST)/shortened.log 2>&1; test $$? -eq 1
	SCAN_SHIFT_DIR=$(SCAN_SELFTEST)/broken bash scripts/scan_shift.sh lpm_group $(SCAN_SELFTEST)/broken.v \
	  > $(SCAN_SELFTEST)/broken.log 2>&1; test $$? -eq 1
	cat $(SCAN_SELFTEST)/shortened.log $(SCAN_SELFTEST)/broken.log
	grep -q '^sum of delays .*, FAIL$$' $(SCAN_SELFTEST)/shortened.log
	tail -n 1 $(SCAN_SELFTEST)/shortened.log | grep -q '^scan_shift lpm_group: FAIL'
	grep -q '^chain [0-9]*: FAIL' $(SCAN_SELFTEST)/broken.log
	tail -n 1 $(SCAN_SELFTEST)/broken.log | grep -q '^scan_shift lpm_group: FAIL'
	@echo "scan-shift-selftest: the simulation failed on the shortened and the broken chain, as expected"
