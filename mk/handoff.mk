# CHIP HAND-OFF VIEWS
# Each level's views for chip integration, made from its routed database in
# build/handoff/frozen/LEVEL, and the ECO'd group's in build/handoff/eco/lpm_group.
HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SDC_CORNER ?= slow
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SCRIPTS := $(CURDIR)/flow/scripts

handoff_dir = $(HANDOFF_DIR)/$(1)/$(2)
handoff_views = $(addprefix $(call handoff_dir,$(1),$(2))/$(2),.gds .lef .v _pins.csv _budgets.csv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).latency _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(2) NUM_CORES=$(HANDOFF_THREADS) run
handoff_log = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

.PHONY: handoff handoff-lpm_root handoff-lpm_group handoff-dalmatian_lpm handoff-eco handoff-selftest

handoff: handoff-lpm_root handoff-lpm_group handoff-dalmatian_lpm handoff-eco
$(foreach level,$(LEVELS),$(eval handoff-$(level): $(call handoff_views,frozen,$(level))))
handoff-eco: $(call handoff_views,eco,lpm_group)

# FLOW RESULTS
# A missing result runs the level's flow to its end. Results that are there
# are taken as they stand, so a changed design needs its flow run first.
PARTITION_VIEWS := $(foreach partition,$(ABSTRACT_PARTITIONS),$(ABSTRACT_DIR)/$(partition).lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/$(partition)_$(corner).lib))

define HANDOFF_FLOW_RULE
$(addprefix $(call partition_results,$(1))/6_final.,odb gds v spef) &: $(2)
	$(MAKE) --no-print-directory flow-$(1)-finish
endef

$(foreach partition,$(PARTITIONS),$(eval $(call HANDOFF_FLOW_RULE,$(partition))))
$(eval $(call HANDOFF_FLOW_RULE,dalmatian_lpm,| $(PARTITION_VIEWS) \
  $(foreach partition,$(PARTITIONS),$(call partition_results,$(partition))/6_final.gds)))

# VIEWS OF ONE LEVEL
# Arguments: frozen or eco, level, folder of its 6_final files, sign-off
# configuration, further inputs of its constraints
define HANDOFF_RULE
$(call handoff_dir,$(1),$(2))/$(2).gds: $(3)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1),$(2))/$(2).v: $(3)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1),$(2))/$(2)_$(corner).spef) &: \
  $(3)/6_final.odb $(HANDOFF_SCRIPTS)/handoff_spef.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)_$(2)
	HANDOFF_ODB=$$< HANDOFF_SPEFS='$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1),$(2))/$(2)_$(corner).spef)' \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_spef.tcl $(call handoff_log,$(HANDOFF_WORK)/$(1)_$(2)/spef.log)

$(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1),$(2))/$(2)_$(mode).sdc): $(call handoff_dir,$(1),$(2))/$(2)_%.sdc: \
  $(3)/6_final.odb $(call handoff_dir,$(1),$(2))/$(2)_$(HANDOFF_SDC_CORNER).spef $(CURDIR)/flow/constraints/$(2).sdc \
  $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(5)
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)_$(2)
	$(call handoff_orfs,$(2),$(HANDOFF_WORK)/$(1)_$(2)) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$* \
	  HANDOFF_ODB=$(3)/6_final.odb HANDOFF_SPEF=$(call handoff_dir,$(1),$(2))/$(2)_$(HANDOFF_SDC_CORNER).spef \
	  HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) HANDOFF_MODE=$$* HANDOFF_CONSTRAINTS=$(CURDIR)/flow/constraints/$(2).sdc \
	  HANDOFF_SDC=$$@ $(call handoff_log,$(HANDOFF_WORK)/$(1)_$(2)/sdc_$$*.log)

$(call handoff_dir,$(1),$(2))/$(2)_pins.csv: $(3)/6_final.odb $(HANDOFF_SCRIPTS)/handoff_pins.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)_$(2)
	HANDOFF_ODB=$$< HANDOFF_PINS=$$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_pins.tcl \
	  $(call handoff_log,$(HANDOFF_WORK)/$(1)_$(2)/pins.log)

