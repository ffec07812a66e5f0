# Gate-level timing simulation of acl_apb and its reset synchronizers against a core reset near a CMD
# write, and its failing case. The top Makefile includes this file.

RESET_RACE_OUT ?= $(BUILD)/reset_race
RESET_RACE_APB ?= rtl/acl_apb.sv
RESET_RACE_RUN_OUT = $(RESET_RACE_OUT)/$(basename $(notdir $(RESET_RACE_APB)))
RESET_RACE_TESTS := tests/reset_race
RESET_RACE_SETS := 0 1 2 3 4 5 6 7 8
RESET_RACE_RTL := rtl/acl_pkg.sv rtl/acl_control_pkg.sv rtl/acl_reset_sync.sv rtl/acl_sync.sv
RESET_RACE_MODELS := $(RESET_RACE_TESTS)/reset_race_delays.sv $(RESET_RACE_TESTS)/yosys_cells.sv
RESET_RACE_BENCH := $(RESET_RACE_TESTS)/acl_core_model.sv $(RESET_RACE_TESTS)/acl_reset_race_tb.sv
RESET_RACE_SUMMARY := ^reset-race: set [0-9]+ (PASS|FAIL),

# The failing case puts the raw core reset back into the launch.
RESET_RACE_BAD_CASE := tests/cases/reset_race_launch_raw_reset.sed
RESET_RACE_BAD_OUT := $(RESET_RACE_OUT)/launch_raw_reset

# $(1) folder, $(2) acl_apb file: the netlist, then every delay set at once. A set that stops early
# leaves no summary line, so it counts as failed.
define reset_race_run
mkdir -p $(1)
rm -f $(1)/set*.log
APB_FILE=$(2) NETLIST=$(1)/netlist.v $(YOSYS) -l $(1)/synth.log -c $(RESET_RACE_TESTS)/synth.tcl > /dev/null \
  || { tail -20 $(1)/synth.log; exit 1; }
iverilog -g2012 -s acl_reset_race_tb -o $(1)/simulation.vvp $(RESET_RACE_RTL) $(RESET_RACE_MODELS) $(1)/netlist.v \
  $(RESET_RACE_BENCH) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
for set in $(RESET_RACE_SETS); do \
  vvp -n $(1)/simulation.vvp +delay_set=$$set > $(1)/set$$set.log 2>&1 & \
done; wait
grep -hE '$(RESET_RACE_SUMMARY)' $(1)/set*.log || true
endef
reset_race_passed = test $$(grep -hE '^reset-race: set [0-9]+ PASS,' $(1)/set*.log | wc -l) -eq $(words $(RESET_RACE_SETS))
reset_race_problems = grep -hE '^(FAIL|NOT JUDGED|ERROR)' $(1)/set*.log | head -40

.PHONY: check-reset-race check-reset-race-fails

check-reset-race:
	$(call reset_race_run,$(RESET_RACE_RUN_OUT),$(RESET_RACE_APB))
	$(call reset_race_passed,$(RESET_RACE_RUN_OUT)) \
	  || { $(call reset_race_problems,$(RESET_RACE_RUN_OUT)); \
	       echo "check-reset-race: FAIL"; exit 1; }
	echo "check-reset-race: PASS"

# The patched copy must build and give failing trials.
check-reset-race-fails:
	mkdir -p $(RESET_RACE_BAD_OUT)
	sed -f $(RESET_RACE_BAD_CASE) rtl/acl_apb.sv > $(RESET_RACE_BAD_OUT)/acl_apb.sv
	if cmp -s rtl/acl_apb.sv $(RESET_RACE_BAD_OUT)/acl_apb.sv; then \
	  echo "check-reset-race-fails: $(RESET_RACE_BAD_CASE) changed nothing"; exit 1; fi
	$(call reset_race_run,$(RESET_RACE_BAD_OUT),$(RESET_RACE_BAD_OUT)/acl_apb.sv)
	if $(call reset_race_passed,$(RESET_RACE_BAD_OUT)); then \
	  echo "check-reset-race-fails: the bad case passed"; exit 1; fi
	grep -qh '^FAIL set' $(RESET_RACE_BAD_OUT)/set*.log \
	  || { echo "check-reset-race-fails: the bad case gave no failing trial"; exit 1; }
	echo "check-reset-race-fails: the bad case fails as expected"
