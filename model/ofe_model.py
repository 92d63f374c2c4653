#!/usr/bin/env python3
# Schorl-OFE reference model

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Register offsets
IMG_SIZE = 0x00C
ADDR_HI = 0x010
SEAM_BASE = 0x014
LEVELS = (1, 2, 3, 4)


def ref_base_offset(level):
    return 0x040 + 0x20 * (level - 1)


def tgt_base_offset(level):
    return 0x044 + 0x20 * (level - 1)


def flow_base_offset(level):
    return 0x048 + 0x20 * (level - 1)


def stride_offset(level):
    return 0x04C + 0x20 * (level - 1)


TILE = 32
PATCH = 8
PATCH_STEP = 4
ITERATIONS = 4
WINDOW = 96
OVERHANG = 16
ADDRESS_MASK = (1 << 40) - 1


# Integer operations of the datapath

def _as_int(x):
    if np.ndim(x) == 0:
        return int(x)
    return x


def rshr(x, n):
    x = np.asarray(x, dtype=np.int64)
    n = np.asarray(n, dtype=np.int64)
    if np.any(n < 0):
        raise ValueError("rshr needs a shift of 0 or more")
    half = np.where(n > 0, np.left_shift(np.int64(1), np.maximum(n - 1, 0)), 0)
    magnitude = np.right_shift(np.abs(x) + half, n)
    return _as_int(np.where(x < 0, -magnitude, magnitude))


def sat(x, bits):
    limit = 1 << (bits - 1)
    return _as_int(np.clip(np.asarray(x, dtype=np.int64), -limit, limit - 1))


def sat16(x):
    return sat(x, 16)


def msb(x):
    x = np.asarray(x, dtype=np.int64)
    if np.any(x <= 0):
        raise ValueError("msb needs a positive value")
    position = np.zeros(x.shape, dtype=np.int64)
    for bit in range(1, 63):
        position += np.right_shift(x, bit) > 0
    return _as_int(position)


def reciprocal(d):
    d = np.asarray(d, dtype=np.int64)
    p = np.asarray(msb(d), dtype=np.int64)
    down = np.right_shift(d, np.maximum(p - 15, 0))
    up = np.left_shift(d, np.maximum(15 - p, 0))
    normalized = np.where(p >= 15, down, up)
    q = (np.int64(1) << 30) // normalized
    return _as_int(q), _as_int(p)


def nsh(x, s):
    x = np.asarray(x, dtype=np.int64)
    s = np.asarray(s, dtype=np.int64)
    shifted = np.asarray(rshr(x, np.maximum(s, 0)), dtype=np.int64)
    scaled = x * np.left_shift(np.int64(1), np.maximum(-s, 0))
    return _as_int(np.where(s > 0, shifted, scaled))


