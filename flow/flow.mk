# Flow stages of athenry_bpe: ORFS synthesis, then our own OpenROAD stages

FLOW_BUILD ?= $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_VIEWS := $(foreach macro,$(MACROS),$(FLOW_BUILD)/macros/$(macro).lef $(FLOW_BUILD)/macros/$(macro).lib)
ORFS_RESULTS := $(FLOW_BUILD)/results/sky130hd/athenry_bpe/base
# Synthesis reads the top and the file list of design.json, not its bench
# section, so only those are hashed: a change to the bench's run list had
# made every stage of build r42 out of date.
DESIGN_FILES := $(FLOW_BUILD)/hash/design_files.txt
$(shell mkdir -p $(FLOW_BUILD)/hash && python3 -c "import json; d = json.load(open('design.json')); print(d['top']); print('\n'.join(d['files']))" > $(DESIGN_FILES).new && \
	if cmp -s $(DESIGN_FILES).new $(DESIGN_FILES); then rm $(DESIGN_FILES).new; else mv $(DESIGN_FILES).new $(DESIGN_FILES); fi)
RTL_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") $(DESIGN_FILES)
OPENROAD := openroad -threads 8 -no_init -exit
# Detailed routing takes most of a run's time, so its stages get the machine's
# cores (15) less one; the count is fixed so that runs repeat exactly. Runs up
# to R9 and probe r26 set 8 threads in load.tcl for these stages as well.
ROUTE_THREADS := 14
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Rebuilds by content
# A fresh checkout gives every file a new date, so targets are judged by the
# hash of their inputs instead. NAME.inputs holds that hash and is written on
# every make. It is dated at the epoch while it equals NAME.done, which the
# recipe writes when it succeeds, and dated now when it differs. Each stage
# hashes the .inputs of the stage before it, so a change reruns every later
# stage, and takes the database before it as an order-only prerequisite.
HASH := $(FLOW_BUILD)/hash
.PHONY: hash-check
hash-check:

%.inputs: hash-check
	+@mkdir -p $(@D)
	+@sha256sum $(filter-out hash-check,$^) | cut -d' ' -f1 | sha256sum > $@.new
	+@if cmp -s $@.new $*.done; then touch -d @0 $@.new; fi; mv $@.new $@

DONE = cp $< $(<:.inputs=.done)

# A build made before these hashes has no .done files, and every stage would
# run again. hash-adopt takes the outputs in FLOW_BUILD as built from the
# present inputs.
HASHED := macro_views synth floorplan scan_replace pdn global_place resize detail_place place_picture \
	cts cts_repair route route_detail route_repair route_polish route_close route_close_2 final klayout_tech gds

.PHONY: hash-adopt
hash-adopt: $(HASHED:%=$(HASH)/%.inputs)
	for file in $^; do cp $$file $${file%.inputs}.done; done

# Each stage reads the database before it and writes its own, with a log beside.
STAGE_COMMON := flow/load.tcl flow/settings.tcl flow/athenry_bpe.sdc

define stage
	@mkdir -p $(FLOW_BUILD)/logs
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(if $(2),FLOW_THREADS=$(2) openroad -threads $(2) -no_init -exit,$(OPENROAD)) flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
	$(DONE)
endef

.PHONY: macro-views synth floorplan place place-picture cts route final ci-place check-floorplan check-floorplan-bad

# Macro views
macro-views: $(MACRO_VIEWS)

$(HASH)/macro_views.inputs: flow/macro_views.tcl

$(MACRO_VIEWS) &: $(HASH)/macro_views.inputs
	tclsh flow/macro_views.tcl $(FLOW_BUILD)/macros
	$(DONE)

# Synthesis
# ORFS reads LIB_FILES for mapping only, so we give it the slow corner that
# setup is signed off at. Its own results go first, because ORFS judges them
# by date and would keep a netlist that our hash has found out of date.
synth: $(FLOW_BUILD)/1_synth.v

$(HASH)/synth.inputs: $(RTL_SOURCES) flow/config.mk flow/synth_keep.tcl flow/athenry_bpe.sdc $(HASH)/macro_views.inputs

