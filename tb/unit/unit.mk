UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT_BUILD = $(UNIT_ROOT)/build/unit
UNIT_RUN = sh $(UNIT_ROOT)/tb/unit/unit_run.sh

.PHONY: unit-status-check

# STATUS CROSSING
UNIT_STATUS_RTL = $(addprefix $(UNIT_ROOT)/rtl/,cfg_port.sv sequencer.sv sync_2ff.sv clock_gate.sv)
UNIT_STATUS_BENCH = $(UNIT_ROOT)/tb/unit/status_crossing_tb.sv $(UNIT_ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv

unit-status-check:
	$(UNIT_RUN) $(UNIT_BUILD)/status_crossing status_crossing_tb $(UNIT_STATUS_BENCH) $(UNIT_STATUS_RTL)
