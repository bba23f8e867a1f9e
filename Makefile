SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
MODEL_PYTHON ?= python3
NUM_CORES := 8
# Detailed routing scales well with threads; it runs at its own fixed count.
ROUTE_CORES := 12
# The router's peak, about 48 GB, does not follow its thread count; memory
# and swap together must hold it with room to spare (scripts/route_memory.sh).
ROUTE_MEMORY_GIB := 75

# PLATFORM
# The run-time kit copy leaves out the withdrawn 256x128 memory, so any
# reference to it fails the build.
KIT := $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY := $(ROOT)/build/platform/asap7
WITHDRAWN := fakeram_256x128

# FLOW
DESIGN_CONFIG ?= $(ROOT)/flow/config.mk
WORK_HOME ?= $(ROOT)/build/flow
FLOW_VARIANT ?= base
RESULTS := $(WORK_HOME)/results/asap7/rbi/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/rbi/$(FLOW_VARIANT)

# The platform assigns DONT_USE_CELLS outright, so the additions go on the
# command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_AT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	PLATFORM_DIR=$(PLATFORM_COPY) PYTHON_EXE=$(PYTHON_EXE) \
	DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=
ORFS = $(ORFS_AT)$(NUM_CORES)

.PHONY: signoff-hold setup synth floorplan global-place place check-floorplan check-floorplan-final fourstate fourstate-synth scan-shift scan-shift-final early ci ci-simulation ci-flow clock-report path-groups memory-slack views signoff eco clean-flow orfs-%

