# Scan shift simulation of a placed or routed database in Icarus
#   make scan-shift          shift through all 16 chains, ODB= picks the database
#   make scan-shift-broken   the same with two SI pins swapped, which must fail

SCAN_ODB = $(or $(ODB),build/flow/a0/results/asap7/sungrebe/base/6_final.odb)
SCAN_BREAK ?= swap

.PHONY: scan-shift scan-shift-broken

scan-shift:
	ODB=$(SCAN_ODB) SCAN_BUILD=build/scan/shift_$(REV) bash tests/scan/run.sh

# Passes only when the run fails on a chain, not on a missing file or a tool error
scan-shift-broken:
	@mkdir -p build/scan
	ODB=$(SCAN_ODB) SCAN_BUILD=build/scan/broken bash tests/scan/run.sh --break $(SCAN_BREAK) \
	  > build/scan/broken.log 2>&1; \
	status=$$?; \
	cat build/scan/broken.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL chain' build/scan/broken.log; then \
	  echo "scan-shift-broken: the check failed on the broken netlist, as it must"; \
	else \
	  echo "scan-shift-broken: the check did not fail on a broken chain"; \
	  exit 1; \
	fi
