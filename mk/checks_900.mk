# 900 MHz grade: the project's own checks

# Databases, views and sign-off runs of the grade
# Each can be given on the command line, to run the checks on other results.
# The partition's stages and its final database are named apart, because a
# late change keeps the floorplan and placement of the database that it
# starts from.
GRADE_CHECKS ?= $(GRADE_BUILD)/checks
GRADE_CHECK_BANK ?= $(B9_RESULTS)
GRADE_CHECK_BANK_FINAL ?= $(GRADE_CHECK_BANK)
GRADE_CHECK_VIEWS ?= $(B9_VIEWS)
GRADE_CHECK_TOP ?= $(T9_RESULTS)/eco
GRADE_CHECK_BANK_SIGNOFF ?= build/signoff/sdu_bank_900
GRADE_CHECK_TOP_SIGNOFF ?= $(T9_SIGNOFF_OUT)

# Constraints, budgets and sources of the grade
GRADE_CHECK_BANK_CONFIG ?= signoff/sdu_bank_900.toml
GRADE_CHECK_BANK_SDC ?= constraints/sdu_bank_900.sdc
GRADE_CHECK_TOP_SDC ?= constraints/sdu_top_900.sdc
GRADE_CHECK_DESIGN ?= designs/sdu_top_900.json
GRADE_CHECK_SOURCES ?= $(GRADE_SRC)

# The 850 MHz partition's abstract and top, whose pins and sites the grade keeps
GRADE_CHECK_FROZEN_VIEWS ?= $(BANK_VIEWS)
GRADE_CHECK_FROZEN_TOP ?= build/flow_top/results/asap7/sdu_top/eco/6_final.def

# Partition sites, die area and top pins against the 850 MHz top
SITES_REFERENCE ?= $(GRADE_CHECK_FROZEN_TOP)
SITES_DEF ?= $(GRADE_CHECK_TOP)/6_final.def

.PHONY: grade-top-sites grade-top-sites-bad grade-checks
grade-top-sites:
	@mkdir -p $(TARGETS_BUILD)
	@name="top sites"; log=$(TARGETS_BUILD)/top_sites.log; \
	$(PYTHON_EXE) tests/top_sites.py --reference $(SITES_REFERENCE) --design $(SITES_DEF) 2>&1 | tee $$log; \
	status=$${PIPESTATUS[0]}; $(TARGETS_VERDICT)

# Show that the comparison passes a top against itself and fails on u_bank1
# moved east by one site
grade-top-sites-bad:
	@mkdir -p $(TARGETS_BUILD)
	@log=$(TARGETS_BUILD)/top_sites_same.log; \
	$(PYTHON_EXE) tests/top_sites.py --reference tests/cases/top_sites_reference.def \
		--design tests/cases/top_sites_reference.def > $$log 2>&1 || \
		{ cat $$log; echo "top sites: the check failed a top against itself"; exit 1; }
	@name="top sites"; log=$(TARGETS_BUILD)/top_sites_bad.log; reason='^sites: u_bank1 differs: .* design \( 146\.934 101\.520 \) N$$'; \
	$(PYTHON_EXE) tests/top_sites.py --reference tests/cases/top_sites_reference.def \
		--design tests/cases/top_sites_moved.def 2>&1 | tee $$log; \
	status=$${PIPESTATUS[0]}; $(TARGETS_REJECTED)

# The checks of eco-checks (mk/eco_top.mk), with those of the floorplan,
# channels, utilization, both levels' scan chains and the abstract's pins, on
# the grade's databases and sign-off runs, with their logs under GRADE_CHECKS
# The limits are the 850 MHz ones but for the port budgets, which come from
# the grade's sign-off configuration. The floorplan check reads the 850 MHz
# partition's settings, which the grade's configuration includes unchanged.
GRADE_CHECK_NAMES := flat-timing clock-insertion port-budgets port-budgets-ff sram-inputs timing-paths slvt \
	channels utilization floorplan scan-flush-bank scan-flush-top four-state lef-pins top-sites
GRADE_CHECK_MAKE = $(MAKE) --no-print-directory
GRADE_CHECK_TARGETS = TARGETS_BUILD=$(GRADE_CHECKS)/targets
GRADE_CHECK_FLAT = TOP_SIGNOFF_OUT=$(GRADE_CHECK_TOP_SIGNOFF) BANK_SIGNOFF_OUT=$(GRADE_CHECK_BANK_SIGNOFF) \
	TOP_BUILD=$(GRADE_CHECKS) FLAT_TOP=$(GRADE_CHECK_TOP_SIGNOFF) FLAT_BANK=$(GRADE_CHECK_BANK_SIGNOFF) \
	FLAT_SDC=$(GRADE_CHECK_TOP_SDC) FLAT_BANK_SDC=$(GRADE_CHECK_BANK_SDC) \
	TARGETS_BANK_CONFIG=$(GRADE_CHECK_BANK_CONFIG) $(GRADE_CHECK_TARGETS)
