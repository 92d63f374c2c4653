r18: spare cells, decoupling fill and timed macro clock taps
============================================================

The layout of release 1.2, built by ``make final THREADS=8`` and ``make views`` at commit 90397aa (the RTL, floorplan,
die and outline of release 1.1), then signed off by ``signoff run signoff/schorl_ofe.toml --record -j 10`` and
checked by the project's own checks on the same build. Three trial builds came before it; each is told below with
what it showed.

Trials
------

- Spare placement first stopped on split rows: the rows beside the macros are several segments at one height, and
  the search took the wrong one, so a group in the channel between two target banks found no room. The search now
  takes the segment that holds the group. A reach of 18 um could not be met at the register-file fence's centre
  (18.5 um from the nearest free row), so the placement aims at 19 um and the check holds 20 um.
- The fill command refused a list of decoupling cells alone (DPL-0002, a gap of three sites), because it fills every
  gap in one call; decoupling and filler cells now go in one list, widest first.
- Tap choice from all tree nets, with a routed retap in the ECO: the clock stage timed the ten gates 1.5 ps to 11 ps
  late against the mean, because the candidates came from the fixed 40 ps estimate; on the routed layout one gate
  was 30.8 ps late. The retap in the ECO then moved five gates onto trunk nets, with parasitics that no longer held
  for the changed nets: the ECO's hold repair saw -67 ps at ``u_bank_2`` and inserted 3,090 buffers, setup fell to
  -39.6 ps in the flow's report, and two macros ended 16.3 ps and 10.0 ps late.
- Retap as a stage of its own, still from all tree nets: the clock stage, ranking the taps again with the gate's
  timed delay, came within -7.3 ps to +2.9 ps; routed, all ten were 6.4 ps to 12.9 ps early, and the retap moved
  seven gates, five of them onto trunk nets. The final clock report put the mean register arrival 7.4 ps later
  than the retap had timed it and the macros from 20.9 ps early to 35.2 ps late: a branch on a trunk net delays
  every register below it, which the prediction leaves out.
- Leaf nets only (this run): a macro gate hangs on a leaf net of the register tree, like a group of registers. The
  clock stage timed the ten pins -5.8 ps to +1.5 ps from the mean; routed, they were -5.3 ps to +4.9 ps, within the
  retap's 6 ps tolerance, so the retap stage moved none.

Layout
------

