IDLE_HOLD_BUILD ?= $(DST_BUILD)/idle_hold

.PHONY: check-idle-hold idle-hold-cases
check-idle-hold:
	IDLE_HOLD_BUILD=$(IDLE_HOLD_BUILD) tests/idle_hold/run.sh

idle-hold-cases:
	IDLE_HOLD_BUILD=$(IDLE_HOLD_BUILD) tests/idle_hold/run.sh --cases

# survivors of the mutant draw that no port can show, proved at the unit
.PHONY: check-survivors survivor-cases
check-survivors:
	SURVIVORS_BUILD=$(DST_BUILD)/survivors tests/survivors/run.sh

survivor-cases:
	SURVIVORS_BUILD=$(DST_BUILD)/survivors tests/survivors/run.sh --cases