GRADE_CHECK_SCAN = SCAN_BUILD=$(GRADE_CHECKS)/scan SCAN_BANK_NETLIST=$(GRADE_CHECK_BANK_FINAL)/6_final.v \
	SCAN_TOP_NETLIST=$(GRADE_CHECK_TOP)/6_final.v

grade-checks:
	@mkdir -p $(GRADE_CHECKS); passed=0; failed=0; \
	for check in $(GRADE_CHECK_NAMES); do \
		case $$check in \
		flat-timing) command="$(GRADE_CHECK_MAKE) top-flat-timing $(GRADE_CHECK_FLAT)";; \
		clock-insertion) command="$(GRADE_CHECK_MAKE) top-clock-insertion $(GRADE_CHECK_FLAT)";; \
		port-budgets) command="$(GRADE_CHECK_MAKE) check-port-budgets $(GRADE_CHECK_FLAT)";; \
		port-budgets-ff) command="$(GRADE_CHECK_MAKE) check-port-budgets-ff $(GRADE_CHECK_FLAT)";; \
		sram-inputs) command="$(GRADE_CHECK_MAKE) sram-inputs $(GRADE_CHECK_FLAT)";; \
		timing-paths) command="$(GRADE_CHECK_MAKE) timing-paths $(GRADE_CHECK_FLAT) PATHS_VIEWS=$(GRADE_CHECK_VIEWS)";; \
		slvt) command="$(GRADE_CHECK_MAKE) check-slvt $(GRADE_CHECK_TARGETS) \
			SLVT_PARTITION=$(GRADE_CHECK_BANK_FINAL)/6_final.v SLVT_TOP=$(GRADE_CHECK_TOP)/6_final.v";; \
		channels) command="$(GRADE_CHECK_MAKE) top-channels CHANNELS_DEF=$(GRADE_CHECK_TOP)/6_final.def \
			CHANNELS_LEF=$(GRADE_CHECK_VIEWS)/sdu_bank.lef";; \
		utilization) command="$(GRADE_CHECK_MAKE) check-utilization $(GRADE_CHECK_TARGETS) \
			UTIL_SYNTH=$(GRADE_CHECK_BANK)/1_synth.odb UTIL_FLOORPLAN=$(GRADE_CHECK_BANK)/2_floorplan.odb \
			UTIL_FINAL=$(GRADE_CHECK_BANK_FINAL)/6_final.odb";; \
		floorplan) command="$(call bank_check_floorplan,$(GRADE_CHECK_BANK))";; \
		scan-flush-bank) command="$(GRADE_CHECK_MAKE) scan-flush-bank $(GRADE_CHECK_SCAN)";; \
		scan-flush-top) command="$(GRADE_CHECK_MAKE) scan-flush-top $(GRADE_CHECK_SCAN)";; \
		four-state) command="env FOUR_STATE_DESIGN=$(GRADE_CHECK_DESIGN) FOUR_STATE_SOURCES=$(GRADE_CHECK_SOURCES) \
			FOUR_STATE_OUT=$(GRADE_CHECKS)/four_state sh tests/four_state.sh";; \
		lef-pins) command="$(GRADE_CHECK_MAKE) eco-lef-pins ECO_TOP_BANK_FROZEN_VIEWS=$(GRADE_CHECK_FROZEN_VIEWS) \
			ECO_TOP_BANK_VIEWS=$(GRADE_CHECK_VIEWS)";; \
		top-sites) command="$(GRADE_CHECK_MAKE) grade-top-sites $(GRADE_CHECK_TARGETS) \
			SITES_REFERENCE=$(GRADE_CHECK_FROZEN_TOP) SITES_DEF=$(GRADE_CHECK_TOP)/6_final.def";; \
		*) echo "grade-checks: no command for $$check"; exit 1;; \
		esac; \
		echo "grade-checks: $$check"; \
		if $$command > $(GRADE_CHECKS)/$$check.log 2>&1; then passed=$$((passed + 1)); echo "grade-checks: $$check passed"; \
		else failed=$$((failed + 1)); echo "grade-checks: $$check failed"; tail -3 $(GRADE_CHECKS)/$$check.log; fi; \
	done; \
	echo "grade-checks: $$passed passed, $$failed failed, of $(words $(GRADE_CHECK_NAMES))"; test $$failed -eq 0
