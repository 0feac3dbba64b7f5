FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= build/flow
FLOW_THREADS ?= 8
FLOW_SEED ?= 7
PYTHON_EXE ?= python3
DESIGN_JSON ?= design.json

FLOW_SDC ?= constraints/flow.sdc
FLOW_MODES ?= high low shift
FLOW_MODE_SDC ?= constraints/murten_rob_MODE.sdc

# rtl file list
ifneq ($(wildcard $(DESIGN_JSON)),)
flow_json = $(shell $(PYTHON_EXE) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; print(" ".join(value))' $(DESIGN_JSON) $(1))
FLOW_RTL_FILES := $(filter-out rtl/macros/%,$(call flow_json,files))
FLOW_RTL_INCLUDES := $(call flow_json,inc)
FLOW_RTL_DEFINES := $(call flow_json,defines)
else
FLOW_RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_RTL_INCLUDES :=
FLOW_RTL_DEFINES :=
endif

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS) FLOW_SEED=$(FLOW_SEED) \
	FLOW_SDC=$(FLOW_SDC)

# tool runs with wall time and peak memory
define flow_run
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@echo "flow: $(1)"
	@$(FLOW_ENV) /usr/bin/time -f '$(1) %e s %M kB' -o $(FLOW_OUT)/logs/$(1).time $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(FLOW_OUT)/logs/$(1).log; rm -f $@; exit 1; }
	@cat $(FLOW_OUT)/logs/$(1).time
endef

FLOW_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# A stage is redone when the hash of its inputs changes, never for a date alone.
# make signoff runs several makes that hash the same stages at once, so each
# writes its own scratch file.
define flow_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "flow: $(@F) changed"; fi
endef

.PHONY: flow-force flow-synth flow-scan flow-floorplan flow-pdn flow-place flow-ci flow-times \
	check-floorplan check-floorplan-selftest
flow-force:

# synthesis
FLOW_SYNTH_INPUTS = $(FLOW_RTL_FILES) \
	flow/settings/common.tcl flow/settings/synth.tcl flow/scripts/synth.tcl

$(FLOW_OUT)/synth.sha: flow-force
	$(call flow_hash,$(FLOW_SYNTH_INPUTS),$(FLOW_RTL_INCLUDES) $(FLOW_RTL_DEFINES))

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.sha
	$(call flow_run,1_synth,env FLOW_RTL_FILES="$(FLOW_RTL_FILES)" FLOW_RTL_INCLUDES="$(FLOW_RTL_INCLUDES)" \
		FLOW_RTL_DEFINES="$(FLOW_RTL_DEFINES)" yosys -q -l $(FLOW_OUT)/logs/1_synth.yosys.log -c flow/scripts/synth.tcl)

flow-synth: $(FLOW_OUT)/1_synth.v

# scan flops
$(FLOW_OUT)/scan.sha: $(FLOW_OUT)/1_synth.v flow-force
	$(call flow_hash,$< flow/settings/common.tcl flow/settings/scan.tcl flow/scripts/scan.tcl)

$(FLOW_OUT)/2_1_scan.odb: $(FLOW_OUT)/scan.sha
	$(call flow_run,2_1_scan,$(FLOW_OPENROAD) flow/scripts/scan.tcl)

flow-scan: $(FLOW_OUT)/2_1_scan.odb

# floorplan
$(FLOW_OUT)/floorplan.sha: $(FLOW_OUT)/2_1_scan.odb flow-force
	$(call flow_hash,$< flow/settings/common.tcl flow/settings/floorplan.tcl flow/scripts/floorplan.tcl)

$(FLOW_OUT)/2_2_floorplan.odb: $(FLOW_OUT)/floorplan.sha
	$(call flow_run,2_2_floorplan,$(FLOW_OPENROAD) flow/scripts/floorplan.tcl)

flow-floorplan: $(FLOW_OUT)/2_2_floorplan.odb

# power grid
$(FLOW_OUT)/pdn.sha: $(FLOW_OUT)/2_2_floorplan.odb flow-force
	$(call flow_hash,$< flow/settings/common.tcl flow/settings/pdn.tcl flow/scripts/pdn.tcl)

$(FLOW_OUT)/2_3_pdn.odb: $(FLOW_OUT)/pdn.sha
	$(call flow_run,2_3_pdn,$(FLOW_OPENROAD) flow/scripts/pdn.tcl)

flow-pdn: $(FLOW_OUT)/2_3_pdn.odb

