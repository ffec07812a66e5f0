# Flat timing across both levels from the sign-off outputs of each level, one sta session on one
# thread for each mode and corner (make -j3 check-flat-timing runs three at once). The top
# Makefile includes this file.

FLAT_LEVEL ?= acl_top
FLAT_TOP ?= build/signoff/acl_top
FLAT_SLICE ?= build/signoff/acl_slice
FLAT_SDC ?= constraints/$(FLAT_LEVEL).sdc
FLAT_OUT ?= build/flat$(if $(filter acl_slice,$(FLAT_LEVEL)),/acl_slice)
FLAT_MODES := func shift mbist
FLAT_CORNERS := SS FF
FLAT_TIMEOUT ?= 3600
FLAT_STA := sta -no_init -no_splash -threads 1 -exit
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

# flat_session MODE CORNER REPORT [environment]: one session. A session that stops, times out or
# leaves no complete report gets a report that fails, so the summary never misses it.
define flat_session
mkdir -p $(dir $(3))
rm -f $(3) $(3).partial
status=; FLAT_LEVEL=$(FLAT_LEVEL) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(FLAT_SLICE) \
  FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$(3) $(4) timeout $(FLAT_TIMEOUT) $(FLAT_STA) flow/checks/flat_timing.tcl \
  > $(basename $(3)).log 2>&1 || status=$$?; \
  if [ -n "$$status" ] || [ ! -s $(3) ]; then \
    case "$${status:-0}" in \
      0) reason="left no report" ;; \
      124) reason="timed out after $(FLAT_TIMEOUT) s" ;; \
      *) reason="stopped with exit status $$status" ;; \
    esac; \
    { echo "FAIL session: $$reason"; tail -n 5 $(basename $(3)).log; \
      echo "flat timing $(1) $(2): FAIL session $$reason"; } > $(3); \
  fi; \
  grep -E '^(PASS|FAIL|flat timing)' $(3)
endef

.PHONY: check-flat-timing check-flat-timing-fails $(FLAT_SESSIONS)

$(FLAT_SESSIONS): flat-%:
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_OUT)/$(subst -,_,$*).txt)

# One line a session. A report whose verdict line is missing, or whose slacks are not numbers,
# fails as unread.
check-flat-timing: $(FLAT_SESSIONS)
	rm -f $(FLAT_OUT)/summary.txt
	for session in $(patsubst flat-%,%,$(FLAT_SESSIONS)); do \
	  mode=$${session%-*}; corner=$${session#*-}; report=$(FLAT_OUT)/$${mode}_$${corner}.txt; \
	  line=$$(grep -E "^flat timing $$mode $$corner: (PASS|FAIL)" $$report 2>/dev/null | tail -1 || true); \
	  if [ -z "$$line" ]; then \
	    line="flat timing $$mode $$corner: FAIL report unread"; \
	  elif [[ "$$line" == *": PASS"* && ! "$$line" =~ setup_ps\ -?[0-9.]+\ .*hold_ps\ -?[0-9.]+ ]]; then \
	    line="flat timing $$mode $$corner: FAIL slacks unread"; \
	  fi; \
	  echo "$$mode $$corner $${line#*: }" >> $(FLAT_OUT)/summary.txt; \
	done
	cat $(FLAT_OUT)/summary.txt
	! grep -q ' FAIL' $(FLAT_OUT)/summary.txt

# Failing cases, each in func at SS: one slice instance's SPEF left out (at the slice level the
# slice's own), a clk period that setup cannot meet, constraints that leave the ports
# unconstrained, and a slice folder that does not exist.
FLAT_BAD_INSTANCE := $(if $(filter acl_top,$(FLAT_LEVEL)),u_slice2,acl_slice)
FLAT_FAILS := $(FLAT_OUT)/fails

.PHONY: flat-fails-parasitics flat-fails-setup flat-fails-constrained flat-fails-session
check-flat-timing-fails: flat-fails-parasitics flat-fails-setup flat-fails-constrained flat-fails-session
	@echo "check-flat-timing-fails: every bad input fails as expected"

flat-fails-parasitics:
	$(call flat_session,func,SS,$(FLAT_FAILS)/parasitics.txt,FLAT_LEAVE_OUT=$(FLAT_BAD_INSTANCE))
	grep -qE '^FAIL parasitics: .*$(FLAT_BAD_INSTANCE) [0-9]+' $(FLAT_FAILS)/parasitics.txt \
	  || { echo "check-flat-timing-fails: no parasitics failure naming $(FLAT_BAD_INSTANCE)"; exit 1; }
	grep -q '^flat timing func SS: FAIL' $(FLAT_FAILS)/parasitics.txt

flat-fails-setup:
	$(call flat_session,func,SS,$(FLAT_FAILS)/setup.txt,FLAT_PERIOD=600)
	grep -q '^FAIL setup: worst -' $(FLAT_FAILS)/setup.txt \
	  || { echo "check-flat-timing-fails: a 600 ps clk period passed setup"; exit 1; }
	grep -q '^flat timing func SS: FAIL' $(FLAT_FAILS)/setup.txt

flat-fails-constrained:
	$(call flat_session,func,SS,$(FLAT_FAILS)/constrained.txt,FLAT_SDC=tests/cases/flat_timing_clock_only.sdc)
	grep -q '^FAIL constrained:' $(FLAT_FAILS)/constrained.txt \
	  || { echo "check-flat-timing-fails: ports without delays passed check_setup"; exit 1; }
	grep -q '^flat timing func SS: FAIL' $(FLAT_FAILS)/constrained.txt

flat-fails-session:
	$(call flat_session,func,SS,$(FLAT_FAILS)/session.txt,FLAT_SLICE=$(FLAT_FAILS)/no_such_folder)
	grep -q '^FAIL session:' $(FLAT_FAILS)/session.txt \
	  || { echo "check-flat-timing-fails: a session without its netlist did not fail"; exit 1; }
	grep -q '^flat timing func SS: FAIL' $(FLAT_FAILS)/session.txt
