# Floorplan and scan targets of the placed levels, and the check's own failing case.
# The top Makefile includes this file.

FLOORPLAN_CHECK = flow/checks/floorplan_targets.tcl
FLOORPLAN_BAD_CASE = tests/cases/floorplan_bad_slice.def

.PHONY: check-floorplan check-floorplan-acl_slice check-floorplan-acl_top check-floorplan-fails

check-floorplan: check-floorplan-acl_slice check-floorplan-acl_top

# PLACED=... names another database of the level
check-floorplan-acl_slice check-floorplan-acl_top: check-floorplan-%:
	mkdir -p build/checks
	LEVEL=$* PLACED=$(or $(PLACED),build/$*/place.odb) openroad -exit -no_init $(FLOORPLAN_CHECK) \
	  > build/checks/floorplan_$*.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|floorplan targets)' build/checks/floorplan_$*.log; exit $${status:-0}

# The bad slice has a cell in a keep-out, a pin on the north edge, a turned macro, pins and
# supply wires above M6, a flop off the chains, unequal chains and three SLVT buffers in eight
# cells. The check must fail on
# each of these and on the whole.
check-floorplan-fails:
	mkdir -p build/checks
	if LEVEL=acl_slice PLACED=$(FLOORPLAN_BAD_CASE) START=$(FLOORPLAN_BAD_CASE) \
	  openroad -exit -no_init $(FLOORPLAN_CHECK) > build/checks/floorplan_bad_slice.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed a bad slice"; exit 1; fi
	for item in utilization/start keepout pins orientation layers/pins layers/supply chains/flops \
	  chains/stitched chains/balance vt/slvt; do \
	  grep -q "^FAIL $$item:" build/checks/floorplan_bad_slice.log \
	    || { echo "check-floorplan-fails: no failure of $$item"; exit 1; }; done
	grep -q "^floorplan targets: 10 failed" build/checks/floorplan_bad_slice.log
	echo "check-floorplan-fails: the bad slice fails as expected"

# Scan capture paths between APB registers and the core are timed in shift mode, and the check
# fails once the constraints cut them.
.PHONY: check-shift-capture check-shift-capture-fails
check-shift-capture:
	mkdir -p build/checks
	LEVEL=acl_top OUT=build/checks BUILD=build THREADS=2 SDC=constraints/acl_top.sdc \
	  PLACED=$(or $(PLACED),build/acl_top/place.odb) openroad -no_init -exit flow/checks/shift_capture.tcl \
	  > build/checks/shift_capture.log 2>&1 || status=$$?; grep -E '^(PASS|FAIL|shift capture)' build/checks/shift_capture.log; exit $${status:-0}

check-shift-capture-fails:
	mkdir -p build/checks
	if LEVEL=acl_top OUT=build/checks BUILD=build THREADS=2 SDC=tests/cases/shift_capture_cut.sdc \
	  PLACED=$(or $(PLACED),build/acl_top/place.odb) openroad -no_init -exit flow/checks/shift_capture.tcl \
	  > build/checks/shift_capture_cut.log 2>&1; then echo "check-shift-capture-fails: the check passed cut paths"; exit 1; fi
	grep -q "^FAIL apb_to_core/max: no timed path" build/checks/shift_capture_cut.log
	echo "check-shift-capture-fails: the cut paths fail as expected"

# Slice budgets against the routed top, and the check's failing case: a slice whose inputs allow
# the spine only 300 ps, timed in func.
BUDGETS_BAD_CASE = tests/cases/budgets_late_inputs.sed

.PHONY: check-budgets check-budgets-fails
check-budgets:
	BUDGET_TOP=$(BUILD)/acl_top BUILD=$(BUILD) BUDGET_OUT=$(BUILD)/budgets BUDGET_RUN=$(or $(RUN),unnamed) \
	  flow/checks/boundary_budgets.sh

check-budgets-fails:
	mkdir -p $(BUILD)/budgets_fails
	sed -f $(BUDGETS_BAD_CASE) constraints/acl_slice.sdc > $(BUILD)/budgets_fails/acl_slice.sdc
	if BUDGET_TOP=$(BUILD)/acl_top BUILD=$(BUILD) BUDGET_OUT=$(BUILD)/budgets_fails BUDGET_MODES=func \
	  BUDGET_SLICE_SDC=$(BUILD)/budgets_fails/acl_slice.sdc flow/checks/boundary_budgets.sh \
	  > $(BUILD)/budgets_fails/run.log 2>&1; then echo "check-budgets-fails: the check passed late inputs"; exit 1; fi
	grep -q "^lk_\* .* [1-9][0-9]* *u_slice" $(BUILD)/budgets_fails/func_SS.txt
	echo "check-budgets-fails: the late inputs fail as expected"
