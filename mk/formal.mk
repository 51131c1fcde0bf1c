# Formal proofs of the TAP reset by TMS alone (SymbiYosys)

FORMAL_OUT := $(BUILD)/formal
FORMAL_TIMEOUT ?= 900
FORMAL_PROPERTIES := 4

.PHONY: formal-tap formal-tap-recoded formal-selftest

# formal_run(task): one task of formal/tap_reset.sby with its log and time
define formal_run
	@mkdir -p $(FORMAL_OUT)
	@start=$$(date +%s.%N); \
	( cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(FORMAL_OUT))/$(1) tap_reset.sby $(1) ) \
	  > $(FORMAL_OUT)/$(1).log 2>&1; \
	echo "sby exit $$?" >> $(FORMAL_OUT)/$(1).log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - start }' > $(FORMAL_OUT)/$(1).seconds
endef

# formal_expect(task, pattern): the task's log must hold the line
define formal_expect
	@grep -Eq '$(2)' $(FORMAL_OUT)/$(1).log || { \
	  echo "formal $(1): FAIL, no line '$(2)' in $(FORMAL_OUT)/$(1).log"; \
	  grep -E 'DONE|failed assertion|ERROR' $(FORMAL_OUT)/$(1).log | sed 's/^SBY [0-9:]* //'; exit 1; }
endef

FORMAL_PASSED := ^sby exit 0$$
FORMAL_DONE_PASS := DONE \(PASS, rc=0\)
FORMAL_DONE_FAIL := DONE \(FAIL, rc=2\)

# RTL proof
# An unbounded proof by pdr, a bounded run of 24 formal clock steps by a
# second solver, and both covers reached. Any other outcome of sby (unknown,
# timeout, error) misses a pattern and fails the target.
formal-tap:
	$(call formal_run,prove)
	$(call formal_expect,prove,$(FORMAL_PASSED))
	$(call formal_expect,prove,$(FORMAL_DONE_PASS))
	$(call formal_expect,prove,Properties: +All = $(FORMAL_PROPERTIES)\. Proved = $(FORMAL_PROPERTIES)\. Disproved = 0\. Undecided = 0\.)
	$(call formal_run,bmc)
	$(call formal_expect,bmc,$(FORMAL_PASSED))
	$(call formal_expect,bmc,$(FORMAL_DONE_PASS))
	$(call formal_expect,bmc,Checking assertions in step 23\.\.)
	$(call formal_run,cover)
	$(call formal_expect,cover,$(FORMAL_PASSED))
	$(call formal_expect,cover,$(FORMAL_DONE_PASS))
	$(call formal_expect,cover,reached cover statement tap_reset_check\.request_before_fall )
	$(call formal_expect,cover,reached cover statement tap_reset_check\.reset_held )
	@echo "formal-tap: $(FORMAL_PROPERTIES) of $(FORMAL_PROPERTIES) properties proved by abc pdr" \
	  "($$(cat $(FORMAL_OUT)/prove.seconds) s), none failed in 24 steps with yices ($$(cat $(FORMAL_OUT)/bmc.seconds) s)," \
	  "2 of 2 covers reached ($$(cat $(FORMAL_OUT)/cover.seconds) s)"

# Request property after the flow's coarse synthesis
# Synthesis recodes the controller one-hot, and a power-up state that is not
# one-hot (all zero) then never reaches Test-Logic-Reset by TMS. This target
# fails until the state register keeps the RTL's encoding.
formal-tap-recoded:
	$(call formal_run,recoded)
	$(call formal_expect,recoded,$(FORMAL_PASSED))
	$(call formal_expect,recoded,$(FORMAL_DONE_PASS))
	$(call formal_expect,recoded,Properties: +All = 1\. Proved = 1\. Disproved = 0\. Undecided = 0\.)
	@echo "formal-tap-recoded: 1 of 1 property proved by abc pdr ($$(cat $(FORMAL_OUT)/recoded.seconds) s)"

# Bad input
# A copy of the TAP whose Test-Logic-Reset no longer clears the BIST start
# request. Both request properties must be disproved with a counterexample,
# while the state and instruction properties still hold.
FORMAL_FAULTY := $(FORMAL_OUT)/faulty/l1d_tap.sv

$(FORMAL_FAULTY): rtl/l1d_tap.sv
	@mkdir -p $(@D)
	sed -z -E 's/\n\s*end else if \(state == TEST_LOGIC_RESET\) begin\n(\s*\/\/[^\n]*\n)*\s*bist_start_request <= 1.b0;//' $< > $@.tmp
	@clauses_before=$$(grep -c 'state == TEST_LOGIC_RESET' $<); \
	clauses_after=$$(grep -c 'state == TEST_LOGIC_RESET' $@.tmp); \
	[ $$clauses_after -eq $$((clauses_before - 1)) ] \
	  || { echo "formal selftest: the edit did not remove exactly one Test-Logic-Reset clause"; exit 1; }
	mv $@.tmp $@

formal-selftest: $(FORMAL_FAULTY)
	$(call formal_run,selftest)
	$(call formal_expect,selftest,^sby exit [1-9])
	$(call formal_expect,selftest,$(FORMAL_DONE_FAIL))
	$(call formal_expect,selftest,Properties: +All = $(FORMAL_PROPERTIES)\. Proved = 2\. Disproved = 2\. Undecided = 0\.)
	$(call formal_expect,selftest,failed assertion tap_reset_check\.request_after_five )
	$(call formal_expect,selftest,failed assertion tap_reset_check\.request_in_reset )
	@trace=$$(grep -m1 -o 'counterexample trace: .*\.vcd' $(FORMAL_OUT)/selftest.log | sed 's/counterexample trace: //'); \
	[ -n "$$trace" ] && [ -f "$$trace" ] && [ -s "$$trace" ] \
	  || { echo "formal selftest: FAIL, no counterexample trace"; exit 1; }
	$(call formal_run,selftest_bmc)
	$(call formal_expect,selftest_bmc,^sby exit [1-9])
	$(call formal_expect,selftest_bmc,$(FORMAL_DONE_FAIL))
	$(call formal_expect,selftest_bmc,failed assertion tap_reset_check\.request_after_five )
	@echo "formal-selftest: pass, the TAP without the clause fails request_after_five and request_in_reset" \
	  "under abc pdr ($$(cat $(FORMAL_OUT)/selftest.seconds) s) and yices ($$(cat $(FORMAL_OUT)/selftest_bmc.seconds) s)"
