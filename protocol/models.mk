MODEL_DIR := build/model
MODEL_THREADS := 4
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

# Build one model variant: $(1) model, $(2) run name, $(3) constant overrides as NAME=value.
# The run fails when an override matches no constant.
model_build = mkdir -p $(MODEL_DIR) && \
	sed -e '' $(foreach s,$(3),-e 's/^\(  $(word 1,$(subst =, ,$(s))) : \)[a-z0-9]*;/\1$(word 2,$(subst =, ,$(s)));/') \
		protocol/$(1).m > $(MODEL_DIR)/$(2).m && \
	{ true $(foreach s,$(3),&& grep -q '^  $(subst =, : ,$(s));' $(MODEL_DIR)/$(2).m) || \
	  { echo "FAIL $(2): override matches no constant"; exit 1; }; } && \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --counterexample-trace full -o $(MODEL_DIR)/$(2).c $(MODEL_DIR)/$(2).m && \
	$(MODEL_CC) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread

# Run a variant that must pass.
model_pass = $(call model_build,$(1),$(2),$(3)) && \
	{ ( time -p $(MODEL_DIR)/$(2) ) > $(MODEL_DIR)/$(2).log 2>&1 || \
	  { echo "FAIL $(2): see $(MODEL_DIR)/$(2).log"; exit 1; }; } && \
	grep -q 'No error found' $(MODEL_DIR)/$(2).log && \
	echo "PASS $(2): $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$(2).log | tail -1 | sed 's/^[[:space:]]*//')"

# Run a variant with a fix switched off, which must fail with message $(4).
model_fault = $(call model_build,$(1),$(2),$(3)) && \
	if ( time -p $(MODEL_DIR)/$(2) ) > $(MODEL_DIR)/$(2).log 2>&1; then \
	  echo "FAIL $(2): no error reported"; exit 1; fi && \
	grep -A2 'error trace for' $(MODEL_DIR)/$(2).log | grep -qF '$(4)' && \
	echo "PASS $(2): reported $(4)" || \
	{ echo "FAIL $(2): expected $(4), see $(MODEL_DIR)/$(2).log"; exit 1; }

.PHONY: model model-faults

# One host with five lines can keep the bound of five new requests outstanding with two entries.
INPUT_SIZE := HOST_COUNT=1 LINE_COUNT=5 HOST_REQUESTS=5 ENTRY_COUNT=2 HOST_WRITES=false

model:
	@$(call model_pass,messages,messages,)
	@$(call model_pass,messages,messages_two_entries,ENTRY_COUNT=2 LINE_COUNT=3)
	@$(call model_pass,messages,messages_input_bypass,$(INPUT_SIZE))
	@$(call model_pass,pipeline,pipeline,)
	@$(call model_pass,pipeline,pipeline_three_entries,ENTRY_COUNT=3)

model-faults:
	@$(call model_fault,messages,messages_no_reserve,ENTRY_COUNT=2 LINE_COUNT=3 RESERVE=false,deadlock)
	@$(call model_fault,messages,messages_free_matched,KEEP_MATCHED=false,request linked into a free entry)
	@$(call model_fault,messages,messages_pending_victim,SKIP_PENDING=false,one entry per line)
	@$(call model_fault,messages,messages_pass_linked,SLOT_COUNT=3 PASS_UNLINKED=false,deadlock)
	@$(call model_fault,messages,messages_pass_queued,PASS_AHEAD=false,deadlock)
	@$(call model_fault,messages,messages_replay_insert,REPLAY_PENDING=false,Pending exactly when an entry lives)
	@$(call model_fault,messages,messages_input_blocked,$(INPUT_SIZE) INPUT_BYPASS=false,deadlock)
	@$(call model_fault,messages,messages_input_over_limit,HOST_COUNT=1 LINE_COUNT=6 HOST_REQUESTS=6 ENTRY_COUNT=2 HOST_WRITES=false LIMIT_EXCESS=1,deadlock)
	@$(call model_fault,pipeline,pipeline_no_forward,FORWARD=false,Pending exactly when an entry lives)
	@$(call model_fault,pipeline,pipeline_no_bypass,CAM_BYPASS=false,new request decided on a Pending line without a match)
	@$(call model_fault,pipeline,pipeline_issue_gap,ISSUE_GAPS=false,set read and written in one cycle)
	@$(call model_fault,pipeline,pipeline_free_matched,KEEP_MATCHED=false,entry freed while a lookup that matched it is in flight)
	@$(call model_fault,pipeline,pipeline_replay_insert,REPLAY_PENDING=false,Pending exactly when an entry lives)