Placed setup at SS +19.5 ps, TNS 0 (the flow's own report). The ECO, reading OpenROAD's extraction of the routed
layout, started at setup +29.6 ps and hold +7.9 ps at FF (with its own margins), inserted 1,894 hold buffers (release
1.1: 1,838) and resized 312 cells. The flow's routed timing report on the final layout (``make timing-report``) and
sign-off agree: worst setup +28.96 ps against +28.98 ps (func, SS), worst hold +12.88 ps against +12.88 ps (func,
FF), within 0.46 ps and 0.01 ps at every mode and corner (``make timing-compare``).

.. list-table::
   :header-rows: 1

   * - Cells (``make cell-census``)
     - Count
     - Area
   * - Functional (registers, logic, clock tree, clock gates)
     - 78,873
     - 11,889 um2
   * - Spare cells, tie cells included (75 groups)
     - 1,200
     - 152.0 um2
   * - Decoupling cells
     - 64,183
     - 13,754 um2
   * - Filler cells
     - 42,161
     - 877 um2
   * - Tap cells
     - 6,279
     - 183 um2

The spare check passed: 75 groups whole, every input tied, every output open, fixed, none in the fence or the
keep-out, and every functional cell within 18.7 um of a group (``u_sched.u_patch_rf.g_entry[3].hessian_reg[38]``, at
the fence's centre). Its broken test caught 7 of 7 broken copies. The decoupling estimate (``make decap-spice``, the
kit's netlists in ngspice; its check of ``INVx1``'s leakage against the kit's Liberty reads 0.67 to 0.73 of it at TT)
gives the 64,183 cells 220 pF and 0.7 uW at TT. Sign-off's power has the spares at 0.16 uW and the decoupling cells
at none, since the kit's Liberty has no view of them.

Macro clocks
------------

Mean register arrival at SS from the clock report, on the layout extracted as sign-off extracts it. Release 1.1's
column comes from run r17 on its own layout.

========================================== ================= =================
Pin                                        Release 1.1 (r17) Release 1.2 (r18)
========================================== ================= =================
``u_sched.u_patch_mem.u_macro/clk``        +19.7 ps          -5.8 ps
``u_template.u_ref_mem.u_macro/clk``       +15.4 ps          +1.8 ps
``u_template.u_tmpl_mem_0.u_macro/clk``    +2.7 ps           +0.9 ps
``u_template.u_tmpl_mem_1.u_macro/clk``    +14.4 ps          -2.4 ps
``u_window.u_bank_0.u_macro/clk``          +6.9 ps           +4.8 ps
``u_window.u_bank_1.u_macro/clk``          -1.8 ps           +4.3 ps
``u_window.u_bank_2.u_macro/clk``          +18.6 ps          -5.3 ps
``u_window.u_bank_3.u_macro/clk``          +3.3 ps           -6.0 ps
``u_vote.u_outq_mem.u_macro/wclk``         +17.7 ps          -1.1 ps
``u_vote.u_outq_mem.u_macro/rclk``         +21.0 ps          -0.8 ps
Mean register arrival, ``clk``             256.6 ps          236.8 ps
Port registers from the mean, ``clk``      13.7 ps           16.2 ps
Port registers from the mean, ``cfg_clk``  14.0 ps           12.4 ps
Means of ``clk`` and ``cfg_clk`` apart     5.2 ps            4.4 ps
========================================== ================= =================

At FF the macro pins lie from 9.4 ps before to 4.9 ps after the mean. Sign-off's port skew at SS is 16.1 ps for
``clk`` and 12.4 ps for ``cfg_clk``.

The paths launched by the target banks and those that carry their data into the lanes, worst setup slack at SS from
the flow's routed timing report (sign-off's agree within 0.1 ps):

======================================================== =========== ===========
Stage                                                    Release 1.1 Release 1.2
======================================================== =========== ===========
Target banks into the window's read registers            492.6 ps    514.5 ps
Read registers into the line registers (aligner)         167.8 ps    190.4 ps
Line registers into the lanes                            136.4 ps    126.2 ps
Hold into the banks' data pins, SS                       97.8 ps     88.5 ps
Hold into the banks' data pins, FF                       17.5 ps     18.3 ps
======================================================== =========== ===========

Sign-off
--------

``SIGNOFF PASS schorl_ofe: 29 passed; not applicable: frozen, antenna, levels, faults, record`` (the record run
writes the figures, it does not compare them). Setup +28.985 ps and hold +12.88 ps over both modes and all corners
(release 1.1: +27.9 ps and +11.5 ps); power 69.30 mW on the workload (69.52 mW; goal 78.8 mW); static IR drop 1.47%
on VDD and 1.83% on VSS, worst in the channel between the first two target banks at (103.7, 111.8) um (release 1.1:
1.12% and 1.43%; the rise was not analysed further); LVS clean with the spares and decoupling cells; DRC passed;
coverage 99.4% of lines and 97.6% of branches; mutants 27 of 30 (one more proved equivalent) and 15 of 20, the same
survivors as release 1.1; cell area 12,041 um2 (functional and spare cells), 536,052 um of wire.

Power by group (``make power-breakdown``): macros 28.00 mW added and 14.20 mW by Liberty, registers 12.29 mW (150
spare flops among them), clock tree 6.06 mW (6.24), combinational 8.37 mW (8.41), clock gates 0.38 mW.

The project's checks passed on the same build: floorplan 10 of 10 (utilization 56.6%, SLVT 8.4%, fence 1,346 um2
or 3.3% of the core, 150 flops with a tied clock off the chains), clock report, scan shift 16 of 16 chains on the
routed netlist (its broken test 3 of 3), four-state reset 21 of 21, window fill 9 runs, view check 5 of 5 (least port
setup margin 78.8 ps at ``m_axi_wready``, release 1.1: 113.2 ps; least hold margin 27.3 ps), port-to-macro check (its
broken test 3 of 3), and the equivalence proof of the placed netlist with the spares in it.
