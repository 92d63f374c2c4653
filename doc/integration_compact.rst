Integration notes for the compact derivative
============================================

The compact derivative, ``schorl_ofe`` in a die of 230.85 x 153.90 um (1.5:1, 35,528 um2), carries release 1.3's
function: the same RTL, registers, ports and behaviour, and ``ID`` reads 0x00FE0103. The SoC's software and its
verification of the block are the same for both layouts. What the SoC's layout and timing must take differently is
given here. Everything that these notes do not name is as in the block's integration notes. The derivative's
description gives its floorplan.

The figures come from the derivative's record run r28, whose layout was built at 4 threads in ``build/compact``.

Views
-----

``make compact-views`` writes the derivative's views to ``build/compact/views``, with the same files, names and
method as the block's: GDS, LEF, Liberty at SS and FF (each corner in a session of its own, from the functional
constraints without the driving cell on the ports), netlist, parasitics and the SDC of both modes, and the spare
listing. ``make compact-release-views`` copies the LEF, both Liberty views and the spare listing into
``views/compact``; release 1.3's views stay in ``views``. Both sets describe a cell named ``schorl_ofe``, so an SoC
reads one set or the other, never both. ``make check-views CHECKED_VIEWS=views/compact
FLOW_SETTINGS=compact/settings.tcl`` checks the derivative's copies as the block's check does, and CI runs it.

Outline and keep-out
--------------------

======================= =================================== ===================================
Item                    Release 1.3                         Compact derivative
======================= =================================== ===================================
Die                     253.53 x 169.02 um, 42,852 um2      230.85 x 153.90 um, 35,528 um2
Core                    (2.484, 2.16) to (251.046, 166.86)  (2.484, 2.16) to (228.366, 151.74)
Keep-out                (233.53, 149.02) to (253.53, 169.02) (210.85, 133.90) to (230.85, 153.90)
======================= =================================== ===================================

The 20 x 20 um north-east corner holds no cells and no routing below M5, for the SoC's process and temperature
monitor, as in the block. Rows also stop 6 um west and south of it, so the derivative's own cells keep 6 um from the
monitor's outline.

Pins
----

The pins keep the block's edges, layers and shapes (0.024 um wide and 0.084 um deep, M5 on the south and north edges,
M4 on the west edge, none on the east edge), at places that follow the smaller die. The tables are written by
``python3 scripts/check_views.py --lef views/compact/schorl_ofe.lef --pin-tables``.

South edge, west to east:

====================== ===== ========= ======= ==========
Pins                   Layer From (um) To (um) Bit order
====================== ===== ========= ======= ==========
``m_axi_rresp[1:0]``   M5    19.21     99.47   ascending
``m_axi_araddr[39:0]`` M5    70.28     98.80   mixed
``m_axi_arid[3:0]``    M5    84.11     86.99   mixed
``m_axi_arlen[7:0]``   M5    88.52     91.02   mixed
``m_axi_arready``      M5    89.77     89.77
``m_axi_arvalid``      M5    90.64     90.64
``m_axi_rvalid``       M5    99.37     99.37
``m_axi_rready``       M5    99.56     99.56
``m_axi_rlast``        M5    99.66     99.66
``m_axi_rid[3:0]``     M5    99.76     100.04  descending
``m_axi_rdata[127:0]`` M5    100.14    112.33  mixed
``clk``                M5    114.44    114.44
``cfg_clk``            M5    116.41    116.41
``m_axi_awaddr[39:0]`` M5    118.48    130.19  mixed
``m_axi_awid[3:0]``    M5    121.93    122.22  ascending
``m_axi_awlen[7:0]``   M5    122.32    123.85  mixed
``m_axi_bid[3:0]``     M5    122.41    122.70  ascending
``m_axi_bready``       M5    122.80    122.80
``m_axi_bresp[1:0]``   M5    122.89    123.28  descending
``m_axi_bvalid``       M5    123.08    123.08
``m_axi_awready``      M5    123.47    123.47
``m_axi_awvalid``      M5    124.33    124.33
``m_axi_wvalid``       M5    124.81    124.81
``m_axi_wready``       M5    125.20    125.20
``m_axi_wlast``        M5    129.61    129.61
``m_axi_wstrb[15:0]``  M5    129.71    135.37  mixed
``m_axi_wdata[127:0]`` M5    181.07    211.60  mixed
====================== ===== ========= ======= ==========

West edge, south to north:

