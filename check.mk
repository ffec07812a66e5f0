# Landing checks: the test command of the README
SIGNOFF_OUT := $(BUILD)/check

.PHONY: check check-floorplan-ci check-model check-function check-slice-function check-top-function check-early

check: check-model check-function check-four-state check-four-state-fails check-reset-race check-reset-race-fails \
  ci-place check-floorplan-ci check-floorplan-fails check-scan-acl_slice \
  check-scan-fails check-early check-pin-order

check-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

# lock, design, bench, mutants and coverage; the slice is tested where it stands, by the top's bench, and by its own collision bench
check-function: check-slice-function check-top-function

check-slice-function:
	signoff run signoff/acl_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/acl_slice

check-top-function:
	signoff run signoff/acl_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/acl_top

# constraints and taps of the placed slice, and the top's constraints on its netlist
check-early: ci-place $(BUILD)/acl_top/synth.v
	signoff run signoff/acl_slice.toml --early $(BUILD)/acl_slice/gplace.odb --out $(SIGNOFF_OUT)/acl_slice.early
	signoff run signoff/acl_top.toml --early $(BUILD)/acl_top/synth.v --out $(SIGNOFF_OUT)/acl_top.early

# floorplan and scan targets on the placed slice: global placement alone leaves cells in the
# macro halos, which detailed placement clears
check-floorplan-ci: slice-place
	$(MAKE) check-floorplan-acl_slice PLACED=$(BUILD)/acl_slice/place.odb
