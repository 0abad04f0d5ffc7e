# Over-count ECO at the top level

# Partition views
# The ECO partition's database is read where make eco-bank wrote it, and the
# sessions' logs go under a work folder of their own.
ECO_TOP_BANK_RESULTS ?= build/flow/results/asap7/sdu_bank/eco
ECO_TOP_BANK_FROZEN_VIEWS ?= build/sdu_bank/views
ECO_TOP_BANK_VIEWS ?= build/sdu_bank/views_eco
ECO_TOP_VIEWS_HOME ?= build/flow

ORFS_ECO_VIEWS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/sdu_bank/config.mk) WORK_HOME=$(abspath $(ECO_TOP_VIEWS_HOME)) \
	FLOW_VARIANT=eco RESULTS_DIR=$(abspath $(ECO_TOP_BANK_RESULTS)) \
	RUN_SCRIPT=$(abspath flow/common/write_views.tcl) VIEW_DIR=$(abspath $(ECO_TOP_BANK_VIEWS))

.PHONY: eco-bank-views eco-lef-pins eco-lef-pins-bad eco-top eco-top-signoff

# Write the abstract and one Liberty view a corner, each corner in a session of its own
eco-bank-views:
	@test -f $(ECO_TOP_BANK_RESULTS)/6_final.odb || { echo "eco-bank-views: no $(ECO_TOP_BANK_RESULTS)/6_final.odb"; exit 1; }
	rm -f $(ECO_TOP_BANK_VIEWS)/sdu_bank.lef $(ECO_TOP_BANK_VIEWS)/sdu_bank_*.lib
	$(ORFS_ECO_VIEWS) run RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow
	$(ORFS_ECO_VIEWS) run RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical
	$(ORFS_ECO_VIEWS) run RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast VIEW_LEF=1
	$(MAKE) --no-print-directory eco-lef-pins

# Compare the ECO abstract's outline and pins with the frozen one's
eco-lef-pins:
	$(PYTHON_EXE) tests/lef_pins.py --frozen $(ECO_TOP_BANK_FROZEN_VIEWS)/sdu_bank.lef \
		--eco $(ECO_TOP_BANK_VIEWS)/sdu_bank.lef

# Show that the comparison passes an abstract against itself and fails on one pin moved by a track
ECO_TOP_CHECKS ?= build/eco_top
eco-lef-pins-bad:
	@mkdir -p $(ECO_TOP_CHECKS)
	@$(PYTHON_EXE) tests/lef_pins.py --frozen tests/cases/lef_pins_frozen.lef \
		--eco tests/cases/lef_pins_frozen.lef > $(ECO_TOP_CHECKS)/lef_pins_same.log 2>&1 || \
		{ cat $(ECO_TOP_CHECKS)/lef_pins_same.log; echo "eco-lef-pins: the comparison failed an abstract against itself"; exit 1; }
	@if $(PYTHON_EXE) tests/lef_pins.py --frozen tests/cases/lef_pins_frozen.lef \
		--eco tests/cases/lef_pins_moved.lef > $(ECO_TOP_CHECKS)/lef_pins_bad.log 2>&1; then \
		cat $(ECO_TOP_CHECKS)/lef_pins_bad.log; echo "eco-lef-pins: the comparison passed a moved pin"; exit 1; fi
	@cat $(ECO_TOP_CHECKS)/lef_pins_bad.log
	@grep -q "^lef_pins: fire_code\[1\] differs" $(ECO_TOP_CHECKS)/lef_pins_bad.log || \
		{ echo "eco-lef-pins: the comparison failed for another reason"; exit 1; }
	@echo "eco-lef-pins: the moved pin is rejected, as it must be"

