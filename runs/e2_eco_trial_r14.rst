E2: the industrial ECO tried on run R14's layout
===============================================

Run E2 ran ``flow/eco.tcl`` of commit b783fde on run R14's final database, build r29, with the parasitics of
R14's sign-off run, on 4 threads. R14 misses its own targets (setup
-3.483 ns, 695 slew pins over 1.5 ns), so E2 is a trial of the script and
of its budgets, not a revision. It was not signed off.

What the ECO met
----------------

With the industrial margins (60 ps of hold uncertainty, 1.0 ns data-net
slew), R14 already meets hold at every corner: the worst ``clk`` hold slack
is 0.23 ns at ss, 0.07 ns at tt and 0.03 ns at ff. Slew is the whole task:
14,178 pins on 2,085 nets are over 1.0 ns. The repair's own slew report
lists the nets with their spans, and most are long nets whose drivers the
base sized for 1.5 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - base, ss
     - setup -3.48 ns, TNS -399 ns; 14,178 slew and 40 capacitance pins
   * - after slew and hold repair (estimates for changed nets)
     - setup -2.17 ns, TNS -56.8 ns; 798 slew and 4 capacitance pins
   * - cells
     - 566 added, 2,897 resized, 1,056 moved against R14's 74,935 cells
       (diodes, taps and fill aside): 0.76% added (budget 3%), 5.3% resized
       or moved (budget 2%)
   * - nets routed again
     - 8,230 changed, and 706 whose wires the router may not read back
   * - route of the changed nets, 8 passes
     - 412 violations, 288 antenna nets
   * - antenna rounds
     - three: 547 diodes and more; antenna nets 31, 5 and 3, router
       violations 850, 1,214 and 1,604

Findings
--------

The budget of 2% resized or moved cells cannot hold a base whose data nets
were repaired only to 1.5 ns: the slew repair alone resized 2,897 cells.
The base flow therefore repairs slew to 0.975 ns on the global route
(``flow/route.tcl``, from build r31 on), so that the ECO finds few nets
over 1.0 ns. As in the base's own repair stages, every antenna round added
router violations, in the crowded foot of the burst column, where diodes
pile up on long single-sink nets.

The script's report after routing printed 0 slew pins and a TNS of 0 ns,
which cannot hold for a layout that stood at -2.17 ns before routing, so
that report is not read, and only an extraction or sign-off shows the
ECO's routed timing. ``flow/views.tcl`` of 8ebb028, with the revision's
settings, wrote E2's slow-corner LEF, netlist, SDC,
SPEF and Liberty (``VIEW_REVISION=athenry_bpe_eco``), which tried the
revision's view path once; the typical and fast views were not written.
