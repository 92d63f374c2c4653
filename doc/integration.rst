Integration notes
=================

Schorl-OFE is delivered as one flat hard macro, ``schorl_ofe``, for the vision cluster's slot. These notes list
what you receive and what the SoC must provide around the block. The behaviour at the ports is specified in the
interface description.

The views in ``views/`` are those of release 1.3, which is release 1.2's layout with a fix in the metal layers
(Release 1.3, below). Figures that the fix did not change come from release 1.2's release run r19; the others name
their run.

The block measures 253.53 x 169.02 um (1.5:1, 42,852 um2). Its core runs from (2.484, 2.16) to (251.046, 166.86) um,
and the keep-out for the process and temperature monitor is (233.53, 149.02) to (253.53, 169.02) um.

Views
-----

``make views`` builds the hand-off views from the released layout's database into the ``views`` folder of its build
(``build/eco/views``, the layout with the fix). It extracts the parasitics once and writes each Liberty view in a session with its
corner alone, from the functional constraints without the driving cell on the ports, so that the fast view carries
the fast clock-to-output and no arc carries the driver's delay.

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
   * - Timing, fast corner (FF, 0.77 V, 0 C)
     - ``schorl_ofe_ff.lib``
   * - Netlist
     - ``schorl_ofe.v``
   * - Parasitics
     - ``schorl_ofe.spef``
   * - Constraints, functional and scan shift mode
     - ``schorl_ofe_func.sdc`` and ``schorl_ofe_shift.sdc``

The constraint files are plain SDC written back from the block's own constraints, with the register that each port
budget counts from already chosen, so you can read them without the sign-off tool's SDC procedures.

The LEF and the two Liberty views are also kept in the repository's ``views`` folder, which ``make release-views``
fills from the build. Each starts with a comment that says it was written by ``make views``. Rebuilding the views from
one routed database gives the same files byte for byte, and every whole sign-off compares the committed copies
with the views that it rebuilt.

``make check-views`` reads the LEF and both Liberty views as the SoC would and checks them against the RTL's port list
and the port budgets of the functional constraints. It fails on a port missing from a view, a pin off its planned
edge, a signal pin above M7, a fast view that is not faster than the slow one, and a port whose timing does not fit
its budget. Run ``make check-views CHECKED_VIEWS=views`` to check the released copies.

Pins
----

Every signal pin sits on the die edge, 0.024 um wide and 0.084 um deep. Pins on the south and north edges are on M5,
and pins on the west edge on M4. The east edge has no pins. The tables give each group of pins by edge, in the order
of its first pin along the edge (west to east on the south and north edges, south to north on the west edge). The pin
placer interleaves the bits within each interface's stretch of edge, so a bit order is given only where it is
monotonic. The LEF gives each pin's exact place.

The tables are written by ``python3 scripts/check_views.py --lef views/schorl_ofe.lef --pin-tables``.

South edge, west to east:

====================== ===== ========= ======= =========
Pins                   Layer From (um) To (um) Bit order
====================== ===== ========= ======= =========
``m_axi_rresp[1:0]``   M5    19.21     123.47  ascending
``m_axi_araddr[39:0]`` M5    101.58    120.88  mixed
``m_axi_rdata[127:0]`` M5    103.69    123.18  mixed
``m_axi_arlen[7:0]``   M5    115.88    121.16  mixed
``m_axi_arid[3:0]``    M5    116.65    118.28  mixed
``m_axi_arready``      M5    120.49    120.49
``m_axi_arvalid``      M5    121.55    121.55
``m_axi_rid[3:0]``     M5    122.80    123.76  mixed
``m_axi_rready``       M5    123.08    123.08
``m_axi_rvalid``       M5    123.37    123.37
``m_axi_rlast``        M5    123.56    123.56
``clk``                M5    125.77    125.77
``cfg_clk``            M5    127.79    127.79
``m_axi_bresp[1:0]``   M5    129.80    143.92  ascending
``m_axi_awaddr[39:0]`` M5    130.48    146.60  mixed
``m_axi_awid[3:0]``    M5    139.31    141.32  mixed
``m_axi_bid[3:0]``     M5    143.72    144.20  ascending
``m_axi_bvalid``       M5    143.82    143.82
``m_axi_bready``       M5    145.36    145.36
``m_axi_awlen[7:0]``   M5    147.37    149.68  mixed
``m_axi_awready``      M5    151.50    151.50
``m_axi_awvalid``      M5    154.86    154.86
``m_axi_wvalid``       M5    156.30    156.30
``m_axi_wready``       M5    161.58    161.58
``m_axi_wlast``        M5    165.23    165.23
``m_axi_wstrb[15:0]``  M5    165.32    172.52  mixed
``m_axi_wdata[127:0]`` M5    193.16    234.25  mixed
====================== ===== ========= ======= =========

