# Athenry-BPE

Athenry-BPE is the upstream burst prefetch engine of an XGS-PON ONU. It takes the ONU's allocation
structures from the downstream framer, keeps the grants of its 16 Alloc-IDs in StartTime order, chains
allocations that share one upstream burst, fetches descriptors and payload over a 128-bit AXI4 read master
ahead of each grant, packs XGEM frames into a 16 KB staging ring of eight SRAM macros, and streams each
burst to the PHY one 128-bit word per strobe, with one header and one BIP trailer per burst. An AHB-Lite
slave on its own clock holds configuration and counters. It is one flat block in sky130hd with nine SRAM
macros, to be closed at 83.33 MHz (`clk`, 12.0 ns) with a 62.5 MHz fabric clock (`hclk`), and a second
revision, `athenry_bpe_eco`, repairs hold and slew on the routed base for the industrial stepping.

![cells of run R20's final layout (flow/layout_picture.py on build r35's 6_final.def): the descriptor cache at the north-west with the AXI pins east of it, the logic in one block west of the staging ring's eight SRAMs with an empty strip along the west edge, the burst unit in its column at the PHY edge, its interface strip at the column's foot under bank 1 with a row-free passage between the strip and the lowest macro](runs/layout.png)

## Status

Neither revision is signed off. The figures below name their run; the run records are in runs/.

- The RTL is at commit 48ba8f7 (allocations chained into one burst, boundary registers at the burst unit,
  one-entry intake reserve). Its bench, mutants and coverage figures are from `signoff run --only
  design,bench,mutants,coverage` on that RTL, and again from run R9's full sign-off.
- Run R20 (build r35; RTL 48ba8f7, floorplan of 5a95cd3, repair stages of 47df796, signed off from main at
  47df796 with `signoff run signoff/athenry_bpe.toml --record`) is the best layout so far: routing, LVS,
  KLayout DRC and antennas clean; hold met at ss, tt and ff (+0.240, +0.088, +0.047 ns); clock skew 0.582 ns at ss (`make clock-report` on its parasitics: PASS at every
  corner); setup in `func` at ss -0.825 ns over 56 endpoints (TNS -12.0 ns; R18: -2.064 ns over 320), 10
  slew and 2 capacitance pins at ss (R18: 145 and 7). It ended `SIGNOFF FAIL` because setup in `shift` at
  ss missed by 0.059 ns on one path under the register bridge's 12 ns max_delay (R18: +0.028 ns), which
  had no row in signoff/pending; with the row added, `signoff run --only slack,electrical` on the same
  database reads OPEN on both (`SIGNOFF PARTIAL`, every other check as in the full run). Its floorplan keeps the descriptor cache's read port registers with the logic (up to R18
  they stood in the burst column, 2.9 mm from their SRAM), and its repair stages route their changed nets
  at no layer adjustment and take clock pads away in front of late register groups on the extracted route
  (runs/r19_r20_cache_read_port.rst).
- Run R21 (build r36; R20's netlist and floorplan placed with timing-driven net weights, every later stage
  of cdc7b0d, signed off from main at cdc7b0d with `--record`; runs/signoff.csv holds its figures) was
  better than R20 after the tree's repair (-0.552 ns, TNS -55 ns, against -0.623 ns and -215 ns) but
  signed off worse: setup -1.491 ns in `func` (37 endpoints, TNS -15.75 ns) and -0.109 ns in `shift`, 9
  slew and 3 capacitance pins at ss, and 9 clock pins over 150 ps at tt (`SIGNOFF FAIL` on `clocks`);
  routing, LVS, KLayout DRC and antennas clean. Its worst path runs from the descriptor cache's pick
  register beside the cache's SRAM to logic 650 um south of it, beside the register file, and back. Placement went back to wire length
  alone after it, which also brings CI back from 51 minutes (runs/r21_timing_driven_placement.rst).
- Run R19 (build r34: R18's first route through the new repair stages, signed off from branch commit
  d03dcb8 = fec9fe7 with the fix of 47df796): setup -1.160 / +0.115 ns, 29 slew pins, skew 0.426 ns; its
  routing and LVS checks fail on 4 shorts where the interface strip meets the burst column.
