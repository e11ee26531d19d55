SIGNOFF_CONFIG = signoff/chest.toml
SIGNOFF_CORES ?= 6
PYTHON ?= python3

include flow/flow.mk
include flow/views.mk
include tb/xprop/xprop.mk
include tb/scan/scan.mk
include tb/unit/unit.mk

.PHONY: all model-check sim ci ci-function ci-xprop ci-flow ci-early ci-floorplan-fault signoff

all: ci

# MODEL AND VECTORS
# Each planted mistake must make its own check fail, and nothing else.
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check
	mkdir -p build
	$(PYTHON) model/test_model.py --mutate segments > build/model-mutate-segments.log 2>&1; test $$? -eq 1
	grep -q '^FAIL unit path from transmit' build/model-mutate-segments.log
	$(PYTHON) model/test_model.py --mutate pair > build/model-mutate-pair.log 2>&1; test $$? -eq 1
	grep -q '^FAIL standard-pair field' build/model-mutate-pair.log

# SIGN-OFF GROUPS RUN IN CI
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

# The fault run goes after the check, so the two never share the build folder.
ci-xprop:
	$(MAKE) xprop-check
	$(MAKE) xprop-check-fault

ci-flow: flow-ci

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci-early

ci-floorplan-fault: ci-flow
	$(MAKE) flow-floorplan-fault

ci: model-check unit-status-check ci-function ci-xprop ci-flow ci-early ci-floorplan-fault

# WHOLE SIGN-OFF
# From a clean checkout: the flow to GDS, then the whole sign-off run, the
# own checks and the hand-off views. Each result is a line of the outcome
# file, and the target fails unless the command gives SIGNOFF PASS and
# every own check passes. It takes three to four hours on this machine.
# A release run adds SIGNOFF_FLAGS=--release, which holds the sign-off run
# to the release bars.
SIGNOFF_OUT = build/signoff/chest
SIGNOFF_FLAGS ?=
SIGNOFF_OUTCOME = build/signoff/outcome.txt
OWN_CHECKS = flow-check:3_place flow-floorplan-fault:3_place flow-clock-check:6_final flow-clock-check-fault:6_final \
	scan-check:6_final scan-check-fault:6_final xprop-check:6_final xprop-check-fault:6_final views-fault:6_final

.PHONY: signoff signoff-checks

signoff:
	$(MAKE) flow-place
	$(MAKE) flow-cts
	$(MAKE) flow-global-route
	$(MAKE) flow-detail-route
	$(MAKE) flow-finish
	$(MAKE) signoff-checks

# The views are built first, because sign-off compares the committed ones
# in views/ with them.
signoff-checks:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_OUTCOME)
	if $(MAKE) views > build/signoff/views.log 2>&1; then \
		echo "views: PASS" >> $(SIGNOFF_OUTCOME); \
	else \
		echo "views: FAIL, see build/signoff/views.log" >> $(SIGNOFF_OUTCOME); \
	fi
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) > build/signoff/chest.log 2>&1; \
		echo "signoff: exit $$?, $$(tail -n 1 build/signoff/chest.log)" >> $(SIGNOFF_OUTCOME)
	for entry in $(OWN_CHECKS); do \
		check=$${entry%%:*}; \
		if $(MAKE) $$check FLOW_STAGE=$${entry##*:} > build/signoff/$$check.log 2>&1; then \
			echo "$$check: PASS" >> $(SIGNOFF_OUTCOME); \
		else \
			echo "$$check: FAIL, see build/signoff/$$check.log" >> $(SIGNOFF_OUTCOME); \
		fi; \
	done
	cat $(SIGNOFF_OUTCOME)
	grep -q '^signoff: exit 0, SIGNOFF PASS' $(SIGNOFF_OUTCOME)
	! grep -q ': FAIL' $(SIGNOFF_OUTCOME)
