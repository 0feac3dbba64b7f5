# release 1.2: hole timeout ECO on release 1.1's routed database
ECO_OUT ?= build/eco
ECO_SRC = $(ECO_OUT)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-bench eco-sessions eco-synth eco-flow eco-frozen eco-frozen-check

# The patched copy is rewritten only where its content changes, so that the
# stages after it see the same files as long as the patches stay the same.
# make signoff runs several makes at once that each prepare the copy, so the
# scratch folder and files carry the shell's process number.
eco-sources:
	@scratch=$(ECO_OUT)/src.new.$$$$; rm -rf $$scratch && mkdir -p $$scratch && \
	cp -r rtl tb design.json $$scratch/ && \
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $$scratch < $$patch || { echo "eco: $$patch does not apply"; rm -rf $$scratch; exit 1; }; \
	done && \
	find $$scratch -name '*.orig' -delete && \
	rsync -rc --delete $$scratch/ $(ECO_SRC)/ && rm -rf $$scratch
	@json=$(ECO_OUT)/design.json.new.$$$$; \
	$(PYTHON_EXE) eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $$json && \
	if cmp -s $$json $(ECO_OUT)/design.json; then rm $$json; else mv $$json $(ECO_OUT)/design.json; fi
	@$(PYTHON_EXE) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/macros/" not in f))' \
		$(ECO_OUT)/design.json > $(ECO_OUT)/rtl_files.txt.$$$$ && mv $(ECO_OUT)/rtl_files.txt.$$$$ $(ECO_OUT)/rtl_files.txt

eco-bench: eco-sources
	$(ECO_SRC)/tb/run.sh

eco-sessions: eco-sources
	$(ECO_SRC)/tb/sessions.sh 24
	$(ECO_SRC)/tb/sessions.sh 32
	$(ECO_SRC)/tb/sessions.sh 40

# ECO stages on 1.1's routed database, each saving its own. ECO_START_DIR
# is given on the command line where a sub-make moves FLOW_OUT.
ECO_START_DIR ?= $(FLOW_OUT)
ECO_START = $(ECO_START_DIR)/7_eco
ECO_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(ECO_OUT) FLOW_THREADS=$(FLOW_THREADS) FLOW_SEED=$(FLOW_SEED) \
	FLOW_SDC=$(FLOW_SDC) ECO_START=$(ECO_START).odb \
	ECO_START_CHAINS=$(ECO_START_DIR)/scan_chains.list
ECO_OPENROAD = env $(ECO_ENV) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
ECO_SETTINGS = flow/settings/common.tcl eco/settings.tcl

define eco_run
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	@echo "eco: $(1)"
	@/usr/bin/time -f '$(1) %e s %M kB' -o $(ECO_OUT)/logs/$(1).time $(2) > $(ECO_OUT)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(ECO_OUT)/logs/$(1).log; rm -f $@; exit 1; }
	@cat $(ECO_OUT)/logs/$(1).time
endef

# the patched copy's RTL files, read when a recipe runs
ECO_RTL_FILES = $$(cat $(ECO_OUT)/rtl_files.txt)

# synthesis of the patched RTL with 1.1's script and settings
$(ECO_OUT)/synth.sha: eco-sources flow-force
	$(call flow_hash,$(ECO_RTL_FILES) flow/settings/common.tcl flow/settings/synth.tcl flow/scripts/synth.tcl)

$(ECO_OUT)/synth/1_synth.v: $(ECO_OUT)/synth.sha
	@mkdir -p $(ECO_OUT)/synth/reports $(ECO_OUT)/synth/logs
	$(call eco_run,8_0_synth,env FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(ECO_OUT)/synth FLOW_THREADS=$(FLOW_THREADS) \
		FLOW_SEED=$(FLOW_SEED) FLOW_RTL_FILES="$(ECO_RTL_FILES)" FLOW_RTL_INCLUDES= FLOW_RTL_DEFINES= \
		yosys -q -l $(ECO_OUT)/logs/8_0_synth.yosys.log -c flow/scripts/synth.tcl)

eco-synth: $(ECO_OUT)/synth/1_synth.v

# changed endpoints and their cones
ECO_LEFS = $(BACKEND_LEFS)

