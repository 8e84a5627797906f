Exploratory runs past placement
===============================

These runs took the netlist of 42a87be through clock tree, routing and GDS
once, with versions of the flow scripts that changed after commit ce744e6 and
are not in the repository at this commit. Their figures cannot be rebuilt
from committed files and are recorded only as the next work's starting point.

Placement variants on the same netlist:

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - P2, as committed
     - -0.30
     - -2.7
     - 26
   * - every register that alone serves a port fixed at its pin
     - -1.10
     - -1.14
     - 2
   * - as above, except registers whose input logic comes from a port
     - -1.62
     - -849
     - 1,734

The spread comes from the grant table's head selection into the descriptor
cache, fetch issuer, AXI request and scheduler registers (30 to 43 logic
levels), which passes or fails by up to 1.6 ns from one placement to the
next. Those paths need pipelining in the RTL, not placement luck.

Later stages, on the second variant:

* Clock tree and repair: setup -0.03 ns, hold +0.02 ns, 367 hold buffers.
  Insertion delay reached 4.4 ns against the 2.5 ns aim, and the skew report
  read 2.56 ns against the 0.6 ns limit. The tree builder stopped on its dummy
  loads with both corners loaded (CTS-0118), so it ran without them.
* Global routing with repair: no overflow. About 10,900 antenna diodes then
  took setup from -0.36 to -2.00 ns (TNS -40 ns); hold +0.01 ns.
* Detailed routing: 0 router DRC markers in 43 minutes, 5.67 m of wire,
  644,712 vias; ``check_antennas`` still found 164 nets.
* Fill, a final database and a GDS merged by KLayout were written. No
  parasitics were extracted, and no sign-off check ran on them.

Not run: scan shift simulation of the stitched chains, extraction, any
sign-off group after placement.
