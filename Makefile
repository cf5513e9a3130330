PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
export TMPDIR := /tmp

JOBS ?= 8
FRAMES ?= 16
FLOW := $(MAKE) --no-print-directory -f flow/Makefile FRAMES=$(FRAMES)
SIGNOFF_OUT := build/signoff

.PHONY: test stamp-ranges test-stamp-ranges model-test test-targets targets scan-shift test-scan-shift four-state test-four-state unit-test function-sch_port function-mirabelle_sch quality-sch_port quality-mirabelle_sch flow-ci early-sch_port \
        early-mirabelle_sch kit place views image clean signoff signoff-sch_port signoff-mirabelle_sch flat-timing test-flat-timing test-flat-budgets test-replay \
        antenna-strict test-antenna-strict unit-port

# the project's test command (CI)
test: model-test test-targets test-flat-budgets four-state test-four-state stamp-ranges test-stamp-ranges test-sustained test-handoff \
    test-antenna-strict unit-port
	$(FLOW) test-kit-check
	$(MAKE) --no-print-directory function-sch_port function-mirabelle_sch
	$(MAKE) --no-print-directory quality-sch_port quality-mirabelle_sch
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory early-sch_port early-mirabelle_sch
	$(FLOW) withdrawn-ci

model-test:
	python3 -m pytest -q tests/model

# the targets check passes hand-made figures within bounds, and refuses a late descriptor and a
# top whose partition clock pins were not measured
test-targets:
	python3 scripts/targets/check.py tests/cases/targets_port_measure.txt tests/cases/targets_top_measure.txt \
	    tests/cases/targets_good_bench.json
	@if python3 scripts/targets/check.py tests/cases/targets_port_measure.txt tests/cases/targets_top_measure.txt \
	    tests/cases/targets_late_bench.json; then \
	    echo "test-targets: FAIL, a dequeue latency of 7 passed"; exit 1; fi
	@if python3 scripts/targets/check.py tests/cases/targets_port_measure.txt tests/cases/targets_top_no_pins.txt \
	    tests/cases/targets_good_bench.json; then \
	    echo "test-targets: FAIL, a top without its partitions' clock pin arrivals passed"; exit 1; fi
	@echo "test-targets: PASS, a dequeue latency of 7 and a top without partition pin arrivals were refused"

# scan shift through every chain of each level, on its latest database, and once on a broken chain
scan-shift:
	scripts/scan_shift/run sch_port
	scripts/scan_shift/run mirabelle_sch

test-scan-shift:
	scripts/scan_shift/run sch_port > /dev/null
	python3 tests/cases/scan_broken_netlist.py build/scripts/scan/sch_port/sch_port.v build/scripts/scan/broken_cut.v cut
	@if scripts/scan_shift/run sch_port build/scripts/scan/broken_cut.v; then \
	    echo "test-scan-shift: FAIL, a cut chain passed"; exit 1; fi
	@echo "test-scan-shift: PASS, a cut chain was refused"

# no unknown control output after reset, on the RTL and once on a copy with a register left without reset
four-state:
	scripts/four_state/run

test-four-state:
	python3 tests/cases/four_state_unreset.py rtl build/scripts/four_state/unreset
	@if scripts/four_state/run build/scripts/four_state/unreset > build/scripts/four_state/unreset.log; then \
	    echo "test-four-state: FAIL, a counter without reset passed"; exit 1; fi
	@cat build/scripts/four_state/unreset.log
	@grep -q '^four-state: FAIL, unknown bits on deq_req_ready' build/scripts/four_state/unreset.log || \
	    { echo "test-four-state: FAIL, the copy was not refused for an unknown deq_req_ready"; exit 1; }
	@echo "test-four-state: PASS, a counter without reset was refused"

