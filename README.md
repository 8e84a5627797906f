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
  routing now stops after seven passes (4,724 violations left, R8 after seven: 8,765). The repair stage's
  reroute after its repair did not end in the session (307,887 violations halfway through its first pass,
  where resized cells sit under other nets' wires), so the final stage took the detailed route without
  repair (`FINAL_START=5_route.odb`); the timing and electrical failures are those of the unrepaired route.
  Bench, equivalence, the `rtl` check, gate-level simulation on the final netlist, power, IR drop, port
  skew, crossings, mutants and coverage pass there (runs/r9_cache_west.rst).
- After R9's sign-off the flow pads each cell by one site on either side in global placement: on R9's
  netlist (probe r26) the bins at 50% cell density or more fell from 29 to 6, global routing left 88
  overflow, and detailed routing converged, 62,049 / 34,509 / 31,710 / 5,138 / 33 / 7 / 7 violations after
  its seven passes in 36 minutes on 8 threads (R9: 4,724 left after 1 h 38 min on 14), for -0.836 ns
  after the tree (R9: -0.413 ns). No run of that flow has reached sign-off yet.
- Runs R1 to R8 are recorded in runs/; R2 (RTL 1740785, old floorplan) was the previous complete sign-off.
- The ECO revision has its script, configuration and hold-buffer check; one trial on R2's database (E1)
  measured the script, not the revision (runs/e1_eco_trial.rst). The base revision's repair after
  detailed routing uses the same script.

## Targets and results

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| setup, every mode, 360 ps uncertainty, ss 1.60 V 100 C, 5% OCV | slack >= 0 | R9, detailed route without repair: -9.312 ns (func, ss), TNS -6,882 ns, 4,674 endpoints; -3.212 ns (shift, 52 endpoints). The repair stage reached -2.296 ns (79 endpoints) on the same route before its reroute, which did not end | R9 sign-off; R9 repair log |
| hold, base revision, 40 ps, ss, tt and ff | slack >= 0 | R9 without repair: -0.256 ns (ss), -0.179 ns (tt), -0.117 ns (ff); the repair stage met +0.020 ns at all three with 95 buffers before its reroute | R9 sign-off; R9 repair log |
| max transition, data / clock | 1.5 ns / 0.5 ns (150 ps at tt) | R9 without repair: data 8,197 pins over at ss (worst 9.11 ns), capacitance 1,200 pins; clock pins at tt 156.57 ps (32 pins over 150) | R9 sign-off |
| clock skew | 0.6 ns | R9 after routing, on sign-off's SPEF: 1.278 ns (ss), 0.733 ns (tt), 0.433 ns (ff); after the tree, on placement parasitics: 0.563, 0.300, 0.187 ns | `scripts/clock_report.tcl` on R9 |
| port registers from the mean clock arrival | sign-off's 0.5 ns window | within the window at every corner after routing (R9, `clocks` port_skew items pass); 0.167 ns worst at ss after the tree | R9 sign-off; R9 clock report |
| static IR drop per rail, 6 mW per SRAM | 3% | 0.91% (vccd1), 0.96% (vssd1), from the workload's activity on R9's final netlist | R9 sign-off |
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
| DRC, LVS, antennas | clean | R9 (detailed route stopped after seven passes, no antenna repair): 3,639 router rule violations and 981 shorts (`routing`), LVS 170 shorts, 1,692 antenna nets; KLayout DRC: see the R9 record | R9 sign-off |
| gate-level bench on the final netlist | every run passes | 24 of 24 runs pass on R9's final netlist | R9 sign-off |
| equivalence to the RTL / to the synthesized netlist | proved | `rtl`: passes on R9, 34 of 46,311 compare points (grant-table end positions) rest on 20,000 random cycles, not a proof; `equiv`: proved | R9 sign-off |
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
hold-buffer check; doc/integration.rst. Measured on run R9's final netlist and passing: the gate-level bench
(24 of 24), the `rtl` and `equiv` checks, power, IR drop (0.91% and 0.96%), the port-register window, crossings.

Open, each with its figure in signoff/pending or the run records:
- No layout of the current RTL is signed off. Run R9 was routed and signed off without the repair stage:
  its detailed route stops after seven passes with 4,724 violations (the last ones in the densest cell
  bins, 53 to 66% of a 100 um bin), so `routing`, `lvs` (170 shorts) and DRC fail, and without repair
  1,692 nets break the antenna rule and 8,197 pins the slew limit, from which setup misses by 9.3 ns at ss.
- The repair stage's repair works on the routed layout (R9: setup -2.296 ns, hold met, 117 slew pins;
  probe r26: -1.344 ns, 74 slew pins), but its detailed route of the ~7,000 changed nets does not end: on
  r26's converged route its first pass gave 1,200,764 violations. The router alone on the unchanged route
  stood at 7 (the route's own) 70% through a pass, so the violations come from the resized and added cells
  under kept wires and the rerouted nets squeezed between them; the next run routes the whole design again
  after repair, or repairs before detailed routing (runs/r9_cache_west.rst). The
  worst setup path after repair is the descriptor cache's read address, longer since the cache moved to
  the west edge.
- The cell padding in global placement (after R9) has been run to the end of detailed routing only, in
  probe r26 (7 violations left, 1,664 antenna nets before repair); its repair stage and sign-off have not
  run to the end.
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
- CI: a clean-clone dry run of `.ci/run` on commit 97b82a4 passed in 6 min 15 s, beside a repair probe;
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
