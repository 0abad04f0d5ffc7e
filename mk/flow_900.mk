# 900 MHz grade: sources and the partition's flow
#
# The grade is a new implementation of the late change's function. Its
# sources are a copy of rtl/ with the late change's patches applied, made by
# the same recipe as make eco-rtl in a folder of the grade's own, so that the
# 850 MHz chains, which rewrite build/eco, never pull sources from under it.

GRADE_BUILD := build/grade_900
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_VERIFY := $(GRADE_BUILD)/verify

.PHONY: grade-src grade-cases

# Patched sources of the grade
# They are made in a scratch folder and copied over the last ones only where
# their content differs, so that the top's flow, which goes by dates, sees
# unchanged sources as unchanged.
# Each run patches in a scratch folder of its own, since several chains can
# ask for the sources at once.
grade-src:
	@scratch=$(GRADE_BUILD)/src.$$$$; \
	$(MAKE) --no-print-directory eco-rtl ECO_BUILD=$(GRADE_BUILD) ECO_SRC=$$scratch || exit 1; \
	mkdir -p $(GRADE_SRC) && rsync -rc --delete $$scratch/ $(GRADE_SRC)/; status=$$?; \
	rm -rf $$scratch; exit $$status

# Cases of the patched model, which the grade's bench runs read
grade-cases:
	@$(MAKE) --no-print-directory eco-cases ECO_BUILD=$(GRADE_BUILD) ECO_SRC=$(GRADE_SRC) \
		ECO_VERIFY_BUILD=$(GRADE_VERIFY)

# Partition flow
# The same stages as the 850 MHz partition (mk/flow.mk), each redone only
# when the content of its inputs changes, in build/flow_900.
B9_BUILD := build/flow_900
B9_CONFIG := $(abspath flow/sdu_bank_900/config.mk)
B9_RESULTS := $(B9_BUILD)/results/asap7/sdu_bank/base
B9_LOGS := $(B9_BUILD)/logs/asap7/sdu_bank/base
B9_KEYS := $(B9_BUILD)/sdu_bank
B9_RTL = $(addprefix $(GRADE_SRC)/,$(filter-out rtl/macros/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/sdu_bank.json 2>/dev/null)))
B9_VIEWS := build/sdu_bank_900/views

ORFS_B9 = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(B9_CONFIG) WORK_HOME=$(abspath $(B9_BUILD)) \
	BANK_RTL="$(abspath $(B9_RTL))"

B9_SYNTH_INPUTS = $(B9_RTL) constraints/sdu_bank_900.sdc flow/sdu_bank_900/config.mk flow/sdu_bank/config.mk \
	flow/common/scan_swap.tcl flow/common/register_arrays.tcl
B9_FLOORPLAN_INPUTS = $(B9_KEYS)/synth.key flow/sdu_bank/outline.mk \
	flow/sdu_bank/pins.tcl flow/sdu_bank/macros.tcl flow/sdu_bank/pdn.tcl \
	flow/common/pins.tcl
B9_PLACE_INPUTS = $(B9_KEYS)/floorplan.key flow/sdu_bank/post_global_place.tcl \
	flow/sdu_bank/post_detail_place.tcl \
	flow/common/spares.tcl flow/common/scan_stitch.tcl
B9_CTS_INPUTS = $(B9_KEYS)/place.key flow/sdu_bank/closure.mk \
	flow/sdu_bank/pre_cts.tcl flow/sdu_bank/post_cts.tcl \
	flow/common/macro_clocks.tcl flow/common/repair_count.tcl
B9_GRT_INPUTS = $(B9_KEYS)/cts.key flow/sdu_bank/pre_global_route.tcl \
	flow/sdu_bank/post_global_route.tcl
B9_ROUTE_INPUTS = $(B9_KEYS)/grt.key
B9_FINAL_INPUTS = $(B9_KEYS)/route.key flow/sdu_bank/post_final_report.tcl \
	flow/sdu_bank/pre_final_report.tcl flow/common/via_widths.tcl \
	flow/common/report_figures.tcl
B9_VIEWS_INPUTS = $(B9_KEYS)/final.key flow/common/write_views.tcl

$(B9_KEYS)/synth.key: grade-src
	$(call update_key,$(B9_SYNTH_INPUTS))

$(B9_KEYS)/floorplan.key: $(B9_KEYS)/synth.key flow-force
	$(call update_key,$(B9_FLOORPLAN_INPUTS))

