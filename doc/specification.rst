Schorl-OFE specification
========================

Schorl-OFE computes dense optical flow between a reference frame and a target frame of one camera. It works through
each frame on pyramid levels 4 down to 1, one 32x32 tile at a time, and writes one flow vector for every pixel of every
level. Level 1 is the finest level that the engine sees, and each coarser level has half its width and height. The
flow of each level is the starting point of the next finer one, so the engine follows motion of several tens of pixels
at level 1.

The block is a flat ASAP7 hard macro clocked at 1.188 GHz (842 ps). Software programs it over AXI4-Lite, and the
engine reads the image pyramids and writes the flow fields through a 128-bit AXI4 manager. The ports and registers
are specified in the interface description (Schorl-OFE interface, all sections). This document gives the function, the
numerics that the reference model and the RTL share bit for bit, the pipeline, the memories, clocks and resets, and
the floorplan.

Images and levels
-----------------

You give the width and height of level 1 (``W1`` from 32 to 4,064 pixels and ``H1`` from 32 to 2,048), and the engine derives the other levels by halving with
rounding up: ``W(l+1) = ceil(W(l) / 2)`` and likewise for the height. Each level has its own reference image, target
image and flow field in memory. A pixel is one unsigned byte, stored at ``base + y * stride + x``. A flow vector is
two signed 16-bit numbers ``u`` (across) and ``v`` (down) with 6 fraction bits, stored as one 32-bit little-endian
word at ``base + y * flow_stride + 4 * x`` with ``u`` in bits 15:0 and ``v`` in bits 31:16.

Level ``l`` has ``TX(l) = ceil(W(l) / 32)`` tile columns and ``TY(l) = ceil(H(l) / 32)`` tile rows. Tile ``(tx, ty)``
has its origin at pixel ``(32 tx, 32 ty)``. The engine processes level 4 first and level 1 last, and within a level
it processes tiles in raster order (``ty`` outer, ``tx`` inner).

Every pixel that a computation reads outside the image takes the value of the nearest edge pixel, that is, the
coordinates are clamped to ``0 .. W(l) - 1`` and ``0 .. H(l) - 1``. The engine never writes a flow vector for a pixel
outside the image.

Numerics
--------

All arithmetic is on integers. Two operations appear throughout.

``rshr(x, n)``
   Right shift by ``n`` with rounding to nearest and ties away from zero:
   ``sign(x) * floor((abs(x) + 2^(n-1)) / 2^n)`` for ``n`` of 1 or more, and ``x`` itself for ``n`` of 0.

``satN(x)``
   Saturation to the range of an ``N``-bit signed number.

Every right shift of the datapath is an ``rshr`` followed by saturation to the width of its result, so the output is
bit-exact to the reference model. ``msb(x)`` is the index of the highest set bit of a positive ``x``
(``floor(log2(x))``).

Reciprocal
~~~~~~~~~~

Both the template unit and the vote divide through one reciprocal function. For a positive integer ``d`` with
``p = msb(d)``, the input is normalized to 16 bits by truncation,
``dn = d >> (p - 15)`` when ``p`` is 15 or more and ``dn = d << (15 - p)`` otherwise, and the result is
``q = floor(2^30 / dn)``. ``q`` lies in ``2^14 .. 2^15``, and ``1 / d`` is close to ``q * 2^-(p + 15)``. The
hardware computes ``q`` by restoring division, one or more quotient bits a cycle.

Patches
~~~~~~~

The patches of a level form one grid of stride 4. Patch ``(I, J)`` of the level, with patch row ``I`` in
``0 .. 8 TY(l) - 1`` and patch column ``J`` in ``0 .. 8 TX(l) - 1``, covers the 8x8 pixels from
``(X0, Y0) = (4 J - 2, 4 I - 2)`` to ``(X0 + 7, Y0 + 7)``. Tile ``(tx, ty)`` owns the 64 patches with
``I = 8 ty + i`` and ``J = 8 tx + j``, for ``i`` and ``j`` in ``0 .. 7``. The patch number within the tile is
``8 i + j``. A pixel is covered by four patches, except in the first two pixel lines and columns of the level and past the last
full tile, where it is covered by two (one at a corner).

Template
~~~~~~~~

With ``R(x, y)`` the clamped reference image, the template of a patch holds, for each of its 64 pixels
(row ``r`` and column ``c`` in ``0 .. 7``, ``x = X0 + c``, ``y = Y0 + r``):

- the pixel ``t(r, c) = R(x, y)``, 8 bits unsigned,
- the gradients ``gx(r, c) = R(x + 1, y) - R(x - 1, y)`` and ``gy(r, c) = R(x, y + 1) - R(x, y - 1)``, 9 bits signed.

The gradients are central differences without the halving, so they are twice the derivative.

The Hessian sums run over the 64 pixels: ``Hxx = sum gx^2``, ``Hyy = sum gy^2``, ``Hxy = sum gx gy``. A constant of
256 is added to the diagonal so that a flat patch, whose Hessian is singular, still has an inverse:

- ``A = Hxx + 256``, ``C = Hyy + 256``, ``B = Hxy``
- ``det = A C - B^2``, which is at least 65,536 and below ``2^45``.

The inverse is kept as three signed 16-bit mantissas and one shift. With ``qd`` the reciprocal of ``det``,
``pd = msb(det)`` and ``k = msb(max(A, C))``, the three entries are first brought to 15 bits,
``A' = nsh(A, k - 14)``, ``B' = nsh(B, k - 14)``, ``C' = nsh(C, k - 14)``, where ``nsh(x, s)`` is ``rshr(x, s)`` for
positive ``s`` and ``x * 2^-s`` otherwise. These three are kept exact (17 bits signed, since rounding can reach
``2^15``). Then

