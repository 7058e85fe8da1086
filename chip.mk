# Chip-level trial of the hand-off views

VIEWS ?= build/flow/views
PYTHON ?= python3

.PHONY: chip-trial

chip-trial:
	$(PYTHON) chip/chip_trial.py --views $(VIEWS) --out build/chip_trial
