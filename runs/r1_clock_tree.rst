R1: head register placement and the reworked clock tree
=======================================================

Run R1 took the RTL of 7d34636 (grant-table head register) through detailed
placement and the clock tree with the flow of 288e170, 8 threads. It was
stopped after the clock tree because the pipeline model then found the
insert fault that 1740785 fixes, and R2 starts again from synthesis.

Placement
---------

Synthesis gave 56,755 cells (60,607 before the head register removed the
insert bypass and its read ports). After detailed placement the worst path
was no longer in the grant table::

    u_ahb_bridge.reg_address[3] -> u_regs.reg_read_data[2]   -0.117
    u_burst.request_q -> u_burst.pop_data_q[62]               0.310
    u_burst.phy_sched_valid -> phy_sched_valid                0.393

The first is the register read across the bridge, bounded at 12 ns by
``set_max_delay``, and the repair after the tree closes it.

Clock tree
----------

The earlier tree (exploratory pass) had 1.75 ns on the ``clk`` pin's own net,
because the port's ``buf_2`` drove 0.315 pF across the die with 2.36 ns of
slew. The builder then put the 213 clock gates and the 18 SRAM clock pins on a
separate tree and delayed the register tree by 1.34 ns to match it, and
uneven H-tree legs left the middle of the die 1 ns early. The SRAM pins came
up to 1.2 ns early, which caused the hold misses at their data pins.

The stage now builds the tree at the slow corner alone (so the builder's
dummy loads work, without CTS-0118), takes the SRAM clock pins off the net and
hangs each on its own ``clkbuf_8`` from the nearest leaf's net, adds a
``clkbuf_16`` trunk from the pin, moves registers off nets that also feed
buffers, and balances leaf nets in measured passes with ``clkbuf_4``.

Figures from ``scripts/clock_report.tcl`` on each database, at ss_100C_1v60
with placement parasitics (the old tree is the exploratory pass's, on the
previous RTL's placement):

.. list-table::
   :header-rows: 1

   * -
     - Old tree
     - R1
   * - Mean insertion, registers (ss / ff)
     - 6.32 / 2.20 ns
     - 5.05 / 1.86 ns
   * - Skew over registers and SRAM pins (ss / ff)
     - 1.088 / 0.399 ns
     - 0.455 / 0.162 ns
   * - Worst port-register offset from the mean (ss)
     - 0.523 ns (phy)
     - 0.249 ns (phy)
   * - Setup WNS / TNS after repair (ss)
     - -0.03 / -0.04 ns
     - +0.014 / 0 ns
   * - Hold after repair (ff)
     - +0.02 ns
     - +0.021 ns
   * - Balance buffers / hold buffers
     - none / 367
     - 3,165 / 258

The skew limit of 0.6 ns is met at both corners. The insertion delay is still
twice the 2.5 ns aim of the specification's budget: the trunk costs 0.9 ns,
the builder's delay buffer 0.3 ns and nine H-tree levels about 3 ns. Tree
settings that were tried on the old placement and did not help (skew at ss):
sink clusters of 30 within 80 um (1.55 ns), of 12 within 40 um (1.78 ns),
500 um between buffers (1.07 ns), macro clusters of 10 within 300 um
(1.16 ns).

Not checked in this run: clock-pin slew at the typical corner (sign-off's
150 ps), and anything after routing.