- ``m11 = rshr(C' qd, 16)``, ``m12 = rshr(-B' qd, 16)``, ``m22 = rshr(A' qd, 16)``,
- ``sh = pd - k + 10``, which lies in ``18 .. 32``.

``m11``, ``m12`` and ``m22`` lie within plus and minus ``2^14``.

Starting flow
~~~~~~~~~~~~~

At level 4 every patch starts from zero flow. At a finer level ``l`` the starting flow of patch ``(I, J)`` is the
flow that level ``l + 1`` wrote at its pixel ``(clamp(2 J + 1), clamp(2 I + 1))``, clamped to level ``l + 1``'s image,
with each component doubled and saturated to 16 bits. That pixel lies at the centre of the patch.

Iterations
~~~~~~~~~~

Each patch runs four iterations. An iteration warps the patch by its current flow ``(u, v)``, compares it with the
template and updates the flow. With ``ui = u >> 6`` (arithmetic, so rounding down), ``fx = u & 63``,
``vi = v >> 6`` and ``fy = v & 63``, each row ``r`` of the patch reads the target from

- ``xs = X0 + ui`` and ``ys = Y0 + r + vi``, clamped to the tile's active window (see Target window below):
  ``xc = clamp(xs, wx, wx + 87)``, ``yc = clamp(ys, wy, wy + 94)``.

With ``T`` the clamped target image and ``c`` in ``0 .. 7``, the lane of column ``c`` interpolates vertically, then
horizontally:

- ``a0 = (64 - fy) T(xc + c, yc) + fy T(xc + c, yc + 1)`` and ``a1`` likewise at ``xc + c + 1``,
- ``b0 = rshr(a0, 2)``, ``b1 = rshr(a1, 2)``, 12 bits with 4 fraction bits,
- ``w = rshr((64 - fx) b0 + fx b1, 6)``, 12 bits with 4 fraction bits,
- the residual ``e(r, c) = w - 16 t(r, c)``, 13 bits signed with 4 fraction bits.

The iteration sums over its 64 pixels ``bx = sum gx e``, ``by = sum gy e`` (28 bits signed) and
``ea = sum abs(e)`` (18 bits unsigned). The flow update is

- ``du = rshr(m11 bx + m12 by, sh)``, ``dv = rshr(m12 bx + m22 by, sh)``,
- ``u = sat16(u - du)``, ``v = sat16(v - dv)``, where ``du`` and ``dv`` are exact (their magnitude stays below
  ``2^14``).

The factor of 8 between the scale of the residual and gradients and that of the flow is folded into ``sh``. The error
of the patch is that of its fourth iteration, ``E = rshr(ea, 4)``, 14 bits unsigned, measured before the fourth
update. A patch counts as clamped if any row of any of its iterations was clamped in ``x`` or ``y``. Every patch of
a tile runs and counts, including the patches of a partial tile that lie wholly outside the image.

Vote
~~~~

Each patch gets a weight from its error: with ``d = E + 512``, ``p = msb(d)`` and ``q`` the reciprocal of ``d``,
``wt = rshr(q, p - 9)``. The weight lies in ``993 .. 32,768``, and a patch with a smaller error has the larger
weight.

The output flow of pixel ``(x, y)`` is the weighted mean over the patches that cover it. Pixels fall into blocks of
4x4 that share their patches: block ``(BI, BJ) = (floor((y + 2) / 4), floor((x + 2) / 4))`` is covered by the patches
with ``I`` in ``{BI - 1, BI}`` and ``J`` in ``{BJ - 1, BJ}`` that exist on the level. With ``S = sum wt``,
``Nu = sum wt u``, ``Nv = sum wt v`` (1, 2 or 4 terms), ``ps = msb(S)`` and ``qs`` the reciprocal of ``S``:

- ``out_u = sat16(rshr(Nu qs, ps + 15))`` and ``out_v = sat16(rshr(Nv qs, ps + 15))``.

Every pixel of the block inside the image gets this vector. The blocks of tile ``(tx, ty)`` are those with
``BI = 8 ty .. 8 ty + 7`` and ``BJ = 8 tx .. 8 tx + 7``, so its output is its 32x32 pixels moved up and left by two.
The last tile of a tile row also writes block column ``BJ = 8 TX(l)`` (the two trailing pixel columns), and the tiles of
the last tile row also write block row ``BI = 8 TY(l)``. A block needs the last patch column of the tile to its left
and the last patch row of the tile above, so the vote runs one seam behind the patches.

Target window
~~~~~~~~~~~~~

Each tile reads the target through an active window of 96x96 pixels, placed on the mean of its 64 starting flows.
With ``mu = rshr(sum u, 12)`` and ``mv = rshr(sum v, 12)`` (the means in whole pixels) and ``W16 = 16 ceil(W(l) / 16)``:

- ``wx = clamp(16 rshr(32 tx - 32 + mu, 4), -16, max(-16, W16 - 80))``,
- ``wy = clamp(32 ty - 32 + mv, -16, max(-16, H(l) - 80))``.

The window starts on a whole 16-pixel word across. It may overhang each image edge by 16 pixels, where it holds the
edge pixels repeated, so that the patches of the outer rows and columns, whose origins lie two pixels outside the
image, read the same pixels as their templates do. Warped reads are clamped to the window as given under
Iterations, so a tile searches about 29 pixels each way around the motion of the coarser level.

Throughput
----------

One instance serves two cameras of 3840x2160 pixels at 30 frames per second. Level 1 is then 1920x1080, and a frame
has 60x34 + 30x17 + 15x9 + 8x5 = 2,725 tiles over levels 1 to 4, so the engine must finish 163,500 tiles a second,
which is 7,266 core cycles a tile at 1.188 GHz. With eight lanes an iteration issues every 8 cycles, so the 64 patches
of a tile with four iterations each take 2,048 cycles, and a tile takes about 2,100 cycles with the pipeline fill.
The testbench measures the tile time in its sustained workload, with a read round trip of 400 cycles from the AR
handshake to the first R beat and random back-pressure. A tile is complete in the cycle in which the AXI4 port carries
the last byte of its output flow, because the vote writes its blocks only after every patch of the tile has retired.
The figure ``tile_cycles`` is the mean interval between the completions of the level-1 tiles that are neither the
first of their level nor the first of their row, taken over at least 32 such tiles.

The workload is 384x128 pixels at level 1 and has 44 such tiles. Its target is the reference moved by
``u = 2.5 + 1.5 (2y - H1) / H1`` and ``v = -1.25 + (2x - W1) / W1`` pixels, so the flow of level 1 lies in ``u`` 1.00
to 3.98 and ``v`` -2.25 to -0.26, and no window within a row moves by more than 32 pixels from the tile before. A tile
whose window moves farther waits for the last patch of the tile before it (Tile schedule) and completes about 1,100 to
1,200 cycles later than the others. The first tile of a row always does. Within a row it happens wherever ``mu`` rises
across 8 modulo 16 from one tile to the next, because ``wx`` then steps by 48 pixels. A uniform motion of
``u = v = 7.5`` pixels on the workload's images steps 3 of the 44 windows by 48 pixels, and the testbench's workload
run measures ``tile_cycles`` of 2,131 on it, against 2,050 on the workload (run r34). With these waits and the drain
at each level, the mean over a whole job is higher, and the testbench reports it as ``job_tile_cycles``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Configuration
     - ``ofe_cfg``
     - AXI4-Lite subordinate, registers, interrupt; the only logic on ``cfg_clk``
   * - Sequencer
     - ``ofe_seq``
     - Copies the job registers at START, walks levels 4 to 1, keeps the status
   * - Fetch
     - ``ofe_fetch``, ``ofe_axi_rd``, ``ofe_axi_wr``
     - Starting flows, window placement and fill, reference tiles, seam rows; the AXI4 read and write managers
   * - Template
     - ``ofe_template``, ``ofe_recip``
     - Template rows, gradients, Hessian and its inverse, one group ahead of the lanes
   * - Scheduler
     - ``ofe_sched``, ``ofe_patch_rf``
     - Three patches in flight, one iteration issued every 8 cycles; the patch register file
   * - Warp address
     - ``ofe_warp``
     - Integer and fraction split of the flow, window clamp, bank addresses
   * - Target window
     - ``ofe_window``
     - Four target banks, read registers, line aligners, fill arbitration
   * - Lanes
     - ``ofe_lane`` (8)
     - Bilinear interpolation, residual and gradient products of one pixel column
   * - Reduction and solver
     - ``ofe_reduce``, ``ofe_solver``
     - Sums over the lanes and rows, flow update
   * - Vote
     - ``ofe_vote``, ``ofe_recip``
     - Patch weights, the weighted mean of each block, output queue, seam rows

The top module is ``schorl_ofe`` with one parameter, ``LANES``. Only 4 and 8 divide a patch row evenly.

Iteration loop
--------------

Iterations of three patches interleave, one issue every 8 cycles, so a patch issues its next iteration 24 cycles after
its last one. The loop from the register-file read of the flow to the register-file write of the new flow must
therefore close in 24 cycles. A register-file read in the cycle of a write to the same entry returns the written
value.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Register-file read of the flow and the window origin, with bypass
   * - 1
     - Warp address: integer and fraction split, patch offset added
   * - 2
     - Warp address: window clamp and bank addresses of row 0, at the bank inputs
   * - 3
     - Bank access, read registers beside the banks
   * - 4
     - Line alignment in each bank pair's channel, 9 pixels a line
   * - 5
     - Lane inputs, two lines of 72 bits to every lane, and the vertical differences
   * - 6, 7
     - Bilinear interpolation, vertical then horizontal, while the template memory is read for the same row
   * - 8, 9
     - Residual against the template, then the gradient products and the absolute residual
   * - 10, 11
     - Reduction over the lanes
   * - 12 to 19
     - Row accumulation, row ``r`` entering at cycle ``12 + r``
   * - 19
     - Register-file read of the inverse Hessian (port 1), beside the accumulation of row 7
   * - 20, 21
     - Solve: the ``u`` row, then the ``v`` row of the inverse Hessian times the accumulated vector, on one pair of
       multipliers
   * - 22, 23
     - Partial products added and the steps rounded and saturated; register-file read of the flow (port 2) in
       cycle 23
   * - 24
     - Flow update with saturation and register-file write

Each row is taken from the RTL's register stages, counted from the read of cycle 0, and a simulation of a patch's
first iterations showed each stage's registers load in the cycle of its row. The ``u`` row's partial products are
added in cycle 21, beside the ``v`` row's multiply. No cycle is spare: the write of cycle 24 falls in the cycle in
which the same patch's next iteration reads its flow, and the read takes the written value through the bypass. Each
line of the window is read through one bank pair: even lines from banks 0 and 1, odd lines from banks 2 and 3. Row 0
of an iteration reads both pairs, and each later row reads only the pair whose line is new, so that the window fill
can use the idle pair. With four lanes a row takes two cycles and the loop takes 32 cycles, which breaks the 24-cycle
budget, so ``LANES`` is 8.

Tile schedule
-------------

A group is one row of eight patches of a tile. The template unit writes a group's template rows into one of two
template buffers while the lanes read the other, and writes each patch's inverse Hessian into the patch memory. A
buffer is free only when the last patch that reads it has retired, which happens about 76 cycles after the next group
starts, so the template unit finishes a group in 208 cycles or fewer.

The register file holds two groups of eight patches. A patch is loaded from the patch memory (inverse Hessian and
starting flow) together with its tile's window origin, runs four iterations, and retires to the vote, which keeps its
own copy of the final flows and weights that it still needs. The next patch then takes the free slot, across group
and tile boundaries. A patch is loaded only after its tile's window has been placed, which costs no time because the
patch cannot start before that.

The scheduler keeps the whole origins of the two placed windows, one for each tile parity. The place of tile ``n``
is free when its window arrives, because tile ``n`` opens only after tile ``n - 2`` has retired. A load copies its
own tile's origin modulo 128 into the register-file entry, and a start gives the slot the patch's offset
``(X0 - wx, Y0 - wy)`` from its own tile's whole origin. The warp clamps ``xs - wx`` to ``0 .. 87`` and ``ys - wy`` to
``0 .. 94``, and adds the origin modulo 128 to form the cache address, which is ``xc`` and ``yc`` modulo 128.

A core reset, a STOP or an error response ends the level as a level start does. The scheduler drops the patches in
flight and counts its tiles from 0 again, and the fetch unit stops its fill. A fill word that the target window has
already taken is still written after a STOP or an error, and a core reset drops it. This is harmless, because the
first tile of every level fills its whole window before any of its patches starts.

An entry is freed when the flow write of its patch's fourth iteration retires the patch. The next load of the entry
writes it at least three cycles later, so the two write ports never write one entry in the same cycle.

While a tile runs, the fetch unit prepares the next one. It reads the starting flows, places the next active window
on their mean, reads the reference tile with its 3-pixel halo into the free half of the reference memory, and fills
the parts of the next window that the target store does not hold yet. The target store is a cache of 128x128 pixels
addressed by image coordinates modulo 128. Where the next window moves by at most 32 pixels each way, the new parts
lie outside the current window and are filled while the lanes run. Otherwise, and at the first tile of a level, the
fill waits until the last patch of the current tile has retired. The fetch unit opens tile ``n`` only when every
patch of tile ``n - 2`` has retired, so the fill never reaches the window of an older tile whose last patches still
run. Each patch carries its own tile's window origin for the clamp in its register-file entry, so the late patches
of one tile and the early patches of the next are both clamped correctly.

The pipeline drains only at a level boundary: level ``l - 1`` reads the flow field of level ``l`` as its starting
flows, so the sequencer waits for every write response of level ``l`` before it starts level ``l - 1``.

The template unit and the vote each have a reciprocal unit. A tile needs 64 results in the template unit (one a
patch, at most 24 cycles each) and up to 145 in the vote (64 weights and up to 81 block sums, at most 12 cycles each).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents and address
   * - Target window
     - ``fakeram_256x128``
     - 4
     - 128x128 pixels. Pixel ``(x, y)`` is in bank ``2 y[0] + x[4]`` at address ``{y[6:1], x[6:5]}``, byte ``x[3:0]``
   * - Reference tile
     - ``fakeram_256x128``
     - 1
     - Two halves of 128 words, one tile with halo each (38 lines of three words)
   * - Templates and gradients
     - ``fakeram7_64x256``
     - 2
     - One group each; one word a patch row (8 pixels of 32 bits: pixel, ``gx`` and ``gy``)
   * - Inverse Hessians and starting flows
     - ``fakeram_256x64``
     - 1
     - Two tiles of 64 patches, two words each
   * - Output queue
     - ``fakeregfile_128x64``
     - 1
     - Two pixels' flow a word, written by the vote and read by the write manager
   * - Patch state
     - flops
     - 16 entries
     - 96 bits an entry, given below; entry ``p mod 16`` holds patch ``p`` of the level

The patch register file has three read ports and two write ports, each read taking one cycle with bypass from a
write in the same cycle. Every bit of an entry is read in every iteration of its patch.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Written by
     - Read by
   * - 31:0
     - Flow ``v`` and ``u``
     - Load, and the flow write of every iteration
     - The warp address at cycle 0 (port 0) and the flow update (port 2)
   * - 79:32
     - Inverse Hessian ``m22``, ``m12`` and ``m11``
     - Load
     - The solve (port 1)
   * - 85:80
     - Inverse Hessian shift
     - Load
     - The solve (port 1)
   * - 95:86
     - Window origin modulo 128: line (7 bits) and word across (3 bits)
     - Load
     - The warp address at cycle 0 (port 0), for the window clamp of cycle 2

The iteration count, the clamp flag and the offset of the patch in its window belong to the three slots of patches
in flight rather than to the entries. The issue decision reads the iteration count one cycle before the register
file could return it, and the clamp flag is set by the warp 10 cycles into an iteration, so both stay in the slots.
The error ``E`` of the last iteration goes with the final flow straight to the vote.

On a bank conflict between the lanes and the window fill, the lanes win and the fill word waits in its buffer. The
macros' ``ce_in`` and write enables are held low while ``scan_en`` is 1.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 842 ps
     - Everything except the configuration unit
   * - ``cfg_clk``
     - 1,684 ps
     - ``ofe_cfg``: AXI4-Lite port, registers and interrupt

The SoC divides ``clk`` by two in the same PLL and delivers both clocks edge-aligned at the block's pins, which sit
together at the middle of the south edge. The crossing between the two domains is synchronous and fully timed, and
has no synchronizer. Because the two pins come from separate branches of the SoC's clock tree, their rising edges may
differ by up to 30 ps either way, and every path between the domains is timed with that much more setup and hold
uncertainty (55 ps and 38 ps in place of 25 ps and 8 ps). The SoC must keep its pin-to-pin skew within that bound.
Both trees are built to the same insertion delay. The configuration unit sends START, STOP and
the status clears as pulses one ``cfg_clk`` cycle long, whose rising edge the core detects, and the core returns its
status as levels. The sequencer's four edge detectors (``start_seen``, ``stop_seen``, ``clear_done_seen`` and
``clear_err_seen``) have no reset and follow their pulses at every ``clk`` edge, the core reset included. A pulse
first sampled on the first edge after the core reset is therefore taken, and one already high when the reset ends
has been seen and is lost (interface description, Resets). The sequencer is idle in reset, so a START edge during the
core reset still opens the clock gate of the job copy, which then takes the configuration registers. This has no
visible effect, because the next START that is taken copies them again. The configuration unit's pulses, like its
other registers with a reset, are known from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls, when its registers
take their reset values, and the detectors are known one ``clk`` edge later. Before that, at power-up and after scan
test, a pulse can be high or unknown, and the core would take it as a false command once it has left reset. The SoC
must therefore hold ``rst_n`` low long enough after ``cfg_rst_n`` falls that the pulses are known first (interface
description, Resets). In releases 1.0 to 1.3 the detectors were reset high, so a pulse first sampled on the first edge
after the core reset was lost as well.

