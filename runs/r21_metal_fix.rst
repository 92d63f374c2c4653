Run r21: the ID register in the metal layers of release 1.2's layout
=====================================================================

Release 1.3 makes its one functional change, the ``ID`` register, on release 1.2's routed layout with spare cells
and wires alone. This record gives how the fix was found, mapped and routed, the trials that failed, and the record
run's figures.

Base and difference
-------------------

``make base`` rebuilt release 1.2's layout with the frozen flow at 8 threads; ``make base-check`` found its final
DEF and netlist equal to those of the release run r19 (``eco/base.sha256``)::

  build/flow/final.def: OK
  build/flow/final.v: OK

The changed RTL (``eco/rtl_id_register.patch``, applied to a copy of ``rtl/``) was synthesized with the frozen
script: 66,089 cells, 14,713 registers, one fewer than the base, because this synthesis merged
``u_vote.big_u[13]`` into its neighbour, which release 1.2's synthesis had kept. The equivalence checker proved the
synthesized netlist equal to the changed RTL. Compared register by register with release 1.2's netlist
(``make eco-difference``), it could not decide the points that rest on the merged register, and named the points
that differ with the other registers paired: the read response buffer's data and error registers of the ID's bits
among them, and at least one outside the change (``u_vote.tx[6]``), which the unpaired register can make differ;
the release run r22's comparison named 20 points, so the count is not stable. The checker prints four of
them and a count, so the change's registers were taken from the RTL diff and confirmed by the proof below, not read
from this list alone.

The gates of the fix (``eco/id_register.tcl``) use terms that release 1.2's netlist already computes. For the read
address, ``scripts/net_functions.py`` listed 116 nets that are AND terms of the ten address bits or their
inverses; the select takes four of them (``a0 a1``, ``!a3 !a4``, ``!a6 !a7 !a8 !a9``) and the buffered inverted
address bits 2 and 5. Each of the ten data bits that the value sets was traced back from its skid register's input
through the hold buffer where there is one (bits 0 and 1, review row R39).

Mapping
-------

``flow/metal_fix.tcl`` mapped the 20 gates onto spares of four groups (``make metal-fix``, report
``build/eco/reports/metal_fix.txt``)::

  read_high_zero   and2   spare_g002_and2       11.2 um outside the pins' box,  11.6 um from their centre
  read_select      and2   spare_g001_and2        0.3 um outside the pins' box,  12.0 um from their centre
  read_error       nor2   spare_g002_nor2        1.9 um outside the pins' box,  28.9 um from their centre
  id_bit0          or2    spare_g001_or2         0.0 um outside the pins' box,   3.9 um from their centre
  id_bit20         ao22   spare_g002_ao22       16.6 um outside the pins' box,  29.4 um from their centre
  id_bit23_n       oai21  spare_g002_oai21      15.2 um outside the pins' box,  20.4 um from their centre
  write_listed     ao22   spare_g012_ao22       15.9 um outside the pins' box,  16.6 um from their centre

No gate lies more than 17.3 um outside the box of the pins that it joins (the limit is 40 um). Ten ORs found
cells in ``g000``, ``g001`` and ``g002``: five as ``OR2x2`` or ``AO22x1``, four as an AOI or OAI with an inverter,
since the nearest groups have one ``OR2x2`` each (review row R36). The write response needed one gate: the error
bit's OAI22 has its A side true for word 7, so its B2 input took ``~(a0 a1) | (a2 !a3 !a8 !a9 & !a4 !a5 !a6 !a7)``
from one ``AO22x1``.

Routing
-------

48 nets changed: 20 new nets, 18 that lost a pin and were routed again, and 10 that only gained a pin and kept
their wires with a new branch. The router took 2.6 s of detailed routing, ended with no violation, and
``check_wiring`` found no open. Sign-off's frozen check (``[frozen]`` of ``signoff/schorl_ofe_eco.toml``) compared
the fixed layout with the base::

  PASS  frozen       12 of 12 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 48
  base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
  layer/M7, M8, M9, V6, V7, V8: 0 changes

