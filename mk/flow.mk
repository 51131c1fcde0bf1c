# Implementation through placement on OpenROAD-flow-scripts

FLOW_WORK ?= $(BUILD)/flow
FLOW_VARIANT ?= base
FLOW_ARGS ?=
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/levin_l1d/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/levin_l1d/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) $(FLOW_ARGS)

# Threads
# Global placement, the tree and the global route repeat their result only at
# the thread count they ran at, so they keep the count that the floorplan was
# judged at. The detailed router repeats at any fixed count; it takes 12 of
# the machine's 15 cores (about 48 minutes on r85's database), and the count
# is part of the route stage's stamp.
FLOW_PLACE_THREADS ?= 3
FLOW_ROUTE_THREADS ?= 12

# Sources
# FLOW_COMMIT builds the RTL of one commit, exported beside the working tree,
# so that a run stands for that commit while others edit their files.
FLOW_COMMIT ?=
ifneq ($(FLOW_COMMIT),)
FLOW_SOURCE = $(BUILD)/flow-src/$(FLOW_COMMIT)
FLOW_EXPORT := $(shell mkdir -p $(FLOW_SOURCE) && git archive $(FLOW_COMMIT) rtl design.json | tar -x -C $(FLOW_SOURCE))
RTL_FILES = $(addprefix $(FLOW_SOURCE)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(FLOW_SOURCE)/design.json'))['files']))"))
override FLOW_ARGS += VERILOG_FILES='$(addprefix $(CURDIR)/,$(RTL_FILES))'
else
RTL_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
endif

# Stage inputs
# A stage reruns when the content of its inputs or of an earlier stage's
# inputs changes; dates are ignored, since ORFS does not list the hooks.
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/rc.tcl flow/scripts/synth.tcl $(wildcard flow/sdc/*.sdc)
FLOORPLAN_INPUTS = $(addprefix flow/scripts/,plan.tcl outline.tcl scan_replace.tcl pins.tcl \
  tracks.tcl route_layers.tcl macros.tcl rows.tcl pdn.tcl supply_pins.tcl \
  macro_blockages.tcl)
PLACE_INPUTS = flow/config.mk $(addprefix flow/scripts/,capture_fix.tcl global_place_done.tcl clock_gate_split.tcl split_by_place.tcl scan_stitch.tcl reset_tree.tcl \
  connect_supplies.tcl)
CTS_INPUTS = flow/config_cts.mk $(addprefix flow/scripts/,clock_tree_done.tcl clock_fanout.tcl clock_balance.tcl \
  clock_taps.tcl clock_gate_skew.tcl split_by_place.tcl)
ROUTE_INPUTS = flow/config_route.mk flow/scripts/global_route_layers.tcl flow/scripts/global_route_done.tcl
ECO_INPUTS = flow/scripts/eco.tcl flow/config_eco.mk
FINISH_INPUTS = flow/config_route.mk

# stage_run(name, inputs, earlier stamp, ORFS targets, threads)
define stage_run
	@mkdir -p $(FLOW_STAMPS)
	@{ cat $(3) 2>/dev/null; echo "$(FLOW_ARGS) $(5)"; sha1sum $(2); } | sha1sum > $(FLOW_STAMPS)/$(1).next
	@if cmp -s $(FLOW_STAMPS)/$(1).next $(FLOW_STAMPS)/$(1); then \
	  echo "$(1): inputs unchanged"; rm $(FLOW_STAMPS)/$(1).next; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  $(ORFS) NUM_CORES=$(5) $(4) && mv $(FLOW_STAMPS)/$(1).next $(FLOW_STAMPS)/$(1); \
	fi
	@test -f $(FLOW_STAMPS)/$(1)
endef

.PHONY: synth floorplan global-place place cts global-route route eco finish place-report place-check signoff-early floorplan-check \
  route-report layout-picture rc-fit

synth:
	$(call stage_run,synth,$(SYNTH_INPUTS),,do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_PLACE_THREADS))

floorplan: synth
	$(call stage_run,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_STAMPS)/synth,do-floorplan,$(FLOW_PLACE_THREADS))

global-place: floorplan
	$(call stage_run,global-place,$(PLACE_INPUTS),$(FLOW_STAMPS)/floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_PLACE_THREADS))

place: global-place
	$(call stage_run,place,$(PLACE_INPUTS),$(FLOW_STAMPS)/global-place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(FLOW_PLACE_THREADS))

cts: place
	$(call stage_run,cts,$(CTS_INPUTS),$(FLOW_STAMPS)/place,do-cts,$(FLOW_PLACE_THREADS))

global-route: cts
	$(call stage_run,global-route,$(ROUTE_INPUTS),$(FLOW_STAMPS)/cts,do-5_1_grt,$(FLOW_PLACE_THREADS))

route: global-route
	$(call stage_run,route,$(ROUTE_INPUTS),$(FLOW_STAMPS)/global-route,do-5_2_route do-5_3_fillcell,$(FLOW_ROUTE_THREADS))

# The ECO writes 5_route.odb and 5_route.sdc, which ORFS would otherwise copy
# from the filled database, and the finishing stage reads them.
eco: route
	$(call stage_run,eco,$(ECO_INPUTS),$(FLOW_STAMPS)/route,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_KEY_FILE=$(CURDIR)/$(FLOW_STAMPS)/eco.next,$(FLOW_ROUTE_THREADS))

finish: eco
	$(call stage_run,finish,$(FINISH_INPUTS),$(FLOW_STAMPS)/eco,do-finish do-gds,$(FLOW_ROUTE_THREADS))

# Landing checks
place-check: global-place
	@for sdc in flow.sdc func.sdc bist.sdc tap.sdc shift.sdc capture.sdc; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl \
	    RUN_LOG_NAME_STEM=place_check_$${sdc%.sdc} CHECK_DB=3_3_place_gp.odb \
	    CHECK_SDC=$(CURDIR)/flow/sdc/$$sdc > /dev/null || { \
	    grep -h "^FAIL\|ERROR" $(FLOW_WORK)/logs/ihp-sg13g2/levin_l1d/$(FLOW_VARIANT)/place_check_$${sdc%.sdc}.log; \
	    exit 1; }; \
	  grep -h "FLW-0931" $(FLOW_WORK)/logs/ihp-sg13g2/levin_l1d/$(FLOW_VARIANT)/place_check_$${sdc%.sdc}.log; \
	done

signoff-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff-early

floorplan-check: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  CHECK_START=$(CURDIR)/$(FLOW_RESULTS)/1_synth.odb CHECK_DB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb

place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report

# Picture of one stage's database: make layout-picture PICTURE_DB=4_cts.odb PICTURE=file.png
layout-picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture \
	  PICTURE_DB=$(PICTURE_DB) PICTURE=$(abspath $(PICTURE))

# Nets of most detour on the routed design, against guides and pin boxes
route-report: eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_report.tcl RUN_LOG_NAME_STEM=route_report
	@cat $(FLOW_REPORTS)/route_nets.rpt | tail -n 1

# Wire RC fitted to a routed run's extraction, written to flow/rc.tcl:
# make rc-fit RC_SOURCE="run NAME (commit HASH)"
RC_ESTIMATE = $(FLOW_WORK)/rc_estimate
rc-fit:
	@test -n "$(RC_SOURCE)" || { echo "rc-fit: give RC_SOURCE, the run and commit of the database"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/rc/estimate.tcl RUN_LOG_NAME_STEM=rc_estimate \
	  RC_DB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb RC_ESTIMATE=$(CURDIR)/$(RC_ESTIMATE).spef
	$(PYTHON_EXE) scripts/rc/fit.py --def $(FLOW_RESULTS)/6_final.def --spef $(FLOW_RESULTS)/6_final.spef \
	  --estimate $(RC_ESTIMATE)_slow.spef --platform-rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  --source "$(RC_SOURCE)" --out flow/rc.tcl