Port budgets count from the mean clock arrival at the registers, so the insertion delay is not charged to them. The
port registers are kept within 30 ps of that mean, and the hand-off Liberty and the integration notes give the
insertion delay for the SoC to balance against.

The SRAM macros have one typical timing and power view. The constraints time them at every corner with that view and
10% of derate each way, so the slack of every path that starts or ends at a macro, the macros' power, the block's
power on the workload and the static IR drop are estimates.

Clock gating
~~~~~~~~~~~~

The block's power on the workload must be at most 78.8 mW at the typical corner, 15% below the 92.7 mW of release
1.0, as the sign-off command computes it. That figure adds the 28 mW that the requirements assume for the nine macros
to the power of their Liberty views, whose only dynamic energy is 1.345 pJ on each edge of a clock pin, drawn whether
or not the macro is enabled. The ten macro clock pins (the output queue has two) thus take
10 x 2 x 1.345 pJ x 1.188 GHz = 31.96 mW, of the macros' 33.4 mW, and the 14,722 registers take 15.6 mW, 9.1 mW of
it on the 5,860 registers of the ungated core clock (run r14). Both figures are estimates, because the macros' views
are placeholders.

Every clock gate is the kit's integrated clock-gating cell behind ``ofe_clock_gate``, with its test enable on
``scan_en``, so that every flop still shifts. A register behind a gate loads on every edge that the gate passes, so
the gate's enable is exactly the register's load condition, and a register with a synchronous reset has the reset
in its enable. The gates of release 1.0 cover the lanes, the template unit, the vote, the fetch buffers and the
write of each register-file entry.

