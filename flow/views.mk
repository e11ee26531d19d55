VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEWS_SCRIPTS = $(FLOW_ROOT)/flow/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
CHEST_LAYOUT ?= $(FLOW_RESULTS)/6_final.odb
CHEST_GDS ?= $(FLOW_RESULTS)/6_final.gds
PYTHON ?= python3

VIEWS_EXPORTED = $(addprefix $(VIEWS_DIR)/,chest.v chest_pg.v chest.lef chest.spef chest.sdc)
VIEWS_SHIFT_SDC = $(VIEWS_DIR)/chest_shift.sdc
VIEWS_MODELS = $(foreach corner,ss ff,$(VIEWS_DIR)/chest_$(corner).lib $(VIEWS_DIR)/chest_$(corner)_min.lib)
VIEWS_MODEL_SDC = $(VIEWS_DIR)/work/chest_model.sdc
VIEWS_SOURCES = $(VIEWS_DIR)/work/sources

# The sessions run through the flow's run target, which reads the
# platform's Liberty lists, on at most four threads.
VIEWS_ORFS = $(ORFS) NUM_CORES=4 LOG_DIR=$(VIEWS_LOGS) CHEST_LAYOUT=$(CHEST_LAYOUT) CHEST_VIEWS_DIR=$(VIEWS_DIR)

.PHONY: views views-clean

views: $(VIEWS_DIR)/chest.gds $(VIEWS_EXPORTED) $(VIEWS_SHIFT_SDC) $(VIEWS_MODELS)
	env CHEST_SLOW_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
		$(PYTHON) $(VIEWS_SCRIPTS)/check_views.py $(VIEWS_DIR)

# The views are made again when CHEST_LAYOUT or CHEST_GDS names another
# file, even an older one.
$(VIEWS_SOURCES): views-force
	mkdir -p $(@D)
	echo '$(CHEST_LAYOUT) $(CHEST_GDS)' | cmp -s - $@ || echo '$(CHEST_LAYOUT) $(CHEST_GDS)' > $@

views-force:

$(VIEWS_DIR)/chest.gds: $(CHEST_GDS) $(VIEWS_SOURCES)
	cp $< $@

# NETLISTS, ABSTRACT, PARASITICS AND HANDED SDC
# The run target's log goes through tee, so a session counts as done only
# when its log ends in the done line. A failed session leaves no views.
$(VIEWS_EXPORTED) &: $(CHEST_LAYOUT) $(VIEWS_SOURCES) $(FLOW_ROOT)/constraints/chest_func.sdc $(VIEWS_SCRIPTS)/export.tcl
	mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS_EXPORTED) $(VIEWS_LOGS)/export.log
	$(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/export.tcl RUN_LOG_NAME_STEM=export >/dev/null \
		&& grep -q '^views export: done' $(VIEWS_LOGS)/export.log \
		|| { tail -n 20 $(VIEWS_LOGS)/export.log; rm -f $(VIEWS_EXPORTED); exit 1; }

# SHIFT-MODE SDC
$(VIEWS_SHIFT_SDC): $(CHEST_LAYOUT) $(VIEWS_DIR)/chest.spef $(FLOW_ROOT)/constraints/chest_shift.sdc $(VIEWS_SCRIPTS)/export_shift.tcl
	rm -f $@ $(VIEWS_LOGS)/export_shift.log
	$(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/export_shift.tcl RUN_LOG_NAME_STEM=export_shift \
		CHEST_SHIFT_SDC=$(FLOW_ROOT)/constraints/chest_shift.sdc >/dev/null \
		&& grep -q '^views shift export: done' $(VIEWS_LOGS)/export_shift.log \
		|| { tail -n 20 $(VIEWS_LOGS)/export_shift.log; rm -f $@; exit 1; }

# TIMING MODELS
# write_timing_model counts the clock port's driving cell into every arc,
# so the models are made from a copy of the SDC without driving cells.
$(VIEWS_MODEL_SDC): $(FLOW_ROOT)/constraints/chest_func.sdc
	mkdir -p $(@D)
	if grep -q '^[[:space:]]*set_driving_cell.*\\$$' $<; then echo "$<: set_driving_cell continues on the next line"; exit 1; fi
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	if grep -n 'set_driving_cell' $@; then rm -f $@; exit 1; fi

# Each session writes one corner's model and its early model, which has
# the earliest clock-to-output for the top's hold analysis.
define views_model
$(VIEWS_DIR)/chest_$(1).lib $(VIEWS_DIR)/chest_$(1)_min.lib &: $(VIEWS_DIR)/chest.spef $(VIEWS_MODEL_SDC) $(VIEWS_SCRIPTS)/timing_model.tcl
	rm -f $(VIEWS_DIR)/chest_$(1).lib $(VIEWS_DIR)/chest_$(1)_min.lib $(VIEWS_LOGS)/model_$(1).log
	$(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/timing_model.tcl RUN_LOG_NAME_STEM=model_$(1) \
		CHEST_VIEWS_CORNER=$(2) CHEST_MODEL_SDC=$(VIEWS_MODEL_SDC) >/dev/null \
		&& grep -q '^views model: done' $(VIEWS_LOGS)/model_$(1).log \
		|| { tail -n 20 $(VIEWS_LOGS)/model_$(1).log; rm -f $(VIEWS_DIR)/chest_$(1).lib $(VIEWS_DIR)/chest_$(1)_min.lib; exit 1; }
endef
$(eval $(call views_model,ss,slow))
$(eval $(call views_model,ff,fast))

# The views check must fail on a copy whose FF early model is later than
# the FF late model.
.PHONY: views-fault
views-fault: views
	$(PYTHON) $(VIEWS_SCRIPTS)/views_fault.py $(VIEWS_DIR) $(VIEWS_DIR)/fault
	if env CHEST_SLOW_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
		$(PYTHON) $(VIEWS_SCRIPTS)/check_views.py $(VIEWS_DIR)/fault > $(VIEWS_DIR)/fault.log 2>&1; then \
		echo "views check passed a faulty early model"; exit 1; fi
	grep -q '^FAIL: chest_ff_min.lib: [0-9]* clock-to-output arcs later than in chest_ff.lib' $(VIEWS_DIR)/fault.log
	echo "views check failed on the planted fault, as it must"

views-clean:
	rm -rf $(VIEWS_DIR)
