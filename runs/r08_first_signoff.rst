r08: first whole sign-off of the routed block
==============================================

This run took the layout of r07 with port buffers added at placement, through
the ECO stage to GDS, and judged it with every check of the sign-off command
in both modes at SS, TT and FF. The flow's own figures of that layout:

=============================== ==========================
Figure                          Value
=============================== ==========================
Setup WNS / TNS at SS, routed   60.9 / 0.0 ps
Hold WNS at FF, routed          7.3 ps
Global-route overflow           none (33 edges over the 0.3-reduced capacity)
Router markers                  0
Utilization after routing       56.2%
Cells (no fill, tap or macro)   77,994, of which 15.9% SLVT
=============================== ==========================

Timing signs off. Every slack item passed, 42 of 42, with 118 ps of setup at
the worst func path at SS and 11 ps of hold at FF::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  sdc          21 of 21 items passed

The project's clock report counts every register, gated ones too, and puts
the port registers of clk within 29.0 ps of the mean at SS, against the limit
of 30 ps:

======== ====== ========= ============= ========== ==============
Clock    Corner Mean (ps) Range (ps)    Skew (ps)  Port registers
======== ====== ========= ============= ========== ==============
clk      SS     233.5     220.1 - 263.6 43.5       within 29.0 ps
clk      FF     140.7     129.3 - 167.0 37.7       within 25.2 ps
cfg_clk  SS     229.5     227.5 - 231.4 3.8        within 1.9 ps
cfg_clk  FF     135.4     133.0 - 137.2 4.2        within 2.4 ps
======== ====== ========= ============= ========== ==============

The run ended in ``SIGNOFF FAIL``: 23 checks passed, and mutants,
structure, crossings, ir and drc failed. Sign-off read 12,170 um2 of cells,
93.5 mW on the workload, and 69 ps of setup and 7 ps of hold over all modes
and corners. The mutant score (24 of 30 caught, 80% against 85%) belongs to
the bench and is listed with its survivors. The other four follow.

``structure`` listed the eight address bits that are zero on every 16-byte
beat and six input bits that the design never reads (bit 0 of each response,
bits 1 to 0 of the register addresses). They are now listed as allowed, with
that reason, in the sign-off configuration.

``ir`` found 8.9% of drop on VDD and 3.6% on VSS, both worst at the output
queue's supply pins in the south-east corner, with the standard cells beside
it at 7.7%::

  fail drop/VDD: 8.9191 % (at most 3), 62.4 mV at u_vote.u_outq_mem.u_macro (219.148, 19.104)
  fail drop/VSS: 3.6149 % (at most 3), 25.3 mV at u_vote.u_outq_mem.u_macro (219.148, 18.72)

The median drop over all cells is 3.2%, so the miss is not local to the
corner: either the grid below M8 or the assumed bump grid of 54 um per rail is
too sparse for this block. The grid was not changed in this run.

``crossings`` found both raw resets reaching the data pins of 2,553
registers. Synthesis merges the test-mode bypass of the reset synchronizer
into the gates behind it (``cfg_rst_n`` enters an ``OA222`` on its way to
``s_axil_awready``), so the path stays in the netlist even with ``test_mode``
held at 0. This needs a kept bypass cell in the RTL, and stands in the
pending list until then.

``drc`` found 7,600 V6 spacing markers and 12 M7 width markers, all in the
supply grid where the M6 straps are joined to the M8 mesh through M7. The via
arrays there use one cut pitch of 0.078 um, which leaves the V6 cuts 34 nm
apart against 45 nm, and the stacks leave M7 shapes as wide as the 1.6 um M8
straps. The grid script needs a cut pitch for each direction there, and was
not changed in this run::

  fail rule/M7.W.2: 12 of 'Max. horizontal width of M7 : 640nm' at (126.12, 58.86) ...
  fail rule/V6.S.1-2-3: 7600 of 'Min. spacing between V6 : 45nm' at (193.09, 58.98) ...

LVS, routing, placement, macros, grid, power, the bench, coverage and the gate
simulations passed.

The flow's routed slack above rests on estimated wires: its closing
extraction did not reach the timer. Sign-off's extraction gave more setup and
a little more hold than the flow foretold. The routing stage, the ECO and the
views now extract with the timer's option, and the layout that they rebuild
has not been judged by a whole run yet.
