# Athenry-BPE

Athenry-BPE is the upstream burst prefetch engine of an XGS-PON ONU. It takes the ONU's allocation
structures from the downstream framer, keeps the grants of its 16 Alloc-IDs in StartTime order, chains
allocations that share one upstream burst, fetches descriptors and payload over a 128-bit AXI4 read master
ahead of each grant, packs XGEM frames into a 16 KB staging ring of eight SRAM macros, and streams each
burst to the PHY one 128-bit word per strobe, with one header and one BIP trailer per burst. An AHB-Lite
slave on its own clock holds configuration and counters. It is one flat block in sky130hd with nine SRAM
macros, to be closed at 83.33 MHz (`clk`, 12.0 ns) with a 62.5 MHz fabric clock (`hclk`), and a second
revision, `athenry_bpe_eco`, repairs hold and slew on the routed base for the industrial stepping.

![placed layout of run R7 (flow/layout_picture.py): logic west of the staging ring's eight SRAMs, the burst unit in its column at the PHY edge with its interface cells at the column's foot under the ring, the descriptor cache north-west](runs/layout.png)

## Status

Neither revision is signed off. The figures below name their run; the run records are in runs/.

- The RTL is at commit 48ba8f7 (allocations chained into one burst, boundary registers at the burst unit,
  one-entry intake reserve). Its bench, mutants and coverage figures are from `signoff run --only
  design,bench,mutants,coverage` on that RTL.
- Run R6 (flow e7f3f04) found that synthesis had merged the pin registers of lanes 1 to 3 into lane 0's,
  whose nets then crossed the ring's macro rows, and that the name-order trees of `scan_en` and
  `core_rst_n` crossed them too. Each macro now keeps its own pin registers and the two trees are built
  again by channel after placement: global-route overflow after the tree fell from R5's 96,603 to 15,817
  (three rounds, the same settings), wire from 12.3 to 9.3 m (runs/r6_pin_registers.rst).
- Run R7 (flow c05afaf and later, builds r15 and r18) puts the interface strip at the column's foot. Its
  global route converges at met1/met2 adjustments of 0.3/0.25 (2,330 overflow after 20 rounds, 9.65 m);
  setup after the tree's repair is -0.516 ns at ss, hold met at ss, tt and ff; skew 0.768 ns at ss on
  placement parasitics, over the 0.6 ns limit. On the global route's parasitics setup is -9.72 ns, from
  7,846 slew and capacitance misses on long register-file nets that repair at placement did not see;
  repair on the global route was too slow and now runs on the detailed route (`flow/route_repair.tcl`).
  Its detailed route was at 5,635 violations after eight passes when stopped
  (runs/r7_strip_at_column.rst).
- Run R8 (flow 8fc941e, build r20) rebuilt R7 from the committed files on a new machine, with the same
  figures up to the tree, and routed it with 0.45 on met1. Global routing then left 8,449 overflow, and
  wires over 4,172 gcells of the SRAMs (1,117 at 0.3), so the flow went back to 0.3. The worst overflow at
  either setting is at the foot of the burst column, where the interface strip feeds the whole column
  (615 nets cross y = 420 um east of the ring). Detailed routing fell from 94,374 violations after the
  first pass to 3,243 after the fourteenth, about 20 minutes a pass by then (runs/r8_met1_adjustment.rst).
- The last complete sign-off is run R2 (RTL 1740785, flow 3cb1624, old floorplan): `SIGNOFF FAIL`, every
  failure in signoff/pending (runs/r2_first_full_pass.rst). Runs R3 to R5 are recorded in runs/.
- The ECO revision has its script, configuration and hold-buffer check; one trial on R2's database (E1)
  measured the script, not the revision (runs/e1_eco_trial.rst). The base revision's repair after
  detailed routing now uses the same script.

