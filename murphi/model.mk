# ----------------------------------------------------------------------
# model.mk : Murphi models of the miss-handling rules
# ----------------------------------------------------------------------

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS  ?= -O2 -mcx16
RUMUR         ?= rumur

MODELS        := rmu_messages rmu_pipeline
MODEL_CASES   := murphi_no_linger murphi_no_pass_on

.PHONY: model model-cases
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

# The message model lets the transaction layer stop at any time, so a
# state with no enabled rule is a deadlock. The pipeline model always
# clocks, so a cycle that changes nothing is one.
MODEL_DEADLOCK := stuttering
$(MODEL_DIR)/rmu_messages.c $(MODEL_DIR)/murphi_no_pass_on.c: MODEL_DEADLOCK := stuck

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS))) model-cases

model-cases: $(addprefix $(MODEL_DIR)/,$(addsuffix .fail,$(MODEL_CASES)))

# Failing variants
# Each one changes a single rule, and make model fails unless the
# checker reports an error for it.
tests/cases/murphi_no_linger.m: murphi/rmu_pipeline.m
	sed 's/^  LINGER      : 5;/  LINGER      : 2;/' $< > $@
	grep -q '^  LINGER      : 2;' $@

tests/cases/murphi_no_pass_on.m: murphi/rmu_messages.m
	sed 's/^  PASS_ON     : true;/  PASS_ON     : false;/' $< > $@
	grep -q '^  PASS_ON     : false;' $@

# Generate and compile
$(MODEL_DIR)/%.c: murphi/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_DIR)/%.c: tests/cases/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run
# A model passes only when the checker exits 0 and prints its summary.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 30 $(MODEL_DIR)/$*.log; echo "model: $* failed or timed out"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model: $* gave no summary"; exit 1; }
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -n 1 | tee $@

# A failing variant must stop on an error within the time limit.
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "model: variant $* exited $$status, expected a counterexample"; exit 1; fi
	grep -q 'error(s) found' $(MODEL_DIR)/$*.log || { echo "model: variant $* gave no counterexample"; exit 1; }
	grep -A2 'error trace for the error' $(MODEL_DIR)/$*.log | tail -n 1 | tee $@