$(ECO_OUT)/cones.sha: $(ECO_OUT)/synth/1_synth.v $(ECO_START).odb flow-force
	$(call flow_hash,$< $(ECO_START_DIR)/1_synth.v $(ECO_START).v eco/scripts/cones.py)

$(ECO_OUT)/cones.json: $(ECO_OUT)/cones.sha
	@echo $(ECO_LEFS) > $(ECO_OUT)/lefs.txt
	$(call eco_run,8_0_cones,$(PYTHON_EXE) eco/scripts/cones.py $(ECO_OUT)/synth/1_synth.v $(ECO_START_DIR)/1_synth.v \
		$(ECO_START).v $(ECO_OUT)/lefs.txt $@)

# cones into the database
$(ECO_OUT)/patch.sha: $(ECO_OUT)/cones.json flow-force
	$(call flow_hash,$< $(ECO_START).odb $(ECO_SETTINGS) eco/scripts/patch.tcl)

$(ECO_OUT)/8_1_patch.odb: $(ECO_OUT)/patch.sha
	$(call eco_run,8_1_patch,$(ECO_OPENROAD) eco/scripts/patch.tcl)

# placement of the new cells
$(ECO_OUT)/place.sha: $(ECO_OUT)/8_1_patch.odb flow-force
	$(call flow_hash,$< $(ECO_SETTINGS) eco/scripts/place.tcl)

$(ECO_OUT)/8_2_place.odb: $(ECO_OUT)/place.sha
	$(call eco_run,8_2_place,$(ECO_OPENROAD) eco/scripts/place.tcl)

# scan stitching of the new flops
$(ECO_OUT)/scan.sha: $(ECO_OUT)/8_2_place.odb flow-force
	$(call flow_hash,$< $(ECO_START_DIR)/scan_chains.list $(ECO_SETTINGS) flow/settings/scan.tcl eco/scripts/scan.tcl)

$(ECO_OUT)/8_3_scan.odb $(ECO_OUT)/scan_chains.list &: $(ECO_OUT)/scan.sha
	$(call eco_run,8_3_scan,$(ECO_OPENROAD) eco/scripts/scan.tcl)

# slew, setup and hold repair of the changed nets
ECO_REPAIR_INPUTS = $(BACKEND_TIMING) $(ECO_SETTINGS) flow/settings/cts.tcl flow/scripts/hold_fix.tcl eco/scripts/cell_bins.tcl eco/scripts/repair.tcl
ECO_TOUCHED = touched_patch.txt touched_scan.txt touched_8_4_repair.txt
ECO_CELLS = added_cells.txt cells_8_4_repair.txt

$(ECO_OUT)/repair.sha: $(ECO_OUT)/8_3_scan.odb flow-force
	$(call flow_hash,$< $(ECO_REPAIR_INPUTS))

$(ECO_OUT)/8_4_repair.odb: $(ECO_OUT)/repair.sha
	$(call eco_run,8_4_repair,env ECO_REPAIR_INPUT=8_3_scan ECO_REPAIR_OUTPUT=8_4_repair ECO_REPAIR_ROUTED=0 \
		ECO_REPAIR_TOUCHED="touched_patch.txt touched_scan.txt" \
		ECO_REPAIR_CELLS=added_cells.txt $(ECO_OPENROAD) eco/scripts/repair.tcl)

# incremental routing of the changed nets: global routing, then the
# detailed router, which is given up to three attempts, each taking the cells
# whose pins it could not reach in the one before (exit status 2)
ECO_ROUTE_ENV = $(ECO_ENV) FLOW_THREADS=$(ROUTE_THREADS)
ECO_ROUTE = $(ECO_ROUTE_ENV) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) eco/scripts/route.tcl
ECO_ROUTE_INPUTS = $(ECO_SETTINGS) flow/settings/route.tcl eco/scripts/cell_bins.tcl eco/scripts/route.tcl
ECO_DROUTE_INPUTS = $(ECO_SETTINGS) flow/settings/route.tcl eco/scripts/droute.tcl