## Targets and results

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| setup, every mode, 360 ps uncertainty, ss 1.60 V 100 C, 5% OCV | slack >= 0 | -2.198 ns WNS (func, ss), TNS -53.87 ns (R2, old RTL); current RTL: -0.516 ns after the tree's repair on placement parasitics, -9.72 ns on the global route before repair (R7) | R2 sign-off; R7 |
| hold, base revision, 40 ps, ss, tt and ff | slack >= 0 | -0.934 ns (ss), -0.668 ns (tt), -0.371 ns (ff) (R2); current RTL after the tree: +0.251, +0.071, +0.026 ns with 312 hold buffers on placement parasitics (R7) | R2 sign-off; R7 |
| max transition, data / clock | 1.5 ns / 0.5 ns (150 ps at tt) | data: 2,807 pins over at ss; clock pins at tt 150.85 ps (16 pins) in R2, 183.7 ps (8 pins) after R3's tree | R2 sign-off; R3 clock report |
| clock skew | 0.6 ns | R7 after the tree: 0.768 ns (ss), 0.439 ns (tt), 0.268 ns (ff) on placement parasitics (R5: 0.52 ns at ss); R2 after routing: 3.25 ns (ss), 1.95 ns (tt), 1.17 ns (ff) on sign-off's extraction | `scripts/clock_report.tcl` |
| port registers from the mean clock arrival | sign-off's 0.5 ns window | 1.328 ns at ss after routing in R2; 0.124 ns worst (PHY) after R3's tree at ss | R2 sign-off; R3 clock report |
| static IR drop per rail, 6 mW per SRAM | 3% | not measured on a current layout; 0.99% (vccd1), 1.09% (vssd1) on the exploratory layout | S1 |
| die area | at most 7,250,000 um2 (locked outline) | 7.16 mm2 (R2, R3); 7.23 mm2 for the chained RTL in the CI dry run | R2; CI |
| utilization (cells, taps and macros over the core) | 45% | 46% (R3); 47.2% for the chained RTL, whose cells need more than the capped outline gives at 45% | `scripts/check_floorplan.tcl` |
| die aspect | width 1.5 x height | 3277.5 x 2185.1 um (R3); 3293.6 x 2196.0 um (chained RTL) | floorplan |
| cells | about 38,000 planned | 64,066 synthesized (RTL 48ba8f7, each macro with its own pin registers); 56,851 (RTL 1740785) | R6, R2 synthesis |
| upstream rate | 9.95328 Gb/s or more | 10.667 Gb/s (`FIGURE upstream_gbps`) | bench, test=workload, RTL 48ba8f7 |
| 64-byte SDUs at offset 2 | the specification's floor, 8.73 Gb/s | 8.641 Gb/s (`FIGURE small_sdu_gbps`, within the bench's 3%) | bench, test=small_sdu |
| strobe to word at the pins | at most 5 cycles | exactly 3, asserted on every strobe | bench, every run |
| allocation accepted to first payload AR | at most 6 cycles | 6, asserted (the limit) | bench, test=latency |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | signoff --only mutants, RTL 48ba8f7, bench of this commit |
| coverage, lines / branches | 90% / 90% | 99.7% / 99.4% | signoff --only coverage, RTL 48ba8f7 |
| DRC, LVS, antennas | clean | DRC clean, LVS clean, 3 antenna nets | R2 sign-off |
| gate-level bench on the final netlist | every run passes | R2 failed every run on `scan_out`; with the `scan_mode` gate on R2's final netlist (a database edit for the trial) 24 of 24 passed | R2 sign-off; trial |
| equivalence to the RTL / to the synthesized netlist | proved | R2: 505 registers not matched / proved. With `-nofsm` and one register per end-position entry the `rtl` check passed 7 of 7 on a fresh synthesis of RTL 1740785 with that change; not yet run on RTL 48ba8f7 | R2; trial |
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
hold-buffer check; doc/integration.rst.

Open, each with its figure in signoff/pending or the run records:
- No layout of the current RTL has been routed to the end and signed off. Detailed routing does not
  converge in a session: R7 was at 5,635 violations after eight passes and R8 at 3,243 after fourteen, with
  the passes slowing to about 20 minutes while most of the 14 threads were idle. Where the last violations
  lie was not seen, since the router wrote its report only at the end (it now writes one every fourth
  pass). R8's global route overflowed most at the column's foot, in the interface strip, in the logic west of
  the ring and over the SRAMs. A probe with a 120 um channel between the ring and the column and the AXI
  pins east of the descriptor cache left 190 overflow (R8 at the same adjustments: 2,330) and 15 gcells of
  wire over the SRAMs (1,117), with -0.563 ns after the tree (probe r24, runs/r8_met1_adjustment.rst), but
  its AXI pins stand 2.76 um apart against the floorplan check's 5 um, so the flow keeps R8's floorplan
  until both are met.
- Setup on the global route is -9.72 ns at ss, from 7,846 slew and capacitance misses on long nets; the
  repair on the detailed route has run only as a trial on R2's database.
- Setup, hold, slew, capacitance, antennas, port skew and clock slew in signoff/pending are R2's figures
  until a layout of the current RTL is signed off; the gate-level bench, power and IR drop need its final
  netlist.
- Clock skew after the tree is 0.768 ns at ss on R7's placement parasitics, over the 0.6 ns limit
  (R5's tree on R5's placement: 0.52 ns); insertion is 5.2 to 6.0 ns at ss against the specification's
  2.5 ns aim. No clock pin is over 150 ps at tt on R7's placement.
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
- CI: a clean-clone dry run of `.ci/run` on commit 8f31b3a passed in 9 min 35 s, sharing the machine
  with two routing probes; the 20-minute aim is met.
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
