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

# Small-SDU floor
# 97% of the floor of the specification's Throughput section, 8 (8 + L) /
# (12 (ceil((s + L) / 16) + 0.5)) Gb/s capped at 10.67, for each figure of
# test=sdu_rates (SDUs of L bytes at offset s, fabric read latency n)
[[goal]]
figure = "bench_sdu_gbps_L4_s0_latency2"
min = 5.173

[[goal]]
figure = "bench_sdu_gbps_L8_s0_latency2"
min = 6.897

[[goal]]
figure = "bench_sdu_gbps_L16_s0_latency2"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L32_s2_latency2"
min = 7.390

[[goal]]
figure = "bench_sdu_gbps_L48_s0_latency2"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L64_s0_latency2"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L64_s2_latency2"
min = 8.465

[[goal]]
figure = "bench_sdu_gbps_L96_s2_latency2"
min = 8.967

[[goal]]
figure = "bench_sdu_gbps_L128_s0_latency2"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L256_s2_latency2"
min = 9.755

[[goal]]
figure = "bench_sdu_gbps_L4_s0_latency6"
min = 5.173

[[goal]]
figure = "bench_sdu_gbps_L8_s0_latency6"
min = 6.897

[[goal]]
figure = "bench_sdu_gbps_L16_s0_latency6"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L32_s2_latency6"
min = 7.390

[[goal]]
figure = "bench_sdu_gbps_L48_s0_latency6"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L64_s0_latency6"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L64_s2_latency6"
min = 8.465

[[goal]]
figure = "bench_sdu_gbps_L96_s2_latency6"
min = 8.967

[[goal]]
figure = "bench_sdu_gbps_L128_s0_latency6"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L256_s2_latency6"
min = 9.755

[[goal]]
figure = "bench_sdu_gbps_L4_s0_latency12"
min = 5.173

[[goal]]
figure = "bench_sdu_gbps_L8_s0_latency12"
min = 6.897

[[goal]]
figure = "bench_sdu_gbps_L16_s0_latency12"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L32_s2_latency12"
min = 7.390

[[goal]]
figure = "bench_sdu_gbps_L48_s0_latency12"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L64_s0_latency12"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L64_s2_latency12"
min = 8.465

[[goal]]
figure = "bench_sdu_gbps_L96_s2_latency12"
min = 8.967

[[goal]]
figure = "bench_sdu_gbps_L128_s0_latency12"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L256_s2_latency12"
min = 9.755

[[goal]]
figure = "bench_sdu_gbps_L4_s0_latency14"
min = 5.173

[[goal]]
figure = "bench_sdu_gbps_L8_s0_latency14"
min = 6.897

[[goal]]
figure = "bench_sdu_gbps_L16_s0_latency14"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L32_s2_latency14"
min = 7.390

[[goal]]
figure = "bench_sdu_gbps_L48_s0_latency14"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L64_s0_latency14"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L64_s2_latency14"
min = 8.465

[[goal]]
figure = "bench_sdu_gbps_L96_s2_latency14"
min = 8.967

[[goal]]
figure = "bench_sdu_gbps_L128_s0_latency14"
min = 10.346

[[goal]]
figure = "bench_sdu_gbps_L256_s2_latency14"
min = 9.755