West edge, south to north:

======================= ===== ========= ======= ==========
Pins                    Layer From (um) To (um) Bit order
======================= ===== ========= ======= ==========
``s_axil_awaddr[11:0]`` M4    2.22      19.69   mixed
``s_axil_araddr[11:0]`` M4    2.41      23.15   mixed
``s_axil_wdata[31:0]``  M4    11.63     22.57   mixed
``s_axil_rdata[31:0]``  M4    12.30     23.63   mixed
``s_axil_wstrb[3:0]``   M4    14.80     22.19   mixed
``rst_n``               M4    16.62     16.62
``test_mode``           M4    16.81     16.81
``s_axil_rresp[1:0]``   M4    17.20     19.98   ascending
``s_axil_arready``      M4    17.39     17.39
``s_axil_rready``       M4    17.58     17.58
``cfg_rst_n``           M4    17.87     17.87
``s_axil_awvalid``      M4    18.16     18.16
``s_axil_awready``      M4    18.73     18.73
``s_axil_wvalid``       M4    18.92     18.92
``s_axil_wready``       M4    19.02     19.02
``irq``                 M4    19.31     19.31
``s_axil_rvalid``       M4    19.60     19.60
``s_axil_bvalid``       M4    19.79     19.79
``s_axil_bready``       M4    20.17     20.17
``s_axil_arvalid``      M4    20.65     20.65
``s_axil_bresp[1:0]``   M4    21.04     21.32   descending
``scan_en``             M4    60.11     60.11
======================= ===== ========= ======= ==========

North edge, west to east:

================== ===== ========= ======= =========
Pins               Layer From (um) To (um) Bit order
================== ===== ========= ======= =========
``scan_in[15:0]``  M5    187.40    231.47  mixed
``scan_out[15:0]`` M5    187.50    189.52  mixed
================== ===== ========= ======= =========

The unread inputs ``m_axi_rresp[0]`` and ``m_axi_bresp[0]`` sit at the ends of their channels' stretches, which
widens the spans of those two groups.

Port timing
-----------

The port budgets of the functional constraints count from the mean clock arrival at the block's registers: 340 ps on
``m_axi_*``, 925 ps on ``s_axil_*`` and 420 ps on ``irq``. The table gives what is left of each budget in the Liberty
views, the least over every pin of the group and both corners, as ``make check-views`` prints it. The setup margin is
what remains of the period after the budget, 25 ps of uncertainty, the insertion delay and the view's setup time or
clock-to-output. The hold margin assumes that the SoC holds each input, and samples each output, no earlier than the
block's mean clock arrival, with 8 ps of uncertainty. The tables are read at 20 ps transitions and a 4 fF load, and the
insertion delay is the middle of the view's clock tree path.