# Top's repair on the partition's new views
# The frozen top is the variant that make top-eco signed off. Sign-off
# extracts it through a run-time copy of the top's configuration that reads
# ECO_TOP_BUILD, and the new variant is named overcount to keep it apart
# from that timing ECO.
ECO_TOP_BUILD ?= build/flow_top
ECO_TOP_FROZEN_VARIANT ?= eco
ECO_TOP_FROZEN = $(ECO_TOP_BUILD)/results/asap7/sdu_top/$(ECO_TOP_FROZEN_VARIANT)
ECO_TOP_WORK_HOME ?= $(ECO_TOP_BUILD)
ECO_TOP_VARIANT ?= overcount
ECO_TOP_RESULTS = $(ECO_TOP_WORK_HOME)/results/asap7/sdu_top/$(ECO_TOP_VARIANT)
ECO_TOP_BANK_GDS ?= $(ECO_TOP_BANK_RESULTS)/6_final.gds
ECO_TOP_EXTRACTION ?= build/signoff/sdu_top_overcount_source
ECO_TOP_SETUP_MARGIN ?= 5
ECO_TOP_HOLD_MARGIN ?= $(TOP_ECO_HOLD_MARGIN)

ORFS_ECO_TOP = env TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sdu_top/config.mk NUM_CORES=8 \
	WORK_HOME=$(abspath $(ECO_TOP_WORK_HOME)) FLOW_VARIANT=$(ECO_TOP_VARIANT) \
	TOP_PLAN_DIR=$(abspath $(ECO_TOP_BUILD))/floorplan TOP_BANK_GDS=$(abspath $(ECO_TOP_BANK_GDS)) \
	ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN)

# Repair the frozen top where the new views lower an endpoint under a margin
eco-top: eco-bank-views
	@test -f $(ECO_TOP_FROZEN)/6_final.odb || { echo "eco-top: no $(ECO_TOP_FROZEN)/6_final.odb"; exit 1; }
	@test -f $(ECO_TOP_BANK_GDS) || { echo "eco-top: no $(ECO_TOP_BANK_GDS)"; exit 1; }
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_CHECKS)
	@echo "eco-top: extracting $(ECO_TOP_FROZEN) with sign-off"
	sed 's|build/flow_top/results/|$(ECO_TOP_BUILD)/results/|' signoff/sdu_top.toml > $(ECO_TOP_CHECKS)/sdu_top_frozen.toml
	signoff run $(ECO_TOP_CHECKS)/sdu_top_frozen.toml -D variant=$(ECO_TOP_FROZEN_VARIANT) --only parasitics \
		--out $(ECO_TOP_EXTRACTION) -j 8 > $(ECO_TOP_CHECKS)/extraction.log 2>&1 \
		|| { tail -5 $(ECO_TOP_CHECKS)/extraction.log; exit 1; }
	test -s $(ECO_TOP_EXTRACTION)/parasitics/SS.spef && test -s $(ECO_TOP_EXTRACTION)/parasitics/FF.spef
	@echo "eco-top: copying the frozen top and its extraction into $(ECO_TOP_RESULTS)"
	cp $(ECO_TOP_EXTRACTION)/parasitics/SS.spef $(ECO_TOP_RESULTS)/6_frozen_slow.spef
	cp $(ECO_TOP_EXTRACTION)/parasitics/FF.spef $(ECO_TOP_RESULTS)/6_frozen_fast.spef
	cp $(ECO_TOP_FROZEN)/6_final.odb $(ECO_TOP_RESULTS)/6_frozen.odb
	cp $(ECO_TOP_FROZEN)/6_final.sdc $(ECO_TOP_RESULTS)/6_frozen.sdc
	cp $(ECO_TOP_FROZEN)/1_2_yosys.v $(ECO_TOP_RESULTS)/1_2_yosys.v
	@echo "eco-top: timing the frozen top on the frozen views, then repairing it on the new ones"
	rm -f $(ECO_TOP_RESULTS)/6_frozen_under_margin.txt $(ECO_TOP_RESULTS)/6_1_fill.odb
	$(ORFS_ECO_TOP) TOP_BANK_VIEWS=$(abspath $(ECO_TOP_BANK_FROZEN_VIEWS)) ECO_STEP=reference \
		run RUN_SCRIPT=$(CURDIR)/flow/sdu_top/overcount.tcl RUN_LOG_NAME_STEM=6_overcount_reference
	$(ORFS_ECO_TOP) TOP_BANK_VIEWS=$(abspath $(ECO_TOP_BANK_VIEWS)) ECO_STEP=repair \
		run RUN_SCRIPT=$(CURDIR)/flow/sdu_top/overcount.tcl RUN_LOG_NAME_STEM=6_overcount
	@echo "eco-top: writing the final report and the GDS with $(ECO_TOP_BANK_GDS) merged in"
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	$(ORFS_ECO_TOP) TOP_BANK_VIEWS=$(abspath $(ECO_TOP_BANK_VIEWS)) do-6_report do-gds

