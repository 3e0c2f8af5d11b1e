# carnation-dfe receive equalizer: rtl, benches, flow and sign-off

SHELL := /bin/bash
export TMPDIR ?= /tmp
THREADS ?= 4
PYTHON ?= python3
SIGNOFF := signoff

LEVELS := rxeq_lane rxeq_top

.PHONY: all ci ci-function ci-formal ci-mutants ci-flow ci-benches lint bench mutants model-test model-compare doc-check pictures early clean

all: lane-place top-place

-include flow/rxeq_lane.mk
-include flow/rxeq_top.mk
-include flow/lane_views.mk
-include flow/own_checks.mk
-include flow/release.mk
-include flow/flat_timing.mk
-include flow/flat_ir.mk
-include flow/wells.mk
-include flow/formal.mk
-include flow/linkfix.mk
-include flow/link_proof.mk
-include flow/linkfix_checks.mk
-include flow/precursor.mk
-include flow/lock.mk
-include flow/precursor_checks.mk
-include flow/precursor_own.mk

# function checks of both levels
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module rxeq_lane -f rtl/files_lane.f
	verilator --lint-only -Wall -Wno-fatal --top-module rxeq_top -f rtl/files_top.f tb/models/fakeram_fault_pkg.sv tb/models/fakeram_256x128.v

bench:
	$(SIGNOFF) run signoff/rxeq_lane.toml --only lock,design,bench,coverage --out build/checks/rxeq_lane.bench -j $(THREADS)
	$(SIGNOFF) run signoff/rxeq_top.toml --only lock,design,bench,coverage --out build/checks/rxeq_top.bench -j $(THREADS)

mutants:
	$(SIGNOFF) run signoff/rxeq_lane.toml --only mutants --out build/checks/rxeq_lane.mutants -j $(THREADS)
	$(SIGNOFF) run signoff/rxeq_top.toml --only mutants --out build/checks/rxeq_top.mutants -j $(THREADS)

model-test:
	$(PYTHON) -m pytest -q model tests/test_check_floorplan.py

model-compare:
	PYTHON=$(PYTHON) bash tests/model_compare/run.sh

# every document parses without a warning
doc-check:
	@for file in doc/*.rst runs/*.rst; do \
		$(PYTHON) -m docutils --halt=warning --report=warning $$file /dev/null || { echo "doc-check: $$file"; exit 1; }; \
	done
	@echo "doc-check: passed"

# the own checks that read the placed tile
scan-shift own-checks-test: lane-place

# the checks that run on every landing, in five independent parts; the
# benches of releases 1.1 and 1.2 are a part of their own, which .ci/run
# calls with three jobs, and ci-formal runs two branches side by side
ci: ci-function ci-formal ci-mutants ci-flow ci-benches
ci-function: doc-check model-test model-compare bench reset-xprop
# ci-formal: link-proof, and beside it link-review and then mutant-proofs at
# FORMAL_REST_JOBS, each branch a make of its own (so that each sby keeps its
# own job count) with its output printed when both have ended
FORMAL_REST_JOBS ?= 3
ci-formal: linkfix-src link-mutants
	@mkdir -p build/formal
	@status=0; \
	$(MAKE) --no-print-directory link-proof > build/formal/ci_proof.log 2>&1 & proof=$$!; \
	{ $(MAKE) --no-print-directory link-review FORMAL_JOBS=$(FORMAL_REST_JOBS) && \
	  $(MAKE) --no-print-directory mutant-proofs FORMAL_JOBS=$(FORMAL_REST_JOBS); } > build/formal/ci_rest.log 2>&1 || status=1; \
	wait $$proof || status=1; \
	cat build/formal/ci_proof.log build/formal/ci_rest.log; \
	exit $$status
ci-mutants: mutants
ci-flow: lane-check lane-early top-early-synth scan-shift own-checks-test
ci-benches: linkfix-bench-lane linkfix-bench-top precursor-bench

# the top's constraints on its synthesized netlist, with the placed tile's views
top-early-synth: lane-place
	$(MAKE) --no-print-directory lane-views-placed
	$(MAKE) --no-print-directory top-synth TOP_LANE_VIEWS=$(LANE_VIEWS_PLACED)
	$(SIGNOFF) run signoff/rxeq_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane_views=views_placed --out build/checks/rxeq_top.early -j $(THREADS)

# layout pictures of the placed levels, written into runs/
pictures: lane-place
	PICTURE_ODB=$(abspath $(LANE_RESULTS)/3_place.odb) PICTURE_PNG=$(abspath runs/rxeq_lane_place.png) \
		PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/common/picture.tcl

clean:
	rm -rf build/*