=========================== ========= ======= ======== ============= ============
Pins                        Direction Clock   Budget   Setup margin  Hold margin
=========================== ========= ======= ======== ============= ============
``m_axi_*``                 in        clk     340 ps   78.8 ps       32.6 ps
``m_axi_*``                 out       clk     340 ps   240.1 ps      33.5 ps
``s_axil_*``                in        cfg_clk 925 ps   453.2 ps      27.3 ps
``s_axil_*``                out       cfg_clk 925 ps   492.6 ps      59.4 ps
``irq``                     out       cfg_clk 420 ps   1,018.3 ps    86.9 ps
``scan_in[14:0]``           in        clk     340 ps   229.4 ps      42.0 ps
``scan_out[14:0]``          out       clk     340 ps   211.0 ps      82.9 ps
``scan_in[15]``             in        cfg_clk 925 ps   570.0 ps      33.9 ps
``scan_out[15]``            out       cfg_clk 925 ps   507.1 ps      96.9 ps
=========================== ========= ======= ======== ============= ============

The views carry no arc for the pins that the design leaves constant or unread (``m_axi_araddr[3:0]``,
``m_axi_awaddr[3:0]``, ``m_axi_bresp[0]``, ``m_axi_rresp[0]``, ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``), nor
for ``test_mode`` and ``scan_en``, which are held constant in functional mode. ``rst_n`` and ``cfg_rst_n`` carry only
a setup arc, because their assertion is bounded by one period of their own clock and released through the
synchronizers.

Clocks
------

``clk`` (842 ps) and ``cfg_clk`` (``clk`` divided by two) must come from the same PLL and arrive edge-aligned at the
block's pins, which sit together at the middle of the south edge. The crossing between them inside the block is
synchronous and has no synchronizer, so the skew between the rising edges of ``clk`` and ``cfg_clk`` at the block's
pins must stay within 30 ps either way, at every corner and including on-chip variation of the two branches after
they split. The block's constraints add these 30 ps to the setup and hold uncertainty of every path between the two
clocks (55 ps setup, 38 ps hold). Check it in the SoC's timing: the Liberty views hold no check between the two clock
pins, so a larger skew would not show there.

Both trees are built to the same insertion delay. The Liberty views carry each tree's delay as the clock pin's
shortest and longest clock tree path, and the port budgets count from the mean arrival at the registers, so balance
the SoC's clock tree against that mean.

=========== ====== ============================= ============================
Clock       Corner Mean arrival at the registers Clock tree path in the view
=========== ====== ============================= ============================
``clk``     SS     203.1 ps                      193.6 to 235.3 ps
``cfg_clk`` SS     232.2 ps                      221.5 to 247.8 ps
``clk``     FF     127.9 ps                      116.8 to 149.0 ps
``cfg_clk`` FF     139.0 ps                      133.7 to 150.7 ps
=========== ====== ============================= ============================

The mean arrival is printed by ``make views`` for an ideal edge at the pin, and the clock tree path is read at a
20 ps transition on the pin. The two trees differ by 29.1 ps at the slow corner in the views, because their
balancing used the ports' driving cell, which the views leave out, and the ``clk`` pin drives the larger load. With
that driving cell, the clock report of run r18, on the layout extracted as sign-off extracts it, gives mean arrivals
of 236.8 ps for ``clk`` and 241.2 ps for ``cfg_clk`` at the slow corner and 140.6 ps and 143.8 ps at the fast one.
Each macro's clock pin is driven by its own clock gate, which hangs on a leaf net of the register tree chosen by
timing, so the macros add no insertion delay of their own: their clock pins arrive between 6.0 ps before and 4.8 ps
after the mean register arrival at the slow corner, and between 9.4 ps before and 4.9 ps after it at the fast corner
(clock report of run r18; release 1.1: 2.7 ps before to 19.9 ps after at the slow corner).

Resets and test
---------------

``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously and are released through synchronizers inside the
block. Hold each low for at least one period of its clock, with the clock running, and drive the valids of the
port that it resets low as soon as it falls, as the AXI reset rules require: the registers behind a port take the
reset two edges after the pin falls, although the port closes at once. Assert ``rst_n`` only together with a reset of
the memory side of the AXI4 port, or after ``STOP`` and ``IDLE``, because AXI4 has no abort.

