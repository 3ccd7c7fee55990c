# MURPHI MODELS

MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := ring_protocol ring_pipe

RUMUR ?= rumur
MURPHI_CC ?= gcc
MURPHI_CFLAGS := -O2 -mcx16
MURPHI_THREADS := 4
MURPHI_TIMEOUT := 300
MURPHI_FAULT_TIMEOUT := 600

RUMUR_FLAGS := --deadlock-detection stuttering --colour off

.PHONY: model model-faults model-period

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# A model passes only when the checker ends within the time-out and reports
# no error.
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.bin)
	@status=0; \
	for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_BUILD)/$$name.log; \
	  timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$$name.bin > $$log 2>&1; \
	  code=$$?; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "PASS $$name: $$summary"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "FAIL $$name: no result within $(MURPHI_TIMEOUT) s"; status=1; \
	  else \
	    echo "FAIL $$name: exit $$code, see $$log"; \
	    grep -A 2 'error trace for' $$log | tail -n 1; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# TWO TIMER PERIODS
# ring_pipe with a ring init that may create the ring again with another
# period while its old timer runs. Its search is about five times the size of
# ring_pipe's, so it stands apart, with its own time-out.
MURPHI_PERIOD_TIMEOUT := 2400

model-period: $(MURPHI_BUILD)/ring_pipe_period.bin
	@log=$(MURPHI_BUILD)/ring_pipe_period.log; \
	timeout $(MURPHI_PERIOD_TIMEOUT) $(MURPHI_BUILD)/ring_pipe_period.bin > $$log 2>&1; \
	code=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	  echo "PASS ring_pipe_period: $$summary"; \
	elif [ $$code -eq 124 ]; then \
	  echo "FAIL ring_pipe_period: no result within $(MURPHI_PERIOD_TIMEOUT) s"; exit 1; \
	else \
	  echo "FAIL ring_pipe_period: exit $$code, see $$log"; \
	  grep -A 2 'error trace for' $$log | tail -n 1; \
	  exit 1; \
	fi

# PLANTED FAULTS

# Each variant is made from its model with one sed edit and must fail with
# its own message. A variant whose edit matches nothing fails the target.
# Variants run on one thread, so the search order and the first error found
# are the same on every run. The deepest take about 5 minutes on that thread.
FAULTS := release_on_count prefix_from_produced phase_not_inverted arm_without_fire
FAULTS += no_third_forward skip_across_bubbles flag_without_irq_queue
FAULTS += walker_moves_in_stall pass_over_in_flight check_at_probe_time

release_on_count.model := ring_protocol
release_on_count.edit := s/covered(irq_queue\[0\], accepted_prefix())/covered(irq_queue[0], (prod + 2 * INDEX_MOD - out_count - stage_count[0] - stage_count[1]) % INDEX_MOD)/
release_on_count.error := Assertion failed: .*: interrupt after its entries

prefix_from_produced.model := ring_protocol
prefix_from_produced.edit := s/  prefix := (prod + INDEX_MOD - out_count) % INDEX_MOD;/  prefix := prod;/
prefix_from_produced.error := Assertion failed: .*: interrupt after its entries

phase_not_inverted.model := ring_protocol
phase_not_inverted.edit := s/  return 1 - (index \/ SIZE) % 2;/  return (index \/ SIZE) % 2;/
phase_not_inverted.error := Assertion failed: .*: phase

arm_without_fire.model := ring_protocol
arm_without_fire.edit := s/    if prod != cons then/    if false then/
arm_without_fire.error := invariant "no lost wakeup" failed

no_third_forward.model := ring_pipe
no_third_forward.edit := s/  elsif h2.valid then/  elsif false then/
no_third_forward.error := Assertion failed: .*: data

skip_across_bubbles.model := ring_pipe
skip_across_bubbles.edit := s/    elsif !(s1.valid & s1.ring = s0.ring) then/    elsif !((s1.valid \& s1.ring = s0.ring) | (!s1.valid \& s2.valid \& s2.ring = s0.ring) | (!s1.valid \& !s2.valid \& wb.valid \& wb.ring = s0.ring) | (!s1.valid \& !s2.valid \& !wb.valid \& h1.valid \& s0.ring = WORD_RING)) then/
skip_across_bubbles.error := read of undefined value|Assertion failed: .*: data

flag_without_irq_queue.model := ring_pipe
flag_without_irq_queue.edit := s/stall := out_next = OUT_DEPTH | irq_next = IRQ_DEPTH;/stall := out_next = OUT_DEPTH;/
flag_without_irq_queue.error := Assertion failed: .*: no entry lost under stall

walker_moves_in_stall.model := ring_pipe
walker_moves_in_stall.edit := s/  elsif !stall then/  elsif true then/
walker_moves_in_stall.error := invariant "one timer op per expiry" failed

pass_over_in_flight.model := ring_pipe
pass_over_in_flight.edit := s/    if !timer_bits\[walk\] then/    if !timer_bits[walk] | (s0.valid \& s0.ring = walk) | (s1.valid \& s1.ring = walk) | (s2.valid \& s2.ring = walk) | (wb.valid \& wb.ring = walk) then/
pass_over_in_flight.error := Assertion failed: .*: no missed expiry

check_at_probe_time.model := ring_pipe
check_at_probe_time.edit := s/  count_down(probe_deadline);//
check_at_probe_time.error := Assertion failed: .*: stale probe hides no expiry

define FAULT_RULES
$(MURPHI_BUILD)/faults/$(1).m: $(MURPHI_SOURCE)/$($(1).model).m model/model.mk
	@mkdir -p $$(@D)
	sed -e '$($(1).edit)' $$< > $$@
	@if cmp -s $$< $$@; then echo "FAIL $(1): the edit changes nothing"; rm -f $$@; exit 1; fi
	@echo '$($(1).error)' > $$(@:.m=.expect)

$(MURPHI_BUILD)/faults/$(1).c: $(MURPHI_BUILD)/faults/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $$@ $$<
endef

$(foreach fault,$(FAULTS),$(eval $(call FAULT_RULES,$(fault))))

# A planted fault passes when its checker stops with the expected error.
model-faults: $(FAULTS:%=$(MURPHI_BUILD)/faults/%.bin)
	@status=0; \
	for name in $(FAULTS); do \
	  log=$(MURPHI_BUILD)/faults/$$name.log; \
	  timeout $(MURPHI_FAULT_TIMEOUT) $(MURPHI_BUILD)/faults/$$name.bin > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -qE -f $(MURPHI_BUILD)/faults/$$name.expect $$log; then \
	    echo "PASS $$name: $$(cat $(MURPHI_BUILD)/faults/$$name.expect)"; \
	  else \
	    echo "FAIL $$name: exit $$code without '$$(cat $(MURPHI_BUILD)/faults/$$name.expect)'"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
