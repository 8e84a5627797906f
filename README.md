# Athenry-BPE

Athenry-BPE is the upstream burst prefetch engine of an XGS-PON ONU. It takes the ONU's allocation
structures from the downstream framer, keeps the grants of its 16 Alloc-IDs in StartTime order, chains
allocations that share one upstream burst, fetches descriptors and payload over a 128-bit AXI4 read master
ahead of each grant, packs XGEM frames into a 16 KB staging ring of eight SRAM macros, and streams each
burst to the PHY one 128-bit word per strobe, with one header and one BIP trailer per burst. An AHB-Lite
slave on its own clock holds configuration and counters. It is one flat block in sky130hd with nine SRAM
macros, to be closed at 83.33 MHz (`clk`, 12.0 ns) with a 62.5 MHz fabric clock (`hclk`), and a second
revision, `athenry_bpe_eco`, repairs hold and slew on the routed base for the industrial stepping.

![cells of run R14's final layout (flow/layout_picture.py on build r29's 6_final.def): the descriptor cache at the north-west with the AXI pins east of it, logic west of the staging ring's eight SRAMs, the burst unit in its column at the PHY edge with its interface cells at the column's foot](runs/layout.png)

## Status

Neither revision is signed off. The figures below name their run; the run records are in runs/.

- The RTL is at commit 48ba8f7 (allocations chained into one burst, boundary registers at the burst unit,
  one-entry intake reserve). Its bench, mutants and coverage figures are from `signoff run --only
  design,bench,mutants,coverage` on that RTL, and again from run R9's full sign-off.
- Run R9 (build r25; floorplan c25fc5c, detailed routing 7c82eab, final stage 97a0a24) is the first layout
  of the current RTL routed to the end and signed off: `SIGNOFF FAIL`, on antennas, slew and capacitance,
  setup, hold, clock slew at tt, routing, LVS shorts and DRC, each listed in signoff/pending with its
  figure. Its descriptor cache sits at the west edge with the 175 AXI pins 5.06 um apart east of it;
  global routing left 216 overflow (R8: 2,330) and skew after the tree was 0.563 ns at ss. Detailed
  routing now stops after seven passes (4,724 violations left, R8 after seven: 8,765). That repair stage's
  reroute after its repair did not end in the session (307,887 violations halfway through its first pass,
  where resized cells sit under other nets' wires), so the final stage took the detailed route without
  repair (`FINAL_START=5_route.odb`); the timing and electrical failures are those of the unrepaired route.
  Bench, equivalence, the `rtl` check, gate-level simulation on the final netlist, power, IR drop, port
  skew, crossings, mutants and coverage pass there (runs/r9_cache_west.rst).
- Run R10 (build r27, flow eef66e9) was the first run whose repair stage ends: it repaired on the
  extracted first route and then routed the whole design again (runs/r10_full_reroute.rst; setup -3.462 ns
  at sign-off).
- Runs R11 and R12 (build r28, RTL 48ba8f7, flow 00499eb) take R10's placement with the inverter clock
  trunk. Routed and extracted, its skew is 0.974 ns at ss, 0.538 ns at tt and 0.366 ns at ff (R9: 1.278 ns
  at ss). R11 stops after the repair stage; R12 adds the second repair (`flow/route_polish.tcl`), the
  flow's default path. Sign-off of both at 00499eb (`signoff run signoff/athenry_bpe.toml --record`; runs/
  signoff.csv holds R12's figures): R12 is `SIGNOFF FAIL`, with hold met at ss, tt and ff, setup -3.793 ns
  (func) and -0.339 ns (shift), 1,690 slew pins at ss, clock-pin slew 158.94 ps at tt, 33 antenna nets,
  3,579 router rule violations, 20 LVS shorts and 595 DRC findings. R11 has setup -1.979 / -0.825 ns,
  hold -0.111 ns, 70 antenna nets, 493 router violations and 47 DRC findings. Their repair stages routed every
  net again, so their slew and setup results were those of wires that the next route replaced; the routing,
  LVS and DRC failures crowd the corner below bank 1 lane 0, where single 1 mm wires from repair buffers
  to the burst unit's link registers carry 33 to 55 diodes each (runs/r11_r12_trunk_polish.rst).
- Runs R13 and R14 (build r29, RTL 48ba8f7, R11's placement, the clock trunk of 5f4e40e) are the first whose
  repair stages route only the nets that they change. Every earlier attempt had failed because the repair
  extracted its parasitics in its own session, which rewrites the wires that the detailed router then has
  to read back; the extraction now runs in a process of its own (`flow/extract.tcl`). R13 stops after the
  repair stage (flow 7c835f3, build r29b); R14 adds the second repair (flow 5a6be35), the flow's default
  path. Both signed off with `signoff run signoff/athenry_bpe.toml --record` from a checkout of their flow
  commit; runs/signoff.csv holds R14's figures. R14 is `SIGNOFF FAIL`: setup -3.483 ns (func) and -0.418 ns
  (shift) at ss, 695 slew and 39 capacitance pins at ss, 4 antenna nets, 191 router rule violations, 5 LVS shorts (one joins vccd1 and vssd1 at `_46797_`) and
  20 DRC findings. Hold is met at ss, tt
  and ff, and clock-pin slew at tt is within 150 ps. R13: setup -4.919 / -0.802 ns, hold -0.369 ns at ss,
  1,192 slew pins, 8 antenna nets, 205 router rule violations, 2 LVS shorts, 38 DRC findings. The routing
  findings sit in one corner of bank 1 lane 0 at the burst column's foot. Routed skew of the new trunk is
  1.248 ns at ss, 0.665 ns at tt and 0.403 ns at ff (R13, `scripts/clock_report.tcl` on sign-off's SPEF),
  from 24 registers behind one gate feed placed 550 um from its gates. A probe repaired setup on the global
  route's parasitics before any detailed route, which sees the detours round the SRAMs that placement
  estimates miss: -3.45 to -2.11 ns, and -2.39 ns after a new global route
  (runs/r13_r14_incremental_repair.rst).
- Runs R1 to R8 are recorded in runs/; R2 (RTL 1740785, old floorplan) was the previous complete sign-off.
- The ECO revision has its script, configuration and hold-buffer check; one trial on R2's database (E1)
  measured the script, not the revision (runs/e1_eco_trial.rst). The base revision's repair after
  detailed routing uses the same script.

## Targets and results

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| setup, every mode, 360 ps uncertainty, ss 1.60 V 100 C, 5% OCV | slack >= 0 | R14: -3.483 ns (func, ss, 855 endpoints, TNS -399 ns), -0.418 ns (shift, 10 endpoints). R13: -4.919 / -0.802 ns. R12: -3.793 / -0.339 ns | R14 and R13 sign-off |
| hold, base revision, 40 ps, ss, tt and ff | slack >= 0 | R14: met at ss, tt and ff. R13: -0.369 ns (ss), -0.244 ns (tt), -0.171 ns (ff) | R14 and R13 sign-off |
| max transition, data / clock | 1.5 ns / 0.5 ns (150 ps at tt) | R14: data 695 pins over at ss (worst 3.701 ns), 61 at tt, none at ff, capacitance 39 pins at ss, 4 at tt; clock pins at tt within 150 ps. R13: 1,192 data pins at ss, clock pins within 150 ps (127.2 ps) | R14 and R13 sign-off |
| clock skew | 0.6 ns | trunk of 5f4e40e after routing, on sign-off's SPEF: 1.248 ns (ss), 0.665 ns (tt), 0.403 ns (ff), 24 registers behind one gate feed 0.7 ns late; R11/R12 trunk: 0.974 ns (ss) | `scripts/clock_report.tcl` on R13's final database |
| port registers from the mean clock arrival | sign-off's 0.5 ns window | within the window at every corner after routing (R14, R13, R12, `clocks` port_skew items pass) | R14 sign-off |
| static IR drop per rail, 6 mW per SRAM | 3% | passes on R14's and R13's final netlists (`ir`); 0.91% (vccd1), 0.96% (vssd1) on R9's | R14, R13 and R9 sign-off |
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
| DRC, LVS, antennas | clean | R14: 191 router rule violations (`routing`), 5 LVS shorts (one joins vccd1 and vssd1 at `_46797_`), 4 antenna nets, KLayout DRC 20. R13: 205 router rule violations (`routing`), 2 LVS shorts (one joins vccd1 and vssd1 at `_46797_`), 8 antenna nets, KLayout DRC 38. R12: 3,579, 20, 33, 595 | R14 and R13 sign-off |
| gate-level bench on the final netlist | every run passes | 24 of 24 runs pass on R14's and R13's final netlists | R14 and R13 sign-off |
| equivalence to the RTL / to the synthesized netlist | proved | `rtl`: passes on R14, R13, R12, R11, R10 and R9, 34 of 46,311 compare points (grant-table end positions) rest on 20,000 random cycles, not a proof; `equiv`: proved | R14, R13, R12, R11 and R9 sign-off |
| scan shift through every chain | all 12 chains | 12 of 12, 13,014 registers, 0 mismatches on R2's final netlist | `make scan-shift` |
| no X or Z on control outputs after each reset | none | 389 samples of 8 outputs, none unknown, on RTL 48ba8f7 | `make reset-x` |
| ECO revision: hold 60 ps, slew 1.0 ns, setup kept, at most 3% added, 2% resized or moved, hold buffers under 8% | as stated | trial E1 on R2: 1.58% added, 4.85% resized or moved (R2's own slew misses), hold buffers 1.50% of cell area; not routed to the end | E1 |

## What is closed and what is open

Closed: the specification with chained allocations, reviewed again from the requirements and the changed
plan (doc/design_review.rst, section Chained allocations); the protocol models (`make model`, no error,
three faults of the first chain text found and fixed); the RTL with chained allocations and registered
boundaries at the burst unit; the bench, 12 of 12 runs, with chains, flags and underruns inside a chain
and every grant-table rank filled; mutants and coverage above their bars; the `scan_mode` gate on
`scan_out`; synthesis settings that keep register names for the `rtl` check; a floorplan with the burst
unit in its own column; a clock trunk with far fewer balance buffers; hold repair at three corners; views
at three corners; stage rebuilds by content; the ECO script, its sign-off configuration and its
hold-buffer check; doc/integration.rst. Measured on run R14's final netlist and passing: the gate-level bench
(24 of 24), the `rtl` and `equiv` checks, power, IR drop, the port-register window, crossings, hold at
ss, tt and ff, and clock-pin slew at tt. The repair stages route only the nets that they change, with
the extraction in its own process.

Open, each with its figure in signoff/pending or the run records:
- No layout of the current RTL is signed off. Run R14's sign-off fails on setup (-3.483 ns func,
  -0.418 ns shift at ss), 695 slew and 39 capacitance pins at ss, 4 antenna nets, and the route's 191 rule violations, 5 LVS shorts (one joining vccd1 and vssd1) and 20 DRC
  findings.
  The repair stages repair on the detailed route's extraction but time their changed nets on placement
  estimates, which miss the detours round the SRAMs: R13's repair left -1.35 ns and 243 slew pins on its
  estimates, and its route came out at -4.92 ns and 1,192. Next: repair on the global route's parasitics
  before the first detailed route (a probe took -3.45 to -2.39 ns through a new global route), so that the
  stages after it are small (runs/r13_r14_incremental_repair.rst).
- The routing, LVS and DRC findings of R13 and R14 crowd the south-east corner of bank 1 lane 0 at the
  burst column's foot (x 2,920 um, y 200 um), where diodes, scan registers and large buffers pack the spot
  that the nets from the south channel turn through.
- The worst setup path of R13 and R14 runs through a chain of synthesis buffers on the descriptor cache's
  candidate select; removing the synthesis buffers before placement (probe r30) raised global-route
  overflow from 95 to 1,344 and was not taken.
- Clock skew after routing is 1.248 ns at ss (limit 0.6) with the trunk of 5f4e40e: one gate feed serves
  gates 550 um apart, which makes 24 registers 0.7 ns late; R13's hold misses end at one of them. Insertion is about
  4.2 ns at ss against the specification's 2.5 ns aim.
- The intake's syndrome paths (alloc pins to `alloc_ready`) miss setup at placement by 1.5 ns in R3.
- The ECO revision has not been run on a base that meets its own targets, and its trial resized or moved
  4.85% of cells against 2%.
- Three weaknesses of the chained RTL, not shown by a bench test: an idle scheduler can take an
  unchained grant as a new opener while the current burst's chain is still arriving, the silencing after a
  flag ends at the burst boundary, and a flag applied in the cycle in which a rewind's execution starts
  causes a second, needless rewind (found by a probe; doc/design_review.rst, sections Chained allocations
  and Surviving mutants).
- Three mutants survive: two are equivalent (an inverted clock on one fetch-position gate, the
  `grant_read_q` value after a rewind) and one moves a rewind's execution one cycle earlier, which the
  specification does not fix (doc/design_review.rst, section Surviving mutants).
- CI: a clean-clone dry run of `.ci/run` on commit a8e5c7d passed in 6 min 25 s;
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
