# Athenry-BPE functional constraints, as the flow reads them (scan_en and scan_mode free)

# Clocks
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name hclk -period 16.0 [get_ports hclk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the registers (the nearest
# register once the tree is built), so only the offset of each port register
# from the mean and its derate come out of the budget.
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

# PHY, east edge
port_budget phy_* $core 7.8

# AXI4 read master, north edge
port_budget axi_* $core 5.4

# Allocation stream, west edge
port_budget alloc_* $core 6.6

# AHB-Lite slave and interrupt, south edge
port_budget ahb_* $fabric 6.4

# Scan ports
# scan_en and scan_mode reach registers and clock gates of both domains.
port_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]} $core 4.8
port_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]} $core 4.8
port_budget {scan_in[11] scan_out[11]} $fabric 4.8
port_budget {scan_en scan_mode} $core 4.8
port_budget {scan_en scan_mode} $fabric 4.8

# Crossings between clk and hclk
# Every such path goes through the register bridge, whose request, acknowledge
# and status pass two-flop synchronizers while address, data and response are
# held. We bound them to one core period, so held data has settled before the
# other side samples it, and leave hold to the synchronizers.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and hresetn assert asynchronously and are released through
# bpe_reset_sync, so only the assertion path from the pin needs a bound.
set_max_delay -ignore_clock_latency 12.0 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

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
