SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

LEVELS := dorado_chan dorado_exc
SIGNOFF_OUT := build/signoff

.PHONY: all tables cases bench mutants coverage faults check check-function

all: check

# GENERATED SOURCES
tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	signoff run signoff/dorado_exc.toml -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/dorado_exc.bench
	signoff run signoff/dorado_chan.toml -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/dorado_chan.bench

mutants:
	signoff run signoff/dorado_exc.toml -j $(JOBS) --only mutants --out $(SIGNOFF_OUT)/dorado_exc.mutants
	signoff run signoff/dorado_chan.toml -j $(JOBS) --only mutants --out $(SIGNOFF_OUT)/dorado_chan.mutants

coverage:
	signoff run signoff/dorado_exc.toml -j $(JOBS) --only coverage --out $(SIGNOFF_OUT)/dorado_exc.coverage
	signoff run signoff/dorado_chan.toml -j $(JOBS) --only coverage --out $(SIGNOFF_OUT)/dorado_chan.coverage

faults:
	signoff run signoff/dorado_exc.toml -j $(JOBS) --only faults --out $(SIGNOFF_OUT)/dorado_exc.faults

-include flow/flow.mk
-include flow/backend.mk
-include tests/gate/gate.mk
-include flow/signoff.mk
-include flow/eco.mk

# CI
check-function: bench mutants coverage faults

check: check-function check-flow early-chan early-exc antenna-cases
