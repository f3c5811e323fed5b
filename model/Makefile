# Murphi models: make -C model (all), make -C model broken

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIMEOUT ?= 600

RUMUR_FLAGS := --threads $(THREADS)
MESSAGES_FLAGS := --deadlock-detection stuck

# model:constant:message expected in the counterexample, with _ for a space
BROKEN := \
  messages:BUG_REPORT_WITHOUT_HOLD:durable_report_for_an_epoch_not_at_the_head \
  messages:BUG_SINGLE_CLOSED_FLAG:completion_not_counted \
  messages:BUG_NO_EPOCH_LIMIT:close_onto_a_ledger_slot_still_in_use \
  ledger:BUG_NO_BYPASS:ledger_durable_bits_differ_from_the_reference \
  ledger:BUG_NO_QUEUE_BYPASS:ledger_holds_differ_from_the_reference \
  ledger:BUG_NO_RETIRE_CLEAR:ledger_durable_bits_differ_from_the_reference \
  picker:BUG_NO_READ_OR:durable_report_with_a_write_not_completed \
  picker:BUG_EARLY_REQUEUE:initiator_queued_at_most_once \
  picker:BUG_OR_ANY_EPOCH:release_before_its_epoch_was_granted \
  picker:BUG_ALLOC_INTO_CLEARED_MACRO:two_writes_to_one_matrix_macro \
  picker:BUG_LATE_WAITING:grant_with_a_write_of_the_previous_epoch \
  picker:BUG_WAITING_MISSES_ADMISSION:grant_with_a_write_of_the_previous_epoch

.PHONY: all broken tools clean
.DELETE_ON_ERROR:

all: $(BUILD)/messages.pass $(BUILD)/ledger.pass $(BUILD)/picker.pass

tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: $(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

# Sources: the pipeline model is checked once per unit
$(BUILD)/messages.m: poe_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/ledger.m: poe_pipeline.m | $(BUILD)
	sed 's/^  UNIT : .*;/  UNIT : UNIT_LEDGER;/' $< > $@
	grep -q '^  UNIT : UNIT_LEDGER;' $@

$(BUILD)/picker.m: poe_pipeline.m | $(BUILD)
	sed 's/^  UNIT : .*;/  UNIT : UNIT_PICKER;/' $< > $@
	grep -q '^  UNIT : UNIT_PICKER;' $@

$(BUILD)/%: $(BUILD)/%.m | tools
	$(RUMUR) $(RUMUR_FLAGS) $(if $(filter messages%,$*),$(MESSAGES_FLAGS)) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# A pass needs exit status 0 and the verifier's own verdict
$(BUILD)/%.pass: $(BUILD)/%
	@echo "model: checking $*"
	@start=$$(date +%s); \
	status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	grep -A2 'error trace for the error' $(BUILD)/$*.log | sed -n 3p; \
	grep -E '^	[0-9]+ states,' $(BUILD)/$*.log || true; \
	echo "model: $* took $$((end - start)) s, exit $$status"; \
	test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$*.log
	@touch $@

# Every broken variant must stop with its own counterexample. One thread, since
# with more the first error found need not be the shortest, and BUG_NO_READ_OR
# then stops now and then on a stranded write instead of its report.
broken: tools | $(BUILD)
	@failed=0; passed=0; \
	for item in $(BROKEN); do \
	  model=$${item%%:*}; rest=$${item#*:}; constant=$${rest%%:*}; expected=$$(echo "$${rest#*:}" | tr _ ' '); \
	  source=poe_messages.m; unit=UNIT_LEDGER; flags="--threads 1"; \
	  [ $$model = messages ] && flags="$$flags $(MESSAGES_FLAGS)"; \
	  [ $$model = messages ] || source=poe_pipeline.m; \
	  [ $$model = picker ] && unit=UNIT_PICKER; \
	  name=$(BUILD)/$$model-$$constant; \
	  sed -e "s/^  UNIT : .*;/  UNIT : $$unit;/" -e "s/^  $$constant : false;/  $$constant : true;/" $$source > $$name.m; \
	  if ! grep -q "^  $$constant : true;" $$name.m; then \
	    echo "model: $$constant not found in $$source"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! { $(RUMUR) $$flags --output $$name.c $$name.m && $(CC) $(CFLAGS) -o $$name $$name.c -lpthread; }; then \
	    echo "model: $$model $$constant does not build"; failed=$$((failed + 1)); continue; \
	  fi; \
	  status=0; timeout $(TIMEOUT) $$name > $$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $$name.log && grep -qF "$$expected" $$name.log; then \
	    echo "model: $$model $$constant gives '$$expected' after $$(grep -c '^Rule' $$name.log) steps"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "model: $$model $$constant did not give '$$expected' (exit $$status)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "broken variants: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
