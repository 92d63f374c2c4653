r06: clock trees and the SRAM clock pins
========================================

The first clock stage detached the nine SRAM clock pins before the tree was
built and hung each one afterwards on the ungated leaf net whose driver lay
nearest. The nearest ungated leaves of the template memories were over 100 um
away, because the registers around them sit behind the template clock gate.
The fakeram clock pin loads that wire heavily, and the clock reached
``u_tmpl_mem_0`` 160 ps after the leaf buffer::

  29.6  161.6 ^ clkbuf_leaf_64_clk/Y (BUFx12f_ASAP7_75t_L)
 159.6  321.1 ^ u_template.u_tmpl_mem_0.u_macro/clk (fakeram7_64x256)
  50.0  372.4   library hold time

Hold at the write-data pins of the template memories then missed by up to
221 ps, and hold repair strung up to fourteen buffers on each of several hundred
pins.

Each macro clock pin now gets a ``BUFx12f`` of its own, placed beside the pin
and fed from the ungated tree net (leaf or trunk) whose arrival, plus the
buffer and an estimate of 0.3 ps/um of wire, comes nearest the mean register
latency. The estimate landed within 7 ps of the mean for all ten pins. The
first run also carried a flow margin of 50 ps at the macro clock pins on top of
the 50 ps hold time that the fakeram Liberty itself asks for. That margin is now
10 ps, the same as at the registers, so the two columns differ in both.

The configuration tree has 702 registers and came out about 115 ps shorter
than the core tree. Delay cells are added at the ``cfg_clk`` root, largest
first, and a cell that leaves the two means further apart is taken back.

============================== ================ ================
Figure (clock stage)           Nearest leaf     Own macro buffer
============================== ================ ================
Worst hold before repair       -221.3 ps        -69.3 ps
Hold TNS before repair         -111,105 ps      -18,216 ps
Hold buffers of the stage      6,833            3,877
Setup WNS at SS after repair   1.7 ps           22.4 ps
Hold WNS at FF after repair    2.4 ps           9.3 ps
============================== ================ ================

In the run that went on to routing (r07), the tree builder reported a clk
latency of 246 to 263 ps and a cfg_clk latency of 138 to 141 ps before
balancing. Eight cells brought the cfg_clk mean to 259 ps against 252 ps for
clk at the slow corner. Skew and latency figures of the routed design are in
r08, read by the project's clock report and by sign-off.
