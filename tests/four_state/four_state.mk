# Four-state reset check in Icarus
#   make four-state                 the RTL
#   make four-state-netlist         the netlist written from a database, ODB= picks it
#   make four-state-broken          the same netlist with the reset of one flop cut, which must fail

FOUR_STATE_ODB = $(or $(ODB),build/flow/$(REV)/results/asap7/sungrebe/$(VARIANT)/6_final.odb)

.PHONY: four-state four-state-netlist four-state-broken

# ODB on the command line would otherwise reach run.sh and switch it to the netlist.
four-state:
	$(if $(filter command line,$(origin ODB)),$(error four-state runs the RTL, four-state-netlist takes ODB=))
	env -u ODB -u FOUR_STATE_NETLIST bash tests/four_state/run.sh

four-state-netlist:
	ODB=$(FOUR_STATE_ODB) FOUR_STATE_BUILD=build/four_state/$(REV) bash tests/four_state/run.sh

# The flop is the one behind dec_tvalid. The target passes only when the run
# fails on dec_tvalid, not on a missing file or a tool error.
four-state-broken:
	@mkdir -p build/four_state
	ODB=$(FOUR_STATE_ODB) FOUR_STATE_BUILD=build/four_state/broken bash tests/four_state/run.sh \
	  --cut-reset unload.output_valid > build/four_state/broken.log 2>&1; \
	status=$$?; \
	cat build/four_state/broken.log; \
	if [ $$status -ne 0 ] && grep -q '^cut_reset: .* tied to' build/four_state/broken.log \
	    && grep -q '^FAIL dec_tvalid unknown' build/four_state/broken.log; then \
	  echo "four-state-broken: the check failed on dec_tvalid with the reset of unload.output_valid cut, as it must"; \
	else \
	  echo "four-state-broken: the check did not fail on dec_tvalid"; \
	  exit 1; \
	fi