# the stamp's range tests, which read sign bits only, against the specification's ranges, by a
# sat proof on the RTL's own wires, and once on a copy of the RTL whose clamp misses the negative
# differences. The proof is taken in the second cycle from a free state, so that the loop's
# registers hold what the stage before computed from any operands.
STAMP_WIRES = last_finish a cost_wide use_last clamp stale
STAMP_PROOF = yosys -q -p "read_verilog $(1); proc; expose $(addprefix sch_stamp/w:,$(STAMP_WIRES)); \
    read_verilog tests/cases/stamp_ranges.v; prep -flatten -top stamp_ranges; async2sync; \
    sat -seq 2 -prove-skip 1 -prove agree 1 -verify"

stamp-ranges:
	$(call STAMP_PROOF,rtl/sch_stamp.v)
	@echo "stamp-ranges: PASS, the range tests of rtl/sch_stamp.v equal the specification's for every input"

test-stamp-ranges:
	@mkdir -p build/scripts/stamp_ranges
	sed 's/assign clamp = delta_last\[31\] | ~over_limit\[31\];/assign clamp = ~over_limit[31];/' rtl/sch_stamp.v \
	    > build/scripts/stamp_ranges/sch_stamp.v
	@if cmp -s rtl/sch_stamp.v build/scripts/stamp_ranges/sch_stamp.v; then \
	    echo "test-stamp-ranges: FAIL, the broken copy is unchanged"; exit 1; fi
	@if $(call STAMP_PROOF,build/scripts/stamp_ranges/sch_stamp.v) > build/scripts/stamp_ranges/broken.log 2>&1; then \
	    echo "test-stamp-ranges: FAIL, a clamp without the sign bit was proved"; exit 1; fi
	@grep -q 'proof did fail' build/scripts/stamp_ranges/broken.log || \
	    { cat build/scripts/stamp_ranges/broken.log; echo "test-stamp-ranges: FAIL, the proof did not run on the copy"; exit 1; }
	@echo "test-stamp-ranges: PASS, a clamp without the sign bit was refused"

# targets that signoff does not measure, on the latest database of each level
targets:
	scripts/targets/run

unit-test: unit-port
	tests/unit/heap/run.sh 1 2
	tests/unit/top/run.sh real
	tests/unit/top/replay

# the partition's unit bench at both ends of the range of FRAMES, side by side; the ring's
# slot arithmetic reaches its sixth bit only at FRAMES above 32
unit-port:
	@mkdir -p build/port/unit
	@tests/unit/port/run > build/port/unit/frames16.log 2>&1 & low=$$!; \
	FRAMES=64 tests/unit/port/run > build/port/unit/frames64.log 2>&1; high=$$?; \
	wait $$low; low=$$?; \
	sed 's/^/FRAMES 16: /' build/port/unit/frames16.log; sed 's/^/FRAMES 64: /' build/port/unit/frames64.log; \
	[ $$low -eq 0 ] && [ $$high -eq 0 ] || { echo "unit-port: FAIL"; exit 1; }; \
	echo "unit-port: PASS at FRAMES 16 and 64"

# a clk_pp reset inside the write pointer's setup window, with a mixed capture deposited
test-replay:
	tests/unit/top/replay

function-sch_port:
	signoff run signoff/sch_port.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/function-sch_port

function-mirabelle_sch:
	signoff run signoff/mirabelle_sch.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/function-mirabelle_sch

# coverage and mutants of the testbench
quality-sch_port:
	signoff run signoff/sch_port.toml --only coverage,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/quality-sch_port

quality-mirabelle_sch:
	signoff run signoff/mirabelle_sch.toml --only coverage,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/quality-mirabelle_sch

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

