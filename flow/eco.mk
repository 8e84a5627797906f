# Industrial revision: the hold and slew ECO on the base's routed database, its GDS and sign-off

ECO_BUILD ?= $(BUILD)/eco
ECO_CONFIG := signoff/athenry_bpe_eco.toml
ECO_STAGE = FLOW_BUILD=$(abspath $(FLOW_BUILD)) ECO_BUILD=$(abspath $(ECO_BUILD)) $(OPENROAD)

.PHONY: eco eco-signoff hold-buffer-share hold-buffer-share-bad

eco: $(ECO_BUILD)/7_eco.gds

$(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.v &: $(FLOW_BUILD)/6_final.odb flow/eco.tcl flow/buffer_chains.tcl flow/eco_wires.tcl flow/eco_route.tcl flow/extract.tcl flow/athenry_bpe_eco.sdc $(STAGE_COMMON)
	@mkdir -p $(ECO_BUILD)
	$(ECO_STAGE) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/eco.log

# GDS
# The layer file finds its LEFs relative to the DEF, so the ECO has its own.
$(ECO_BUILD)/klayout.lyt: $(MACRO_VIEWS)
	@mkdir -p $(ECO_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--output $@ --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(filter %.lef,$(MACRO_VIEWS))) \
		--reference-dir $(abspath $(ECO_BUILD))

$(ECO_BUILD)/7_eco.gds: $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/klayout.lyt
	klayout -zz -rd design_name=athenry_bpe -rd in_def=$(abspath $(ECO_BUILD))/7_eco.def \
		-rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(ECO_BUILD))/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py

# Hand-off views of the revision
# The same script as the base's views, one corner a session, on the
# revision's database and SDC. The LEF is written again although outline,
# pins and grid are the base's.
ECO_VIEWS ?= $(ECO_BUILD)/views
ECO_VIEW_RUN = VIEW_REVISION=athenry_bpe_eco VIEW_DATABASE=$(abspath $(ECO_BUILD))/7_eco.odb FLOW_BUILD=$(abspath $(FLOW_BUILD)) VIEWS=$(abspath $(ECO_VIEWS)) $(OPENROAD) flow/views.tcl
ECO_VIEW_INPUTS := $(ECO_BUILD)/7_eco.odb flow/views.tcl flow/athenry_bpe_eco_func.sdc flow/athenry_bpe_eco_shift.sdc $(STAGE_COMMON)

.PHONY: eco-views
eco-views: $(addprefix $(ECO_VIEWS)/athenry_bpe_eco,.gds .lef .v _func.sdc _shift.sdc _slow.spef _typical.spef _fast.spef _slow.lib _typical.lib _fast.lib)

$(ECO_VIEWS)/athenry_bpe_eco.lef $(ECO_VIEWS)/athenry_bpe_eco.v $(ECO_VIEWS)/athenry_bpe_eco_func.sdc $(ECO_VIEWS)/athenry_bpe_eco_slow.spef $(ECO_VIEWS)/athenry_bpe_eco_slow.lib &: $(ECO_VIEW_INPUTS)
	@mkdir -p $(ECO_VIEWS)
	VIEW_CORNER=slow $(ECO_VIEW_RUN) 2>&1 | tee $(ECO_VIEWS)/slow.log

$(ECO_VIEWS)/athenry_bpe_eco_typical.spef $(ECO_VIEWS)/athenry_bpe_eco_typical.lib &: $(ECO_VIEW_INPUTS)
	@mkdir -p $(ECO_VIEWS)
	VIEW_CORNER=typical $(ECO_VIEW_RUN) 2>&1 | tee $(ECO_VIEWS)/typical.log

$(ECO_VIEWS)/athenry_bpe_eco_fast.spef $(ECO_VIEWS)/athenry_bpe_eco_fast.lib &: $(ECO_VIEW_INPUTS)
	@mkdir -p $(ECO_VIEWS)
	VIEW_CORNER=fast $(ECO_VIEW_RUN) 2>&1 | tee $(ECO_VIEWS)/fast.log

$(ECO_VIEWS)/athenry_bpe_eco_shift.sdc: $(ECO_VIEW_INPUTS)
	@mkdir -p $(ECO_VIEWS)
	VIEW_CORNER=slow VIEW_MODE=shift $(ECO_VIEW_RUN) 2>&1 | tee $(ECO_VIEWS)/shift.log

$(ECO_VIEWS)/athenry_bpe_eco.gds: $(ECO_BUILD)/7_eco.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

# Sign-off of the revision, and the hold-buffer target that it does not measure
eco-signoff: eco
	status=0; \
	signoff run $(ECO_CONFIG) -D base=$(FLOW_BUILD) -D eco=$(ECO_BUILD) --out $(BUILD)/signoff/eco || status=1; \
	$(MAKE) --no-print-directory hold-buffer-share || { echo "FAIL  hold-buffer-share"; status=1; }; \
	exit $$status

hold-buffer-share: $(ECO_BUILD)/7_eco.odb scripts/hold_buffer_share.tcl
	DATABASE=$< BASE_DATABASE=$(FLOW_BUILD)/6_final.odb ECO_CONFIG=$(ECO_CONFIG) $(OPENROAD) scripts/hold_buffer_share.tcl

# The check must fail on a copy of the revision with 8% of its cell area added
# as hold-named delay cells, and on a database that is not there.
hold-buffer-share-bad: $(ECO_BUILD)/7_eco.odb scripts/hold_buffer_share.tcl flow/eco_bad_hold.tcl
	DATABASE=$< BAD_DATABASE=$(ECO_BUILD)/hold_bad.odb $(OPENROAD) flow/eco_bad_hold.tcl
	! DATABASE=$(ECO_BUILD)/hold_bad.odb $(OPENROAD) scripts/hold_buffer_share.tcl > $(ECO_BUILD)/hold_bad.log
	grep -q "^FAIL  hold buffers are" $(ECO_BUILD)/hold_bad.log
	! DATABASE=$(ECO_BUILD)/missing.odb $(OPENROAD) scripts/hold_buffer_share.tcl > $(ECO_BUILD)/hold_missing.log
	grep -q "^FAIL  the check cannot run" $(ECO_BUILD)/hold_missing.log
	sed 's|/ [0-9][0-9]*"|/ 1"|' $(ECO_CONFIG) > $(ECO_BUILD)/bad_budget.toml
	! DATABASE=$< BASE_DATABASE=$(FLOW_BUILD)/6_final.odb ECO_CONFIG=$(ECO_BUILD)/bad_budget.toml $(OPENROAD) scripts/hold_buffer_share.tcl > $(ECO_BUILD)/hold_bad_budget.log
	grep -q "^FAIL  the ECO budgets of" $(ECO_BUILD)/hold_bad_budget.log
	@echo "hold-buffer-share-bad: the padded copy, the missing database and the miscounted budget all failed"
