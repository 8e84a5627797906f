# Athenry-BPE base revision: sign-off configuration that follows the implementation
include = "signoff/athenry_bpe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/athenry_bpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/athenry_bpe_shift.sdc"]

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
