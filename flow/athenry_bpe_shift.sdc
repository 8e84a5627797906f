# Athenry-BPE scan shift mode, both clocks at 25 MHz

# Scan on
# Shift enable high, so every clock gate is open and every register takes its
# scan input. scan_mode passes the raw resets, which the tester holds inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Resets held
# scan_mode routes rst_n and hresetn straight to the reset pins, and the
# tester holds both inactive for the whole shift, so neither switches here.
set_case_analysis 1 [get_ports {rst_n hresetn}]

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, 40% of the shift period each way
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc port_budget {ports outside delay} {
    set inputs [get_ports -filter "direction == input" $ports]
    set outputs [get_ports -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay -add_delay $inputs
        set_input_delay {*}$outside -min 0.0 -add_delay $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay -add_delay $outputs
        set_output_delay {*}$outside -min 0.0 -add_delay $outputs
    }
}

# Core chains and the clk-side interfaces
port_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]} $core 16.0
port_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]} $core 16.0
port_budget {phy_* axi_* alloc_* rst_n} $core 16.0

# Fabric chain and the AHB side
port_budget {scan_in[11] scan_out[11]} $fabric 16.0
port_budget {ahb_* hresetn} $fabric 16.0

# Test controls
port_budget {scan_en scan_mode} $core 16.0
port_budget {scan_en scan_mode} $fabric 16.0

# Crossings between clk and hclk
# No chain mixes the clocks, so in shift only functional paths through the
# register bridge cross. They keep the bound of the functional mode.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# Slew
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