def ceil_div(a, b):
    return -(-a // b)


# Job configuration

@dataclass
class LevelConfig:
    level: int
    width: int
    height: int
    ref_base: int
    tgt_base: int
    flow_base: int
    image_stride: int
    flow_stride: int

    @property
    def tiles_x(self):
        return ceil_div(self.width, TILE)

    @property
    def tiles_y(self):
        return ceil_div(self.height, TILE)


@dataclass
class JobConfig:
    width: int
    height: int
    addr_hi: int
    seam_base: int
    levels: dict

    def address(self, base, offset):
        return ((self.addr_hi << 32) + base + offset) & ADDRESS_MASK


def level_sizes(width, height):
    sizes = {1: (width, height)}
    for level in LEVELS[1:]:
        w, h = sizes[level - 1]
        sizes[level] = (ceil_div(w, 2), ceil_div(h, 2))
    return sizes


def decode_registers(registers):
    value = {offset: registers.get(offset, 0) & 0xFFFFFFFF for offset in range(0, 0x100, 4)}
    width = value[IMG_SIZE] & 0xFFF
    height = (value[IMG_SIZE] >> 16) & 0xFFF
    if width == 0 or height == 0:
        raise ValueError(f"image size {width}x{height} is empty")
    sizes = level_sizes(width, height)
    levels = {}
    for level in LEVELS:
        stride = value[stride_offset(level)]
        config = LevelConfig(
            level=level,
            width=sizes[level][0],
            height=sizes[level][1],
            ref_base=value[ref_base_offset(level)] & 0xFFFFFFF0,
            tgt_base=value[tgt_base_offset(level)] & 0xFFFFFFF0,
            flow_base=value[flow_base_offset(level)] & 0xFFFFFFF0,
            image_stride=stride & 0xFFF0,
            flow_stride=(stride >> 16) & 0xFFF0,
        )
        if config.image_stride < config.width:
            raise ValueError(f"level {level}: image stride {config.image_stride} is below the width {config.width}")
        if config.flow_stride < 4 * config.width:
            raise ValueError(f"level {level}: flow stride {config.flow_stride} is below {4 * config.width}")
        levels[level] = config
    return JobConfig(width=width, height=height, addr_hi=value[ADDR_HI] & 0xFF,
                     seam_base=value[SEAM_BASE] & 0xFFFFFFF0, levels=levels)


# Memory access

def _check_range(memory, address, length):
    if address + length > len(memory):
        raise IndexError(f"access of {length} bytes at 0x{address:x} lies outside the memory image")


def read_image(memory, job, base, level):
    config = job.levels[level]
    image = np.zeros((config.height, config.width), dtype=np.int64)
    for y in range(config.height):
        start = job.address(base, y * config.image_stride)
        _check_range(memory, start, config.width)
        image[y] = memory[start:start + config.width]
    return image


def read_flow(memory, job, level):
    config = job.levels[level]
    flow = np.zeros((config.height, config.width, 2), dtype=np.int64)
    for y in range(config.height):
        start = job.address(config.flow_base, y * config.flow_stride)
        _check_range(memory, start, 4 * config.width)
        words = memory[start:start + 4 * config.width].view("<i2").reshape(config.width, 2)
        flow[y] = words
    return flow


def write_flow(memory, job, level, flow):
    config = job.levels[level]
    for y in range(config.height):
        start = job.address(config.flow_base, y * config.flow_stride)
        _check_range(memory, start, 4 * config.width)
        memory[start:start + 4 * config.width] = flow[y].astype("<i2").reshape(-1).view(np.uint8)


# Level computation

@dataclass
class LevelResult:
    level: int
    width: int
    height: int
    tiles_x: int
    tiles_y: int
    flow: np.ndarray
    clamped_patches: int
    seam: dict
    patch: dict = field(default_factory=dict)
    tile: dict = field(default_factory=dict)
    block: dict = field(default_factory=dict)


def _clamped(image, x, y):
    height, width = image.shape
    return image[np.clip(y, 0, height - 1), np.clip(x, 0, width - 1)]


def run_level(level, reference, target, start_above):
    height, width = reference.shape
    tiles_x = ceil_div(width, TILE)
    tiles_y = ceil_div(height, TILE)
    rows = 8 * tiles_y
    columns = 8 * tiles_x
    patch_i = np.arange(rows).reshape(rows, 1)
    patch_j = np.arange(columns).reshape(1, columns)
    x0 = np.broadcast_to(PATCH_STEP * patch_j - 2, (rows, columns))
    y0 = np.broadcast_to(PATCH_STEP * patch_i - 2, (rows, columns))
    offsets = np.arange(PATCH)

    # Template pixels and gradients
    pixel_x = x0[:, :, None, None] + offsets[None, None, None, :]
    pixel_y = y0[:, :, None, None] + offsets[None, None, :, None]
    template = _clamped(reference, pixel_x, pixel_y)
    gx = _clamped(reference, pixel_x + 1, pixel_y) - _clamped(reference, pixel_x - 1, pixel_y)
    gy = _clamped(reference, pixel_x, pixel_y + 1) - _clamped(reference, pixel_x, pixel_y - 1)

    # Hessian
    hxx = np.sum(gx * gx, axis=(2, 3))
    hyy = np.sum(gy * gy, axis=(2, 3))
    hxy = np.sum(gx * gy, axis=(2, 3))
    a = hxx + 256
    c = hyy + 256
    b = hxy
    det = a * c - b * b

    # Inverse Hessian as mantissas and a shift
    qd, pd = reciprocal(det)
    k = msb(np.maximum(a, c))
    a_norm = nsh(a, k - 14)
    b_norm = nsh(b, k - 14)
    c_norm = nsh(c, k - 14)
    m11 = sat16(rshr(c_norm * qd, 16))
    m12 = sat16(rshr(-b_norm * qd, 16))
    m22 = sat16(rshr(a_norm * qd, 16))
    sh = pd - k + 10

    # Starting flows
    if start_above is None:
        u = np.zeros((rows, columns), dtype=np.int64)
        v = np.zeros((rows, columns), dtype=np.int64)
    else:
        above_height, above_width = start_above.shape[:2]
        sample_x = np.clip(2 * patch_j + 1, 0, above_width - 1)
        sample_y = np.clip(2 * patch_i + 1, 0, above_height - 1)
        u = sat16(2 * start_above[sample_y, sample_x, 0])
        v = sat16(2 * start_above[sample_y, sample_x, 1])
    start_u = u.copy()
    start_v = v.copy()

    # Window placement per tile
    tile_u = u.reshape(tiles_y, 8, tiles_x, 8).sum(axis=(1, 3))
    tile_v = v.reshape(tiles_y, 8, tiles_x, 8).sum(axis=(1, 3))
    mu = np.asarray(rshr(tile_u, 12))
    mv = np.asarray(rshr(tile_v, 12))
    tile_x = TILE * np.arange(tiles_x).reshape(1, tiles_x)
    tile_y = TILE * np.arange(tiles_y).reshape(tiles_y, 1)
    width16 = 16 * ceil_div(width, 16)
    wx = np.clip(16 * np.asarray(rshr(tile_x - 32 + mu, 4)), -OVERHANG, max(-OVERHANG, width16 + OVERHANG - WINDOW))
    wy = np.clip(tile_y - 32 + mv, -OVERHANG, max(-OVERHANG, height + OVERHANG - WINDOW))
    patch_wx = np.repeat(np.repeat(wx, 8, axis=0), 8, axis=1)
    patch_wy = np.repeat(np.repeat(wy, 8, axis=0), 8, axis=1)

    # Iterations
    clamped = np.zeros((rows, columns), dtype=bool)
    history = []
    column_offsets = offsets[None, None, None, :]
    for iteration in range(ITERATIONS):
        ui = np.right_shift(u, 6)
        fx = np.bitwise_and(u, 63)
        vi = np.right_shift(v, 6)
        fy = np.bitwise_and(v, 63)
        xs = x0 + ui
        ys = y0[:, :, None] + offsets[None, None, :] + vi[:, :, None]
        xc = np.clip(xs, patch_wx, patch_wx + 87)
        yc = np.clip(ys, patch_wy[:, :, None], patch_wy[:, :, None] + 94)
        clamped |= (xs != xc) | np.any(ys != yc, axis=2)

        # Bilinear warp and residual
        read_x = xc[:, :, None, None] + column_offsets
        read_y = np.broadcast_to(yc[:, :, :, None], read_x.shape[:2] + (PATCH, PATCH))
        weight_y = fy[:, :, None, None]
        weight_x = fx[:, :, None, None]
        top_left = _clamped(target, read_x, read_y)
        top_right = _clamped(target, read_x + 1, read_y)
        bottom_left = _clamped(target, read_x, read_y + 1)
        bottom_right = _clamped(target, read_x + 1, read_y + 1)
        a0 = (64 - weight_y) * top_left + weight_y * bottom_left
        a1 = (64 - weight_y) * top_right + weight_y * bottom_right
        b0 = np.asarray(rshr(a0, 2))
        b1 = np.asarray(rshr(a1, 2))
        warped = np.asarray(rshr((64 - weight_x) * b0 + weight_x * b1, 6))
        residual = warped - 16 * template

        # Sums and flow update
        bx = np.sum(gx * residual, axis=(2, 3))
        by = np.sum(gy * residual, axis=(2, 3))
        ea = np.sum(np.abs(residual), axis=(2, 3))
        du = np.asarray(rshr(m11 * bx + m12 * by, sh))
        dv = np.asarray(rshr(m12 * bx + m22 * by, sh))
        if iteration == ITERATIONS - 1:
            error = np.asarray(rshr(ea, 4))
        u = np.asarray(sat16(u - du))
        v = np.asarray(sat16(v - dv))
        history.append(dict(fx=fx, fy=fy, xs=xs, ys=ys[:, :, 0], xc=xc, yc=yc[:, :, 0], bx=bx, by=by, ea=ea,
                            du=du, dv=dv, u=u.copy(), v=v.copy(), residual=residual))

    # Patch weights
    q, p = reciprocal(error + 512)
    weight = np.asarray(rshr(q, np.asarray(p) - 9))

    # Vote over 4x4 blocks
    block_rows = (height + 1) // 4 + 1
    block_columns = (width + 1) // 4 + 1
    covered_rows = min(rows, block_rows)
    covered_columns = min(columns, block_columns)
    padded = np.zeros((3, block_rows + 1, block_columns + 1), dtype=np.int64)
    padded[0, 1:covered_rows + 1, 1:covered_columns + 1] = weight[:covered_rows, :covered_columns]
    padded[1, 1:covered_rows + 1, 1:covered_columns + 1] = (weight * u)[:covered_rows, :covered_columns]
    padded[2, 1:covered_rows + 1, 1:covered_columns + 1] = (weight * v)[:covered_rows, :covered_columns]
    sums = padded[:, :-1, :-1] + padded[:, 1:, :-1] + padded[:, :-1, 1:] + padded[:, 1:, 1:]
    total, sum_u, sum_v = sums
    qs, ps = reciprocal(total)
    out_u = np.asarray(sat16(rshr(sum_u * qs, np.asarray(ps) + 15)))
    out_v = np.asarray(sat16(rshr(sum_v * qs, np.asarray(ps) + 15)))
    pixel_block_y = (np.arange(height) + 2) // 4
    pixel_block_x = (np.arange(width) + 2) // 4
    flow = np.stack([out_u[pixel_block_y][:, pixel_block_x], out_v[pixel_block_y][:, pixel_block_x]], axis=2)

    # Seam rows: the last patch row of every tile
    seam = {}
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            i = 8 * ty + 7
            j = slice(8 * tx, 8 * tx + 8)
            seam[(tx, ty)] = np.stack([u[i, j], v[i, j], weight[i, j]], axis=1)

    result = LevelResult(level=level, width=width, height=height, tiles_x=tiles_x, tiles_y=tiles_y, flow=flow,
                         clamped_patches=int(np.count_nonzero(clamped)), seam=seam)
    result.patch = dict(x0=x0, y0=y0, template=template, gx=gx, gy=gy, hxx=hxx, hyy=hyy, hxy=hxy, a=a, b=b, c=c,
                        det=det, qd=np.asarray(qd), pd=np.asarray(pd), k=np.asarray(k), a_norm=np.asarray(a_norm),
                        b_norm=np.asarray(b_norm), c_norm=np.asarray(c_norm), m11=np.asarray(m11),
                        m12=np.asarray(m12), m22=np.asarray(m22), sh=np.asarray(sh), start_u=start_u,
                        start_v=start_v, history=history, error=error, weight=weight, clamped=clamped)
    result.tile = dict(mu=mu, mv=mv, wx=wx, wy=wy)
    result.block = dict(total=total, sum_u=sum_u, sum_v=sum_v, qs=np.asarray(qs), ps=np.asarray(ps),
                        out_u=out_u, out_v=out_v)
    return result


# Whole job

@dataclass
class JobResult:
    config: JobConfig
    flows: dict
    clamp_count: int
    seam: bytes
    memory: np.ndarray
    levels: dict


def seam_entry_bytes(entries):
    words = np.zeros((8, 4), dtype=np.int64)
    words[:, 0:3] = entries
    return (words & 0xFFFF).astype("<u2").tobytes()


def run_job(registers, memory):
    """Run levels 4 to 1 from register values ({offset: value}) on a memory image whose byte 0 is address 0.

    Returns the flow fields, the clamp count, the seam buffer and the memory image after the job."""
    job = decode_registers(registers)
    memory = np.array(np.frombuffer(bytes(memory), dtype=np.uint8))
    flows = {}
    levels = {}
    clamp_total = 0
    seam_size = 64 * job.levels[1].tiles_x
    seam = bytearray(seam_size)
    start_above = None
    for level in reversed(LEVELS):
        config = job.levels[level]
        reference = read_image(memory, job, config.ref_base, level)
        target = read_image(memory, job, config.tgt_base, level)
        if level < LEVELS[-1]:
            start_above = read_flow(memory, job, level + 1)
        result = run_level(level, reference, target, start_above)
        write_flow(memory, job, level, result.flow)

        # Write the seam rows in tile order
        for ty in range(result.tiles_y):
            for tx in range(result.tiles_x):
                data = seam_entry_bytes(result.seam[(tx, ty)])
                seam[64 * tx:64 * tx + 64] = data
                start = job.address(job.seam_base, 64 * tx)
                _check_range(memory, start, 64)
                memory[start:start + 64] = np.frombuffer(data, dtype=np.uint8)

        flows[level] = result.flow.astype(np.int16)
        levels[level] = result
        clamp_total += result.clamped_patches
    return JobResult(config=job, flows=flows, clamp_count=min(clamp_total, 0xFFFF), seam=bytes(seam),
                     memory=memory, levels=levels)


# Case files

MEMORY_BYTES = 1 << 20
WORD_BYTES = 16


def _data_lines(path):
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            yield line


def read_registers(path):
    tokens = [int(token, 16) for line in _data_lines(path) for token in line.split()]
    registers = {}
    for offset, value in zip(tokens[0::2], tokens[1::2]):
        if offset == 0xFFFFFFFF and value == 0xFFFFFFFF:
            return registers
        registers[offset] = value
    raise ValueError(f"{path}: no end marker")


def read_words(path, digits=32):
    words = {}
    index = 0
    for line in _data_lines(path):
        for token in line.split():
            if token.startswith("@"):
                index = int(token[1:], 16)
                continue
            if len(token) != digits:
                raise ValueError(f"{path}: word {token} is not {digits} hex digits")
            words[index] = int(token, 16)
            index += 1
    return words


def read_memory(path, size=MEMORY_BYTES):
    memory = np.zeros(size, dtype=np.uint8)
    for index, word in read_words(path).items():
        memory[WORD_BYTES * index:WORD_BYTES * (index + 1)] = np.frombuffer(word.to_bytes(16, "little"), np.uint8)
    return memory


class CaseMismatch(AssertionError):
    pass


def compare_case(case, result, expect=None):
    case = pathlib.Path(case)
    if expect is None:
        expect = read_words(case / "expect.hex")
    mask = read_words(case / "mask.hex", digits=4)
    if set(expect) != set(mask):
        raise CaseMismatch(f"{case.name}: expect.hex and mask.hex list different words")
    mismatches = []
    for index in sorted(expect):
        model_word = result.memory[WORD_BYTES * index:WORD_BYTES * (index + 1)].tobytes()
        expected_word = expect[index].to_bytes(16, "little")
        for byte in range(WORD_BYTES):
            if mask[index] >> byte & 1 and model_word[byte] != expected_word[byte]:
                mismatches.append((index, byte, model_word[byte], expected_word[byte]))
    if mismatches:
        index, byte, got, wanted = mismatches[0]
        raise CaseMismatch(f"{case.name}: {len(mismatches)} bytes differ, first at word 0x{index:x} "
                           f"byte {byte}: model 0x{got:02x}, expected 0x{wanted:02x}")


def run_case(case):
    case = pathlib.Path(case)
    registers = read_registers(case / "regs.hex")
    return run_job(registers, read_memory(case / "mem.hex"))


def check_case(case, expect=None):
    result = run_case(case)
    compare_case(case, result, expect)
    return result


# Trace of one tile

def _row(values):
    return " ".join(f"{int(value):6d}" for value in values)


def write_trace(result, level, tx, ty, out):
    lines = []
    lines.append("window placement, every tile of every level")
    lines.append(f"{'level':>5} {'tx':>3} {'ty':>3} {'mu':>6} {'mv':>6} {'wx':>5} {'wy':>5}")
    for lv in reversed(LEVELS):
        tile = result.levels[lv].tile
        for y in range(result.levels[lv].tiles_y):
            for x in range(result.levels[lv].tiles_x):
                lines.append(f"{lv:5d} {x:3d} {y:3d} {int(tile['mu'][y, x]):6d} {int(tile['mv'][y, x]):6d} "
                             f"{int(tile['wx'][y, x]):5d} {int(tile['wy'][y, x]):5d}")
    lines.append("")

    data = result.levels[level]
    if not (0 <= tx < data.tiles_x and 0 <= ty < data.tiles_y):
        raise ValueError(f"level {level} has {data.tiles_x}x{data.tiles_y} tiles, no tile ({tx}, {ty})")
    patch = data.patch
    tile = data.tile
    lines.append(f"level {level} tile ({tx}, {ty}): mu {int(tile['mu'][ty, tx])} mv {int(tile['mv'][ty, tx])} "
                 f"wx {int(tile['wx'][ty, tx])} wy {int(tile['wy'][ty, tx])}")
    lines.append("")
    for i in range(8):
        for j in range(8):
            pi = 8 * ty + i
            pj = 8 * tx + j
            lines.append(f"patch {8 * i + j} (I {pi}, J {pj}) origin ({int(patch['x0'][pi, pj])}, "
                         f"{int(patch['y0'][pi, pj])})")
            for r in range(8):
                lines.append(f"  row {r} t  {_row(patch['template'][pi, pj, r])}")
                lines.append(f"        gx {_row(patch['gx'][pi, pj, r])}")
                lines.append(f"        gy {_row(patch['gy'][pi, pj, r])}")
            lines.append(f"  Hxx {int(patch['hxx'][pi, pj])} Hyy {int(patch['hyy'][pi, pj])} "
                         f"Hxy {int(patch['hxy'][pi, pj])}")
            lines.append(f"  A {int(patch['a'][pi, pj])} B {int(patch['b'][pi, pj])} C {int(patch['c'][pi, pj])} "
                         f"det {int(patch['det'][pi, pj])}")
            lines.append(f"  qd {int(patch['qd'][pi, pj])} pd {int(patch['pd'][pi, pj])} k {int(patch['k'][pi, pj])} "
                         f"A' {int(patch['a_norm'][pi, pj])} B' {int(patch['b_norm'][pi, pj])} "
                         f"C' {int(patch['c_norm'][pi, pj])}")
            lines.append(f"  m11 {int(patch['m11'][pi, pj])} m12 {int(patch['m12'][pi, pj])} "
                         f"m22 {int(patch['m22'][pi, pj])} sh {int(patch['sh'][pi, pj])}")
            lines.append(f"  start u {int(patch['start_u'][pi, pj])} v {int(patch['start_v'][pi, pj])}")
            for n, step in enumerate(patch["history"]):
                lines.append(f"  iteration {n}: fx {int(step['fx'][pi, pj])} fy {int(step['fy'][pi, pj])} "
                             f"xs {int(step['xs'][pi, pj])} ys {int(step['ys'][pi, pj])} "
                             f"xc {int(step['xc'][pi, pj])} yc {int(step['yc'][pi, pj])} "
                             f"bx {int(step['bx'][pi, pj])} by {int(step['by'][pi, pj])} ea {int(step['ea'][pi, pj])} "
                             f"du {int(step['du'][pi, pj])} dv {int(step['dv'][pi, pj])} "
                             f"u {int(step['u'][pi, pj])} v {int(step['v'][pi, pj])}")
            lines.append(f"  E {int(patch['error'][pi, pj])} weight {int(patch['weight'][pi, pj])} "
                         f"clamped {int(patch['clamped'][pi, pj])}")
            lines.append("")

    block = data.block
    lines.append(f"blocks of tile ({tx}, {ty}): BI BJ S ps qs Nu Nv out_u out_v")
    for bi in range(8 * ty, 8 * ty + 9):
        for bj in range(8 * tx, 8 * tx + 9):
            if bi >= block["total"].shape[0] or bj >= block["total"].shape[1]:
                continue
            if (bi == 8 * ty + 8 and ty != data.tiles_y - 1) or (bj == 8 * tx + 8 and tx != data.tiles_x - 1):
                continue
            lines.append(f"  {bi:3d} {bj:3d} {int(block['total'][bi, bj])} {int(block['ps'][bi, bj])} "
                         f"{int(block['qs'][bi, bj])} {int(block['sum_u'][bi, bj])} {int(block['sum_v'][bi, bj])} "
                         f"{int(block['out_u'][bi, bj])} {int(block['out_v'][bi, bj])}")
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a test case through the reference model.")
    parser.add_argument("case", help="case folder with regs.hex and mem.hex")
    parser.add_argument("--trace", nargs=3, type=int, metavar=("LEVEL", "TX", "TY"),
                        help="write a per-patch trace of one tile")
    parser.add_argument("--out", help="trace file (default build/model/CASE_LLEVEL_TX_TY.txt)")
    args = parser.parse_args(argv)
    case = pathlib.Path(args.case)

    # Run the job
    print(f"model: running {case}")
    result = run_case(case)
    for level in reversed(LEVELS):
        data = result.levels[level]
        print(f"model: level {level} {data.width}x{data.height}, {data.tiles_x * data.tiles_y} tiles, "
              f"{data.clamped_patches} clamped patches")
    print(f"model: clamp count {result.clamp_count}")

    # Write the trace
    if args.trace:
        level, tx, ty = args.trace
        out = args.out or ROOT / "build" / "model" / f"{case.name}_L{level}_{tx}_{ty}.txt"
        write_trace(result, level, tx, ty, out)
        print(f"model: trace written to {out}")

    # Compare with the expected words
    if (case / "expect.hex").exists():
        try:
            compare_case(case, result)
        except CaseMismatch as error:
            print(f"model: FAIL {error}")
            return 1
        print(f"model: {case.name} matches expect.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
