Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. Each finding below was shown with a failing case, and each fix is part of the specification. The last column
names the testbench run or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pixel columns 0 and 1 of a tile are also covered by the previous tile's last patch column. A vote over the
       tile's own patches uses one or two patches for 240 of 1,024 pixels, and the flow steps at every seam.
     - critical
     - One stride-4 patch grid over the level. The vote runs one seam behind: each tile's output moves up and left by
       two pixels, the previous tile's last patch column stays in the vote, and each tile's last patch row goes to
       the seam buffer and is read back by the tile below. One mean for each 4x4 block.
     - Bench run ``workload``: every pixel of every level, seams included, compared with the model
   * - R2
     - Group 1's first patch issues at cycle 208 while group 0's last patches read template buffer 0 until about
       cycle 284. A window quarter refilled for the next tile can still be read by the last patches of the previous
       tile, and one window clamp misclamps them.
     - major
     - A buffer or window region is freed only when its last reader retires. The template unit finishes a group in
       208 cycles. Each patch carries its own tile's window for the clamp.
     - RTL assertions in the window (no fill write to a bank read in the same cycle); bench run ``motion48`` against the model
   * - R3
     - Level 1 has 1,080 lines, so tile row 33 would write lines 1,080 to 1,087 past the buffer, and a firewall
       stops every frame with an error.
     - major
     - No write for pixels outside the image: bursts are shortened at the right edge and dropped below the bottom.
     - Bench run ``sizes``: the bench's memory model fails on any strobe outside the flow fields and the seam buffer
   * - R4
     - One shared iterative reciprocal would need 64 inverse Hessians and up to 1,088 vote normalizations a tile,
       over 2,300 cycles, and a mean for each pixel breaks the two-camera rate.
     - critical
     - A reciprocal in the template unit (64 a tile, at most 24 cycles each) and one in the vote (one mean a
       block, at most 12 cycles each).
     - RTL assertion on each reciprocal's result time; bench run ``workload``, figure ``tile_cycles``, the mean
       interval of the 44 level-1 tiles that start neither a row nor the level
   * - R5
     - 174 short read bursts a tile with 16 outstanding keep up only to a 186-cycle round trip; at 300 ns a tile
       takes about 3,900 cycles.
     - major
     - Up to 64 read bursts outstanding; the workload runs with a 400-cycle read round trip.
     - Bench run ``workload`` at 400 cycles of read latency with random back-pressure
   * - R6
     - An SLVERR arrives with 15 bursts outstanding and a write burst half sent, or ``rst_n`` alone asserts in
       mid-traffic. AXI4 has no abort, so stale R beats and W data corrupt the next job or hang the port.
     - critical
     - On an error the managers keep RREADY and BREADY high, finish write bursts with strobes cleared, and wait for
       nothing outstanding before the error status, the interrupt and a new START. A core reset needs the memory
       side reset with it, or a stop request and the idle status first.
     - Bench runs ``read_error``, ``write_error``, ``core_reset`` and ``stop_reset``
   * - R7
     - ``cfg_rst_n`` alone asserts while the last write response of level 1 arrives; the done event is lost in the
       reset status flops and software waits for ever.
     - critical
     - Busy, done and error are sticky levels in the core domain, cleared by the next START or an explicit clear.
       The configuration domain derives the status and ``irq`` from them.
     - Bench run ``cfg_reset``
   * - R8
     - A packed level-4 flow field has a 960-byte stride, so the 128-byte burst of line 17 crosses the 4 KB
       boundary at byte 16,384, which AXI4 forbids.
     - critical
     - Both managers split bursts at 4 KB; bases and strides are multiples of 16 bytes.
     - Bench run ``stride960``: the memory model fails on any burst that crosses 4 KB
   * - R9
     - With four lanes a row takes two cycles and the loop takes 31 cycles, against the required 24.
     - minor
     - ``LANES`` stays 8 unless the first synthesis is far over size.
     - RTL assertion that a patch's flow write follows its read within 24 cycles; synthesis run record
   * - R10
     - A registered ``m_axi_*`` output at the far end of the south edge leaves 477 ps for insertion delay,
       clock-to-output and wire, and a tree rooted at the west edge is about 400 ps deep.
     - major
     - Port budgets count from the mean clock arrival at the registers, port registers stay within 30 ps of it, and
       the clock pins sit at the middle of the south edge. The hand-off Liberty and integration notes give the
       insertion delay.
     - Sign-off timing and clocks checks in ``func``; the clock-tree run record
   * - R11
     - A uniform motion of 48 pixels at level 1: levels 4 to 2 track it, but a window fixed around the tile clamps
       five of eight patch columns at level 1.
     - major
     - The active window is centred on the tile moved by the mean of its starting flows, in a target store
       addressed by image coordinates modulo 128.
     - Bench run ``motion48``: flows and ``CLAMP_COUNT`` compared with the model's. The count is not zero (281),
       because the patches whose motion carries them past the image's right edge clamp as specified. The generated
       case ``mean_tie`` (bench run ``busy``) puts the starting flows of one tile on a negative tie of the mean, so
       that rounding the tie towards zero moves that window by one word and unclamps one patch (``CLAMP_COUNT`` 339
       against 340)
   * - R12
     - A reference line starts at byte 13 of an AXI word, so 38 bytes span four beats; stored raw a tile needs
       152 words, and two halves do not fit in 256.
     - minor
     - The fetch unit realigns each line to three words, with edge replication.
     - Bench runs ``workload`` and ``sizes``: template rows at the image's left and top edges are covered by the flow
       comparison with the model

