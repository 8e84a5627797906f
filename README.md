# Athenry-BPE

Athenry-BPE is the upstream burst prefetch engine of an XGS-PON ONU. It takes the ONU's allocation
structures from the downstream framer, keeps the grants of its 16 Alloc-IDs in StartTime order, fetches
descriptors and payload over a 128-bit AXI4 read master ahead of each grant, packs XGEM frames into a
16 KB staging ring of eight SRAM macros, and streams each burst to the PHY one 128-bit word per strobe.
An AHB-Lite slave on its own clock holds configuration and counters. It is one flat block in sky130hd
with nine SRAM macros, closed at 83.33 MHz (`clk`, 12.0 ns) with a 62.5 MHz fabric clock (`hclk`).

![placed layout](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column; runs/README.rst has the run table. The design is
**not signed off**: only placement has been reached (see below).

| target (specification) | limit | measured | run |
| --- | --- | --- | --- |
| setup, every mode, 360 ps uncertainty, ss 1.60 V 100 C, 5% OCV | slack >= 0 | -0.54 ns (func, after detailed placement, no routing) | P3 (RTL 42a87be, flow ce744e6) |
| placed timing before routing | within 5% of 12 ns (-0.6 ns) | -0.54 ns WNS, -1.21 ns TNS | P3 |
| hold, base revision, 40 ps, ss and ff | slack >= 0 | not measured (no clock tree yet) | |
| max transition, data / clock | 1.5 ns / 0.5 ns | not measured after routing | |
| clock skew | 0.6 ns | not measured (no clock tree yet) | |
| static IR drop per rail, 6 mW per SRAM | 3% | not measured | |
| utilization (cells, taps and macros over the core) | 45% | 45.13% | P3 floorplan |
| die aspect | width 1.5 x height | 3285.78 x 2190.56 um (1.50) | P3 floorplan |
| cells | about 38,000 planned, 76,000 ceiling | 60,607 synthesized at GRANT_DEPTH 16 | P2/P3 synthesis |
| upstream rate | 9.95328 Gb/s or more | 10.667 Gb/s (`FIGURE upstream_gbps`); the PHY model strobes every cycle, so a run without underrun gives exactly 128 bits per 12 ns | bench, test=workload, commit 307fdae |
| 64-byte SDUs at offset 2 | the specification's floor, 8.73 Gb/s | 8.641 Gb/s (`FIGURE small_sdu_gbps`, within the bench's 3%) | bench, test=small_sdu |
| strobe to word at the pins | at most 5 cycles | exactly 3, asserted on every strobe | bench, every run |
| allocation accepted to first payload AR | at most 6 cycles | 5, asserted | bench, test=latency |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 / passed | signoff --only mutants on the bench of this README's commit |

## What is closed and what is open

Closed: the specification, interface and review documents; the protocol models (`make model`, no error);
the full RTL at GRANT_DEPTH 16; the bench, whose 12 runs pass on the RTL; synthesis, floorplan, scan
replacement and stitching (12 chains), power grid and placement with placed timing inside 5% of the
period.

Open, each with its figure in signoff/pending or above:
- Mutants: 25 of 30 caught in the all-modules draw, 26 needed; the survivors are listed in signoff/pending.
- A probe of the bench reports that the intake's reserve of three free entries keeps grant-table ranks 14
  and 15 empty at GRANT_DEPTH 16, so two entries never hold a grant. This has not been proved or fixed.
- Clock tree, routing, GDS, the hand-off views and the full `signoff run`: not reached in a committed run.
  No hold, skew, slew, IR-drop, DRC or LVS figure exists yet.
- Scan shift simulation through every chain and the four-state reset simulation: not written yet.
- The hold and slew ECO revision: not started.
- Coverage: not run (it starts at RTL freeze, which is not declared).

- CI takes about 30 minutes on this machine (a clean-clone run of .ci/run on commit 307fdae), over the 20-minute aim: full-size synthesis and global
  placement take most of it.
- The worst placed path of P3 (`phy_sched_ready`) was moved off the schedule data enables in the RTL
  afterwards; no committed placement run has measured that RTL yet.

RTL freeze is not declared. The bench and mutant figures are from the RTL and bench of commit 307fdae.

## Building and testing

Tools the project needs, all installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, rumur (for `make model`), and the sky130A PDK with its SRAM macros.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/athenry_bpe.toml --only lock,design,bench`, the flow from synthesis
through global placement with its own checks, `signoff run --early` on the placed database, and the
floorplan and scan check (`scripts/check_floorplan.tcl`), once on the placed design and once on a
database with a turned macro, which it must reject.

Other targets: `make model` (the protocol models, outside CI), `make bench` (all bench runs),
`make synth`, `make floorplan`, `make place`, and `make signoff` (every stage, then the whole
sign-off run).

## Documents

- doc/spec.rst: the specification and plan, with floorplan, clocking and test plan
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/design_review.rst: the plan review's findings and their covering tests
- runs/: the table of runs and a record of each run that decided something