Each macro wrapper gates the macro's clock pin with the macro's own enable, so that an idle macro sees no edge. The
same signal drives the gate and the macro's enable pin, and is held low while ``scan_en`` is 1 as before. The output
queue has one gate on its write clock, enabled by the write, and one on its read clock, enabled by the read. Because
a macro holds its read data while it is not enabled, a macro that gets no edge behaves exactly as one that gets an
edge with its enable low. The queue never writes the entry that it reads in the same cycle, because an entry is
reserved again only in the cycle after its read has freed it, so the order of the two gated edges does not matter,
and an assertion in the queue's wrapper checks it. On the workload the enables are active on 11% of the cycles for
the patch memory, 16% for the reference memory, 57% for the template memories, 53% to 54% for the target banks and
23% for each port of the output queue (run r14). The ten pins' duties add up to 4.0, so the gated pins are expected to
take 12.8 mW, 19.1 mW less than before.

The layout moves each macro's gate beside the macro's clock pin, sizes it to ``ICGx4`` and drives it from the
register tree, as the macro's clock buffer was before, so that the macro's clock arrives at about the mean register
latency. The tap is chosen from timed arrivals, not from an estimate of the gate's delay: with the gate placed beside
its pin, the layout connects it in turn to the tree nets whose estimated arrival comes nearest the mean, times the
macro's clock pin at the slow corner for each, and keeps the tap whose arrival is nearest the mean. Each macro's
clock pin must arrive within 10 ps of the mean register arrival at the slow corner on the routed layout, while the
port registers stay within 30 ps of it. At the slow corner that gate takes 70 ps to 85 ps into a macro pin and its wire, and its enable setup is
10 ps to 20 ps longer than the macro's own, so the enable's path loses up to about 105 ps of the 185 ps least enable
slack of release 1.0. The paths from the target banks into the lanes and the register file's read ports keep their
clock arrivals.

