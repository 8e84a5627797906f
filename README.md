# Athenry-BPE

Athenry-BPE is the upstream burst prefetch engine of an XGS-PON ONU. It takes the ONU's allocation
structures from the downstream framer, keeps the grants of its 16 Alloc-IDs in StartTime order, chains
allocations that share one upstream burst, fetches descriptors and payload over a 128-bit AXI4 read master
ahead of each grant, packs XGEM frames into a 16 KB staging ring of eight SRAM macros, and streams each
burst to the PHY one 128-bit word per strobe, with one header and one BIP trailer per burst. An AHB-Lite
slave on its own clock holds configuration and counters. It is one flat block in sky130hd with nine SRAM
macros, to be closed at 83.33 MHz (`clk`, 12.0 ns) with a 62.5 MHz fabric clock (`hclk`), and a second
revision, `athenry_bpe_eco`, repairs hold and slew on the routed base for the industrial stepping.

![cells of run R18's final layout (flow/layout_picture.py on build r33's 6_final.def): the descriptor cache at the north-west with the AXI pins east of it, the logic in one block west of the staging ring's eight SRAMs with an empty strip along the west edge, the burst unit in its column at the PHY edge, its interface strip at the column's foot under bank 1 with a row-free passage between the strip and the lowest macro](runs/layout.png)

## Status

Neither revision is signed off. The figures below name their run; the run records are in runs/.

- The RTL is at commit 48ba8f7 (allocations chained into one burst, boundary registers at the burst unit,
  one-entry intake reserve). Its bench, mutants and coverage figures are from `signoff run --only
  design,bench,mutants,coverage` on that RTL, and again from run R9's full sign-off.
- Run R18 (build r33; RTL 48ba8f7, floorplan of 1251425, flow of 48fab56, signed off from main at
  69a502c with `signoff run signoff/athenry_bpe.toml --record`; runs/signoff.csv holds its figures) is the
  first with a clean layout: 0 router rule violations, 0 LVS shorts, 0 KLayout DRC findings and 0
  antenna nets. Its floorplan stops the burst interface strip 20 um below the lowest macros' halo and cuts
  the rows between (a routing passage where every routing, LVS and DRC finding of R16 lay), and places
  the burst unit's 48 output registers with the logic beside their loads. Setup is met in `shift`
  (+0.028 ns) and hold at ss, tt and ff. It ended `SIGNOFF FAIL` only because five rows of signoff/pending
  named items that now pass (antenna, routing, LVS, DRC, shift setup; removed after the run); the items
  that still fail are setup in `func` at ss, -2.064 ns (320 endpoints, TNS -91.4 ns, from
  `u_regs.g_queue[2].index_q[7]` into the descriptor cache's `pick_queue_q`; worse than R16's -1.069 ns),
  145 slew and 7 capacitance
  pins at ss, and sign-off's clock skew figure, 0.626 ns against the project's 0.6 ns. The repairs after
  detailed routing made its extracted slack worse (-1.41 ns on the first route, -2.39 ns after the first
  repair stage): nets that they route again come back longer than estimated in the congested logic beside
  the descriptor cache (runs/r17_r18_routing_passage.rst).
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
- The ECO revision has its script, configuration, hold-buffer check and views (`make eco-views`). Trials on
  R2's database (E1) and on R14's (E2) measured the script, not the revision (runs/e1_eco_trial.rst,
  runs/e2_eco_trial_r14.rst): on R14, hold with 60 ps was already met, 14,178 pins were over 1.0 ns, and
  the slew repair resized 2,897 cells, over the 2% budget. The base revision's repairs after detailed
  routing use the same script.

