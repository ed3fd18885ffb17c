# Planted faults
.PHONY: mutate mutate-draw
mutate:
	$(PYTHON) scripts/mutate/run.py --jobs 3 --log-dir $(BUILD)/mutate
