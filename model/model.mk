# ============================================================================
# model.mk : protocol models checked with rumur
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -O2 -mcx16
COMMA         := ,

.PHONY: model model-mutants

# ============================================================================
# Run one model: $(1) name, $(2) source, $(3) pass or fail expected
# ============================================================================

define model_run
	@command -v rumur > /dev/null || { echo "$(1): rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$(1).c $(2)
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -A 2 "^State Space Explored" $(MODEL_BUILD)/$(1).log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): did not finish within $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  result=pass; \
	elif [ $$status -eq 1 ] && grep -q "error trace for\|property .* violated" $(MODEL_BUILD)/$(1).log; then \
	  result=fail; \
	  grep -A 2 "error trace for" $(MODEL_BUILD)/$(1).log | tail -n 1; \
	  grep "property .* violated" $(MODEL_BUILD)/$(1).log; \
	else \
	  echo "$(1): verifier ended with status $$status"; exit 1; \
	fi; \
	if [ $$result != $(3) ]; then \
	  echo "$(1): expected $(3), got $$result, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): $$result as expected"
endef

# Edit a copy of a model and make sure that the edit took: $(1) source,
# $(2) output, $(3) sed script, $(4) text that the edit leaves
define model_edit
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $(1) > $(2)
	@grep -q -e '$(4)' $(2) || { echo "$(2): edit did not apply"; exit 1; }
endef

# ============================================================================
# Fault budgets of the message model
# ============================================================================

# The source allows two resets and checks every property. The other runs
# allow one link fault with every property, or one reset and one link fault
# with the safety properties only, which keeps each run within the limit.
LINK_FAULT   := s/^  FAULT_COUNT   : 2;/  FAULT_COUNT   : 1;/;s/^  RESET_COUNT   : 2;/  RESET_COUNT   : 0;/;s/^  LINK_COUNT    : 0;/  LINK_COUNT    : 1;/
RESET_LINK   := s/^  RESET_COUNT   : 2;/  RESET_COUNT   : 1;/;s/^  LINK_COUNT    : 0;/  LINK_COUNT    : 1;/;/^liveness/$(COMMA)/;$$/d

# ============================================================================
# Models
# ============================================================================

model:
	$(call model_edit,$(MODEL_DIR)/messages.m,$(MODEL_BUILD)/messages_link_fault.m,$(LINK_FAULT),LINK_COUNT    : 1;)
	$(call model_edit,$(MODEL_DIR)/messages.m,$(MODEL_BUILD)/messages_reset_link.m,$(RESET_LINK),RESET_COUNT   : 1;)
	$(call model_run,messages,$(MODEL_DIR)/messages.m,pass)
	$(call model_run,messages_link_fault,$(MODEL_BUILD)/messages_link_fault.m,pass)
	$(call model_run,messages_reset_link,$(MODEL_BUILD)/messages_reset_link.m,pass)
	$(call model_run,pipeline,$(MODEL_DIR)/pipeline.m,pass)

# ============================================================================
# Mutants: each must fail
# ============================================================================

model-mutants:
	$(call model_edit,$(MODEL_DIR)/messages.m,$(MODEL_BUILD)/mutant_send_pointer.m,s/n.send_seq := f.ack;/n.send_seq := n.send_seq;/,n.send_seq := n.send_seq;)
	$(call model_run,mutant_send_pointer,$(MODEL_BUILD)/mutant_send_pointer.m,fail)
	$(call model_edit,$(MODEL_DIR)/messages.m,$(MODEL_BUILD)/mutant_restart_wait.m,s/^  if node\[e\].occupancy = 0 then/  if true then/,^  if true then)
	$(call model_run,mutant_restart_wait,$(MODEL_BUILD)/mutant_restart_wait.m,fail)
	$(call model_edit,$(MODEL_DIR)/messages.m,$(MODEL_BUILD)/mutant_no_tags.m,s/if f.echo = n.tag then/if true then/;s/if f.tag != n.peer_tag then/if false then/;s/assert f.echo = n.tag/assert true | f.echo = n.tag/,if false then)
	$(call model_run,mutant_no_tags,$(MODEL_BUILD)/mutant_no_tags.m,fail)
	$(call model_edit,$(MODEL_DIR)/messages.m,$(MODEL_BUILD)/mutant_repeat_credit.m,s/node\[e\].repeat_limit := f.limit;/node[e].repeat_limit := node[e].repeat_limit;/,repeat_limit := node)
	$(call model_run,mutant_repeat_credit,$(MODEL_BUILD)/mutant_repeat_credit.m,fail)
	$(call model_edit,$(MODEL_DIR)/messages.m,$(MODEL_BUILD)/mutant_stale_echo.m,s/write_flit(e);   -- echo the new tag/node[e].peer_tag := t;/,peer_tag := t;$$)
	$(call model_run,mutant_stale_echo,$(MODEL_BUILD)/mutant_stale_echo.m,fail)
	$(call model_edit,$(MODEL_DIR)/messages.m,$(MODEL_BUILD)/mutant_foreign_init_ack.m,s/elsif f.kind = INIT_ACK & f.tag != n.peer_tag then/elsif false then/,elsif false then)
	$(call model_run,mutant_foreign_init_ack,$(MODEL_BUILD)/mutant_foreign_init_ack.m,fail)
	$(call model_edit,$(MODEL_DIR)/messages.m,$(MODEL_BUILD)/mutant_no_timer.m,$(LINK_FAULT);/rule "replay timer expires"/{n;s/node\[e\].oldest != node\[e\].next_seq/false/},^    false$$)
	$(call model_run,mutant_no_timer,$(MODEL_BUILD)/mutant_no_timer.m,fail)
	$(call model_edit,$(MODEL_DIR)/pipeline.m,$(MODEL_BUILD)/mutant_no_bypass.m,s/if bypass_valid & bypass_address = update_address then/if false then/,if false then)
	$(call model_run,mutant_no_bypass,$(MODEL_BUILD)/mutant_no_bypass.m,fail)
