Runs r30 and r31: release 1.4 in M1 to M4 of the block and of the compact derivative
=======================================================================================

Release 1.4 takes a ``START`` first sampled at the first ``clk`` edge after a core reset and reads ``ID`` as
0x00FE0104. Both released layouts carry it as a fix in the metal layers, and this record gives how the fix was found
and mapped, why it needed a new routing stage, the trials that failed and the record runs' figures: r30 for release
1.3's block and r31 for the compact derivative.

Bases and difference
--------------------

``make r14-fix`` rebuilds release 1.3's layout (``make final``) and checks its final DEF and netlist against
``eco/release_1_4/release_1_3.sha256`` before the fix, and ``make r14-compact-fix`` does the same for the derivative
with ``eco/release_1_4/compact.sha256``. Release 1.3's sums are those of its layout rebuilt at head, at 4 and at 8
threads alike, and the derivative's are those of its release run r29.

Release 1.4's RTL was synthesized once for each base with the base synthesis's registers kept under their names, so
that the layouts' netlists compare with it register by register. Swept over every compare point
(``make r14-difference``, ``make r14-compact-difference``), each base differs in the same 10 points on every run, at 4
and at 8 threads: the D inputs of the four edge detectors and of the response buffer's skid and output registers of
read data bits 0 to 2.

The fixes
---------

Each fix file (``eco/release_1_4/fix_block.tcl``, ``fix_compact.tcl``) lists the spare gates and pin moves in terms
of its base's nets. In both layouts each edge detector's D came from an OR or NAND of the core reset and the pulse,
ahead of the hold buffers. A spare buffer (``START``, ``STOP``) or inverter (the status clears, whose pulses arrive
inverted) of the pulse now drives the first hold buffer or the D pin, so the chain keeps one gate's delay for hold.
The old gates stay in place with no load.

The ``ID`` bits differ by layout. In the block, release 1.3's ORs of bits 0 and 1 take their group's low tie in place
of the read select. Bit 2's net runs on M5 and M6 to both of its loads, so the change sits one gate earlier: the
driving inverter takes the data ANDed with the select's inverse, made again by a spare NAND of release 1.3's select
terms. In the derivative, where synthesis made the ``ID`` logic from release 1.3's RTL, an inverter of synthesis's
inverted word-7 select gives the select, two ORs force the C2 inputs of the OA332 gates that drive inverted bits 0
and 1 (every other term of those gates is 1 at word 7), and an AND gives bit 2's OAI its new B input.

.. list-table::
   :header-rows: 1

   * - Gate
     - Block
     - Compact derivative
   * - Edge detectors
     - ``BUFx2`` ``g004``, ``g003``; ``INVx2`` ``g003``, ``g004``
     - ``BUFx2`` ``g003``, ``g004``; ``INVx2`` ``g003``, ``g004``
   * - ``ID``
     - ``NAND2x1`` ``g001``, ``AND2x2`` ``g003``; two pins moved onto ties
     - ``INVx2`` and ``OR2x2`` ``g000``, ``OR2x2`` and ``AND2x2`` ``g001``
   * - Farthest outside the box of its pins
     - 10.2 um
     - 11.6 um
   * - Nets routed or cut
     - 22, 17 of them routed
     - 24, 20 of them routed

Routing on M1 to M4 alone
-------------------------

Release 1.3's stage (``flow/metal_fix.tcl``) removed the wires of every net that lost a pin, and the router stepped
above its guides, so that fix changed M5 and M6 (run r21). Release 1.4 must keep M5 to M9 and V4 to V8, so it has a
stage of its own (``flow/metal_fix_low.tcl``, ``flow/fix_wires.py``):

1. The fix is mapped on the base database and the patched DEF written.
2. A net whose wires lie on M1 to M4 loses them and is routed anew. A net with wires above M4 keeps them, and only the
   branches that served a pin that left it are cut, from the pin up to the point where the rest of the net needs the
   wire. The cut never removes a shape above M4; a branch that would need it stops the stage. A new pin on such a net
   is routed to the kept pin nearest to it. Where a cut wire met the kept one, a patch above the layer's minimum area
   stays.
