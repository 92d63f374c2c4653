r07: first routing of the full design
=====================================

Global routing passed at the first try. With every signal layer reduced by
0.3, 39 gcell edges went over the reduced capacity by one track each, all
with real tracks free, so the route has no overflow. The congestion sits in
the bank-pair channels and at the mouth of the register-file fence.

Detailed routing failed twice on the macro pins before it ran clean.

The first attempt stopped before routing, because none of the 2,281 macro
pins could be reached::

  [ERROR DRT-0073] No access point for u_template.u_tmpl_mem_0.u_macro/rd_out[0] (fakeram7_64x256).
  2281 pins of blocks lie on no track of their layer

The floorplan had placed each macro at its computed corner, which left the
M4 pins between the M4 tracks. The floorplan now lowers each corner to the
next position that puts the pins on M4 tracks (raises it for the two macros
on the south edge), and places the lower template memory a full spacing
below the snapped upper one.

The second attempt left 343 markers that no pass could clear, all in one
column at x = 215.0 um::

  Violations left: 178 Metal Spacing on M4, 78 Short on M4, 51 Lef58EolKeepOut on M4, 20 Lef58EolKeepOut on M5, ...
    23 at ( 214.99 11.76 ) - ( 215.09 12.94 ): pins or wires hemmed in by obstructions or supply wires

That column is the pin edge of the output queue (``fakeregfile_128x64``),
whose pins are 0.024 um squares at a pitch of 0.144 um. One M5 track crossed
every pin, so the router dropped a via into each and the M5 ends collided.
The register file is now moved west by up to one M5 pitch, until no M5 track
crosses its pins, and its pins are reached along M4. The fakeram pins lie
0.288 um apart and route either way. The same run stopped at fill, because
ASAP7 needs filler cells of each threshold flavor (``DPL-0050``), and all
six are now listed.

=============================== ============ ============ ============
Figure                          Off track    M5 on pins   Fixed
=============================== ============ ============ ============
Pins without access             2,281        0            0
Router markers                  not routed   343          0
Setup WNS at SS, routed         --           19.7 ps      30.1 ps
Hold WNS at FF, routed          --           8.8 ps       9.9 ps
=============================== ============ ============ ============

The routed figures are the flow's own and rest on estimated wires, because
the closing extraction of the routing stage did not reach the timer. That
stage and the ECO now extract with ``-for_timing``. Sign-off's figures for
the layout of this run are in r08.