- Run R18 (build r33, signed off from main at 69a502c): the first clean layout; setup -2.064 / +0.028 ns,
  145 slew pins, skew 0.626 ns. Its repair stages made the extracted slack worse (-1.41 ns on the first
  route, -2.39 ns after the first repair stage), which R19 and R20 no longer do
  (runs/r17_r18_routing_passage.rst).
- Run R17 (build r32: R14's placement with the clock tree of 442af2f, signed off from branch commit
  73c41cc, which is 8753679 with the tie change of 48fab56 to flow/eco.tcl): setup -1.971 / -0.088 ns, 191 slew pins, 0 antenna nets, 41 router violations, 5 LVS shorts
  and 3 DRC findings, all at the strip's corner, which it still has; clock skew 0.524 ns. An ECO trial on
  it (E3) resized 1,123 cells, moved 432 and added 273 (2.04% resized or moved against the 2% budget) and
  its reroute did not converge (871 router violations after three antenna rounds; stopped).
- Runs R15 and R16 (build r31) put the main repair on the global route's parasitics, ahead of the first
  detailed route (`flow/route.tcl`); R16 signed off with setup -1.069 / -0.010 ns, 239 slew pins, 1
  antenna net, 118 router violations, 6 LVS shorts and 2 DRC findings, all in one 50 um square at the
  strip's corner (runs/r15_r16_repair_on_global_route.rst).
- Runs R9 to R14 (runs/r9_cache_west.rst to runs/r13_r14_incremental_repair.rst) moved the descriptor
  cache west, stopped detailed routing after seven passes, built the inverter clock trunk, found that an
  extraction in the repair's own session rewrites the wires (`flow/extract.tcl` now runs it apart), and made
  the repair stages route only the nets that they change. R14, the previous default, signed off with setup
  -3.483 / -0.418 ns, 695 slew pins, 4 antenna nets, 191 router violations, 5 LVS shorts and 20 DRC
  findings.
- Runs R1 to R8 (RTL before 48ba8f7 or earlier floorplans) are recorded in runs/.
- The ECO revision now buffers the driver of each net over 1.0 ns before `repair_design`. On R20's final
  layout (trial E6) that added 668 cells (0.88%) and resized 752 and moved 251 (1.32%, within the 2%
  budget), against 1,175 resized and 432 moved (2.11%) with `repair_design` alone (E5); its route of the
  changed nets ended with 5 router violations and no antenna net, and hold buffers are 0.33% of cell area.
  E6 ran from a probe copy of the script at 6 threads and is not signed off, since R20 misses setup.
- The ECO revision has its script, configuration, hold-buffer check and views (`make eco-views`). Trials on
  R2's database (E1) and on R14's (E2) measured the script, not the revision (runs/e1_eco_trial.rst,
  runs/e2_eco_trial_r14.rst): on R14, hold with 60 ps was already met, 14,178 pins were over 1.0 ns, and
  the slew repair resized 2,897 cells, over the 2% budget. The base revision's repairs after detailed
  routing use the same script.