3. In a session of its own, every wire within 20 um of the changed pins is held as fixed special wiring of a net named
   after its own, and the changed nets are routed on M2 to M4. The stage stops on a route outside that window, on a
   route above M4 and on any router violation of a changed net other than its short with its own held wire on its
   kept pin.
4. The routes are spliced into the patched DEF, which becomes the final DEF, and the final database and netlist are
   read from it.

The router took about 10 seconds for each layout. Sign-off's frozen check of r30 and r31 passed with no change on
M5 to M9, V4 to V8, the base layers, ports, pins, pin order, outline or clock tree, and no cell added, removed,
resized or moved.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - Block 1
     - Bit 2 ORed with the select at its two loads
     - The net's branches to both loads climb to M5; the cut stopped
   * - Block 2
     - Bit 2 ORed at its driver, the driver's branch cut
     - The cut left a dangling M4 to M6 stub across 40 um; the wiring check counted 10 dead ends
   * - Block 3
     - Bit 2 changed at the inverter's input (the fix)
     - Routed, 0 wiring faults
   * - Block 4
     - Nets on M1 to M4 that only gained a pin kept their wires, with a route to a kept pin
     - The router's end-of-line rules met the held wire of the same net beside its kept pin; such nets are now routed
       anew
   * - Block 5
     - Early sign-off of trial 4's layout
     - ``routing`` failed on one M2 landing below the minimum area on ``eco_read_select``, where the cut took the wire
       away from a via that stays; the patch of step 2 followed, and the routing check passed
   * - Compact 1
     - Bits 0 and 1 changed at the skid and output registers' gates
     - No access point for ``_099636_/B1``: the cut net's kept wire lies over the pin
   * - Compact 2
     - The OA332s' three ``net2885`` pins moved to the ORed select
     - No access point for two OA332 pins, for the same reason
   * - Compact 3
     - The four D inputs of bits 0 and 1 ANDed with the inverted select
     - A dangling M5 stub on ``_045993_`` (7 dead ends)
   * - Compact 4
     - The OA332s' C2 inputs, on M1 to M3 nets (the fix)
     - Routed, 0 wiring faults

Proofs and timing
-----------------

The equivalence checker proved each fixed netlist equal to release 1.4's RTL synthesized with its base's registers,
in mode ``strict``, register by register (``make r14-equivalence``, ``make r14-compact-equivalence``), with
``scan_en`` held at 0. Nothing is left free: every register and clock gate is paired, and the spare flops, which
have no partner, carry no compare point. The synthesis itself is proved against the RTL with registers free, as for
every release, because the RTL leaves values unknown that synthesis may choose.

The worst paths through each spare of the fix (``make r14-fix-paths``) are far from critical:

.. list-table::
   :header-rows: 1

   * - Spare (layout)
     - What it drives
     - Worst setup through it, SS
     - Worst hold through it, FF
   * - ``g004_buf_x2`` (block), ``g003_buf_x2`` (derivative)
     - ``start_seen``
     - +490.8 ps, +455.8 ps
     - +35.0 ps, +40.3 ps
   * - ``g003_buf_x2``, ``g004_buf_x2``
     - ``stop_seen``
     - +452.4 ps, +427.1 ps
     - +49.2 ps, +54.0 ps
   * - ``g003_inv_x2``, ``g003_inv_x2``
     - ``clear_done_seen``
     - +450.7 ps, +467.4 ps
     - +51.2 ps, +32.5 ps
   * - ``g004_inv_x2``, ``g004_inv_x2``
     - ``clear_err_seen``
     - +493.8 ps, +433.1 ps
     - +36.1 ps, +48.5 ps
   * - Block ``g001_nand2``, ``g003_and2``
     - ``ID`` bit 2
     - +919.1 ps, +277.0 ps
     - +134.7 ps, +62.9 ps
   * - Derivative ``g000_inv_x2``, ``g000_or2``, ``g001_or2``, ``g001_and2``
     - ``ID`` select and bits 0 to 2
     - +887.9, +810.3, +865.1 and +361.7 ps
     - +202.2, +113.5, +98.7 and +52.3 ps