define eco_droute
	@rm -f $(ECO_OUT)/reports/$(1)_stuck.txt
	@for attempt in 1 2 3; do \
	  echo "eco: $(1), detailed routing attempt $$attempt"; \
	  /usr/bin/time -f "$(1)_detailed$$attempt %e s %M kB" -o $(ECO_OUT)/logs/$(1)_detailed$$attempt.time \
	    env $(ECO_ROUTE_ENV) ECO_ROUTE_OUTPUT=$(1) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	    eco/scripts/droute.tcl > $(ECO_OUT)/logs/$(1)_detailed$$attempt.log 2>&1; \
	  status=$$?; cat $(ECO_OUT)/logs/$(1)_detailed$$attempt.time; \
	  if [ $$status = 0 ]; then exit 0; fi; \
	  tail -n 5 $(ECO_OUT)/logs/$(1)_detailed$$attempt.log; \
	  if [ $$status != 2 ]; then rm -f $@; exit 1; fi; \
	done; echo "eco: $(1): pins without access after three attempts"; rm -f $@; exit 1
endef

$(ECO_OUT)/route.sha: $(ECO_OUT)/8_4_repair.odb flow-force
	$(call flow_hash,$< $(ECO_ROUTE_INPUTS))

$(ECO_OUT)/8_5_route_global.odb: $(ECO_OUT)/route.sha
	$(call eco_run,8_5_route,env ECO_ROUTE_INPUT=8_4_repair ECO_ROUTE_OUTPUT=8_5_route \
		ECO_ROUTE_TOUCHED="$(ECO_TOUCHED)" ECO_ROUTE_CELLS="$(ECO_CELLS) resized_8_4_repair.txt" $(ECO_ROUTE))

$(ECO_OUT)/droute.sha: $(ECO_OUT)/8_5_route_global.odb flow-force
	$(call flow_hash,$< $(ECO_DROUTE_INPUTS))

$(ECO_OUT)/8_5_route.odb: $(ECO_OUT)/droute.sha
	$(call eco_droute,8_5_route)

# fill and extraction, for the repair round on the routed wires
ECO_FINISH_INPUTS = $(BACKEND_TIMING) $(ECO_SETTINGS) flow/settings/finish.tcl flow/scripts/net_names.tcl \
	eco/scripts/finish.tcl

$(ECO_OUT)/extract.sha: $(ECO_OUT)/8_5_route.odb flow-force
	$(call flow_hash,$< $(ECO_FINISH_INPUTS))

$(ECO_OUT)/8_6_extract.odb $(ECO_OUT)/8_6_extract.spef &: $(ECO_OUT)/extract.sha
	$(call eco_run,8_6_extract,env ECO_FINISH_INPUT=8_5_route ECO_FINISH_OUTPUT=8_6_extract \
		$(ECO_OPENROAD) eco/scripts/finish.tcl)

# setup and hold repair on the extracted wires, and the changed nets routed
# again
$(ECO_OUT)/timing.sha: $(ECO_OUT)/8_6_extract.odb $(ECO_OUT)/8_6_extract.spef flow-force
	$(call flow_hash,$(ECO_OUT)/8_6_extract.odb $(ECO_OUT)/8_6_extract.spef $(ECO_REPAIR_INPUTS))

$(ECO_OUT)/8_7_timing.odb: $(ECO_OUT)/timing.sha
	$(call eco_run,8_7_timing,env ECO_REPAIR_INPUT=8_6_extract ECO_REPAIR_OUTPUT=8_7_timing \
		ECO_REPAIR_ROUTED=1 ECO_REPAIR_SPEF=$(ECO_OUT)/8_6_extract.spef ECO_REPAIR_TOUCHED="$(ECO_TOUCHED)" \
		ECO_REPAIR_CELLS="$(ECO_CELLS)" $(ECO_OPENROAD) eco/scripts/repair.tcl)

$(ECO_OUT)/reroute.sha: $(ECO_OUT)/8_7_timing.odb flow-force
	$(call flow_hash,$< $(ECO_ROUTE_INPUTS))

$(ECO_OUT)/8_8_route_global.odb: $(ECO_OUT)/reroute.sha
	$(call eco_run,8_8_route,env ECO_ROUTE_INPUT=8_7_timing ECO_ROUTE_OUTPUT=8_8_route \
		ECO_ROUTE_TOUCHED=touched_8_7_timing.txt ECO_ROUTE_CELLS="cells_8_7_timing.txt resized_8_7_timing.txt" $(ECO_ROUTE))

