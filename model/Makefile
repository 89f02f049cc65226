# ==============================================================================
# Makefile : build and run the Murphi protocol models
# ==============================================================================

RUMUR    ?= rumur
CC       ?= gcc
THREADS  ?= 2
TIMEOUT  ?= 300
BUILD    ?= ../build/model

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS      = -O2 -mcx16
LDLIBS      = -lpthread

# Runs that must pass: a model, or a model with constants changed
RUNS  = messages \
        pipeline \
        messages:SERIAL_STORE_DATA=true+FLUSH_ANYWHERE=false

# Runs that must fail: one interface rule set back to its first wording
CASES = messages:LOADS_RETIRE_WITHOUT_STORE=false+SERIAL_STORE_DATA=true+FLUSH_ANYWHERE=false \
        messages:CORE_DROPS_REMOVED_ANSWER=false \
        messages:FORWARD_AGE_FROM_LOAD_TAIL=false \
        pipeline:FORWARD_AGE_FROM_LOAD_TAIL=false

# Copy a model, set its constants and compile the verifier named after the run
BUILD_RUN = build_run() { \
	  model=$${1%%:*}; settings=$$(echo "$$1:" | cut -d: -f2 | tr '+' ' '); \
	  name=$$(echo "$$1" | tr ':=+' '---' | tr A-Z a-z); \
	  mkdir -p $(BUILD) && cp $$model.m $(BUILD)/$$name.m || return 1; \
	  for setting in $$settings; do \
	    constant=$${setting%%=*}; value=$${setting\#*=}; \
	    grep -q "^ *$$constant *:" $(BUILD)/$$name.m || { echo "no constant $$constant in $$model.m"; return 1; }; \
	    sed -i -e "s/^\( *$$constant *: *\)[a-z0-9]*;/\1$$value;/" $(BUILD)/$$name.m; \
	  done; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || return 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c $(LDLIBS) || return 1; \
	}

.PHONY: all build run cases clean

all: run

build:
	@$(BUILD_RUN); for run in $(RUNS); do build_run $$run || exit 1; done

# ----------------------------------------------------------------------------
# Runs: any error, deadlock, liveness failure or time-out fails
# ----------------------------------------------------------------------------

run: build
	@for run in $(RUNS); do \
	  name=$$(echo "$$run" | tr ':=+' '---' | tr A-Z a-z); \
	  echo "== $$name"; \
	  timeout $(TIMEOUT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  grep -E "No error found|error\(s\) found|states, .* rules fired" $(BUILD)/$$name.log | tr -d '\t'; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    echo "FAIL $$name (exit $$status, see $(BUILD)/$$name.log)"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Counterexamples: each run must stop on an error
# ----------------------------------------------------------------------------

cases:
	@$(BUILD_RUN); for run in $(CASES); do build_run $$run || exit 1; done
	@for run in $(CASES); do \
	  name=$$(echo "$$run" | tr ':=+' '---' | tr A-Z a-z); \
	  timeout $(TIMEOUT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  if grep -q "error(s) found" $(BUILD)/$$name.log; then \
	    echo "$$name: $$(grep -A2 'error trace for the error' $(BUILD)/$$name.log | tail -1 | tr -d '\t')"; \
	  else \
	    echo "FAIL $$name: no counterexample"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
