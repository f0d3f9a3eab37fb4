# Murphi models of the hop protocol, checked with Rumur outside CI

PROTOCOL_DIR := model/protocol
PROTOCOL_BUILD := build/protocol
PROTOCOL_CASES := tests/cases
PROTOCOL_THREADS := 4
PROTOCOL_TIMEOUT := 300
PROTOCOL_CFLAGS := -O2 -mcx16

.PHONY: model model-tools model-messages model-messages-drain model-pipeline model-pipeline-drain model-replay-drain \
        model-pipeline-burst model-bad

model: model-tools model-messages model-messages-drain model-pipeline model-pipeline-drain model-replay-drain model-bad

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: no C compiler ($(CC))"; exit 1; }
	@mkdir -p $(PROTOCOL_BUILD)

# Generate, compile and run one model: $(1) name, $(2) source, $(3) time limit in seconds if not the default.
# A run passes only when it finishes in time with "No error found".
define protocol_run
	rumur --threads $(PROTOCOL_THREADS) --output $(PROTOCOL_BUILD)/$(1).c $(2)
	$(CC) $(PROTOCOL_CFLAGS) -o $(PROTOCOL_BUILD)/$(1) $(PROTOCOL_BUILD)/$(1).c -lpthread
	status=0; timeout $(or $(3),$(PROTOCOL_TIMEOUT)) $(PROTOCOL_BUILD)/$(1) > $(PROTOCOL_BUILD)/$(1).log 2>&1 || status=$$?; \
	tail -n 4 $(PROTOCOL_BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "model $(1): no result within $(or $(3),$(PROTOCOL_TIMEOUT)) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(PROTOCOL_BUILD)/$(1).log; then \
	  echo "model $(1): failed, see $(PROTOCOL_BUILD)/$(1).log"; exit 1; fi
endef

# Run a broken variant and require its counterexample: $(1) name, $(2) source, $(3) expected message,
# $(4) time limit in seconds if not the default.
define protocol_expect_fail
	rumur --threads $(PROTOCOL_THREADS) --output $(PROTOCOL_BUILD)/$(1).c $(2)
	$(CC) $(PROTOCOL_CFLAGS) -o $(PROTOCOL_BUILD)/$(1) $(PROTOCOL_BUILD)/$(1).c -lpthread
	status=0; timeout $(or $(4),$(PROTOCOL_TIMEOUT)) $(PROTOCOL_BUILD)/$(1) > $(PROTOCOL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo 'model $(1): no counterexample within $(or $(4),$(PROTOCOL_TIMEOUT)) s'; exit 1; fi; \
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

# Pipeline safety; its liveness pass is left to the one-chain run below.
# With three slots no replay mark ever waits for room, so the drain's cover is unreachable here and is removed.
model-pipeline: model-tools
	sed -e '/^-- deadlock freedom/,$$d' -e '/^ *cover "/d' $(PROTOCOL_DIR)/pipeline.m > $(PROTOCOL_BUILD)/pipeline_safety.m
	grep -q '^invariant "rpl_busy covers every owed replay"' $(PROTOCOL_BUILD)/pipeline_safety.m
	grep -q '^invariant "every mark is replayed once"' $(PROTOCOL_BUILD)/pipeline_safety.m
	! grep -q '^liveness' $(PROTOCOL_BUILD)/pipeline_safety.m
	! grep -q 'cover "' $(PROTOCOL_BUILD)/pipeline_safety.m
	$(call protocol_run,pipeline_safety,$(PROTOCOL_BUILD)/pipeline_safety.m)

# Pipeline with one chain, liveness included
model-pipeline-drain: model-tools
	sed -e 's/^  CHAINS: 2;/  CHAINS: 1;/' -e '/^ *cover "/d' $(PROTOCOL_DIR)/pipeline.m > $(PROTOCOL_BUILD)/pipeline_drain.m
	grep -q '^  CHAINS: 1;' $(PROTOCOL_BUILD)/pipeline_drain.m
	! grep -q 'cover "' $(PROTOCOL_BUILD)/pipeline_drain.m
	$(call protocol_run,pipeline_drain,$(PROTOCOL_BUILD)/pipeline_drain.m)

# Replay drain alone, with any marks at any edge; covers and liveness included
model-replay-drain: model-tools
	$(call protocol_run,replay_drain,$(PROTOCOL_DIR)/drain.m)

# Four slots, so that two replay marks can meet a replay queue of one. Even with one verify port and a hop queue
# of one the run took over 20 minutes with the earlier room rule, so it stays out of make model.
PROTOCOL_BURST := -e 's/^  SLOTS: 3;/  SLOTS: 4;/' -e 's/^  PORTS: 2;/  PORTS: 1;/' \
                  -e 's/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 1;/' -e 's/^  REPLAY_DEPTH: 2;/  REPLAY_DEPTH: 1;/'
PROTOCOL_BURST_TIMEOUT := 3600

model-pipeline-burst: model-tools
	sed $(PROTOCOL_BURST) -e '/^-- deadlock freedom/,$$d' $(PROTOCOL_DIR)/pipeline.m > $(PROTOCOL_BUILD)/pipeline_burst.m
	grep -q '^  SLOTS: 4;' $(PROTOCOL_BUILD)/pipeline_burst.m
	grep -q '^  REPLAY_DEPTH: 1;' $(PROTOCOL_BUILD)/pipeline_burst.m
	grep -q 'cover "a mark waits for room"' $(PROTOCOL_BUILD)/pipeline_burst.m
	$(call protocol_run,pipeline_burst,$(PROTOCOL_BUILD)/pipeline_burst.m,$(PROTOCOL_BURST_TIMEOUT))
	patch --quiet -o - $(PROTOCOL_DIR)/pipeline.m $(PROTOCOL_CASES)/protocol_pipeline_room_ignored.patch \
	  | sed $(PROTOCOL_BURST) > $(PROTOCOL_BUILD)/bad_pipeline_room.m
	grep -q '^  SLOTS: 4;' $(PROTOCOL_BUILD)/bad_pipeline_room.m
	$(call protocol_expect_fail,bad_pipeline_room,$(PROTOCOL_BUILD)/bad_pipeline_room.m,replay queue over-full,$(PROTOCOL_BURST_TIMEOUT))

# Broken variants, each must give its counterexample
model-bad: model-tools
	patch --quiet -o - $(PROTOCOL_DIR)/messages.m $(PROTOCOL_CASES)/protocol_messages_no_owed.patch > $(PROTOCOL_BUILD)/bad_no_owed.m
	$(call protocol_expect_fail,bad_no_owed,$(PROTOCOL_BUILD)/bad_no_owed.m,second hop request outstanding for one slot)
	patch --quiet -o - $(PROTOCOL_DIR)/pipeline.m $(PROTOCOL_CASES)/protocol_pipeline_request_withdrawn.patch > $(PROTOCOL_BUILD)/bad_request_withdrawn.m
	$(call protocol_expect_fail,bad_request_withdrawn,$(PROTOCOL_BUILD)/bad_request_withdrawn.m,an offered request changed before it was taken)
	patch --quiet -o - $(PROTOCOL_DIR)/pipeline.m $(PROTOCOL_CASES)/protocol_pipeline_write_edge.patch > $(PROTOCOL_BUILD)/bad_write_edge.m
	$(call protocol_expect_fail,bad_write_edge,$(PROTOCOL_BUILD)/bad_write_edge.m,verify hit returns a word written for another hop)
	patch --quiet -o - $(PROTOCOL_DIR)/pipeline.m $(PROTOCOL_CASES)/protocol_pipeline_sticky_busy.patch \
	  | sed -e 's/^  CHAINS: 2;/  CHAINS: 1;/' -e '/^ *cover "/d' > $(PROTOCOL_BUILD)/bad_sticky_busy.m
	grep -q '^  CHAINS: 1;' $(PROTOCOL_BUILD)/bad_sticky_busy.m
	$(call protocol_expect_fail,bad_sticky_busy,$(PROTOCOL_BUILD)/bad_sticky_busy.m,liveness property "pipeline drains" violated)
	patch --quiet -o - $(PROTOCOL_DIR)/drain.m $(PROTOCOL_CASES)/protocol_drain_room_ignored.patch > $(PROTOCOL_BUILD)/bad_drain_room.m
	$(call protocol_expect_fail,bad_drain_room,$(PROTOCOL_BUILD)/bad_drain_room.m,replay queue over-full)
	patch --quiet -o - $(PROTOCOL_DIR)/drain.m $(PROTOCOL_CASES)/protocol_drain_mark_dropped.patch > $(PROTOCOL_BUILD)/bad_drain_dropped.m
	$(call protocol_expect_fail,bad_drain_dropped,$(PROTOCOL_BUILD)/bad_drain_dropped.m,every mark is replayed once)
	patch --quiet -o - $(PROTOCOL_DIR)/drain.m $(PROTOCOL_CASES)/protocol_drain_room_before_edge.patch > $(PROTOCOL_BUILD)/bad_drain_before_edge.m
	$(call protocol_expect_fail,bad_drain_before_edge,$(PROTOCOL_BUILD)/bad_drain_before_edge.m,a mark waits while the replay queue has room)
