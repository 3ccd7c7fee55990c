LEVELS := cqm_slice braintree_cqm

# ASAP7 comes from the installed flow scripts
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_JOBS ?= 12

.PHONY: all test ci-function ci-flow ci-equiv ci-early ci-floorplan model signoff views clean

all: test

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/analysis.mk
include model/model.mk

# CI
test: ci-function ci-flow ci-equiv ci-early ci-floorplan

ci-function:
	signoff lock
	signoff run signoff/cqm_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff_ci/cqm_slice
	signoff run signoff/braintree_cqm.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff_ci/braintree_cqm

ci-flow: gpl-cqm_slice

ci-equiv: eqcheck-cqm_slice

ci-early: gpl-cqm_slice synth-braintree_cqm
	signoff run signoff/cqm_slice.toml -j $(SIGNOFF_JOBS) --early build/cqm_slice/gpl/cqm_slice.def --out build/signoff_ci/cqm_slice.early
	signoff run signoff/braintree_cqm.toml -j $(SIGNOFF_JOBS) --early build/braintree_cqm/synth/braintree_cqm.v --out build/signoff_ci/braintree_cqm.early

ci-floorplan: gpl-cqm_slice
	$(MAKE) check-floorplan-cqm_slice
	$(MAKE) check-floorplan-fault

# SIGN-OFF
# Both levels from the RTL to GDS, the sign-off command on each, then the
# project's own checks on the final netlists. Every step runs, and the target
# fails at the end if any step failed.
signoff:
	@status=0; \
	$(MAKE) final-cqm_slice views-cqm_slice eco-cqm_slice || status=1; \
	$(MAKE) final-braintree_cqm eco-braintree_cqm || status=1; \
	signoff run signoff/cqm_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/braintree_cqm.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) SIM_STAGE=final reset-sim bist-sim shift-sim-cqm_slice shift-sim-braintree_cqm || status=1; \
	$(MAKE) STAGE=final flat-timing shift-ir slvt-share || status=1; \
	exit $$status

clean:
	rm -rf build/*
