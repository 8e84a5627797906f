# Athenry-BPE industrial revision: the hold and slew ECO on the routed base database
include = "signoff/athenry_bpe.common.limits.toml"
design = "design.json"
patience = 4

# The base flow's folder and the ECO's own
[vars]
base = "build/flow"
eco = "build/eco"

[files]
synth = "$base/1_synth.v"
odb = "$eco/7_eco.odb"
gds = "$eco/7_eco.gds"

# Industrial targets
[timing]
max_slew_ns = 1.0              # data nets; clock nets 0.5 ns in the SDC

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.06, 0.36]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.06, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.36]

# Modes
[[mode]]
name = "func"
sdc = ["flow/athenry_bpe_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/athenry_bpe_eco_shift.sdc"]

# What the ECO leaves alone
# Signals route on met1 to met4, so met5 and its vias hold only the grid.
[frozen]
start = "$base/6_final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]

# ECO budgets against the 79,678 cells of the base database (run R24's routed
# layout, antenna diodes, taps and fill aside); recount when the base changes
[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / 79678"
max = 3.0

[[goal]]
figure = "eco_resized_moved_pct"
value = "100 * (cells_resized + cells_moved) / 79678"
max = 2.0

# SRAM macros of the kit
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the twelve chains stitched by the flow after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, released through bpe_reset_sync in their own domain"

# Clock and reset ports carry no interface prefix, so the specification's port
# entries leave out their driver; they take the same buf_2 as every other port.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "hresetn"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request_q", "u_regs.irq", "u_regs.reg_acknowledge", "u_regs.reg_core_ready"]
reason = "register bridge request and acknowledge, the interrupt and the core-ready status, each into a two-flop bpe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.reg_address", "u_ahb_bridge.reg_write", "u_ahb_bridge.reg_write_data"]
reason = "held by the bridge from its request until the synchronized acknowledge returns; the core reads them only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_read_data"]
to = ["u_ahb_bridge.ahb_hrdata"]
reason = "loaded at the clk edge that raises the core's acknowledge, from a read selection registered at the access one cycle earlier, and neither is reset, so it holds from the acknowledge until the cycle after the core accepts the next read request, which after a core reset waits for the bridge's request to fall; the bridge captures it only on the synchronized acknowledge while it still sees the core ready"

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "reads are whole 16-byte beats from aligned addresses, in bursts of at most 16 beats"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "axi_rlast"]
reason = "registers are word-wide, so the byte address bits are ignored; NONSEQ and SEQ start the same access; the read unit counts beats against ARLEN"

