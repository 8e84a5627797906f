# Athenry-BPE

Athenry-BPE is the upstream burst prefetch engine of an XGS-PON ONU. It takes the ONU's allocation
structures from the downstream framer, keeps the grants of its 16 Alloc-IDs in StartTime order, chains
allocations that share one upstream burst, fetches descriptors and payload over a 128-bit AXI4 read master
ahead of each grant, packs XGEM frames into a 16 KB staging ring of eight SRAM macros, and streams each
burst to the PHY one 128-bit word per strobe, with one header and one BIP trailer per burst. An AHB-Lite
slave on its own clock holds configuration and counters. It is one flat block in sky130hd with nine SRAM
macros, to be closed at 83.33 MHz (`clk`, 12.0 ns) with a 62.5 MHz fabric clock (`hclk`), and a second
revision, `athenry_bpe_eco`, repairs hold and slew on the routed base for the industrial stepping.

![cells of run R16's final layout (flow/layout_picture.py on build r31's 6_final.def): the descriptor cache at the north-west with the AXI pins east of it, the logic in one block west of the staging ring's eight SRAMs with an empty strip along the west edge, the burst unit in its column at the PHY edge and its densest cells at the column's foot](runs/layout.png)

## Status

Neither revision is signed off. The figures below name their run; the run records are in runs/.

- The RTL is at commit 48ba8f7 (allocations chained into one burst, boundary registers at the burst unit,
  one-entry intake reserve). Its bench, mutants and coverage figures are from `signoff run --only
  design,bench,mutants,coverage` on that RTL, and again from run R9's full sign-off.
- Runs R15 and R16 (build r31; RTL 48ba8f7, the placement and clock tree of R14, route and repair stages
  of flow 05c0fcc; signed off from a checkout of 8ebb028 with `signoff run signoff/athenry_bpe.toml
  --record`) are the first with the main repair on the global route's parasitics, ahead of the first
  detailed route, with slew repaired to 0.975 ns (`flow/route.tcl`). The global route then read -2.07 ns
  and TNS -57 ns where R14's read -4.10 ns and -4,584 ns. R15 stops after the first repair stage
  (`FINAL_START=5_3_repair.odb`, build r31b); R16 adds the second, the flow's default, and runs/signoff.csv
  holds its figures. R16 is `SIGNOFF OPEN` (every failing item has its row in signoff/pending): setup
  -1.069 ns (func, 75 endpoints, TNS -36.9 ns) and -0.010 ns (shift, 2 endpoints) at ss, 239 slew and 9
  capacitance pins at ss, 1 antenna net, 118 router rule violations, 6 LVS shorts (one still joins vssd1
  to a signal at `_46797_`) and 2 KLayout DRC findings. Hold is met at ss, tt and ff, and gatesim,
  `rtl`, `equiv`, power, IR drop (0.90% and 0.95%), the port-register window and clock-pin slew at tt
  pass. R15: setup -2.445 / -0.349 ns, 332 slew pins, 5 antenna nets, 122 router violations, 13 LVS shorts,
  12 DRC findings. Every routing, LVS and DRC finding of R16 lies in the burst interface strip at the south-east
  corner of bank 1 lane 0, where 407 diodes pile up on long single-sink nets into the burst unit's link
  registers; the worst setup path runs from
  `u_burst.flush_done` at the PHY edge to the descriptor cache's SRAM address at the north-west corner
  (runs/r15_r16_repair_on_global_route.rst).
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
| setup, every mode, 360 ps uncertainty, ss 1.60 V 100 C, 5% OCV | slack >= 0 | R16: -1.069 ns (func, ss, 75 endpoints, TNS -36.9 ns), -0.010 ns (shift, 2 endpoints). R15: -2.445 / -0.349 ns. R14: -3.483 / -0.418 ns | R16, R15 and R14 sign-off |
| hold, base revision, 40 ps, ss, tt and ff | slack >= 0 | R16: met at ss, tt and ff. R15: met (+0.222, +0.081, +0.034 ns). R14: met | R16, R15 and R14 sign-off |
| max transition, data / clock | 1.5 ns / 0.5 ns (150 ps at tt) | R16: data 239 pins over at ss (worst 2.718 ns), 10 at tt, capacitance 9 pins at ss, 1 at tt; clock pins at tt within 150 ps. R15: 332 / 16 data pins. R14: 695 / 61 | R16, R15 and R14 sign-off |
| clock skew | 0.6 ns | tree of 442af2f (gate feeds beside their gates) on build r32's first detailed route, extracted by `flow/extract.tcl`, before the repair stages: 0.524 ns (ss), 0.260 ns (tt), 0.181 ns (ff), insertion 4.19 ns mean at ss, `scripts/clock_report.tcl` PASS. The tree of R14 to R16: sign-off's skew figure 0.702 ns (R16), 0.698 ns (R15), 1.251 ns (R14); 1.248 ns (ss), 0.665 ns (tt), 0.403 ns (ff) on R13's final | `scripts/clock_report.tcl`; sign-off |
| port registers from the mean clock arrival | sign-off's 0.5 ns window | within the window at every corner after routing (R16, R15, R14, `clocks` port_skew items pass) | R16 sign-off |
| static IR drop per rail, 6 mW per SRAM | 3% | R16: 0.90% (vccd1), 0.95% (vssd1); R15: 0.90% (vccd1), 0.95% (vssd1) | R16 and R15 sign-off |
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
| DRC, LVS, antennas | clean | R16: 118 router rule violations (`routing`), 6 LVS shorts (one joins vssd1 to a signal at `_46797_`), 1 antenna net, KLayout DRC 2. R15: 122, 13, 5, 12. R14: 191, 5, 4, 20 | R16, R15 and R14 sign-off |
| gate-level bench on the final netlist | every run passes | 24 of 24 runs pass on R16's and R15's final netlists | R16 and R15 sign-off |
| equivalence to the RTL / to the synthesized netlist | proved | `rtl`: passes on R9 to R16, 34 of 46,311 compare points (grant-table end positions) rest on 20,000 random cycles, not a proof; `equiv`: proved | R16 and earlier sign-off |
| scan shift through every chain | all 12 chains | 12 of 12, 15,075 registers, 0 mismatches, `scan_out` at 0 with `scan_mode` at 0, on R16's and R14's final netlists | `make scan-shift` |
| no X or Z on control outputs after each reset | none | 389 samples of 8 outputs, none unknown, on RTL 48ba8f7 | `make reset-x` |
| ECO revision: hold 60 ps, slew 1.0 ns, setup kept, at most 3% added, 2% resized or moved, hold buffers under 8% | as stated | trial E2 on R14: hold with 60 ps met before the ECO, 14,178 pins over 1.0 ns; 0.76% added, 5.3% resized or moved; routed, not signed off. E1 on R2: 1.58% added, 4.85% resized or moved | E2, E1 |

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
doc/integration.rst. Measured on run R16's final netlist and passing: the gate-level bench (24 of 24), the
`rtl` and `equiv` checks, power, IR drop, the port-register window, crossings, hold at ss, tt and ff, and
clock-pin slew at tt. The main repair runs on the global route's parasitics, and the repair stages after
detailed routing route only the nets that they change, with the extraction in its own process.