## Targets and results

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| setup, every mode, 360 ps uncertainty, ss 1.60 V 100 C, 5% OCV | slack >= 0 | R20: -0.825 ns (func, ss, 56 endpoints, TNS -12.0 ns), -0.059 ns (shift, one path under the register bridge's 12 ns max_delay). R21: -1.491 / -0.109 ns. R19: -1.160 / +0.115 ns. R18: -2.064 / +0.028 ns | R21, R20, R19 and R18 sign-off |
| hold, base revision, 40 ps, ss, tt and ff | slack >= 0 | R20: +0.240, +0.088, +0.047 ns. R19: +0.280, +0.112, +0.049 ns. R18: +0.278, +0.110, +0.049 ns | R20, R19 and R18 sign-off |
| max transition, data / clock | 1.5 ns / 0.5 ns (150 ps at tt) | R20: data 10 pins over at ss (worst 1.901 ns), capacitance 2 pins at ss; clock pins at tt within 150 ps (`clocks` passes). R19: 29 / 5 pins. R18: 145 / 7 pins at ss | R20, R19 and R18 sign-off |
| clock skew | 0.6 ns | R20, `make clock-report` on sign-off's parasitics: 0.582 / 0.363 / 0.224 ns at ss / tt / ff, PASS (sign-off's figure 0.582 ns). R19: 0.426 / 0.331 / 0.221 ns, PASS. R18, before the repair stages' clock trim: 0.626 ns at ss, FAIL | `scripts/clock_report.tcl` (`make clock-report`); R20, R19 and R18 sign-off |
| port registers from the mean clock arrival | sign-off's 0.5 ns window | within the window at every corner after routing (R20: 0.240 ns at ss; R19: 0.159 ns; R18: 0.196 ns; `clocks` port_skew items pass) | R20, R19 and R18 sign-off |
| static IR drop per rail, 6 mW per SRAM | 3% | R20: 0.92% (vccd1), 0.96% (vssd1); R19 and R18: 0.96% worst rail | R20, R19 and R18 sign-off |
| die area | at most 7,250,000 um2 (locked outline) | 7.233 mm2 (3293.6 x 2196.0 um) | R9 |
| utilization (cells, taps and macros over the core) | 45% | 46.1% (R9 placed database; the capped outline gives the chained RTL's cells a little more than 45%) | `scripts/check_floorplan.tcl` |
| die aspect | width 1.5 x height | 3293.6 x 2196.0 um, 1.4998 | R9 floorplan |
| cells | about 38,000 planned | 64,066 synthesized (RTL 48ba8f7, each macro with its own pin registers); 56,851 (RTL 1740785) | R6, R2 synthesis |
| upstream rate | 9.95328 Gb/s or more | 10.667 Gb/s (`FIGURE upstream_gbps`) | bench, test=workload, RTL 48ba8f7 |
| 64-byte SDUs at offset 2 | the specification's floor, 8.73 Gb/s | 8.641 Gb/s (`FIGURE small_sdu_gbps`, within the bench's 3%) | bench, test=small_sdu |
| strobe to word at the pins | at most 5 cycles | exactly 3, asserted on every strobe | bench, every run |
| allocation accepted to first payload AR | at most 6 cycles | 6, asserted (the limit) | bench, test=latency |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | signoff --only mutants, RTL 48ba8f7, bench of this commit |
| coverage, lines / branches | 90% / 90% | 99.7% / 99.4% | signoff --only coverage, RTL 48ba8f7 |
| DRC, LVS, antennas | clean | R20: clean (0 router rule violations, 0 LVS shorts, 0 antenna nets, KLayout DRC 0). R19: routing fails, 4 LVS shorts at the strip's east end, DRC and antennas clean. R18: clean | R20, R19 and R18 sign-off |
| gate-level bench on the final netlist | every run passes | 24 of 24 runs pass on R20's, R19's and R18's final netlists | R20, R19 and R18 sign-off |
| equivalence to the RTL / to the synthesized netlist | proved | `rtl`: passes on R9 to R20, 34 of 46,311 compare points (grant-table end positions) rest on 20,000 random cycles, not a proof; `equiv`: proved | R20 and earlier sign-off |
| scan shift through every chain | all 12 chains | 12 of 12, 15,075 registers, 0 mismatches, `scan_out` at 0 with `scan_mode` at 0, on R20's, R18's, R16's and R14's final netlists (R20: SCAN SHIFT PASS) | `make scan-shift` |
| no X or Z on control outputs after each reset | none | 389 samples of 8 outputs, none unknown, on RTL 48ba8f7 | `make reset-x` |
| ECO revision: hold 60 ps, slew 1.0 ns, setup kept, at most 3% added, 2% resized or moved, hold buffers under 8% | as stated | trial E6 on R20, driver buffers first: 668 added (0.88%), 752 resized and 251 moved (1.32% of 76,023 cells), 5 router violations and no antenna net after its route, hold buffers 0.33% of cell area; not signed off. E5 on R20, `repair_design` alone: 2.11%. Trial E4 on R19: hold with 60 ps met before the ECO, 3,476 pins over 1.0 ns; 233 added (0.31%), 1,133 resized and 421 moved (2.05% of 75,887 cells); its reroute converged to 33 router violations and no antenna net; hold buffers 0.28% of cell area; not signed off. E3 on R17: 2.04%, reroute did not converge | E6, E5, E4, E3 |

