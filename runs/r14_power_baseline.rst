r14: where the power goes in release 1.0
========================================

Release 1.0 (commit f469e63, run r13) signed off at 92.7 mW on the workload, at the typical corner with the routed
database's parasitics and the gate-level workload's activity. The split below is taken from that run's power and
activity reports and its routed netlist by ``make power-breakdown`` (``scripts/power_breakdown.py``), which traces
each register's clock pin back through the tree to its clock gate or clock port. It is the baseline of the clock
gating in release 1.1.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - Macros, the power that the requirements add (4 mW for each 256x128 macro, 2 mW for each other)
     - 9
     - 28.00
   * - Macros, their own Liberty power
     - 9
     - 33.39
   * - Registers
     - 14,722
     - 15.59
   * - Clock tree buffers
     - 579
     - 6.87
   * - Combinational cells, buffers and inverters
     - 65,177
     - 8.73
   * - Clock gates
     - 73
     - 0.17
   * - Total
     - 80,560
     - 92.74

Leakage is 1.26 mW of the total, so a change of threshold voltage cannot move the figure.

Macros
------

The macros' Liberty charges 1.345 pJ on each edge of a clock pin, rising or falling, whether or not the macro is
enabled, and nearly nothing for the access itself. At 1.188 GHz that is 3.2 mW for each clock pin, and the output
queue has two. The enables are active for only part of the workload.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Enable active
     - Expected with a gated clock (mW)
   * - Patch memory (``fakeram_256x64``)
     - 3.33
     - 11.3% (``ce_in``)
     - 0.49
   * - Reference memory (``fakeram_256x128``)
     - 3.33
     - 15.7%
     - 0.63
   * - Template memories (``fakeram7_64x256``, two)
     - 6.80
     - 56.7% each
     - 3.98
   * - Output queue (``fakeregfile_128x64``, write and read clock)
     - 6.52
     - 22.5% (``wen_in``), 22.5% (``ren_in``)
     - 1.57
   * - Target banks (``fakeram_256x128``, four)
     - 13.41
     - 52.5%, 52.5%, 54.4%, 54.4%
     - 7.51
   * - All nine
     - 33.39
     -
     - 14.2

The expected figures scale each clock pin's 3.2 mW by its enable's share of cycles and keep the rest of the macro's
power; gating the nine macros is expected to save about 19 mW.

Registers
---------

Of the 14,722 registers, 5,860 are on the ungated core clock and draw 9.14 mW, and 706 on ``cfg_clk`` draw 0.51 mW.
The 8,156 behind the 73 clock gates draw 5.94 mW. The load share is the share of the edges that a register receives
on which its output changes, averaged over the group.

.. list-table::
   :header-rows: 1

   * - Clock root
     - Registers
     - Power (mW)
     - Edges passed
     - Load share
   * - ``clk``, ungated
     - 5,860
     - 9.14
     - 100%
     - 3.4%
   * - Template line registers (``u_cg_lines``)
     - 952
     - 0.87
     - 39.0%
     - 22.4%
   * - ``cfg_clk``, ungated
     - 706
     - 0.51
     - 100%
     - 0.0%
   * - Lanes, eight gates
     - 1,560
     - 3.66
     - 90.8%
     - 19.4%
   * - Vote arithmetic (``u_cg_math``)
     - 251
     - 0.38
     - 91.2%
     - 3.7%
   * - Template products and ring (``u_cg_pipe``, ``u_cg_ring``)
     - 1,072
     - 0.68
     - 26% to 29%
     - 18% to 20%
   * - 61 other gates
     - 4,321
     - 0.35
     - 0% to 28%
     -

The template unit's and the vote's holding registers, the fetch buffers and the patch register file's entries are
behind gates already, and draw little. The ungated registers that hold their value on most edges, and the groups
that release 1.1 gates, are these.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Power (mW)
     - Load share
   * - Target window bank read registers
     - 512
     - 0.91
     - 10.8%
   * - Target window fill word buffer
     - 138
     - 0.20
     - 2.1%
   * - Skid buffers' output and skid words (ten buffers)
     - 944
     - 1.23
     - 1.3%
   * - Sequencer job copy
     - 497
     - 0.71
     - 0.0%
   * - Sequencer level bases, strides and sizes
     - 197
     - 0.28
     - 0.0%
   * - Configuration registers (``cfg_clk``)
     - 498
     - 0.36
     - 0.0%
   * - Fetch reference word and fill word
     - 274
     - 0.39
     - 1.2% and 2.1%
   * - Write manager output words
     - 128
     - 0.18
     - 0.7%
   * - Scheduler retire queue
     - 138
     - 0.19
     - 0.1%
   * - All
     - 3,326
     - 4.45
     -

A gated register still draws its data power, and the bank read registers load on about half of the edges, since a
bank pair is read in about half of the cycles. The groups are expected to save about 3.5 mW, and the tree buffers
behind their gates a further 1 mW or so. With the macros, release 1.1 is expected near 70 mW, against the goal of
78.8 mW (15% below 92.7 mW).

Not changed: the vote's arithmetic gate passes 91% of the edges while its registers load on 3.7%, and the remaining
2,000 or so ungated registers are spread over some 370 registers of a few bits each, none above 0.07 mW.
