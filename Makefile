PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
export TMPDIR := /tmp

JOBS ?= 8
FRAMES ?= 16
FLOW := $(MAKE) --no-print-directory -f flow/Makefile FRAMES=$(FRAMES)
SIGNOFF_OUT := build/signoff

.PHONY: test model-test unit-test function-sch_port function-mirabelle_sch flow-ci early-sch_port \
        early-mirabelle_sch kit place views image clean

# the project's test command (CI)
test: model-test
	$(FLOW) test-kit-check
	$(MAKE) --no-print-directory function-sch_port function-mirabelle_sch
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory early-sch_port early-mirabelle_sch

model-test:
	python3 -m pytest -q tests/model

unit-test:
	tests/unit/heap/run.sh 1 2
	tests/unit/port/run
	tests/unit/top/run.sh real

function-sch_port:
	signoff run signoff/sch_port.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/function-sch_port

function-mirabelle_sch:
	signoff run signoff/mirabelle_sch.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/function-mirabelle_sch

# flow through global placement of the partition, with its checks
flow-ci:
	$(FLOW) ci-sch_port

early-sch_port:
	signoff run signoff/sch_port.toml --early $(shell $(FLOW) -s print-ci-place-sch_port) -j $(JOBS) \
	    --out $(SIGNOFF_OUT)/early-sch_port

early-mirabelle_sch:
	$(FLOW) ci-synth-mirabelle_sch
	signoff run signoff/mirabelle_sch.toml --early $(shell $(FLOW) -s print-ci-synth-mirabelle_sch) -D build=build/flow/ci -j $(JOBS) \
	    --out $(SIGNOFF_OUT)/early-mirabelle_sch

# implementation
kit:
	$(FLOW) kit

place:
	$(FLOW) place-sch_port floorplan-check-sch_port
	$(FLOW) place-mirabelle_sch floorplan-check-mirabelle_sch

views:
	$(FLOW) views-sch_port

image:
	$(FLOW) image-sch_port image-mirabelle_sch

clean:
	rm -rf build/flow build/signoff
