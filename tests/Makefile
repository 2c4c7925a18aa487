# Own tests: reference model self-test, divider phase check, counters at their limits, crossbar sweep,
# testbench runs at other sizes
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT ?= $(ROOT)/build/tb/tests

include $(ROOT)/tools/sim.mk

GROUPS := $(shell sed -n 's/^ *localparam int GROUPS = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/pcc_pkg.sv)
ifeq ($(GROUPS),)
$(error no GROUPS in rtl/pcc_pkg.sv)
endif

PACKAGE := rtl/pcc_pkg.sv
MODEL_FILES := $(PACKAGE) model/pcc_model_pkg.sv tests/model_selftest.sv
MODEL_CASE := tests/cases/model_words_$(GROUPS).txt
MODEL_BAD_CASE := tests/cases/model_words_$(GROUPS)_bad.txt

RTL_ALL := $(patsubst $(ROOT)/%,%,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
RTL := $(PACKAGE) $(filter-out rtl/pcc_pkg.sv,$(RTL_ALL))
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOP_FILES := $(RTL) macros/fakeregfile_128x64.sv $(call sim_library,$(KIT_CELLS))
PHASE_FILES := $(TOP_FILES) tests/divider_phase_tb.sv
PHASE_SEEDS := 1 2 3 4 5 6
LIMITS_FILES := $(TOP_FILES) tests/counter_limits_tb.sv
XBAR_FILES := $(PACKAGE) rtl/pcc_xbar.sv tests/xbar_sweep_tb.sv

# the testbench with another package and merger
MERGER := rtl/pcc_merge.sv
MERGER_CASE := tests/cases/merger/pcc_merge.sv
bench_files = $(1) $(filter-out $(PACKAGE) rtl/pcc_merge.sv,$(RTL)) $(2) macros/fakeregfile_128x64.sv \
  $(call sim_library,$(KIT_CELLS)) model/pcc_model_pkg.sv tb/pcc_check_pkg.sv tb/pcc_tb.sv
bench_passed = grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1)

# $(call groups_package,N,DIR): a copy of the package in DIR that differs in GROUPS alone
groups_package = mkdir -p $(2) && sed "s/^\( *localparam int GROUPS = \)[0-9]*;/\1$(1);/" $(ROOT)/$(PACKAGE) > $(2)/pcc_pkg.sv \
  && grep -q "localparam int GROUPS = $(1);" $(2)/pcc_pkg.sv

.PHONY: all model-cases model-cases-bad model-selftest model-selftest-bad model-selftest-32 \
  divider-phase divider-phase-bad divider-phase-bad-free counter-limits counter-limits-bad-run counter-limits-bad-step \
  xbar-sweep xbar-sweep-bad merger-order merger-order-bad flush-stall flush-stall-bad

all: model-cases model-cases-bad model-selftest model-selftest-bad model-selftest-32 \
  divider-phase divider-phase-bad divider-phase-bad-free counter-limits counter-limits-bad-run counter-limits-bad-step \
  xbar-sweep xbar-sweep-bad merger-order merger-order-bad flush-stall flush-stall-bad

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

# The testbench's merger order trials at both ends of the GROUPS range. The
# bench's stall run has them at the design's GROUPS.
MERGER_ORDER_GROUPS := 16 34
MERGER_ORDER_TRIALS := 8

merger-order: | $(OUT)
	cd $(ROOT) && for groups in $(MERGER_ORDER_GROUPS); do \
	  log=$(OUT)/merger_order_$$groups.log; \
	  $(call groups_package,$$groups,$(OUT)/groups_$$groups) || exit 1; \
	  $(call sim_run,$(call bench_files,$(OUT)/groups_$$groups/pcc_pkg.sv,$(MERGER)),pcc_tb,+test=merger) > $$log 2>&1 || exit 1; \
	  $(call bench_passed,$$log) || { grep -m 6 'BENCH FAIL' $$log; exit 1; }; \
	  trials=$$(grep -c '^merger grants with lanes [0-3]* waiting: [0-9]* judged, 0 out of order' $$log); \
	  [ $$trials -eq $(MERGER_ORDER_TRIALS) ] || { echo "GROUPS $$groups: $$trials merger trials in order"; exit 1; }; \
	  echo "GROUPS $$groups: $$trials merger trials in order"; \
	done

# A merger that takes turns within each lane pair and then between the
# pairs must be reported, since a lane alone in its pair gets every other grant.
merger-order-bad: | $(OUT)
	cd $(ROOT) && if $(call sim_run,$(call bench_files,$(PACKAGE),$(MERGER_CASE)),pcc_tb,+test=merger) \
	  > $(OUT)/merger_order_bad.log 2>&1 && $(call bench_passed,$(OUT)/merger_order_bad.log); then \
	  echo "merger order check passed a pair merger"; exit 1; fi
	grep -q "^merger grants with lanes 123 waiting: [0-9]* judged, [1-9][0-9]* out of order" $(OUT)/merger_order_bad.log
	grep -q "^BENCH FAIL: .* bench errors" $(OUT)/merger_order_bad.log

# Flushes that close a pending run and a held sample at many stream offsets,
# then light traffic with flushes and applies: the stall must stay low and
# every word must match the model.
FLUSH_STALL_GROUPS := 16 31 34

flush-stall: | $(OUT)
	cd $(ROOT) && for groups in $(FLUSH_STALL_GROUPS); do \
	  log=$(OUT)/flush_stall_$$groups.log; \
	  $(call groups_package,$$groups,$(OUT)/groups_$$groups) || exit 1; \
	  $(call sim_run,$(call bench_files,$(OUT)/groups_$$groups/pcc_pkg.sv,$(MERGER)),pcc_tb,+test=flush_load) > $$log 2>&1 || exit 1; \
	  $(call bench_passed,$$log) || { grep -m 6 -e 'BENCH FAIL' -e '^flush_load' $$log; exit 1; }; \
	  grep -q '^flush_load: .*, 0 stall cycles$$' $$log || exit 1; \
	  echo "GROUPS $$groups: $$(grep '^flush_load' $$log)"; \
	done

# At 16 groups with the queue stall one word lower, an aligner cycle that
# completes two words reaches it, so the check must see the stall rise.
flush-stall-bad: | $(OUT)
	mkdir -p $(OUT)/groups_16_low
	sed -e 's/^\( *localparam int GROUPS = \)[0-9]*;/\116;/' -e 's/^\( *localparam int QUEUE_STALL = BURST_GROWTH + \)3;/\12;/' \
	  $(ROOT)/$(PACKAGE) > $(OUT)/groups_16_low/pcc_pkg.sv
	grep -q "localparam int GROUPS = 16;" $(OUT)/groups_16_low/pcc_pkg.sv
	grep -q "localparam int QUEUE_STALL = BURST_GROWTH + 2;" $(OUT)/groups_16_low/pcc_pkg.sv
	cd $(ROOT) && if $(call sim_run,$(call bench_files,$(OUT)/groups_16_low/pcc_pkg.sv,$(MERGER)),pcc_tb,+test=flush_load) \
	  > $(OUT)/flush_stall_bad.log 2>&1 && $(call bench_passed,$(OUT)/flush_stall_bad.log); then \
	  echo "flush stall check passed a stall under light traffic"; exit 1; fi
	grep -q "^flush_load: the stall rose after flushes at stream offsets [0-9]" $(OUT)/flush_stall_bad.log
	grep -q "^flush_load: .*, [1-9][0-9]* stall cycles$$" $(OUT)/flush_stall_bad.log
