# Athenry-BPE

Athenry-BPE is the upstream burst prefetch engine of an XGS-PON ONU. It takes the ONU's allocation
structures from the downstream framer, keeps the grants of its 16 Alloc-IDs in StartTime order, chains
allocations that share one upstream burst, fetches descriptors and payload over a 128-bit AXI4 read master
ahead of each grant, packs XGEM frames into a 16 KB staging ring of eight SRAM macros, and streams each
burst to the PHY one 128-bit word per strobe, with one header and one BIP trailer per burst. An AHB-Lite
slave on its own clock holds configuration and counters. It is one flat block in sky130hd with nine SRAM
macros, to be closed at 83.33 MHz (`clk`, 12.0 ns) with a 62.5 MHz fabric clock (`hclk`), and a second
revision, `athenry_bpe_eco`, repairs hold and slew on the routed base for the industrial stepping.

![cells of run R24's final layout (flow/layout_picture.py on build r50's 6_final.def): the descriptor cache at the north-west with the AXI pins east of it, the logic in one block west of the staging ring's eight SRAMs with an empty strip along the west edge, the burst unit in its column at the PHY edge, its interface strip at the column's foot under bank 1 with a row-free passage between the strip and the lowest macro](runs/layout.png)

## Status

Neither revision is signed off. The figures below name their run; the run records are in runs/.

- The RTL is the chained RTL of 48ba8f7 with the mends of a fill's late second beat, a chain larger than
  the ring, a chain still arriving, a flag at the start of a rewind's execution, silencing across the
  burst boundary, the bursts that start between an underrun and its rewind, a read crossing the register
  bridge at a core reset, the loader at an underrun (88ed23a) and the give-up of a burst whose ring word
  can no longer arrive in time, with bursts of six words or fewer offered only once they are fitted
  (a20bc85), each with a bench test that fails on the earlier RTL. For the small-SDU rates the descriptor
  cache fills a 16-entry lookahead window straight from fill beats and the AXI master keeps 32 reads
  outstanding (a07e4ab, c62368e). The committed mask of the grant table and the PHY schedule fields are
  loaded a cycle early, so that two late enables come from flops (b877338). The register read
  multiplexer is split over two cycles, the fill pick selects its queue's fields through a one-hot copy,
  and each SRAM address, select and mask pin is driven by a `clkinv_16` after a `bufbuf_16` (doc/spec.rst,
  sections Descriptor cache, Underrun, Throughput and RTL freeze).
- The bench runs twenty-five tests in twelve runs, and all pass (`signoff run --only
  lock,design,bench,mutants,coverage` on e3de789: bench, coverage 99.7% of lines and 99.6% of branches,
  mutants 26 of 30 with one more proved equivalent and 19 of 20 in control). `test=sdu_rates` asserts 97%
  of the specification's floor at 37 of its 40 points and holds the other three, at 94.3%, as sign-off goals
  (signoff/pending). `make reset-x` passes on this RTL.
- This RTL has no signed-off layout. Build r51 of it (RTL of c62368e, this flow; 78,188 synthesized
  instances, 47.8% utilization at global placement, within the floorplan's 45 +- 3 points) was stopped
  after the tree's repair at -2.865 ns, TNS -7,289 ns (runs/r51_window_fills.rst). Its worst paths at
  placement are new: the scheduler's current queue through the cache's selects into the window's port 1
  search, fill room and fill rollback (-10.3 ns), and the give-up's tests in the burst unit's loader
  (-9.7 ns); repair working down from there left paths of untouched units too. Probe p52, with the give-up
  but not the window fills, ended the tree's repair at -1.016 ns, TNS -1,381 ns, and probe p51 (RTL
  b877338, neither change) at -0.068 ns, TNS -0.27 ns, against build r49's -0.37 ns, TNS -20.3 ns, with
  the two early enables and the tree's repair now always running its second pass. The RTL needs timing
  work in the cache and the burst unit before a layout can close.
