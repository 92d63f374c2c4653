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

You give the width and height of level 1 (``W1``, ``H1``), and the engine derives the other levels by halving with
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
``q = floor(2^30 / dn)``. ``q`` lies in ``2^14 + 1 .. 2^15``, and ``1 / d`` is close to ``q * 2^-(p + 15)``. The
hardware computes ``q`` by restoring division, one or more quotient bits a cycle.

Patches
~~~~~~~

The patches of a level form one grid of stride 4. Patch ``(I, J)`` of the level, with patch row ``I`` in
``0 .. 8 TY(l) - 1`` and patch column ``J`` in ``0 .. 8 TX(l) - 1``, covers the 8x8 pixels from
``(X0, Y0) = (4 J - 2, 4 I - 2)`` to ``(X0 + 7, Y0 + 7)``. Tile ``(tx, ty)`` owns the 64 patches with
``I = 8 ty + i`` and ``J = 8 tx + j``, for ``i`` and ``j`` in ``0 .. 7``. The patch number within the tile is
``8 i + j``. Every pixel is covered by four patches, except the two outermost pixel lines of each image side, which
are covered by two (one at a corner).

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
positive ``s`` and ``x * 2^-s`` otherwise. Then

- ``m11 = rshr(C' qd, 16)``, ``m12 = rshr(-B' qd, 16)``, ``m22 = rshr(A' qd, 16)``,
- ``sh = pd - k + 10``, which lies in ``17 .. 33``.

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
- ``u = sat16(u - du)``, ``v = sat16(v - dv)``.

The factor of 8 between the scale of the residual and gradients and that of the flow is folded into ``sh``. The error
of the patch is that of its fourth iteration, ``E = rshr(ea, 4)``, 14 bits unsigned, measured before the fourth
update. A patch counts as clamped if any row of any of its iterations was clamped in ``x`` or ``y``.

Vote
~~~~

Each patch gets a weight from its error: with ``d = E + 512``, ``p = msb(d)`` and ``q`` the reciprocal of ``d``,
``wt = rshr(q, p - 9)``. The weight lies in ``996 .. 32,768``, and a patch with a smaller error has the larger
weight.

The output flow of pixel ``(x, y)`` is the weighted mean over the patches that cover it. Pixels fall into blocks of
4x4 that share their patches: block ``(BI, BJ) = (floor((y + 2) / 4), floor((x + 2) / 4))`` is covered by the patches
with ``I`` in ``{BI - 1, BI}`` and ``J`` in ``{BJ - 1, BJ}`` that exist on the level. With ``S = sum wt``,
``Nu = sum wt u``, ``Nv = sum wt v``, ``ps = msb(S)`` and ``qs`` the reciprocal of ``S``:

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

- ``wx = clamp(16 rshr(32 tx - 32 + mu, 4), 0, max(0, W16 - 96))``,
- ``wy = clamp(32 ty - 32 + mv, 0, max(0, H(l) - 96))``.

The window starts on a whole 16-pixel word across. Warped reads are clamped to it as given under Iterations, so
a tile searches about 29 pixels each way around the motion of the coarser level.
