TARGETS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TARGETS_BUILD := $(TARGETS_REPO)/build/targets
TARGETS_FLOW := $(TARGETS_REPO)/build/flow
TARGETS_LEVELS := lpm_group lpm_root dalmatian_lpm
ECO_LEVELS := lpm_group_eco dalmatian_lpm_eco
TARGETS_STAGE ?= 6_final
CLOCK_STAGE ?= 6_final
TARGETS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
FLOW_HOME ?= /opt/orfs/flow

# The ECO levels are judged on the frozen level's targets. The ECO'd group
# is the ECO stage's finished database, and the ECO'd top is the frozen
# top's database with the ECO'd group's views. Both keep the frozen level's
# floorplan and flow logs.
frozen_level = $(patsubst %_eco,%,$(1))
results_lpm_group_eco := $(TARGETS_REPO)/build/eco/layout/results/asap7/lpm_group/base
results_dalmatian_lpm_eco := $(TARGETS_REPO)/build/eco/top/results/asap7/dalmatian_lpm/base
level_results = $(or $(results_$(1)),$(TARGETS_FLOW)/$(1)/results/asap7/$(1)/base)
level_logs = $(TARGETS_FLOW)/$(call frozen_level,$(1))/logs/asap7/$(call frozen_level,$(1))/base
ECO_TOP_ABSTRACTS := $(TARGETS_BUILD)/dalmatian_lpm_eco/abstracts
abstract_dir = $(if $(filter dalmatian_lpm_eco,$(1)),$(ECO_TOP_ABSTRACTS),$(TARGETS_FLOW)/abstracts)

# Runs one check session into a log, shows it without the library
# warnings, and passes only on a zero exit and a last line ending in PASS.
# Arguments: script, log, environment settings.
run_check = { mkdir -p $(dir $(2)); rm -f $(2); \
  env $(3) FLOW_HOME=$(FLOW_HOME) $(TARGETS_OPENROAD) $(TARGETS_REPO)/scripts/$(1).tcl > $(2) 2>&1; code=$$?; \
  grep -v -E '^\[(WARNING|INFO)|^  [A-Za-z0-9_]+_ASAP7_75t_[A-Z]+$$' $(2); \
  test $$code -eq 0 && tail -n 1 $(2) | grep -q '^$(1): PASS'; }

# TARGETS BY LEVEL
# The partitions: starting utilization on the floorplan database, SLVT
# share on TARGETS_STAGE. The top: SLVT share, channels, outline, pin
# edges and M7 tracks on TARGETS_STAGE, which must be routed for M7.
.PHONY: $(addprefix targets-,$(TARGETS_LEVELS) $(ECO_LEVELS))
targets-lpm_group targets-lpm_root targets-lpm_group_eco: targets-%:
	@status=0; \
	$(call run_check,check_targets,$(TARGETS_BUILD)/$*/targets_utilization.log,LEVEL=$(call frozen_level,$*) \
	  CHECK_TARGETS=utilization CHECK_ODB=$(call level_results,$(call frozen_level,$*))/2_floorplan.odb) || status=1; \
	$(call run_check,check_targets,$(TARGETS_BUILD)/$*/targets_slvt.log,LEVEL=$(call frozen_level,$*) CHECK_TARGETS=slvt \
	  CHECK_ODB=$(call level_results,$*)/$(TARGETS_STAGE).odb) || status=1; \
	exit $$status

targets-dalmatian_lpm targets-dalmatian_lpm_eco: targets-%:
	@$(call run_check,check_targets,$(TARGETS_BUILD)/$*/targets.log,LEVEL=dalmatian_lpm \
	  CHECK_ODB=$(call level_results,$*)/$(TARGETS_STAGE).odb)

# CLOCK REPORT
# One session for each mode and corner. The final database is read with
# its SPEF, and an earlier stage gets the flow's placement estimate. The
# slew of every clock tree pin goes to clock_slews_MODE_CORNER.txt.
clock_spef = $(if $(filter 6_final,$(CLOCK_STAGE)),CLOCK_SPEF=$(call level_results,$(1))/6_final.spef)

