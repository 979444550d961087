# Murphi models and the reference model's tests (outside CI)

MODEL_DIR := $(BUILD)/model
MURPHI := model/murphi
RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection off
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# Each run is NAME=SOURCE:CONSTANT=VALUE,... and must end within five minutes.
MODEL_PASS := \
	messages=messages: \
	stream=pipeline:SETS=0,REFRESH=0 \
	pim=pipeline:SLOTS=2,WRITES=1,OUTSIDE_ROWS=0

# Each fix, removed, must give its counterexample, whose message holds the
# word after the last colon.
MODEL_FAIL := \
	no_set_at_last_part=pipeline:SLOTS=2,WRITES=1,OUTSIDE_ROWS=0,SET_AT_LAST_PART=0:completing \
	no_hit_or_exclusion=pipeline:SLOTS=2,WRITES=1,OUTSIDE_ROWS=0,HIT_OR_EXCLUDES_WAITING=0:completing \
	no_turn_age=pipeline:SETS=0,REFRESH=0,TURN_AGE_BLOCK=0:starved \
	no_column_block_after_pre=pipeline:SETS=0,REFRESH=0,BLOCK_COLUMNS_AFTER_PRE=0:closed \
	no_pre_block_after_column=pipeline:SLOTS=2,WRITES=1,OUTSIDE_ROWS=0,BLOCK_PRE_AFTER_COLUMN=0:T_RTP \
	no_pre_block_after_pre=pipeline:SETS=0,REFRESH=0,BLOCK_PRE_AFTER_PRE=0:PRE

.PHONY: model model-test

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; for run in $(MODEL_PASS) $(MODEL_FAIL); do \
	  name=$${run%%=*}; spec=$${run#*=}; source=$${spec%%:*}; constants=$${spec#*:}; constants=$${constants%%:*}; \
	  cp $(MURPHI)/$$source.m $(MODEL_DIR)/$$name.m; \
	  for pair in $${constants//,/ }; do \
	    sed -i "s/^  $${pair%%=*}: [0-9]*;/  $${pair%%=*}: $${pair#*=};/" $(MODEL_DIR)/$$name.m; \
	  done; \
	  rumur $(RUMUR_FLAGS) -o $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m; \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	done
	@set -e; for run in $(MODEL_PASS); do \
	  name=$${run%%=*}; start=$$(date +%s); \
	  if timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    echo "model $$name: pass, $$(grep -o '[0-9]* states' $(MODEL_DIR)/$$name.log | tail -1), $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "model $$name: FAIL, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done
	@set -e; for run in $(MODEL_FAIL); do \
	  name=$${run%%=*}; word=$${run##*:}; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 && status=0 || status=$$?; \
	  message=$$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/.*: //'); \
	  if [ $$status -eq 1 ] && [[ "$$message" == *"$$word"* ]]; then \
	    echo "model $$name: counterexample as expected: $$message"; \
	  else \
	    echo "model $$name: FAIL, expected a counterexample with '$$word' (status $$status: $$message)"; exit 1; \
	  fi; \
	done

model-test:
	cd model && python3 -m unittest -v test_reference
	python3 model/make_cases.py --check tests/cases