## Targets and results

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| setup, every mode, 360 ps uncertainty, ss 1.60 V 100 C, 5% OCV | slack >= 0 | R18: -2.064 ns (func, ss, 320 endpoints, TNS -91.4 ns), +0.028 ns (shift). R17: -1.971 / -0.088 ns. R16: -1.069 / -0.010 ns | R18, R17 and R16 sign-off |
| hold, base revision, 40 ps, ss, tt and ff | slack >= 0 | R18: +0.278, +0.110, +0.049 ns. R17: +0.243, +0.088, +0.050 ns. R16: met | R18, R17 and R16 sign-off |
| max transition, data / clock | 1.5 ns / 0.5 ns (150 ps at tt) | R18: data 145 pins over at ss (worst 3.958 ns), 12 at tt, 5 at ff; capacitance 7 pins at ss, 3 at tt, 1 at ff; clock pins at tt within 150 ps (`clocks` passes). R17: 191 / 41 data pins. R16: 239 / 10 | R18, R17 and R16 sign-off |
| clock skew | 0.6 ns | R18, `make clock-report` on sign-off's parasitics: 0.626 / 0.292 / 0.198 ns at ss / tt / ff, FAIL at ss by 26 ps (the latest registers sit behind the register file's clock gates, 4.735 ns against a mean of 4.305 ns); sign-off's figure 0.626 ns. R17 (same tree, R14's placement): 0.524 ns, insertion 4.20 ns. R16: 0.702 ns. Build r32's first route, extracted by `flow/extract.tcl`: 0.524 / 0.260 / 0.181 ns at ss / tt / ff, `scripts/clock_report.tcl` PASS | R18, R17 and R16 sign-off; `scripts/clock_report.tcl` (`make clock-report`) |
| port registers from the mean clock arrival | sign-off's 0.5 ns window | within the window at every corner after routing (R18: 0.196 ns; R17: 0.244 ns; `clocks` port_skew items pass) | R18 and R17 sign-off |
| static IR drop per rail, 6 mW per SRAM | 3% | R18: 0.96% (worst rail); R17: 0.95%; R16: 0.90% (vccd1), 0.95% (vssd1) | R18, R17 and R16 sign-off |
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
| DRC, LVS, antennas | clean | R18: clean (0 router rule violations, 0 LVS shorts, 0 antenna nets, KLayout DRC 0). R17: 41, 5, 0, 3. R16: 118, 6, 1, 2 | R18, R17 and R16 sign-off |
| gate-level bench on the final netlist | every run passes | 24 of 24 runs pass on R18's, R17's and R16's final netlists | R18, R17 and R16 sign-off |
| equivalence to the RTL / to the synthesized netlist | proved | `rtl`: passes on R9 to R18, 34 of 46,311 compare points (grant-table end positions) rest on 20,000 random cycles, not a proof; `equiv`: proved | R18 and earlier sign-off |
| scan shift through every chain | all 12 chains | 12 of 12, 15,075 registers, 0 mismatches, `scan_out` at 0 with `scan_mode` at 0, on R18's, R16's and R14's final netlists (R18: SCAN SHIFT PASS, 2,744 shift steps at 40 ns) | `make scan-shift` |
| no X or Z on control outputs after each reset | none | 389 samples of 8 outputs, none unknown, on RTL 48ba8f7 | `make reset-x` |
| ECO revision: hold 60 ps, slew 1.0 ns, setup kept, at most 3% added, 2% resized or moved, hold buffers under 8% | as stated | trial E3 on R17: hold with 60 ps met before the ECO, 4,228 pins (632 nets) over 1.0 ns; 273 added (0.36%), 1,123 resized and 432 moved (2.04% of 76,200 cells); its reroute did not converge (871 router violations, stopped), not signed off. E2 on R14: 14,178 pins over 1.0 ns; 0.76% added, 5.3% resized or moved | E3, E2, E1 |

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
doc/integration.rst. Measured on run R18's final layout and passing: routing (no rule violation), LVS,
KLayout DRC and antennas; the gate-level bench (24 of 24), the `rtl` and `equiv` checks, power, IR drop,
the port-register window, crossings, hold at ss, tt and ff, setup in `shift`, and clock-pin slew at tt;
`make scan-shift` traced all twelve chains. The floorplan keeps a routing passage between the burst
interface strip and the lowest macros, and places the burst unit's output registers with the logic. The main repair runs on the global route's parasitics, and the repair stages after
detailed routing route only the nets that they change, with the extraction in its own process.

