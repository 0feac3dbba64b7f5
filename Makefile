SHELL := /bin/bash
export TMPDIR := /tmp

# Thread counts are fixed, since the placer, router and repair give other
# results at other counts. The README's figures come from these.
FLOW_THREADS = 8
SIGNOFF ?= signoff
CONFIG := signoff/murten_rob.toml

.PHONY: all ci ci-main bench bench-signoff sessions model signoff signoff-run signoff-checks early check-floorplan check-switch-fault-selftest

all: bench

# The design is the locked RTL and testbench of 1.1 with the patches in eco/
# applied, in a copy under build/src that the flow, the benches and sign-off
# read. build/design.json names the copy's files. Every make first brings the
# copy up to date and then reads its file list; files whose content is the same
# keep their dates.
SRC = build/src
DESIGN_JSON = build/design.json
SOURCE_PATCHES = $(sort $(wildcard eco/*.patch))

include build/sources.mk

build/sources.mk: design.json eco/design_json.py $(SOURCE_PATCHES) $(shell find rtl tb -type f)
	@scratch=build/src.new.$$$$; rm -rf $$scratch && mkdir -p $$scratch && \
	cp -r rtl tb design.json $$scratch/ && \
	for patch in $(SOURCE_PATCHES); do \
	  patch -s -p1 -d $$scratch < $$patch || { echo "sources: $$patch does not apply"; rm -rf $$scratch; exit 1; }; \
	done && \
	find $$scratch -name '*.orig' -delete && \
	rsync -rc --delete --exclude /build $$scratch/ $(SRC)/ && rm -rf $$scratch
	@$(PYTHON_EXE) eco/design_json.py $(SRC)/design.json $(SRC) $(DESIGN_JSON).new.$$$$ && \
	if cmp -s $(DESIGN_JSON).new.$$$$ $(DESIGN_JSON); then rm $(DESIGN_JSON).new.$$$$; \
	else mv $(DESIGN_JSON).new.$$$$ $(DESIGN_JSON); fi
	@echo "# patched copy of $(SOURCE_PATCHES)" > $@

-include flow/flow.mk
-include flow/backend.mk
-include flow/images.mk
-include model/model.mk

bench:
	$(SRC)/tb/run.sh

bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

sessions:
	$(SRC)/tb/sessions.sh 24
	$(SRC)/tb/sessions.sh 32
	$(SRC)/tb/sessions.sh 40

early: build/flow/3_1_place_gp.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_1_place_gp.odb --out build/signoff/early

ci-main: sessions flow-ci early check-floorplan check-floorplan-selftest check-switch-fault-selftest

# The function checks of sign-off run beside the flow.
ci:
	@mkdir -p build
	@status=0; \
	$(MAKE) --no-print-directory bench-signoff > build/bench_signoff.log 2>&1 & \
	bench=$$!; \
	$(MAKE) --no-print-directory ci-main FLOW_THREADS=$(FLOW_THREADS) || status=1; \
	wait $$bench || status=1; \
	echo "== function checks (build/bench_signoff.log)"; cat build/bench_signoff.log; \
	exit $$status

# the verdict of check-switching-netlist's fault runs, on made-up logs
check-switch-fault-selftest:
	scripts/switch_fault_selftest.sh

# Full sign-off from the sources: the layout to GDS with its timing ECO, then
# the command and the project's own checks side by side. Every step runs, and
# the target fails at the end if any of them failed.
SIGNOFF_CHECKS = check-clock check-slvt check-utilization check-power check-scan check-switching \
	check-switching-netlist check-xcheck check-handoff-sdc check-handoff-sdc-selftest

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
	wait $$checks || status=1; \
	wait $$run || status=1; \
	for log in signoff_run signoff_checks; do \
	  echo "== $$log (build/$$log.log)"; cat build/$$log.log; \
	done; \
	exit $$status
