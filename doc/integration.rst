Integration notes
=================

Schorl-OFE is delivered as one flat hard macro, ``schorl_ofe``, for the vision cluster's slot. These notes list
what you receive and what the SoC must provide around the block. The behaviour at the ports is specified in the
interface description.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``schorl_ofe.gds``
   * - Abstract
     - ``schorl_ofe.lef``
   * - Timing, slow corner (SS, 0.63 V, 100 C)
     - ``schorl_ofe_ss.lib``
   * - Timing, fast corner (FF)
     - ``schorl_ofe_ff.lib``
   * - Netlist
     - ``schorl_ofe.v``
   * - Parasitics
     - ``schorl_ofe.spef``
   * - Constraints
     - ``func.sdc`` and ``shift.sdc``

Each Liberty view is written in a session with its corner alone, from constraints without a driving cell on the
ports, so that the fast view carries the fast clock-to-output.

Clocks
------

``clk`` (842 ps) and ``cfg_clk`` (``clk`` divided by two) must come from the same PLL and arrive edge-aligned at the
block's pins, which sit together at the middle of the south edge. The crossing between them inside the block is
synchronous and has no synchronizer, so the skew between the rising edges of ``clk`` and ``cfg_clk`` at the block's
pins must stay within 30 ps either way, at every corner and including on-chip variation of the two branches after
they split. The block's constraints add these 30 ps to the setup and hold uncertainty of every path between the two
clocks (55 ps setup, 38 ps hold). Check it in the SoC's timing: the Liberty views hold no check between the two clock
pins, so a larger skew would not show there.

Both trees are built to the same insertion delay, which the Liberty views carry as the clock pins' latency. Balance
the SoC's clock tree against it. In the views of run r09 the insertion delay is 197.7 ps for ``clk`` and 207.8 ps for
``cfg_clk`` at the slow corner, and 123.5 ps and 121.3 ps at the fast corner. The two trees differ by up to 10.1 ps
there, because the balancing used the ports' driving cell, which the views leave out. The port budgets (340 ps on
``m_axi_*``, 925 ps on ``s_axil_*`` and 420 ps on ``irq``) count from the mean clock arrival at the block's
registers.

Resets and test
---------------

``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously and are released through synchronizers inside the
block. Hold each low for at least one period of its clock, with the clock running, and drive the valids of the
port that it resets low as soon as it falls, as the AXI reset rules require: the registers behind a port take the
reset two edges after the pin falls, although the port closes at once. Assert ``rst_n`` only together with a reset of the memory side of the AXI4 port, or after ``STOP`` and
``IDLE``, because AXI4 has no abort. In scan test, set ``test_mode`` to 1, which bypasses the reset synchronizers,
and shift at up to 100 MHz with ``scan_en`` at 1. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``cfg_clk``.
The four reset-synchronizer flops are not on the chains.

Power
-----

The supply pins are the block's M9 straps, VDD and VSS. M8 and M9 carry no signal. Signals use M1 to M7 only. The
static IR drop was analysed with 4 mW in each ``fakeram_256x128`` and 2 mW in each other macro, fed from points on
the M9 straps as the SoC's grid would feed them. The block's share of the SoC's drop budget is 3% of the supply on
each rail.

Keep-out
--------

The 20 x 20 um north-east corner of the block holds no cells and no routing below M5, for the SoC's process and
temperature monitor.
