# checks of every landing, called by .ci/run

SIGNOFF ?= signoff
CI_CORES ?= 8

.PHONY: ci ci-function ci-reset-x ci-group-place ci-top-synth ci-early ci-targets ci-targets-fault

ci: ci-function ci-reset-x ci-group-place ci-top-synth ci-early ci-targets ci-targets-fault

# bench, coverage and mutants at both levels; the partition is tested where it stands in the top
ci-function:
	$(SIGNOFF) run signoff/dfa_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci_top
	$(SIGNOFF) run signoff/dfa_group.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci_group

# no control output of the top is unknown after reset (Icarus, four states)
ci-reset-x:
	checks/reset_x.sh > build/reset_x.log 2>&1 || { tail -20 build/reset_x.log; exit 1; }
	@tail -2 build/reset_x.log

# the partition through global placement, with the flow's own gates: unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supplies
ci-group-place:
	$(MAKE) group-checked

ci-top-synth:
	$(MAKE) top-synth

ci-early:
	$(SIGNOFF) run signoff/dfa_group.toml --early build/dfa_group/3_1_checked.odb -j $(CI_CORES) --out build/signoff/ci_group_early
	$(SIGNOFF) run signoff/dfa_top.toml --early build/dfa_top/1_synth.v -j $(CI_CORES) --out build/signoff/ci_top_early

# floorplan and scan targets of the placed partition
ci-targets:
	LEVEL=dfa_group ODB=build/dfa_group/3_1_checked.odb $(OPENROAD) -exit -no_init -no_splash \
	  checks/floorplan_targets.tcl > build/dfa_group/logs/targets.log 2>&1 || { tail -20 build/dfa_group/logs/targets.log; exit 1; }
	@grep -E "^(target-pass|TARGET-FAIL|FLOORPLAN-TARGETS)" build/dfa_group/logs/targets.log

# the same check must fail on a partition whose west banks are turned to face the die edge
ci-targets-fault:
	$(OPENROAD) -exit -no_init -no_splash checks/floorplan_targets_fault.tcl > build/dfa_group/logs/targets_fault.log 2>&1
	LEVEL=dfa_group ODB=build/dfa_group/targets_fault.odb $(OPENROAD) -exit -no_init -no_splash \
	  checks/floorplan_targets.tcl > build/dfa_group/logs/targets_on_fault.log 2>&1; \
	  status=$$?; grep -E "^TARGET-FAIL" build/dfa_group/logs/targets_on_fault.log; \
	  if [ $$status -eq 0 ]; then echo "the floorplan check passed a turned bank"; exit 1; fi
	@grep -q "west bank .* is R0" build/dfa_group/logs/targets_on_fault.log
