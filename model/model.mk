# Protocol models, run by `make model` outside CI.

MODEL_SOURCES := model/credit_link.m model/credit_pipeline.m model/link_reset.m
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Two idle active ports stay as they are, which is no deadlock. The link
# reset model checks progress with its liveness property instead. Its final
# liveness pass runs on one thread, and unpacked states make it faster.
RUMUR_FLAGS_link_reset := --deadlock-detection off --pack-state off

MODEL_LOGS := $(patsubst model/%.m,$(MODEL_BUILD)/%.log,$(MODEL_SOURCES))

# FAULT CHECKS
# Without the LR_TX count the link reset model must break its liveness
# property, both with every fault and with no spell of CTRL bit 0 clear
# (which leaves the core reset in LRR_RX as the only way in).
MODEL_FAULTS := $(MODEL_BUILD)/link_reset_no_count.fault $(MODEL_BUILD)/link_reset_no_count_core.fault
RUMUR_FLAGS_link_reset_no_count := $(RUMUR_FLAGS_link_reset)
RUMUR_FLAGS_link_reset_no_count_core := $(RUMUR_FLAGS_link_reset)

.PHONY: model model-fault
model: $(MODEL_LOGS) model-fault

model-fault: $(MODEL_FAULTS)

$(MODEL_BUILD)/link_reset_no_count.m: model/link_reset.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  EXPIRY: *\)true;/\1false;/' $< > $@
	grep -q '^  EXPIRY: *false;' $@

$(MODEL_BUILD)/link_reset_no_count_core.m: $(MODEL_BUILD)/link_reset_no_count.m
	sed 's/^\(  OFFLINE_SPELLS: *\)1;/\10;/' $< > $@
	grep -q '^  OFFLINE_SPELLS: *0;' $@

# MODELS
$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A model fails on any error, on a time-out and on a summary without the
# verifier's pass line.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { tail -n 60 $@.part; echo "$*: failed or timed out"; exit 1; }
	grep -q "No error found" $@.part || { tail -n 60 $@.part; echo "$*: no pass line"; exit 1; }
	grep -E "states, .* rules fired" $@.part
	mv $@.part $@

# A fault check passes only on the verifier's own failure of the liveness
# property. A pass, a time-out, a crash or any other error fails it.
$(MODEL_BUILD)/%.fault: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	  [ $$status -eq 1 ] || { tail -n 60 $@.part; echo "$*: exit status $$status where the model must fail"; exit 1; }
	grep -q '^[[:space:]]*1 error(s) found' $@.part || { tail -n 60 $@.part; echo "$*: no single error"; exit 1; }
	grep -q 'liveness property "both ports come back to ACTIVE" violated' $@.part || { tail -n 60 $@.part; echo "$*: not the liveness failure"; exit 1; }
	grep -E "states, .* rules fired" $@.part
	mv $@.part $@
	echo "$*: fails its liveness property, as it must"
