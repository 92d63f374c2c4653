Integration notes for release 1.4
=================================

Release 1.4 is one RTL fix, made in the metal layers of both released layouts: release 1.3's block and the compact
derivative. A ``START`` that the core first samples at the first ``clk`` edge after it leaves reset is now taken, and
``ID`` reads 0x00FE0104 in both. No cell was added, removed, moved or resized, and the outline, ports, pins, pin
order, clock trees and base layers of each layout are those of its release 1.3 form. Everything that these notes do
not name is as in the block's integration notes and the derivative's.

Software
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.3
     - Release 1.4
   * - ``ID`` (0x01C)
     - 0x00FE0103 in release 1.3, none before
     - 0x00FE0104
   * - ``START`` first sampled at the fifth ``clk`` edge after ``rst_n`` rises
     - lost, although the port answers OKAY
     - taken, and the job starts
   * - ``START`` taken by the port while ``rst_n`` is low or at the first ``clk`` edge after it rises
     - lost
     - lost

After a core reset you may therefore write ``START`` as soon as the AXI4-Lite port takes the write, from the second
``clk`` edge after ``rst_n`` rises, and poll ``STATUS.BUSY`` or wait for ``irq`` as after any other ``START``.
Software that waited a few cycles before ``START``, or that wrote ``START`` again when ``BUSY`` stayed 0, keeps
working unchanged. A ``STOP`` or a W1C of ``DONE`` or ``ERROR`` at that first edge changes nothing, because after a
core reset no job runs and both bits are 0. The interface description (Resets) gives the outcome for every edge.

Reset order
-----------

Release 1.4's edge detectors follow the configuration unit's pulses through the core reset, so the pulses must be
known before the core leaves reset. At power-up, after scan test with ``test_mode`` back at 0, and whenever you
assert both resets, hold ``rst_n`` low until at least three ``cfg_clk`` periods (5,052 ps) after ``cfg_rst_n``
falls, with both clocks running. Releases 1.0 to 1.3 tolerated a shorter hold, because their detectors were reset
high. ``rst_n`` alone, in mid-job or between jobs, needs nothing more than before.

Layers and views
----------------

Each fix changes M1 to M4 and the vias V1 to V3 alone. M5 to M9, V4 to V8 and every base layer are those of the
layout's release 1.3 form, which sign-off's frozen check compared shape by shape. For the block this comes on top of
release 1.3's own fix, which changed M1 to M6 and V1 to V5 of release 1.2's layout.

The views of each layout are in ``views/release_1_4/block`` and ``views/release_1_4/compact`` (``make
r14-release-views`` and ``make r14-compact-release-views``), and the build folders ``build/r14_block/views`` and
``build/r14_compact/views`` hold the GDS, netlist, parasitics and SDC as well. What the SoC must take again, for
either layout:

- the GDS, since M1 to M4 and V1 to V3 changed;
- the netlist and the parasitics, for the SoC's own timing and equivalence runs;
- the Liberty views at SS and FF, rebuilt from the fixed layout;
- the spare listing, which marks release 1.4's spares as used.

The abstract (LEF) has the pins, obstructions and size of release 1.3's, and only the order of the supply pins in
the file differs. The constraints are unchanged.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares used by release 1.4
     - Groups, with the free cells left in each
   * - Block
     - ``NAND2x1`` (``g001``), ``AND2x2``, ``BUFx2`` and ``INVx2`` (``g003``), ``BUFx2`` and ``INVx2`` (``g004``);
       release 1.3's ``OR2x2`` of ``ID`` bits 0 and 1 (``g000``, ``g001``) take their group's low tie
     - ``g001`` 5, ``g003`` 11, ``g004`` 12 of 14 (two of them flops in each group)
   * - Compact derivative
     - ``INVx2`` and ``OR2x2`` (``g000``), ``AND2x2`` and ``OR2x2`` (``g001``), ``BUFx2`` and ``INVx2`` (``g003``,
       ``g004``)
     - ``g000``, ``g001``, ``g003``, ``g004`` 12 of 14 each

The block now uses 26 of its 1,200 spares, and the derivative 8 of its 1,088.
