# Scan shift on the final netlist and the four-state reset check on the RTL
.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

BUILD ?= build
NETLIST ?= $(FLOW_BUILD)/6_final.v
SIMTEST := $(BUILD)/simtest

scan-shift:
	scripts/scan_shift.sh $(NETLIST) $(SIMTEST)/scan

# Three copies of the netlist, each with chain 3 broken. A scan input moved to
# its middle register's D net must fail the trace, and a scan enable tied low
# there, which the trace cannot see, must fail the shift. A scan_out gate whose
# scan_mode input is tied high must fail the functional-mode check.
scan-shift-bad:
	mkdir -p $(SIMTEST)/bad
	python3 scripts/scan_chains.py $(NETLIST) --members $(SIMTEST)/bad/members.txt > /dev/null || true
	python3 scripts/scan_break.py $(NETLIST) $(SIMTEST)/bad/members.txt 3 scd $(SIMTEST)/bad/scd.v
	python3 scripts/scan_break.py $(NETLIST) $(SIMTEST)/bad/members.txt 3 sce $(SIMTEST)/bad/sce.v
	python3 scripts/scan_break.py $(NETLIST) $(SIMTEST)/bad/members.txt 3 gate $(SIMTEST)/bad/gate.v
	! scripts/scan_shift.sh $(SIMTEST)/bad/scd.v $(SIMTEST)/bad/scd
	grep -q '^chain  3 .*broken' $(SIMTEST)/bad/scd/trace.log
	! scripts/scan_shift.sh $(SIMTEST)/bad/sce.v $(SIMTEST)/bad/sce
	grep -q '^chain  3 .*ok$$' $(SIMTEST)/bad/sce/trace.log
	grep -q '^chain  3 .*FAIL$$' $(SIMTEST)/bad/sce/shift.log
	! scripts/scan_shift.sh $(SIMTEST)/bad/gate.v $(SIMTEST)/bad/gate
	grep -q '^scan_mode 0 .*FAIL$$' $(SIMTEST)/bad/gate/shift.log
	@echo "scan-shift-bad: every broken copy failed"

reset-x:
	scripts/reset_x.sh $(SIMTEST)/reset

# rst_n is never asserted, so the core registers keep their unknown start.
reset-x-bad:
	! scripts/reset_x.sh $(SIMTEST)/reset_bad +fault=no_core_reset
	grep -q 'alloc_ready=x' $(SIMTEST)/reset_bad/reset.log
	@echo "reset-x-bad: the run without a core reset failed"