======================= ===== ========= ======= ==========
Pins                    Layer From (um) To (um) Bit order
======================= ===== ========= ======= ==========
``s_axil_awaddr[11:0]`` M4    2.22      18.73   mixed
``s_axil_wdata[31:0]``  M4    10.38     22.76   mixed
``s_axil_rdata[31:0]``  M4    10.96     21.90   mixed
``s_axil_wstrb[3:0]``   M4    12.20     18.64   descending
``s_axil_rresp[1:0]``   M4    16.24     20.46   ascending
``s_axil_bresp[1:0]``   M4    16.91     17.10   ascending
``s_axil_wvalid``       M4    18.44     18.44
``s_axil_bready``       M4    18.83     18.83
``s_axil_awvalid``      M4    18.92     18.92
``s_axil_awready``      M4    19.31     19.31
``s_axil_wready``       M4    19.88     19.88
``s_axil_bvalid``       M4    19.98     19.98
``irq``                 M4    20.17     20.17
``s_axil_rready``       M4    20.56     20.56
``s_axil_rvalid``       M4    20.65     20.65
``s_axil_arready``      M4    21.52     21.52
``s_axil_arvalid``      M4    22.09     22.09
``s_axil_araddr[11:0]`` M4    22.19     65.48   mixed
``test_mode``           M4    23.05     23.05
``cfg_rst_n``           M4    23.15     23.15
``rst_n``               M4    23.34     23.34
``scan_en``             M4    46.67     46.67
======================= ===== ========= ======= ==========

North edge, west to east:

================== ===== ========= ======= =========
Pins               Layer From (um) To (um) Bit order
================== ===== ========= ======= =========
``scan_in[15:0]``  M5    187.40    190.38  mixed
``scan_out[15:0]`` M5    187.98    190.19  mixed
================== ===== ========= ======= =========

Port timing
-----------

The port budgets are the block's, counted from the mean clock arrival at the registers. The table gives what is left
of each budget in the derivative's Liberty views, the least over every pin of the group and both corners, as ``make
check-views`` prints it, with the same assumptions as the block's table (20 ps transitions, a 4 fF load, 25 ps of
setup and 8 ps of hold uncertainty).

=========================== ========= ======= ======== ============= ============ ===================
Pins                        Direction Clock   Budget   Setup margin  Hold margin  Release 1.3 (setup)
=========================== ========= ======= ======== ============= ============ ===================
``m_axi_*``                 in        clk     340 ps   108.3 ps      39.3 ps      78.8 ps
``m_axi_*``                 out       clk     340 ps   223.0 ps      49.2 ps      240.1 ps
``s_axil_*``                in        cfg_clk 925 ps   333.8 ps      33.4 ps      453.2 ps
``s_axil_*``                out       cfg_clk 925 ps   486.3 ps      51.2 ps      492.6 ps
``irq``                     out       cfg_clk 420 ps   1,070.8 ps    58.2 ps      1,018.3 ps
``scan_in[14:0]``           in        clk     340 ps   197.8 ps      41.9 ps      229.4 ps
``scan_out[14:0]``          out       clk     340 ps   179.2 ps      94.9 ps      211.0 ps
``scan_in[15]``             in        cfg_clk 925 ps   549.0 ps      40.9 ps      570.0 ps
``scan_out[15]``            out       cfg_clk 925 ps   490.7 ps      115.3 ps     507.1 ps
=========================== ========= ======= ======== ============= ============ ===================

The same pins as in the block carry no arc (the constant and unread address and response bits, ``test_mode`` and
``scan_en``), and ``rst_n`` and ``cfg_rst_n`` carry only a setup arc.

Clocks
------

The clock requirements are the block's: ``clk`` (842 ps) and ``cfg_clk`` (``clk`` divided by two) from the same PLL,
edge-aligned within 30 ps at the block's pins, which sit together at the middle of the south edge. Both trees are
built to the same insertion delay, and the port budgets count from the mean arrival at the registers, so balance the
SoC's tree against that mean, which is longer than the block's.

=========== ====== ============================= ============================ ===================================
Clock       Corner Mean arrival at the registers Clock tree path in the view  Release 1.3 (mean, path)
=========== ====== ============================= ============================ ===================================
``clk``     SS     223.4 ps                      209.6 to 252.9 ps            203.1 ps, 193.6 to 235.3 ps
``cfg_clk`` SS     249.0 ps                      242.2 to 265.2 ps            232.2 ps, 221.5 to 247.8 ps
``clk``     FF     139.7 ps                      130.5 to 156.9 ps            127.9 ps, 116.8 to 149.0 ps
``cfg_clk`` FF     150.0 ps                      147.1 to 161.1 ps            139.0 ps, 133.7 to 150.7 ps
=========== ====== ============================= ============================ ===================================

