Release notes
=============

Schorl-OFE is the dense optical-flow engine of an automotive front-camera vision SoC, built as one flat ASAP7 hard
macro at 1.188 GHz with nine SRAM macros. Each release is a layout of the block or of its compact derivative, signed
off by a release run of its own from a clean clone of the release's commit.

Release 1.4
-----------

Release 1.4 changes the core's edge detectors, which detect the rising edge of the configuration unit's ``START``,
``STOP`` and status-clear pulses. In release 1.3 they start high after a core reset, so a ``START`` first sampled at
the first ``clk`` edge after the core reset (the fifth edge after ``rst_n`` rises) is lost (review row R41). In
release 1.4 they follow their pulses through the reset, and that ``START`` is taken. A ``START`` first sampled while
the core is in reset is still lost, and the SoC must hold ``rst_n`` low 5,052 ps past the fall of ``cfg_rst_n``
(review rows R51 to R58). ``ID`` at 0x01C reads 0x00FE0104.

Release 1.4 also fixes the stop and error paths of the AXI4 manager (review rows R59 to R62):

- The read and write managers end issue at the core's abort of the job, at the edge at which the drain starts, so the
  drain no longer ends while the read manager takes a request, and ``IDLE`` rises only with nothing outstanding.
- ``RD_ERR`` and ``WR_ERR`` rise with ``ERROR`` at the end of the drain, not at the error response.
- Each read response is judged as the port takes it, so an error response ends issue within one edge, behind
  read data that the fetch unit has not yet consumed, and ``rready`` stays high through the drain.
- At the abort, a read request queued in the request buffer behind one that the port holds is dropped and counted
  out, and a queued write beat has its strobes cleared.

The RTL changes are patches in ``eco/release_1_4``, which the build applies to a copy of the frozen sources after
release 1.3's (``make r14-src``). They reach the managers' skid buffers and status registers, so both layouts are new
runs of the flow on release 1.4's RTL: the block with the block's settings and the compact derivative with its own,
each with release 1.4's settings (``eco/release_1_4/settings.tcl``, a slew margin on the test controls' trees) and
with its signal pins copied from the released LEF of the same die. Each layout's sign-off configuration holds its
ports, pins and outline to release 1.3's layout of the same die in its frozen check
(``signoff/schorl_ofe_r14.toml`` for the block, ``signoff/schorl_ofe_compact_r14.toml`` for the derivative). The
build targets are in ``mk/release_1_4.mk``: ``make r14`` and ``make r14-compact`` build the layouts in
``build/r14_block`` and ``build/r14_compact``, ``make r14-signoff THREADS=4`` and ``make r14-compact-signoff
THREADS=4`` sign them off with the project's checks, and ``make r14-release-views`` and ``make
r14-compact-release-views`` copy the views into ``views/release_1_4/block`` and ``views/release_1_4/compact``.