The following register groups, which hold their value on most edges, are gated as well. Flags that say whether a
word is valid, the configuration unit's command pulses, the status copies and the interrupt stay on the free clock,
because each of them must also change on edges on which no new value is written.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Enable
   * - Target window
     - Bank read data of each bank pair
     - The pair was read in the cycle before
   * - Skid buffers (AXI4 and AXI4-Lite)
     - Output data word, and skid data word
     - The output word is replaced (or cleared at reset), and a word is accepted
   * - Sequencer
     - Job copy (image size, address high byte, ID, bases and strides of the four levels, seam base)
     - A START edge in the idle state, the core reset included
   * - Sequencer
     - Level bases, strides and sizes, and the top-level flag
     - The level is sized
   * - Configuration unit
     - ``CTRL`` ID field, ``IRQ_EN``, ``IMG_SIZE``, ``ADDR_HI``, ``SEAM_BASE`` and the level registers
     - Reset or a register write
   * - Fetch
     - Reference word and its address
     - A reference word is sent
   * - Fetch
     - Fill word with its line and word
     - A fill word is sent
   * - Write manager
     - Low and high output words
     - The word is taken from the output queue
   * - Scheduler
     - Each entry of the retire queue
     - The entry is written

These groups hold 3,188 registers, which drew 4.3 mW in release 1.0 (run r14), and are expected to save about
3.5 mW with the tree buffers behind their gates. The target window's fill word buffer stays ungated, because its
enable follows the bank arbitration and would leave too little time before a gate. The patch register file's
entries, the template unit's line, product and ring registers, and the vote's row, column, accumulator and
arithmetic registers were gated already.

