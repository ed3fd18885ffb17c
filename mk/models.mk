# Primitive models, LVDS channel and far-end agent

.PHONY: models-test

# Self-tests of the models and the receive PHY, each also on a bad input
models-test:
	bash tests/phy/run_models_tests.sh $(BUILD)/models
