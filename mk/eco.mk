# DISABLE-BIT ECO OF THE GROUP
# The frozen RTL, model and bench stay as they are. The ECO's patches in
# eco/ are applied to a copy under build/eco/src, and every ECO target works
# on that copy.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_THREADS ?= 2
FROZEN_RESULTS ?= $(abspath build/flow/lpm_group/results/asap7/lpm_group/base)

.PHONY: eco-src eco-bench eco-synth eco-layout eco-finish eco-timing

# PATCHED COPY
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# BENCH ON THE PATCHED COPY
# The bench's usual runs, and the disable-bit run.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_RUNS = $(BENCH_RUNS) test=disable,seed=12
ECO_BENCH_RTL = $(addprefix $(ECO_SRC)/,$(BENCH_RTL))
ECO_BENCH_SOURCES = $(ECO_BENCH_RTL) $(addprefix $(ECO_SRC)/,$(BENCH_MODELS) $(BENCH_FILES))

$(ECO_BENCH_DIR)/obj/V$(BENCH_TOP): $(ECO_SRC)/.patched
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -j $(ECO_THREADS) --threads 1 -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) --Mdir $(ECO_BENCH_DIR)/obj $(ECO_BENCH_SOURCES) > $(ECO_BENCH_DIR)/build.log 2>&1 || \
	  { tail -n 40 $(ECO_BENCH_DIR)/build.log; exit 1; }