Resets
------

``rst_n`` resets the core and is the AXI4 port's ARESETn, and ``cfg_rst_n`` resets the configuration unit and is the
AXI4-Lite port's ARESETn. Each is asserted asynchronously and released through a two-flop synchronizer in its own
domain. These four flops are the only flops with an asynchronous reset, because no ASAP7 scan flop has one, and they
stay off the scan chains. Every other flop has a synchronous reset or none.

Each synchronizer's output passes through two plain flops, which are scan flops like the rest, and the second of
them drives every synchronous reset of the domain. The pin falls at any time in the clock cycle, so a reset taken
straight from the synchronizer could reach some registers one edge before others (a job's START seen while part of
its registers is already cleared). Static timing does not time that asynchronous path, and a zero-delay simulation
resets every register at once. Through the two flops the reset asserts and releases on timed paths of one cycle,
and the first of them resolves a pin that falls close to an edge. The synchronizer holds its output low for at least
two edges after the pin rises, so a pin held low across one rising edge is enough to reset the domain.

The handshake outputs of each port are gated with the synchronizer's output and with the second plain flop, so a
port closes as soon as its pin falls and opens only after the registers behind it have left reset. With
``test_mode`` at 1 the pins reach the resets and the gates directly. The interface description (Resets) gives the
edge counts and the shortest reset pulse.

Busy, done and error are sticky levels in the core, cleared by the next START or a W1C write. The configuration
domain derives ``STATUS`` and ``irq`` from them, so that neither a single-cycle event nor a configuration reset can
lose a completion. What each reset does alone is given in the interface description (Resets).

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 842 ps, ``cfg_clk`` 1,684 ps
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``cfg_clk`` 10 ns from the tester
     - ``test_mode`` = 1, ``scan_en`` = 1

Every flop except the four reset-synchronizer flops is a scan flop. There are 16 chains: chains 0 to 14 on ``clk``,
balanced by length, and chain 15 on ``cfg_clk``. No chain mixes clocks, and none ends on a synchronizer's first
stage. ``test_mode`` bypasses the reset synchronizers. The clock gates (Clock gating) pass every edge while
``scan_en`` is 1. Every macro's chip enable and write enable are held low while ``scan_en`` is 1, so that shifting
never writes a memory.

Size
----

The plan of record estimated 52,000 placed cells. The first synthesis at the slow corner gave 69,807 cells with
eight lanes (14,579 of them registers), and placement about 73,000. The iteration loop takes about 27,000 of them, and
the template unit, the vote and the fetch unit are each close to twice their planned share. Four lanes would save
about 6,000 cells in the lanes, reduction and scheduler, which leaves the block near 62,000 cells, still far from the
plan, while it would break the 24-cycle loop and double the tile time. ``LANES`` therefore stays at 8, and the planned
size of the block is corrected to about 72,000 placed cells.

Floorplan
---------

The block is a 1.5:1 landscape die, sized for 54% starting utilization, where utilization counts the standard
cells of the scan netlist (each flop counted at the size of its scan twin) and the macros over the core area. At the
RTL freeze the scan netlist had 10,972 um2 of cells and the nine macros take 11,118 um2, so the core was
22,090 / 0.54 = 40,900 um2. The outline was fixed then and no longer follows the netlist. The die is
253.53 x 169.02 um, exactly 1.5:1 (626 rows by 4,695 sites) and 42,852 um2. The core runs from (2.484, 2.16) to
(251.046, 166.86) um, 248.562 x 164.70 um or 40,938 um2, with margins of 46 sites at the sides and 8 rows at the top
and bottom. No other 1.5:1 die on the row and site grid keeps that core within 42,900 um2. A change that adds cells
raises the utilization instead of growing the die, and the floorplan stops above 57%.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - Configuration unit and sequencer, beside the AXI4-Lite pins
   * - North band, west to east
     - Reference memory, the two template buffers stacked, then the two target bank pairs, each pair mirrored about a
       12 um channel that holds its read registers and aligner
   * - Under the target banks
     - Warp address, lanes and reduction
   * - Middle east
     - Register-file fence, between the warp address logic to its west and the solver to its east
   * - South-east
     - Patch memory and output queue
   * - South band
     - Fetch unit and the AXI4 skid buffers along the AXI4 pins, with the clock pins at the middle
   * - North-east corner
     - 20 x 20 um keep-out for the SoC's process and temperature monitor: placement blockage, routing blockage on M1
       to M4

Every macro has its pins on one long edge on M4, and each is turned so that its pins face the logic that uses
them. Macros sit on the core edge or at least 10 um from other macros.

The register-file fence holds the 1,536 storage flops of the patch register file (16 entries of 96 bits) in about
1,350 um2, which is 3.3% of the core, against a limit of 10%.

Pins: the AXI4 port takes the south edge with ``clk`` and ``cfg_clk`` at its middle, the AXI4-Lite port, ``irq``, the
resets and the test controls take the west edge, and the scan data pins take the north edge west of the keep-out.

The power grid has M1 and M2 rails, M5 straps (0.12 um every 5.4 um) and M6 straps (0.288 um every 5.4 um) over the
cells and macros, M7 straps (0.544 um every 13.5 um), and an M8 and M9 mesh (2.0 um every 13.5 um) over the whole
core, which carries no signal. Each layer alternates VDD and VSS at half its pitch and crosses the layer below, so
every M6 strap meets an M7 strap of its net every 13.5 um. The output queue's register file, the macro with the
highest current on the smallest width, has its own M5 straps every 1.35 um. The core M5 straps start 2.66 um from the
core edge, so that no strap covers only the end of a macro's M4 supply bar, where no via would fit. The block's
supply pins are its M9 straps. The SoC's bumps are assumed on a 54 um grid for each rail, over a 16 um pad on one M9
strap each, at x = 7.484 + 54k um for VSS and 27.734 + 54k um for VDD, in rows centred at y = 30, 84 and 138 um.
Signals route on M2 to M7. The static IR drop must stay within 3% of the supply on each rail, at the typical corner
with 4 mW in each ``fakeram_256x128`` and 2 mW in each other macro.