- Run R25 (build r49; RTL of 88ed23a, the loader mend; flow of d9e01d1) went through the whole flow and
  sign-off (`signoff run signoff/athenry_bpe.toml --record`, from d9e01d1): `SIGNOFF FAIL` on setup,
  -0.310 ns over 103 endpoints in `func` at ss, in the three path families that b877338 moved onto flops;
  hold, data slew and capacitance, routing, LVS, DRC, antennas, the gate-level bench (24 of 24), power
  (214.2 mW) and IR drop (0.99%) pass (runs/r25_loader_mend.rst). Its figures were not kept in
  runs/signoff.csv.
- Run R24 (build r50; RTL of 86e4814, before the loader mend; flow of cdbaaca; signed off from main at
  a917ed8 with `signoff run signoff/athenry_bpe.toml --record`, runs/signoff.csv) is the last layout that
  met setup: +0.000265 ns in `func` at ss, hold +0.160 / +0.085 / +0.051 ns at ss / tt / ff, no data pin
  over its slew or capacitance limit, no antenna net, `SIGNOFF OPEN` on 77 of 196 SRAM address and mask
  pins over the kit's 40 ps and the small-SDU goals of its RTL (runs/r24_closing_repairs.rst).
- Runs R23 and earlier, and the ECO trials E1 to E7, are in runs/README.rst and their records. The ECO
  revision (`make eco`, `signoff/athenry_bpe_eco.toml`) has been tried on R20 and R22 and not signed off.

