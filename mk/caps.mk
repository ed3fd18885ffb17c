# Requester caps model: counts, pool with parking and marks, trackers and merges

CAPS_MODEL_DIR := $(BUILD)/cpl/model-caps
CAPS_RUN := bash model/caps_run.sh $(CAPS_MODEL_DIR)

# Constants appended to every run, for example CAPS_EXTRA=BUG=3 to see model-caps fail
CAPS_EXTRA ?=

# Configurations: park has posted writes and a byte-count error, writes one table write of any
# kind, down a port lost and enabled again with frames that commit or abort, flush an upstream
# flush and a core reset. Each limit is about three times the run's time on a loaded machine,
# and a planted bug is caught within a few seconds.
CAPS_PARK := WRITEMAX=0 POSTEDMAX=1 ERRMAX=1 DOWNMAX=0 FRAMES=false FIRSTLO=0 FIRSTHI=2 OTHERLO=2 OTHERHI=3
CAPS_WRITES := WRITEMAX=1 POSTEDMAX=0 ERRMAX=0 DOWNMAX=0 FRAMES=false FIRSTLO=0 FIRSTHI=2 OTHERLO=1 OTHERHI=2
CAPS_DOWN := WRITEMAX=0 POSTEDMAX=0 ERRMAX=0 DOWNMAX=1 ENABLEMAX=1 FRAMES=true FIRSTLO=0 FIRSTHI=1 OTHERLO=3 OTHERHI=3
CAPS_FLUSH := WRITEMAX=0 POSTEDMAX=0 ERRMAX=1 DOWNMAX=0 FLUSHMAX=1 RESETMAX=1 FRAMES=true FIRSTLO=0 FIRSTHI=1 \
              OTHERLO=3 OTHERHI=3

.PHONY: model-caps model-caps-bug

model-caps:
	$(CAPS_RUN) park 100 pass $(CAPS_PARK) $(CAPS_EXTRA)
	$(CAPS_RUN) writes 100 pass $(CAPS_WRITES) $(CAPS_EXTRA)
	$(CAPS_RUN) down 130 pass $(CAPS_DOWN) $(CAPS_EXTRA)
	$(CAPS_RUN) flush 80 pass $(CAPS_FLUSH) $(CAPS_EXTRA)

# Planted bugs, each with the message that must catch it:
#  1 no mark on entry, only at the loss       2 mark not carried to the stage
#  3 sweep CA returns no count                 4 count taken at allocation
#  5 each port picks on its own                6 room flags from the count before the hand-off
#  7 head picked before a parked read with room
#  8 head at its cap waits instead of parking  9 head parked ahead of an earlier posted write
# 10 stage kept over an upstream flush        11 marked read answered while the merge holds reads,
#                                                with a port up for three cycles when enabled again
# 12 each end reported in two cycles
model-caps-bug:
	$(CAPS_RUN) bug1 40 'deadlock' $(CAPS_DOWN) BUG=1 $(CAPS_EXTRA)
	$(CAPS_RUN) bug2 20 'marked read took a tag' $(CAPS_DOWN) BUG=2 $(CAPS_EXTRA)
	$(CAPS_RUN) bug3 20 'count differs from the reads outstanding' $(CAPS_DOWN) BUG=3 $(CAPS_EXTRA)
	$(CAPS_RUN) bug4 20 'cap exceeded at allocation' $(CAPS_PARK) BUG=4 $(CAPS_EXTRA)
	$(CAPS_RUN) bug5 20 'two picks in one cycle' $(CAPS_PARK) BUG=5 $(CAPS_EXTRA)
	$(CAPS_RUN) bug6 20 'hand-off above the cap' $(CAPS_PARK) BUG=6 $(CAPS_EXTRA)
	$(CAPS_RUN) bug7 30 'parked read passed by a later read' $(CAPS_PARK) BUG=7 $(CAPS_EXTRA)
	$(CAPS_RUN) bug8 20 'deadlock' $(CAPS_PARK) BUG=8 $(CAPS_EXTRA)
	$(CAPS_RUN) bug9 20 'read passed an earlier posted write' $(CAPS_PARK) BUG=9 $(CAPS_EXTRA)
	$(CAPS_RUN) bug10 20 'count differs from the reads outstanding' $(CAPS_FLUSH) BUG=10 $(CAPS_EXTRA)
	$(CAPS_RUN) bug11 30 'completion out of hand-off order' $(CAPS_DOWN) BUG=11 BLIP=3 $(CAPS_EXTRA)
	$(CAPS_RUN) bug12 20 'count below zero' $(CAPS_PARK) BUG=12 $(CAPS_EXTRA)
