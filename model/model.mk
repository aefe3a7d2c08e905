MODEL_BUILD := build/model
MODEL_SOURCES := model/fb_model_pkg.sv model/model_selftest.sv

.PHONY: model-test
model-test: $(MODEL_BUILD)/Vmodel_selftest
	$(MODEL_BUILD)/Vmodel_selftest > $(MODEL_BUILD)/selftest.log; \
	status=$$?; \
	cat $(MODEL_BUILD)/selftest.log; \
	test $$status -eq 0 && grep -q '^MODEL PASS' $(MODEL_BUILD)/selftest.log

$(MODEL_BUILD)/Vmodel_selftest: $(MODEL_SOURCES)
	mkdir -p $(MODEL_BUILD)
	verilator --binary --timing -j 2 -Wall --top-module model_selftest \
	  -Mdir $(MODEL_BUILD)/obj -o ../Vmodel_selftest $(MODEL_SOURCES)
