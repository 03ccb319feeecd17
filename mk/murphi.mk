# Protocol models, run outside CI

MURPHI := formal/murphi
MURPHI_CHECK := $(MURPHI)/check.sh

.PHONY: model model-transport model-event-buffer

model: model-transport model-event-buffer
	@echo "model: every protocol model passed and every planted fault was caught"

# adopted transport rules at three sizes and with one host, then the old rule and planted faults
model-transport:
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 0
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 0 "" LOSSES=2 DUPLICATES=2
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 0 "" RESETS=2
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 0 "" HOSTS=1 RESETS=0
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 0 "" HOSTS=1
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 0 "" HOSTS=1 OPS=4 LOSSES=2 DUPLICATES=2 RESETS=2
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 0 "" HOSTS=1 OPS=4 CAPACITY=3
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 1 "requests execute in sequence order" HOSTS=1 RESETS=0
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 1 "no request executes twice" HOSTS=1
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 2 "no request executes twice"
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 3 "a host accepts only the reply to its own request"
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 4 "no request executes twice"
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 5 "no request executes twice"
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 6 "requests execute in sequence order"
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 7 'liveness property "every host finishes its requests" violated'
	@$(MURPHI_CHECK) $(MURPHI)/transport.m 8 "board rejected its own next number"

# adopted slot handover at two sizes, then planted faults
model-event-buffer:
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 0
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 0 "" SLOTS=3 RESETS=6
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 1 "an accept that meets the end of its window has one outcome"
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 2 "readout follows accept order"
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 3 'invariant "a slot that sys holds stays with sys through core and bx resets" failed'
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 4 'invariant "a slot has exactly one owner while no reset is in progress" failed'
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 5 'invariant "every waiting slot has its window open in bx" failed'
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 6 'invariant "a slot that sys holds stays with sys through core and bx resets" failed'
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 7 "verdict for a slot that is not waiting"
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 8 'liveness property "every slot can return to the free pool" violated'
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 9 "a slot read out holds the frame it was accepted for"
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 10 'invariant "every waiting slot has its window open in bx" failed'
	@$(MURPHI_CHECK) $(MURPHI)/event_buffer.m 11 'invariant "a slot that sys holds stays with sys through core and bx resets" failed'