# every level from the RTL to GDS, the sign-off of each, then the project's own checks; every
# step runs, and the target fails at the end if any of them failed
SIGNOFF_INPUTS = $(wildcard rtl/*.v tb/*.sv design.json designs/*.json signoff/* constraints/*.sdc)
STAMPS := build/flow/stamps

# the partition's sign-off (an hour, most of it DRC) runs beside the top's flow, which needs only
# the partition's trimmed views
signoff:
	$(FLOW) trim-sch_port views-sch_port
	@mkdir -p $(SIGNOFF_OUT); \
	$(MAKE) --no-print-directory signoff-sch_port > $(SIGNOFF_OUT)/sch_port.make.log 2>&1 & port=$$!; \
	$(FLOW) trim-mirabelle_sch; top=$$?; \
	wait $$port; \
	[ $$top -eq 0 ] || { echo "make signoff: the top's flow failed"; exit 1; }
	@failed=; \
	for level in sch_port mirabelle_sch; do \
	    $(MAKE) --no-print-directory signoff-$$level; \
	    tail -n 1 $(SIGNOFF_OUT)/$$level.log; \
	    tail -n 1 $(SIGNOFF_OUT)/$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-$$level"; \
	done; \
	for check in scan-shift four-state flat-timing targets sustained handoff withdrawn antenna-strict; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# one level's sign-off, run again only when its layout or the project's sources change; a run
# that ends in a verdict is kept, SIGNOFF FAIL too (exit 1), and one that ends in SIGNOFF ERROR or
# without a verdict, such as a second run on a folder in use, is not; the verdict is read from the log;
# the job count stays out of the stage's command, so that a run at another count is not redone
# (in run 17 a change from 7 to 14 jobs started the partition's finished sign-off again)
SIGNOFF_LEVEL = SIGNOFF_JOBS=$(JOBS) flow/run_stage.sh $(STAMPS)/signoff-$(1) \
    "mkdir -p $(SIGNOFF_OUT) && { signoff run signoff/$(1).toml --record -j \$$SIGNOFF_JOBS --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1 || true; } && tail -n 1 $(SIGNOFF_OUT)/$(1).log | grep -Eq '^SIGNOFF (PASS|OPEN|FAIL) '" \
    $(2) $(SIGNOFF_INPUTS)

signoff-sch_port:
	$(FLOW) trim-sch_port
	$(call SIGNOFF_LEVEL,sch_port,$(STAMPS)/sch_port-frames$(FRAMES)/trim)

signoff-mirabelle_sch:
	$(FLOW) trim-mirabelle_sch
	$(call SIGNOFF_LEVEL,mirabelle_sch,$(STAMPS)/mirabelle_sch-frames$(FRAMES)/trim_top $(STAMPS)/sch_port-frames$(FRAMES)/trim)

# timing of the whole hierarchy, with both levels' netlists and parasitics, at both corners, in
# each mode even when the first misses
flat-timing:
	@failed=; for mode in func shift; do scripts/flat_timing/run $$mode || failed="$$failed $$mode"; done; \
	if [ -n "$$failed" ]; then echo "flat-timing: missed or not run in:$$failed"; exit 1; fi

# the clock budgets pass hand-made arrivals within them, and refuse partition registers 0.285 ns
# after the top's in the middle and a log without the register arrival line
test-flat-budgets:
	python3 scripts/flat_timing/budgets.py tests/cases/flat_budgets_good.log func
	@if python3 scripts/flat_timing/budgets.py tests/cases/flat_budgets_late.log func; then \
	    echo "test-flat-budgets: FAIL, middles 0.285 ns apart passed"; exit 1; fi
	@if python3 scripts/flat_timing/budgets.py tests/cases/flat_budgets_missing.log func; then \
	    echo "test-flat-budgets: FAIL, a log without register arrivals passed"; exit 1; fi
	@echo "test-flat-budgets: PASS, middles 0.285 ns apart and a log without register arrivals were refused"

# flat timing must refuse a partition without parasitics
test-flat-timing:
	@mkdir -p build/scripts/flat_timing/empty_spef
	@touch build/scripts/flat_timing/empty_spef/slow.spef build/scripts/flat_timing/empty_spef/fast.spef
	@if FLAT_PORT_SPEF_DIR=build/scripts/flat_timing/empty_spef FLAT_BUILD=build/scripts/flat_timing/test \
	    scripts/flat_timing/run func; then echo "test-flat-timing: FAIL, a partition without parasitics passed"; exit 1; fi
	@echo "test-flat-timing: PASS, a partition without parasitics was refused"

# the kit's antenna deck with a diode counted only from the layer at which it joins the gate, on
# each level's final GDS with the SRAMs' and the partition's own layout inside
ANTENNA_OUT = build/scripts/antenna_strict
antenna-strict:
	@failed=; \
	scripts/antenna_strict/run build/flow/sch_port/results/ihp-sg13g2/sch_port/frames$(FRAMES)_trim/6_final.gds \
	    sch_port $(ANTENNA_OUT)/sch_port > $(ANTENNA_OUT).sch_port.log 2>&1 & port=$$!; \
	scripts/antenna_strict/run build/flow/mirabelle_sch/results/ihp-sg13g2/mirabelle_sch/frames$(FRAMES)_trim/6_final.gds \
	    mirabelle_sch $(ANTENNA_OUT)/mirabelle_sch > $(ANTENNA_OUT).mirabelle_sch.log 2>&1 || failed="$$failed mirabelle_sch"; \
	wait $$port || failed="$$failed sch_port"; \
	cat $(ANTENNA_OUT).sch_port.log $(ANTENNA_OUT).mirabelle_sch.log; \
	if [ -n "$$failed" ]; then echo "antenna-strict: failed at:$$failed"; exit 1; fi

# the stricter antenna check refuses a gate at 300 and one whose diode joins only at Metal2, and
# passes a gate at 210 and one at 300 with a diode joined on its Metal1
test-antenna-strict:
	@mkdir -p $(ANTENNA_OUT)/test
	@for case in bad good; do \
	    python3 tests/cases/antenna_case.py $(ANTENNA_OUT)/test/$$case.gds $$case || exit 1; \
	done
	@if scripts/antenna_strict/run $(ANTENNA_OUT)/test/bad.gds antenna_case $(ANTENNA_OUT)/test/bad > $(ANTENNA_OUT)/test/bad.log 2>&1; then \
	    cat $(ANTENNA_OUT)/test/bad.log; echo "test-antenna-strict: FAIL, gates at 300 passed"; exit 1; fi
	@grep -q '300.0 up to Metal1    gate at (40.50, 0.50) um  fault' $(ANTENNA_OUT)/test/bad.log || \
	    { cat $(ANTENNA_OUT)/test/bad.log; echo "test-antenna-strict: FAIL, a diode joined only at Metal2 was counted"; exit 1; }
	@scripts/antenna_strict/run $(ANTENNA_OUT)/test/good.gds antenna_case $(ANTENNA_OUT)/test/good > $(ANTENNA_OUT)/test/good.log 2>&1 || \
	    { cat $(ANTENNA_OUT)/test/good.log; echo "test-antenna-strict: FAIL, a gate at 210 or a diode joined at Metal1 was refused"; exit 1; }
	@echo "test-antenna-strict: PASS, a gate at 300 and one whose diode joins only at Metal2 were refused, a gate at 210 and one at 300 with its diode on Metal1 passed"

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

# the withdrawn shape in every netlist, LEF and Liberty file of both levels and of the hand-off
# folder (HANDOFF_DIR, build/handoff by default)
.PHONY: withdrawn

withdrawn:
	$(FLOW) withdrawn

# the sustained run on the RTL and on both levels' final netlists; the second view runs when the
# first fails
.PHONY: sustained test-sustained
sustained:
	@failed=; for view in rtl final; do FRAMES=$(FRAMES) scripts/sustained/run $$view || failed="$$failed $$view"; done; \
	if [ -n "$$failed" ]; then echo "sustained: failed on:$$failed"; exit 1; fi

# the sustained check passes figures within bounds and refuses a dequeue latency of 7, a run
# without its drain figure and a missing netlist
test-sustained:
	python3 scripts/sustained/check.py tests/cases/sustained_figures_good.txt
	@if python3 scripts/sustained/check.py tests/cases/sustained_figures_late.txt; then \
	    echo "test-sustained: FAIL, a dequeue latency of 7 passed"; exit 1; fi
	@if python3 scripts/sustained/check.py tests/cases/sustained_figures_no_drain.txt; then \
	    echo "test-sustained: FAIL, a run without its drain figure passed"; exit 1; fi
	@if SUSTAINED_FLOW=tests/cases/no_flow scripts/sustained/run final; then \
	    echo "test-sustained: FAIL, a run without netlists passed"; exit 1; fi
	@echo "test-sustained: PASS, a dequeue latency of 7, a missing figure and a missing netlist were refused"

# hand-off views of both levels from the layouts of HANDOFF_VARIANT, with the parasitics of their
# sign-off runs; HANDOFF_BUILD, HANDOFF_SIGNOFF, HANDOFF_OUT and HANDOFF_RUN may be given as well
HANDOFF_VARIANT ?= _trim
HANDOFF_THREADS ?= 2

.PHONY: handoff test-handoff

handoff:
	HANDOFF_THREADS=$(HANDOFF_THREADS) FRAMES=$(FRAMES) scripts/handoff/run $(HANDOFF_VARIANT)

# the hand-off must refuse a variant without layouts, parasitics of another layout, a stand-alone
# SDC that times differently and an empty view, each for its own reason
HANDOFF_TEST := build/handoff_test
REFUSED = grep -q $(2) $(HANDOFF_TEST)/$(1).log || { cat $(HANDOFF_TEST)/$(1).log; echo "test-handoff: FAIL, $(1) refused for another reason"; exit 1; }

test-handoff:
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)/frames16_eco
	@if HANDOFF_OUT=$(HANDOFF_TEST)/out HANDOFF_WORK=$(HANDOFF_TEST)/work scripts/handoff/run _none > $(HANDOFF_TEST)/variant.log; then \
	    echo "test-handoff: FAIL, a variant without layouts passed"; exit 1; fi
	@$(call REFUSED,variant,'has no layout frames16_none')
	@echo "a layout that the sign-off run did not read" > $(HANDOFF_TEST)/frames16_eco/6_final.odb
	@if python3 scripts/handoff/check.py parasitics tests/cases/handoff_other_layout.json sch_port \
	    $(HANDOFF_TEST)/frames16_eco/6_final.odb > $(HANDOFF_TEST)/parasitics.log; then \
	    echo "test-handoff: FAIL, parasitics of another layout passed"; exit 1; fi
	@$(call REFUSED,parasitics,'not this frames16_eco/6_final.odb')
	python3 scripts/handoff/check.py compare tests/cases/handoff_project_figures.txt tests/cases/handoff_project_figures.txt
	@if python3 scripts/handoff/check.py compare tests/cases/handoff_project_figures.txt tests/cases/handoff_moved_figures.txt \
	    > $(HANDOFF_TEST)/compare.log; then \
	    echo "test-handoff: FAIL, a port slack moved by 51 ps passed"; exit 1; fi
	@$(call REFUSED,compare,'port deq_data\[3\] max is 2.158911')
	python3 tests/cases/handoff_one_view_empty.py $(HANDOFF_TEST)/delivery
	@if python3 scripts/handoff/check.py manifest $(HANDOFF_TEST)/delivery test test > $(HANDOFF_TEST)/manifest.log; then \
	    echo "test-handoff: FAIL, an empty SPEF passed"; exit 1; fi
	@$(call REFUSED,manifest,'sch_port/sch_port_fast.spef is missing or empty')
	@echo "test-handoff: PASS, a missing variant, another layout's parasitics, a moved port slack and an empty view were refused"
