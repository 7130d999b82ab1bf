# Protocol models, run outside CI

PROTO_DIR := build/proto
PROTO_MODELS := sq_messages sq_pipeline
PROTO_THREADS := 4
PROTO_TIMEOUT := 300

.PHONY: model

model: $(foreach m,$(PROTO_MODELS),$(PROTO_DIR)/$(m).pass)

$(PROTO_DIR)/%.c: proto/%.m
	@mkdir -p $(PROTO_DIR)
	rumur --threads $(PROTO_THREADS) --deadlock-detection off --output $@ $<

$(PROTO_DIR)/%.run: $(PROTO_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 0 only when it finds no error, so a time-out, a crash or
# a counterexample all stop make. The log keeps the state count and run time.
$(PROTO_DIR)/%.pass: $(PROTO_DIR)/%.run
	rm -f $@
	timeout $(PROTO_TIMEOUT) $(abspath $<) > $(PROTO_DIR)/$*.log 2>&1 || { tail -40 $(PROTO_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(PROTO_DIR)/$*.log
	grep -A2 "State Space Explored" $(PROTO_DIR)/$*.log | tail -1 | tee $@
