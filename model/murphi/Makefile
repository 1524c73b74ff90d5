# Ordering models

BUILD ?= ../../build/murphi
CPUS ?= 0,1
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
RUMUR_FLAGS ?= --threads $(THREADS) --pack-state off

# Runs that must find no error
PASS_RUNS = flow_order flow_pipeline flow_pipeline_wraps_reset flow_pipeline_largest_bound \
            flow_pipeline_three_headers \
            flow_pipeline_progress flow_pipeline_reset flow_pipeline_reset_tags \
            flow_pipeline_read_new flow_pipeline_window_5_read_new

# Negative runs, each of which must stop on one of its expected errors
FAIL_RUNS = flow_order_no_hold flow_order_flush_no_wait flow_order_short_reset_wait \
            flow_order_never_quiet flow_pipeline_window_5 flow_pipeline_forward_decision \
            flow_pipeline_idle_test_now flow_pipeline_write_decision_port flow_pipeline_never_quiet \
            flow_pipeline_window_no_tag flow_pipeline_tag_on_new_port \
            flow_order_enable_no_hold flow_pipeline_membership_no_mask \
            flow_pipeline_no_wrap_count flow_pipeline_no_completion flow_pipeline_completion_7 \
            flow_pipeline_no_write_wraps flow_pipeline_wraps_to_1 \
            flow_pipeline_largest_bound_no_wrap_count

# Variants: base model, sed edits of constants, rumur options, expected error
flow_order.base = flow_order
flow_pipeline.base = flow_pipeline

# the progress check, without tags
NO_TAGS_PROGRESS = s/^  TAGS : true;/  TAGS : false;/; s/^  PROGRESS : false;/  PROGRESS : true;/

# three headers in the pipe, with exact ages in place of the wrap count
THREE_HEADERS = s/^  MAX_IN_PIPE : 2;/  MAX_IN_PIPE : 3;/; s/^  EXACT_AGE : false;/  EXACT_AGE : true;/

CORE_RESET = s/^  CORE_RESET : false;/  CORE_RESET : true;/

flow_pipeline_wraps_reset.base = flow_pipeline
# With tags this run passes five minutes, and no control depends on a tag.
flow_pipeline_wraps_reset.edit = $(CORE_RESET); s/^  TAGS : true;/  TAGS : false;/

# The bound one less than the span stands for SKEW_BOUND = 0xFFFF.
LARGEST_BOUND = s/^  SKEW_BOUND : 8;/  SKEW_BOUND : TIME_SPAN - 1;/; s/^  TAGS : true;/  TAGS : false;/

flow_pipeline_largest_bound.base = flow_pipeline
flow_pipeline_largest_bound.edit = $(LARGEST_BOUND)

flow_pipeline_three_headers.base = flow_pipeline
flow_pipeline_three_headers.edit = $(THREE_HEADERS)

flow_pipeline_progress.base = flow_pipeline
flow_pipeline_progress.edit = $(THREE_HEADERS); $(NO_TAGS_PROGRESS)

flow_pipeline_reset.base = flow_pipeline
flow_pipeline_reset.edit = $(THREE_HEADERS); $(CORE_RESET); $(NO_TAGS_PROGRESS)

flow_pipeline_reset_tags.base = flow_pipeline
flow_pipeline_reset_tags.edit = $(THREE_HEADERS); $(CORE_RESET)

flow_pipeline_read_new.base = flow_pipeline
flow_pipeline_read_new.edit = $(THREE_HEADERS); s/^  READ_OLD : true;/  READ_OLD : false;/

flow_pipeline_window_5_read_new.base = flow_pipeline
flow_pipeline_window_5_read_new.edit = $(THREE_HEADERS); s/^  READ_OLD : true;/  READ_OLD : false;/; s/^  WINDOW_DEPTH : 6;/  WINDOW_DEPTH : 5;/

flow_order_no_hold.base = flow_order
flow_order_no_hold.edit = s/^  HOLD_PROCEDURE : true;/  HOLD_PROCEDURE : false;/
flow_order_no_hold.expect = order:

flow_order_flush_no_wait.base = flow_order
flow_order_flush_no_wait.edit = s/^  FLUSH_WAIT : true;/  FLUSH_WAIT : false;/
flow_order_flush_no_wait.expect = ownership:

flow_order_short_reset_wait.base = flow_order
flow_order_short_reset_wait.edit = s/^  RESET_WAIT : SKEW_BOUND + 1;/  RESET_WAIT : SKEW_BOUND;/
flow_order_short_reset_wait.expect = ownership:

flow_order_never_quiet.base = flow_order
flow_order_never_quiet.edit = s/^  return since_decision > SKEW_BOUND;/  return since_decision > SKEW_BOUND + 1;/
# With every count saturated, a pipe that waits for QUIET changes no state, and
# rumur's default deadlock check would stop the run before the progress check.
flow_order_never_quiet.rumur = --deadlock-detection stuck
flow_order_never_quiet.expect = "headers are accepted again" violated

flow_pipeline_window_5.base = flow_pipeline
flow_pipeline_window_5.edit = $(THREE_HEADERS); s/^  WINDOW_DEPTH : 6;/  WINDOW_DEPTH : 5;/
flow_pipeline_window_5.expect = (decision|ownership):

flow_pipeline_forward_decision.base = flow_pipeline
flow_pipeline_forward_decision.edit = $(THREE_HEADERS); s/^  FORWARD_NEXT_STATE : true;/  FORWARD_NEXT_STATE : false;/
flow_pipeline_forward_decision.expect = (decision|data):

