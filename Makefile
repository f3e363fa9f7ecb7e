# Sungrebe-LDPC build and checks
#   make cases        regenerate the test vectors from the reference model
#   make bench        sign-off's lock, design and bench checks on the RTL
#   make ci           what CI runs on every landing
#   make four-state   the four-state reset check of the RTL in Icarus (four-state-netlist runs it
#                     on the netlist of a database)
#   make picture      redraws the layout pictures of a routed revision (REV=a0|b0)
#   make signoff      rebuilds A0 and B0 to GDS, runs the sign-off command and the own checks on each,
#                     and builds the hand-off views and the pin comparison

REV ?= a0
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/sungrebe.toml

.PHONY: cases model-check bench mutants ci

-include flow/flow.mk
include flow/check_layout.mk
include tests/four_state/four_state.mk
include tests/scan/scan.mk
include tests/floorplan/floorplan.mk
include flow/views.mk

cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/check_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# CI: function checks, the flow through placement for A0, the early sign-off
# checks on the placed database and the floorplan check, which also runs on
# broken copies of that database (tests/floorplan/floorplan.mk)
PLACED_A0 := build/flow/a0/results/asap7/sungrebe/base/3_place.odb

ci: check-function four-state place check-early check-floorplan

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8

check-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_A0) --out build/signoff/early -j 4

check-floorplan: place
	ODB=$(PLACED_A0) REV=a0 MAX_ROUTING_LAYER=M7 openroad -exit -no_init flow/check_floorplan.tcl
	$(MAKE) --no-print-directory check-floorplan-broken FLOORPLAN_SOURCE=$(PLACED_A0)

.PHONY: check-function check-early check-floorplan

# Layout pictures of a routed revision for the README: cells and macros from the
# database, and the signal wiring of M4 to M7 from the GDS
#   make picture REV=a0|b0
picture:
	test -f $(FINAL_DB) -a -f $(FINAL_DB:.odb=.gds)
	ODB=$(FINAL_DB) BOXES=build/picture_$(REV).txt openroad -exit -no_init flow/picture.tcl
	$(PYTHON) flow/picture.py build/picture_$(REV).txt doc/layout_$(REV).png
	$$PYTHON_EXE flow/picture_gds.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		$(FINAL_DB:.odb=.gds) doc/layout_$(REV)_routed.png 700

# Where the global router overflowed in its rounds (reports of groute_post's
# stage), over the die of the revision
DIE_SIZE_a0 := 192.618 267.84
DIE_SIZE_b0 := 182.412 267.84
congestion-picture:
	$(PYTHON) flow/congestion_picture.py $(DIE_SIZE_$(REV)) doc/congestion_$(REV).png \
		$$(ls build/flow/$(REV)/reports/asap7/sungrebe/base/congestion-*.rpt | sort -t- -k2 -n)

.PHONY: picture congestion-picture

# Full sign-off of both revisions from a clean checkout
# Synthesis runs once, since B0 takes A0's netlist. The revisions then go
# through the flow side by side up to global route, at four and eight threads
# each. Detailed route takes fourteen threads and most of the memory, so the
# two routes run one after the other. Every stage is timed into
# build/stage_times_REV.txt. The command and the own checks all run even when
# one fails, and the target fails if any did.
REVISIONS := a0 b0
BUILD_STAGES := floorplan place cts groute detours
ROUTE_STAGES := route eco eco-vt final
REVISION_CHECKS := signoff-run check-floorplan-rev check-layout scan-shift four-state-netlist
# The flow variant whose routed database is judged
VARIANT ?= base
FINAL_DB = build/flow/$(REV)/results/asap7/sungrebe/$(VARIANT)/6_final.odb
PLACED_DB = build/flow/$(REV)/results/asap7/sungrebe/base/3_place.odb

define timed_stages
	@for stage in $(1); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$stage REV=$(2) || exit 1; \
	  echo "$$stage $$(( $$(date +%s) - start )) s" | tee -a build/stage_times_$(2).txt; \
	done
endef

signoff:
	@mkdir -p build
	$(call timed_stages,synth,a0)
	$(MAKE) --no-print-directory -j 2 $(addprefix signoff-build-,$(REVISIONS))
	$(MAKE) --no-print-directory $(addprefix signoff-route-,$(REVISIONS))
	@failed=""; \
	$(MAKE) --no-print-directory -j 2 -k $(addprefix signoff-checks-,$(REVISIONS)) || failed="$$failed revision-checks"; \
	$(MAKE) --no-print-directory views-all pin-compare pin-compare-test || failed="$$failed views-and-pins"; \
	for rev in $(REVISIONS); do \
	  test ! -f build/flow/$$rev/eco.failed || failed="$$failed eco-$$rev"; \
	  test ! -f build/flow/$$rev/eco_vt.failed || failed="$$failed eco-vt-$$rev"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: passed"

signoff-build-%:
	$(call timed_stages,$(BUILD_STAGES),$*)

signoff-route-%:
	$(call timed_stages,$(ROUTE_STAGES),$*)

signoff-checks-%:
	@failed=""; \
	for check in $(REVISION_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check REV=$* ODB=build/flow/$*/results/asap7/sungrebe/$(VARIANT)/6_final.odb \
	    SIGNOFF_JOBS=4 || failed="$$failed $$check"; \
	  echo "$$check $$(( $$(date +%s) - start )) s" | tee -a build/stage_times_$*.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff REV=$*: failed:$$failed"; exit 1; fi

SIGNOFF_JOBS ?= 8
# The run's figures go to runs/signoff.csv, which sign-off's record check reads.
SIGNOFF_RECORD ?= --record

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D rev=$(REV) -D variant=$(VARIANT) --out build/signoff/$(REV) \
		-j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

check-floorplan-rev:
	ODB=$(PLACED_DB) REV=$(REV) MAX_ROUTING_LAYER=M7 \
		$(if $(filter b0,$(REV)),REFERENCE=build/flow/a0/results/asap7/sungrebe/base/3_place.odb) \
		openroad -exit -no_init flow/check_floorplan.tcl

# Detours of the longest global-route guides against their pins' span
detours:
	mkdir -p build/reports
	ODB=build/flow/$(REV)/results/asap7/sungrebe/base/5_1_grt.odb REPORT=build/reports/detours_$(REV).txt \
		openroad -exit -no_init flow/detour_report.tcl

.PHONY: signoff signoff-run check-floorplan-rev views-all detours
# views-all, pin-compare and pin-compare-test come from flow/views.mk
