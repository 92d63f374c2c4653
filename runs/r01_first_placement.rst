r01: first placement of the full RTL
====================================

The first synthesis of the complete RTL at eight lanes gave 69,807 cells, of
which 14,579 are registers, against the 52,000 cells of the plan. Synthesis
met the 842 ps clock within 20 ps by its own estimate, with the latest path
inside the solver::

  Note: [FLOW-040] 69807 cells, 14579 of them registers, area 20927.0; the clock of 842 ps is missed by 20 ps
  Note: [FLOW-046] the latest path runs from u_solver.valid_1$_SDFF_PP0_/QN to u_solver.part_lo[30]$_DFF_P_/D

At 54% utilization of the scan netlist the core came out at 248.5 x 165.8 um,
larger than the 220 x 146 um of the plan because of the extra cells. The
placed design met every floorplan and scan target except two, both faults of
the checker rather than of the layout. The macro orientation test took the
centre of every cell on a macro's nets, clock and scan enable included, which
lies in the middle of the die for every macro. It now takes the cells that
read each macro's data, which sit beside the pin edge for all nine macros. The
chain trace stopped at a ``CKINVDCx20`` that timing repair had put on a scan
path, and now follows clock inverters and buffers as well.

=========================== =============
Figure                      Value
=========================== =============
Cells after synthesis       69,807
Cells after placement       73,654
Cell area after placement   11,433.7 um2
Setup WNS / TNS at SS       -42.0 / -301.9 ps
Hold WNS at SS              16.2 ps
Global-route overflow       8 edges
=========================== =============

The worst path ran inside a lane, from ``u_warp.tag_fy`` to
``g_lane[2].u_lane.col_left``. The cell count is 34% over the plan, which is
for the architecture to decide (LANES). Hold is read with ideal clocks here
and says nothing about the routed design.