$(ECO_OUT)/redroute.sha: $(ECO_OUT)/8_8_route_global.odb flow-force
	$(call flow_hash,$< $(ECO_DROUTE_INPUTS))

$(ECO_OUT)/8_8_route.odb: $(ECO_OUT)/redroute.sha
	$(call eco_droute,8_8_route)

# fill, extraction and reports of the ECO database
$(ECO_OUT)/finish.sha: $(ECO_OUT)/8_8_route.odb flow-force
	$(call flow_hash,$< $(ECO_FINISH_INPUTS))

$(ECO_OUT)/8_eco.odb $(ECO_OUT)/8_eco.def $(ECO_OUT)/8_eco.v $(ECO_OUT)/8_eco.spef &: $(ECO_OUT)/finish.sha
	$(call eco_run,8_9_finish,env ECO_FINISH_INPUT=8_8_route ECO_FINISH_OUTPUT=8_eco $(ECO_OPENROAD) eco/scripts/finish.tcl)

# The GDS streams from the ECO's folder, so its layer file names the LEFs
# from there.
$(ECO_OUT)/8_eco.gds: $(ECO_OUT)/8_eco.def $(BACKEND_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO_OUT)/klayout.lyt --lef-files $(BACKEND_LEFS) --reference-dir $(ECO_OUT)
	$(call eco_run,8_eco_gds,env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$< -rd in_files="$(BACKEND_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(ECO_OUT)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# The [frozen] table lists every removed cell and new flop of the run, and
# the ECO fails when the committed table no longer matches.
ECO_FROZEN = signoff/murten_rob_eco.frozen.toml

eco-frozen: $(ECO_OUT)/8_1_patch.odb
	$(PYTHON_EXE) eco/scripts/frozen.py $(ECO_OUT)/reports/removed_cells.txt $(ECO_OUT)/reports/clock_siblings.txt $(ECO_FROZEN)

eco-frozen-check: $(ECO_OUT)/8_1_patch.odb
	@$(PYTHON_EXE) eco/scripts/frozen.py $(ECO_OUT)/reports/removed_cells.txt $(ECO_OUT)/reports/clock_siblings.txt \
		$(ECO_OUT)/frozen.toml > /dev/null
	@cmp -s $(ECO_OUT)/frozen.toml $(ECO_FROZEN) || { echo "$(ECO_FROZEN) differs from this run's removed cells and new flops (make eco-frozen)"; exit 1; }

eco-flow: $(ECO_OUT)/8_eco.gds eco-frozen-check
	@cat $(ECO_OUT)/logs/*.time | tee $(ECO_OUT)/reports/stage_times.txt

# project checks on the ECO database, with the patched copy's benches
ECO_DB = $(ECO_OUT)/8_eco.odb
ECO_CHECK_ENV = REPORT_DB=$(ECO_DB) REPORT_SPEF=$(ECO_OUT)/8_eco.spef $(FLOW_ENV)
ECO_SIGNOFF_CHECKS = eco-check-clock eco-check-slvt eco-check-utilization eco-check-power eco-check-scan \
	eco-check-switching eco-check-switching-netlist eco-check-xcheck

ECO_IMAGE ?= runs/r30_routed.png

.PHONY: eco-image eco-views eco-report-views eco-signoff-run eco-signoff-checks $(ECO_SIGNOFF_CHECKS)

eco-check-clock: $(ECO_DB)
	$(ECO_CHECK_ENV) openroad -no_init -no_splash -exit scripts/clock_report.tcl

eco-check-slvt: $(ECO_DB)
	REPORT_DB=$(ECO_DB) openroad -no_init -no_splash -exit scripts/slvt_share.tcl

eco-check-utilization: $(ECO_DB) $(ECO_START_DIR)/2_2_floorplan.odb
	FLOORPLAN_DB=$(ECO_START_DIR)/2_2_floorplan.odb REPORT_DB=$(ECO_DB) \
		openroad -no_init -no_splash -exit scripts/utilization.tcl

eco-check-power: $(ECO_DB) eco-sources
	$(ECO_SRC)/tb/power/activity.sh
	$(ECO_SRC)/tb/power/netlist_activity.sh $(abspath $(ECO_OUT)/8_eco.v)
	$(ECO_CHECK_ENV) POWER_ACTIVITY=$(ECO_SRC)/build/power POWER_ESTIMATE=1 \
		openroad -no_init -no_splash -exit -threads 1 scripts/power_ratio.tcl
	$(ECO_CHECK_ENV) POWER_NETLIST_ACTIVITY=$(ECO_SRC)/build/power_netlist \
		openroad -no_init -no_splash -exit -threads 1 scripts/power_netlist.tcl

eco-check-scan: $(ECO_DB) $(ECO_OUT)/scan_chains.list
	FLOW_OUT=$(ECO_OUT) SCAN_DB=$(ECO_DB) tb/scan_shift.sh

eco-check-switching: eco-sources
	$(ECO_SRC)/tb/switch.sh

eco-check-xcheck: eco-sources
	$(ECO_SRC)/tb/xcheck.sh

# hand-off views of the ECO database, by the flow's own rules. The views'
# make reads the database through links in a folder of its own: with
# FLOW_OUT set to the ECO's folder, the flow's rules for its stage hashes
# would join the ECO's rules for the same files, and the views would ask
# for the flow from synthesis on.
ECO_VIEW_SRC = $(ECO_OUT)/view_source

$(ECO_VIEW_SRC)/8_eco.odb $(ECO_VIEW_SRC)/8_eco.gds: $(ECO_VIEW_SRC)/%: $(ECO_OUT)/%
	@mkdir -p $(@D)
	ln -sfn ../$* $@

ECO_VIEWS_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(ECO_VIEW_SRC) VIEW_STAGE=8_eco VIEWS_DIR=$(ECO_OUT)/views \
	ECO_START_DIR=$(ECO_START_DIR)

eco-views: $(ECO_VIEW_SRC)/8_eco.odb $(ECO_VIEW_SRC)/8_eco.gds
	$(ECO_VIEWS_MAKE) views

# The rate-switching simulation of 1.1 runs on the ECO netlist unchanged,
# since it writes no timeout register.
eco-check-switching-netlist: eco-views
	$(ECO_VIEWS_MAKE) check-switching-netlist

eco-signoff-run: eco-flow
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO_OUT) -j $(SIGNOFF_JOBS) --record --out build/signoff/eco

eco-signoff-checks: eco-flow
	@failed=; for check in $(ECO_SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check FLOW_THREADS=$(FLOW_THREADS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# the ECO's picture: the routed block with its new cells marked
eco-image: $(ECO_DB)
	cat $(ECO_OUT)/reports/added_cells.txt $(ECO_OUT)/reports/cells_8_4_repair.txt \
		$(ECO_OUT)/reports/cells_8_7_timing.txt > $(ECO_OUT)/reports/new_cells.txt
	$(MAKE) --no-print-directory floorplan-image FLOORPLAN_IMAGE_DB=$(ECO_DB) FLOORPLAN_IMAGE=$(ECO_IMAGE) \
		IMAGE_MARKED=$(ECO_OUT)/reports/new_cells.txt IMAGE_MARKED_LABEL="cells added by the 1.2 ECO"

# The ECO's hand-off views against 1.1's: the LEF must be the same file, and
# each Liberty view the same pins and arcs; the script prints the largest
# changes of arc value and pin capacitance (doc/integration.rst, Release 1.2).
eco-report-views: eco-views views
	cmp $(VIEWS_DIR)/$(DESIGN_NAME).lef $(ECO_OUT)/views/$(DESIGN_NAME).lef
	@for corner in $(VIEW_CORNERS); do \
	  echo "== $$corner"; \
	  $(PYTHON_EXE) eco/scripts/lib_diff.py $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib \
	    $(ECO_OUT)/views/$(DESIGN_NAME)_$$corner.lib > $(ECO_OUT)/reports/views_$$corner.txt || exit 1; \
	  cat $(ECO_OUT)/reports/views_$$corner.txt; \
	  grep -qx 'FIGURE arcs_in_one_view 0' $(ECO_OUT)/reports/views_$$corner.txt || exit 1; \
	  grep -qx 'FIGURE pins_in_one_view 0' $(ECO_OUT)/reports/views_$$corner.txt || exit 1; \
	done
