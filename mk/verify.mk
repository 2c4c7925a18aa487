# Verification targets for CI

# signoff exits 1 on FAIL and 2 on ERROR, and a check that can't run fails,
# so each target fails with the run behind it.

VERIFY_DIR := build/verify

.PHONY: bench bench-lane bench-top mutants tests

bench: bench-lane bench-top

bench-lane:
	signoff run signoff/pcc_lane.toml --only lock,design,bench --out $(VERIFY_DIR)/pcc_lane_bench

bench-top:
	signoff run signoff/pcc.toml --only lock,design,bench --out $(VERIFY_DIR)/pcc_bench

# The top's draw is over every module of its design, the lane's among them.
# The lane still needs a mutants run of its own: its whole sign-off draws its
# mutants from the lane's files alone, run in the top's bench where the lane
# stands, and the top's levels check takes the lane only after that whole run
# has passed. That run belongs to the lane's sign-off, not to this target.
# The mutants run takes about 12 minutes and must have the machine to itself.
mutants:
	signoff run signoff/pcc.toml --only mutants --out $(VERIFY_DIR)/pcc_mutants

tests:
	$(MAKE) -C tests all OUT=$(abspath $(VERIFY_DIR))/tests
