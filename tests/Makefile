# Own tests: reference model self-test and divider phase check
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT := $(ROOT)/build/tb/tests

include $(ROOT)/tools/sim.mk

MODEL_FILES := rtl/pcc_pkg.sv model/pcc_model_pkg.sv tests/model_selftest.sv

RTL_ALL := $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
RTL := rtl/pcc_pkg.sv $(filter-out rtl/pcc_pkg.sv,$(RTL_ALL))
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PHASE_FILES := $(RTL) macros/fakeregfile_128x64.sv $(call sim_library,$(KIT_CELLS)) tests/divider_phase_tb.sv
PHASE_SEEDS := 1 2 3 4 5 6

.PHONY: all model-selftest model-selftest-bad divider-phase divider-phase-bad

all: model-selftest model-selftest-bad divider-phase divider-phase-bad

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

# Every divider leaves each reset in phase, from a random start state per seed.
divider-phase: | $(OUT)
	cd $(ROOT) && for seed in $(PHASE_SEEDS); do \
	  $(call sim_run_random,$(PHASE_FILES),divider_phase_tb,+seed=$$seed,$$seed,pcc) > $(OUT)/divider_phase_$$seed.log 2>&1 || exit 1; \
	  grep -q "DIVIDER PHASE PASS: 12 releases" $(OUT)/divider_phase_$$seed.log || exit 1; \
	  grep "DIVIDER PHASE PASS" $(OUT)/divider_phase_$$seed.log; \
	done

# A lane divider held for one cycle must be reported out of phase.
divider-phase-bad: | $(OUT)
	cd $(ROOT) && if $(call sim_run_random,$(PHASE_FILES),divider_phase_tb,+seed=1 +inject,1,pcc) > $(OUT)/divider_phase_bad.log 2>&1; then \
	  echo "divider phase check passed a lane out of phase"; exit 1; fi
	grep -q "lane 1 pclk2 is . where the top's is" $(OUT)/divider_phase_bad.log
	grep -q "DIVIDER PHASE FAIL" $(OUT)/divider_phase_bad.log
