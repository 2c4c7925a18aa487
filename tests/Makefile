# Own tests: reference model self-test, divider phase check, run count saturation
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT ?= $(ROOT)/build/tb/tests

include $(ROOT)/tools/sim.mk

GROUPS := $(shell sed -n 's/^ *localparam int GROUPS = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/pcc_pkg.sv)
ifeq ($(GROUPS),)
$(error no GROUPS in rtl/pcc_pkg.sv)
endif

MODEL_FILES := rtl/pcc_pkg.sv model/pcc_model_pkg.sv tests/model_selftest.sv
MODEL_CASE := tests/cases/model_words_$(GROUPS).txt
MODEL_BAD_CASE := tests/cases/model_words_$(GROUPS)_bad.txt

RTL_ALL := $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
RTL := rtl/pcc_pkg.sv $(filter-out rtl/pcc_pkg.sv,$(RTL_ALL))
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOP_FILES := $(RTL) macros/fakeregfile_128x64.sv $(call sim_library,$(KIT_CELLS))
PHASE_FILES := $(TOP_FILES) tests/divider_phase_tb.sv
PHASE_SEEDS := 1 2 3 4 5 6
SATURATION_FILES := $(TOP_FILES) tests/run_saturation_tb.sv

.PHONY: all model-cases model-cases-bad model-selftest model-selftest-bad model-selftest-32 \
  divider-phase divider-phase-bad run-saturation run-saturation-bad

all: model-cases model-cases-bad model-selftest model-selftest-bad model-selftest-32 \
  divider-phase divider-phase-bad run-saturation run-saturation-bad

$(OUT):
	mkdir -p $@

# The generator reproduces the hand-computed words for 32 groups, and the
# committed case for the design's GROUPS is its current output.
model-cases: | $(OUT)
	cd $(ROOT) && python3 tests/cases/model_words.py --groups 32 --compare tests/cases/model_words_32.txt
	cd $(ROOT) && python3 tests/cases/model_words.py --groups $(GROUPS) --compare $(MODEL_CASE)

model-cases-bad: | $(OUT)
	cd $(ROOT) && if python3 tests/cases/model_words.py --groups $(GROUPS) --compare $(MODEL_BAD_CASE) \
	  > $(OUT)/model_cases_bad.log 2>&1; then echo "case comparison passed a wrong word"; exit 1; fi
	grep -q "lane 0 word 4: .* differ" $(OUT)/model_cases_bad.log

model-selftest: | $(OUT)
	cd $(ROOT) && $(call sim_run,$(MODEL_FILES),model_selftest,+case=$(MODEL_CASE)) > $(OUT)/model_selftest.log 2>&1
	grep -q "MODEL PASS: 10 words at GROUPS = $(GROUPS)" $(OUT)/model_selftest.log

# The wrong expected word must be reported, and nothing else may end the run.
model-selftest-bad: | $(OUT)
	cd $(ROOT) && if $(call sim_run,$(MODEL_FILES),model_selftest,+case=$(MODEL_BAD_CASE)) > $(OUT)/model_selftest_bad.log 2>&1; then \
	  echo "model self-test passed a wrong expected word"; exit 1; fi
	grep -q "lane 0 word 4 byte [0-9]*: model 02, expected 01" $(OUT)/model_selftest_bad.log
	grep -q "MODEL FAIL: 1 errors" $(OUT)/model_selftest_bad.log

# The same sequence at 32 groups, against the hand-computed words, with a
# copy of the package that differs in GROUPS alone.
model-selftest-32: | $(OUT)
	mkdir -p $(OUT)/groups_32
	sed 's/^\( *localparam int GROUPS = \)[0-9]*;/\132;/' $(ROOT)/rtl/pcc_pkg.sv > $(OUT)/groups_32/pcc_pkg.sv
	grep -q "localparam int GROUPS = 32;" $(OUT)/groups_32/pcc_pkg.sv
	cd $(ROOT) && $(call sim_run,$(OUT)/groups_32/pcc_pkg.sv $(filter-out rtl/pcc_pkg.sv,$(MODEL_FILES)),model_selftest,+case=tests/cases/model_words_32.txt) \
	  > $(OUT)/model_selftest_32.log 2>&1
	grep -q "MODEL PASS: 10 words at GROUPS = 32" $(OUT)/model_selftest_32.log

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

# A run count deposited near 2^32 - 1 leaves the egress as a saturated run
# record and a new run.
run-saturation: | $(OUT)
	cd $(ROOT) && $(call sim_run,$(SATURATION_FILES),run_saturation_tb,) > $(OUT)/run_saturation.log 2>&1
	grep -q "RUN SATURATION PASS" $(OUT)/run_saturation.log
	grep "^record" $(OUT)/run_saturation.log

# With the packer's limit flag held low the count wraps, and the check must fail.
run-saturation-bad: | $(OUT)
	cd $(ROOT) && if $(call sim_run,$(SATURATION_FILES),run_saturation_tb,+inject) > $(OUT)/run_saturation_bad.log 2>&1; then \
	  echo "run saturation check passed a wrapped count"; exit 1; fi
	grep -q "saturated run .*, expected ffffffff" $(OUT)/run_saturation_bad.log
	grep -q "RUN SATURATION FAIL" $(OUT)/run_saturation_bad.log
