S1: first full sign-off run, on the exploratory layout
=====================================================

We ran ``signoff run signoff/athenry_bpe.toml -j 4`` once on the routed
database, GDS and netlist of the exploratory pass (runs/exploratory_cts_route.rst,
RTL of 42a87be, flow scripts that were not committed), with the configuration
of the working tree on 2026-12-22. It was run to find every class of failure
before the RTL freeze, not to sign anything off. The figures cannot be rebuilt
from committed files.

The tool's summary line::

    SIGNOFF FAIL athenry_bpe (not signed off): 21 passed; failed: rtl, structure,
    crossings, antenna, slack, clocks, electrical, record; open: mutants

What passed on this layout: equivalence with the synthesized netlist (12,950
registers), gate-level simulation of the twelve bench runs from four start
states, LVS (624,822 instances), the KLayout DRC deck (236 rules, SRAM
interiors not checked, density not checked), routing, grid, static IR drop
(0.99% on vccd1 and 1.09% on vssd1 at 6 mW per SRAM), power (182.6 mW on the
workload at tt_025C_1v80), placement, macros, SDC, exceptions and constraint
checks.

Failures, their causes and the fixes
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Tool's line
     - Cause and fix
   * - structure
     - ``12 nets with drivers that can fight ... scan_out[0] ...``
     - The stitch script kept the buffer that tied each ``scan_out`` low, so
       the netlist drove the port twice. The buffer now goes with its net.
   * - structure
     - ``8 constant outputs``, ``5 unread inputs``
     - ``axi_araddr[3:0]``, ``axi_arlen[7:4]``, ``ahb_haddr[1:0]``,
       ``ahb_htrans[0]``, ``alloc_first`` and ``axi_rlast`` are constant or
       unused by design. Listed under ``[[allow]]`` with reasons.
   * - crossings
     - ``3467 crossings with no [[crossing]] entry``
     - The register bridge's synchronizers and held data were not listed.
       Three entries now describe them (synchronizer and two qualified).
   * - electrical
     - ``slew ... 2363 pins over; worst u_desc_cache.u_sram.u_macro/web0
       8.05 ns``
     - One ``conb_1`` drove all nine SRAM write enables and the constant AXI
       bits across the die, with 130 antenna diodes. The resize stage now
       gives each load its own tie (``repair_tie_fanout``). The remaining
       slew and capacitance misses come from about 10,900 antenna diodes
       added after the last repair.
   * - antenna
     - ``164 nets break an antenna rule: net19156 on met4 at
       u_ring.g_bank[1].g_lane[0].u_sram.u_macro/din0[2] (ratio 8729.20, at
       most 2956.40)``
     - Long repeater wires and SRAM data pins far from their registers
       (runs/r2_first_full_pass.rst). The write-data registers now sit at
       the pins; the long wires are still open.
   * - slack
     - ``setup/func/ss_100C_1v60: -2.3059 ns ... u_desc_cache.pick_queue_q[1]
       to u_desc_cache.candidate_count_q[0]; 120 of 31266 endpoints miss``
     - Deep logic in the descriptor cache and the grant table's head
       selection, plus weak drivers left after the diodes (3.5 ns slew on an
       ``a221oi_2``). RTL pipelining and repair after antennas follow.
   * - slack
     - ``hold/func/tt_025C_1v80: -0.3252 ns ... write_data_q[11] to
       u_macro/din0[11]; 73 of 29480 endpoints miss``
     - The SRAM clock pins are clocked later than the flops that feed them,
       and the flow repairs hold only at the slow and fast corners.
   * - slack
     - ``removal/shift/ss_100C_1v60: -0.61688 ns, hresetn to
       u_ahb_reset_sync.sync_q``
     - In shift, ``scan_mode`` passes the raw resets, which the tester holds
       inactive. The shift SDC now sets them by case analysis.
   * - clocks
     - ``port_skew/func/ss_100C_1v60/clk: 0.70233 ns (at most 0.5)``,
       ``slew/func/tt_025C_1v80: 342.64 ps (at most 150)``
     - The tree reached 6.2 ns mean latency at the slow corner, 1.4 ns of it
       at the ``clk`` port (248 fF on a ``buf_2`` driver, 1.86 ns slew). The
       tree was rebuilt (runs/r1_clock_tree.rst).
   * - rtl
     - ``505 of 13251 registers' next states differ from the RTL``
     - The layout is older than the RTL (expected for this run).
   * - mutants
     - ``25 of 30 caught``
     - Open (signoff/pending).

Not checked by this run: the scan shift and four-state simulations, the
project's clock report, and hand-off views.