The masks of release 1.3 are therefore M1 to M6 and V1 to V5.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - Fix's nets routed with the detailed router's top layer at M4
     - The router routed anew the 10,134 nets that have wires above M4 (DRT-9675); 49,434 violations after
       24 minutes. Stopped.
   * - 2
     - Every changed net's wires removed, all layers
     - 51 nets changed, no other; M1 to M7 and V1 to V6 changed (one new net reached M7)
   * - 3
     - Nets that only gain a pin keep their wires
     - Same nets; their old wires stayed, with a branch each
   * - 4, 5
     - No global-route capacity on M5 to M7, then the changed nets' guides moved below M5, and a try with M4 closed
       as well
     - The guides stayed below M5, but the detailed router still placed new wires on M5 and M6 (127 new pieces on
       M5 even with M4 closed to the global router)
   * - 6
     - The write response changed at its OAI22's input with one AND-OR instead of three gates on the long error net
     - 48 nets, M7 and V6 unchanged: the release

M5 and M6 change for two reasons: nets that lose a pin (data bits 0 and 8, both error bits, ``_018238_``) had wires
there, and the detailed router steps above its guides. Keeping them would take a router session that holds every
other net as fixed special wiring with its top layer at M4, and a cut of only the lost pin's branch; the write
response still has to change a net with M5 wires, so M1 to M5 would be the least. Neither was done.

Proofs and timing
-----------------

The equivalence checker proved the fixed netlist equal to the changed RTL's synthesis (``make eco-equivalence``,
mode replace with registers free, because of the merged register; scan enable held low)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

Record run
----------

The record run was ``signoff run signoff/schorl_ofe_eco.toml --record -j 9`` on the build of commit 5a31929, whose
layout the clean clone of the same commit rebuilt equal (final DEF, netlist and views; the base check passed there
too). It ended in ``SIGNOFF PASS schorl_ofe-eco: 31 passed; not applicable: antenna, levels, record``, with the
frozen check and the faults check among the passes::

  PASS  frozen       12 of 12 items passed
  PASS  faults       8 of 8 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 972 of 45894 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=69.228 setup_slack_ns=0.028985 hold_slack_ns=0.01288 synth_cells=66080 wire_length_um=5.3648e+05

The fix's own paths are far from critical. The worst setup path through its spares at SS runs from
``u_seq.st_done`` to the read buffer's output register with +326.7 ps, and the worst hold path at FF from
``u_seq.st_clamp_count[0]`` with +46.5 ps (``make fix-paths``). No hold or transition repair was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r19)
     - Release 1.3 (r21)
   * - Setup slack, all modes and corners
     - +29.0 ps
     - +29.0 ps (the same path)
   * - Hold slack, all modes and corners
     - +12.9 ps
     - +12.9 ps
   * - Worst setup and hold through the fix
     - none
     - +326.7 ps at SS, +46.5 ps at FF
   * - Power on the workload
     - 69.3 mW
     - 69.2 mW (the bench's workload run now reads the new registers too)
   * - IR drop, VDD and VSS
     - 1.47% and 1.83%
     - 1.47% and 1.83%
   * - SLVT share
     - 8.4%
     - 8.4% (6,729 of 80,073 cells)
   * - Port registers against the mean clock arrival, SS
     - 16.1 ps and 12.4 ps
     - 16.2 ps (clk) and 12.3 ps (cfg_clk), clock report
   * - Register-file fence
     - 3.3% (1,346 um2)
     - 3.3% (1,346 um2)
   * - Cells, routed
     - 78,873 functional, 1,200 spare
     - the same cells, 20 spares used
   * - Wire length
     - 536,052 um
     - 536,480 um
   * - Mutants caught, all and control logic
     - 27 of 30, 15 of 20
     - 27 of 30, 16 of 20

The flow's own routed report (``make timing-report``) reads the same worst setup and hold, +28.96 ps at SS and
+12.88 ps at FF.