SLVT cells may be at most 25% of the cells. Synthesis maps to LVT and RVT, and timing repair may use SLVT under
that cap.

Spare cells
~~~~~~~~~~~

The block carries spare cells for fixes made in the metal layers after tape-out. They are placed in groups, each
with the cells that such fixes use, all RVT, the flavor of most of the design's cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - Two-input NAND, NOR, AND and OR
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - one each
   * - Inverters and buffers, two strengths each
     - ``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``
     - one each
   * - 2:1 multiplexer
     - ``AO22x1``, which with a spare inverter on its select makes the multiplexer, because the kit has no
       multiplexer cell
     - one
   * - Exclusive OR, AND-OR-invert, OR-AND-invert
     - ``XOR2x1``, ``AOI21x1``, ``OAI21x1``
     - one each
   * - Flops, the scan flop that the design uses
     - ``SDFHx1``
     - two
   * - Tie cells that hold the inputs, one low and one high
     - ``TIELOx1``, ``TIEHIx1``
     - one each

A group fills about 4.4 um of two adjacent rows (2.0 um2 of cells). Every input of a spare, the flops' clock, data,
scan-in and scan-enable included, is tied by one of its group's two tie cells, each loading 16 pins: the first row's
inputs low and the second row's high, so that a fix finds both constants in the group. Every output is left open.
Each cell is named ``spare_<group>_<kind>`` (for instance ``spare_g017_nand2``, ``spare_g017_tie_lo``), and its tie
nets ``spare_<group>_lo`` and ``spare_<group>_hi``, so that a script finds them by name. The spares are marked
do-not-touch, so that timing repair neither sizes nor removes them. The spares' leakage is in the power figure:
0.16 uW in run r18.

The spare flops are not on the scan chains. With its clock tied, a spare flop is no clock sink: it loads no clock
tree and draws no clock power, and shifting through it would need a clock that a spare must not have. A fix that
takes a spare flop connects its clock to a leaf net of the same gated or ungated clock as the registers that the fix
joins, never to the nearest leaf of another gate, and its data pin to the fix's logic, and is timed for hold at the
fast corner like any change. Its scan enable stays tied, so the used flop is not scanned and the chain lengths stay
as they are; the fix lists its used spares, and the spare check is given that list. A metal-only fix flow (keeping
the base layers and checking that only metal changed) is not part of this release. The scan shift check and the
equivalence proof read the spare flops by what they are, flops with a tied clock, not by their names.

The groups are placed by script after global placement and before detailed placement, on a 25 um grid over the
standard-cell area, so that every standard cell of the design has a whole group within about 20 um, measured straight from the cell's
centre to the group's outline (a grid point is at most 17.7 um from any point of its square; a fix's wires, routed
across and along, may be up to 1.4 times that). Where the placed cells are dense, which is where the lanes, the
solver, the vote, the scheduler and the fetch unit sit, a window of 25 um by 25 um around a grid point whose cell
area exceeds 55% of its free sites gets a second group, 12.5 um from the first. Global placement spreads cells to
a target density of 62%, so the windows of the dense units lie between 55% and 62% and the rest below; the count of
dense windows depends on the placement, which repeats exactly at a fixed thread count. No group sits on a macro or its
halo, in the register-file fence or in the north-east keep-out: a grid point that falls there has no group, and the
script then adds a group at the nearest free rows wherever a cell would still be farther than 19 um from one, which
leaves 1 um for the moves of detailed placement. The groups are fixed in place before detailed placement, so that no
later stage moves them. The routed layout of release 1.2 (run r18) has 75 groups: 53 on the grid, 23 of them in
dense windows, and 22 added for reach; 1,200 cells (1,050 spares and 150 tie cells) in 152.0 um2, 0.4% of the core.
The farthest functional cell, a storage flop at the register-file fence's centre, is 18.7 um from a group. The routed layout's listing of each group's cells
and place is a hand-off file (``make spare-list``), and a project check (``make spare-check``) proves that every
spare input is tied, every output open, every group whole and in place, and that no functional cell is farther than
20 um from a group.

Decoupling and fill
~~~~~~~~~~~~~~~~~~~

After routing, the free sites are filled with the kit's decoupling cells (``DECAPx10`` down to ``DECAPx1``) wherever
one fits, widest first, and with filler cells in gaps of fewer than four sites. The fill command takes each gap's
threshold flavor from the cell to its left, and the clock buffers and macro gates are LVT and many lane gates SLVT,
so the decoupling cells are listed in all three flavors; otherwise the rows beside them would get filler only. The
rows beside the clock gates, the clock tree's last stages, the macro gates and the lanes are thus filled with
decoupling cells as the rest are. The kit's Liberty has no view of the decoupling cells, so it gives them neither
capacitance nor leakage, and sign-off's power figure counts no leakage for them. Their leakage and capacitance are
estimated apart from the kit's transistor netlists and models (``make decap-spice``), and the estimate is reported
with the layout's figures; it is not part of the power goal. The routed layout of release 1.2 (run r18) has
64,183 decoupling cells in 13,754 um2, 46% of the standard-cell area, and 42,161 filler cells in 877 um2; the
estimate gives them about 220 pF and 0.7 uW of leakage at the typical corner. Timing repair on the routed layout removes them with the fillers and fills again after its changes. No
sign-off check reads dynamic voltage drop, so no figure is claimed for what the decoupling cells gain; the static
drop is measured as before.

