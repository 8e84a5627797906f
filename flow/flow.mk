# Flow stages of athenry_bpe: ORFS synthesis, then our own OpenROAD stages

FLOW_BUILD ?= $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_VIEWS := $(foreach macro,$(MACROS),$(FLOW_BUILD)/macros/$(macro).lef $(FLOW_BUILD)/macros/$(macro).lib)
ORFS_RESULTS := $(FLOW_BUILD)/results/sky130hd/athenry_bpe/base
RTL_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") design.json
OPENROAD := openroad -threads 8 -no_init -exit
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Each stage reads the database before it and writes its own, with a log beside.
STAGE_COMMON := flow/load.tcl flow/settings.tcl flow/athenry_bpe.sdc

define stage
	@mkdir -p $(FLOW_BUILD)/logs
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
endef

.PHONY: macro-views synth floorplan place place-picture cts route final ci-place check-floorplan check-floorplan-bad

# Macro views
macro-views: $(MACRO_VIEWS)

$(MACRO_VIEWS) &: flow/macro_views.tcl
	tclsh flow/macro_views.tcl $(FLOW_BUILD)/macros

# Synthesis
# ORFS reads LIB_FILES for mapping only, so we give it the slow corner that
# setup is signed off at.
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(RTL_SOURCES) flow/config.mk flow/athenry_bpe.sdc $(MACRO_VIEWS)
	@mkdir -p $(FLOW_BUILD)
	$(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
		FLOW_HOME=$(FLOW_HOME) LIB_FILES="$(SLOW_LIB) $(filter %.lib,$(abspath $(MACRO_VIEWS)))" \
		$(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -E "Number of cells|Chip area" $(FLOW_BUILD)/reports/sky130hd/athenry_bpe/base/synth_stat.txt | tail -2

# Floorplan, scan replacement and power grid
floorplan: $(FLOW_BUILD)/2_3_pdn.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_COMMON)
	$(call stage,floorplan)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/scan_replace.tcl $(STAGE_COMMON)
	$(call stage,scan_replace)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb flow/pdn.tcl $(STAGE_COMMON)
	$(call stage,pdn)

# Placement
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(STAGE_COMMON)
	$(call stage,global_place)

$(FLOW_BUILD)/3_2_resize.odb: $(FLOW_BUILD)/3_1_global_place.odb flow/resize.tcl $(STAGE_COMMON)
	$(call stage,resize)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_2_resize.odb flow/detail_place.tcl $(STAGE_COMMON)
	$(call stage,detail_place)

# CI: synthesis through global placement, then the checks that must hold there
# (early sign-off in CI reads the same database)
FLOW_PLACED := $(FLOW_BUILD)/3_1_global_place.odb

ci-place: $(FLOW_BUILD)/3_1_global_place.odb flow/ci_checks.tcl
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ci_checks.log

# Floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/3_1_global_place.odb scripts/check_floorplan.tcl
	DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with one ring macro turned, which it must reject
# for exactly that macro.
check-floorplan-bad: $(FLOW_BUILD)/3_1_global_place.odb
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(OPENROAD) flow/make_bad_floorplan.tcl
	if DATABASE=$(FLOW_BUILD)/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_bad.log; then \
		echo "check_floorplan accepted a turned macro"; exit 1; fi
	grep "FAIL  ring bank .* is R0 (MX)" $(FLOW_BUILD)/logs/check_floorplan_bad.log

# Picture of the placed design
place-picture: $(FLOW_BUILD)/3_place.png

$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.odb flow/layout_picture.py
	klayout -b -r flow/layout_picture.py -rd def=$(FLOW_BUILD)/3_place.def -rd png=$@ \
		-rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(filter %.lef,$(MACRO_VIEWS)))"

# Clock tree
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_place.odb flow/cts.tcl $(STAGE_COMMON)
	$(call stage,cts)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_1_cts.odb flow/cts_repair.tcl $(STAGE_COMMON)
	$(call stage,cts_repair)

# Routing and the final database
route: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb flow/route.tcl $(STAGE_COMMON)
	@mkdir -p $(FLOW_BUILD)/reports
	$(call stage,route)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_grt.odb flow/route_detail.tcl $(STAGE_COMMON)
	$(call stage,route_detail)

final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_route.odb flow/final.tcl $(STAGE_COMMON)
	$(call stage,final)

# GDS: the DEF merged with the cell and SRAM layouts by ORFS's klayout script
KLAYOUT_TECH := $(FLOW_BUILD)/klayout.lyt
GDS_INPUTS := $(wildcard $(FLOW_HOME)/platforms/sky130hd/gds/*.gds) $(foreach macro,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

$(KLAYOUT_TECH): $(MACRO_VIEWS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--output $@ --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(filter %.lef,$(MACRO_VIEWS))) \
		--reference-dir $(abspath $(FLOW_BUILD))

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(KLAYOUT_TECH)
	klayout -zz -rd design_name=athenry_bpe -rd in_def=$(abspath $(FLOW_BUILD))/6_final.def \
		-rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(KLAYOUT_TECH)) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py

# Hand-off views
# Each corner's SPEF and timing model come from a session of their own.
VIEWS ?= $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/athenry_bpe,.gds .lef .v _func.sdc _shift.sdc _slow.spef _fast.spef _slow.lib _fast.lib)
VIEW_RUN = FLOW_BUILD=$(abspath $(FLOW_BUILD)) VIEWS=$(abspath $(VIEWS)) $(OPENROAD) flow/views.tcl

.PHONY: views
views: $(VIEW_FILES)

$(VIEWS)/athenry_bpe.lef $(VIEWS)/athenry_bpe.v $(VIEWS)/athenry_bpe_func.sdc $(VIEWS)/athenry_bpe_slow.spef $(VIEWS)/athenry_bpe_slow.lib &: $(FLOW_BUILD)/6_final.odb flow/views.tcl $(STAGE_COMMON)
	@mkdir -p $(VIEWS)
	VIEW_CORNER=slow $(VIEW_RUN) 2>&1 | tee $(VIEWS)/slow.log

$(VIEWS)/athenry_bpe_fast.spef $(VIEWS)/athenry_bpe_fast.lib &: $(FLOW_BUILD)/6_final.odb flow/views.tcl $(STAGE_COMMON)
	@mkdir -p $(VIEWS)
	VIEW_CORNER=fast $(VIEW_RUN) 2>&1 | tee $(VIEWS)/fast.log

$(VIEWS)/athenry_bpe_shift.sdc: $(FLOW_BUILD)/6_final.odb flow/views.tcl flow/athenry_bpe_shift.sdc $(STAGE_COMMON)
	@mkdir -p $(VIEWS)
	VIEW_CORNER=slow VIEW_MODE=shift $(VIEW_RUN) 2>&1 | tee $(VIEWS)/shift.log

$(VIEWS)/athenry_bpe.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Clock report
# Insertion, skew and port-register spread a corner at a time, on sign-off's
# extracted parasitics when they exist.
CLOCK_DATABASE ?= $(FLOW_BUILD)/6_final.odb
CLOCK_SPEF ?= $(BUILD)/signoff/full/parasitics

.PHONY: clock-report
clock-report: $(CLOCK_DATABASE) scripts/clock_report.tcl
	DATABASE=$< FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
		$(if $(wildcard $(CLOCK_SPEF)/ss_100C_1v60.spef),SPEF_SLOW=$(abspath $(CLOCK_SPEF))/ss_100C_1v60.spef SPEF_FAST=$(abspath $(CLOCK_SPEF))/ff_n40C_1v95.spef) \
		$(OPENROAD) scripts/clock_report.tcl