setup: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: $(KIT)/config.mk
	rm -rf $(PLATFORM_COPY) $(PLATFORM_COPY).tmp
	mkdir -p $(dir $(PLATFORM_COPY))
	cp -rL $(KIT) $(PLATFORM_COPY).tmp
	find $(PLATFORM_COPY).tmp -name '*$(WITHDRAWN)*' -print -delete
	{ grep -rlI '$(WITHDRAWN)' $(PLATFORM_COPY).tmp || true; } | xargs -r sed -i '/$(WITHDRAWN)/d'
	! grep -rl '$(WITHDRAWN)' $(PLATFORM_COPY).tmp
	for file in $(PLATFORM_COPY).tmp/lib/NLDM/*.gz; do ! zgrep -q '$(WITHDRAWN)' $$file || exit 1; done
	mv $(PLATFORM_COPY).tmp $(PLATFORM_COPY)

synth: setup
	$(ORFS) synth

floorplan: setup
	$(ORFS) floorplan

# Global placement, then the flow's own checks on the placed database
FLOW_CHECK := $(RESULTS)/3_3_check_flow.passed

global-place: setup
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory $(FLOW_CHECK)

$(FLOW_CHECK): $(RESULTS)/3_3_place_gp.odb $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc $(ROOT)/scripts/check_flow.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=3_3_check_flow
	touch $@

place: global-place
	$(ORFS) place

# Any other ORFS target, e.g. make orfs-cts
orfs-%: setup
	$(ORFS) $*

check-floorplan: global-place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan

# Four-state runs from an unknown start, one for each reset, on the RTL and
# on the synthesized netlist
fourstate: setup
	$(ROOT)/scripts/fourstate.sh $(PLATFORM_COPY) $(ROOT)/build/fourstate

fourstate-synth: synth
	$(ROOT)/scripts/fourstate.sh $(PLATFORM_COPY) $(ROOT)/build/fourstate-synth $(RESULTS)/1_2_yosys.v

# Shift simulation of every chain as traced in the placed database
SCAN_DIR := $(ROOT)/build/scan

scan-shift:
	rm -rf $(SCAN_DIR)
	SCAN_DIR=$(SCAN_DIR) $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/scan_trace.tcl RUN_LOG_NAME_STEM=3_3_scan_trace
	$(ROOT)/scripts/scan_shift.sh $(PLATFORM_COPY) $(SCAN_DIR)

# The same checks on the signed-off variant's final database, whose chains
# also hold the port, hold and clock tree buffers of the later stages. The
# shift simulation runs on that database's shift cone, where every other
# input floats, and on the whole final netlist as handed off.
FINAL_RESULTS = $(WORK_HOME)/results/asap7/rbi/$(ECO_VARIANT)
FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
FINAL_SCAN_DIR := $(ROOT)/build/scan_final

check-floorplan-final: setup
	test -s $(FINAL_ODB)
	FLOORPLAN_ODB=$(FINAL_ODB) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan

scan-shift-final: setup
	rm -rf $(FINAL_SCAN_DIR)
	test -s $(FINAL_ODB)
	test -s $(FINAL_NETLIST)
	SCAN_DIR=$(FINAL_SCAN_DIR) SCAN_ODB=$(FINAL_ODB) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/scripts/scan_trace.tcl RUN_LOG_NAME_STEM=6_scan_trace
	$(ROOT)/scripts/scan_shift.sh $(PLATFORM_COPY) $(FINAL_SCAN_DIR)
	$(ROOT)/scripts/scan_shift.sh $(PLATFORM_COPY) $(FINAL_SCAN_DIR) $(FINAL_NETLIST)

early: global-place
	signoff run signoff/rbi.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff-early -j $(NUM_CORES)

# The simulation checks and the flow run side by side.
ci:
	$(MODEL_PYTHON) -m pytest -q tests/test_model.py
	$(MAKE) --no-print-directory -j2 ci-simulation ci-flow

ci-simulation:
	signoff run signoff/rbi.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 4

# CI places a variant of its own, without timing-driven or routability-driven
# mode or the flow's metrics, since no check before routing judges them.
# (Timing-driven mode was kept while the floorplan check traced the
# unbuffered scan enable once for every scan flop.)
CI_FLOW := FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1

# The flow's own makefile does not take parallel jobs. The checks after
# placement only read the database, so they run side by side.
ci-flow:
	$(MAKE) -j1 fourstate
	$(MAKE) -j1 global-place $(CI_FLOW)
	$(MAKE) -j3 --output-sync=target early check-floorplan scan-shift $(CI_FLOW)

# Insertion delay and skew after the tree, over all and over port registers
clock-report: setup
	CLOCK_REPORT_ODB=$(RESULTS)/4_cts.odb $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_report
	CLOCK_REPORT_ODB=$(RESULTS)/4_cts.odb $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/clock_slew_tt.tcl RUN_LOG_NAME_STEM=4_clock_slew_tt

# Worst setup slack of each group of paths on a stage's database
PATH_GROUPS_STAGE ?= 5_1_grt
path-groups: setup
	PATH_GROUPS_ODB=$(RESULTS)/$(PATH_GROUPS_STAGE).odb $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/path_groups.tcl RUN_LOG_NAME_STEM=$(PATH_GROUPS_STAGE)_path_groups

# Worst read slack of each SRAM macro on the routed layout
memory-slack: setup
	MEMORY_SLACK_ODB=$(RESULTS)/6_final.odb MEMORY_SLACK_SPEF=$(RESULTS)/6_final.spef $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/memory_slack.tcl RUN_LOG_NAME_STEM=6_memory_slack

# Hand-off views of the routed database, written whatever the sign-off
# verdict. Each corner's timing abstract is written in a session of its
# own, and each is compared with the block's own port timing at that corner.
VIEWS_DIR ?= $(ROOT)/build/views/$(FLOW_VARIANT)
VIEWS_CORNERS := SS TT FF
VIEWS_THREADS := 4
VIEWS_TIME = /usr/bin/time -a -o $(VIEWS_DIR)/logs/cost.txt -f "$(1)\t%e s\t%M KB"
VIEWS_RUN = $(ORFS_AT)$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) LOG_DIR=$(VIEWS_DIR)/logs run
TECH_LEF := $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef
# Named through variables, because make -n runs any line that names
# $(MAKE) itself, and the sign-off lines would start a sign-off.
VIEWS_AFTER_SIGNOFF = $(MAKE) --no-print-directory views FLOW_VARIANT=$(ECO_VARIANT)
VIEWS_OF_HOLD = $(MAKE) --no-print-directory views FLOW_VARIANT=$(SIGNED_HOLD)
HOLD_STAGE = $(MAKE) --no-print-directory eco-hold FLOW_VARIANT=$(ECO_VARIANT)
HOLD_MEMORY_SLACK = $(MAKE) --no-print-directory memory-slack FLOW_VARIANT=$(SIGNED_HOLD)

views: setup
	test -f $(RESULTS)/6_final.odb
	test -f $(RESULTS)/6_final.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(addprefix $(VIEWS_DIR)/,gds lef lib netlist spef sdc logs)
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/gds/rbi.gds
	cp $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc $(VIEWS_DIR)/sdc/
	sed '/^[[:space:]]*set_driving_cell/d' $(ROOT)/constraints/func.sdc > $(VIEWS_DIR)/sdc/func_abstract.sdc
	! grep -q set_driving_cell $(VIEWS_DIR)/sdc/func_abstract.sdc
	$(call VIEWS_TIME,layout) $(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/views_layout.tcl RUN_LOG_NAME_STEM=layout
	cd $(VIEWS_DIR)/spef && for corner in $(VIEWS_CORNERS); do ln -f rbi.spef rbi_$$corner.spef; done && rm rbi.spef
	$(call VIEWS_TIME,lef) $(PYTHON_EXE) $(ROOT)/scripts/lef_abstract.py $(VIEWS_DIR)/lef/rbi_unshaped.lef $(VIEWS_DIR)/lef/m7_stripes.txt $(TECH_LEF) $(VIEWS_DIR)/gds/rbi.gds $(VIEWS_DIR)/lef/rbi.lef
	$(PYTHON_EXE) $(ROOT)/scripts/lef_check.py $(VIEWS_DIR)/lef/rbi.lef $(VIEWS_DIR)/lef/m7_stripes.txt | tee $(VIEWS_DIR)/logs/lef_check.txt
	for corner in $(VIEWS_CORNERS); do \
	  $(call VIEWS_TIME,timing $$corner) $(VIEWS_RUN) VIEWS_CORNER=$$corner RUN_SCRIPT=$(ROOT)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=timing_$$corner || exit 1; \
	  $(PYTHON_EXE) $(ROOT)/scripts/check_abstract.py $(VIEWS_DIR)/lib/rbi_func_$$corner.lib $(VIEWS_DIR)/lib/rbi_func_$$corner.ports.txt | tee $(VIEWS_DIR)/logs/check_abstract_$$corner.txt || exit 1; \
	done
# The checks must reject the LEF before its stripes are opened, and the
# slow abstract against the fast corner's timing.
	! $(PYTHON_EXE) $(ROOT)/scripts/lef_check.py $(VIEWS_DIR)/lef/rbi_unshaped.lef $(VIEWS_DIR)/lef/m7_stripes.txt > $(VIEWS_DIR)/logs/lef_check_unshaped.txt
	! $(PYTHON_EXE) $(ROOT)/scripts/check_abstract.py $(VIEWS_DIR)/lib/rbi_func_SS.lib $(VIEWS_DIR)/lib/rbi_func_FF.ports.txt > $(VIEWS_DIR)/logs/check_abstract_crossed.txt
	cat $(VIEWS_DIR)/logs/cost.txt

# Full build to GDS, sign-off and our own checks; hours, outside CI
signoff: setup
	$(ORFS) grt
	$(ROOT)/scripts/route_memory.sh $(ROUTE_MEMORY_GIB)
	$(ORFS_AT)$(ROUTE_CORES) route
	$(MAKE) eco
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) finish
	$(MAKE) global-place
	$(MAKE) check-floorplan-final
	$(MAKE) fourstate
	$(MAKE) scan-shift-final
	$(MAKE) clock-report
	$(MAKE) memory-slack FLOW_VARIANT=$(ECO_VARIANT)
	signoff run signoff/rbi.toml -D variant=$(ECO_VARIANT) --out build/signoff -j $(NUM_CORES) --record; verdict=$$?; $(VIEWS_AFTER_SIGNOFF) && exit $$verdict

# The hold margin ECO on the variant that make signoff signed off, its final
# stage, memory slack, its own sign-off (signoff/rbi_hold.toml) and views.
# It stays out of make signoff until its sign-off passes (run record Hold
# margin ECO).
signoff-hold: setup
	$(HOLD_STAGE)
	$(ORFS) FLOW_VARIANT=$(SIGNED_HOLD) finish
	$(HOLD_MEMORY_SLACK)
	signoff run signoff/rbi_hold.toml -D variant=$(SIGNED_HOLD) -D start=$(ECO_VARIANT) --out build/signoff-hold -j $(NUM_CORES) --record; verdict=$$?; $(VIEWS_OF_HOLD) && exit $$verdict

# ECO
# make eco FLOW_VARIANT=V repairs the routed database of V into variant
# V_eco, and make orfs-finish FLOW_VARIANT=V_eco then runs the final stage
# alone; make signoff does both and signs off V_eco. The earlier results
# are copied and touched in stage order, clock_period.txt first because
# synthesis depends on it, so that make rebuilds none of them.
ECO_VARIANT := $(FLOW_VARIANT)_eco
# The stage extracts the routed database in a run of its own (extraction
# reorders the wires of the database it reads), then swaps cells in place
# and routes nothing unless buffers are allowed (ECO_SLEW_BUFFERS,
# ECO_HOLD_BUFFERS in flow/eco.tcl). One thread count serves the stage and
# its router, pinned so that it repeats exactly.
ECO_THREADS ?= 4

# make eco-hold FLOW_VARIANT=V_eco runs the hold margin ECO
# (flow/eco_hold.tcl) on the signed-off routed database of V_eco and writes
# variant V_eco_hold; make orfs-finish FLOW_VARIANT=V_eco_hold then runs
# the final stage on it.
HOLD_VARIANT := $(FLOW_VARIANT)_hold
# make signoff runs it on the variant that it signs off first
SIGNED_HOLD = $(ECO_VARIANT)_hold

# Both stages copy the earlier results of FLOW_VARIANT into their own
# variant, extract its routed database in a run of their own and then run
# their script on it.
STAGE_RESULTS = $(WORK_HOME)/results/asap7/rbi/$(STAGE_VARIANT)
# The hold margin ECO runs its script twice, each in a session of its own:
# swaps alone into V_hold_swaps, then delay cells alone from there into
# V_hold (flow/eco_hold.tcl, SWAPS).
.PHONY: eco eco-hold eco-hold-swaps eco-hold-cells
eco-hold:
	ECO_HOLD_CELLS=0 $(MAKE) --no-print-directory eco-hold-swaps
	ECO_HOLD_SWAPS=0 $(MAKE) --no-print-directory eco-hold-cells FLOW_VARIANT=$(HOLD_VARIANT)_swaps HOLD_OUT=$(HOLD_VARIANT)
eco: STAGE_VARIANT = $(ECO_VARIANT)
eco: STAGE_SCRIPT = $(ROOT)/flow/eco.tcl
eco: STAGE_LOG = 5_4_eco
eco-hold-swaps: STAGE_VARIANT = $(HOLD_VARIANT)_swaps
eco-hold-swaps: STAGE_SCRIPT = $(ROOT)/flow/eco_hold.tcl
eco-hold-swaps: STAGE_LOG = 5_5_eco_hold
eco-hold-cells: STAGE_VARIANT = $(HOLD_OUT)
eco-hold-cells: STAGE_SCRIPT = $(ROOT)/flow/eco_hold.tcl
eco-hold-cells: STAGE_LOG = 5_5_eco_hold
eco eco-hold-swaps eco-hold-cells: setup
	rm -rf $(STAGE_RESULTS)
	mkdir -p $(STAGE_RESULTS)
	rm -f $(WORK_HOME)/objects/asap7/rbi/$(STAGE_VARIANT)/5_4_eco_*.spef
	cp -p $(filter-out $(RESULTS)/5_route.% $(RESULTS)/6_%,$(wildcard $(RESULTS)/*)) $(STAGE_RESULTS)/
	cd $(STAGE_RESULTS) && for file in clock_period.txt $$(ls | LC_ALL=C sort | grep -vx clock_period.txt); do touch $$file; sleep 0.01; done
	ECO_SOURCE_DIR=$(RESULTS) $(ORFS_AT)$(ECO_THREADS) FLOW_VARIANT=$(STAGE_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_SOURCE_DIR=$(RESULTS) ECO_ROUTE_THREADS=$(ECO_THREADS) $(ORFS_AT)$(ECO_THREADS) FLOW_VARIANT=$(STAGE_VARIANT) run RUN_SCRIPT=$(STAGE_SCRIPT) RUN_LOG_NAME_STEM=$(STAGE_LOG)

clean-flow:
	rm -rf $(WORK_HOME)
