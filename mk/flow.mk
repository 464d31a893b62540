REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD := $(REPO)/build/flow
PARTITIONS := lpm_group lpm_root
STAGES := synth floorplan place cts route finish

# The platform's config.mk overwrites DONT_USE_CELLS, so it goes on the
# command line. Clock gates stay usable, and flops without a scan twin
# (DFFHQx4, DFFLQx4, DFFASRHQNx1) are barred.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

orfs = mkdir -p $(FLOW_BUILD)/$(1) && cd $(FLOW_BUILD)/$(1) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(REPO)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_ARGS)
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
logs = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base

# STAGES
# flow-PARTITION-STAGE runs ORFS up to the end of STAGE, redoing only steps
# whose inputs changed. orfs-PARTITION-TARGET runs any ORFS target, for
# example orfs-lpm_group-do-3_3_place_gp after a change to a hook script.
define stage_rule
.PHONY: flow-$(1)-$(2)
flow-$(1)-$(2):
	$$(call orfs,$(1)) $(2)
endef
$(foreach partition,$(PARTITIONS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(partition),$(stage)))))

# ROUTE TOUCH-UP
# touchup-PARTITION: Vt swaps for setup on the extracted routing, and the
# nets shorted to supply via stacks routed again past the stacks' pads
# (flow/scripts/route_touchup.tcl). It reads the route-fixed
# 5_3_fillcell.odb and writes 5_4_touchup.odb, which becomes 5_route.odb,
# from which flow-PARTITION-finish writes the final database. Its stamp
# holds the hashes of the databases and of the files it reads, so that a
# touch-up whose inputs and outputs are unchanged is not run again when
# make signoff is started again after a stop.
touchup_inputs = $(addprefix $(REPO)/flow/scripts/,route_touchup.tcl route_touchup_route.tcl \
  route_violations.tcl route_extract.tcl port_clock_leaves.tcl \
  sram_clock_feed_vt.tcl) $(REPO)/flow/$(1)/config.mk $(wildcard $(REPO)/flow/constraints/*.sdc)
# Arguments: level, results folder, the level's ORFS command, further inputs.
# The hashes are taken again and compared with the stamp whole, so that a
# changed list of inputs runs the stage again too; a database equal to the
# last one is not copied, so that finish does not run again for its date.
touchup = stamp=$(2)/5_4_touchup.sha1; \
  files="$(2)/5_3_fillcell.odb $(2)/5_4_touchup.odb $(2)/5_route.odb $(call touchup_inputs,$(1)) $(4)"; \
  if [ -f $$stamp ] && sha1sum $$files 2>/dev/null | cmp -s - $$stamp; then \
    echo "touchup-$(1): databases and inputs as in $$stamp, not run again"; \
  else \
    rm -f $$stamp $(2)/5_4_touchup.odb && \
    $(3) run RUN_SCRIPT=$(REPO)/flow/scripts/route_touchup.tcl RUN_LOG_NAME_STEM=5_4_touchup && \
    test -s $(2)/5_4_touchup.odb && { cmp -s $(2)/5_4_touchup.odb $(2)/5_route.odb || \
      cp $(2)/5_4_touchup.odb $(2)/5_route.odb; } && \
    sha1sum $$files > $$stamp; \
  fi

.PHONY: $(addprefix touchup-,$(PARTITIONS))
$(addprefix touchup-,$(PARTITIONS)): touchup-%:
	@$(call touchup,$*,$(call results,$*),$(call orfs,$*))

orfs-lpm_group-%:
	$(call orfs,lpm_group) $*

orfs-lpm_root-%:
	$(call orfs,lpm_root) $*

# CHECKS
# A check runs in ORFS's environment (make run), so it sees the flow's
# settings. Its verdict is the last line of its log, since make run pipes
# the tool's output through tee.
check = $(call orfs,$(1)) run RUN_SCRIPT=$(REPO)/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(2) $(3) && \
  tail -n 1 $(call logs,$(1))/$(2).log | grep -q '^$(2): PASS'

check-floorplan-%:
	rm -f $(call logs,$*)/check_floorplan.log
	$(call check,$*,check_floorplan,CHECK_ODB=$(call results,$*)/3_place.odb)

report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(REPO)/scripts/report_placement.tcl RUN_LOG_NAME_STEM=report_placement \
	  REPORT_ODB=$(call results,$*)/3_place.odb REPORT_SLACK_PS=50
	test -s $(call logs,$*)/report_placement.log

IMAGE_STAGE ?= 3_place
IMAGE_WIDTH ?= 1400
images-%:
	mkdir -p $(REPO)/build/images
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root IMAGE_ODB=$(call results,$*)/$(IMAGE_STAGE).odb \
	  IMAGE_MARKERS=$(FLOW_BUILD)/$*/reports/asap7/$*/base/congestion.rpt \
	  IMAGE_DIR=$(REPO)/build/images IMAGE_NAME=$*_$(IMAGE_STAGE) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  openroad -no_init -no_splash -threads 1 -gui -exit $(REPO)/scripts/layout_image.tcl

# The self-test moves one macro by 5 um and one pin to the north edge in a
# copy of the placed database, and expects the check to fail on both.
SELFTEST := $(FLOW_BUILD)/lpm_group/selftest
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	mkdir -p $(SELFTEST)
	cd $(SELFTEST) && SOURCE_ODB=$(call results,lpm_group)/3_place.odb BAD_ODB=$(SELFTEST)/bad.odb \
	  ECO_KEPT_NETS='entry_disable_rebuilt*' openroad -no_init -no_splash -exit $(REPO)/scripts/make_bad_floorplan.tcl
	rm -f $(call logs,lpm_group)/check_floorplan.log
	-$(call check,lpm_group,check_floorplan,CHECK_ODB=$(SELFTEST)/bad.odb)
	grep -q 'FAIL .*u_macro.* is off the site grid' $(call logs,lpm_group)/check_floorplan.log
	grep -q 'FAIL pin .* is not on the south edge' $(call logs,lpm_group)/check_floorplan.log
	grep -q 'FAIL .* rebuilt disable-bit nets are driven' $(call logs,lpm_group)/check_floorplan.log
	tail -n 1 $(call logs,lpm_group)/check_floorplan.log | grep -q '^check_floorplan: FAIL'
	@echo "check-floorplan-selftest: the check failed on the bad database, as expected"

.PHONY: ci-flow
ci-flow:
	$(call orfs,lpm_group) 3_3_place_gp
	rm -f $(call logs,lpm_group)/check_flow.log
	$(call check,lpm_group,check_flow)
