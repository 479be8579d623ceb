MODEL_BUILD ?= ../build/pins/protocol
export THREADS ?= 2
export LIMIT ?= 300

CHECK = ./check.sh $(MODEL_BUILD)

DROP = 's/^  MAX_DROPS: 0; /  MAX_DROPS: 1; /'
JUMP = 's/^  MAX_JUMPS: 0; /  MAX_JUMPS: 1; /'
ONE_SEED = 's/^  SEEDS_PER_SLOT: 2;/  SEEDS_PER_SLOT: 1;/' 's/^  SEED_QUEUE: 2;/  SEED_QUEUE: 1;/'
ONE_ENGINE = 's/^  NUM_ENGINES: 2;/  NUM_ENGINES: 1;/'
FILED_EARLY = 's/^  FILED_STAGE: 6; /  FILED_STAGE: 5; /'
DELAY = 's/^  READ_DELAY: 8; /  READ_DELAY: $(1);/'
OFF = 's/^  $(1): true; /  $(1): false;/'

.PHONY: model store event_seeds event_drop event_jump filed counterexamples

model: store event_seeds event_drop event_jump

# CHECKED DESIGN
store:
	$(CHECK) store store.m pass

event_seeds:
	$(CHECK) event_seeds event.m pass

event_drop:
	$(CHECK) event_drop event.m pass $(DROP) $(ONE_SEED) $(ONE_ENGINE)

event_jump:
	$(CHECK) event_jump event.m pass $(JUMP) $(ONE_SEED)

# FILED PULSE
# The release 1.1 pulse after stage 8, and the least delay from the pulse at stage 6 to port B.
filed:
	$(CHECK) store_filed_1_1 store.m pass $(call OFF,FILED_AT_LAST_WRITE)
	$(CHECK) store_delay_0 store.m pass $(call DELAY,0)

# EACH RULE REMOVED
# One thread keeps the search order, and so the first error found, the same from run to run.
counterexamples: THREADS = 1
counterexamples:
	$(CHECK) store_release store.m "port A writes the address that port B reads" \
	    $(call OFF,RELEASE_AFTER_CASCADE)
	$(CHECK) store_filed_early store.m "filed while a word ahead of the marker still writes" \
	    $(FILED_EARLY)
	$(CHECK) store_delay_short store.m "port A writes the address that port B reads" \
	    $(call DELAY,-1)
	$(CHECK) store_switch store.m "scrub erases a word of a live event" \
	    $(call OFF,SWITCH_WAITS_SCRUB)
	$(CHECK) store_yield store.m "scrub write to the address that port B reads" \
	    $(call OFF,SCRUB_YIELDS_TO_READ)
	$(CHECK) store_pass store.m "query sees a word of another event" \
	    $(call OFF,SCRUB_PASS_PER_EVENT)
	$(CHECK) event_hold event.m "column overwritten while a seed of its event is pending" \
	    $(call OFF,HOLD_FOR_SEEDS)
	$(CHECK) event_order event.m "deadlock" $(call OFF,SEEDS_IN_ORDER)
	$(CHECK) event_wait event.m "deadlock" $(call OFF,WAIT_ALL_LINKS)
	$(CHECK) event_scrub event.m "column scrubbed while a seed of its event is pending" \
	    $(JUMP) $(ONE_SEED) $(call OFF,SCRUB_WAITS)
