# ============================================================================
# Makefile  Build, test and full-size runs of refit_top
# ============================================================================

PYTHON      ?= /usr/bin/python3
BUILD_ROOT  ?= build
SEED        ?= 1
SEEDS       ?= 1 2 3 4
# Speed grade of every nextpnr run (flow/speed_grade.sh): 7 or 8
SPEED_GRADE ?= 7
export SPEED_GRADE
PNR_DIR      = $(BUILD_ROOT)/pnr/grade$(SPEED_GRADE)
export PYTHONPATH := $(CURDIR)/model

UNIT_BENCHES := accumulator fit link control sdram scheduler output constants

.PHONY: test test-sim lint model-test check-constraints synth pack mutants \
        model ooc fit-harness pnr probe coverage release table clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every check writes a pass mark under $(BUILD_ROOT)/ci, which .ci/run counts.

CHECKS := lint model-test $(addprefix bench-,$(UNIT_BENCHES)) top-smoke top-stalls \
          top-errors top-resets top-phase \
          check-constraints synth pack mutants
PASSED  = mkdir -p $(BUILD_ROOT)/ci && touch $(BUILD_ROOT)/ci/$@.passed

test: $(CHECKS)
	@echo "test: every check passed"

print-checks:
	@echo $(CHECKS)

test-sim: $(addprefix bench-,$(UNIT_BENCHES)) top-smoke top-stalls top-errors top-resets top-phase

lint:
	rm -f $(BUILD_ROOT)/ci/$@.passed
	flow/lint.sh $(BUILD_ROOT)/lint
	$(PASSED)

model-test:
	rm -f $(BUILD_ROOT)/ci/$@.passed
	$(PYTHON) -m pytest -q model/tests flow/tests
	$(PASSED)

bench-%:
	rm -f $(BUILD_ROOT)/ci/$@.passed
	BUILD_ROOT=$(abspath $(BUILD_ROOT)) tb/$*/run.sh > $(BUILD_ROOT)/$@.log 2>&1 \
	    || { tail -n 40 $(BUILD_ROOT)/$@.log; echo "$@: failed, see $(BUILD_ROOT)/$@.log"; exit 1; }
	@tail -n 3 $(BUILD_ROOT)/$@.log
	$(PASSED)

# The four-state case runs under Icarus, every other case under Verilator
TOP_SIMULATOR_xcheck := icarus

top-%:
	rm -f $(BUILD_ROOT)/ci/$@.passed
	BUILD_ROOT=$(abspath $(BUILD_ROOT)) tb/top/run.sh $* $(TOP_SIMULATOR_$*) > $(BUILD_ROOT)/$@.log 2>&1 \
	    || { tail -n 40 $(BUILD_ROOT)/$@.log; echo "$@: failed, see $(BUILD_ROOT)/$@.log"; exit 1; }
	@tail -n 3 $(BUILD_ROOT)/$@.log
	$(PASSED)

check-constraints: synth
	rm -f $(BUILD_ROOT)/ci/$@.passed
	$(PYTHON) flow/check_pins.py --netlist $(BUILD_ROOT)/synth/refit_top.json
	$(PYTHON) flow/check_crossings.py --self-test
	$(PASSED)

synth:
	rm -f $(BUILD_ROOT)/ci/$@.passed
	mkdir -p $(BUILD_ROOT)/synth
	TOP=refit_top FILE_LIST=flow/refit_top.f JSON=$(BUILD_ROOT)/synth/refit_top.json \
	    yosys -q -c flow/synth.tcl -l $(BUILD_ROOT)/synth/yosys.log
	$(PASSED)

pack: synth
	rm -f $(BUILD_ROOT)/ci/$@.passed
	flow/pack.sh $(BUILD_ROOT)/synth/refit_top.json $(BUILD_ROOT)/pack
	$(PASSED)

mutants:
	rm -f $(BUILD_ROOT)/ci/$@.passed
	$(PYTHON) flow/mutate.py run --table tests/cases/mutants.tsv
	$(PASSED)

# ----------------------------------------------------------------------------
# Outside continuous integration
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C formal

table:
	mkdir -p $(BUILD_ROOT)/table
	$(PYTHON) -m trackmodel.constants $(BUILD_ROOT)/table/bank.hex --seed 1

ooc:
	flow/ooc_units.sh $(BUILD_ROOT)/ooc

# Fit cluster in its few-pin harness at 133 MHz, seeds 1 and 2
fit-harness:
	flow/fit_harness.sh $(BUILD_ROOT)/fit-harness 1 2

pnr: synth
	@mkdir -p $(PNR_DIR); pids=""; for seed in $(SEEDS); do \
	    flow/pnr.sh $(BUILD_ROOT)/synth/refit_top.json $$seed $(PNR_DIR)/seed$$seed \
	        > $(PNR_DIR)-seed$$seed.out 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SEEDS); do tail -n 20 $(PNR_DIR)-seed$$seed.out; done; \
	exit $$status

probe: synth
	mkdir -p $(BUILD_ROOT)/probe
	. flow/speed_grade.sh && cd $(BUILD_ROOT)/probe && nextpnr-ecp5 --85k --package CABGA381 --speed $$speed_grade \
	    --json $(abspath $(BUILD_ROOT))/synth/refit_top.json --lpf $(CURDIR)/constraints/refit_top.lpf \
	    --placer static --no-tmdriv --seed $(SEED) --timing-allow-fail \
	    --pre-place $(CURDIR)/flow/floorplan.py \
	    --pre-route $(CURDIR)/flow/placement_probe.py --log nextpnr.log --quiet
	test -s $(BUILD_ROOT)/probe/units.tsv
	$(PYTHON) flow/placement_picture.py --cells $(BUILD_ROOT)/probe/cells.tsv $(BUILD_ROOT)/probe/placement.png

# Line coverage of the RTL by the top-level testbench, per unit and file
COVERAGE_DIR = $(abspath $(BUILD_ROOT))/coverage

coverage:
	rm -rf $(COVERAGE_DIR)/top/logs $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/units.txt \
	    $(COVERAGE_DIR)/uncovered.txt
	mkdir -p $(COVERAGE_DIR)
	COVERAGE=1 JOBS=2 BUILD_ROOT=$(COVERAGE_DIR) tb/top/run.sh coverage > $(COVERAGE_DIR).log 2>&1 \
	    || { tail -n 40 $(COVERAGE_DIR).log; echo "coverage: a case failed, see $(COVERAGE_DIR).log"; exit 1; }
	@tail -n 2 $(COVERAGE_DIR).log
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/top/logs/*.dat
	$(PYTHON) flow/coverage_report.py $(COVERAGE_DIR)/merged.dat --file-list flow/refit_top.f \
	    --exclusions tb/top/coverage_exclusions.tsv \
	    --table $(COVERAGE_DIR)/units.txt --uncovered $(COVERAGE_DIR)/uncovered.txt

# Smoke case on the synthesized netlist, outside CI for its build time
top-netlist: synth

# Grade-7 routes on SEEDS, the grade-8 reference route on SEED
release:
	SEED="$(SEED)" SEEDS="$(SEEDS)" flow/release.sh $(BUILD_ROOT)

clean:
	rm -rf $(BUILD_ROOT)/*