# placement
FLOW_CONSTRAINTS = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)
FLOW_PLACE_INPUTS = flow/settings/common.tcl flow/settings/place.tcl flow/scripts/timing.tcl $(FLOW_CONSTRAINTS)

$(FLOW_OUT)/global_place.sha: $(FLOW_OUT)/2_3_pdn.odb flow-force
	$(call flow_hash,$< $(FLOW_PLACE_INPUTS) flow/settings/scan.tcl flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl)

$(FLOW_OUT)/3_1_place_gp.odb: $(FLOW_OUT)/global_place.sha
	$(call flow_run,3_1_place_gp,$(FLOW_OPENROAD) flow/scripts/global_place.tcl)

$(FLOW_OUT)/place.sha: $(FLOW_OUT)/3_1_place_gp.odb flow-force
	$(call flow_hash,$< $(FLOW_PLACE_INPUTS) flow/scripts/place.tcl,$(FLOW_SEED))

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/place.sha
	$(call flow_run,3_place,$(FLOW_OPENROAD) flow/scripts/place.tcl)

FLOW_MODE_REPORTS = $(foreach mode,$(FLOW_MODES),$(FLOW_OUT)/reports/3_place_$(mode).rpt)

$(FLOW_OUT)/reports/3_place_%.rpt: $(FLOW_OUT)/3_place.odb flow/scripts/report_mode.tcl $(subst MODE,%,$(FLOW_MODE_SDC)) \
	$(wildcard $(dir $(FLOW_SDC))*.tcl)
	$(call flow_run,3_place_$*,env FLOW_MODE=$* FLOW_MODE_SDC=$(subst MODE,$*,$(FLOW_MODE_SDC)) \
		$(FLOW_OPENROAD) flow/scripts/report_mode.tcl)

# wall time and peak memory of every stage run so far
flow-times:
	@cat $(FLOW_OUT)/logs/*.time | tee $(FLOW_OUT)/reports/stage_times.txt

flow-place: $(FLOW_OUT)/3_place.odb $(FLOW_MODE_REPORTS)
	@cat $(FLOW_OUT)/logs/*.time | tee $(FLOW_OUT)/reports/stage_times.txt

# ci: through global placement, then the constraint, macro and supply checks
$(FLOW_OUT)/reports/ci_checks.rpt: $(FLOW_OUT)/3_1_place_gp.odb flow/scripts/ci_checks.tcl $(FLOW_CONSTRAINTS)
	$(call flow_run,ci_checks,$(FLOW_OPENROAD) flow/scripts/ci_checks.tcl)
	@cp $(FLOW_OUT)/logs/ci_checks.log $@

flow-ci: $(FLOW_OUT)/reports/ci_checks.rpt

# floorplan and scan targets
FLOOR_CHECK_DB ?= $(FLOW_OUT)/3_1_place_gp.odb
FLOOR_CHECK = $(FLOW_ENV) FLOOR_CHECK_FLOORPLAN_DB=$(FLOW_OUT)/2_2_floorplan.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(FLOOR_CHECK_DB) $(FLOW_OUT)/2_2_floorplan.odb
	FLOOR_CHECK_DB=$(FLOOR_CHECK_DB) $(FLOOR_CHECK)

# The check must refuse a copy with one bank turned R0 and one link pin moved east.
FLOW_SELFTEST = $(FLOW_OUT)/selftest

check-floorplan-selftest: $(FLOOR_CHECK_DB) $(FLOW_OUT)/2_2_floorplan.odb
	@mkdir -p $(FLOW_SELFTEST)
	FLOOR_CHECK_DB=$(FLOOR_CHECK_DB) SPOILED_DB=$(FLOW_SELFTEST)/spoiled.odb \
		$(FLOW_OPENROAD) flow/scripts/spoil_floorplan.tcl > $(FLOW_SELFTEST)/spoil.log 2>&1
	@FLOOR_CHECK_DB=$(FLOW_SELFTEST)/spoiled.odb $(FLOOR_CHECK) > $(FLOW_SELFTEST)/check.log 2>&1; \
	status=$$?; cat $(FLOW_SELFTEST)/check.log; \
	if [ $$status -eq 0 ]; then echo "selftest: the check passed a spoiled database"; exit 1; fi; \
	grep -q '^FAIL macro_row:.*R0' $(FLOW_SELFTEST)/check.log || { echo "selftest: the R0 bank was not seen"; exit 1; }; \
	grep -q '^FAIL pin_sides:.*link0_valid on the east edge' $(FLOW_SELFTEST)/check.log || { echo "selftest: the moved pin was not seen"; exit 1; }; \
	echo "selftest: the check refused the spoiled database, as it must"