Second review
-------------

A second reading of the plan against the requirements raised four more cases. The table gives each case as it held
for the plan, what the design does about it, and the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Case
     - Status
     - Design
     - Covered by
   * - R13
     - A patch whose origin lies two pixels left of the image reads its warped row from a window clamped to the
       image, so it reads pixels 0 to 7 where its template replicated pixel 0. With identical frames the residual
       is not zero, the flow drifts in every iteration, and the error doubles at each finer level. All four
       borders behave alike.
     - already handled
     - The active window overhangs each image edge by 16 pixels and holds the edge pixels repeated, so the outer
       patches read the same replicated pixels as their templates. The clamp to the window binds only beyond the
       search range.
     - Model tests of a static textured scene and a static ramp (every residual and flow zero, outer patches
       included); bench run ``done_race`` on the generated case ``static``, compared with the model's all-zero flows
   * - R14
     - ``clk`` and ``cfg_clk`` reach the block on separate pins from separate branches of the SoC's tree. A crossing
       path closed at zero hold slack fails once the branches differ by 15 ps, which neither block sign-off nor the
       SoC's timing against the Liberty views shows.
     - fixed
     - Every path between the two clocks takes 30 ps more setup and hold uncertainty (55 ps and 38 ps), and the
       integration notes require the SoC to keep the pin-to-pin skew within 30 ps.
     - Sign-off timing of both modes at every corner, with the constraints of run r09
   * - R15
     - The fill for tile N+2 starts while the last patches of tile N still run. Its new columns lie outside the window
       of tile N+1 but alias, modulo 128, columns of the window of tile N, so a patch of tile N with a large flow
       can read overwritten pixels, depending on memory latency.
     - already handled
     - The fetch unit opens tile n only when every patch of tile n-2 has retired, and a window that moves more than
       32 pixels is filled only after the current tile's last patch has retired.
     - Window fill check: a checker bound into the design fails on any window write inside the window of a live
       patch. It follows nine bench runs, among them the core reset, configuration reset, STOP and both error runs,
       and passes on the design. On a copy without the full-fill wait it fails in ``motion48`` and, in
       ``stop_reset``, in the job that follows the STOP and the core reset
   * - R16
     - The reset synchronizer's output, cleared at once by the pin, drives the synchronous resets of the domain.
       Its fall has no timing relation to the clock, so at one edge START can be set while part of a job register
       is already cleared, and the core takes a mixed job.
     - fixed
     - Two plain flops delay the synchronizer's output, and the second drives every synchronous reset, so the
       assertion is a timed register path. The port handshakes still close at once with the pin.
     - Bench port monitors (readies closed through the fourth edge after release, open at the fifth); bench runs
       ``core_reset`` and ``cfg_reset`` hold each pin low for one period of its clock in mid-traffic and offer an
       access at the fifth edge after release, which must be taken at the sixth; sign-off timing from the second
       flop in run r09

Register-file change
--------------------

The patch register file was brought to its specified 96 bits an entry after the RTL freeze, by storing each patch's
window origin with it. The changed specification was reviewed as the plan was, from the requirements and the
specification alone, by working cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Case
     - Status
     - Design
     - Covered by
   * - R17
     - With only the origin modulo 128 in the entry, two tiles whose windows lie 128 pixels apart store the same
       origin, and nothing in the specification gives the patch's whole offset in its window, so the clamp of a
       late patch of tile n-1 could use tile n's window.
     - already handled, specification completed
     - The scheduler keeps both placed windows' whole origins by tile parity, and a slot takes its patch's offset
       from its own tile's origin at start. The clamp works on that offset, and the stored origin only forms the
       cache address.
     - Bench run ``motion48`` (clamped patches counted and compared with the model, flows compared), window fill
       check
   * - R18
     - Tile n+1's window is placed while patches of tile n are still being loaded, so a load that takes "the placed
       window" gives those patches tile n+1's origin.
     - already handled, specification completed
     - A load takes the window of its own tile's parity.
     - Bench runs ``workload``, ``motion48`` and ``stride960``, flows compared with the model
   * - R19
     - The flow write of a patch's last iteration and the load of the next patch into the same entry could meet in
       one cycle, and no priority is stated.
     - already handled, specification completed
     - The entry is freed by the last flow write, and the next load writes it at least three cycles later. An
       assertion in the register file fails on two writes to one entry in one cycle.
     - Assertion ``one_writer`` in every bench run
   * - R20
     - The fence figures count 86-bit entries (1,376 flops); 96-bit entries need 1,536.
     - fixed
     - The floorplan section gives the figures of the routed run with 96-bit entries; the fence stays under 10% of
       the core.
     - Floorplan check of the closing run

