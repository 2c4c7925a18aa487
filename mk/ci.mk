# Continuous integration: the README's test command is 'make ci'

.PHONY: ci ci-flow check-place check-place-cases check-route check-route-cases tools-present

include tools/sim.mk

# every command that the checks and the flow call
tools-present:
	@for tool in make python3 signoff verilator $(SYNTH) $(PNR) $(OPENROAD) $(SIMULATOR); do \
	  command -v $$tool > /dev/null || { echo "missing command: $$tool"; exit 1; }; \
	done

# full-size flow of both levels to GDS, the lane first, since the top is
# laid out around the lane's routed views
ci-flow: abstract-lane final-top

# routed slack, DRC and antenna counts of both levels, misses only where
# signoff/pending lists them
check-route:
	@status=0; \
	for level in pcc_lane pcc; do \
	  python3 scripts/check_route.py --level $$level --summary build/$$level/8_eco.summary || status=1; \
	done; exit $$status

# the same check on its own cases
check-route-cases:
	@if python3 scripts/check_route.py --level pcc_lane --summary tests/cases/route/summary_bad.txt --pending /dev/null; then \
	  echo "check_route passed a negative slack and a DRC count"; exit 1; fi
	@if python3 scripts/check_route.py --level pcc_lane --summary tests/cases/route/summary_bad.txt \
	  --pending tests/cases/route/pending_stale.txt; then echo "check_route passed a stale row"; exit 1; fi
	@python3 scripts/check_route.py --level pcc_lane --summary tests/cases/route/summary_bad.txt \
	  --pending tests/cases/route/pending_open.txt > /dev/null || { echo "check_route failed listed misses"; exit 1; }
	@echo "check_route cases: 3 of 3 as expected"

# placed slack of every clock, misses only where signoff/pending lists them
check-place:
	@status=0; \
	for level in pcc_lane pcc; do \
	  python3 scripts/check_place.py --level $$level --summary build/$$level/4_place.summary || status=1; \
	done; exit $$status

# the same check on its own cases: a miss fails, a stale row fails, a listed miss is open
check-place-cases:
	@if python3 scripts/check_place.py --level pcc --summary tests/cases/place/summary_bad.txt --pending /dev/null; then \
	  echo "check_place passed a negative slack"; exit 1; fi
	@if python3 scripts/check_place.py --level pcc --summary tests/cases/place/summary_bad.txt \
	  --pending tests/cases/place/pending_stale.txt; then echo "check_place passed a stale row"; exit 1; fi
	@python3 scripts/check_place.py --level pcc --summary tests/cases/place/summary_bad.txt \
	  --pending tests/cases/place/pending_open.txt | grep -q "pclk .*OPEN" || { echo "check_place missed a listed miss"; exit 1; }
	@echo "check_place cases: 3 of 3 as expected"

# Steps run in this order so that the longest, mutants, comes last; each
# stops the run when it fails.
ci:
	$(MAKE) tools-present
	$(MAKE) tests four-state
	$(MAKE) bench
	$(MAKE) coverage
	$(MAKE) check-place-cases check-route-cases check-floorplan-cases four-state-cases signoff-cases handoff-cases
	$(MAKE) ci-flow
	$(MAKE) check-place
	$(MAKE) check-route
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) equiv-cases
	$(MAKE) scan-flush
	$(MAKE) scan-flush-cases
	$(MAKE) early-lane
	$(MAKE) early-top
	$(MAKE) mutants
	@echo "CI PASS"
