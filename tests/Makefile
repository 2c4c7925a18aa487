# Own tests: reference model self-test, divider phase check, counters at their limits, crossbar sweep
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
LIMITS_FILES := $(TOP_FILES) tests/counter_limits_tb.sv
XBAR_FILES := rtl/pcc_pkg.sv rtl/pcc_xbar.sv tests/xbar_sweep_tb.sv

.PHONY: all model-cases model-cases-bad model-selftest model-selftest-bad model-selftest-32 \
  divider-phase divider-phase-bad divider-phase-bad-free counter-limits counter-limits-bad-run counter-limits-bad-step \
  xbar-sweep xbar-sweep-bad

all: model-cases model-cases-bad model-selftest model-selftest-bad model-selftest-32 \
  divider-phase divider-phase-bad divider-phase-bad-free counter-limits counter-limits-bad-run counter-limits-bad-step \
  xbar-sweep xbar-sweep-bad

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

# A lane divider that is never held after reset must be reported out of phase.
divider-phase-bad-free: | $(OUT)
	cd $(ROOT) && if $(call sim_run_random,$(PHASE_FILES),divider_phase_tb,+seed=1 +free_run,1,pcc) > $(OUT)/divider_phase_bad_free.log 2>&1; then \
	  echo "divider phase check passed a divider that is never held"; exit 1; fi
	grep -q "lane 0 pclk2 is . where the top's is" $(OUT)/divider_phase_bad_free.log
	grep -q "DIVIDER PHASE FAIL" $(OUT)/divider_phase_bad_free.log

# A run count deposited near 2^32 - 1 leaves the egress as a saturated run
# record and a new run, and the tags follow the step number across its carry
# and its wrap.
counter-limits: | $(OUT)
	cd $(ROOT) && $(call sim_run,$(LIMITS_FILES),counter_limits_tb,) > $(OUT)/counter_limits.log 2>&1
	grep -q "COUNTER LIMITS PASS" $(OUT)/counter_limits.log
	grep "^byte" $(OUT)/counter_limits.log

# With the packer's limit flag held low the run count wraps, and the check must fail.
counter-limits-bad-run: | $(OUT)
	cd $(ROOT) && if $(call sim_run,$(LIMITS_FILES),counter_limits_tb,+inject=run) > $(OUT)/counter_limits_bad_run.log 2>&1; then \
	  echo "counter limits check passed a wrapped run count"; exit 1; fi
	grep -q "saturated run .*, expected ffffffff" $(OUT)/counter_limits_bad_run.log
	grep -q "COUNTER LIMITS FAIL" $(OUT)/counter_limits_bad_run.log

# With the step counter's carry flag held low the high half stands still, and the check must fail.
counter-limits-bad-step: | $(OUT)
	cd $(ROOT) && if $(call sim_run,$(LIMITS_FILES),counter_limits_tb,+inject=step) > $(OUT)/counter_limits_bad_step.log 2>&1; then \
	  echo "counter limits check passed a step number without its carry"; exit 1; fi
	grep -q "data record tag fffe0000, expected ffff0000" $(OUT)/counter_limits_bad_step.log
	grep -q "COUNTER LIMITS FAIL" $(OUT)/counter_limits_bad_step.log

# Every slot of the crossbar on every group, each bit low and high.
xbar-sweep: | $(OUT)
	cd $(ROOT) && $(call sim_run,$(XBAR_FILES),xbar_sweep_tb,) > $(OUT)/xbar_sweep.log 2>&1
	grep -q "XBAR SWEEP PASS: $$(( 256 * $(GROUPS) )) slot values" $(OUT)/xbar_sweep.log

# A stage 1 select of slot 4 tied high must be reported.
xbar-sweep-bad: | $(OUT)
	cd $(ROOT) && if $(call sim_run,$(XBAR_FILES),xbar_sweep_tb,+inject) > $(OUT)/xbar_sweep_bad.log 2>&1; then \
	  echo "crossbar sweep passed a stuck select"; exit 1; fi
	grep -q "slot 4 on group [0-9]*: .*, expected" $(OUT)/xbar_sweep_bad.log
	grep -q "XBAR SWEEP FAIL" $(OUT)/xbar_sweep_bad.log
