# Floorplan check on broken copies of A0's placed database
#   make check-floorplan-broken   every copy must fail the check with its own FAIL line

FLOORPLAN_SOURCE ?= build/flow/a0/results/asap7/sungrebe/base/3_place.odb
FLOORPLAN_BREAKS := si vdd macro-vss strap
FLOORPLAN_BROKEN := build/floorplan_broken

.PHONY: check-floorplan-broken

# Passes only when the source passes the check and each copy fails it with the
# line that break_placed.tcl expects, not on a missing file or a tool error.
# The check lists ten failures of a kind at most, so on a failing source the
# expected line could be hidden among them.
check-floorplan-broken:
	@mkdir -p $(FLOORPLAN_BROKEN)
	@ODB=$(FLOORPLAN_SOURCE) REV=a0 MAX_ROUTING_LAYER=M7 openroad -exit -no_init flow/check_floorplan.tcl \
	  > $(FLOORPLAN_BROKEN)/source.log 2>&1 \
	  || { grep -E '^(FAIL|floorplan check)' $(FLOORPLAN_BROKEN)/source.log | tail -5; \
	       echo "check-floorplan-broken: $(FLOORPLAN_SOURCE) does not pass the check"; exit 1; }
	@failed=""; \
	for break in $(FLOORPLAN_BREAKS); do \
	  copy=$(FLOORPLAN_BROKEN)/$$break; \
	  rm -f $$copy.odb $$copy.expected; \
	  if ! ODB=$(FLOORPLAN_SOURCE) BREAK=$$break OUT=$$copy.odb EXPECT=$$copy.expected \
	      openroad -exit -no_init tests/floorplan/break_placed.tcl > $$copy.break.log 2>&1 \
	      || ! test -s $$copy.expected -a -f $$copy.odb; then \
	    tail -5 $$copy.break.log; \
	    echo "check-floorplan-broken: $$break: no broken copy written"; \
	    failed="$$failed $$break"; \
	    continue; \
	  fi; \
	  ODB=$$copy.odb REV=a0 MAX_ROUTING_LAYER=M7 openroad -exit -no_init flow/check_floorplan.tcl \
	    > $$copy.log 2>&1; \
	  status=$$?; \
	  echo "$$break: expected $$(cat $$copy.expected)"; \
	  grep -E '^(FAIL|floorplan check)' $$copy.log; \
	  if [ $$status -ne 0 ] && grep -qxF -f $$copy.expected $$copy.log; then \
	    echo "check-floorplan-broken: $$break: the check failed as it must"; \
	  else \
	    echo "check-floorplan-broken: $$break: the check did not fail with the expected line"; \
	    failed="$$failed $$break"; \
	  fi; \
	  rm -f $$copy.odb; \
	done; \
	if [ -n "$$failed" ]; then echo "check-floorplan-broken: failed:$$failed"; exit 1; fi
