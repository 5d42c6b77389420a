# Trenchet-BEQ build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/trenchet_beq.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= build/signoff

.PHONY: all cases model-test bench mutants coverage early ci ci-rtl ci-flow signoff final-checks clean

all: report

# Model and test cases
cases:
	python3 -m model.cases

model-test:
	python3 -m model.test_model
	python3 -m model.test_acquisition
	python3 -m model.test_filter_lms

# Sign-off items on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/coverage

include flow/flow.mk
include checks.mk

# Constraints and taps on the placed design
early: $(FLOW_BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.odb -j $(SIGNOFF_JOBS)

# Continuous integration
# The RTL checks and the flow share no files, so `make -j2 ci` runs them side by side. The timing
# reports, the grid check and the three checks of the placed design only read it, so they too run
# side by side, each log kept whole. By then the RTL checks have ended, and the floorplan check's bad
# inputs take 8 cores.
CI_MUTANT_JOBS ?= 6
CI_SELFTEST_JOBS ?= 8

ci: ci-rtl ci-flow

ci-rtl:
	$(MAKE) bench
	$(MAKE) coverage
	$(MAKE) mutants SIGNOFF_JOBS=$(CI_MUTANT_JOBS)

ci-flow:
	$(MAKE) place
	SELFTEST_JOBS=$(CI_SELFTEST_JOBS) $(MAKE) -j6 --output-sync=target report grid early check-floorplan \
	  check-floorplan-selftest

# Every stage with the hand-off views, the whole sign-off run and the project's own checks of the final design
# The checks run even when the verdict fails, and the target fails if either did. SIGNOFF_FLAGS can
# add --record.
signoff: report gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/whole $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k final-checks || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/final build/views build/signoff build/checks
