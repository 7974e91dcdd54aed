# Murphi models of the directory protocol and the pipeline, checked with rumur.
# Run from the repository as `make -C model/murphi model`, or include this file.

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../../build/model)
MODEL_NAMES := message pipeline pipeline_full_rate

# Each verifier must finish within five minutes on four threads.
MODEL_SECONDS := 300
MODEL_THREADS := 4

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# The full-rate run is the pipeline model with its one switch set.
$(MODEL_BUILD)/pipeline_full_rate.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FULL_RATE: 0;/  FULL_RATE: 1;/' $< > $@
	grep -q '^  FULL_RATE: 1;' $@

$(MODEL_BUILD)/pipeline_full_rate.c: $(MODEL_BUILD)/pipeline_full_rate.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  tail -n 60 $(MODEL_BUILD)/$*.log; echo "$*: FAILED"; exit 1; fi; \
	echo "$*: $$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$*.log | tr -s ' \t' ' ' | sed 's/ fired.*//'), $$((end - start)) s"
	touch $@