$(call handoff_dir,$(1),$(2))/$(2)_budgets.csv: $(call handoff_dir,$(1),$(2))/$(2)_pins.csv \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1),$(2))/$(2)_$(mode).sdc) \
  $(4) $(wildcard signoff/$(2).limits.toml) scripts/handoff_budgets.py
	python3 scripts/handoff_budgets.py --pins $$< --config $(4) --output $$@ \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(call handoff_dir,$(1),$(2))/$(2)_$(mode).sdc)
endef

# FROZEN LEVELS
# The partitions' LEF and Liberty are those of make abstracts, the top's
# are written by the same script with the top's configuration.
define HANDOFF_ABSTRACT_COPY
$(call handoff_dir,frozen,$(1))/$(1).lef: $(ABSTRACT_DIR)/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,frozen,$(1))/$(1)_$(corner).lib \
  $(call handoff_dir,frozen,$(1))/$(1)_$(corner).latency): $(call handoff_dir,frozen,$(1))/%: $(ABSTRACT_DIR)/%
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(ABSTRACT_DIR)/$(1)_$(corner).latency: $(ABSTRACT_DIR)/$(1)_$(corner).lib))
endef

# The top's configuration gives the partitions' slow views as its additional
# Liberty, which write_abstract.tcl takes for the typical corner, so the
# typical session gets the partitions' typical views instead.
define HANDOFF_TOP_ABSTRACT
$(ABSTRACT_DIR)/dalmatian_lpm_$(1).lib: $(call partition_results,dalmatian_lpm)/6_final.odb \
  $(HANDOFF_SCRIPTS)/write_abstract.tcl $(PARTITION_VIEWS)
	$(call handoff_orfs,dalmatian_lpm,$(ABSTRACT_DIR)/work) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=dalmatian_lpm_$(1) ABSTRACT_ODB=$$< \
	  ABSTRACT_SPEF=$(call partition_results,dalmatian_lpm)/6_final.spef \
	  ABSTRACT_SDC=$(CURDIR)/flow/constraints/dalmatian_lpm.sdc ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	  $(if $(filter typ,$(1)),ADDITIONAL_LIBS='$(ABSTRACT_DIR)/lpm_root_typ.lib $(ABSTRACT_DIR)/lpm_group_typ.lib')
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_TOP_ABSTRACT,$(corner))))
$(ABSTRACT_DIR)/dalmatian_lpm.lef: $(ABSTRACT_DIR)/dalmatian_lpm_slow.lib

$(foreach level,$(LEVELS),$(eval $(call HANDOFF_ABSTRACT_COPY,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call HANDOFF_RULE,frozen,$(partition),$(call partition_results,$(partition)),signoff/$(partition).toml)))
$(eval $(call HANDOFF_RULE,frozen,dalmatian_lpm,$(call partition_results,dalmatian_lpm),signoff/dalmatian_lpm.toml,$(PARTITION_VIEWS)))

# ECO'D GROUP
# A missing ECO database runs the ECO's synthesis and layout stage. A layout
# that fails its own check leaves its database behind, so it is removed.
ECO_HANDOFF := $(call handoff_dir,eco,lpm_group)

$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.v &: $(ECO_START_ODB)
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout ECO_STOP_AFTER_GLOBAL_ROUTE=0 || { rm -f $(ECO_LAYOUT)/6_final.odb; exit 1; }

# The ECO stage writes no GDS, so the flow's own GDS steps run on its
# database. The file is where signoff/lpm_group_eco.toml looks for it.
ECO_FLOW_RESULTS := $(ECO_LAYOUT)/results/asap7/lpm_group/base

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb $(HANDOFF_SCRIPTS)/handoff_def.tcl
	rm -f $(ECO_FLOW_RESULTS)/6_final.gds $(ECO_FLOW_RESULTS)/6_1_merged.gds
	$(call handoff_orfs,lpm_group,$(ECO_LAYOUT)) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_def.tcl RUN_LOG_NAME_STEM=handoff_def \
	  HANDOFF_ODB=$< HANDOFF_DEF=$(ECO_FLOW_RESULTS)/6_final.def $(call handoff_log,$(ECO_LAYOUT)/handoff_def.log)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lpm_group/config.mk \
	  WORK_HOME=$(ECO_LAYOUT) NUM_CORES=$(HANDOFF_THREADS) do-gds $(call handoff_log,$(ECO_LAYOUT)/handoff_gds.log)
	cp $(ECO_FLOW_RESULTS)/6_final.gds $@

