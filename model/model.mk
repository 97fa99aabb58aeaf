# ==============================================================================
# model.mk : Murphi protocol and pipeline models
# ==============================================================================

MODEL_DIR     := build/model
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -O2 -mcx16

# ------------------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------------------

# The protocol model is checked at two sizes. The file itself holds the reset
# size (one tag per engine, a main reset followed by the recovery commands).
# The traffic size gives each engine two tags and no reset, because two
# outstanding deltas per engine are needed to fill the credit loop.
MODEL_RUNS := pse_protocol pse_protocol_traffic pse_bank_pipeline

$(MODEL_DIR)/pse_protocol.m: model/pse_protocol.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pse_protocol_traffic.m: model/pse_protocol.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  TAGS       : 1;/  TAGS       : 2;/' \
	    -e 's/^  RESETS     : 1;/  RESETS     : 0;/' $< > $@
	grep -q '^  TAGS       : 2;' $@
	grep -q '^  RESETS     : 0;' $@

$(MODEL_DIR)/pse_bank_pipeline.m: model/pse_bank_pipeline.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits cleanly within the time limit and
# reports no error, so a crash or a time-out fails the target.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || (tail -40 $@.part; exit 1)
	grep -q 'No error found' $@.part || (tail -40 $@.part; exit 1)
	mv $@.part $@
	grep -A2 'State Space Explored' $@ | tail -1

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_RUNS)))
