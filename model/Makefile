# Murphi models of the record merge, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD_DIR ?= $(MODEL_DIR)/../build/model
MODELS := merge_messages merge_pipeline

RUMUR ?= rumur
CC ?= cc
THREADS := 4
TIME_LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS := -O2 -mcx16

.PHONY: all check tools clean
.DELETE_ON_ERROR:
.SECONDARY:

all: check

check: $(MODELS:%=$(BUILD_DIR)/%.log)

$(BUILD_DIR):
	mkdir -p $@

tools:
ifeq ($(shell command -v $(RUMUR)),)
	apt-get update
	apt-get install -y rumur
endif

$(BUILD_DIR)/%.c: $(MODEL_DIR)/%.m | $(BUILD_DIR) tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, but an unhit cover only shows in the
# summary, so the error count is checked as well.
$(BUILD_DIR)/%.log: $(BUILD_DIR)/%
	@echo "checking $*"
	@status=0; timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || status=$$?; \
	grep -v '^	 thread [0-9]*:' $@.tmp | grep -v 'further liveness constraints' > $@.run; \
	mv $@.tmp $@.full; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(TIME_LIMIT) s"; tail -n 20 $@.run; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: verifier exit $$status"; tail -n 60 $@.run; exit 1; fi; \
	if ! grep -q '^	No error found' $@.run || ! grep -q 'states,.*rules fired' $@.run; then \
	  echo "$*: no clean summary"; tail -n 60 $@.run; exit 1; fi; \
	grep -A2 'State Space Explored' $@.run | tail -n 1 | sed 's/^[[:space:]]*/$*: /'; \
	mv $@.run $@

clean:
	rm -rf $(BUILD_DIR)
