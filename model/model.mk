# MURPHI MODELS

MODEL_DIR := build/model
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_RUMUR_FLAGS := --threads 2 --pack-state off --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16

MODEL_NAMES := dsr_messages dsr_trim_pipeline

# Each variant turns one design choice back and must give a counterexample.
MODEL_VARIANTS := old_plan saturate_8k no_rebase no_bypass bypass_any_conn

model_old_plan_from := dsr_messages
model_old_plan_edit := s/^  OLD_PLAN: false;/  OLD_PLAN: true;/
model_saturate_8k_from := dsr_trim_pipeline
model_saturate_8k_edit := s/^  SATURATE: 2 \* WINDOW + 1;/  SATURATE: 2 * WINDOW;/
model_no_rebase_from := dsr_trim_pipeline
model_no_rebase_edit := s/^  WAIT_REBASE: true;/  WAIT_REBASE: false;/
model_no_bypass_from := dsr_trim_pipeline
model_no_bypass_edit := s/^  BYPASS: true;/  BYPASS: false;/
model_bypass_any_conn_from := dsr_trim_pipeline
model_bypass_any_conn_edit := s/^  BYPASS_SAME_CONN: true;/  BYPASS_SAME_CONN: false;/

.PHONY: model model-counterexamples model-tools

model: model-tools $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "model: $$name"; \
	  if ! ./$(MODEL_DIR)/$$name.verifier > $(MODEL_DIR)/$$name.log 2>&1; then \
	    grep -v '^	 thread' $(MODEL_DIR)/$$name.log | tail -n 80; \
	    echo "model: $$name failed, full log in $(MODEL_DIR)/$$name.log" >&2; \
	    exit 1; \
	  fi; \
	  grep -A2 '^State Space Explored' $(MODEL_DIR)/$$name.log | tail -n 1; \
	done

model-counterexamples: model-tools $(MODEL_VARIANTS:%=$(MODEL_DIR)/variant_%.verifier)
	@set -e; for name in $(MODEL_VARIANTS); do \
	  echo "model variant: $$name"; \
	  if ./$(MODEL_DIR)/variant_$$name.verifier > $(MODEL_DIR)/variant_$$name.log 2>&1; then \
	    echo "model: variant $$name found no error" >&2; \
	    exit 1; \
	  fi; \
	  grep -v '^	 thread' $(MODEL_DIR)/variant_$$name.log \
	    | grep -v ':Undefined$$' > $(MODEL_DIR)/variant_$$name.trace; \
	  grep -A2 'error trace for the error' $(MODEL_DIR)/variant_$$name.trace | tail -n 1; \
	done

model-tools:
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/variant_%.m: model/dsr_messages.m model/dsr_trim_pipeline.m | model-tools
	@mkdir -p $(MODEL_DIR)
	sed -e '$(model_$*_edit)' model/$(model_$*_from).m > $@
	@! cmp -s $@ model/$(model_$*_from).m || { echo "model: variant $* changed nothing" >&2; rm -f $@; exit 1; }

$(MODEL_DIR)/variant_%.c: $(MODEL_DIR)/variant_%.m | model-tools
	$(MODEL_RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
