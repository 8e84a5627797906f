# OpenROAD-flow-scripts settings for the synthesis of athenry_bpe

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MACRO_VIEWS := $(WORK_HOME)/macros

export DESIGN_NAME = athenry_bpe
export DESIGN_NICKNAME = athenry_bpe
export PLATFORM = sky130hd
export NUM_CORES = 8

# Sources, in the order of design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(REPO)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(REPO)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO)/flow/athenry_bpe.sdc
export SYNTH_CANONICALIZE_TCL = $(REPO)/flow/synth_keep.tcl

# SRAM macros, run-time views from flow/macro_views.tcl
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib

# Mapping
# ABC's area script maps for delay against the slow corner. The kit's adder
# cells and the ABC pass inside Yosys's synth are left out, because on
# sky130hd they give slower logic at this size. State registers keep their
# RTL encoding, because sign-off pairs each flop with its RTL register by name
# and found no partner for recoded ones.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 12000
