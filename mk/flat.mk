# FLAT TIMING ACROSS BOTH LEVELS
# Inputs and their defaults are those of scripts/flat_sta.sh, each one an environment
# variable (FLAT_TOP_NETLIST, FLAT_GROUP2_SPEF_SLOW and so on).
FLAT_BUILD := build/flat_sta

.PHONY: flat-sta flat-sta-eco flat-sta-selftest flat-sta-placed

flat-sta:
	bash scripts/flat_sta.sh

# The ECO group in all four places, from its own sign-off run
FLAT_ECO_GROUP := build/signoff/lpm_group_eco
flat-sta-eco:
	FLAT_OUT=$(FLAT_BUILD)_eco FLAT_GROUP_NETLIST=$(FLAT_ECO_GROUP)/layout/final.v \
	  FLAT_GROUP_SPEF_SLOW=$(FLAT_ECO_GROUP)/parasitics/SS.spef FLAT_GROUP_SPEF_FAST=$(FLAT_ECO_GROUP)/parasitics/FF.spef \
	  bash scripts/flat_sta.sh

# PLACED DATABASES
# Until the routed layouts exist, netlists and placement parasitics are written from the
# placed databases, and the check runs on those. Clocks have no tree there.
FLAT_PLACED := $(FLAT_BUILD)/placed
flat_results = build/flow/$(1)/results/asap7/$(1)/base
FLAT_PLACED_ODB_dalmatian_lpm ?= $(call flat_results,dalmatian_lpm)/3_place.odb
FLAT_PLACED_ODB_lpm_root ?= $(call flat_results,lpm_root)/3_place.odb
FLAT_PLACED_ODB_lpm_group ?= $(call flat_results,lpm_group)/3_place.odb
FLAT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SLOW_LIBS = $(foreach lib,$(wildcard $(FLAT_NLDM)/asap7sc7p5t_*_SS_nldm_*),$(if $(findstring SRAM,$(lib))$(findstring FAKE,$(lib)),,$(lib))) \
  $(FLAT_NLDM)/fakeram7_64x256.lib $(FLAT_NLDM)/fakeram_256x128.lib
FLAT_ABSTRACTS_dalmatian_lpm = build/flow/abstracts/lpm_root_slow.lib build/flow/abstracts/lpm_group_slow.lib

define FLAT_PLACED_RULE
$(FLAT_PLACED)/$(1).spef: $(FLAT_PLACED_ODB_$(1)) scripts/flat_sta_estimate.tcl
	mkdir -p $(FLAT_PLACED)
	ESTIMATE_LIBS="$$(FLAT_SLOW_LIBS) $(FLAT_ABSTRACTS_$(1))" ESTIMATE_ODB=$$< \
	  ESTIMATE_SPEF=$$@ ESTIMATE_NETLIST=$(FLAT_PLACED)/$(1).v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/flat_sta_estimate.tcl > $(FLAT_PLACED)/$(1).log 2>&1
endef
$(foreach level,dalmatian_lpm lpm_root lpm_group,$(eval $(call FLAT_PLACED_RULE,$(level))))

flat_placed_inputs = FLAT_OUT=$(FLAT_PLACED) \
  FLAT_TOP_NETLIST=$(FLAT_PLACED)/dalmatian_lpm.v FLAT_ROOT_NETLIST=$(FLAT_PLACED)/lpm_root.v \
  FLAT_GROUP_NETLIST=$(FLAT_PLACED)/lpm_group.v \
  $(foreach corner,SLOW FAST,FLAT_TOP_SPEF_$(corner)=$(FLAT_PLACED)/dalmatian_lpm.spef \
    FLAT_ROOT_SPEF_$(corner)=$(FLAT_PLACED)/lpm_root.spef FLAT_GROUP_SPEF_$(corner)=$(FLAT_PLACED)/lpm_group.spef)

flat-sta-placed:
	$(MAKE) --no-print-directory -j3 $(addprefix $(FLAT_PLACED)/,dalmatian_lpm.spef lpm_root.spef lpm_group.spef)
	$(flat_placed_inputs) bash scripts/flat_sta.sh

# SELF-TEST
# The check must fail on three bad inputs, one session each: the group copy u_group2 with the
# net of its input fwd_valid[0] at 10,000 times its capacitance, which the top's driver sees
# and which breaks the lookup budget, the root's SPEF read for u_group3, which leaves that
# copy's drivers unannotated, and no SPEF for u_group3. FLAT_SELFTEST_INPUTS can name other
# inputs, for example '$$(flat_placed_inputs)' before the layouts are routed.
FLAT_SELFTEST := $(FLAT_BUILD)/selftest
FLAT_SELFTEST_INPUTS ?=

flat-sta-selftest:
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)
	eval "$$($(FLAT_SELFTEST_INPUTS) bash scripts/flat_sta.sh --inputs)" && \
	  python3 scripts/flat_sta_bad_spef.py "$$FLAT_GROUP_SPEF_SLOW" $(FLAT_SELFTEST)/lpm_group_bad.spef 'fwd_valid[0]' 10000
	set -o pipefail; ! $(FLAT_SELFTEST_INPUTS) FLAT_OUT=$(FLAT_SELFTEST)/capacitance FLAT_SESSIONS=func:slow \
	  FLAT_GROUP2_SPEF_SLOW=$(FLAT_SELFTEST)/lpm_group_bad.spef \
	  bash scripts/flat_sta.sh | tee $(FLAT_SELFTEST)/capacitance.log
	grep -q '^ *u_group2 *fwd_\* .* FAIL *u_group2/fwd_valid\[0\] ' $(FLAT_SELFTEST)/capacitance/func_slow.rpt
	grep -q '^flat_sta func slow: reason: budget u_group2 fwd_' $(FLAT_SELFTEST)/capacitance.log
	tail -n 1 $(FLAT_SELFTEST)/capacitance.log | grep -q '^flat_sta: FAIL'
	set -o pipefail; eval "$$($(FLAT_SELFTEST_INPUTS) bash scripts/flat_sta.sh --inputs)" && \
	  ! FLAT_OUT=$(FLAT_SELFTEST)/annotation FLAT_SESSIONS=func:slow FLAT_GROUP3_SPEF_SLOW="$$FLAT_ROOT_SPEF_SLOW" \
	  bash scripts/flat_sta.sh | tee $(FLAT_SELFTEST)/annotation.log
	grep -q '^flat_sta func slow: reason: [0-9]* unannotated drivers, more than ' $(FLAT_SELFTEST)/annotation.log
	tail -n 1 $(FLAT_SELFTEST)/annotation.log | grep -q '^flat_sta: FAIL'
	set -o pipefail; ! $(FLAT_SELFTEST_INPUTS) FLAT_OUT=$(FLAT_SELFTEST)/missing FLAT_SESSIONS=func:slow \
	  FLAT_GROUP3_SPEF_SLOW=$(FLAT_SELFTEST)/none.spef \
	  bash scripts/flat_sta.sh | tee $(FLAT_SELFTEST)/missing.log
	tail -n 1 $(FLAT_SELFTEST)/missing.log | grep -q '^flat_sta: FAIL (missing $(FLAT_SELFTEST)/none.spef'
	@echo "flat-sta-selftest: the check failed on all three bad inputs, as expected"