$(B9_KEYS)/place.key: $(B9_KEYS)/floorplan.key flow-force
	$(call update_key,$(B9_PLACE_INPUTS))

$(B9_KEYS)/cts.key: $(B9_KEYS)/place.key flow-force
	$(call update_key,$(B9_CTS_INPUTS))

$(B9_KEYS)/grt.key: $(B9_KEYS)/cts.key flow-force
	$(call update_key,$(B9_GRT_INPUTS))

$(B9_KEYS)/route.key: $(B9_KEYS)/grt.key flow-force
	$(call update_key,$(B9_ROUTE_INPUTS))

$(B9_KEYS)/final.key: $(B9_KEYS)/route.key flow-force
	$(call update_key,$(B9_FINAL_INPUTS))

$(B9_KEYS)/views.key: $(B9_KEYS)/final.key flow-force
	$(call update_key,$(B9_VIEWS_INPUTS))

$(B9_RESULTS)/1_synth.odb: $(B9_KEYS)/synth.key
	$(ORFS_B9) clean_synth
	$(ORFS_B9) do-yosys-canonicalize do-yosys do-1_synth

$(B9_RESULTS)/2_floorplan.odb: $(B9_KEYS)/floorplan.key $(B9_RESULTS)/1_synth.odb
	$(ORFS_B9) do-floorplan

$(B9_RESULTS)/3_place.odb: $(B9_KEYS)/place.key $(B9_RESULTS)/2_floorplan.odb
	$(ORFS_B9) do-place

$(B9_RESULTS)/4_cts.odb: $(B9_KEYS)/cts.key $(B9_RESULTS)/3_place.odb
	$(ORFS_B9) do-cts

$(B9_RESULTS)/5_1_grt.odb: $(B9_KEYS)/grt.key $(B9_RESULTS)/4_cts.odb
	$(ORFS_B9) do-grt

$(B9_RESULTS)/5_route.odb: $(B9_KEYS)/route.key $(B9_RESULTS)/5_1_grt.odb
	$(ORFS_B9) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(B9_RESULTS)/6_final.odb: $(B9_KEYS)/final.key $(B9_RESULTS)/5_route.odb
	$(ORFS_B9) do-finish PRE_FINAL_REPORT_TCL=$(abspath flow/sdu_bank/pre_final_report.tcl)

$(B9_RESULTS)/6_final.gds: $(B9_RESULTS)/6_final.odb
	$(ORFS_B9) do-gds

$(B9_VIEWS)/sdu_bank.lef: $(B9_KEYS)/views.key $(B9_RESULTS)/6_final.gds
	rm -f $(B9_VIEWS)/sdu_bank*.lib $@
	$(ORFS_B9) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_slow \
		VIEW_CORNER=slow VIEW_DIR=$(abspath $(B9_VIEWS))
	$(ORFS_B9) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_typical \
		VIEW_CORNER=typical VIEW_DIR=$(abspath $(B9_VIEWS))
	$(ORFS_B9) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_fast \
		VIEW_CORNER=fast VIEW_DIR=$(abspath $(B9_VIEWS)) VIEW_LEF=1

.PHONY: bank900-synth bank900-floorplan bank900-place bank900-cts bank900-grt bank900-route bank900-final bank900-views
bank900-synth: $(B9_RESULTS)/1_synth.odb
bank900-floorplan: $(B9_RESULTS)/2_floorplan.odb
bank900-place: $(B9_RESULTS)/3_place.odb
bank900-cts: $(B9_RESULTS)/4_cts.odb
bank900-grt: $(B9_RESULTS)/5_1_grt.odb
bank900-route: $(B9_RESULTS)/5_route.odb
bank900-final: $(B9_RESULTS)/6_final.gds
bank900-views: $(B9_VIEWS)/sdu_bank.lef

# Cells, area, Vt shares and slack at global placement and after legalization
.PHONY: bank900-report
bank900-report: $(B9_RESULTS)/3_place.odb
	for stage in 3_3_place_gp 3_place; do \
		$(ORFS_B9) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) \
			RUN_LOG_NAME_STEM=report_$$stage CHECK_ODB=$$stage.odb CHECK_MODE=func || exit 1; \
	done

# Sign-off of the grade's partition
bank900-signoff: bank900-views grade-cases
	signoff run signoff/sdu_bank_900.toml --out build/signoff/sdu_bank_900 -j 4 $(SIGNOFF_RECORD)
.PHONY: bank900-signoff