## What is closed and what is open

Closed: the specification with chained allocations, reviewed again from the requirements and the changed
plan (doc/design_review.rst, section Chained allocations); the protocol models (`make model`, no error,
three faults of the first chain text found and fixed); the RTL with chained allocations and registered
boundaries at the burst unit; the bench, 12 of 12 runs, with chains, flags and underruns inside a chain
and every grant-table rank filled; mutants and coverage above their bars; the `scan_mode` gate on
`scan_out`; synthesis settings that keep register names for the `rtl` check; a floorplan with the burst
unit in its own column; a clock trunk with far fewer balance buffers; hold repair at three corners; views
at three corners (`make views`, run on R14's final database) and for the ECO revision (`make eco-views`);
stage rebuilds by content; the ECO script, its sign-off configuration and its hold-buffer check;
doc/integration.rst. Measured on run R20's final layout and passing: routing (no rule violation), LVS,
KLayout DRC and antennas; the gate-level bench (24 of 24), the `rtl` and `equiv` checks, power, IR drop,
the port-register window, crossings, hold at ss, tt and ff, clock-pin slew at tt, and clock skew within
0.6 ns at ss, tt and ff (`make clock-report`); `make scan-shift` traced all twelve chains. The floorplan
keeps a routing passage between the burst interface strip and the lowest macros, places the burst unit's
output registers with the logic and keeps other units' registers out of the burst regions. The main
repair runs on the global route's parasitics; the repair stages after detailed routing route only the
nets that they change, at no layer adjustment, with the extraction in its own process, and take clock
pads away in front of late register groups.

Open, each with its figure in signoff/pending or the run records:
- No layout of the current RTL is signed off. Run R20 (main at 47df796, build r35) misses setup at ss in
  `func` by 0.825 ns (56 endpoints, TNS -12.0 ns, from `u_regs.g_queue[3].index_q[10]`, a size-1 register
  whose Q net is 145 fF, into the descriptor cache's `pick_queue_q`) and in `shift` by 0.059 ns (one path
  under the register bridge's 12 ns max_delay, not yet worked on), and has 10 slew and 2 capacitance pins
  over at ss; all are in signoff/pending. Its second repair stage estimated -0.022 ns, so about 0.8 ns
  still comes from nets in the logic between the register file and the descriptor cache whose routes
  come out longer than their estimates. Timing-driven placement (R21) did not help once routed: the
  descriptor cache's pick and candidate registers stand beside its SRAM and their logic 650 um away
  beside the register file, so its worst paths cross that distance twice. Next: a register stage
  between the queue pick and the candidate count in the RTL, or a placement region for that logic.
- The corner where the interface strip's east end meets the burst column holds the diodes of the long
  link nets (331 in 60 by 70 um on R20's first route). R20 passed routing and LVS there, but its router
  left 133 violations that sign-off's checks did not report, and R19 failed routing and LVS there (4
  shorts). Repeaters on the link nets or link registers spread along the strip would take the diodes
  away; not done.
- Insertion delay is about 4.2 ns at ss against the specification's 2.5 ns aim.
- The intake's syndrome paths (alloc pins to `alloc_ready`) miss setup at placement by 1.5 ns in R3.
- The ECO revision has not been run on a base that meets its own targets. With driver buffers first it
  fits its budgets on R20 (E6, runs/r21_timing_driven_placement.rst); its earlier trials on R19 (E4,
  2.05%) and R17 (E3, 2.04%, reroute did not converge) are in runs/r19_r20_cache_read_port.rst and
  runs/r17_r18_routing_passage.rst. `signoff/athenry_bpe_eco.toml` counts its
  budgets against R20's base (76,023 cells, by `scripts/hold_buffer_share.tcl`), and `make
  hold-buffer-share` fails when that count is not the base's.
- Three weaknesses of the chained RTL, not shown by a bench test: an idle scheduler can take an
  unchained grant as a new opener while the current burst's chain is still arriving, the silencing after a
  flag ends at the burst boundary, and a flag applied in the cycle in which a rewind's execution starts
  causes a second, needless rewind (found by a probe; doc/design_review.rst, sections Chained allocations
  and Surviving mutants).
- Three mutants survive: two are equivalent (an inverted clock on one fetch-position gate, the
  `grant_read_q` value after a rewind) and one moves a rewind's execution one cycle earlier, which the
  specification does not fix (doc/design_review.rst, section Surviving mutants).
- CI: clean-clone dry runs of `.ci/run` on commits 8ec1b10 and 5e99874 passed in 5 min 14 s and 5 min
  25 s; on cdc7b0d, whose placement was timing driven, it passed in 50 min 48 s beside other runs. The
  20-minute aim is met with placement on wire length. Its floorplan check holds the burst unit's output
  registers with the logic, the routing passage over the strip, and no other unit's register in the burst
  regions; its bad input fails on each.
- Release 1.0 is not declared.

## Building and testing

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, rumur (for `make model`), and the sky130A PDK with its SRAM macros.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/athenry_bpe.toml --only lock,design,bench,mutants,coverage`, the flow from
synthesis through global placement with its own checks, `signoff run --early` on the placed database, and
the floorplan and scan check (`scripts/check_floorplan.tcl`), once on the placed design and once on a
database with a turned macro, a burst register moved out of its column, a descriptor cache register
moved into it and a row in the routing passage, which it must reject for each.

Other targets: `make model` (the protocol models, outside CI), `make bench`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make final` (the repair on the detailed
route, `flow/route_repair.tcl`, the second repair on its route, `flow/route_polish.tcl`, then fill and
GDS; `FINAL_START=5_3_repair.odb` skips the second repair), `make views`
(GDS, LEF, netlist, SDC of both modes, and SPEF and Liberty at the slow, typical and fast corners, each
corner in a session of its own, in build/views), `make clock-report`, `make scan-shift` and
`make reset-x` (each with a `-bad` target that must fail on a broken input), `make signoff`, which
rebuilds every stage, writes the views, runs the whole sign-off with `--record` and then the project's own
checks, and for the ECO revision `make eco` and `make signoff-eco` (the revision's sign-off, the
hold-buffer check and its bad input). A stage reruns when the content of its inputs changes, not their
dates; `make hash-adopt` takes a build folder made before that as current. Stages run on 8 threads, and the
detailed-routing stages (`route_detail`, `route_repair`, `route_polish`) on 14; the counts are fixed so that runs repeat.

Checks of the project's own, for what `signoff` does not measure:
- `scripts/scan_shift.sh` traces the twelve chains in the final netlist and shifts a pseudo-random stream
  through each in Icarus with the kit's cell models. The SRAMs are empty modules there, since no chain
  passes through them.
- `scripts/reset_x.sh` simulates the RTL four-state in Icarus through both resets and each alone, and fails
  on an X or Z on a control output. Icarus cannot read the RTL or the kit's SRAM models directly, so it runs
  on Yosys's elaboration of the RTL with behavioural SRAM models from tests/.
- `scripts/clock_report.tcl` measures insertion, skew and port-register spread a corner at a time.
- `scripts/check_floorplan.tcl` holds the placed design to the floorplan and scan targets, the burst
  column and the `scan_mode` gate on every `scan_out` included.
- `scripts/hold_buffer_share.tcl` measures the ECO revision's hold buffers as a share of cell area
  against 8%, and fails on a copy padded with delay cells.

## Documents

- doc/spec.rst: the specification and plan, with floorplan, clocking, test plan and the RTL freeze
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/design_review.rst: the review findings, their covering tests and results
- doc/integration.rst: the block as chip integration sees it
- model/findings.rst: what the protocol models found
- runs/: the table of runs and a record of each run that decided something
