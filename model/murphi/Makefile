# Ordering models

BUILD ?= ../../build/murphi
CPUS ?= 0,1
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
RUMUR_FLAGS ?= --threads $(THREADS) --pack-state off

# Runs that must find no error
PASS_RUNS = flow_order flow_pipeline flow_pipeline_progress flow_pipeline_reset \
            flow_pipeline_reset_tags flow_pipeline_read_new flow_pipeline_window_5_read_new

# Negative runs, each of which must stop on one of its expected errors
FAIL_RUNS = flow_order_no_hold flow_order_flush_no_wait flow_order_short_reset_wait \
            flow_order_never_quiet flow_pipeline_window_5 flow_pipeline_forward_decision \
            flow_pipeline_idle_test_now flow_pipeline_write_decision_port flow_pipeline_never_quiet \
            flow_pipeline_window_no_tag flow_pipeline_tag_on_new_port \
            flow_order_enable_no_hold flow_pipeline_membership_no_mask

# Variants: base model, sed edit of a constant, expected error
flow_order.base = flow_order
flow_pipeline.base = flow_pipeline

# the progress check, without tags
NO_TAGS_PROGRESS = s/^  TAGS : true;/  TAGS : false;/; s/^  PROGRESS : false;/  PROGRESS : true;/

flow_pipeline_progress.base = flow_pipeline
flow_pipeline_progress.edit = $(NO_TAGS_PROGRESS)

flow_pipeline_reset.base = flow_pipeline
# The disable mask holds no state here, and with it this run passes five minutes.
flow_pipeline_reset.edit = s/^  CORE_RESET : false;/  CORE_RESET : true;/; $(NO_TAGS_PROGRESS); s/^  DISABLE : true;/  DISABLE : false;/

flow_pipeline_reset_tags.base = flow_pipeline
flow_pipeline_reset_tags.edit = s/^  CORE_RESET : false;/  CORE_RESET : true;/

flow_pipeline_read_new.base = flow_pipeline
flow_pipeline_read_new.edit = s/^  READ_OLD : true;/  READ_OLD : false;/

flow_pipeline_window_5_read_new.base = flow_pipeline
flow_pipeline_window_5_read_new.edit = s/^  READ_OLD : true;/  READ_OLD : false;/; s/^  WINDOW_DEPTH : 6;/  WINDOW_DEPTH : 5;/

flow_order_no_hold.base = flow_order
flow_order_no_hold.edit = s/^  HOLD_PROCEDURE : true;/  HOLD_PROCEDURE : false;/
flow_order_no_hold.expect = order:

flow_order_flush_no_wait.base = flow_order
flow_order_flush_no_wait.edit = s/^  FLUSH_WAIT : true;/  FLUSH_WAIT : false;/
flow_order_flush_no_wait.expect = ownership:

flow_order_short_reset_wait.base = flow_order
flow_order_short_reset_wait.edit = s/^  RESET_WAIT : TIME_SPAN;/  RESET_WAIT : SKEW_BOUND;/
flow_order_short_reset_wait.expect = ownership:

flow_order_never_quiet.base = flow_order
flow_order_never_quiet.edit = s/^  return since_decision > SKEW_BOUND;/  return since_decision > SKEW_BOUND + 1;/
flow_order_never_quiet.expect = "headers are accepted again" violated

flow_pipeline_window_5.base = flow_pipeline
flow_pipeline_window_5.edit = s/^  WINDOW_DEPTH : 6;/  WINDOW_DEPTH : 5;/
flow_pipeline_window_5.expect = (decision|ownership):

flow_pipeline_forward_decision.base = flow_pipeline
flow_pipeline_forward_decision.edit = s/^  FORWARD_NEXT_STATE : true;/  FORWARD_NEXT_STATE : false;/
flow_pipeline_forward_decision.expect = (decision|data):

flow_pipeline_idle_test_now.base = flow_pipeline
flow_pipeline_idle_test_now.edit = s/^  IDLE_TEST_AHEAD : 5;/  IDLE_TEST_AHEAD : 0;/
flow_pipeline_idle_test_now.expect = (decision|ownership|data):

flow_pipeline_write_decision_port.base = flow_pipeline
flow_pipeline_write_decision_port.edit = s/^  WRITE_DECISION_PORT : false;/  WRITE_DECISION_PORT : true;/
flow_pipeline_write_decision_port.expect = data:

flow_pipeline_window_no_tag.base = flow_pipeline
flow_pipeline_window_no_tag.edit = s/^  WINDOW_TAG : true;/  WINDOW_TAG : false;/
flow_pipeline_window_no_tag.expect = shared:

flow_pipeline_tag_on_new_port.base = flow_pipeline
flow_pipeline_tag_on_new_port.edit = s/^  TAG_EVERY_WRITE : true;/  TAG_EVERY_WRITE : false;/
flow_pipeline_tag_on_new_port.expect = (shared|data):

flow_order_enable_no_hold.base = flow_order
flow_order_enable_no_hold.edit = s/^  ENABLE_PROCEDURE : true;/  ENABLE_PROCEDURE : false;/
flow_order_enable_no_hold.expect = order:

flow_pipeline_membership_no_mask.base = flow_pipeline
flow_pipeline_membership_no_mask.edit = s/^  MEMBERSHIP_MASK : true;/  MEMBERSHIP_MASK : false;/
flow_pipeline_membership_no_mask.expect = decision:

flow_pipeline_never_quiet.base = flow_pipeline
flow_pipeline_never_quiet.edit = s/^      if since_decision > SKEW_BOUND then/      if since_decision > SKEW_BOUND + 1 then/; $(NO_TAGS_PROGRESS)
flow_pipeline_never_quiet.expect = deadlock|"headers are accepted again" violated

.PHONY: all pass fail clean
.SECONDEXPANSION:
.SECONDARY:

all: pass fail

pass: $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASS_RUNS)))

fail: $(addprefix $(BUILD)/,$(addsuffix .fail,$(FAIL_RUNS)))

$(BUILD):
	mkdir -p $@

# Write the variant, then check that its edit took
$(BUILD)/%.m: $$($$*.base).m | $(BUILD)
	sed -e '$($*.edit)' $< > $@
	@if [ -n '$($*.edit)' ] && cmp -s $< $@; then echo "$*: edit did not apply"; exit 1; fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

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