Open, each with its figure in signoff/pending or the run records:
- No layout of the current RTL is signed off. Run R16's sign-off (flow 05c0fcc, checkout 8ebb028) is
  `SIGNOFF OPEN` on setup (-1.069 ns func, -0.010 ns shift at ss), 239 slew and 9 capacitance pins at ss,
  1 antenna net, and the route's 118 rule violations, 6 LVS shorts and 2 KLayout DRC findings.
- Every routing, LVS and DRC finding of R16 lies in one 50 um square at the south-east corner of bank 1
  lane 0 (x 2,900 to 2,950 um, y 200 to 250 um), the mouth where the channel south of the ring meets the
  channel east of it, beside the burst column's foot. Cells and diodes of the foot crowd it, and the diodes
  belong to long single-sink nets from placement's wire buffers to the burst unit's link registers (633
  nets over 600 um carry 6,323 diodes on R15's global route). Next: keep cells out of that mouth at
  placement, and break those nets with repeaters ahead of the antenna repair (a probe of the latter
  crashed in the diode repair).
- The repairs after detailed routing estimate their changed nets about 1.5 ns better than the next
  extraction shows, because routed wires detour (R15's worst net spans 240 um and routes 1,140 um). A
  buffer at the driver of each net that repair_design leaves over the limit (commit 665a3d9, probe only)
  and a second repair make up part of it.
- R16's worst setup path runs from `u_burst.flush_done` at the PHY edge to the descriptor cache's SRAM
  address at the north-west corner, across the die; it needs a register on the way or a placement that
  shortens it.
- Clock skew: the tree of R14 to R16 measured 1.248 ns at ss after routing on R13. The tree of 442af2f
  (gate feeds beside their gates, on twin trunk inverters) measured 0.524, 0.260 and 0.181 ns at ss, tt
  and ff on build r32's first detailed route (extracted, before the repair stages); that build's repaired
  global route read -0.89 ns and TNS -17.9 ns (r31: -2.07 and -56.6) with overflow 37, and its first
  detailed route left 90 violations and 294 antenna nets. Its first repair stage read -1.74 ns (TNS -58.5 ns) on
  the extracted first route (r31: -3.08 ns) and stopped with the session while routing its changed nets;
  it is not signed off. Insertion is about 4.2 ns at ss against the specification's 2.5 ns aim.
- The intake's syndrome paths (alloc pins to `alloc_ready`) miss setup at placement by 1.5 ns in R3.
- The ECO revision has not been run on a base that meets its own targets. Its trial on R14 (E2) resized or
  moved 5.3% of cells against 2%, on a base whose data nets were repaired only to 1.5 ns; the base's
  repair on the global route now aims at 0.975 ns.
- Three weaknesses of the chained RTL, not shown by a bench test: an idle scheduler can take an
  unchained grant as a new opener while the current burst's chain is still arriving, the silencing after a
  flag ends at the burst boundary, and a flag applied in the cycle in which a rewind's execution starts
  causes a second, needless rewind (found by a probe; doc/design_review.rst, sections Chained allocations
  and Surviving mutants).
- Three mutants survive: two are equivalent (an inverted clock on one fetch-position gate, the
  `grant_read_q` value after a rewind) and one moves a rewind's execution one cycle earlier, which the
  specification does not fix (doc/design_review.rst, section Surviving mutants).
- CI: a clean-clone dry run of `.ci/run` on commit fd26009 passed in 5 min 43 s;
  the 20-minute aim is met.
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
