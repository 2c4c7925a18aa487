# Own tests: reference model self-test and divider phase check
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT := $(ROOT)/build/tb/tests

include $(ROOT)/tools/sim.mk

MODEL_FILES := rtl/pcc_pkg.sv model/pcc_model_pkg.sv tests/model_selftest.sv

.PHONY: all model-selftest model-selftest-bad

all: model-selftest model-selftest-bad

$(OUT):
	mkdir -p $@

model-selftest: | $(OUT)
	cd $(ROOT) && $(call sim_run,$(MODEL_FILES),model_selftest,+case=tests/cases/model_words.txt) > $(OUT)/model_selftest.log 2>&1
	grep -q "MODEL PASS: 10 words" $(OUT)/model_selftest.log

# The wrong expected word must be reported, and nothing else may end the run.
model-selftest-bad: | $(OUT)
	cd $(ROOT) && if $(call sim_run,$(MODEL_FILES),model_selftest,+case=tests/cases/model_words_bad.txt) > $(OUT)/model_selftest_bad.log 2>&1; then \
	  echo "model self-test passed a wrong expected word"; exit 1; fi
	grep -q "lane 0 word 4 byte 12: model 02, expected 01" $(OUT)/model_selftest_bad.log
	grep -q "MODEL FAIL: 1 errors" $(OUT)/model_selftest_bad.log