Fixes in the metal layers
-------------------------

A fault found after tape-out is fixed in the metal layers alone where the spare cells reach it. The layout of the
release that taped out is the base of the fix: its RTL, testbench and flow scripts stay as they are, so that the
flow rebuilds the base exactly, and the fix is a change on that database that leaves every cell, tap, filler and
decoupling cell where it is. Release 1.3 is the first such fix, on the base of release 1.2. It adds the
identification register, below, and closes the testbench's open cases.

Identification register
~~~~~~~~~~~~~~~~~~~~~~~

``ID`` at offset 0x01C reads a fixed value that tells software which block and which hardware release it drives:
the block code 0x00FE in bits 31:16, the major release in bits 15:8 and the minor release in bits 7:0, so release
1.4 reads 0x00FE0104. Release 1.3, which added the register, reads 0x00FE0103. The register is read-only and holds
no state: it is the same constant in every cycle, through
every reset, and it needs no flop. A write to it gets OKAY and changes nothing, as a write to the other read-only
register, ``CLAMP_COUNT``, does. The offsets beside it keep their responses: 0x018 is ``CLAMP_COUNT``, and 0x020 to
0x03C stay unlisted and answer SLVERR. The interface description (Registers) gives the field table.

In the RTL the register is one more word of the configuration unit's read decode. In the base layout the same
function is made of spare gates between the registered AXI4-Lite addresses and the two response buffers:

- A read select that is 1 when the registered read address is word 7 (offset 0x01C), built from the decode terms
  that the base already has (address bits 0 and 1 both set, bits 3 and 4 clear, bits 6 to 9 clear) and address bits
  2 and 5.
- For each bit of the value that is 1 (ten bits in release 1.3), an OR of that data bit with the read select, at
  the read response buffer's input. All loads of the data bit's net move to the OR, the hold buffer before the skid
  register included, so that the output register and the skid register see the same word. Every other read of word
  7 gave zero data before, so the OR sets exactly the value's bits.
- The read response's error bit (bit 1) ANDed with the inverse of the read select.
- For the write response, the error bit's own gate, an OAI22 whose one side is already true for word 7, takes word
  7 into its other side through one AND-OR spare.

A spare OR is an ``OR2x2``, an ``AO22x1`` whose second inputs are tied high, or an ``AOI21x1`` or ``OAI21x1`` with
one input tied and a spare inverter after it, so that the ten ORs find cells in the five groups around the
configuration unit's response buffers.

A later fix in the metal layers sets another release in the same way. A bit that rises takes one more OR on a spare
near the read response buffer, fed by the existing read select. A bit that falls gives its OR back: the data net's
loads return to the data net, the OR's inputs return to its group's ties and its output is left open, so that the cell
is free again. Neither change touches a base layer. After release 1.3 the five groups nearest the configuration unit
can still make nine ORs, from an ``OR2x2``, an ``AO22x1`` or an AOI or OAI with an inverter, so a release that raises
more bits than that reaches farther groups; the next release that changes every layer should give each bit of
``MAJOR`` and ``MINOR`` its own tie cell, so that a release change is one connection a bit.

Flow of a fix
~~~~~~~~~~~~~

The fix starts from the base layout rebuilt by the frozen flow at 8 threads, the count at which the release was
built (placement repeats exactly only at a fixed count), and first shows it equal to the released one: the SHA-256
checksums of its final DEF and netlist must equal those of the release run of the base, which are committed with
the fix. The GDS is not compared byte for byte, because it carries the date of its writing; it is streamed from the
DEF. The RTL and testbench changes are patches that the build applies to a copy of the frozen sources. The changed
RTL is synthesized with the frozen synthesis script, and this netlist is the reference of the fix. The equivalence
checker compares the base's final netlist with the reference: the compare points that differ (the registers whose
next state changed) name the logic of the change.

The change itself is written as a short list of gates of the spare kinds, with their inputs named by existing nets
and their outputs by the existing pins that they are to drive. A mapping script that every fix reuses takes each
gate to the free spare of its kind (a NAND, NOR, AND, OR, AND-OR, exclusive OR, AOI, OAI, inverter or buffer, by the
spare list's names) that lies nearest to the box around the pins that it joins, and among equals nearest to their
centre, so that it adds the least wire. It frees the spare's inputs from its group's tie nets, connects its inputs
and output, and moves the named loads. Where that spare lies more than 40 um outside the box, the script stops and
names the gate, and the fix is then out of the spares' reach.

Only the nets whose pins changed are routed again, and every other net keeps its wires. A net that only gains a pin
keeps its wires and gains a branch. A net that loses a pin loses its wires and is routed again, because a wire left
on the lost pin would join it to the new net. The global router gets no room above M4 for the fix's routes, but
the detailed router may still step onto M5 and M6, and the nets that lose pins had wires up to M6 in the base, so
the masks of the fix are measured rather than chosen: sign-off's frozen check compares the fix's layout with the
base and passes only if no cell is added, removed, moved or resized, fill included, the ports, pins, pin order and
outline are kept, and the layers that the fix leaves alone are kept. Release 1.3 changes M1 to M6 and the vias V1 to
V5, and keeps M7 to M9 and V6 to V8. Timing is signed off on the fixed layout as on any layout, with the equivalence
proof and the comparison with the RTL reading its netlist. A hold or transition miss that the fix causes is repaired
by a spare buffer or by wire alone.

The used spares are listed by the mapping script. The spare check holds the free spares to the rules of Spare cells
and requires each listed spare to have a connected output and no other spare to have one; the spare listing marks
used spares. The reach rule still measures to every group, used cells and all. A fix that needs a
flop takes a spare flop as Spare cells says. Release 1.3 needs none: the identification register holds no state.