Clock gating change
-------------------

Release 1.1 gates the macros' clocks and several register groups. This change of the clock structure was reviewed
before the RTL as the plan was, from the requirements and the changed specification alone (Clocks, Clock gating),
with the macros' behavioural models and the kit's Liberty to recompute figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The plan named no gate size. The kit's smallest gate takes 179 ps into a 25 fF macro clock pin at the slow
       corner with a 357 ps output transition, over the slew limit, and its enable setup is 14 ps to 21 ps longer
       than the macro's, so the least enable path of 185 ps ends 3 ps to 47 ps short. Fed from the old buffer's
       net instead, it clocks the macro 100 ps late.
     - major
     - The layout sizes each macro gate to ``ICGx4`` beside the pin (70 ps to 85 ps), and the specification gives
       the enable slack that remains.
     - Sign-off timing in run r15 (enable paths at each macro gate, macro clock arrivals in the clock report)
   * - R22
     - The 92.7 mW counts the macros twice: the 28 mW that the requirements assume and the Liberty views' clock
       energy, which is those placeholder views' only dynamic energy. Counted once, the 15% goal means something
       else (55.0 mW by Liberty, 51.6 mW by the assumption).
     - major
     - None in the design. The goal is set on the sign-off command's figure, which adds the assumption to the
       Liberty power by its configuration, and the specification now says so and gives both parts. Both are
       estimates while the macros' views are placeholders.
     - The power figure of each sign-off run, with the split by ``make power-breakdown`` (runs r14, r15)
   * - R23
     - If the configuration unit's command pulses were in the gated group, START would stay at 1 after its write,
       and a second START with no other write between would show no rising edge, so the job would never start.
       Valid flags in a skid buffer's output word would repeat a transfer in the same way.
     - major
     - The table of gated groups names exactly the registers of each. Command pulses, status copies, the
       interrupt and every valid flag stay on the free clock.
     - By construction, the pulse, status and valid registers keep their release 1.0 code. Since release 1.3 the
       bench's run ``sizes`` starts a second job with no register write after the first, and run ``core_reset``
       already wrote ``START`` after a core reset with no other write between.
   * - R24
     - The plan's 33.4 mW for the macros' clocks does not follow from their Liberty (ten pins, two edges,
       1.345 pJ, 1.188 GHz give 31.96 mW), and the share of the register power that the groups remove was not
       shown.
     - minor
     - The specification derives 31.96 mW ungated and 12.8 mW gated, and the register groups' count and
       expected saving from run r14.
     - Run r14, and the measured figures of run r15
   * - R25
     - The output queue's two gated clock pins have no timing order between them, so a read and a write of one
       entry in one cycle would return the old word in simulation and possibly the new one in silicon.
     - minor
     - The queue never writes the entry that it reads in the same cycle, because an entry is reserved again only
       after the cycle in which its read frees it. An assertion in the queue's wrapper fails on such a cycle.
     - Assertion ``no_read_of_written_entry`` in every bench run

Spare cells, decoupling cells and macro clock taps
--------------------------------------------------