Before functional use, at power-up and after scan test with ``test_mode`` back at 0, assert both resets, and hold
``rst_n`` low until at least three ``cfg_clk`` periods (5,052 ps) after ``cfg_rst_n`` falls, with both clocks running.
Keep the same order whenever you assert both. Until the configuration unit's registers take their reset values, its
command pulses can be high or unknown, and the core must still be in reset then, or it can take a false ``START``.
Pulling both pins low together is not enough when ``rst_n`` is held for only its shortest pulse.

In scan test, set ``test_mode`` to 1, which bypasses the reset synchronizers, and shift at up to 100 MHz on both
clock pins with ``scan_en`` at 1. The four reset-synchronizer flops and the 150 spare flops (Spare cells) are not on
the chains. A full load takes 934 shift cycles, 9.34 us at 100 MHz.

======== ======= ===========================================
Chains   Clock   Flops on each
======== ======= ===========================================
0 to 14  clk     934, except 933 on chains 0, 5 and 10
15       cfg_clk 704
======== ======= ===========================================

Power
-----

The supply pins are the block's M9 straps, VDD and VSS, which run north to south. M8 and M9 carry no signal. Signals
use M1 to M7 only.

The block's static IR drop must stay within 3% of the supply on each rail. This is the block's own share: the drop in
the SoC's grid down to the M9 straps comes on top of it and must be budgeted at the SoC's level. The drop was analysed
at the typical corner with the cells' power on the sign-off workload and each macro's own Liberty power, to which the
specification's 4 mW for each ``fakeram_256x128`` and 2 mW for each other macro were added. The macro models draw
1.345 pJ on every edge of a clock pin and 0.13 mW of leakage. Each macro's clock pin is gated by its enable, so its
own power follows the share of cycles on which the macro is enabled (runs r16 and r18).

===================================== ===== ============= ============= ===== =============
Macro                                 Count Enabled on    Own power     Added Carried
===================================== ===== ============= ============= ===== =============
``fakeram_256x128`` (target banks)    4     53% to 54%    1.8 to 1.9 mW 4 mW  5.8 to 5.9 mW
``fakeram_256x128`` (reference)       1     16%           0.6 mW        4 mW  4.6 mW
``fakeram7_64x256`` (templates)       2     57%           2.0 mW        2 mW  4.0 mW
``fakeram_256x64`` (patch memory)     1     11%           0.5 mW        2 mW  2.5 mW
``fakeregfile_128x64`` (output queue) 1     23% each port 1.6 mW        2 mW  3.6 mW
===================================== ===== ============= ============= ===== =============

The block drew 69.3 mW on the workload at the typical corner (run r18), 28 mW of it the specification's macro power.
The spare cells draw 0.16 uW of it; the decoupling cells have no Liberty view and count nothing (Decoupling cells).

The analysis fed each rail as the SoC's grid must feed it. The SoC must connect each rail to the block's M9 straps
at least this densely:

- one feed every 54 um in both directions, on every fourth M9 strap of the net (the straps of one net are 13.5 um
  apart, so 54 um is four strap pitches);
- each feed spread over 16 um of its strap, as under a 16 um bump pad.

The analysis placed the feeds on the VSS straps at x = 7.484, 61.484, 115.484, 169.484 and 223.484 um and on the VDD
straps at x = 27.734, 81.734, 135.734, 189.734 and 243.734 um, each in three rows centred at y = 30, 84 and 138 um.

With that feed the drop was 1.47% on VDD and 1.83% on VSS (run r18; release 1.1: 1.12% and 1.43%). A sparser feed, or one that meets the straps at a
single point, raises the block's drop in the thin M9 above what was analysed.

Spare cells
-----------

