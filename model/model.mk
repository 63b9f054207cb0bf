# Protocol models, run by `make model` outside CI.

MODEL_SOURCES := model/credit_link.m model/credit_pipeline.m model/link_reset.m
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Two idle active ports stay as they are, which is no deadlock. The link
# reset model checks progress with its liveness property instead.
RUMUR_FLAGS_link_reset := --deadlock-detection off

MODEL_LOGS := $(patsubst model/%.m,$(MODEL_BUILD)/%.log,$(MODEL_SOURCES))

.PHONY: model
model: $(MODEL_LOGS)

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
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