## Targets and results

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| setup, every mode, 360 ps uncertainty, ss 1.60 V 100 C, 5% OCV | slack >= 0 | R24: +0.000265 ns (func, ss), shift +2.566 ns; tt +1.786, ff +2.542 ns. R23: -0.801 ns (14 endpoints, TNS -3.43 ns). R20 (RTL 48ba8f7): -0.825 / -0.059 ns | R24, R23 and R20 sign-off |
| hold, base revision, 40 ps, ss, tt and ff | slack >= 0 | R24: +0.160, +0.085, +0.051 ns. R23: +0.160, +0.085, +0.050 ns | R24 and R23 sign-off |
| max transition, data / clock | 1.5 ns / 0.5 ns (150 ps at tt) | R24: no data pin over its slew or capacitance limit at ss, tt or ff; clock pins at tt within 150 ps (worst 122.9 ps, `clocks` passes). R23: 14 slew and 2 capacitance pins | R24 and R23 sign-off |
| clock skew | 0.6 ns | R24, `make clock-report` on sign-off's parasitics: 0.503 / 0.340 / 0.233 ns at ss / tt / ff, PASS (R23: 0.429 / 0.339 / 0.211; the seven capture delays of the second closing repair account for the rise at ss) | `scripts/clock_report.tcl` (`make clock-report`); R24 and R23 sign-off |
| port registers from the mean clock arrival | sign-off's 0.5 ns window | within the window at every corner after routing (R24: port skew 0.163 ns at ss; `clocks` port_skew items pass) | R24 sign-off, `make clock-report` |
| static IR drop per rail, 6 mW per SRAM | 3% | R24: 0.94% (vccd1, 16.9 mV), 0.98% (vssd1, 17.7 mV). R23: the same | R24 and R23 sign-off |
| die area | at most 7,250,000 um2 (locked outline) | 7.233 mm2 (3293.6 x 2196.0 um) | R9 |
| utilization (cells, taps and macros over the core) | 45% (the floorplan check allows 3 points) | 47.8% at global placement of this RTL (build r51); 46.8% without the window fills (probe p52), 48.6% with a 32-entry window (p53, rejected); 46.1% on R9 | `scripts/check_floorplan.tcl` |
| die aspect | width 1.5 x height | 3293.6 x 2196.0 um, 1.4998 | R9 floorplan |
| cells | about 38,000 planned | 78,188 instances synthesized (this RTL, build r51; the window fills add about 10,600); 68,075 (RTL 86e4814, each macro with its own pin registers; R23 and R24) | r51 and R23 synthesis |
| upstream rate | 9.95328 Gb/s or more | 10.667 Gb/s (`FIGURE upstream_gbps`) | bench, test=workload, this RTL |
| 64-byte SDUs at offset 2 | the specification's floor, 8.73 Gb/s | 8.648 Gb/s (`FIGURE small_sdu_gbps`, within the bench's 3%; 8.641 on the RTL before 68a33c1) | bench, test=small_sdu |
| small SDUs, fabric latency 2 to 14 cycles | 97% of the specification's floor (5.33 Gb/s for 4 bytes, 10.67 for 16, 48 and 64 bytes at offset 0, 8.73 for 64 at offset 2) | 37 of 40 figures met (4 to 256 bytes at latency 2 / 6 / 12 / 14): 4 bytes 5.674 / 5.674 / 5.405 / 5.031 Gb/s, 16 bytes 11.348 / 11.348 / 10.811 / 10.063, 48 bytes 10.948, 64 bytes 10.884; the 4-, 8- and 16-byte figures at latency 14 are 94.3%, held as goals (signoff/pending). With grants alternating between two queues (the review's probe, not a committed test), 4- to 16-byte SDUs give 96.8% / 93.2% / 87.7% at latency 2 / 12 / 14 | bench at -O0, test=sdu_rates, RTL of a07e4ab and c62368e |
| SRAM address and mask pin transition | 40 ps (kit's Liberty), ss | R24: 77 of 196 pins over (61 within 1 ps, worst 42.2 ps), the same pins and figures as R23. R22: 93 over, worst 42.9 ps | R24, R23 and R22 sign-off |
| strobe to word at the pins | at most 5 cycles | exactly 3, asserted on every strobe | bench, every run |
| allocation accepted to first payload AR | at most 6 cycles | 6, asserted (the limit) | bench, test=latency |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 (one more proved equivalent) / 19 of 20 on this RTL; 27 of 30 / 18 of 20 on R24's RTL (survivors in doc/design_review.rst) | `signoff --only mutants` on e3de789; R24 sign-off |
| coverage, lines / branches | 90% / 90% | 99.7% / 99.6% | signoff --only coverage on e3de789 |
| DRC, LVS, antennas | clean | R24: routing, LVS and KLayout DRC clean, no antenna net. R23: two antenna nets on met3 | R24 and R23 sign-off |
| gate-level bench on the final netlist | every run passes | 24 of 24 runs pass on R24's final and synthesized netlists (RTL 86e4814 and its bench) | R24 sign-off |
| equivalence to the RTL / to the synthesized netlist | proved | `rtl`: passes on R24 (RTL 86e4814) and on R9 to R23, 34 of 48,603 compare points (grant-table end positions) rest on 20,000 random cycles, not a proof; `equiv`: proved | R24 and earlier sign-off |
| scan shift through every chain | all 12 chains | 12 of 12, 15,835 registers, 0 mismatches, `scan_out` at 0 with `scan_mode` at 0, on R24's final netlist (SCAN SHIFT PASS); R23's as well | `make scan-shift` |
| no X or Z on control outputs after each reset | none | 389 samples of 8 outputs, none unknown, on this RTL | `make reset-x` |
| ECO revision: hold 60 ps, slew 1.0 ns, setup kept, at most 3% added, 2% resized or moved, hold buffers under 8% | as stated | trial E6 on R20, driver buffers first: 668 added (0.88%), 752 resized and 251 moved (1.32% of 76,023 cells), 5 router violations and no antenna net after its route, hold buffers 0.33% of cell area; not signed off. E5 on R20, `repair_design` alone: 2.11%. Trial E4 on R19: hold with 60 ps met before the ECO, 3,476 pins over 1.0 ns; 233 added (0.31%), 1,133 resized and 421 moved (2.05% of 75,887 cells); its reroute converged to 33 router violations and no antenna net; hold buffers 0.28% of cell area; not signed off. E3 on R17: 2.04%, reroute did not converge | E6, E5, E4, E3 |

## What is closed and what is open

Closed: the specification with chained allocations, reviewed again from the requirements and the changed
plan (doc/design_review.rst, section Chained allocations); the protocol models (`make model`, no error,
three faults of the first chain text found and fixed; the grant protocol model run again after the
scheduler's mend, no error; the fetch pipeline model, cut down, run again on the window fills, which
found the rule that `written` stays above a valid head, no error after it);
the RTL with chained allocations and registered boundaries at the burst unit, and its mends of a fill's
late second beat, a chain larger than the ring, a chain still arriving, a flag at a rewind's start,
silencing across the burst boundary, bursts started between an underrun and its rewind, a read
crossing the register bridge at a core reset, the loader at an underrun, the give-up of a late burst
and the window fills for small SDUs; the bench, twenty-five tests in twelve runs, with chains, flags
and underruns inside a chain and every grant-table rank filled; mutants and coverage at or above their
bars; the `scan_mode` gate on
`scan_out`; synthesis settings that keep register names for the `rtl` check; a floorplan with the burst
unit in its own column; a clock trunk with far fewer balance buffers; hold repair at three corners; views
at three corners (`make views`, run on R14's final database) and for the ECO revision (`make eco-views`);
stage rebuilds by content; the ECO script, its sign-off configuration and its hold-buffer check;
doc/integration.rst. Measured on run R24's final layout and passing: setup in both modes and hold at
ss, tt and ff; data slew and capacitance; routing (no rule violation), LVS, KLayout DRC and antennas; the
gate-level bench (24 of 24), the `rtl` and `equiv` checks, power, IR drop, the port-register window,
crossings, clock-pin slew at tt, and clock skew within 0.6 ns at ss, tt and ff (`make clock-report`);
`make scan-shift` traced all twelve chains. The floorplan
keeps a routing passage between the burst interface strip and the lowest macros, places the burst unit's
output registers with the logic and keeps other units' registers out of the burst regions. The main
repair runs on the global route's parasitics; the repair stages after detailed routing route only the
nets that they change, at no layer adjustment, with the extraction in its own process, take clock
pads away in front of late register groups, and remove chains of rebuffer cells before repairing again.
Two closing repairs follow the polish on its extracted route: the first repairs slew, capacitance,
setup and hold once more, and the second only delays the clock of registers that still miss setup and
have slack on their own paths; gate pins still over the antenna rule get a `buf_8` beside them.

Open, each with its figure in signoff/pending or the run records:
- The current RTL has no layout that meets timing: build r51 ended the tree's repair at -2.865 ns, TNS
  -7,289 ns, and was stopped (Status; runs/r51_window_fills.rst). R24's +0.000265 ns on the RTL before
  the give-up and the window fills met only through a clock delay cell in front of the burst unit's
  `phase_q`.
- The SRAM address and mask pins are held to the kit's 40 ps of transition, which the macro's Liberty
  measures from 10% to 90% against the cells' 20% to 80%. With a `bufbuf_16` before each `clkinv_16`,
  R24's sign-off finds 77 of 196 pins over 40 ps (61 within 1 ps of it, worst 42.2 ps at
  `u_ring.g_bank[0].g_lane[2].u_sram.u_macro/addr0[0]`, whose driver's own edge is 31.6 ps), and R25's
  84 (worst 41.9 ps).
- Small SDUs: 37 of the 40 figures of `test=sdu_rates` meet 97% of the floor. The 4-, 8- and 16-byte
  SDUs at a fabric latency of 14 cycles reach 94.3%, because the 16-entry window holds a little less than
  such SDUs need there; a 32-entry window met all 40 but placed at 48.6% utilization, past the floorplan
  check (specification, sections Throughput and Sizes and margins). The figures rest on descriptors that
  the window fetches before the grant arrives, which a grant of a queue other than the last one does not
  get: with grants alternating between two queues, the review's probe measured 96.8%, 93.2% and 87.7% of
  the floor for 4- to 16-byte SDUs at latencies 2, 12 and 14 (doc/design_review.rst, W2). Beyond 14
  cycles the realign unit's command FIFO is the next limit.
- A burst of six words or fewer that starts where another such burst ends can get its schedule a cycle
  after its StartTime, because it is offered only once the loader has left it (doc/design_review.rst, W4;
  the review's probe, no committed test). `test=handover_fill_index` does not fail when the cache's rule
  that `written` stays above a valid head is removed (specification, Test plan).
- One weakness remains after the mends (doc/design_review.rst, section Chained allocations): a flag on a
  later grant of a chain, which the scheduler now takes early, causes a rewind where it used to be a
  plain delete. The count of flags after commit (FLAG_AFTER_COMMIT) runs until the rewind executes in the
  RTL and until the flush acknowledge in the bench's model; neither document fixes which, and no test
  compares it.
- The bench's stimulus for four older tests changed with the test lists (workload: 170 bursts where the
  single-test bench gave 155, `upstream_gbps` 10.667 in both); the cause was not found. Two tests end a few
  cycles apart when run after another test in their list, most likely from SRAM contents and registers
  without reset that the earlier test left.
- The corner where the interface strip's east end meets the burst column holds the diodes of the long
  link nets; R19 failed routing and LVS there, R20, R22, R23 and R24 passed.
- Insertion delay is 3.97 to 4.47 ns at ss (mean 4.18, R24) against the specification's 2.5 ns aim.
- The ECO revision has not been signed off on R24, nor on any earlier base; its configuration now
  counts its budgets against R24's 79,678 cells. Its last trial was on R22 (E7: 514
  cells added, 656 resized, 223 moved, estimated -0.19 ns; runs/r22_mended_rtl.rst). Views of a
  signed-off layout and release 1.0 wait on that.
- Five mutants survive on this RTL (26 of 30 over all modules with one more proved equivalent, 19 of 20
  in control): the loader's `loader_inside` bit, a new one in the window's entry test
  (`index[3:0] == current_index[3:0]` stuck at 1 in `wants_window`, so a landing descriptor may take the
  entry that a consume is moving out whatever its index), `grant_read_q` at a rewind, and two of RTL
  48ba8f7 (an equivalent clock inversion and `realign_idle`). The window's `window_own` survivor is now
  caught. The new survivor has no better test yet (doc/design_review.rst, section Survivors of the
  lookahead-window RTL).
- CI: a clean-clone dry run of `.ci/run` on commit 8294d4c passed in 11 min 33 s (earlier, 4560633 in
  10 min 29 s). Its floorplan check holds the burst unit's output registers with the logic, the routing
  passage over the strip, and no other unit's register in the burst regions; its bad input fails on each.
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
route, `flow/route_repair.tcl`, the second repair on its route, `flow/route_polish.tcl`, the two
closing repairs, `flow/route_close.tcl`, then fill and GDS; `FINAL_START` names another database to
finish from, such as `5_5_close.odb` after the first closing repair), `make views`
(GDS, LEF, netlist, SDC of both modes, and SPEF and Liberty at the slow, typical and fast corners, each
corner in a session of its own, in build/views), `make clock-report`, `make scan-shift` and
`make reset-x` (each with a `-bad` target that must fail on a broken input), `make signoff`, which
rebuilds every stage, writes the views, runs the whole sign-off with `--record` and then the project's own
checks, and for the ECO revision `make eco` and `make signoff-eco` (the revision's sign-off, the
hold-buffer check and its bad input). A stage reruns when the content of its inputs changes, not their
dates; `make hash-adopt` takes a build folder made before that as current. Stages run on 8 threads, and the
detailed-routing stages (`route_detail`, `route_repair`, `route_polish` and both `route_close`
rounds) on 14; the counts are fixed so that runs repeat.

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