# Sign-off of the variant, on the patched sources and cases
ECO_TOP_SIGNOFF_OUT ?= build/signoff/sdu_top_eco
eco-top-signoff: eco-cases eco-top
	signoff run signoff/sdu_top_eco.toml -D frozen=$(ECO_TOP_FROZEN) -D overcount=$(ECO_TOP_RESULTS) \
		-D views=$(ECO_TOP_BANK_VIEWS) -D bank=$(ECO_TOP_BANK_RESULTS) \
		--out $(ECO_TOP_SIGNOFF_OUT) -j 8 $(SIGNOFF_RECORD)

# The project's own checks on the late change's databases of both levels
# Flat timing, insertion and skew, port budgets, SRAM inputs, the worst path
# of each path class, scan flush, SLVT share and the four-state simulation,
# each on the ECO netlists and sign-off runs, with their logs under
# build/eco_top.
ECO_CHECKS := flat-timing clock-insertion port-budgets port-budgets-ff sram-inputs timing-paths scan-flush slvt \
	four-state
ECO_CHECK_FLAT = TOP_SIGNOFF_OUT=$(ECO_TOP_SIGNOFF_OUT) BANK_SIGNOFF_OUT=build/signoff/sdu_bank_eco \
	TOP_BUILD=$(ECO_TOP_CHECKS) FLAT_TOP=$(ECO_TOP_SIGNOFF_OUT) FLAT_BANK=build/signoff/sdu_bank_eco \
	TARGETS_BUILD=$(ECO_TOP_CHECKS)/targets
.PHONY: eco-checks
eco-checks:
	@mkdir -p $(ECO_TOP_CHECKS); failed=0; \
	for check in $(ECO_CHECKS); do \
		case $$check in \
		flat-timing) command="$(MAKE) --no-print-directory top-flat-timing $(ECO_CHECK_FLAT)";; \
		clock-insertion) command="$(MAKE) --no-print-directory top-clock-insertion $(ECO_CHECK_FLAT)";; \
		port-budgets) command="$(MAKE) --no-print-directory check-port-budgets $(ECO_CHECK_FLAT)";; \
		port-budgets-ff) command="$(MAKE) --no-print-directory check-port-budgets-ff $(ECO_CHECK_FLAT)";; \
		sram-inputs) command="$(MAKE) --no-print-directory sram-inputs $(ECO_CHECK_FLAT)";; \
		timing-paths) command="$(MAKE) --no-print-directory timing-paths $(ECO_CHECK_FLAT) \
			PATHS_VIEWS=$(ECO_TOP_BANK_VIEWS)";; \
		scan-flush) command="$(MAKE) --no-print-directory scan-flush-top SCAN_BUILD=$(ECO_TOP_CHECKS)/scan \
			SCAN_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v SCAN_BANK_NETLIST=$(ECO_TOP_BANK_RESULTS)/6_final.v";; \
		slvt) command="$(MAKE) --no-print-directory check-slvt TARGETS_BUILD=$(ECO_TOP_CHECKS)/targets \
			SLVT_PARTITION=$(ECO_TOP_BANK_RESULTS)/6_final.v SLVT_TOP=$(ECO_TOP_RESULTS)/6_final.v";; \
		four-state) command="env FOUR_STATE_DESIGN=designs/sdu_top_eco.json FOUR_STATE_SOURCES=build/eco/src \
			FOUR_STATE_OUT=$(ECO_TOP_CHECKS)/four_state sh tests/four_state.sh";; \
		esac; \
		echo "eco-checks: $$check"; \
		if $$command > $(ECO_TOP_CHECKS)/$$check.log 2>&1; then echo "eco-checks: $$check passed"; \
		else failed=$$((failed + 1)); echo "eco-checks: $$check failed"; tail -3 $(ECO_TOP_CHECKS)/$$check.log; fi; \
	done; \
	echo "eco-checks: $$failed of $(words $(ECO_CHECKS)) failed"; test $$failed -eq 0