Release 1.2 adds spare cells and decoupling cells to the layout and chooses the macro gates' taps by timing. The
plan (Floorplan: Spare cells, Decoupling and fill; Clock gating: the macro gates' taps) was reviewed before the
layout scripts, from the requirements and that plan alone, with the kit's cell views and the release 1.1 layout to
recompute figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - Taps chosen on the placed layout do not hold on the routed one. In release 1.1 all ten gates were estimated
       within 2.2 ps of the mean at the tree stage, and the routed layout, extracted as sign-off extracts it, puts
       six macro clock pins 14.4 ps to 21.0 ps after the mean at the slow corner. Repair, routing and the ECO run
       after the choice, and nothing checks the taps again.
     - major
     - The ECO times every macro clock pin on the routed layout, extracted as sign-off extracts it, and moves a gate
       that misses the mean by more than 4 ps to the tap whose timed arrival brings it nearest. The clock report
       fails when a macro clock pin lies more than 10 ps from the mean at the slow corner; it failed on release
       1.1's layout.
     - Clock report of the release run (each macro pin's arrival, before and after, in the run record)
   * - R27
     - Each tap is judged at the macro pin alone, but the gate's wire also loads the tap net: one leaf net that
       feeds two macro gates carries 79.6 fF with a 97 ps transition, which delays every register on it.
     - minor
     - None in the choice. The clock report's window for the port registers, the two trees' means and sign-off's
       clock transition and timing checks read every sink after the change.
     - Clock report and sign-off timing of the release run
   * - R28
     - The fill command takes each gap's threshold flavor from the cell on its left. With RVT decoupling cells
       only, every gap after an LVT or SLVT cell gets plain filler, and the clock buffers and macro gates are LVT
       and many lane gates SLVT, so the rows that the plan names get the least decoupling (about 15% of the free
       sites).
     - major
     - The decoupling and filler cells are listed in all three flavors.
     - Cell census of the release run (decoupling cells by flavor)
   * - R29
     - The kit's Liberty has no decoupling cell, which is not zero leakage. The decoupling cells take about
       14,800 um2 of free sites, more than the logic, and their leakage is in neither the power figure nor the
       hand-off Liberty.
     - minor
     - The specification says that sign-off's power counts no leakage for them, and their leakage and
       capacitance are estimated from the kit's transistor netlists and models, and reported apart.
     - ``make decap-spice``, reported in the run record of the release
   * - R30
     - The only ECO in the flow removes fill, resizes and adds cells and fills again, so every base layer changes.
       Nothing yet fixes a fault in the metal layers alone, which is what spare cells are for.
     - major
     - Open. The spares are placed and checked in this release; a metal-only fix flow, with a check that only
       metal changed, is not part of it, and the README lists it as open.
     - None in this release
   * - R31
     - A fix that uses a spare flop leaves a working flop off every chain, and the spare check (every input tied,
       every output open) then fails on it.
     - minor
     - The specification says that a used spare flop is not scanned and that a fix lists its used spares for the
       spare check.
     - None until a fix uses a spare
   * - R32
     - "The nearest leaf net of its clock" can lie behind an unrelated clock gate, such as a lane's, which would
       clock the fixed flop on the wrong edges, and hold into it was not planned.
     - minor
     - A fix taps a leaf of the same gated or ungated clock as the registers that it joins, and is timed for hold
       at the fast corner.
     - The specification (Spare cells)
   * - R33
     - The plan counted about 60 groups, but 70 grid points lie on the core before any dense window or added
       group, and the 60% density threshold sat inside the band where the placer's 62% target puts the dense
       windows, so the count would swing with small placement changes.
     - minor
     - Grid points on a macro, the fence or the keep-out get no group; the threshold is 55%, below the dense
       windows' band, and the count (about 75) is restated; placement repeats exactly at a fixed thread count.
     - The spare listing and census of the release run
   * - R34
     - The 20 um reach is measured straight, while a fix is routed across and along, up to 1.4 times as long, and
       the register-file fence's centre is 18.4 um from the nearest free row outside it.
     - minor
     - The specification says how the reach is measured. The spare check measures every functional cell, the
       fence's included.
     - ``make spare-check`` in the release run
   * - R35
     - All spare inputs were tied low, so a constant 1 for a fix would take one of the group's two inverters, and
       a fix that needs both a multiplexer's select inverter and a flop's inverted output has none left.
     - minor
     - The second row's tie cell is ``TIEHIx1``, the same width, so each group carries both constants.
     - ``make spare-check`` and the spare listing of the release run

Identification register and the fix in the metal layers
-------------------------------------------------------

Release 1.3 adds the read-only ``ID`` register and makes the change on release 1.2's layout with spare cells. The
plan (specification, Fixes in the metal layers; interface, Registers) was reviewed before the RTL, from the
requirements and that plan alone, with release 1.2's routed netlist, DEF and spare listing, the configuration
unit's RTL and the kit's Liberty to work cases and recompute figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - The read response buffer sits in the south-west corner, and each OR joins read logic at x = 43 um to 63 um
       with the buffer's inputs at x = 23 um to 29 um. Only four groups lie within 28 um, with one ``OR2x2`` each,
       so a mapping by cell kind runs out at the sixth OR and takes the seventh 44.6 um away.
     - critical
     - An OR is also made of an ``AO22x1`` with its second inputs tied high, or of an ``AOI21x1`` or ``OAI21x1``
       with one input tied and a spare inverter. The mapping takes the spare nearest to the box of the pins that a
       gate joins, since the data nets already run from the read logic to the buffer, and stops beyond 40 um.
     - The mapping report of the release run (each gate's spare and distance)
   * - R37
     - Several nets that the fix must reroute (data bits 0 and 8, both error bits, some address bits) already have
       wires on M5 and M6, so routing the fix on M1 to M4 alone still changes M5, M6, V4 and V5.
     - major
     - The masks of the fix are measured by sign-off's frozen check and named, not assumed. Nets that only gain a
       pin keep their wires, and the write response is changed at its own gate's input, away from the long error
       net.
     - Frozen check of the release run (layers kept, nets rerouted)
   * - R38
     - Checksums taken from the same rebuild that they are meant to check prove nothing, placement repeats only at a
       fixed thread count, and the GDS is not covered.
     - major
     - The checksums are those of the release run of release 1.2's files, committed with the fix, and the base is
       rebuilt at the same 8 threads. The GDS carries its write date and is streamed from the checked DEF; the
       frozen check compares the fixed layout's DEF with the base's.
     - ``make base-check`` in every fix build, and ``make test-base-check``, which must refuse a changed DEF
   * - R39
     - Data bits 0 and 1 reach the skid register through hold buffers. An OR on the skid register's net alone
       returns 0x00FE0102 when the read channel is free and 0x00FE0103 when it stalls.
     - minor
     - The fix moves every load of the data bit's net, the hold buffer included, so both registers see the ORed
       bit.
     - Equivalence proof of the fixed netlist against the changed RTL; the bench's reads of ``ID`` in every run,
       alone and back to back with other accesses, on the RTL and on both netlists
   * - R40
     - A later release that raises a bit needs another OR near the read buffer, and a falling bit's OR left in place
       as a buffer shrinks the pool for good. After release 1.3 the groups nearest the configuration unit are
       partly used.
     - major
     - A falling bit gives its OR back (loads back on the data net, inputs back on the ties, output open). The spare
       check holds the fix's used spares to a list and the free ones to the rules. The next release that changes
       every layer should tie each release bit to a cell of its own.
     - Specification (Fixes in the metal layers); spare check and spare listing of the release run

Findings of the bench in release 1.3
------------------------------------

The tests written for release 1.3 from the interface description found two places where the description and the
RTL differed. Each was settled in the description, because the RTL's behaviour is the one that the specification
implies.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R41
     - Found by the bench's new edge sweep (run ``busy``): a ``START`` first sampled by the core at the fifth
       ``clk`` edge after ``rst_n`` rises, after the core has left reset at the fourth, is lost, while the interface
       lost only a ``START`` written during the reset. The sequencer's edge detectors start high after a reset.
     - minor
     - The RTL keeps its behaviour and the interface (Resets) now says that a ``START`` is taken from the sixth edge.
       A trial in which the detectors followed their pulses through the reset took the ``START`` at the fifth edge,
       That trial's job wrote a wrong flow (level 4, pixel 0, 0) because the bench judged it against a case that
       the ``busy`` scenario had overwritten while busy (R43). The job equalled the model of the registers it was
       started with, and no allowed ``START`` reaches a wrong state on release 1.3.
     - Bench runs ``core_reset`` (edges 1 to 4 and 6 to 8) and ``busy`` (edge 5), and run r23, which traced the trial
   * - R42
     - Found by the bench (run ``flat``): after ``cfg_rst_n`` alone the interface returned every register to its
       reset value and kept only ``BUSY``, ``DONE`` and ``ERROR``, but ``CLAMP_COUNT``, ``RD_ERR`` and ``WR_ERR`` are
       the core's too and read as before the reset, as the specification's Resets section has the status kept.
     - minor
     - The interface (Resets) now names every status field and ``CLAMP_COUNT`` as kept in the core.
     - Bench runs ``flat`` (after a job, and after a read-error job) and ``sizes`` (a configuration reset in mid-job)
   * - R43
     - Found by tracing R41's trial (run r23): the bench's ``busy`` scenario writes ``IMG_SIZE``, ``FLOW_BASE_1`` and
       ``SEAM_BASE`` while its first job runs, and never writes the case again before its edge sweep's ``START``. A
       ``START`` that the interface allows at edge 6 then runs a 64 x 64 job, which the bench compares with the
       256 x 128 case and fails (level 4, pixel 0, 0). Release 1.3 passes only because its edge-5 ``START`` is lost.
     - minor
     - None in this release, because the testbench is locked. The fix is one call of ``program_case`` before the
       sweep's ``START`` in the ``busy`` scenario, a one-line change of the testbench with no RTL change. It stays
       listed as a testbench defect.
     - Run r23 (trial at edge 5 and release 1.3 at edge 6, with and without the case written again; cases after
       ``cfg_rst_n`` alone, after a core reset in mid-job and back to back after ``DONE``, ``STOP`` and a read error)

Compact derivative floorplan
----------------------------

The compact derivative's floorplan plan (see the compact derivative's description) was reviewed before routing
against the requirements, the plan, the macro views and a placed database of the plan. The outline, core,
utilization, keep-out, macro places, pin places, channel tracks, fence and supply points were recomputed in the review
and found right except where a row below says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R44
     - The decoupling estimate took the core less cells and macros (about 10,600 um2) and the block's 77% of it, so
       8,200 um2 and 40% less than the block. Decoupling cells go only on row sites, and the block's decoupling cells
       filled 94% of its free row sites (13,754 of 14,631 um2). The compact rows hold 19,706 um2, which leaves about
       7,500 um2 free after routing, so about 6,900 um2 of decoupling cells, 50% less than the block.
     - minor
     - The estimate counts free row sites. The figure of the routed layout replaces it.
     - Cell census of the derivative's sign-off run
   * - R45
     - The placement blockage reached 6 um beyond the keep-out, but the rows under that margin stayed. Their 100 tap
       and row-end cells lay under the blockage, so detailed placement's check stopped the clock stage (DPL-0033),
       and filling leaves those 241 um2 of rows empty, with gaps beside the row ends.
     - minor
     - The rows are cut under the whole blockage, keep-out and margin, so no fixed cell lies under it and no row is
       left unfilled. M1 to M4 are still blocked over the keep-out alone.
     - Floorplan check (keep-out) at placement and on the routed layout, and the sign-off's DRC and placement items
   * - R46
     - Nets that leave the register-file fence eastward rise from 852 in the block to 1,127 across its 36.7 um east
       edge, because the east strip is 23 um narrower. The global router's estimate at placement had 118 of its 138
       tracks over the reduced capacity at that edge.
     - minor
     - A taller fence (28.3 x 47.6 um, the most that the south band allows) was placed and lost the spare reach
       (a cell 19.07 um from a group, over the 19 um placement bound). The square fence stays. With the rows under
       the keep-out's margin cut, the estimate fell to 56 edges over the reduced capacity, all within the raw
       capacity.
     - Global route of the routed run (overflow 0 before detailed routing) and the sign-off's routing item
   * - R47
     - The plan's channel figures came from a placement with no run record, and a placement of the same plan gave
       other counts (600 nets leaving the bank pair 0 and 1 channel, 117% of its mouth tracks). At 42.75 mouth tracks
       per micron, a channel that carries all its nets through its mouth would need 14 um and 25.7 um, not 12 and
       22 um.
     - minor
     - None to the widths. Every macro leaves M5 to M7 free, so a channel's nets also climb over the neighbouring
       macros, which gives 902 tracks for a bank channel and 1,329 for the template channel. Widening the three
       channels by 8 um would narrow the east strip that R46 already finds crowded. The figures quoted are those of
       the routed run, with its thread count.
     - Channel report and global route of the routed run
   * - R48
     - VDD has four columns of bumps against five for VSS, because the 54 um bump pitch on a 226 um core leaves room
       for only four on the rail whose straps start further east. The last VDD column is 38.6 um from the core's east
       edge (7.3 um in the block), and VDD's M7 to M9 straps end 11.6 um from it, at 21% more power density.
     - minor
     - None in the plan. The worst drops of the block were local, at a rail end beside a strong clock buffer, not at
       the grid's edge. If VDD reads over 2.5% at sign-off, the bump columns move one strap east.
     - The sign-off's IR item on the routed derivative
   * - R49
     - The spare rule's dense-window threshold (a cell share of 0.55) picks 45 of 54 windows in the compact core
       (23 in the block), and windows that overlap several obstacles read shares over 1.
     - note
     - None. The rule's purpose, every cell within about 20 um of a whole group, still holds (18.6 um at placement).
     - Spare check of the routed derivative
   * - R50
     - The compact core is 66.0% used at placement. The block grew by 855 um2 from placement to the routed layout,
       which would give the compact 68.5%, 1.5 points under the floorplan check's final ceiling of 70%.
     - note
     - None. Growth above 1,350 um2 fails the final floorplan check, which then stops the release.
     - Floorplan check of the routed derivative

Edge detectors of release 1.4
-----------------------------

Release 1.4 removes the reset of the sequencer's edge detectors, so that a ``START`` first sampled at the first
``clk`` edge after the core leaves reset is taken, and ``ID`` reads 0x00FE0104. The changed specification (interface,
Registers and Resets; specification, Clocks and Clock gating) was reviewed as the plan was, from the requirements and
the changed documents alone. Edges are counted as in the interface description (Resets).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R51
     - Found by the release 1.4 specification review: both pins are pulled low together at power-up, their fall lies
       in the setup window of an edge that ``clk`` and ``cfg_clk`` share, and ``rst_n`` is held for its shortest pulse
       of 842 ps. The configuration reset then asserts at the fourth ``clk`` edge after ``rst_n`` rises, where the
       core leaves reset, instead of before it. A pulse flop of the configuration unit that has not been reset can
       rise there, and the core takes a false ``START`` at its first working edge, with registers that were never
       reset. The interface said that pulling both pins low together meets the reset order.
     - major
     - The interface description (Resets) requires ``rst_n`` to stay low until at least three ``cfg_clk`` periods
       (5,052 ps) after ``cfg_rst_n`` falls, at power-up and whenever both are asserted, and says why pulling both
       pins low together is not enough. With one edge lost to the setup window, the configuration reset then asserts,
       and the pulses are known low, before the core leaves reset. The integration notes of the block and of the
       compact derivative give the rule.
     - The reset simulation of the RTL (``make reset-sim``, four-state), which holds both pins low in the documented
       order, and the rule in the integration notes. The corner in which the pins fall in one edge's setup window is
       not simulated, and no test covers it.
   * - R52
     - Found by the release 1.4 specification review: a four-state power-up that meets the reset order with no slack.
       A pulse flop loaded at the second ``cfg_clk`` edge after ``cfg_rst_n`` falls is still unknown, because the
       registers take their reset values only at the third, and the core samples it unknown at the fourth and fifth
       ``clk`` edges after ``rst_n`` rises. The ``START`` edge is unknown, and ``BUSY`` and ``IDLE`` go unknown in a
       four-state simulation of the netlist. The documents said that the configuration unit's flops are unknown only
       until its reset asserts, that it sends no pulse once its reset has asserted, that every pulse is low while the
       configuration reset holds and that the detectors are known one edge after both resets.
     - major
     - The specification (Clocks) and the interface description (Resets) say that the pulses, like the configuration
       unit's other registers with a reset, are known from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls, when
       its registers take their reset values, and the detectors one ``clk`` edge later. The hold of R51 puts that
       edge before the core leaves reset.
     - The reset simulation of the RTL (``make reset-sim``, four-state), which holds both pins low in the documented
       order, and the rule in the integration notes. The corner in which the pins fall in one edge's setup window is
       not simulated, and no test covers it.
   * - R53
     - Found by the release 1.4 specification review: the port takes a ``START`` just before ``rst_n`` falls while no
       job runs. The core's first sample falls at the first or second ``clk`` edge after the fall, where its logic
       still runs, so ``BUSY`` rises, and the reset clears it at the third edge. A ``STATUS`` read in that
       ``cfg_clk`` cycle can show ``BUSY`` at 1, while the interface said that a first sample during the core reset is
       lost and ``BUSY`` stays 0.
     - minor
     - The table of first samples in the interface description (Resets) has a row for the first and second edges
       after ``rst_n`` falls (acted on and then cleared at the third edge, so that ``BUSY`` can read 1 for one
       ``cfg_clk`` cycle and ends 0) and one from the third edge after the fall to the fourth after the rise (lost).
     - Not covered: no bench run reads ``STATUS`` in the ``cfg_clk`` cycle after the pin falls. Run ``core_reset``
       (scenario ``first_edge``) covers the outcome at the reset's end
   * - R54
     - Found by the release 1.4 specification review: two ``START`` writes in consecutive ``cfg_clk`` cycles make one
       pulse two periods long, because the pulse stays high, and the core takes it at most once, by its first sample.
       The interface described every pulse as one period long and gave no write rate for the port.
     - minor
     - The interface description (Job, Requests that meet) gives the port's rate of up to one write a ``cfg_clk``
       cycle and the outcome of two writes of one command in consecutive cycles, one pulse acted on once at its first
       sample. Its Resets section has the core sample a pulse at every ``clk`` edge while the pulse is high.
     - Not covered: no bench run writes one command in two consecutive ``cfg_clk`` cycles
   * - R55
     - Found by the release 1.4 specification review: a ``START``, ``STOP`` or W1C write in flight when ``cfg_rst_n``
       falls reaches the core, and its response is lost only if it had not yet been given, while the interface said
       that such a write can reach the core and that its response is lost.
     - minor
     - The interface description (Resets) says that an accepted command write reaches the core and that its response
       is lost unless the SoC took it before the pin fell. It also names the one exception that the configuration
       unit's RTL has. A write that the port still holds because two earlier write responses wait for ``bready`` can
       be dropped by the reset.
     - Bench run ``cfg_reset`` (scenario ``config_start``: a ``START`` offered as ``cfg_rst_n`` falls). A write held
       behind two waiting responses is not tried
   * - R56
     - Found by the release 1.4 specification review: the clock gating table gives the job copy's enable as a
       ``START`` taken in the idle state, but in release 1.4 a ``START`` edge during the core reset, where the
       sequencer is idle, opens the gate as well.
     - minor
     - The table (specification, Clock gating) gives the enable as a ``START`` edge in the idle state, the core reset
       included.
     - Bench run ``core_reset`` (scenario ``first_edge``: a ``START`` lost while the core is still in reset, then a
       job from the first edge, every flow byte compared)
   * - R57
     - Found by the release 1.4 specification review: after scan test the configuration unit's flops hold shifted
       data, as at power-up, and can send a false pulse, but the reset order was required at power-up only.
     - minor
     - The interface description (Resets) says "at power-up and after scan test" and requires both resets, with the
       hold of R51, before functional use. The integration notes of the block and of the compact derivative give the
       rule.
     - The reset simulation of the RTL (``make reset-sim``, four-state), which holds both pins low in the documented
       order, and the rule in the integration notes. The corner in which the pins fall in one edge's setup window is
       not simulated, and no test covers it.
   * - R58
     - Found by the release 1.4 specification review: a ``START`` that the port takes at or before the first ``clk``
       edge after ``rst_n`` rises is lost, and one taken later is taken. The configuration unit is not in reset, so it
       takes the write and answers OKAY while the core drops the ``START``, and the interface gave the outcome only by
       the core's first sample.
     - minor
     - The interface description (Resets) states this reading, counted at the port.
     - Bench run ``core_reset`` (scenario ``first_edge``: ``START`` written in the core reset and ``START`` sampled at
       edges 4 and 5, both lost, and ``START`` at the first edge, taken)
   * - R59
     - Found by release 1.4's bench (scenario ``stop_sweep`` of run ``stop_reset``): a ``STOP`` first sampled two
       edges before a level's first read request, followed at once by ``START``. The read manager takes that request
       at the edge at which the drain ends, while its count of outstanding bursts is still 0, so ``BUSY`` falls and
       ``IDLE`` rises with a read being issued, and the ``START`` is taken. With another ``AXI_ID`` the new job ends
       with ``STATUS`` 0x1C (``ERROR``, ``RD_ERR``); with the same ``AXI_ID`` the fetch unit's assertion on read
       responses fires. The interface requires that ``STOP`` waits for every outstanding response and that ``IDLE``
       means that no burst is outstanding. Release 1.3 and the layouts of runs r30 to r33 have the defect.
     - major
     - Release 1.4's fix of the stop and error paths (``eco/release_1_4/rtl_stop_paths.patch``): the read and write
       managers end issue from the abort itself, an edge before their drain flag rises, so no request is taken at the
       edge at which the drain can end. The window opened at every read that starts from a quiet port, not only at a
       level's first read.
     - Bench run ``stop_reset`` (scenario ``stop_sweep``, which first places the ``STOP`` one to three edges before
       four reads that start from a quiet port, then sweeps it before level 3's first read) and the bench's bound on
       issue after a ``STOP``; fault ``r14_drain_end_with_read_taken``
   * - R60
     - Found in release 1.4's RTL: after an error response, ``RD_ERR`` or ``WR_ERR`` rises at the first edge of the
       drain, while ``ERROR`` waits for its end, so ``STATUS`` reads 0x11 or 0x21 through the drain. The interface
       raises them together once nothing is outstanding.
     - minor
     - The sequencer holds the failing channel from the fault and sets ``RD_ERR`` or ``WR_ERR`` with ``ERROR`` at the
       drain's end.
     - Bench run ``read_error`` (``STATUS`` read back to back through the drain after SLVERR on read burst 3 and on
       the first write response); fault ``r14_error_bits_at_fault``
   * - R61
     - Found in release 1.4's RTL: the read manager judges a response only when it leaves the R skid buffer. While
       the fetch unit holds good beats there, an error beat behind them neither starts the drain nor ends issue, so 14
       more bursts were issued after one error, and ``rready`` falls while the buffer is full.
     - minor
     - Each response is judged as the port takes it, so the drain starts at once and ``rready`` stays high.
     - Bench runs ``write_error`` (SLVERR and a foreign ``RID`` on read burst 2, reads answered after 7 cycles) and
       ``flat`` (SLVERR on beat 2 of a seam read with slow beats); the bench's bound on issue after an error response
       and its check that ``rready`` and ``bready`` stay high; fault ``r14_read_error_judged_late``
   * - R62
     - Found in release 1.4's RTL: after a ``STOP`` or an error, the AR skid buffer keeps a request queued behind
       the one on the port and sends it once ``arready`` returns, and the W skid buffer keeps a queued beat's strobes,
       as does a beat pushed at the abort's edge.
     - minor
     - The AR buffer drops the queued request from the abort on, and the read manager counts it out. The W buffer
       clears the strobes of a queued beat from the abort on, and beats pushed at the abort's edge are cleared too.
     - Bench runs ``core_reset`` (``arready`` held low under an offered read across a ``STOP``) and ``done_race``
       (``wready`` held low under an offered beat across a ``STOP``); faults ``r14_queued_read_kept`` and
       ``r14_queued_beat_keeps_strobes``
   * - R63
     - Found in release 1.4's bench: release 1.3's macro models fail on a clock edge with no access once a macro has
       been used, so scan shift after functional use, in which the macro clock gates pass every edge, fails at the
       first shift edge although both modes are legal.
     - minor
     - The models see no test pin, and sign-off reads each model on its own, so they cannot read ``scan_en``. Scan
       shift runs at the tester's clock of about 100 MHz, and the models skip an edge that comes 5 ns or more after
       the one before. The bench shifts at one ``clk`` edge in twelve. An idle edge in functional mode that follows
       six or more idle cycles is not caught.
     - Bench run ``cfg_reset`` (scenario ``config_start``: a job, 200 to 1,200 shift cycles with both clocks
       running, both resets and another job); faults ``r14_macro_check_in_shift`` and ``macro_gate_stuck_enabled``