.PHONY: $(addprefix clock-report-,$(TARGETS_LEVELS) $(ECO_LEVELS))
$(addprefix clock-report-,$(TARGETS_LEVELS) $(ECO_LEVELS)): clock-report-%:
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call run_check,clock_report,$(TARGETS_BUILD)/$*/clock_$${mode}_$${corner}.log,LEVEL=$(call frozen_level,$*) \
	      CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_ODB=$(call level_results,$*)/$(CLOCK_STAGE).odb \
	      CLOCK_SLEW_FILE=$(TARGETS_BUILD)/$*/clock_slews_$${mode}_$${corner}.txt $(call clock_spef,$*) \
	      CLOCK_SDC=$(TARGETS_REPO)/flow/constraints/$(call frozen_level,$*).sdc CLOCK_LOGS=$(call level_logs,$*) \
	      ABSTRACT_DIR=$(call abstract_dir,$*)) || status=1; \
	  done; \
	done; \
	exit $$status

# The ECO'd top's clock report reads the frozen root's views and the ECO'd
# group's, as its sign-off does.
clock-report-dalmatian_lpm_eco: eco-top-abstracts

.PHONY: eco-top-abstracts
eco-top-abstracts:
	mkdir -p $(ECO_TOP_ABSTRACTS)
	for corner in slow fast; do \
	  ln -sf $(TARGETS_FLOW)/abstracts/lpm_root_$$corner.lib $(ECO_TOP_ABSTRACTS)/lpm_root_$$corner.lib && \
	  ln -sf $(TARGETS_REPO)/build/handoff/eco/lpm_group/lpm_group_$$corner.lib $(ECO_TOP_ABSTRACTS)/lpm_group_$$corner.lib || exit 1; \
	done

# SELF-TEST
# Bad copies of the databases, made by make_bad_targets.tcl, and a bad
# constraint file. Every check must fail on them with its reason.
SELFTEST_DIR := $(TARGETS_BUILD)/selftest
SELFTEST_TOP := $(call level_results,dalmatian_lpm)/3_place.odb
SELFTEST_FLOORPLAN := $(call level_results,lpm_group)/2_floorplan.odb
SELFTEST_CLOCK_LEVEL ?= lpm_root
SELFTEST_CLOCK := $(call level_results,$(SELFTEST_CLOCK_LEVEL))/4_cts.odb
SELFTEST_SDC := $(TARGETS_REPO)/flow/constraints/$(SELFTEST_CLOCK_LEVEL).sdc

make_bad_database = cd $(SELFTEST_DIR) && SOURCE_ODB=$(1) BAD_ODB=$(SELFTEST_DIR)/bad_$(2).odb BAD_KIND=$(2) \
  $(TARGETS_OPENROAD) $(TARGETS_REPO)/scripts/make_bad_targets.tcl > make_bad_$(2).log 2>&1

# Arguments: log, expected line of the log (a pattern without commas)
expect_in_log = grep -q -E '$(2)' $(SELFTEST_DIR)/$(1).log || { echo "targets-selftest: no '$(2)' in $(1).log"; exit 1; }

