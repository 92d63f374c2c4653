Integration notes for release 1.4
=================================

Release 1.4 is release 1.3's function with two RTL fixes, laid out as a new run of the flow on both dies: release
1.3's block and the compact derivative. A ``START`` that the core first samples at the first ``clk`` edge after it
leaves reset is now taken, the stop and error paths at the AXI4 port keep to the interface description, and ``ID``
reads 0x00FE0104 in both. Each layout keeps the outline, ports, pins, pin order and abstract of its release 1.3 form,
and its cells, wires and clock trees are new. Everything that these notes do not name is as in the block's
integration notes and the derivative's.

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
   * - ``BUSY`` after a ``STOP``, when a read starts from a quiet port in the same cycle
     - falls with that read outstanding, so a ``START`` right after it meets the stray read data (0x1C)
     - falls only when nothing is outstanding, with ``STATUS`` 0x8
   * - ``STATUS`` during the drain after an error response
     - 0x11 or 0x21, then 0x1C or 0x2C
     - 0x01, then 0x1C or 0x2C
   * - Issue after a ``STOP`` or an error response
     - a request queued behind the one on the port still goes out, and a queued beat keeps its strobes; an error
       beat behind held read data is acted on late
     - no new burst, and no beat with strobes, later than 8 ``clk`` edges after the ``STOP``'s first sample or the
       error response

After a core reset you may therefore write ``START`` as soon as the AXI4-Lite port takes the write, from the second
``clk`` edge after ``rst_n`` rises, and poll ``STATUS.BUSY`` or wait for ``irq`` as after any other ``START``.
Software that waited a few cycles before ``START``, or that wrote ``START`` again when ``BUSY`` stayed 0, keeps
working unchanged. A ``STOP`` or a W1C of ``DONE`` or ``ERROR`` at that first edge changes nothing, because after a
core reset no job runs and both bits are 0. The interface description (Resets) gives the outcome for every edge.

After a ``STOP`` you may write ``START`` as soon as ``STATUS.BUSY`` reads 0, and you may reset the core without its
memory side once ``IDLE`` is 1. Software that reads ``RD_ERR`` and ``WR_ERR`` only after ``ERROR`` rises sees the
same values as before. The interface description (Requests that meet) gives the outcome when ``STOP`` and an error
response meet.

Reset order
-----------

Release 1.4's edge detectors follow the configuration unit's pulses through the core reset, so the pulses must be
known before the core leaves reset. At power-up, after scan test with ``test_mode`` back at 0, and whenever you
assert both resets, hold ``rst_n`` low until at least three ``cfg_clk`` periods (5,052 ps) after ``cfg_rst_n``
falls, with both clocks running. Releases 1.0 to 1.3 tolerated a shorter hold, because their detectors were reset
high. ``rst_n`` alone, in mid-job or between jobs, needs nothing more than before.

Layers and views
----------------

Each layout is a new run of the flow on release 1.4's RTL, with the block's floorplan settings or the derivative's.
Its signal pins are taken from the released abstract of its die right after the floorplan, so the LEF, the pins and
the outline equal release 1.3's block and the derivative, and sign-off's frozen check holds each layout's ports,
pins, pin order and outline to them. Every mask layer changes.

The views of each layout are in ``views/release_1_4/block`` and ``views/release_1_4/compact`` (``make
r14-release-views`` and ``make r14-compact-release-views``), and the build folders ``build/r14_block/views`` and
``build/r14_compact/views`` hold the GDS, netlist, parasitics and SDC as well. What the SoC must take again, for
either layout:

- the GDS, the netlist and the parasitics;
- the Liberty views at SS and FF;
- the spare listing, since the spare groups are placed afresh.

The abstract (LEF) and the constraints are unchanged.

Spare cells
-----------

Each layout has its own new spare groups, none of them used: 74 groups of 14 cells (1,036, two of them flops in
each group) in the block and 70 groups (980 cells) in the derivative. The spare listing gives each cell's place.