The edge detectors' hold through a spare buffer or inverter (at least +32.5 ps at FF) is close to what the removed
OR or NAND gave, and well above the layouts' worst hold of +12.9 ps and +12.1 ps. Release 1.3's fix kept its own
figures (+326.7 ps at SS, +46.5 ps at FF, run r21).

Record runs
-----------

Run r30 was ``make r14-signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` and run r31 ``make
r14-compact-signoff`` with the same settings, both at commit ccd322d side by side. Each rebuilt nothing but its
views' inputs, ran its sign-off configuration and then the project's checks of the routed layout. Both ended in
``SIGNOFF PASS`` with 31 checks passed, and antenna (ASAP7 has no antenna rules), levels and record not applicable
in a first record::

  r30  PASS  frozen       16 of 16 items passed      cells_added 0 ... nets_rerouted 22
       PASS  faults       13 of 13 items passed
       PASS  mutants      2 of 2 items passed        27 of 30, 16 of 20 in control logic
       SIGNOFF PASS schorl_ofe-r14: 31 passed; not applicable: antenna, levels, record
  r31  PASS  frozen       16 of 16 items passed      cells_added 0 ... nets_rerouted 24
       PASS  faults       13 of 13 items passed
       SIGNOFF PASS schorl_ofe_compact-r14: 31 passed; not applicable: antenna, levels, record

The project's checks passed in the same runs: the floorplan check of the routed layout, the clock report, 16 of 16
chains shifted on the fixed netlist, 21 of 21 control outputs known after reset on release 1.4's RTL, ten window
fill runs, five view checks, the port-to-macro check, the spare check, the base check's refusal of a changed DEF, the
paths through the fix, the cell census and the comparison of the flow's routed timing with sign-off's. r30 also ran
``make r14-test-equivalence``, which proves release 1.3's netlist against release 1.3's RTL by name and sees the same
proof refuse it against release 1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r21)
     - Block, release 1.4 (r30)
     - Derivative (r28)
     - Derivative, release 1.4 (r31)
   * - Setup and hold, all modes and corners
     - +29.0 ps, +12.9 ps
     - +29.0 ps, +12.9 ps
     - +34.0 ps, +12.1 ps
     - +34.0 ps, +12.1 ps
   * - Power on the workload
     - 69.2 mW
     - 69.2 mW
     - 69.8 mW
     - 69.8 mW
   * - IR drop, VDD and VSS
     - 1.47%, 1.83%
     - 1.47%, 1.83%
     - 1.86%, 1.69%
     - 1.86%, 1.69%
   * - Wire length
     - 536,480 um
     - 536,626 um
     - 537,719 um
     - 537,929 um
   * - Nets rerouted against the released layout
     - 48 (against release 1.2)
     - 22
     - none
     - 24
   * - Changed layers
     - M1 to M6, V1 to V5
     - M1 to M4, V1 to V3
     - none
     - M1 to M4, V1 to V3
   * - Spares used
     - 20
     - 26
     - none
     - 8
   * - Faults caught
     - 8 of 8
     - 13 of 13
     - 8 of 8
     - 13 of 13
   * - Coverage, lines and branches
     - 99.4%, 97.6%
     - 99.4%, 97.6%
     - passed
     - 99.4%, 97.6%

Not run: the sign-off configurations of release 1.3 and of the derivative, which release 1.4 leaves unchanged, were
not run again at head; their layouts were rebuilt and matched their release checksums. The bench's ``stop_sweep``
scenario is outside both runs (review row R59).
