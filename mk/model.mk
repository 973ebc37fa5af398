MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_OPTIONS := --pack-state off --deadlock-detection stuttering

# each fault run and the failure it must report
MODEL_FAULTS := \
	messages.VictimRace \
	messages.EarlyClose \
	messages.TrackerWait \
	messages.StaleVector \
	messages.EvictRetried \
	messages.RequestsUnordered \
	messages.SilentUpgrade \
	messages.PoisonNotAwaited \
	messages.UngrantedPoisoned \
	messages.PoisonUngated \
	messages.NoticeIgnored \
	messages.SharedEvictSilent \
	messages.FenceDropsAck \
	messages.AckNotAwaited \
	pipeline.WalkerIgnoresInterlock \
	pipeline.TrackerMasksOnce \
	pipeline.PoisonNotAwaited \
	pipeline.UngrantedPoisoned \
	pipeline.PoisonUngated \
	pipeline.FenceDropsAck

expect.messages.VictimRace := invariant "one open transaction per set" failed
expect.messages.EarlyClose := poison record for a line its agent was never granted
expect.messages.TrackerWait := deadlock
expect.messages.StaleVector := deadlock
expect.messages.EvictRetried := poison record for a line its agent wrote back
expect.messages.RequestsUnordered := invariant "directory lists every copy" failed
expect.messages.SilentUpgrade := invariant "no invalidation without poison loses dirty data" failed
expect.messages.PoisonNotAwaited := live grant of a line whose poison record is unsent
expect.messages.UngrantedPoisoned := poison record for a line its agent was never granted
expect.messages.PoisonUngated := poison record for a line its agent wrote back
expect.messages.NoticeIgnored := poison record for a line its agent wrote back
expect.messages.SharedEvictSilent := poison record for a line its agent was never granted
expect.messages.FenceDropsAck := poison record for a line its agent wrote back
expect.messages.AckNotAwaited := poison record for a line its agent wrote back
expect.pipeline.WalkerIgnoresInterlock := invariant "no read of a set between its read and write-back" failed
expect.pipeline.TrackerMasksOnce := deadlock
expect.pipeline.PoisonNotAwaited := live grant of a line whose poison record is unsent
expect.pipeline.UngrantedPoisoned := poison record for a line its agent was never granted
expect.pipeline.PoisonUngated := poison record for a line its agent was never granted
expect.pipeline.FenceDropsAck := poison record for a line its agent wrote back

model: $(addprefix model-run-,$(MODEL_NAMES))

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the rumur package"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: no C compiler ($(CC))"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }

$(addprefix model-run-,$(MODEL_NAMES)): model-run-%: model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_OPTIONS) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_DIR)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@log=$(MODEL_BUILD)/$*.log; status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $$log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, no verdict within $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	  grep -A 2 'error trace for' $$log; \
	  echo "model $*: FAIL ($$summary), trace in $$log"; exit 1; \
	fi; \
	echo "model $*: pass, $$summary"

# a fault run compiles a copy of the model with its fault switch set, and runs on one thread
# so that the search order, and with it the first failure found, stays the same
$(addprefix model-fault-,$(MODEL_FAULTS)): model-fault-%: model-tools
	@name=$(word 1,$(subst ., ,$*)); fault=$(word 2,$(subst ., ,$*)); \
	dir=$(MODEL_BUILD)/faults; mkdir -p $$dir; \
	if [ -z '$(expect.$*)' ]; then echo "model fault $*: no expected failure listed"; exit 1; fi; \
	sed "s/^  Fault : NoFault;$$/  Fault : $$fault;/" $(MODEL_DIR)/$$name.m > $$dir/$*.m; \
	grep -q "^  Fault : $$fault;$$" $$dir/$*.m || { echo "model fault $*: fault switch not found"; exit 1; }; \
	rumur $(MODEL_OPTIONS) --threads 1 --output $$dir/$*.c $$dir/$*.m || exit 1; \
	$(CC) $(MODEL_CFLAGS) -o $$dir/$* $$dir/$*.c -lpthread || exit 1; \
	status=0; timeout $(MODEL_TIME_LIMIT) $$dir/$* > $$dir/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qF -- '$(expect.$*)' $$dir/$*.log; then \
	  echo 'model fault $*: fails as expected, $(expect.$*)'; \
	else \
	  grep -A 2 'error trace for' $$dir/$*.log; \
	  echo "model fault $*: FAIL, exit status $$status without the expected failure"; exit 1; \
	fi

# the runs take the machine's share of threads one at a time, also under make -j
.NOTPARALLEL: model model-faults

.PHONY: model model-faults model-tools $(addprefix model-run-,$(MODEL_NAMES)) $(addprefix model-fault-,$(MODEL_FAULTS))