eco-bench: $(ECO_BENCH_DIR)/obj/V$(BENCH_TOP)
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/$$run.log; \
	  $< $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run  ($$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# SYNTHESIS OF THE PATCHED GROUP
# The group's own flow settings, so that register names match the frozen
# netlist's.
ECO_SYNTH := $(abspath $(ECO_DIR))/synth
ECO_GROUP_FILES = $(addprefix $(abspath $(ECO_SRC))/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lpm_group.json"))["files"]))'))

eco-synth: $(ECO_SRC)/.patched
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SYNTH) && nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(REPO)/flow/lpm_group/config.mk WORK_HOME=$(ECO_SYNTH) NUM_CORES=$(ECO_THREADS) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_FILES='$(ECO_GROUP_FILES)' do-yosys-canonicalize do-yosys
	test -s $(ECO_SYNTH)/results/asap7/lpm_group/base/1_2_yosys.v

# PATCH AND LAYOUT ECO
# The patch is found by simulating the frozen routed netlist and the patched
# netlist side by side (eco/patch.py). The ECO stage puts it into a copy of
# the frozen database, and the patched database is simulated again against
# the patched netlist.
ECO_LAYOUT := $(abspath $(ECO_DIR))/layout
ECO_START_ODB ?= $(FROZEN_RESULTS)/6_final.odb
ECO_ROUTE_END_ITERATION ?= 20
ECO_SETUP_MARGIN ?= 100
ECO_WIRE_CAP_SCALE ?= 2.0
ECO_NETLIST := $(ECO_SYNTH)/results/asap7/lpm_group/base/1_2_yosys.v
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LIBERTY = $(filter-out %SRAM%,$(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*))
ECO_LEFS = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(ECO_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(ECO_PLATFORM)/lef/fakeram7_64x256.lef
eco_dump = DUMP_INPUT=$(1) DUMP_OUTPUT=$(2) DUMP_TOP=lpm_group DUMP_LEFS='$(ECO_LEFS)' \
  openroad -no_init -no_splash -threads 1 -exit eco/dump_netlist.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
eco_compare = python3 eco/patch.py --old $(1) --new $(ECO_LAYOUT)/patched.txt --liberty $(ECO_LIBERTY) \
  --ignore '^scan_out' $(2)

$(ECO_LAYOUT)/patch.tcl: $(ECO_NETLIST) eco/patch.py eco/dump_netlist.tcl
	mkdir -p $(ECO_LAYOUT)
	$(call eco_dump,$(ECO_START_ODB),$(ECO_LAYOUT)/frozen.txt)
	$(call eco_dump,$(ECO_NETLIST),$(ECO_LAYOUT)/patched.txt)
	$(call eco_compare,$(ECO_LAYOUT)/frozen.txt,--tcl $@ --report $(ECO_LAYOUT)/patch.json)

# ECO_STOP_AFTER_GLOBAL_ROUTE = 1 ends the stage before detailed routing, with
# the database in eco_grt.odb.
ECO_STOP_AFTER_GLOBAL_ROUTE ?= 0
ECO_RESULT = $(ECO_LAYOUT)/$(if $(filter 1,$(ECO_STOP_AFTER_GLOBAL_ROUTE)),eco_grt,6_final).odb

eco-layout: $(ECO_LAYOUT)/patch.tcl
	rm -f $(ECO_RESULT)
	cd $(ECO_LAYOUT) && nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(REPO)/flow/lpm_group/config.mk WORK_HOME=$(ECO_LAYOUT) NUM_CORES=$(ECO_THREADS) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' run RUN_SCRIPT=$(REPO)/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_START_ODB=$(ECO_START_ODB) ECO_SDC=$(REPO)/flow/constraints/lpm_group.sdc ECO_PATCH=$(ECO_LAYOUT)/patch.tcl \
	  ECO_DIR=$(ECO_LAYOUT) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_WIRE_CAP_SCALE=$(ECO_WIRE_CAP_SCALE) \
	  ECO_STOP_AFTER_GLOBAL_ROUTE=$(ECO_STOP_AFTER_GLOBAL_ROUTE)
	test -s $(ECO_RESULT)
	$(call eco_dump,$(ECO_RESULT),$(ECO_LAYOUT)/eco.txt)
	$(call eco_compare,$(ECO_LAYOUT)/eco.txt,--check --report $(ECO_LAYOUT)/check.json)

# FINISH OF THE ECO DATABASE
# The ECO's database enters the flow's last stages as their fill result,
# which writes its parasitics, netlist, DEF and GDS as for the frozen group.
ECO_FINISH_RESULTS := $(ECO_LAYOUT)/results/asap7/lpm_group/base

.PHONY: eco-finish
eco-finish:
	test -s $(ECO_LAYOUT)/6_final.odb
	mkdir -p $(ECO_FINISH_RESULTS)
	cp $(ECO_LAYOUT)/6_final.odb $(ECO_FINISH_RESULTS)/6_1_fill.odb
	cp $(FROZEN_RESULTS)/6_final.sdc $(ECO_FINISH_RESULTS)/6_1_fill.sdc
	cp $(FROZEN_RESULTS)/6_final.sdc $(ECO_FINISH_RESULTS)/6_final.sdc
	cd $(ECO_LAYOUT) && nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(REPO)/flow/lpm_group/config.mk WORK_HOME=$(ECO_LAYOUT) NUM_CORES=$(ECO_THREADS) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' do-6_report do-gds
	cp $(ECO_FINISH_RESULTS)/6_final.gds $(ECO_LAYOUT)/6_final.gds

# TIMING OF THE CHANGED PATHS
# The start and the patched database, each net estimated from placement
eco-timing:
	for database in start:$(ECO_START_ODB) eco:$(ECO_RESULT); do \
	  mkdir -p $(ECO_DIR)/timing/$${database%%:*} && cd $(ECO_DIR)/timing/$${database%%:*} && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(REPO)/flow/lpm_group/config.mk \
	    WORK_HOME=$$PWD NUM_CORES=1 DONT_USE_CELLS='$(DONT_USE_CELLS)' run RUN_SCRIPT=$(REPO)/eco/eco_timing.tcl \
	    RUN_LOG_NAME_STEM=timing TIMING_ODB=$${database#*:} TIMING_SDC=$(REPO)/flow/constraints/lpm_group.sdc \
	    > run.log 2>&1 || exit 1; \
	  cd $(REPO); grep '^Entry length registers' $(ECO_DIR)/timing/$${database%%:*}/run.log || exit 1; \
	done

# TOP ON THE ECO GROUP
# The group keeps its outline, pins and pin order, so the top's routed
# database and its LEF views stand as they are. Only its GDS is merged
# again, with the ECO group's layout in place of the frozen one, and
# signoff/dalmatian_lpm_eco.toml times the top on the ECO group's views.
# ADDITIONAL_LEFS stays as configured, since the platform appends the cell
# LEFs of each threshold voltage to it.
ECO_TOP := $(abspath $(ECO_DIR))/top
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/dalmatian_lpm/base
TOP_RESULTS := $(CURDIR)/build/flow/dalmatian_lpm/results/asap7/dalmatian_lpm/base
# The ECO group's views, as mk/handoff.mk writes them (that file is read later)
ECO_TOP_VIEWS := $(CURDIR)/build/handoff/eco/lpm_group

.PHONY: eco-top
eco-top: $(ECO_LAYOUT)/6_final.gds $(ECO_TOP_VIEWS)/lpm_group.lef
	test -s $(TOP_RESULTS)/6_final.odb
	rm -rf $(ECO_TOP)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/logs/asap7/dalmatian_lpm/base
	cp $(addprefix $(TOP_RESULTS)/6_final.,odb def v sdc spef) $(ECO_TOP_RESULTS)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP) \
	  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  ADDITIONAL_GDS='$(call partition_results,lpm_root)/6_final.gds $(ECO_LAYOUT)/6_final.gds' \
	  do-gds > $(ECO_TOP)/gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/gds.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/6_final.gds