# The ECO stage writes no SPEF either, so its abstract reads the hand-off's
# extraction.
$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/lpm_group_$(corner).lib): $(ECO_HANDOFF)/lpm_group_%.lib: \
  $(ECO_LAYOUT)/6_final.odb $(ECO_HANDOFF)/lpm_group_slow.spef $(HANDOFF_SCRIPTS)/write_abstract.tcl
	mkdir -p $(HANDOFF_WORK)/eco_lpm_group
	$(call handoff_orfs,lpm_group,$(HANDOFF_WORK)/eco_lpm_group) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$* ABSTRACT_ODB=$< ABSTRACT_SPEF=$(ECO_HANDOFF)/lpm_group_slow.spef \
	  ABSTRACT_SDC=$(CURDIR)/flow/constraints/lpm_group.sdc ABSTRACT_CORNER=$* ABSTRACT_DIR=$(ECO_HANDOFF) \
	  $(call handoff_log,$(HANDOFF_WORK)/eco_lpm_group/abstract_$*.log)

$(ECO_HANDOFF)/lpm_group.lef: $(ECO_HANDOFF)/lpm_group_slow.lib
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(ECO_HANDOFF)/lpm_group_$(corner).latency: $(ECO_HANDOFF)/lpm_group_$(corner).lib))

# The ECO'd top's sign-off reads the ECO'd group's Liberty at every corner
eco-top: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/lpm_group_$(corner).lib)

$(eval $(call HANDOFF_RULE,eco,lpm_group,$(ECO_LAYOUT),signoff/lpm_group_eco.toml))

# SELF-TEST
# The budget generator passes on a small case in tests/cases and must fail,
# with its reason, on an SDC line it cannot parse, a name that matches no
# port and a missing SDC.
HANDOFF_CASES := tests/cases
HANDOFF_SELFTEST := build/handoff_selftest
handoff_case = python3 scripts/handoff_budgets.py --pins $(HANDOFF_CASES)/handoff_pins.csv --config $(HANDOFF_CASES)/$(2) \
  --sdc func=$(HANDOFF_CASES)/$(3) --output $(HANDOFF_SELFTEST)/$(1).csv > $(HANDOFF_SELFTEST)/$(1).log 2>&1
handoff_expect = grep -q -F '$(2)' $(HANDOFF_SELFTEST)/$(1).log || { echo "handoff-selftest: no '$(2)' in $(1).log"; exit 1; }

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	$(call handoff_case,good,handoff_budgets.toml,handoff_func.sdc)
	test $$(tail -n +2 $(HANDOFF_SELFTEST)/good.csv | wc -l) -eq 4
	grep -q -x -F 'scan_out,output,func,clk,u_port/CLK,0.0000,0.2500,0.0000,0.2499,*' $(HANDOFF_SELFTEST)/good.csv
	! $(call handoff_case,unparsed,handoff_budgets.toml,handoff_func_unparsed.sdc)
	$(call handoff_expect,unparsed,handoff_func_unparsed.sdc:8: cannot parse set_input_delay word -source_latency_included)
	! $(call handoff_case,unmatched,handoff_unmatched.toml,handoff_func.sdc)
	$(call handoff_expect,unmatched,[[timing.port]] name res_* matches no port of the level)
	! $(call handoff_case,missing,handoff_budgets.toml,handoff_missing.sdc)
	$(call handoff_expect,missing,missing input file $(HANDOFF_CASES)/handoff_missing.sdc)
	@echo "handoff-selftest: the budget generator failed on every bad input, as expected"
