# Flow settings of athenry_bpe by stage

# Floorplan
set utilization 0.45
set die_area_max 7250000.0
set aspect_ratio 1.5
set core_margin 10.0
set macro_halo 5.0
set channel_min 60.0
set channel_max 80.0
# Between the ring and the burst column, the read-port drivers of bank 1 and
# the nets from the interface strip up the column share one channel; at
# channel_max it overflowed beside the lowest macro (runs R7 and R8).
set column_channel 120.0
set tap_distance 14.0
# An SRAM whose top edge lies 0.8 um above a multiple of 6.9 um routes clean.
set macro_top_pitch 6.9
set macro_top_offset 0.8
set capture_distance 50.0
# A buf_8 gave the inv_16 pin drivers an input edge of 0.11 ns and their pins
# 44 to 46 ps on probe p42's placement; a buf_16 before a clkinv_16 gave 152
# of 196 pins 39 to 41 ps and the rest up to 46 ps. On run R22's routed
# layout the buf_16 inputs came from their registers at 0.5 to 1.15 ns, and
# a buf_16's edge grows with its input's (0.08 to 0.13 ns into 50 fF at the
# slow corner): the pin drivers' inputs were at about 0.10 ns and 93 pins
# ended over 40 ps by up to 2.9 ps. A bufbuf_16's four stages give the same
# edge (0.07 / 0.10 ns into 41 fF) from any input up to 1.8 ns, with 2.3 fF
# of input load in place of 13.3.
set pre_driver sky130_fd_sc_hd__bufbuf_16
# Burst column: the unit's cell area at placement density, grown by a
# quarter for repair buffers and the clock tree
set burst_growth 1.25
# Height of the routing passage between the burst interface strip and the
# halo of the lowest macros (about 60 tracks of met1 and met3)
set strip_passage 20.0

# Pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
# Least spacing of neighbouring pins on an edge
set pin_pitch_min 5.0

# Power grid
set grid_layers {met4 met5}
set strap_width 1.6
set strap_pitch_met4 60.0
set strap_pitch_met5 60.0

# Scan
set chains_core 11
set chains_fabric 1

# Placement and repair
# At 0.55 the logic packed into a band along the ring's west side and global
# routing did not converge there (run R3); the free area allows a lower
# target.
set place_density 0.42
set max_fanout 20

# Routing
set signal_layers {met1 met4}
set clock_layers {met3 met4}