flow_pipeline_idle_test_now.base = flow_pipeline
flow_pipeline_idle_test_now.edit = $(THREE_HEADERS); s/^  IDLE_TEST_AHEAD : 5;/  IDLE_TEST_AHEAD : 0;/
flow_pipeline_idle_test_now.expect = (idle|decision|ownership|data):

flow_pipeline_write_decision_port.base = flow_pipeline
flow_pipeline_write_decision_port.edit = $(THREE_HEADERS); s/^  WRITE_DECISION_PORT : false;/  WRITE_DECISION_PORT : true;/
flow_pipeline_write_decision_port.expect = data:

flow_pipeline_window_no_tag.base = flow_pipeline
flow_pipeline_window_no_tag.edit = $(THREE_HEADERS); s/^  WINDOW_TAG : true;/  WINDOW_TAG : false;/
flow_pipeline_window_no_tag.expect = shared:

flow_pipeline_tag_on_new_port.base = flow_pipeline
flow_pipeline_tag_on_new_port.edit = $(THREE_HEADERS); s/^  TAG_EVERY_WRITE : true;/  TAG_EVERY_WRITE : false;/
flow_pipeline_tag_on_new_port.expect = (shared|data):

flow_order_enable_no_hold.base = flow_order
flow_order_enable_no_hold.edit = s/^  ENABLE_PROCEDURE : true;/  ENABLE_PROCEDURE : false;/
flow_order_enable_no_hold.expect = order:

flow_pipeline_membership_no_mask.base = flow_pipeline
flow_pipeline_membership_no_mask.edit = $(THREE_HEADERS); s/^  MEMBERSHIP_MASK : true;/  MEMBERSHIP_MASK : false;/
flow_pipeline_membership_no_mask.expect = decision:

# the timestamp's age alone, and the wrap count with one part missing or miscounted
IDLE_ERRORS = (idle|decision|ownership):|bucket is idle exactly

flow_pipeline_no_wrap_count.base = flow_pipeline
flow_pipeline_no_wrap_count.edit = s/^  WRAP_COUNT : true;/  WRAP_COUNT : false;/
flow_pipeline_no_wrap_count.expect = $(IDLE_ERRORS)

flow_pipeline_no_completion.base = flow_pipeline
flow_pipeline_no_completion.edit = s/^  COMPLETION : 6;/  COMPLETION : 0;/
flow_pipeline_no_completion.expect = $(IDLE_ERRORS)

flow_pipeline_completion_7.base = flow_pipeline
flow_pipeline_completion_7.edit = s/^  COMPLETION : 6;/  COMPLETION : 7;/
flow_pipeline_completion_7.expect = $(IDLE_ERRORS)

flow_pipeline_no_write_wraps.base = flow_pipeline
flow_pipeline_no_write_wraps.edit = s/^  WRITE_WRAPS : true;/  WRITE_WRAPS : false;/
flow_pipeline_no_write_wraps.expect = $(IDLE_ERRORS)

flow_pipeline_wraps_to_1.base = flow_pipeline
flow_pipeline_wraps_to_1.edit = s/^  WRAP_LIMIT : 2;/  WRAP_LIMIT : 1;/
flow_pipeline_wraps_to_1.expect = $(IDLE_ERRORS)

flow_pipeline_largest_bound_no_wrap_count.base = flow_pipeline
flow_pipeline_largest_bound_no_wrap_count.edit = $(LARGEST_BOUND); s/^  WRAP_COUNT : true;/  WRAP_COUNT : false;/
flow_pipeline_largest_bound_no_wrap_count.expect = $(IDLE_ERRORS)

flow_pipeline_never_quiet.base = flow_pipeline
flow_pipeline_never_quiet.edit = $(THREE_HEADERS); s/^      if since_decision > SKEW_BOUND then/      if since_decision > SKEW_BOUND + 1 then/; $(NO_TAGS_PROGRESS)
flow_pipeline_never_quiet.expect = deadlock|"headers are accepted again" violated

.PHONY: all pass fail clean
.SECONDEXPANSION:
.SECONDARY:

all: pass fail

pass: $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASS_RUNS)))

fail: $(addprefix $(BUILD)/,$(addsuffix .fail,$(FAIL_RUNS)))

$(BUILD):
	mkdir -p $@

# Write the variant, then check that each substitution of its edit changed a line
$(BUILD)/%.m: $$($$*.base).m | $(BUILD)
	sed -e '$($*.edit)' $< > $@
	@expected=$$(printf '%s' '$($*.edit)' | grep -o 's/^' | wc -l); \
	changed=$$(diff $< $@ | grep -c '^>'); \
	if [ $$changed -lt $$expected ]; then \
	  echo "$*: $$changed lines changed by $$expected substitutions, an edit did not apply"; rm -f $@; exit 1; fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) $($*.rumur) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "running $* (expects no error)"
	@status=0; taskset -c $(CPUS) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: FAILED (exit $$status), see $(BUILD)/$*.log"; exit 1; fi
	@echo "$*: no error found"
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	@echo "running $* (expects an error matching '$($*.expect)')"
	@status=0; taskset -c $(CPUS) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1; \
	{ grep -A2 'error trace for' $(BUILD)/$*.log; grep 'property .* violated' $(BUILD)/$*.log; } \
	  | grep -E '$($*.expect)' > $(BUILD)/$*.error || true; \
	if [ $$status -eq 0 ] || [ ! -s $(BUILD)/$*.error ]; then \
	  echo "$*: did not stop on the expected error, see $(BUILD)/$*.log"; exit 1; fi; \
	head -1 $(BUILD)/$*.error
	@touch $@

clean:
	rm -rf $(BUILD)
