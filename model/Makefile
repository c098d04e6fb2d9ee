BUILD ?= $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR_FLAGS = --quiet --threads $(THREADS) --deadlock-detection stuck
MODEL_CFLAGS = -O2 -mcx16

# message protocol as decided
msg_SOURCE = cce_msg.m
msg_EXPECT = pass

msg_timeout_SOURCE = cce_msg.m
msg_timeout_EDIT = -e 's/TIMEOUT: false/TIMEOUT: true/' -e 's/DEPTH: 2/DEPTH: 3/'
msg_timeout_EXPECT = pass

# message protocol as first written, one counterexample each
msg_evict_not_held_SOURCE = cce_msg.m
msg_evict_not_held_EDIT = -e 's/HOLD_EVICTS: true/HOLD_EVICTS: false/'
msg_evict_not_held_EXPECT = illegal snoop response at the engine

msg_grant_at_request_SOURCE = cce_msg.m
msg_grant_at_request_EDIT = -e 's/GRANT_ON_RELEASE: true/GRANT_ON_RELEASE: false/'
msg_grant_at_request_EXPECT = invariant "ownership

msg_shared_lines_SOURCE = cce_msg.m
msg_shared_lines_EDIT = -e 's/SPLIT_FLOWS: true/SPLIT_FLOWS: false/'
msg_shared_lines_EXPECT = stale MemData at the engine

msg_tag_reuse_SOURCE = cce_msg.m
msg_tag_reuse_EDIT = -e 's/TIMEOUT: false/TIMEOUT: true/' -e 's/DEPTH: 2/DEPTH: 3/' -e 's/RETIRE_LATE_TAGS: true/RETIRE_LATE_TAGS: false/'
msg_tag_reuse_EXPECT = taken for a later use of its tag

# bank pipeline: as built, write-back at E8 (fails), E8 with three results
bank_SOURCE = cce_bank.m
bank_EXPECT = pass

bank_write_e8_SOURCE = cce_bank.m
bank_write_e8_EDIT = -e 's/WRITE_AT_E8: false/WRITE_AT_E8: true/'
bank_write_e8_EXPECT = read of a row written on the same edge

bank_write_e8_three_SOURCE = cce_bank.m
bank_write_e8_three_EDIT = -e 's/WRITE_AT_E8: false/WRITE_AT_E8: true/' -e 's/FORWARD_DEPTH: 2/FORWARD_DEPTH: 3/'
bank_write_e8_three_EXPECT = pass

RUNS = msg msg_evict_not_held msg_grant_at_request msg_shared_lines msg_tag_reuse msg_timeout \
       bank bank_write_e8 bank_write_e8_three

.PHONY: model $(RUNS)

model: $(RUNS)

$(BUILD):
	mkdir -p $@

# A run passes when the verifier finds no error, or when it finds exactly the
# counterexample that the variant is kept for.
$(RUNS): | $(BUILD)
	sed $(or $($@_EDIT),-e '') $($@_SOURCE) > $(BUILD)/$@.m
	$(RUMUR) $(RUMUR_FLAGS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ '$($@_EXPECT)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	    echo "$@: FAIL, exit $$status, see $(BUILD)/$@.log"; exit 1; fi; \
	  echo "$@: pass"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -qF '$($@_EXPECT)' $(BUILD)/$@.log; then \
	    echo "$@: FAIL, expected counterexample not found, exit $$status, see $(BUILD)/$@.log"; exit 1; fi; \
	  echo "$@: counterexample found as expected"; \
	fi; \
	grep 'states,' $(BUILD)/$@.log
