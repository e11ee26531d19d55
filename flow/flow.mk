FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/chest/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/chest/$(FLOW_VARIANT)
FLOW_STAGE ?= 3_place

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, so synthesis keeps to the DFFHQN flops.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's own makefile is run one job at a time, whatever -j the caller gives.
ORFS = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8 DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

.PHONY: flow-synth flow-floorplan flow-global-place flow-place flow-check flow-floorplan-check
.PHONY: flow-cts flow-global-route flow-detail-route flow-fill flow-finish
.PHONY: flow-report flow-timing flow-image flow-route-image flow-ci flow-clean

# STAGES
flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-global-place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

# From a clean checkout the stages must be asked for in order.
flow-place:
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) place

# The stages after placement run on the database at hand, without the
# flow's dependency checks, so that an RTL edit during a long run does not
# start it again from synthesis.
flow-cts:
	$(ORFS) do-cts

flow-global-route:
	$(ORFS) do-grt

# Detailed routing is most of the run, so it takes twelve threads. The
# ECO on the routed block follows it, before fill.
flow-detail-route:
	$(ORFS) NUM_CORES=12 do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_drt.odb
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk flow-eco
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk flow-fill

flow-fill:
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

flow-finish:
	$(ORFS) do-finish do-gds

# CHECKS
# The flow's run target pipes its log through tee, which hides the exit
# status, so a check passes only when its log ends in a PASS line.
flow-check: flow-floorplan-check
	rm -f $(FLOW_LOGS)/check_place.log
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place CHEST_CHECK_STAGE=$(FLOW_STAGE)
	grep -q '^check_place: PASS' $(FLOW_LOGS)/check_place.log

flow-floorplan-check:
	env CHEST_LAYOUT=$(FLOW_RESULTS)/$(FLOW_STAGE).odb FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/check_floorplan.tcl

# REPORTS
flow-report:
	rm -f $(FLOW_LOGS)/report_place.log
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place CHEST_CHECK_STAGE=$(FLOW_STAGE)
	grep -q '^report_place: done' $(FLOW_LOGS)/report_place.log

# Setup and hold of FLOW_STAGE, one session a corner
flow-timing:
	for corner in slow fast; do \
		rm -f $(FLOW_LOGS)/timing_$(FLOW_STAGE)_$$corner.log; \
		$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_stage.tcl RUN_LOG_NAME_STEM=timing_$(FLOW_STAGE)_$$corner \
			CHEST_CHECK_STAGE=$(FLOW_STAGE) CHEST_REPORT_CORNER=$$corner >/dev/null; \
		grep -q '^report_stage: done' $(FLOW_LOGS)/timing_$(FLOW_STAGE)_$$corner.log || exit 1; \
	done

flow-image:
	env CHEST_LAYOUT=$(FLOW_RESULTS)/$(FLOW_STAGE).odb CHEST_BOXES=$(FLOW_WORK)/chest_$(FLOW_STAGE).boxes \
		openroad -exit -no_init -no_splash $(FLOW_ROOT)/flow/layout_boxes.tcl
	klayout -zz -r $(FLOW_ROOT)/flow/layout_image.py -rd boxes=$(FLOW_WORK)/chest_$(FLOW_STAGE).boxes \
		-rd png_file=$(FLOW_WORK)/chest_$(FLOW_STAGE).png

# Routed layout from the final GDS, wiring on M2 to M7
flow-route-image:
	klayout -zz -r $(FLOW_ROOT)/flow/route_image.py -rd gds_file=$(FLOW_RESULTS)/6_final.gds \
		-rd png_file=$(FLOW_WORK)/chest_route.png

# The checks read the placed database, so they must not start beside the flow.
flow-ci:
	$(MAKE) flow-place
	$(MAKE) flow-check

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/chest/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/chest/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/asap7/chest/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/chest/$(FLOW_VARIANT)

# FAULTS FOR THE FLOORPLAN CHECK
# The check must fail on a copy of the placed database with a mirrored macro and
# a pin on the wrong edge.
flow-floorplan-fault:
	env CHEST_LAYOUT=$(FLOW_RESULTS)/$(FLOW_STAGE).odb CHEST_FAULT_LAYOUT=$(FLOW_WORK)/floorplan_fault.odb \
		openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/floorplan_fault.tcl
	if env CHEST_LAYOUT=$(FLOW_WORK)/floorplan_fault.odb FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(FLOW_WORK)/floorplan_fault.log 2>&1; then \
		echo "floorplan check passed a faulty layout"; exit 1; fi
	grep -q "^FAIL: macro .* is " $(FLOW_WORK)/floorplan_fault.log
	grep -q "^FAIL: pin cap_valid" $(FLOW_WORK)/floorplan_fault.log
	echo "floorplan check failed on the planted faults, as it must"

# CLOCK CHECKS
# Skew, gated-flop share and SLVT share of a database with its tree built
# (FLOW_STAGE=4_cts or later), one session a corner. Both corners are run
# before the result is given.
.PHONY: flow-clock-check
flow-clock-check:
	status=0; \
	for corner in slow fast; do \
		env CHEST_LAYOUT=$(FLOW_RESULTS)/$(FLOW_STAGE).odb CHEST_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
			openroad -threads 1 -exit -no_init -no_splash $(FLOW_ROOT)/scripts/check_clock.tcl || status=1; \
	done; \
	exit $$status

# The clock check must fail on a copy of the routed database with a weak
# leaf driver, a quarter of the gated registers ungated and a third of the
# cells turned to SLVT.
.PHONY: flow-clock-check-fault
flow-clock-check-fault:
	env CHEST_LAYOUT=$(FLOW_RESULTS)/$(FLOW_STAGE).odb CHEST_FAULT_LAYOUT=$(FLOW_WORK)/clock_fault.odb \
		openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/clock_fault.tcl
	if env CHEST_LAYOUT=$(FLOW_WORK)/clock_fault.odb CHEST_CORNER=slow FLOW_HOME=$(FLOW_HOME) \
		openroad -threads 1 -exit -no_init -no_splash $(FLOW_ROOT)/scripts/check_clock.tcl > $(FLOW_WORK)/clock_fault.log 2>&1; then \
		echo "clock check passed a faulty layout"; exit 1; fi
	grep -q "^FAIL: clk_bb skew" $(FLOW_WORK)/clock_fault.log
	grep -q "^FAIL: gated share" $(FLOW_WORK)/clock_fault.log
	grep -q "^FAIL: SLVT share" $(FLOW_WORK)/clock_fault.log
	echo "clock check failed on the planted faults, as it must"

# ECO ON THE ROUTED BLOCK
# flow-detail-route keeps the router's database as 5_2_drt.odb. The ECO
# chooses threshold swaps on its extraction, and a second session applies
# them to the router's database and writes 5_2_route.odb, which the fill
# step reads.
.PHONY: flow-eco
flow-eco:
	test -f $(FLOW_RESULTS)/5_2_drt.odb
	rm -f $(FLOW_LOGS)/5_eco.log $(FLOW_LOGS)/5_eco_apply.log $(FLOW_RESULTS)/5_2_eco_swaps.txt
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	grep -q 'FLW-0964.*eco: done' $(FLOW_LOGS)/5_eco.log
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply
	grep -q 'FLW-0949.*eco_apply: done' $(FLOW_LOGS)/5_eco_apply.log
