SHELL := /bin/bash
export TMPDIR := /tmp

# Thread counts are fixed, since the placer, router and repair give other
# results at other counts. The README's figures come from these.
FLOW_THREADS = 8
SIGNOFF ?= signoff
CONFIG := signoff/murten_rob.toml
ECO_CONFIG := signoff/murten_rob_eco.toml

.PHONY: all ci ci-main eco-bench-signoff bench bench-signoff sessions model signoff signoff-run signoff-checks early check-floorplan check-switch-fault-selftest

all: bench

-include flow/flow.mk
-include flow/backend.mk
-include flow/images.mk
-include model/model.mk
-include eco/eco.mk

bench:
	tb/run.sh

bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

eco-bench-signoff: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO_OUT) --only design,bench,mutants,coverage --out build/signoff/eco_ci

sessions:
	tb/sessions.sh 24
	tb/sessions.sh 32
	tb/sessions.sh 40

early: build/flow/3_1_place_gp.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_1_place_gp.odb --out build/signoff/early

ci-main: bench-signoff sessions flow-ci early check-floorplan check-floorplan-selftest check-switch-fault-selftest

# The ECO's function checks on the patched copy run beside the rest.
ci:
	@mkdir -p build
	@status=0; \
	$(MAKE) --no-print-directory eco-bench-signoff > build/eco_bench_signoff.log 2>&1 & \
	eco=$$!; \
	$(MAKE) --no-print-directory ci-main FLOW_THREADS=$(FLOW_THREADS) || status=1; \
	wait $$eco || status=1; \
	echo "== ECO function checks (build/eco_bench_signoff.log)"; cat build/eco_bench_signoff.log; \
	exit $$status

# the verdict of check-switching-netlist's fault runs, on made-up logs
check-switch-fault-selftest:
	scripts/switch_fault_selftest.sh

# Full sign-off from the sources: release 1.1's layout to GDS with its
# timing ECO, the 1.2 ECO on it, then the command and the project's own checks
# on both. The checks of 1.1 and then of the ECO go to build/signoff_checks.log
# and are printed at the end, since they share the simulation folders. Every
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
	$(MAKE) --no-print-directory signoff-run FLOW_THREADS=$(FLOW_THREADS) > build/signoff_run.log 2>&1 & \
	run=$$!; \
	$(MAKE) --no-print-directory eco-flow FLOW_THREADS=$(FLOW_THREADS) || status=1; \
	$(MAKE) --no-print-directory eco-signoff-run FLOW_THREADS=$(FLOW_THREADS) > build/signoff_eco_run.log 2>&1 & \
	eco_run=$$!; \
	wait $$checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff-checks FLOW_THREADS=$(FLOW_THREADS) > build/signoff_eco_checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	wait $$eco_run || status=1; \
	for log in signoff_run signoff_checks signoff_eco_run signoff_eco_checks; do \
	  echo "== $$log (build/$$log.log)"; cat build/$$log.log; \
	done; \
	exit $$status