Release 1.4's bench runs the ``stop_sweep`` scenario in bench run ``stop_reset`` and adds tests of each fixed path
(R59 to R63); six deliberate defects undo the fixes one by one. The first record runs of the new layouts, r35 (block)
and r36 (compact derivative), found two faults of the flow and the bench and are given in the record of runs r35 and
r36. Release 1.4 is signed off by the record runs r37 and r38 and the release runs r39 and r40, all at commit
c1e16df (the record of runs r37 to r40). The release runs, ``make r14-signoff THREADS=4 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` and ``make r14-compact-signoff`` with the same settings in a clean clone, rebuilt both
layouts equal to the record runs' and ended in ``SIGNOFF PASS`` with 32 checks passed each (record and lock among
them) and nothing pending. Every project check of the routed layouts passed in all four runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Compact derivative
   * - Record run, release run and commit
     - r37, r39; c1e16df
     - r38, r40; c1e16df
   * - Sign-off result
     - record run: ``SIGNOFF PASS``, 31 checks passed, not applicable antenna (the kit has none), levels and record
       (written); release run: ``SIGNOFF PASS``, 32 checks passed, not applicable antenna and levels
     - the same
   * - Frozen check: ports, pins and outline of release 1.3's layout of the same die
     - passed (4 of 4)
     - passed (4 of 4)
   * - Setup and hold, func and shift, SS, TT and FF, 5% OCV
     - setup +20.0 ps, hold +12.4 ps (estimate where a path meets a macro); the flow's ECO +13.0 ps and +13.0 ps
     - setup +23.0 ps, hold +12.3 ps (estimate where a path meets a macro); the flow's ECO +17.4 ps and +12.6 ps
   * - Power on the workload, typical corner
     - 68.7 mW (estimate)
     - 69.1 mW (estimate)
   * - Static IR drop, VDD and VSS
     - 1.21%, 1.49% (estimate)
     - 1.27%, 2.12% (estimate)
   * - Utilization after routing; SLVT share
     - 56.6%; 9.1%
     - 68.7%; 11.0%
   * - Coverage of the RTL by the bench
     - 99.6% of lines, 98.0% of branches
     - 99.6% of lines, 98.0% of branches
   * - Mutants caught
     - 28 of 30, 16 of 20 in control logic; six survivors, listed below
     - the same
   * - Deliberate defects caught
     - 19 of 19
     - 19 of 19
   * - Synthesized cells; routed functional and spare cells
     - 66,504; 79,458 and 1,184
     - 66,504; 79,739 and 1,120

The six mutants that survive release 1.4's bench in both runs are bit 15 of ``CLAMP_COUNT``'s increment held at 0,
the clock pin of the vote unit's column clock gate inverted, and in control logic the read request skid buffer's
reset held off, the scheduler's load test ``sf_count > load_next`` held true, and the fetch unit's matches of
``rq_tile_open`` and ``place_valid`` held true. No test was added for them in release 1.4.

The integration notes for release 1.4 give what changes for the SoC and its software.

Compact derivative
------------------

The compact derivative puts release 1.3's function, unchanged, into a die of 230.85 x 153.90 um (1.5:1, 35,528 um2)
for a cost-down SoC, against the block's 42,852 um2. It uses release 1.3's RTL, so ``ID`` reads 0x00FE0103, and the
block's testbench, constraints, flow and scripts. Its outline, keep-out, supply points, spare groups and decoupling
cells come from its own floorplan settings (``compact/settings.tcl``), and its design file is
``compact/design.json``. Its layout is placed and routed afresh from that RTL, where release 1.3's is a fix in the
metal layers on release 1.2's placement. Its floorplan is derived in the document Compact derivative and was
reviewed before routing (review rows R44 to R50), and four floorplans were placed (runs r24 to r27). The integration
notes for the compact derivative give what the SoC takes differently. ``doc/compact_floorplan.png`` shows the placed
derivative of run r28, which is the same as r27's (``make floorplan-picture BUILD=build/compact
FLOW_SETTINGS=compact/settings.tcl``), and ``doc/compact_layout_routed.png`` the routed one.

The derivative is commit 0e96c99. Its release run, r29, was ``make compact-signoff THREADS=4 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--release`` from a clean clone and took 63 minutes. The flow rebuilt the layout from synthesis (its final
DEF and netlist equal the record run r28's by their SHA-256) and wrote the views. ``signoff/schorl_ofe_compact.toml``
then ran with its release bars against the record of r28, and the project's checks followed. The run ended in
``SIGNOFF PASS`` with 30 checks passed, the faults check (8 of 8 caught) and the record check among them, and nothing
pending, at setup +34.0 ps, hold +12.1 ps and 69.8 mW. Every project check of the routed layout passed in the same
run.

The figures below come from the record run r28 at commit 1e6671f, which r29 rebuilt equal and measured the same. The
block's figures are those of release 1.3's record run r21.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Compact derivative (r28)
     - Release 1.3 (r21)
   * - Die
     - 1.5:1 landscape; 35,600 um2 at most (block: 42,900 um2)
     - 230.85 x 153.90 um, 35,528 um2
     - 253.53 x 169.02 um, 42,852 um2
   * - Starting utilization
     - 65% (block: 54%)
     - 64.6% (scan netlist and macros over the core); 66.0% at placement
     - 53.3%
   * - Utilization after routing, spare cells included
     - 70% at most
     - 68.7%
     - 56.6%
   * - Placed setup at SS
     - worst slack at least -42 ps
     - +19.1 ps, TNS 0; global route with no overflow
     - +19.5 ps
   * - Setup and hold, func and shift, SS, TT and FF, 5% OCV
     - 842 ps (func), 0 ps slack
     - setup +34.0 ps (func at SS), hold +12.1 ps (FF)
     - setup +29.0 ps, hold +12.9 ps
   * - Power on the workload, typical corner
     - 78.8 mW at most
     - 69.8 mW (estimate)
     - 69.2 mW
   * - Static IR drop, each rail
     - 3%
     - VDD 1.86%, VSS 1.69% (estimate)
     - VDD 1.47%, VSS 1.83%
   * - SLVT share
     - 25% at most
     - 17.0% routed
     - 8.4%
   * - Register-file fence
     - 10% of the core at most
     - 4.0% (1,536 storage flops in 1,346 um2)
     - 3.3% (1,346 um2)
   * - Port registers against the mean clock arrival, SS
     - 30 ps
     - 9.0 ps (clk), 5.1 ps (cfg_clk)
     - 16.2 ps (clk), 12.3 ps (cfg_clk)
   * - Macro clock pins against the mean register arrival, SS
     - 10 ps
     - 7.6 ps before to 3.2 ps after
     - 6.0 ps before to 4.7 ps after
   * - Wire length
     - none
     - 537,719 um
     - 536,480 um
   * - Spare cells
     - every standard cell within about 20 um of a whole group
     - 68 groups, 137.8 um2; farthest cell 18.5 um
     - 75 groups, 152.0 um2; 18.7 um
   * - Decoupling cells
     - in the rows left free
     - 6,310 um2, about 96 pF and 0.33 uW at TT (estimate)
     - 13,754 um2, about 220 pF and 0.72 uW
   * - Tile time, sustained (level 1)
     - 2,205 cycles at most
     - 2,050 cycles (the same RTL)
     - 2,050 cycles

Setup is bound by the solver's multiply from the patch register file (``u_sched.hessian_m12`` to
``u_solver.part_lo``), which crosses from the fence to the solver in the narrower east strip. In release 1.3 the same
solver paths were 2.7 ps behind its worst, which ends in the template unit's gradient products
(``u_template.s2_xy``). Hold is bound at FF by the register file's scan path between entries
(``g_entry[13].hessian_reg`` to ``g_entry[14]``), as in release 1.3.

The SLVT share doubled (17.0% against 8.4%) because the routing stage's setup repair on the global routes moved 6,826
cells to SLVT, most of them on paths that end with over 100 ps of slack. They add about 136 uW of leakage at the
typical corner, and the record of run r28 gives the counts by stage and unit.

The static drop is worst on VDD at a root clock buffer (``BUFx16f``, 29 uW) at the end of a row in the channel
between the template buffers and bank 0, at (81.7, 100.7) um, and on VSS at the same kind of buffer at the other end
of a row in that channel, at (77.2, 72.9) um. The derivative draws 0.6 mW more than release 1.3 in a core 17% smaller,
so its mean power density is 22% higher. Its standard cells draw 27.6 mW. In 20 x 20 um bins, with the macros' own power
left out, they draw at most 0.84 mW (x = 60 to 80 um, y = 20 to 40 um, south of the template buffers) and 0.56 to
0.81 mW under the lanes (x = 80 to 140 um, y = 40 to 80 um), where the logic under the banks has 65.6 um of height
instead of 80.7 um (``make power-density``; the figures first given, 14.9 mW and at most 0.57 mW, left out the
registers). VDD also has four columns of feeds instead of five. Against release 1.3 the VDD drop rose by 0.39 points and
the VSS drop fell by 0.14 points. In both layouts the worst node is a strong clock buffer at a channel row's end, not
a region of high density (run r20 traced release 1.2's).

Signed off (release run r29): the whole sign-off of the derivative in functional and scan-shift modes at the slow,
typical and fast corners, the faults check, the power goal and the project's own checks. Nothing is pending, and the
derivative's own weaknesses are listed under Known weaknesses.

The derivative builds in ``build/compact`` with the block's flow and its own settings. ``make compact-place`` places
it, ``make compact-check-floorplan`` holds it to its floorplan targets (65% starting utilization, a die of
35,600 um2 at most), ``make compact`` builds it to GDS, ``make compact-views`` writes its views and ``make
compact-release-views`` copies them into ``views/compact``. ``make compact-signoff`` rebuilds the derivative from
synthesis, writes its views and runs the whole sign-off of ``signoff/schorl_ofe_compact.toml`` and the project's
checks of its routed layout. These are the checks of release 1.3's ``make signoff`` without the fix's proofs and the
base check. CI also places the derivative, runs its floorplan check and the sign-off command's early checks on it,
and checks its committed views.

Release 1.3
-----------

Release 1.3 adds a read-only identification register (``ID`` at 0x01C, reading 0x00FE0103) and closes the bench's
listed gaps. It is release 1.2's layout with a fix in the metal layers alone: 20 spare cells carry the change, no
cell was added, removed, moved or resized, only the 48 nets whose pins changed were routed again, and M7 to M9 and
every base layer are release 1.2's.

Release 1.3 is commit 1a823fb. Its release run, r22, was ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--release`` from a clean clone and took 62 minutes. The flow rebuilt release 1.2's layout and showed it
equal to the release run r19's (checksums of the final DEF and netlist in ``eco/base.sha256``), applied the fix in
the metal layers and wrote the views. The fix's sign-off configuration ``signoff/schorl_ofe_eco.toml`` then ran with
its release bars against the record of r21, and the project's checks followed. The run ended in ``SIGNOFF PASS`` with
32 checks passed, the frozen check and the faults check among them, and nothing pending, at setup +29.0 ps, hold
+12.9 ps and 69.2 mW, and the project's own checks passed in the same run. The record of run r21 gives how the fix was
found, mapped and routed, and that of run r20 the cause of release 1.2's rise in IR drop.

Release 1.3 is a fix on release 1.2's layout, made as a change after the freeze. Release 1.2's RTL, bench and flow
scripts stay as they are, so that ``make base`` rebuilds its layout. The change is a set of patches in ``eco/`` that
the build applies to a copy (``make eco-src``, in ``build/eco/src``), a list of spare gates (``eco/id_register.tcl``)
and a script that maps them onto the base layout (``flow/metal_fix.tcl``). ``make final`` builds release 1.3's layout
into ``build/eco``, and ``make views`` and every routed check read it there. A layout built afresh from the changed
RTL with the frozen flow (``make base DESIGN=eco/design.json BUILD=build/fresh``, 10 minutes at 8 threads) would be
another layout. It has 189,037 components against 192,705, new placement and wires on every layer, and on the flow's
own routed report setup +18.7 ps and hold +12.6 ps at FF, against +24.2 ps and +13.4 ps for release 1.2's layout on
the same report. It is not the release.

What changed, and what it gained:

- The ID register. ``ID`` at 0x01C reads 0x00FE0103 (block code 0x00FE, release 1.3), answers OKAY to a write and
  changes nothing, and the offsets beside it keep their responses. It was specified and reviewed before the RTL
  (specification, Fixes in the metal layers; interface, Registers; review rows R36 to R40), and its RTL is
  ``eco/rtl_id_register.patch``. Software can now tell which release of the block it drives.
- A fix in the metal layers alone. 20 spare cells in four groups beside the configuration unit carry the change. They
  form a read select from address terms that the base already computes (found by ``scripts/net_functions.py``), ten
  ORs into the read response buffer's data and one gate on each response's error bit. No cell was added, removed,
  moved or resized, fill and decoupling cells included. Only the 48 nets whose pins changed were routed again
  (sign-off's frozen check: cells added, removed, resized and moved 0, nets rerouted 48). The masks of release 1.3
  are M1 to M6 and V1 to V5, and M7 to M9, V6 to V8 and every base layer are release 1.2's. The equivalence checker
  proved the fixed netlist equal to the changed RTL's synthesis.
- The bench's listed gaps closed. Tests written from the interface description cover the ID register and the offsets
  beside it, two STARTs with no write between (R23), a START first sampled at each of the first eight edges after
  the core reset, STATUS and ``CLAMP_COUNT`` after ``cfg_rst_n`` alone, a window fill word written after its job ended
  (the window fill check's run ``fill_stops`` sees 4), and a macro clock pin that rises without its enable (an
  assertion in each macro model). Two of them found the interface at odds with the RTL (R41: a START first sampled at
  the fifth edge is lost; R42: the job's status and ``CLAMP_COUNT`` are kept through ``cfg_rst_n``), and the
  interface was corrected to the RTL's behaviour. Eight deliberate defects in ``tests/faults`` make sign-off's faults
  check run, and each is caught.
- The pipeline table. Its rows before cycle 19 are now taken from the RTL. From cycle 2 on, each stage is one cycle
  later than the plan had it, and cycle 19 holds the accumulation of row 7 beside the Hessian read.
- The IR drop's cause. Release 1.2's rise to 1.47% and 1.83% comes from one clock leaf buffer (``BUFx12f``,
  41.5 uW) that the timed macro taps loaded with four macro gates and that sits at the end of a channel row, 1.3 um
  and 4.0 um from the row's only via stacks (r20). The grid, the supply points and the total power did not change.

Run r21, the record run of release 1.3, ended in ``SIGNOFF PASS`` with 31 checks passed, the frozen check (cells
added, removed, resized and moved 0, nets rerouted 48) and the faults check (8 of 8 caught) among them. Setup was
+29.0 ps and hold +12.9 ps over both modes and all corners, on the same paths as release 1.2 (r19), and the fix's own
worst paths had +326.7 ps of setup at SS and +46.5 ps of hold at FF. Power was 69.2 mW (goal 78.8 mW), the static IR
drop 1.47% on VDD and 1.83% on VSS as in release 1.2, and the SLVT share 8.4%. The port registers were within
16.2 ps (clk) and 12.3 ps (cfg_clk) of the mean arrival at SS, and the register-file fence took 1,346 um2 (3.3%). The
bench covered 99.4% of lines and 97.6% of branches and caught 27 of 30 mutants and 16 of 20 in control logic.

The routed rows of the table below come from r21 at commit 5a31929, whose layout the release run r22 rebuilt equal
from a clean clone of commit 1a823fb (final DEF, netlist and views) and measured the same. Release 1.2's figures from
its release run r19 stand beside them where they differ. Figures marked as estimates rest on the SRAM macros' single,
typical timing and power view. ``runs/runs.csv`` lists every run, and names for each column whether the flow's own
timing or the sign-off command measured it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Tile time, sustained (level 1, 400-cycle read round trip)
     - 2,205 cycles at most (about 2,100 planned)
     - 2,050 cycles over 44 tiles; 2,232 over the whole job
     - r21, bench run ``workload``
   * - Power on the workload, typical corner
     - 78.8 mW at most (release 1.1's goal, 15% below release 1.0)
     - 69.2 mW (estimate), against 69.3 mW in release 1.2, 69.5 mW in release 1.1 and 92.7 mW in release 1.0
     - r21
   * - Setup and hold, func and shift, SS, TT and FF, 5% OCV
     - 842 ps (func), 0 ps slack; releases 1.2 and 1.3 keep at least release 1.1's +27.9 ps and +11.5 ps
     - setup +29.0 ps, hold +12.9 ps (estimate where a path meets a macro); through the fix's spares +326.7 ps of
       setup at SS and +46.5 ps of hold at FF
     - r21 (``make fix-paths`` for the fix's paths)
   * - The flow's routed timing against sign-off's, same layout
     - the ECO's margins follow from the difference
     - worst setup and hold within 0.02 ps at every mode and corner (``runs/r21_timing_compare.rst``)
     - r21 (``make timing-compare``)
   * - Placed setup at SS
     - worst slack at least -42 ps
     - +19.5 ps, TNS 0 (release 1.2's placement, which release 1.3 keeps)
     - r19 (the flow's own report)
   * - Port registers against the mean clock arrival
     - 30 ps
     - 16.2 ps (clk), 12.3 ps (cfg_clk), SS (clock report)
     - r21
   * - Macro clock pins against the mean register arrival
     - 10 ps at SS (release 1.2)
     - 6.0 ps before to 4.7 ps after, SS; 9.4 ps before to 4.8 ps after, FF
     - r21 (clock report)
   * - Cells
     - 52,000 estimated at the start; about 72,000 planned after the first synthesis; 104,000 ceiling
     - 66,258 synthesized (the fix's reference 66,080); routed 78,873 functional (11,889 um2), 1,200 spare
       (152 um2, 20 of them used by the fix), 64,183 decoupling (13,754 um2), 42,161 filler (877 um2) and 6,279 tap
       cells (183 um2)
     - r21 (``make cell-census``)
   * - Spare cells
     - every standard cell within about 20 um of a whole group
     - 75 groups, 152.0 um2; farthest cell 18.7 um; 20 spares in four groups used by release 1.3's fix
     - r21 (``make spare-check``)
   * - SLVT share
     - 25% at most
     - 8.4% routed
     - r21
   * - Outline
     - 1.5:1 landscape die at 54% starting utilization; 42,900 um2 at most
     - 253.53 x 169.02 um (1.500:1, 42,852 um2); 56.6% routed, spare cells included
     - r21
   * - Register-file fence
     - 10% of the core at most
     - 3.3% (1,536 storage flops in 1,346 um2)
     - r21
   * - Macro area
     - 11,100 um2 at least
     - 11,118 um2
     - r21
   * - Static IR drop, each rail
     - 3%
     - VDD 1.47%, VSS 1.83% (estimate; release 1.1: 1.12% and 1.43%, the rise traced in r20)
     - r21
   * - DRC
     - no class of error beyond a stock block's
     - passed
     - r21
   * - LVS, routing, antennas
     - clean
     - clean, spare and decoupling cells included (ASAP7 has no antenna rules)
     - r21
   * - Coverage of the RTL by the bench
     - 90% of lines and of branches
     - 99.4% of lines, 97.6% of branches
     - r21
   * - Mutants caught
     - 85% of 30, 70% of 20 in control logic
     - 90% (27 of 30, one more proved equivalent) and 80% (16 of 20, one more proved equivalent)
     - r21
   * - Fix in the metal layers (release 1.3)
     - no cell added, removed, moved or resized; base layers, ports, pins, outline and untouched layers kept
     - 0 cells changed, 48 nets rerouted; M7 to M9 and V6 to V8 kept, masks M1 to M6 and V1 to V5
     - r21 (sign-off's frozen check)
   * - Deliberate defects caught
     - every ``[[fault]]`` caught
     - 8 of 8
     - r21 (sign-off's faults check)

Signed off (release run r22): the whole sign-off of release 1.3's layout in functional and scan-shift modes at the
slow, typical and fast corners, the frozen check against release 1.2's layout, the faults check, the power goal of
release 1.1 and the project's own checks. Nothing is pending, and the weaknesses are listed under Known weaknesses.
The released LEF, Liberty and spare listing in ``views/`` are those of release 1.3, and the LEF equals release 1.2's.

``make place`` runs synthesis, floorplan, scan insertion and placement (with the spare cells) of the frozen design
in ``build/flow``, and ``make base`` goes on through the clock trees, routing, the routed macro clock taps and the ECO
stage to release 1.2's layout. ``make final`` checks that layout against release 1.2's checksums (``make
base-check``), applies the fix in the metal layers (``make metal-fix``) and streams release 1.3's GDS in
``build/eco``. ``make eco-src`` applies the patches of ``eco/`` to a copy of ``rtl/`` and ``tb/``, ``make eco-synth``
synthesizes that copy as the fix's reference, ``make eco-difference`` names the compare points in which release 1.2's
netlist differs from it, and ``make eco-equivalence`` proves the fixed netlist equal to it. ``make views`` writes
each Liberty corner in a session of its own, ``make check-views`` checks the LEF and Liberty views as an SoC reads
them, and ``make spare-list`` writes the spare listing.

``make signoff`` rebuilds the layout and the views, proves the fix (``make eco-difference``, ``make
eco-equivalence``), runs the whole sign-off of release 1.3 (``signoff/schorl_ofe_eco.toml``), and then the project's
own checks of the routed design. These are the floorplan, layers and SLVT share, the clock report, the scan shift
simulation of the routed netlist, the four-state reset simulation, the window fill check, the view check, the
port-to-macro check, the spare-cell check, the base check's refusal of a changed DEF (``make test-base-check``), the
fix's paths (``make fix-paths``), the cell census with the decoupling estimate (``make cell-census``, ``make
decap-spice``) and the comparison of the flow's routed timing with sign-off's (``make timing-report``, ``make
timing-compare``). The reset simulation, the window fill check and CI's function checks read the fix's copy of the
sources (``make eco-src``).

Release 1.2
-----------

Release 1.2 readies the layout for tape-out with the same RTL, floorplan, die and outline. It adds 75 groups of
spare cells for fixes in the metal layers and decoupling cells in the free rows, and taps the macro clock gates by
timing, so that every macro clock pin arrives within 6.0 ps of the mean register arrival at SS (release 1.1: up to
21.0 ps after it, by the same measure). Its flow's routed timing agrees with sign-off's within 0.5 ps of setup and
0.01 ps of hold, so that the ECO's margins follow from the limits rather than from a missed run. Setup
+29.0 ps, hold +12.9 ps and 69.3 mW keep release 1.1's +27.9 ps, +11.5 ps and 78.8 mW goal.

Release 1.2 is commit db2dbe7. Its release run, r19, was ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--release`` from a clean clone. The flow rebuilt the layout, ``make views`` wrote every view and the
spare listing, the sign-off command ran with its release bars and compared its figures with the record of r18, and
the project's checks followed. It ended in ``SIGNOFF PASS`` with nothing pending, and the project's own checks passed
in the same run. The records of runs r19, r17 and r18 give the report's summary, how the flow's timing was brought to
sign-off's and how the layout was built. The RTL did not change. The plan of the spares, the decoupling fill and the
macro taps was specified and reviewed first (specification, Floorplan and Clock gating; review rows R26 to R35).

What changed, and what it gained:

- Timing that agrees with sign-off. The router's own extraction split nets into other RC networks than sign-off's,
  and read setup 9.5 ps too tight at SS and a target bank's hold 5.7 ps too loose at FF (r17). OpenROAD, whose
  extraction sign-off runs, now extracts the routed layouts (``flow/extract.tcl``), and the flow's last report
  (``make timing-report``) times each mode and corner in its own session. On release 1.2's layout it agrees with
  sign-off within 0.46 ps of setup and 0.01 ps of hold. The ECO repairs hold to the constraints' uncertainty plus
  release 1.1's +11.5 ps plus a 1 ps guard band (the largest difference left, 0.79 ps), and adds 5 ps at the macros'
  data pins for their 50 ps hold check, which the macros' 10% derate does not reach. Release 1.1's 20 ps at the
  macro clock pins and 10 ps everywhere are gone.
- Balanced macro clocks. Each macro gate hangs on a leaf net of the register tree chosen by timing the placed gate,
  and a routed stage (``flow/retap.tcl``) times every macro clock pin on the extracted layout and moves a gate that
  misses by more than 6 ps (none did). The macro pins arrive from 6.0 ps before to 4.8 ps after the mean at SS
  (release 1.1: 1.8 ps before to 21.0 ps after, on the same extraction), the port registers within 16.2 ps, and the
  two trees' means 4.4 ps apart (5.2 ps). The target banks' read paths gained 21.9 ps of setup and the
  aligner 22.6 ps, and the line registers into the lanes lost 10.2 ps (126.2 ps left).
- Spare cells. 75 groups of 16 cells (1,200 cells, 152.0 um2) are fixed before detailed placement, with every
  functional cell within 18.7 um of one. The spare flops are off the chains with a tied clock, listed in
  ``views/schorl_ofe_spares.txt`` and checked by ``make spare-check``. The scan, floorplan and port-to-macro checks and
  the equivalence proof read them by what they are (tied clock, no output), and each check's broken test undoes a tie
  to see it fail.
- Decoupling cells. 64,183 decoupling cells in 13,754 um2 fill the free rows in all three flavors. The kit's Liberty
  gives them no capacitance or leakage, and an estimate from the kit's netlists (``make decap-spice``) gives about
  220 pF and 0.7 uW at TT. No sign-off check reads dynamic drop, and no figure is claimed for it.

Signed off (release run r19): the whole sign-off of the block in functional and scan-shift modes at the slow, typical
and fast corners, the power goal of release 1.1, and the project's own checks, with the spares and decoupling cells
in the layout. Nothing was pending. Release 1.2's released views and its configuration ``signoff/schorl_ofe.toml``
are those of its commit, from which it signs off (Known weaknesses).

Release 1.1
-----------

Release 1.1 cuts the power on the workload by clock gating. Each SRAM macro's clock pin is gated by the macro's own
enable, and nine register groups that hold their value on most edges have gates of their own. It draws 69.5 mW, 25%
below release 1.0's 92.7 mW and under its goal of 78.8 mW, with setup +27.9 ps and hold +11.5 ps, more than release
1.0's +25.8 ps and +9.1 ps.

Release 1.1 is commit 3bf82cc. Its release run, r16, was ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--release`` from a clean clone. The flow rebuilt the layout, ``make views`` wrote every view, the
sign-off command ran with its release bars and the power goal, and the project's checks followed (floorplan, clock
report, scan shift of every chain on the routed netlist, four-state reset, window fill, the view check and the
port-to-macro check). It ended in ``SIGNOFF PASS`` with 30 checks passed and nothing pending, and the project's own
checks passed in the same run. The records of runs r16, r14 and r15 give the report's summary, the split of release
1.0's power and how the layout was closed.

The RTL change after the freeze (commits 999aea4 and dbe3a63) was specified and reviewed first (specification, Clock
gating; review rows R21 to R25). Power on the workload at the typical corner, by group (``make power-breakdown``):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, r13 (mW)
     - Release 1.1, r16 (mW)
   * - Macros, the power that the specification adds
     - 28.00
     - 28.00
   * - Macros, their own Liberty power
     - 33.39
     - 14.20
   * - Registers
     - 15.59
     - 12.29
   * - Clock tree buffers
     - 6.87
     - 6.24
   * - Combinational cells, buffers and inverters
     - 8.73
     - 8.41
   * - Clock gates
     - 0.17
     - 0.37
   * - Total
     - 92.74
     - 69.52

Signed off (release run r16): the whole sign-off of the block in functional and scan-shift modes at the slow, typical
and fast corners, the power goal, and the project's own checks. Nothing was pending. Release 1.1's views rebuild from
its commit, 3bf82cc.

Release 1.0
-----------

Release 1.0 is commit f469e63. Its release run, r13, was ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--release`` from a clean clone. The flow rebuilt the layout, ``make views`` wrote every view, the
sign-off command ran with its release bars, and the project's checks followed (floorplan, clock report, scan shift of
every chain on the routed netlist, four-state reset, window fill and the view check). It ended in ``SIGNOFF PASS``
with 30 checks passed and nothing pending. The record of run r13 gives the report's summary.

Signed off (release run r13): the whole sign-off of the block in functional and scan-shift modes at the slow, typical
and fast corners, and the project's own checks. Nothing was pending.

Release 1.0's views are in ``views/`` at its commit: the abstract (``schorl_ofe.lef``) and the Liberty models at SS
and FF (``schorl_ofe_ss.lib``, ``schorl_ofe_ff.lib``), each written by ``make views``. Sign-off compares them with the
views it rebuilds. The GDS, netlist, SPEF and SDC are build products, which ``make views`` writes to
``build/flow/views`` from the routed database.

RTL freeze
----------

The RTL was frozen at commit 3a16b35, and the outline is fixed: a die of 253.53 x 169.02 um (1.5:1) around a core of
248.562 x 164.70 um, which keeps the core area of the freeze. Three RTL changes followed the freeze, and each later
release's change is a patch on the frozen RTL:

- Commit 34d92c0 moved the configuration unit's register look-ups into always_comb blocks, for a synthesis warning,
  and left the netlist the same.
- Commit a567460 brought the patch register file to the specification's 96 bits an entry, by holding each patch's
  window origin with it. Its reason is the memory table of the specification, and the changed specification was
  reviewed (rows R17 to R20 of the review table).
- Commits 999aea4 and dbe3a63 added the clock gates of release 1.1. Their reason is the power report of release 1.0
  (run r14), and the changed specification was reviewed before the RTL (rows R21 to R25).
- Release 1.3's ID register is ``eco/rtl_id_register.patch``, whose reason is the specification's section Fixes in
  the metal layers, reviewed before it (rows R36 to R40).
- Release 1.4's patches are in ``eco/release_1_4``.

Known weaknesses
----------------

The README's open items give each of these in one line, in the same order and groups.

Release 1.4
~~~~~~~~~~~

- No bench run reads ``STATUS`` in the ``cfg_clk`` cycle after ``rst_n`` falls (R53), writes one command in two
  consecutive cycles (R54), or holds a write behind two waiting responses as ``cfg_rst_n`` falls (R55). The corner in
  which both pins fall in the setup window of one edge is not simulated (R51, R52, R57). No pulse from the register
  port can be first sampled in the sequencer's sizing state, so a ``STOP`` there is not tried. The interface gives no
  outcome for a job of image size 0, and the bench checks only that the port answers and that a core reset recovers.
  In that job the reciprocal unit's own assertion fails in the simulator (nine times), which the bench does not judge.
- A ``STOP`` and a ``START`` written over the register port reach the core an even number of ``clk`` edges apart, so
  of the four reads from a quiet port before which the bench places a ``STOP``, two are tried two edges ahead and the
  job's first read and the first seam read one and three edges ahead. The ``stop_sweep`` scenario covers two edges
  ahead of level 3's first read.
- A bench run ends 32 cycles after its first error, so on a faulty design a later variant of the same scenario (the
  write error of ``read_error``'s drain test, the foreign ``RID`` of ``write_error``'s) is not reached. The bench's
  bound on issue reopens at a ``START`` that the core may ignore, which can only pass more.
- The macro models skip any idle clock edge that comes 5 ns or more after the one before, so that scan shift at the
  tester's clock passes, and an idle edge in functional mode after six or more idle cycles is not caught (R63).
- Release 1.3's block and the derivative were rebuilt at head and matched their release checksums, but their own
  sign-off configurations were not run again at head.
- Two of 30 mutants and four of 20 in control logic survive release 1.4's bench in runs r37 and r38, within the bars
  of 85% and 70%. The survivors are bit 15 of ``CLAMP_COUNT``'s increment held at 0 (seen only in a job with 32,768
  clamped patches or more), an inverted clock pin on the vote unit's column clock gate, the read request skid
  buffer's reset held off, the scheduler's load test held true, and two of the fetch unit's case matches held true.
  No test was written for them in release 1.4.
- Release 1.4's block has setup +20.0 ps and hold +12.4 ps (r37, r39). The setup margin is below release 1.1's
  +27.9 ps, which releases 1.2 and 1.3 kept as a fix on release 1.2's placement. Release 1.4's layouts are new runs of
  the flow, whose ECO ended at +13.0 ps at the flow's corners, and no run tried to regain the margin. The
  specification's limit is 0 ps. The derivative's setup fell from +34.0 ps (r28) to +23.0 ps in the same way.
- CI's four lanes passed 28 of 28 steps in a dry run on a clean clone of commit 913a7c2, in 11 min 37 s on an
  otherwise idle machine. Release 1.4's function run bounds it (11 min 28 s), since its mutants run the new scenarios.
  An earlier dry run, of commit d7de88e beside two record sign-offs, took 26 min 7 s, over the aim of 20 minutes.

Derivative
~~~~~~~~~~

- Two of its five north-band channels carry more nets than their mouths have vertical tracks (113% and 121%) and a
  third 95%, so those nets climb over the neighbouring macros on M5 to M7 (R47). Global routing had no overflow, but
  the channels were not widened.
- VDD has four columns of feeds against five for VSS, and VDD's M7 to M9 straps end 11.6 um from the core's east
  edge (R48). Its static drop is 1.86%, against 1.47% in release 1.3.
- The routed tap step predicts a new tap's delay from the wire's length, and was 15.7 ps off for the output queue's
  read port in run r27. The finish stage's flavor swap brought both pins outside the window back (SLVT gates on bank 0
  and the read port), but the prediction itself was not improved.
- The placement blockage and the row cut reach 6 um beyond the keep-out, which costs 248 um2 of rows (R45). The SLVT
  share is 17.0%, twice release 1.3's 8.4%, from the routing stage's setup repair; sign-off's report gives its
  leakage at TT alone (about 136 uW added), not at SS.
- Runs r24 and r25 ran on another machine at 8 threads, and their logs were not kept. Their figures stand as recorded
  then. The derivative is built and signed off at 4 threads and release 1.3 at 8.

Block
~~~~~

- Release 1.3's fix changes M5 and M6 and the vias V4 and V5 as well as M1 to M4, because nets that lose a pin had
  wires there, and the detailed router steps above the global routes, which the fix keeps below M5. A router session
  that holds every other net as fixed wiring with its top layer at M4, and a cut of only the lost pin's branch, could
  leave M6 and V5 alone, but the write response must still change a net with M5 wires. Neither was done (r21).
- A fix that uses a spare flop leaves it off the chains (R31), and release 1.3 uses none. After release 1.3 the groups
  nearest the configuration unit can still make nine ORs, so a later release that raises more ``ID`` bits reaches
  farther groups (R40).
- ``make eco-difference`` cannot pair the register ``u_vote.big_u[13]``, which the fix's reference synthesis merged.
  The checker leaves the points that rest on it undecided and prints only four of the differing points with a count,
  which varied between runs (45 in the build of r21, among them ``u_vote.tx[6]`` outside the change, and 20 in r22).
  The change's registers were taken from the RTL diff, and the proof that the fixed netlist equals the changed RTL
  compares with registers free (mode replace), not register by register.
- The static IR drop's rise in release 1.2 comes from one clock leaf buffer at the end of a channel row (r20). No fix
  was tried, since both rails stay within 3%.
- In the hand-off views, which leave out the ports' driving cell, the two trees' mean insertion differs by 29.1 ps at
  SS (release 1.1: 18.3 ps). With the driving cell, as sign-off times the block, it is 4.4 ps. The SoC must balance its
  tree against the views' figures (integration notes, Clocks).
- The least port setup margin in the views fell from 113.2 ps to 78.8 ps, at ``m_axi_wready``.
- Margins are thin: setup +29.0 ps and hold +12.9 ps, and the SRAM macros have only a typical view, so paths that
  meet a macro are estimates.
- Sign-off's comparison of the netlist with the RTL rests on 20,000 random cycles for 987 of 45,908 compare points
  (the lanes' column registers) in release 1.0, 983 of 45,894 in release 1.1, 977 of 45,894 in release 1.2 (run r18)
  and 972 of 45,894 in release 1.3 (run r21), not on a proof.
- ``signoff/schorl_ofe.toml`` is release 1.2's configuration. The committed views are release 1.3's, whose Liberty
  differs slightly from release 1.2's, so release 1.2 signs off from its own commit, db2dbe7.

Both layouts
~~~~~~~~~~~~

- A START first sampled at the fifth clk edge after ``rst_n`` rises is lost in release 1.3 and the derivative as
  released, which the interface states (R41). Their locked bench's ``busy`` scenario overwrites the case while busy
  and never writes it back before its edge sweep's START (R43, run r23), so they pass only because that START is lost.
  Release 1.4 takes the START, and its bench patch writes the case again there.
- The decoupling cells' capacitance and leakage are estimates from the kit's netlists in ngspice, whose leakage for
  ``INVx1`` reads 0.67 to 0.73 of the kit's Liberty at TT. The cause of that gap was not found. No dynamic drop was
  analysed.
- The flow's routed report and sign-off pick different reference registers for the port budgets at TT and FF (the
  SDC procedures measure arrivals with other commands in the router). This moved port setup slack by up to 24 ps on
  release 1.1's layout, where those ports had over 230 ps of slack (run r17).
- The spare reach is measured straight from a cell's centre to a group's outline, and a fix's wires may be up to 1.4
  times as long (R34).
- Sign-off's power adds the specification's assumed macro power to the macros' own Liberty power, which is itself the
  placeholder views' only macro energy (review row R22). The goal of release 1.1 is set on that figure.
- Three of the thirty drawn mutants survive the bench and four of twenty in control logic, within the bars (r21). The
  record of run r15 gives why each earlier survivor is out of reach of a port-level test. The one new in release
  1.3's draw inverts ``clear_err_seen``'s reset value, which no output shows because a core reset also clears
  ``ERROR``.
- The registers behind a port take a reset two edges after its pin falls, so a master that keeps a valid high after
  the pin falls could have a transfer taken that the port never showed as accepted. The AXI reset rules forbid such a
  master, the integration notes say so, and the bench's masters drop their valids at once, so no run covers it.
- The case that catches the window-mean rounding mutant rests on one exact tie of its generated image, and a model
  test fails if a change of the generator loses it.
- The first tile of each row takes about 1,100 cycles more than the sustained 2,050, because its window moves by more
  than 32 pixels and its fill waits for the tile before it, so a whole frame averages above the sustained figure.
- Sign-off adds the specification's macro power to each macro's own Liberty power, so the drop analysis carries
  5.8 mW to 5.9 mW in each target bank where the specification assumes 4 mW (7.3 mW in release 1.0). The drop passes
  with it.
