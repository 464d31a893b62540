# Dalmatian-LPM build, verification and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := lpm_group lpm_root dalmatian_lpm
THREADS ?= 8
export TMPDIR := /tmp

include $(wildcard mk/*.mk)

.PHONY: help lint ci signoff

help:
	@echo "make lint | bench | model | ci | signoff | flow-LEVEL-STAGE"

# LINT
RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/dalmatian_lpm.json'))['files']))")
SIM_MODELS := model/fakeram7_64x256.sv model/fakeram_256x128.sv model/ICGx1_ASAP7_75t_R.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module dalmatian_lpm $(RTL_FILES) $(SIM_MODELS)

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SIGN-OFF OF EVERY LEVEL
# Runs for hours, outside CI. Verdicts and logs are in build/signoff_logs.
signoff:
	bash scripts/signoff.sh