Open, each with its figure in signoff/pending or the run records:
- No layout of the current RTL is signed off. Run R18's sign-off (main at 69a502c, build r33) fails on
  setup in `func` at ss (-2.064 ns, 320 endpoints), 145 slew and 7 capacitance pins at ss, and five rows
  of signoff/pending that named items that now pass (removed after the run; the next run shows whether it
  is then `SIGNOFF OPEN`). Its routing, LVS, DRC and antenna checks are clean.
- The repairs after detailed routing estimate their changed nets 1 to 2 ns better than the next
  extraction shows. On R18 the first route read -1.41 ns, the first repair stage -2.39 ns and the second
  -2.06 ns, each estimating about -0.6 ns; the worst register's Q net went from 61 fF to 246 fF when the
  second stage routed it again. The nets that a stage routes again (its changed nets and about 800 whose
  wires the router cannot read back) pass through congested logic beside the descriptor cache, where the
  global route ends with congestion and the first detailed route's violations lay. The placer's
  routability mode made it worse (probe rd on R18's floorplan: first global route overflow 2,640 against
  87, tree repair -1.63 ns against -0.65 ns; rejected). Next: a lower placement density for that logic,
  and a repair whose rerouted nets stay near their estimates. Keeping the ~800 nets with flush-ended
  wires that each stage routes again without having changed them was tried and reverted: they read back without a violation on a fresh
  global route (probe read), but a first repair stage that kept them with their old guides left 4,599
  router violations (build r33b; R18's stage: 26).
- Clock skew: sign-off's figure on R18 is 0.626 ns against the project's 0.6 ns (R17, the same tree on
  R14's placement: 0.524 ns). Insertion is about 4.3 ns at ss against the specification's 2.5 ns aim.
- The intake's syndrome paths (alloc pins to `alloc_ready`) miss setup at placement by 1.5 ns in R3.
- The ECO revision has not been run on a base that meets its own targets. Its trial on R17 (E3, a base
  repaired to 0.975 ns) resized 1,123 cells and moved 432, 2.04% against the 2% budget (E2 on R14: 5.3%),
  and its reroute did not converge (871 router violations after three antenna rounds, on a base that
  still had the strip's corner; stopped). `signoff/athenry_bpe_eco.toml` counts its budgets against R18's
  base (75,993 cells, by `scripts/hold_buffer_share.tcl`); `make hold-buffer-share` now fails when that
  count is not the base's (seen to fail on R16's database against the old count of 68,267).
- Three weaknesses of the chained RTL, not shown by a bench test: an idle scheduler can take an
  unchained grant as a new opener while the current burst's chain is still arriving, the silencing after a
  flag ends at the burst boundary, and a flag applied in the cycle in which a rewind's execution starts
  causes a second, needless rewind (found by a probe; doc/design_review.rst, sections Chained allocations
  and Surviving mutants).
- Three mutants survive: two are equivalent (an inverted clock on one fetch-position gate, the
  `grant_read_q` value after a rewind) and one moves a rewind's execution one cycle earlier, which the
  specification does not fix (doc/design_review.rst, section Surviving mutants).
- CI: clean-clone dry runs of `.ci/run` on commits 40c8195, ef688e7 and 15bf869 passed in 5 min 51 s,
  6 min 39 s (beside two OpenROAD runs) and 5 min 47 s; the 20-minute aim is met. Its floorplan check now also holds the burst unit's output registers with the logic and the routing
  passage over the strip, and its bad input fails on each.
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
database with a turned macro, which it must reject.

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
