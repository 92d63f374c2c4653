r02: reset assertion paths to the ports
=======================================

After the RTL gated the handshake outputs with the synchronized resets, the
placed design missed by 197 ps on a path from ``cfg_rst_n`` to
``s_axil_arready``. The path is real: the reset clears the synchronizer flops
through their asynchronous clear, and their outputs close the handshakes in
the same cycle. The single bound of 842 ps on both resets, less the 925 ps
output budget of the AXI4-Lite port, left it no time at all. Synthesis saw the
same path and relaxed the whole design around it::

  Note: [FLOW-040] 70596 cells, 14617 of them registers, area 21023.1; the clock of 1684 ps is missed by 273 ps, at cfg_clk, clk by 52 ps
  Note: [FLOW-046] the latest path runs from cfg_rst_n to s_axil_wready

Each reset is now bounded by one period of its own clock, 842 ps for
``rst_n`` and 1,684 ps for ``cfg_rst_n``, with no hold check, and the reason is
written above the constraint. Synthesis then aimed at the real paths again.

==================== =========== ===========
Figure               Before      After
==================== =========== ===========
Setup WNS at SS      -196.7 ps   -60.6 ps
Setup TNS at SS      -16,338 ps  -1,253 ps
Hold WNS at SS       3.2 ps      16.1 ps
Cells after place    74,842      74,284
==================== =========== ===========

The RTL changed between the two runs as well, so the figures compare the
constraints only roughly. After the fix the worst paths were the lane
products, ``grad_x_q`` to ``prod_x`` with 740 ps of logic, all of it cells.