.PHONY: targets-selftest
targets-selftest:
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	$(call make_bad_database,$(SELFTEST_TOP),top)
	$(call make_bad_database,$(SELFTEST_TOP),outline)
	$(call make_bad_database,$(SELFTEST_FLOORPLAN),slvt)
	$(call make_bad_database,$(SELFTEST_FLOORPLAN),utilization)
	! $(call run_check,check_targets,$(SELFTEST_DIR)/top.log,LEVEL=dalmatian_lpm CHECK_ODB=$(SELFTEST_DIR)/bad_top.odb)
	$(call expect_in_log,top,FAIL channel u_group2 to u_group3 is 15.000 um wide)
	$(call expect_in_log,top,FAIL pin rsp0_valid is on south. expected east)
	$(call expect_in_log,top,FAIL only [0-9]+ of [0-9]+ M7 tracks are free. under a third)
	$(call expect_in_log,top,FAIL [0-9]+ M7 shapes lie inside the reservation blockages)
	! $(call run_check,check_targets,$(SELFTEST_DIR)/outline.log,LEVEL=dalmatian_lpm CHECK_TARGETS=outline \
	  CHECK_ODB=$(SELFTEST_DIR)/bad_outline.odb)
	$(call expect_in_log,outline,FAIL aspect 1.00 is outside 1.8 to 2.4)
	! $(call run_check,check_targets,$(SELFTEST_DIR)/unrouted.log,LEVEL=dalmatian_lpm CHECK_TARGETS=m7 \
	  CHECK_ODB=$(SELFTEST_TOP))
	$(call expect_in_log,unrouted,FAIL the database has no routed signal nets)
	! $(call run_check,check_targets,$(SELFTEST_DIR)/slvt.log,LEVEL=lpm_group CHECK_TARGETS=slvt \
	  CHECK_ODB=$(SELFTEST_DIR)/bad_slvt.odb)
	$(call expect_in_log,slvt,FAIL SLVT share [0-9.]+% is over 35%)
	! $(call run_check,check_targets,$(SELFTEST_DIR)/utilization.log,LEVEL=lpm_group CHECK_TARGETS=utilization \
	  CHECK_ODB=$(SELFTEST_DIR)/bad_utilization.odb)
	$(call expect_in_log,utilization,FAIL utilization [0-9.]+% is more than 1.0 point from 52%)
	! $(call run_check,check_targets,$(SELFTEST_DIR)/missing.log,LEVEL=lpm_group CHECK_ODB=$(SELFTEST_DIR)/missing.odb)
	$(call expect_in_log,missing,check_targets: FAIL. no database)
	$(call make_bad_database,$(SELFTEST_CLOCK),clock)
	printf 'source %s\nset_max_transition -clock_path 5 [all_clocks]\n' $(SELFTEST_SDC) \
	  > $(SELFTEST_DIR)/bad_transition.sdc
	! $(call run_check,clock_report,$(SELFTEST_DIR)/clock_transition.log,LEVEL=$(SELFTEST_CLOCK_LEVEL) CLOCK_MODE=func \
	  CLOCK_CORNER=fast CLOCK_ODB=$(SELFTEST_CLOCK) CLOCK_SDC=$(SELFTEST_DIR)/bad_transition.sdc)
	$(call expect_in_log,clock_transition,over the clock transition limit of 5 ps)
	! $(call run_check,clock_report,$(SELFTEST_DIR)/clock_lead.log,LEVEL=$(SELFTEST_CLOCK_LEVEL) CLOCK_MODE=func \
	  CLOCK_CORNER=fast CLOCK_ODB=$(SELFTEST_DIR)/bad_clock.odb CLOCK_SDC=$(SELFTEST_SDC))
	$(call expect_in_log,clock_lead,lead -[1-9][0-9]*\.[0-9] ps, earliest register -[1-9][0-9]*\.[0-9] ps, under 0.0 ps)
	$(call expect_in_log,clock_lead,FAIL 1 macro clock pins lag a register that drives them .lead under 0.0 ps.)
	! $(call run_check,clock_report,$(SELFTEST_DIR)/clock_spef.log,LEVEL=$(SELFTEST_CLOCK_LEVEL) CLOCK_MODE=func \
	  CLOCK_CORNER=fast CLOCK_ODB=$(SELFTEST_CLOCK) CLOCK_SPEF=$(SELFTEST_DIR)/missing.spef \
	  CLOCK_SDC=$(SELFTEST_SDC))
	$(call expect_in_log,clock_spef,clock_report: FAIL. missing input .*missing.spef)
	@echo "targets-selftest: every check failed on its bad input, as expected"
