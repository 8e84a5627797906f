# Athenry-BPE

Athenry-BPE is the upstream burst prefetch engine of an XGS-PON ONU. It takes the ONU's allocation
structures from the downstream framer, keeps the grants of its 16 Alloc-IDs in StartTime order, fetches
descriptors and payload over a 128-bit AXI4 read master ahead of each grant, packs XGEM frames into a
16 KB staging ring of eight SRAM macros, and streams each burst to the PHY one 128-bit word per strobe.
An AHB-Lite slave on its own clock holds configuration and counters. It is one flat block in sky130hd
with nine SRAM macros, closed at 83.33 MHz (`clk`, 12.0 ns) with a 62.5 MHz fabric clock (`hclk`).

![placed layout of run R2: logic west, the staging ring's eight SRAMs east, the descriptor cache north-west](runs/layout.png)

## Targets and results

The design is **not signed off**. Run R2 took the frozen RTL (1740785) with the flow of 3cb1624 to GDS,
and one complete `signoff run` read it: `SIGNOFF FAIL`, every failure listed in signoff/pending with its
figure (runs/r2_first_full_pass.rst). runs/README.rst has the run table. Bench figures come from the same
sign-off run.

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| setup, every mode, 360 ps uncertainty, ss 1.60 V 100 C, 5% OCV | slack >= 0 | -2.198 ns WNS, 103 endpoints, -53.87 ns TNS (func, ss) | R2 sign-off |
| hold, base revision, 40 ps, ss and ff (and tt, as sign-off reads it) | slack >= 0 | -0.934 ns (ss), -0.668 ns (tt), -0.371 ns (ff), mostly scan inputs | R2 sign-off |
| max transition, data / clock | 1.5 ns / 0.5 ns | data: 2,807 pins over at ss, worst 5.43 ns (3,003 in the full run, before the SRAM address and mask pins were listed under `[[timing.macro_pin]]`); clock pins at tt: 150.85 ps against sign-off's 150 ps (16 pins) | R2 sign-off |
| clock skew | 0.6 ns | 0.426 ns (ss), 0.166 ns (ff) after the tree, `scripts/clock_report.tcl`, placement parasitics; not measured after routing | R2 |
| port registers from the mean clock arrival | sign-off's 0.5 ns window with macros | 1.328 ns at ss after routing (a write-data register at an SRAM pin); 0.102 ns after the tree | R2 sign-off, clock report |
| static IR drop per rail, 6 mW per SRAM | 3% | not measured on R2 (no activity, see gate-level below). 0.99% (vccd1), 1.09% (vssd1) on the exploratory layout | S1 |
| utilization (cells, taps and macros over the core) | 45% | 45.7% after global placement (`scripts/check_floorplan.tcl`) | R2 |
| die aspect | width 1.5 x height | 3277.5 x 2185.1 um (1.4999) | R2 floorplan |
| cells | about 38,000 planned, 76,000 ceiling | 56,851 synthesized | R2 synthesis |
| upstream rate | 9.95328 Gb/s or more | 10.667 Gb/s (`FIGURE upstream_gbps`); the PHY model strobes every cycle, so a run without underrun gives exactly 128 bits per 12 ns | bench, test=workload |
| 64-byte SDUs at offset 2 | the specification's floor, 8.73 Gb/s | 8.641 Gb/s (`FIGURE small_sdu_gbps`, within the bench's 3%) | bench, test=small_sdu |
| strobe to word at the pins | at most 5 cycles | exactly 3, asserted on every strobe | bench, every run |
| allocation accepted to first payload AR | at most 6 cycles | 6, asserted (the limit) | bench, test=latency |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | signoff --only mutants |
| coverage, lines / branches | 90% / 90% | 99.2% / 98.8% | signoff --only coverage |
| DRC, LVS, antennas | clean | DRC clean (236 KLayout rules, SRAM interiors and density not checked); LVS clean; 3 antenna nets | R2 sign-off |
| gate-level bench on the final netlist | every run passes | fails every run: `scan_out` carries the chains in functional mode, the bench expects 0 | R2 sign-off |
| equivalence, final netlist to RTL / to synthesized netlist | proved | 505 registers not matched to the RTL / proved | R2 sign-off |
| scan shift through every chain | all 12 chains | 12 of 12 chains, 13,014 registers, 0 mismatches | `make scan-shift` on R2's final netlist |
| no X or Z on control outputs after each reset (four-state) | none | 389 samples of 8 outputs, none unknown | `make reset-x` on the frozen RTL |

