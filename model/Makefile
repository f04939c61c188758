# Ordering models

MODEL_BUILD ?= build/model
OUT := $(if $(filter /%,$(MODEL_BUILD)),$(MODEL_BUILD),$(abspath $(CURDIR)/../$(MODEL_BUILD)))

RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
LIMIT := 300

# Each run takes a source, constant settings and the expected result.
# A faulty rule must be caught by the named check, so a crash or a
# different error does not count. Faulty runs use one thread, which
# keeps the search breadth first and the counterexample shortest.

chain.src := chain.m
chain.set :=
chain.expect := pass

chain-lines.src := chain.m
chain-lines.set := LINES=3 WRITES=false
chain-lines.expect := pass

pipeline.src := pipeline.m
pipeline.set :=
pipeline.expect := pass

pipeline-short.src := pipeline.m
pipeline-short.set := STAGES=1
pipeline-short.expect := pass

chain-event.src := chain.m
chain-event.set := RELEASE=1
chain-event.expect := invariant "a held request waits on an older outstanding request to its line" failed

chain-rearm.src := chain.m
chain-rearm.set := RELEASE=2
chain-rearm.expect := invariant "a held request waits on an older outstanding request to its line" failed

pipeline-no-compare.src := pipeline.m
pipeline-no-compare.set := COMPARE=false
pipeline-no-compare.expect := invariant "no missed grant" failed

pipeline-no-bypass.src := pipeline.m
pipeline-no-bypass.set := STAGES=1 COMPARE=false BYPASS=false
pipeline-no-bypass.expect := invariant "no missed grant" failed

pipeline-clear-wins.src := pipeline.m
pipeline-clear-wins.set := SET_WINS=false
pipeline-clear-wins.expect := invariant "only the oldest request of an ID is head" failed

pipeline-no-mask.src := pipeline.m
pipeline-no-mask.set := MASK=false
pipeline-no-mask.expect := slot granted twice

pipeline-event.src := pipeline.m
pipeline-event.set := RELEASE=1
pipeline-event.expect := same-line release lost

pipeline-rearm.src := pipeline.m
pipeline-rearm.set := RELEASE=2
pipeline-rearm.expect := invariant "no circular same-line hold" failed

pipeline-gap.src := pipeline.m
pipeline-gap.set := GAP=2
pipeline-gap.expect := same-ID successor granted too late

MODELS := chain chain-lines pipeline pipeline-short
FAULTS := chain-event chain-rearm pipeline-no-compare pipeline-no-bypass \
          pipeline-clear-wins pipeline-no-mask pipeline-event pipeline-rearm pipeline-gap

.PHONY: all models faults clean $(MODELS) $(FAULTS)
.NOTPARALLEL:

all: models faults
	@echo "model: all runs as expected"

models: $(MODELS)

faults: $(FAULTS)

$(MODELS) $(FAULTS):
	@mkdir -p $(OUT)
	@echo "model $@: $($@.src) $($@.set)"

	@# apply the settings and confirm each one took
	@cp $($@.src) $(OUT)/$@.m
	@for setting in $($@.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\( *$$name:\).*;/\1 $$value;/" $(OUT)/$@.m; \
	  grep -q "^ *$$name: $$value;" $(OUT)/$@.m || { echo "model $@: no constant $$name"; exit 1; }; \
	done

	@# generate and build the verifier
	@$(RUMUR) --threads $(if $(filter pass,$($@.expect)),$(THREADS),1) --pack-state off --output $(OUT)/$@.c $(OUT)/$@.m
	@$(CC) $(CFLAGS) -o $(OUT)/$@ $(OUT)/$@.c -lpthread

	@# run it under the time limit and judge the log
	@start=$$(date +%s); \
	timeout $(LIMIT) $(OUT)/$@ > $(OUT)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(OUT)/$@.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $@: FAIL, past $(LIMIT) s"; exit 1; \
	fi; \
	if [ -z "$$states" ]; then \
	  echo "model $@: FAIL, no summary in $(OUT)/$@.log (exit $$status)"; exit 1; \
	fi; \
	if [ '$($@.expect)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(OUT)/$@.log; then \
	    grep -A2 'error trace for' $(OUT)/$@.log | tail -1; \
	    echo "model $@: FAIL, counterexample in $(OUT)/$@.log"; exit 1; \
	  fi; \
	  echo "model $@: pass, $$states in $$seconds s"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -qF '$($@.expect)' $(OUT)/$@.log; then \
	    echo "model $@: FAIL, expected '$($@.expect)' (exit $$status)"; exit 1; \
	  fi; \
	  echo "model $@: counterexample found as expected, $$states in $$seconds s"; \
	fi

clean:
	rm -rf $(OUT)
