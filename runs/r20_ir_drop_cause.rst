Run r20: static IR drop of release 1.2 against release 1.1
===========================================================

Release 1.2 raised the worst static IR drop from 1.12% to 1.47% on VDD and from 1.43% to 1.83% on VSS, with the
same floorplan, power grid and supply points as release 1.1. This record compares the two release sign-off runs
(r16 and r19) node by node, using their voltage maps, rail currents and power per instance and the two final DEFs. The
figures below were written by ``scripts/ir_compare.py`` (``python3 scripts/ir_compare.py --old OLD --new NEW
--labels rel11 rel12 --png runs/r20_ir_drop_difference.png``, where each folder is the root of a release run's clean
clone with its ``build/flow`` and ``build/signoff/full``), which also draws the map of the change in drop
(``runs/r20_ir_drop_difference.png``: VDD above, VSS below, red where release 1.2's drop is higher, full color at
2 mV).

The sign-off report's lines::

  release 1.1  drop/VDD: 1.1153 % (at most 3), 7.81 mV at clkbuf_leaf_5__016084_ (103.788, 104.49)
  release 1.1  drop/VSS: 1.4333 % (at most 3), 10 mV at clkbuf_leaf_5__016084_ (103.788, 104.76)
  release 1.2  drop/VDD: 1.4693 % (at most 3), 10.3 mV at _104487_ (103.68, 112.05)
  release 1.2  drop/VSS: 1.8274 % (at most 3), 12.8 mV at _080430_ (103.734, 111.78)

Cause
-----

The rise is local, and it comes from one clock buffer. In release 1.2 the leaf buffer ``clkbuf_leaf_3_clk``
(BUFx12f, 41.5 uW, the strongest standard cell in the layout) is placed on the first sites of a row in the channel
between ``u_bank_0`` and ``u_bank_1``, at (103.302, 111.78) um. Its net, ``clknet_leaf_3_clk``, feeds three lane clock
gates and, since the timed macro taps, the clock gates of ``u_ref_mem``, ``u_tmpl_mem_0``, ``u_bank_2`` and
``u_bank_3``. That is 252.8 um of routed wire. For comparison, the next leaf buffer in the same channel drives five
register clock pins over 101.3 um and draws 14.6 uW.

The channel rows are the weakest place on the grid. Their rails run from x = 103.194 um to 111.132 um and reach the
M5 straps only at x = 105.044 um and 110.444 um on VDD, and at x = 107.744 um on VSS. Current drawn at the west end
of a row must therefore run 1.3 um (VDD) or 4.0 um (VSS) along one M1 and M2 rail pair to reach the first via stack.
The largest rail current within 3 um of that point rose from 2.75 uA to 35.9 uA on VDD and from 1.86 uA to 36.5 uA
on VSS. The drop there rose from 6.64 mV to 10.29 mV on VDD and from 5.72 mV to 12.79 mV on VSS. VSS rose more because its tap
lies further away. Every VDD node above 8 mV in release 1.2 (26 nodes) sits on this one rail, between x = 103 um and
108 um. Every VSS node above 11 mV (9 nodes) sits within 1.5 um of the buffer. From the comparison's output::

  VSS rail at y 111.780 (rel12 worst): runs x 103.194 to 111.132, taps up to the straps at x 107.744; nearest 3.956 um from the worst node
  [rel11] VSS M1/M2 rail segments within 3 um of (103.788, 111.780): 34, largest current 1.86 uA
  [rel12] VSS M1/M2 rail segments within 3 um of (103.788, 111.780): 34, largest current 36.50 uA
  rose +7.072 mV at clkbuf_leaf_3_clk (103.788, 111.780): 5.720 -> 12.792
  [rel12] clkbuf_leaf_3_clk drives clknet_leaf_3_clk: 7 sinks, 252.8 um routed, 41.51 uW

Release 1.1's worst node was the same kind of place, in the same channel about 7.5 um lower, at the row end beside
the 18.65 uW leaf buffer ``clkbuf_leaf_5__016084_``. Release 1.1's strongest cell, the 54.8 uW leaf buffer whose net
includes the clock gates of ``u_ref_mem`` and ``u_bank_2``, stood in open rows at (89.0, 66.4) um, and the drop at
its pins was only 6.6 mV on VDD and 7.6 mV on VSS. The buffer's power alone therefore does not explain the worst
figure. Its place at a rail end does.

The three other explanations were tested and ruled out:

- Grid: the special nets, via definitions and blockages of the two DEFs are byte for byte equal (92,918 shapes, none
  added or removed). The solver had the same 75 supply points per rail and the same layer resistances.
- Decoupling and filler cells: release 1.1 already had a filler on every free site (521,333 fillers). Of the 192,705
  nodes of release 1.2, 192,698 on VDD and 192,691 on VSS have a release 1.1 node within 0.5 um on the same rail. The
  worst nodes are functional cells (an OA331x1 and an FAx1 beside the buffer, and the buffer itself). The worst
  decoupling nodes (8.26 mV VDD, 11.05 mV VSS) are on the buffer's rails and below the functional worst.
- Total or regional current: the power on the workload fell from 69.52 mW to 69.30 mW. In 20 x 20 um bins the
  standard-cell power changed by -100.7 uW to +60.4 uW. The bin of the worst node rose by 55 uW (452 to 507 uW),
  which is mostly this buffer. In the four bins whose power changed as much or more, the worst drop moved by
  -1.2 mV to +1.1 mV. Within 2 um of the worst node the power rose from 26.1 uW to 67.4 uW.

Away from this spot the two maps agree. At matched nodes the median change is -0.008 mV, and the 1st and 99th
percentiles are -0.62 mV and +0.58 mV (VDD) and -0.68 mV and +0.60 mV (VSS), and the mean drop over functional
cells fell slightly. The next largest rise, +2.48 mV on VDD at (81.8, 84.0) um, has the same cause on a smaller
scale. There the 15.6 uW buffer ``clkbuf_5_5__f_clk`` stands at the east end of a row in the channel between
``u_tmpl_mem_1`` and ``u_bank_0``, 3.8 um from that row's single VDD tap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r16)
     - Release 1.2 (r19)
   * - Worst drop, VDD
     - 7.81 mV (1.12%) at (103.788, 104.49)
     - 10.29 mV (1.47%) at (103.68, 112.05)
   * - Worst drop, VSS
     - 10.03 mV (1.43%) at (103.788, 104.76)
     - 12.79 mV (1.83%) at (103.734, 111.78)
   * - Drop at release 1.2's worst node, VDD and VSS
     - 6.64 mV and 5.72 mV
     - 10.29 mV and 12.79 mV
   * - Drop at release 1.1's worst node, VDD and VSS
     - 7.81 mV and 10.03 mV
     - 7.47 mV and 9.09 mV
   * - Mean drop over functional cells, VDD and VSS
     - 3.19 mV and 2.67 mV
     - 3.16 mV and 2.64 mV
   * - Rail current at release 1.2's worst node, VDD and VSS
     - 2.75 uA and 1.86 uA
     - 35.9 uA and 36.5 uA
   * - Strongest cell at the worst node
     - ``clkbuf_leaf_5__016084_``, 18.65 uW
     - ``clkbuf_leaf_3_clk``, 41.51 uW
   * - Power on the workload (solver's total)
     - 69.50 mW
     - 69.30 mW
   * - Power grid (special nets)
     - 92,918 shapes
     - equal
   * - Voltage map nodes
     - 605,796
     - 192,705

Both rails stay well within the specification's 3% limit, so no fix is needed for sign-off. To recover release 1.1's
figure, you can keep clock buffers off the first sites of the channel rows (a placement blockage or padding next to
the macro halo), or stop the tap choice from hanging far macro gates on one leaf net, or add a VSS strap inside the
channel. None of these was tried.

What was not checked
--------------------

- The solver was not rerun with the buffer moved. The share of the rise due to this one buffer is inferred from the
  rail currents and the shape of the change, not measured by a second solve.
- The split of the buffer's 41.5 uW between the macro clock gates' wire and the lane gates was not measured. The
  reason the clock stage put the buffer at a row end was not traced. Clock tree buffer names are assigned per run, so
  ``clkbuf_leaf_3_clk`` of release 1.1 is a different buffer (27.5 uW, at (134.4, 56.7) um).
- The macro power is Liberty's figure plus the specification's 4 mW per 256x128 macro and 2 mW per other macro, so
  both drop figures are estimates. Dynamic drop and electromigration were not examined.
- The first version of the comparison script read a voltage map cut inside a line without complaint. It took the
  cut value ``0`` as a node voltage (a 700 mV drop) and stopped only later, on an unrelated error. The script now
  requires whole lines, decimal numbers and one node for each instance in the DEF. It fails with exit status 2 on a
  map cut inside a line, a map cut at a line end, a garbled voltage and a missing map.