$(FLOW_BUILD)/1_synth.v: $(HASH)/synth.inputs | $(MACRO_VIEWS)
	@mkdir -p $(FLOW_BUILD)
	rm -f $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $(ORFS_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
		FLOW_HOME=$(FLOW_HOME) LIB_FILES="$(SLOW_LIB) $(filter %.lib,$(abspath $(MACRO_VIEWS)))" \
		$(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -E "Number of cells|Chip area" $(FLOW_BUILD)/reports/sky130hd/athenry_bpe/base/synth_stat.txt | tail -2
	$(DONE)

# Floorplan, scan replacement and power grid
floorplan: $(FLOW_BUILD)/2_3_pdn.odb

$(HASH)/floorplan.inputs: flow/floorplan.tcl $(STAGE_COMMON) $(HASH)/synth.inputs

$(FLOW_BUILD)/2_1_floorplan.odb: $(HASH)/floorplan.inputs | $(FLOW_BUILD)/1_synth.v
	$(call stage,floorplan)

$(HASH)/scan_replace.inputs: flow/scan_replace.tcl $(STAGE_COMMON) $(HASH)/floorplan.inputs

$(FLOW_BUILD)/2_2_scan.odb: $(HASH)/scan_replace.inputs | $(FLOW_BUILD)/2_1_floorplan.odb
	$(call stage,scan_replace)

$(HASH)/pdn.inputs: flow/pdn.tcl $(STAGE_COMMON) $(HASH)/scan_replace.inputs

$(FLOW_BUILD)/2_3_pdn.odb: $(HASH)/pdn.inputs | $(FLOW_BUILD)/2_2_scan.odb
	$(call stage,pdn)

# Placement
place: $(FLOW_BUILD)/3_place.odb

$(HASH)/global_place.inputs: flow/global_place.tcl flow/fanout_tree.tcl flow/scan_stitch.tcl $(STAGE_COMMON) $(HASH)/pdn.inputs

$(FLOW_BUILD)/3_1_global_place.odb: $(HASH)/global_place.inputs | $(FLOW_BUILD)/2_3_pdn.odb
	$(call stage,global_place)

$(HASH)/resize.inputs: flow/resize.tcl $(STAGE_COMMON) $(HASH)/global_place.inputs

$(FLOW_BUILD)/3_2_resize.odb: $(HASH)/resize.inputs | $(FLOW_BUILD)/3_1_global_place.odb
	$(call stage,resize)

$(HASH)/detail_place.inputs: flow/detail_place.tcl $(STAGE_COMMON) $(HASH)/resize.inputs

$(FLOW_BUILD)/3_place.odb: $(HASH)/detail_place.inputs | $(FLOW_BUILD)/3_2_resize.odb
	$(call stage,detail_place)

# CI: synthesis through global placement, then the checks that must hold there
# (early sign-off in CI reads the same database)
FLOW_PLACED := $(FLOW_BUILD)/3_1_global_place.odb

ci-place: $(FLOW_BUILD)/3_1_global_place.odb flow/ci_checks.tcl
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ci_checks.log

# Floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/3_1_global_place.odb scripts/check_floorplan.tcl
	DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with one ring macro turned, one inner burst
# register moved into the logic, a descriptor cache register in the burst
# column and a row in the routing passage, which it must reject for exactly
# those.
check-floorplan-bad: $(FLOW_BUILD)/3_1_global_place.odb
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(OPENROAD) flow/make_bad_floorplan.tcl
	if DATABASE=$(FLOW_BUILD)/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_bad.log; then \
		echo "check_floorplan accepted a turned macro"; exit 1; fi
	grep "FAIL  ring bank .* is R0 (MX)" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep "FAIL  .* burst unit registers, .* 1 others outside the burst regions" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep "FAIL  routing passage .* 1 rows over the strip's width" $(FLOW_BUILD)/logs/check_floorplan_bad.log
	grep "FAIL  1 registers of other units in the burst regions" $(FLOW_BUILD)/logs/check_floorplan_bad.log

# Picture of the placed design
place-picture: $(FLOW_BUILD)/3_place.png

$(HASH)/place_picture.inputs: flow/layout_picture.py $(HASH)/detail_place.inputs

$(FLOW_BUILD)/3_place.png: $(HASH)/place_picture.inputs | $(FLOW_BUILD)/3_place.odb
	klayout -b -r flow/layout_picture.py -rd def=$(FLOW_BUILD)/3_place.def -rd png=$@ \
		-rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(filter %.lef,$(MACRO_VIEWS)))"
	$(DONE)

# Clock tree
cts: $(FLOW_BUILD)/4_cts.odb

$(HASH)/cts.inputs: flow/cts.tcl $(STAGE_COMMON) $(HASH)/detail_place.inputs

$(FLOW_BUILD)/4_1_cts.odb: $(HASH)/cts.inputs | $(FLOW_BUILD)/3_place.odb
	$(call stage,cts)

$(HASH)/cts_repair.inputs: flow/cts_repair.tcl flow/buffer_chains.tcl $(STAGE_COMMON) $(HASH)/cts.inputs

$(FLOW_BUILD)/4_cts.odb: $(HASH)/cts_repair.inputs | $(FLOW_BUILD)/4_1_cts.odb
	$(call stage,cts_repair)

# Routing and the final database
route: $(FLOW_BUILD)/5_route.odb

$(HASH)/route.inputs: flow/route.tcl flow/buffer_chains.tcl $(STAGE_COMMON) $(HASH)/cts_repair.inputs

$(FLOW_BUILD)/5_1_grt.odb: $(HASH)/route.inputs | $(FLOW_BUILD)/4_cts.odb
	@mkdir -p $(FLOW_BUILD)/reports
	$(call stage,route)

$(HASH)/route_detail.inputs: flow/route_detail.tcl $(STAGE_COMMON) $(HASH)/route.inputs

$(FLOW_BUILD)/5_route.odb: $(HASH)/route_detail.inputs | $(FLOW_BUILD)/5_1_grt.odb
	$(call stage,route_detail,$(ROUTE_THREADS))

# Repair on the detailed route, with the ECO's machinery
$(HASH)/route_repair.inputs: flow/route_repair.tcl flow/eco.tcl flow/buffer_chains.tcl flow/clock_trim.tcl flow/eco_wires.tcl flow/eco_route.tcl flow/extract.tcl $(STAGE_COMMON) $(HASH)/route_detail.inputs

$(FLOW_BUILD)/5_3_repair.odb: $(HASH)/route_repair.inputs | $(FLOW_BUILD)/5_route.odb
	$(call stage,route_repair,$(ROUTE_THREADS))

# Second repair on the first repair's route
$(HASH)/route_polish.inputs: flow/route_polish.tcl flow/eco.tcl flow/buffer_chains.tcl flow/clock_trim.tcl flow/eco_wires.tcl flow/eco_route.tcl flow/extract.tcl $(STAGE_COMMON) $(HASH)/route_repair.inputs

$(FLOW_BUILD)/5_4_polish.odb: $(HASH)/route_polish.inputs | $(FLOW_BUILD)/5_3_repair.odb
	$(call stage,route_polish,$(ROUTE_THREADS))

# Two closing repairs, each on the route before it
$(HASH)/route_close.inputs: flow/route_close.tcl flow/capture_delays.tcl flow/eco.tcl flow/buffer_chains.tcl flow/eco_wires.tcl flow/eco_route.tcl flow/extract.tcl $(STAGE_COMMON) $(HASH)/route_polish.inputs

$(FLOW_BUILD)/5_5_close.odb: $(HASH)/route_close.inputs | $(FLOW_BUILD)/5_4_polish.odb
	$(call stage,route_close,$(ROUTE_THREADS))

$(HASH)/route_close_2.inputs: $(HASH)/route_close.inputs

$(FLOW_BUILD)/5_6_close.odb: $(HASH)/route_close_2.inputs | $(FLOW_BUILD)/5_5_close.odb
	@mkdir -p $(FLOW_BUILD)/logs
	CLOSE_ROUND=2 FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_THREADS=$(ROUTE_THREADS) openroad -threads $(ROUTE_THREADS) -no_init -exit flow/route_close.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_close_2.log
	$(DONE)

final: $(FLOW_BUILD)/6_final.gds

# FINAL_START=5_route.odb takes the detailed route as it is, without the
# repair stage, for a sign-off of the route alone (run R9, whose repair
# stage's reroute did not end in the session).
FINAL_START ?= 5_6_close.odb
export FINAL_START
FINAL_AFTER := $(or $(if $(filter 5_route.odb,$(FINAL_START)),route_detail),$(if $(filter 5_3_repair.odb,$(FINAL_START)),route_repair),$(if $(filter 5_4_polish.odb,$(FINAL_START)),route_polish),$(if $(filter 5_5_close.odb,$(FINAL_START)),route_close),route_close_2)

$(HASH)/final.inputs: flow/final.tcl $(STAGE_COMMON) $(HASH)/$(FINAL_AFTER).inputs

$(FLOW_BUILD)/6_final.odb: $(HASH)/final.inputs | $(FLOW_BUILD)/$(FINAL_START)
	$(call stage,final)

# GDS: the DEF merged with the cell and SRAM layouts by ORFS's klayout script
KLAYOUT_TECH := $(FLOW_BUILD)/klayout.lyt
GDS_INPUTS := $(wildcard $(FLOW_HOME)/platforms/sky130hd/gds/*.gds) $(foreach macro,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

$(HASH)/klayout_tech.inputs: $(HASH)/macro_views.inputs

$(KLAYOUT_TECH): $(HASH)/klayout_tech.inputs | $(MACRO_VIEWS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--output $@ --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(filter %.lef,$(MACRO_VIEWS))) \
		--reference-dir $(abspath $(FLOW_BUILD))
	$(DONE)

$(HASH)/gds.inputs: $(HASH)/final.inputs $(HASH)/klayout_tech.inputs

$(FLOW_BUILD)/6_final.gds: $(HASH)/gds.inputs | $(FLOW_BUILD)/6_final.odb $(KLAYOUT_TECH)
	klayout -zz -rd design_name=athenry_bpe -rd in_def=$(abspath $(FLOW_BUILD))/6_final.def \
		-rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(KLAYOUT_TECH)) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py
	$(DONE)

# Hand-off views
# Each corner's SPEF and timing model come from a session of their own.
VIEWS ?= $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/athenry_bpe,.gds .lef .v _func.sdc _shift.sdc _slow.spef _typical.spef _fast.spef _slow.lib _typical.lib _fast.lib)
VIEW_RUN = FLOW_BUILD=$(abspath $(FLOW_BUILD)) VIEWS=$(abspath $(VIEWS)) $(OPENROAD) flow/views.tcl

.PHONY: views
views: $(VIEW_FILES)

$(VIEWS)/hash/slow.inputs $(VIEWS)/hash/typical.inputs $(VIEWS)/hash/fast.inputs: flow/views.tcl $(STAGE_COMMON) $(HASH)/final.inputs
$(VIEWS)/hash/shift.inputs: flow/views.tcl flow/athenry_bpe_shift.sdc $(STAGE_COMMON) $(HASH)/final.inputs

$(VIEWS)/athenry_bpe.lef $(VIEWS)/athenry_bpe.v $(VIEWS)/athenry_bpe_func.sdc $(VIEWS)/athenry_bpe_slow.spef $(VIEWS)/athenry_bpe_slow.lib &: $(VIEWS)/hash/slow.inputs | $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	VIEW_CORNER=slow $(VIEW_RUN) 2>&1 | tee $(VIEWS)/slow.log
	$(DONE)

$(VIEWS)/athenry_bpe_typical.spef $(VIEWS)/athenry_bpe_typical.lib &: $(VIEWS)/hash/typical.inputs | $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	VIEW_CORNER=typical $(VIEW_RUN) 2>&1 | tee $(VIEWS)/typical.log
	$(DONE)

$(VIEWS)/athenry_bpe_fast.spef $(VIEWS)/athenry_bpe_fast.lib &: $(VIEWS)/hash/fast.inputs | $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	VIEW_CORNER=fast $(VIEW_RUN) 2>&1 | tee $(VIEWS)/fast.log
	$(DONE)

$(VIEWS)/athenry_bpe_shift.sdc: $(VIEWS)/hash/shift.inputs | $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	VIEW_CORNER=slow VIEW_MODE=shift $(VIEW_RUN) 2>&1 | tee $(VIEWS)/shift.log
	$(DONE)

$(VIEWS)/hash/gds.inputs: $(HASH)/gds.inputs

$(VIEWS)/athenry_bpe.gds: $(VIEWS)/hash/gds.inputs | $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/6_final.gds $@
	$(DONE)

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
