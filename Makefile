SHELL := /bin/bash
export TMPDIR := /tmp

# Thread counts are fixed, since the placer, router and repair give other
# results at other counts. The README's figures come from these.
FLOW_THREADS = 8
SIGNOFF ?= signoff
CONFIG := signoff/murten_rob.toml

.PHONY: all ci bench bench-signoff sessions model signoff signoff-run signoff-checks early check-floorplan check-switch-fault-selftest

all: bench

-include flow/flow.mk
-include flow/backend.mk
-include flow/images.mk
-include model/model.mk

bench:
	tb/run.sh

bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

sessions:
	tb/sessions.sh 24
	tb/sessions.sh 32
	tb/sessions.sh 40

early: build/flow/3_1_place_gp.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_1_place_gp.odb --out build/signoff/early

ci: bench-signoff sessions flow-ci early check-floorplan check-floorplan-selftest check-switch-fault-selftest

# the verdict of check-switching-netlist's fault runs, on made-up logs
check-switch-fault-selftest:
	scripts/switch_fault_selftest.sh

# Full sign-off from the sources: the layout to GDS with its ECO, then the
# command and the project's own checks side by side (the checks' output goes
# to build/signoff_checks.log and is printed when both have ended). Every
# step runs, and the target fails at the end if any of them failed.
SIGNOFF_CHECKS = check-clock check-slvt check-utilization check-power check-scan check-switching \
	check-switching-netlist check-xcheck

SIGNOFF_JOBS = 8

signoff-run: flow-backend
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full

signoff-checks: flow-backend
	@failed=; for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check FLOW_THREADS=$(FLOW_THREADS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff: flow-backend
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks FLOW_THREADS=$(FLOW_THREADS) > build/signoff_checks.log 2>&1 & \
	checks=$$!; \
	$(MAKE) --no-print-directory signoff-run FLOW_THREADS=$(FLOW_THREADS) || status=1; \
	wait $$checks || status=1; \
	echo "== project checks (build/signoff_checks.log)"; cat build/signoff_checks.log; \
	exit $$status
