# Four-state simulation of acl_top on Icarus, and its failing case. The top Makefile includes this file.

FOUR_STATE_OUT := build/four_state
FOUR_STATE_TESTS := tests/four_state
FOUR_STATE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_MODELS := $(wildcard rtl/models/*.sv) tests/scan/ICGx1_ASAP7_75t_R.sv
FOUR_STATE_LINES := ^(res_|apb_|irq|four-state:|ERROR)

# The failing case is acl_apb with the refusal flop left without its reset, so apb_pslverr is unknown
# for one pclk cycle after the APB reset synchronizer releases.
FOUR_STATE_BAD_CASE := tests/cases/four_state_pslverr_no_reset.sed
FOUR_STATE_BAD_FILE := rtl/acl_apb.sv
FOUR_STATE_BAD_SIGNAL := apb_pslverr
FOUR_STATE_BAD_COPY := $(FOUR_STATE_OUT)/bad/$(notdir $(FOUR_STATE_BAD_FILE))

# $(1) folder, $(2) RTL files. An empty file list fails to compile, since acl_top is then missing. Icarus
# reports a failed RTL assertion as an ERROR line but still exits with zero, so the log is searched too.
define four_state_build
mkdir -p $(1)
iverilog -g2012 -s acl_four_state_tb -o $(1)/simulation.vvp tests/scan/acl_tb_pkg.sv $(2) \
  $(FOUR_STATE_MODELS) $(FOUR_STATE_TESTS)/acl_four_state_tb.sv > $(1)/build.log 2>&1 \
  || { grep -v 'sorry: constant selects' $(1)/build.log | tail -20; exit 1; }
endef
four_state_run = vvp -n $(1)/simulation.vvp > $(1)/simulation.log 2>&1 && grep -qx 'four-state: PASS' \
  $(1)/simulation.log && ! grep -q '^ERROR' $(1)/simulation.log

.PHONY: check-four-state check-four-state-fails

check-four-state:
	$(call four_state_build,$(FOUR_STATE_OUT)/good,$(FOUR_STATE_RTL))
	$(call four_state_run,$(FOUR_STATE_OUT)/good) \
	  || { grep -E '$(FOUR_STATE_LINES)' $(FOUR_STATE_OUT)/good/simulation.log; exit 1; }
	grep -E '$(FOUR_STATE_LINES)' $(FOUR_STATE_OUT)/good/simulation.log

# The patched copy replaces the original in the file list; the run must fail on that signal alone.
check-four-state-fails:
	mkdir -p $(FOUR_STATE_OUT)/bad
	sed -f $(FOUR_STATE_BAD_CASE) $(FOUR_STATE_BAD_FILE) > $(FOUR_STATE_BAD_COPY)
	if cmp -s $(FOUR_STATE_BAD_FILE) $(FOUR_STATE_BAD_COPY); then \
	  echo "check-four-state-fails: $(FOUR_STATE_BAD_CASE) changed nothing"; exit 1; fi
	$(call four_state_build,$(FOUR_STATE_OUT)/bad,$(patsubst $(FOUR_STATE_BAD_FILE),$(FOUR_STATE_BAD_COPY),$(FOUR_STATE_RTL)))
	if $(call four_state_run,$(FOUR_STATE_OUT)/bad); then \
	  echo "check-four-state-fails: the bad case passed"; exit 1; fi
	grep -E '$(FOUR_STATE_LINES)' $(FOUR_STATE_OUT)/bad/simulation.log
	grep -qx 'four-state: FAIL $(FOUR_STATE_BAD_SIGNAL)' $(FOUR_STATE_OUT)/bad/simulation.log \
	  || { echo "check-four-state-fails: the bad case did not fail on $(FOUR_STATE_BAD_SIGNAL) alone"; exit 1; }
	echo "check-four-state-fails: the bad case fails on $(FOUR_STATE_BAD_SIGNAL) as expected"