The mean arrival is printed by ``make compact-views`` for an ideal edge at the pin, and the clock tree path is read
at a 20 ps transition on the pin. In the views the two trees differ by 25.6 ps at the slow corner (release 1.3:
29.1 ps), because their balancing used the ports' driving cell, which the views leave out, and the ``clk`` pin
drives the larger load. With that driving cell, the clock report of run r28, on the layout extracted as sign-off
extracts it, gives mean arrivals of 256.8 ps for ``clk`` and 257.2 ps for ``cfg_clk`` at the slow corner and 152.3 ps
and 154.6 ps at the fast one (release 1.3: 236.8 ps and 241.2 ps, 140.6 ps and 143.8 ps). The port registers lie
within 9.0 ps (``clk``) and 5.1 ps (``cfg_clk``) of their tree's mean at the slow corner. Each macro's clock pin is
driven by its own clock gate on a leaf net of the register tree, and the pins arrive between 7.6 ps before and 3.2 ps
after the mean register arrival at the slow corner, and between 6.1 ps before and 2.4 ps after it at the fast corner.
The gates of bank 0 and of the output queue's read port are SLVT, which brought those two pins into the 10 ps window.

Resets and test
---------------

Resets and scan test are as in the block. The derivative has 68 spare groups, so 136 spare flops and the four
reset-synchronizer flops are off the chains. A full load takes 934 shift cycles.

======== ======= ===========================================
Chains   Clock   Flops on each
======== ======= ===========================================
0 to 14  clk     934, except 933 on chains 0, 3, 6, 9 and 12
15       cfg_clk 704
======== ======= ===========================================

At power-up, after scan test with ``test_mode`` back at 0, and whenever you assert both resets, hold ``rst_n`` low
until at least three ``cfg_clk`` periods (5,052 ps) after ``cfg_rst_n`` falls, with both clocks running, so that the
configuration unit's command pulses are known and low before the core leaves reset.

Power
-----

The supply pins are the M9 straps, VDD at x = 14.234 + 13.5k um and VSS at x = 7.484 + 13.5k um, which run north to
south. The derivative was analysed with one feed every 54 um in both directions on every fourth M9 strap of each net,
each spread over 16 um of its strap, as in the block, but at these places:

- VSS at x = 7.484, 61.484, 115.484, 169.484 and 223.484 um;
- VDD at x = 27.734, 81.734, 135.734 and 189.734 um;
- each in three rows centred at y = 23, 77 and 131 um.

The SoC must feed each rail at least this densely. The block's feeds do not fit the smaller die, and VDD has one
column of feeds fewer than in the block.

With that feed the drop was 1.86% on VDD and 1.69% on VSS (run r28; release 1.3: 1.47% and 1.83%), under the block's
own limit of 3%. The worst nodes are root clock buffers at row ends in the channel between the template buffers and
bank 0. The derivative drew 69.8 mW on the workload at the typical corner (release 1.3: 69.2 mW), with the same macro
power. Its mean power density is 22% higher than release 1.3's, and the standard cells' is highest south of the
template buffers and under the lanes.

Spare cells and decoupling
--------------------------

The derivative carries 68 groups of spare cells (the block 75), with the block's contents, ties and names, placed so
that every functional cell has a whole group within 20 um. ``views/compact/schorl_ofe_spares.txt`` lists them. No
spare is used.

The free rows hold 41,056 decoupling cells in 6,310 um2 and 42,928 filler cells (run r28), against 13,754 um2 in
release 1.3. The estimate from the kit's transistor netlists gives about 96 pF between the rails and 0.33 uW of
leakage at the typical corner (release 1.3: about 220 pF and 0.7 uW).

What differs from release 1.3
-----------------------------

- The die, core, keep-out, pin places, supply straps' extent and supply points above.
- The layout: release 1.3's layout is a fix in the metal layers on release 1.2's placement and routes, and the
  derivative is placed and routed afresh from release 1.3's RTL, so its netlist, spare groups, clock trees and
  parasitics are its own. Its netlist is proved equal to the RTL, as release 1.3's is.
- The port margins and clock insertion in the tables above.
- Fewer spare groups and decoupling cells.
- The same function, registers, ``ID`` value, constraints, modes and port budgets.
