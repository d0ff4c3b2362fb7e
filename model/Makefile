# Depacketizer protocol models

BUILD   ?= ../build/model
THREADS ?= 2
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
LIMIT   ?= 300

RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck --colour off

# Runs that must pass
messages.model                 = depacketizer_messages.m
messages.set                   =
messages_delay_variation.model = depacketizer_messages.m
messages_delay_variation.set   = FAULTS=false FAULT_BUDGET=0 DELAY_MAX=14 FABRIC_SLOTS=9
messages_beyond_tolerance.model = depacketizer_messages.m
messages_beyond_tolerance.set   = FAULTS=false FAULT_BUDGET=0 DELAY_MAX=16 FABRIC_SLOTS=10 CENTRE_PACKETS=12
pipeline.model                 = depacketizer_pipeline.m
pipeline.set                   =

# Runs with a rule taken out, which must fail with the given assertion
messages_without_late_rule.model   = depacketizer_messages.m
messages_without_late_rule.set     = LATE_RULE=false FAULT_BUDGET=1
messages_without_late_rule.expect  = path kept out of the run state
messages_short_centre.model        = depacketizer_messages.m
messages_short_centre.set          = CENTRE_PACKETS=4 FAULT_BUDGET=2
messages_short_centre.expect       = client data out of sequence
messages_narrow_centre.model       = depacketizer_messages.m
messages_narrow_centre.set         = FAULTS=false FAULT_BUDGET=0 DELAY_MAX=12 FABRIC_SLOTS=8 CENTRE_CEILING=16 CENTRE_FLOOR=0
messages_narrow_centre.expect      = underflow in the centre state
messages_move_unchecked.model      = depacketizer_messages.m
messages_move_unchecked.set        = FAULTS=false FAULT_BUDGET=0 DELAY_MAX=16 FABRIC_SLOTS=10 CENTRE_PACKETS=12 MOVE_CHECK=false
messages_move_unchecked.expect     = read of a unit that was written over
pipeline_decision_on_written.model  = depacketizer_pipeline.m
pipeline_decision_on_written.set    = DECISION_COUNTS_ISSUED=false
pipeline_decision_on_written.expect = \(write over an unread word\|read point moved back over more than a region\)
pipeline_mapper_on_issued.model    = depacketizer_pipeline.m
pipeline_mapper_on_issued.set      = MAPPER_COUNTS_ISSUED=true
pipeline_mapper_on_issued.expect   = read of a word the macro does not have yet
pipeline_move_unchecked.model      = depacketizer_pipeline.m
pipeline_move_unchecked.set        = MOVE_CHECK=false
pipeline_move_unchecked.expect     = read point moved back over more than a region

PASSING = messages messages_delay_variation messages_beyond_tolerance pipeline
FAILING = messages_without_late_rule messages_short_centre messages_narrow_centre messages_move_unchecked \
          pipeline_decision_on_written pipeline_mapper_on_issued pipeline_move_unchecked

.PHONY: all $(PASSING) $(FAILING)

all: $(PASSING) $(FAILING)

# Each run copies its model, sets its constants, builds the verifier and runs
# it under the time limit. A constant that is not found stops the run, so a
# renamed switch cannot pass by accident.
$(PASSING) $(FAILING):
	@mkdir -p $(BUILD)
	@cp $($@.model) $(BUILD)/$@.m
	@for setting in $($@.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(BUILD)/$@.m || { echo "$@: no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name: \).*;/\1$$value;/" $(BUILD)/$@.m; \
	done
	@$(RUMUR) --quiet $(RUMURFLAGS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$@.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, over $(LIMIT) s"; exit 1; \
	elif [ -z "$($@.expect)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	    echo "$@: pass, $$states, $$seconds s"; \
	  else \
	    grep -A2 'failed\|rror' $(BUILD)/$@.log | head -20; \
	    echo "$@: FAIL, see $(BUILD)/$@.log"; exit 1; \
	  fi; \
	elif grep -q 'failed:.*$($@.expect)' $(BUILD)/$@.log; then \
	  echo "$@: counterexample found as expected, $$states, $$seconds s"; \
	else \
	  echo "$@: FAIL, no counterexample '$($@.expect)'"; exit 1; \
	fi