## What is closed and what is open

Closed: the specification, interface and review documents; the protocol models (`make model`, no error;
the pipeline model now has the grant table's head register and found the insert fault that 1740785
fixes); the full RTL, frozen at 1740785; the bench, whose 12 runs pass and which catches 27 of 30 mutants;
coverage in CI; the scan shift and four-state reset simulations, each seen to fail on a broken input, and
passing on R2's netlist and the frozen RTL; the clock tree, which meets the skew limit at both corners
before routing; the first full pass to GDS with a complete sign-off run (R2).

Open, each with its figure in signoff/pending:
- The gate-level bench fails on the final netlist, because the stitched `scan_out` ports carry each
  chain's last register in functional mode; power and IR drop then have no activity. The stitch stage is
  to gate them with `scan_mode`.
- Setup (-2.198 ns), slew (2,807 pins), capacitance and 3 antenna nets share one cause seen in the layout
  picture: the logic sits west of the staging ring and the PHY registers east of it, so the burst unit's
  wires cross all eight SRAMs. The floorplan needs the burst unit between the ring and the PHY edge.
- Hold (-0.934 ns at ss, -0.668 ns at tt): the routing stage's repair stopped with RSZ-0064, and no stage
  repairs at tt. The in-place repair stage on extracted parasitics that should mend the last misses does
  not yet route cleanly (the router cannot read back some of its own wires, DRT-1010, and an ECO pass then
  stopped with DRT-0206), so it is not in the flow.
- The write-data registers fixed at the SRAM pins are clocked 1.33 ns after the mean at ss, outside the
  port-register window.
- The `rtl` check leaves 505 registers unmatched (unpacked register arrays such as
  `u_grant_table.end_entry_q`), while the final netlist is proved equal to the synthesized one.
- Clock insertion is about 5.3 ns at ss, twice the 2.5 ns of the specification's budget.
- Three mutants survive: a clock-gate pin inverted on queue 13's fetch position, a grant-table flag shift
  into rank 13 and a take at rank 8. The last two need more than 14 grants in the table, which the
  intake's three-entry reserve never allows at GRANT_DEPTH 16, so ranks 14 and 15 are never filled. This
  is a weakness of the design found by a bench probe, not proved.
- The hand-off views (`make views`) have been written only from the exploratory layout.
- The hold and slew ECO revision: not started.
- `make` rebuilds a stage when an input's date changes, not its content, so an edit to a flow script's
  comment reruns every later stage.
- CI took about 18 minutes at the last landing, without coverage.

RTL freeze is declared at commit 1740785 (doc/spec.rst, section RTL freeze).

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
`make floorplan`, `make place`, `make cts`, `make route`, `make final` (fill and GDS), `make views`
(GDS, LEF, netlist, SDC of both modes, and SPEF and Liberty at the slow and fast corners, in
build/views), `make clock-report`, `make scan-shift` and `make reset-x` (each with a `-bad` target that
must fail on a broken input), and `make signoff`, which rebuilds every stage, writes the views, runs the
whole sign-off with `--record` and then the project's own checks. Stages use 8 threads unless
`FLOW_THREADS` says otherwise.

Checks of the project's own, for what `signoff` does not measure:
- `scripts/scan_shift.sh` traces the twelve chains in the final netlist and shifts a pseudo-random stream
  through each in Icarus with the kit's cell models. The SRAMs are empty modules there, since no chain
  passes through them.
- `scripts/reset_x.sh` simulates the RTL four-state in Icarus through both resets and each alone, and fails
  on an X or Z on a control output. Icarus cannot read the RTL or the kit's SRAM models directly, so it runs
  on Yosys's elaboration of the RTL with behavioural SRAM models from tests/.
- `scripts/clock_report.tcl` measures insertion, skew and port-register spread a corner at a time.
- `scripts/check_floorplan.tcl` holds the placed design to the floorplan and scan targets.

## Documents

- doc/spec.rst: the specification and plan, with floorplan, clocking, test plan and the RTL freeze
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/design_review.rst: the review findings, their covering tests and results
- model/findings.rst: what the protocol models found
- runs/: the table of runs and a record of each run that decided something
