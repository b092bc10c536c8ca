BUILD ?= $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

.NOTPARALLEL:
.SECONDARY:
.PHONY: model runs clean

# PASSING RUNS

PASS_RUNS := map_half messages_no_unit_b messages_no_line_fills messages_no_writebacks

map_half_source := l2p_map_half.m
map_half_settings :=

messages_no_unit_b_source := l2p_messages.m
messages_no_unit_b_settings := WITH_UNIT_B=false

messages_no_line_fills_source := l2p_messages.m
messages_no_line_fills_settings := WITH_LINE_FILLS=false

messages_no_writebacks_source := l2p_messages.m
messages_no_writebacks_settings := WITH_WRITEBACKS=false

# FAILING RUNS, each must stop on its own message

FAIL_RUNS := half_credit_4 half_credit_5 half_buffer_3 half_skip_on_any_match \
             reuse_on_free_event fill_without_done split_outbound_fifo \
             fill_without_reservation move_without_drain

half_credit_4_source := l2p_map_half.m
half_credit_4_settings := CREDIT_LIMIT=4
half_credit_4_expect := credit rule refuses a same-entry stream

half_credit_5_source := l2p_map_half.m
half_credit_5_settings := CREDIT_LIMIT=5
half_credit_5_expect := credit rule refuses a same-entry stream

half_buffer_3_source := l2p_map_half.m
half_buffer_3_settings := WRITE_BUFFER_DEPTH=3
half_buffer_3_expect := write buffer overflow

half_skip_on_any_match_source := l2p_map_half.m
half_skip_on_any_match_settings := SKIP_BEHIND_B0_ONLY=false
half_skip_on_any_match_expect := skipped read has no forwarding source

reuse_on_free_event_source := l2p_messages.m
reuse_on_free_event_settings := FIX_REUSE_COUNT_READ=false WITH_WRITEBACKS=false
reuse_on_free_event_expect := superblock reused while one of its units is mapped

fill_without_done_source := l2p_messages.m
fill_without_done_settings := FIX_MAP_FILL_DONE=false WITH_UNIT_B=false
fill_without_done_expect := request takes effect on an entry that its page does not own

split_outbound_fifo_source := l2p_messages.m
split_outbound_fifo_settings := FIX_ONE_OUTBOUND_FIFO=false WITH_WRITEBACKS=false
split_outbound_fifo_expect := invariant "bitmap equals the valid units" failed

fill_without_reservation_source := l2p_messages.m
fill_without_reservation_settings := FIX_LINE_RESERVATION=false WITH_WRITEBACKS=false
fill_without_reservation_expect := invariant "bitmap equals the valid units" failed

move_without_drain_source := l2p_messages.m
move_without_drain_settings := FIX_DRAIN_BEFORE_MOVE=false WITH_LINE_FILLS=false
move_without_drain_expect := superblock count below zero

# RECIPES

# one sed edit per NAME=VALUE setting of a constant
settings_edit = $(foreach s,$(1),-e 's/^  $(word 1,$(subst =, ,$(s))) : .*;/  $(word 1,$(subst =, ,$(s))) : $(word 2,$(subst =, ,$(s)));/')

model:
	rm -rf $(BUILD)
	mkdir -p $(BUILD)
	$(MAKE) runs
	@echo "MODEL PASS $(words $(PASS_RUNS)) clean runs, $(words $(FAIL_RUNS)) counterexamples"

runs: $(PASS_RUNS:%=$(BUILD)/%.ok) $(FAIL_RUNS:%=$(BUILD)/%.ok)

clean:
	rm -rf $(BUILD)

$(BUILD)/%.m: FORCE
	mkdir -p $(BUILD)
	sed -e "" $(call settings_edit,$($*_settings)) $($*_source) > $@
	for s in $($*_settings); do grep -q "^  $${s%%=*} : $${s#*=};" $@ || { echo "setting $$s not applied"; exit 1; }; done

# Failing runs use one thread, so the search is breadth first and the trace is the shortest.
$(BUILD)/%.ok: $(BUILD)/%.m
	$(RUMUR) --threads $(if $($*_expect),1,$(THREADS)) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	status=0; timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ -z '$($*_expect)' ]; then \
	  [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log || { echo "$* FAIL exit $$status, see $(BUILD)/$*.log"; exit 1; }; \
	else \
	  [ $$status -eq 1 ] && grep -qF '$($*_expect)' $(BUILD)/$*.log || { echo "$* FAIL expected counterexample not found, exit $$status"; exit 1; }; \
	fi
	grep -E "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/$* /'
	touch $@

FORCE:
