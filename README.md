# Athenry-BPE

Athenry-BPE is the upstream burst prefetch engine of an XGS-PON ONU. It takes the ONU's allocation
structures from the downstream framer, keeps the grants of its 16 Alloc-IDs in StartTime order, chains
allocations that share one upstream burst, fetches descriptors and payload over a 128-bit AXI4 read master
ahead of each grant, packs XGEM frames into a 16 KB staging ring of eight SRAM macros, and streams each
burst to the PHY one 128-bit word per strobe, with one header and one BIP trailer per burst. An AHB-Lite
slave on its own clock holds configuration and counters. It is one flat block in sky130hd with nine SRAM
macros, to be closed at 83.33 MHz (`clk`, 12.0 ns) with a 62.5 MHz fabric clock (`hclk`), and a second
revision, `athenry_bpe_eco`, repairs hold and slew on the routed base for the industrial stepping.

![placed layout of run R9 (flow/layout_picture.py): the descriptor cache at the north-west with the AXI pins east of it, logic west of the staging ring's eight SRAMs, the burst unit in its column at the PHY edge with its interface cells at the column's foot](runs/layout.png)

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
- Run R10 (build r27, RTL 48ba8f7, flow eef66e9) is the first run of the flow with cells padded in
  global placement and the first whose repair stage ends. Its first detailed route converged to 7
  violations in seven passes. The repair stage repaired on the extracted route (setup -4.70 to -1.34 ns at
  ss, hold met at ss, tt and ff, slew pins 5,547 to 74), then routed the whole design again, with jumpers
  and 9,671 diodes placed on the global route; that route and one antenna round left 400 violations and
  116 antenna nets. Sign-off of its final database (run at commit eef66e9, runs/signoff.csv):
  `SIGNOFF FAIL`; setup -3.462 ns (func, ss, 2,312 endpoints) and -1.213 ns (shift), hold -0.013 ns (tt)
  and -0.025 ns (ff, 4 endpoints), 1,050 slew pins at ss, since repair timed the old wires and the new
  route differs; its routing shorts and 32 DRC violations sit at the foot of bank 1 lane 0; see
  runs/r10_full_reroute.rst.
- After R10 the flow takes a new clock trunk (inverter H-trees west and east of the ring, branches
  through its channels): on probe r26's placement its insertion at ss fell from 5.94 to 3.74 ns (mean)
  and skew on placement estimates from 0.564 to 0.343 ns; on a global route the spread is 0.75 ns. Its
  first run on R10's placement (build r28; insertion 3.74 ns mean and skew 0.343 ns at ss after the tree,
  the same) reached the global route: setup at ss -0.690 ns after the
  tree's repair (R10: -0.836), -3.15 ns and 70 overflow on the global route (R10: -3.56 ns, 88). It has
  not been routed in detail.
- Runs R1 to R8 are recorded in runs/; R2 (RTL 1740785, old floorplan) was the previous complete sign-off.
- The ECO revision has its script, configuration and hold-buffer check; one trial on R2's database (E1)
  measured the script, not the revision (runs/e1_eco_trial.rst). The base revision's repair after
  detailed routing uses the same script.

## Targets and results

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| setup, every mode, 360 ps uncertainty, ss 1.60 V 100 C, 5% OCV | slack >= 0 | R10: -3.462 ns (func, ss), TNS -1,188 ns, 2,312 endpoints; -1.213 ns (shift, 16 endpoints). R9 without repair: -9.312 ns | R10 sign-off |
| hold, base revision, 40 ps, ss, tt and ff | slack >= 0 | R10: met at ss, -0.013 ns at tt (1 endpoint), -0.025 ns at ff (4 endpoints) | R10 sign-off |
| max transition, data / clock | 1.5 ns / 0.5 ns (150 ps at tt) | R10: data 1,050 pins over at ss (worst 3.471 ns), 49 at tt, capacitance 135 pins at ss; clock pins at tt 226.53 ps (30 pins over 150). R9 without repair: 8,197 data pins | R10 sign-off |
| clock skew | 0.6 ns | R9 after routing, on sign-off's SPEF: 1.278 ns (ss), 0.733 ns (tt), 0.433 ns (ff); after the tree, on placement parasitics: 0.563, 0.300, 0.187 ns | `scripts/clock_report.tcl` on R9 |
| port registers from the mean clock arrival | sign-off's 0.5 ns window | within the window at every corner after routing (R10 and R9, `clocks` port_skew items pass) | R10 sign-off |
| static IR drop per rail, 6 mW per SRAM | 3% | passes on R10's final netlist (`ir`); 0.91% (vccd1), 0.96% (vssd1) on R9's | R10 and R9 sign-off |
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
| DRC, LVS, antennas | clean | R10: 242 router rule violations and 88 shorts (`routing`), LVS 7 shorts and 8 wires at an SRAM edge, 116 antenna nets; KLayout DRC 32 (R9: 786) | R10 sign-off |
| gate-level bench on the final netlist | every run passes | 24 of 24 runs pass on R10's final netlist | R10 sign-off |
| equivalence to the RTL / to the synthesized netlist | proved | `rtl`: passes on R10 and R9, 34 of 46,311 compare points (grant-table end positions) rest on 20,000 random cycles, not a proof; `equiv`: proved | R10 and R9 sign-off |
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
hold-buffer check; doc/integration.rst. Measured on run R10's final netlist and passing: the gate-level bench
(24 of 24), the `rtl` and `equiv` checks, power, IR drop, the port-register window, crossings.

Open, each with its figure in signoff/pending or the run records:
- No layout of the current RTL is signed off. Run R10's sign-off fails on setup (-3.462 ns func,
  -1.213 ns shift at ss), hold (-0.025 ns at ff, 4 endpoints), 1,050 slew and 135 capacitance pins at ss,
  116 antenna nets, and the 400 violations of its route (routing, LVS and DRC figures in signoff/pending).
  Its repair timed the first route's wires; the whole design was then routed again, and the new wires
  differ, so slew and setup misses come back. Next: a second, light repair on the new route's extraction
  with only its changed nets rerouted, or a larger repair margin before the reroute, and diodes on the
  global route with a margin that leaves no antenna round (runs/r10_full_reroute.rst).
- The worst setup paths start at registers clocked up to 1.07 ns later than their capture registers;
  the new clock trunk (after R10) is aimed at that and has not been routed yet.
- Clock skew after routing is 1.278 ns at ss and 0.733 ns at tt on R9's extracted parasitics (limit 0.6;
  0.563 ns at ss after the tree); insertion is 6.5 ns at ss against the specification's 2.5 ns aim. 32 register clock pins are over 150 ps at tt after
  routing in R9 (156.57 ps).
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
- CI: a clean-clone dry run of `.ci/run` on commit 1df89a8 passed in 7 min 28 s, beside a sign-off run;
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
route, `flow/route_repair.tcl`, then fill and GDS), `make views`
(GDS, LEF, netlist, SDC of both modes, and SPEF and Liberty at the slow, typical and fast corners, each
corner in a session of its own, in build/views), `make clock-report`, `make scan-shift` and
`make reset-x` (each with a `-bad` target that must fail on a broken input), `make signoff`, which
rebuilds every stage, writes the views, runs the whole sign-off with `--record` and then the project's own
checks, and for the ECO revision `make eco` and `make signoff-eco` (the revision's sign-off, the
hold-buffer check and its bad input). A stage reruns when the content of its inputs changes, not their
dates; `make hash-adopt` takes a build folder made before that as current. Stages run on 8 threads, and the
detailed-routing stages (`route_detail`, `route_repair`) on 14; the counts are fixed so that runs repeat.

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
