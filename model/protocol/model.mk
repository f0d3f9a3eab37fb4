# Murphi models of the hop protocol, checked with Rumur outside CI

PROTOCOL_DIR := model/protocol
PROTOCOL_BUILD := build/protocol
PROTOCOL_CASES := tests/cases
PROTOCOL_THREADS := 4
PROTOCOL_TIMEOUT := 300
PROTOCOL_CFLAGS := -O2 -mcx16

.PHONY: model model-tools model-messages model-messages-drain model-pipeline model-pipeline-drain model-bad

model: model-tools model-messages model-messages-drain model-pipeline model-pipeline-drain model-bad

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: no C compiler ($(CC))"; exit 1; }
	@mkdir -p $(PROTOCOL_BUILD)

# Generate, compile and run one model: $(1) name, $(2) source.
# A run passes only when it finishes in time with "No error found".
define protocol_run
	rumur --threads $(PROTOCOL_THREADS) --output $(PROTOCOL_BUILD)/$(1).c $(2)
	$(CC) $(PROTOCOL_CFLAGS) -o $(PROTOCOL_BUILD)/$(1) $(PROTOCOL_BUILD)/$(1).c -lpthread
	status=0; timeout $(PROTOCOL_TIMEOUT) $(PROTOCOL_BUILD)/$(1) > $(PROTOCOL_BUILD)/$(1).log 2>&1 || status=$$?; \
	tail -n 4 $(PROTOCOL_BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "model $(1): no result within $(PROTOCOL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(PROTOCOL_BUILD)/$(1).log; then \
	  echo "model $(1): failed, see $(PROTOCOL_BUILD)/$(1).log"; exit 1; fi
endef

# Run a broken variant and require its counterexample: $(1) name, $(2) source, $(3) expected message.
define protocol_expect_fail
	rumur --threads $(PROTOCOL_THREADS) --output $(PROTOCOL_BUILD)/$(1).c $(2)
	$(CC) $(PROTOCOL_CFLAGS) -o $(PROTOCOL_BUILD)/$(1) $(PROTOCOL_BUILD)/$(1).c -lpthread
	status=0; timeout $(PROTOCOL_TIMEOUT) $(PROTOCOL_BUILD)/$(1) > $(PROTOCOL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo 'model $(1): no counterexample within $(PROTOCOL_TIMEOUT) s'; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qF '$(3)' $(PROTOCOL_BUILD)/$(1).log; then \
	  echo 'model $(1): expected the counterexample: $(3)'; exit 1; fi; \
	echo 'model $(1): counterexample as expected: $(3)'
endef

# Message level with core reset; the liveness pass is left to the run without reset
model-messages: model-tools
	sed '/^-- deadlock freedom/,$$d' $(PROTOCOL_DIR)/messages.m > $(PROTOCOL_BUILD)/messages_safety.m
	grep -q '^invariant "owed replays are kept"' $(PROTOCOL_BUILD)/messages_safety.m
	! grep -q '^liveness' $(PROTOCOL_BUILD)/messages_safety.m
	$(call protocol_run,messages_safety,$(PROTOCOL_BUILD)/messages_safety.m)

# Message level without core reset, where the liveness properties mean something
model-messages-drain: model-tools
	sed 's/^  RESET_ENABLED: true;/  RESET_ENABLED: false;/' $(PROTOCOL_DIR)/messages.m > $(PROTOCOL_BUILD)/messages_drain.m
	grep -q '^  RESET_ENABLED: false;' $(PROTOCOL_BUILD)/messages_drain.m
	$(call protocol_run,messages_drain,$(PROTOCOL_BUILD)/messages_drain.m)

# Pipeline safety; its liveness pass is left to the one-chain run below
model-pipeline: model-tools
	sed '/^-- deadlock freedom/,$$d' $(PROTOCOL_DIR)/pipeline.m > $(PROTOCOL_BUILD)/pipeline_safety.m
	grep -q '^invariant "rpl_busy covers every owed replay"' $(PROTOCOL_BUILD)/pipeline_safety.m
	! grep -q '^liveness' $(PROTOCOL_BUILD)/pipeline_safety.m
	$(call protocol_run,pipeline_safety,$(PROTOCOL_BUILD)/pipeline_safety.m)

# Pipeline with one chain, liveness included
model-pipeline-drain: model-tools
	sed 's/^  CHAINS: 2;/  CHAINS: 1;/' $(PROTOCOL_DIR)/pipeline.m > $(PROTOCOL_BUILD)/pipeline_drain.m
	grep -q '^  CHAINS: 1;' $(PROTOCOL_BUILD)/pipeline_drain.m
	$(call protocol_run,pipeline_drain,$(PROTOCOL_BUILD)/pipeline_drain.m)

# Broken variants, each must give its counterexample
model-bad: model-tools
	patch --quiet -o - $(PROTOCOL_DIR)/messages.m $(PROTOCOL_CASES)/protocol_messages_no_owed.patch > $(PROTOCOL_BUILD)/bad_no_owed.m
	$(call protocol_expect_fail,bad_no_owed,$(PROTOCOL_BUILD)/bad_no_owed.m,second hop request outstanding for one slot)
	patch --quiet -o - $(PROTOCOL_DIR)/pipeline.m $(PROTOCOL_CASES)/protocol_pipeline_request_withdrawn.patch > $(PROTOCOL_BUILD)/bad_request_withdrawn.m
	$(call protocol_expect_fail,bad_request_withdrawn,$(PROTOCOL_BUILD)/bad_request_withdrawn.m,an offered request changed before it was taken)
	patch --quiet -o - $(PROTOCOL_DIR)/pipeline.m $(PROTOCOL_CASES)/protocol_pipeline_write_edge.patch > $(PROTOCOL_BUILD)/bad_write_edge.m
	$(call protocol_expect_fail,bad_write_edge,$(PROTOCOL_BUILD)/bad_write_edge.m,verify hit returns a word written for another hop)
	patch --quiet -o - $(PROTOCOL_DIR)/pipeline.m $(PROTOCOL_CASES)/protocol_pipeline_sticky_busy.patch \
	  | sed 's/^  CHAINS: 2;/  CHAINS: 1;/' > $(PROTOCOL_BUILD)/bad_sticky_busy.m
	grep -q '^  CHAINS: 1;' $(PROTOCOL_BUILD)/bad_sticky_busy.m
	$(call protocol_expect_fail,bad_sticky_busy,$(PROTOCOL_BUILD)/bad_sticky_busy.m,liveness property "pipeline drains" violated)
