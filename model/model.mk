MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_CFLAGS  := -O2 -mcx16
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# RUNS
# Each run is a model with some constants set. A run that expects a property
# must end in a counterexample on it, which shows that the model catches
# that fault. The tight runs take each bound one cycle below its limit.

MODEL_RUNS :=

MODEL_RUNS += messages
messages_MODEL  := vdtlb_messages
messages_EXPECT := pass
messages_SET    :=

MODEL_RUNS += messages_no_count
messages_no_count_MODEL  := vdtlb_messages
messages_no_count_EXPECT := completion after every removed response
messages_no_count_SET    := COUNT_CHECK=false

MODEL_RUNS += messages_held_fill
messages_held_fill_MODEL  := vdtlb_messages
messages_held_fill_EXPECT := fill survives an invalidation that covers it
messages_held_fill_SET    := DROP_HELD=false

MODEL_RUNS += messages_early_start
messages_early_start_MODEL  := vdtlb_messages
messages_early_start_EXPECT := walk start at a slice that holds a fill
messages_early_start_SET    := START_AFTER_FILLS=false

MODEL_RUNS += messages_no_wait
messages_no_wait_MODEL  := vdtlb_messages
messages_no_wait_EXPECT := completion after every removed response
messages_no_wait_SET    := WAIT_CYCLES=0

MODEL_RUNS += messages_wait_one
messages_wait_one_MODEL  := vdtlb_messages
messages_wait_one_EXPECT := completion after every removed response
messages_wait_one_SET    := WAIT_CYCLES=1

MODEL_RUNS += messages_wait_two
messages_wait_two_MODEL  := vdtlb_messages
messages_wait_two_EXPECT := pass
messages_wait_two_SET    := WAIT_CYCLES=2

MODEL_RUNS += messages_skewed_slice
messages_skewed_slice_MODEL  := vdtlb_messages
messages_skewed_slice_EXPECT := response joins the wrong request
messages_skewed_slice_SET    := FAR_EXTRA=1

MODEL_RUNS += pipeline
pipeline_MODEL  := vdtlb_pipeline
pipeline_EXPECT := pass
pipeline_SET    :=

MODEL_RUNS += pipeline_bounds
pipeline_bounds_MODEL  := vdtlb_pipeline
pipeline_bounds_EXPECT := pass
pipeline_bounds_SET    := BOUNDS=true PAS=1

MODEL_RUNS += pipeline_walk_tight
pipeline_walk_tight_MODEL  := vdtlb_pipeline
pipeline_walk_tight_EXPECT := walk not finished in time
pipeline_walk_tight_SET    := BOUNDS=true PAS=1 WALK_LIMIT=9

MODEL_RUNS += pipeline_fill_tight
pipeline_fill_tight_MODEL  := vdtlb_pipeline
pipeline_fill_tight_EXPECT := fill not written in time
pipeline_fill_tight_SET    := BOUNDS=true PAS=1 FILL_LIMIT=13

MODEL_RUNS += pipeline_inv_tight
pipeline_inv_tight_MODEL  := vdtlb_pipeline
pipeline_inv_tight_EXPECT := invalidation not complete in time
pipeline_inv_tight_SET    := BOUNDS=true PAS=1 INV_LIMIT=19

MODEL_RUNS += pipeline_three_steps
pipeline_three_steps_MODEL  := vdtlb_pipeline
pipeline_three_steps_EXPECT := pass
pipeline_three_steps_SET    := BOUNDS=true PAS=1 SETS=3 WALK_LIMIT=13 FILL_LIMIT=17 INV_LIMIT=23

MODEL_RUNS += pipeline_three_steps_fill_tight
pipeline_three_steps_fill_tight_MODEL  := vdtlb_pipeline
pipeline_three_steps_fill_tight_EXPECT := fill not written in time
pipeline_three_steps_fill_tight_SET    := BOUNDS=true PAS=1 SETS=3 WALK_LIMIT=13 FILL_LIMIT=16 INV_LIMIT=23

MODEL_RUNS += pipeline_unguarded_move
pipeline_unguarded_move_MODEL  := vdtlb_pipeline
pipeline_unguarded_move_EXPECT := pass
pipeline_unguarded_move_SET    := MOVE_WALK_CHECK=false MOVE_VALID_CHECK=false

MODEL_RUNS += pipeline_probe_first
pipeline_probe_first_MODEL  := vdtlb_pipeline
pipeline_probe_first_EXPECT := walk not finished in time
pipeline_probe_first_SET    := BOUNDS=true PAS=1 PROBE_FIRST=true

MODEL_RUNS += pipeline_move_no_walk_check
pipeline_move_no_walk_check_MODEL  := vdtlb_pipeline
pipeline_move_no_walk_check_EXPECT := walk leaves no matching entry
pipeline_move_no_walk_check_SET    := PROBE_FIRST=true MOVE_WALK_CHECK=false

MODEL_RUNS += pipeline_move_no_valid_check
pipeline_move_no_valid_check_MODEL  := vdtlb_pipeline
pipeline_move_no_valid_check_EXPECT := walk leaves no matching entry
pipeline_move_no_valid_check_SET    := PROBE_FIRST=true MOVE_VALID_CHECK=false

MODEL_RUNS += pipeline_no_wait
pipeline_no_wait_MODEL  := vdtlb_pipeline
pipeline_no_wait_EXPECT := completion after every removed response
pipeline_no_wait_SET    := RSP_SPARE=2 WAIT_CYCLES=0

# RULES
# The constants are set by editing a copy of the model, and the recipe stops
# when an edit matches no declaration, so that a misspelt name cannot leave
# the fault out and pass by accident. A run that expects a counterexample
# uses one thread, which keeps the search breadth first, so its trace is the
# shortest and the same in every run.

define model_rule
$(MODEL_BUILD)/$(1).ok: $(MODEL_SOURCE)/$($(1)_MODEL).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@rm -f $$@
	@cp $$< $(MODEL_BUILD)/$(1).m
	@for edit in $($(1)_SET); do \
	  name=$$$${edit%%=*}; value=$$$${edit#*=}; \
	  sed -E -i "s/^(  $$$$name +: )[^;]*;/\1$$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -Eq "^  $$$$name +: $$$$value;" $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(if $(filter pass,$($(1)_EXPECT)),$(MODEL_THREADS),1) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "$(1): FAIL, over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$($(1)_EXPECT)" = pass ]; then \
	  grep -q "No error found" $(MODEL_BUILD)/$(1).log && [ $$$$status -eq 0 ] \
	    || { echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; }; \
	else \
	  [ $$$$status -ne 0 ] && grep -q "$($(1)_EXPECT)" $(MODEL_BUILD)/$(1).log \
	    || { echo "$(1): FAIL, no counterexample on '$($(1)_EXPECT)'"; exit 1; }; \
	fi; \
	echo "$(1): $$$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//') expected $($(1)_EXPECT)"
	@touch $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rule,$(run))))

.PHONY: model model-clean
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).ok)

model-clean:
	rm -rf $(MODEL_BUILD)