The block carries 75 groups of spare cells for fixes in the metal layers, 1,200 cells in 152.0 um2, spread so that
every functional cell has a whole group within 20 um (18.7 um at most, run r18); none lies in the register-file
fence or the keep-out. Each group holds, all RVT: ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``INVx2``,
``INVx4``, ``BUFx2``, ``BUFx4``, ``AO22x1`` (with a spare inverter, the 2:1 multiplexer that the kit lacks),
``XOR2x1``, ``AOI21x1``, ``OAI21x1``, two ``SDFHx1`` scan flops, and a ``TIELOx1`` and a ``TIEHIx1``. The first row's
inputs are tied low and the second row's high, every unused output is open, and the cells are named
``spare_<group>_<kind>``. The spare flops have their clock tied and are on no scan chain; a fix that uses one
connects its clock to a leaf of the same clock as the registers that the fix joins. ``views/schorl_ofe_spares.txt``
(``make spare-list``, from the routed DEF) lists every group's cells, masters and places, and marks each cell free,
used by a fix or tie. Release 1.3's fix uses 20 spares in groups ``g000``, ``g001``, ``g002`` and ``g012``, around
the configuration unit. ``make spare-check`` proves ties, open outputs, whole groups and reach for
the free spares, and that each used spare drives its fix.

Release 1.3
-----------

Release 1.3 adds the read-only identification register ``ID`` at offset 0x01C, which reads 0x00FE0103 (block code
0x00FE, release 1.3); the interface description (Registers) gives its fields. It is made on release 1.2's layout in
the metal layers alone: no cell was added, removed, moved or resized, fill included, and the ports, pins and outline
are those of release 1.2. Sign-off's frozen check compared the two layouts and counted 48 rerouted nets.

The masks of release 1.3 are M1 to M6 and the vias V1 to V5. M7, M8 and M9, the vias V6 to V8 and every base layer
are those of release 1.2. What the SoC must take again:

- the GDS, since six metal and five via layers changed;
- the netlist and the parasitics, for the SoC's own timing and equivalence runs;
- the Liberty views at SS and FF, rebuilt from the fixed layout (the configuration port's arcs may move by a few
  picoseconds);
- the spare listing, which now marks the used spares.

The abstract (LEF) is rebuilt as well and equals release 1.2's byte for byte, because no pin,
obstruction or size changed. The constraints are unchanged.

Decoupling cells
----------------

The free rows hold 64,183 of the kit's decoupling cells (``DECAPx1`` to ``DECAPx10``, in the flavor of the cell on
their left) in 13,754 um2, and 42,161 filler cells where no decoupling cell fits (run r18). The kit's Liberty has no
view of them, so the block's power and the hand-off Liberty count no leakage for them. An estimate from the kit's
transistor netlists and models (``make decap-spice``) gives about 220 pF between the rails and 0.7 uW of leakage at
the typical corner. No analysis of dynamic voltage drop was run, so no figure is claimed for what they gain.

Keep-out
--------

The 20 x 20 um north-east corner of the block holds no cells and no routing below M5, for the SoC's process and
temperature monitor.

What is an estimate
-------------------

The SRAM macros have a single, typical timing and power view. The block's constraints time them at every corner
with that view and 10% of derate each way. The following figures therefore rest on it and are estimates:

- the block's own setup and hold slack at sign-off, wherever a path starts or ends at a macro, and the minimum
  period that the Liberty views give for each clock pin;
- the macros' power, and with it the power on the workload and the IR drop.

The port timing of the Liberty views does not depend on the macros' view: no port reaches a macro pin, or is reached
from one, without a register between them. ``make port-macro`` checks this on the routed netlist, through the clock
gates as well, and leaves out only ``scan_en`` and ``test_mode``, which are held constant in functional mode, and
``rst_n`` and ``cfg_rst_n``, which reach the macros' enables only through the test-mode bypass of the reset
synchronizers.
