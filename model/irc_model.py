# Mossback-IRC reference model
"""Bit-exact fixed-point reference model of Mossback-IRC.

A complex word is a tuple ``(re, im)`` of 20-bit integers.  A matrix is a
list of rows, each a list of complex words.  Direction words are 16-bit
integers.  All functions are pure except the ``Detector`` class.
"""

from dataclasses import dataclass, field

DW = 20
DIR_W = 16
DIR_MASK = (1 << DIR_W) - 1
KINV = 39797
P0 = 0xCF2E

MARKER = 0xA5C3
KIND_CONFIG = 1
KIND_COV = 2
KIND_EST = 3
KIND_BLOCK = 4
PAYLOAD_BEATS = {KIND_CONFIG: 1, KIND_COV: 68, KIND_EST: 8, KIND_BLOCK: 128}

ERR_MARKER = 1
ERR_KIND = 2
ERR_LENGTH = 3
ERR_CONFIG = 4
ERR_NO_EVD = 5
ERR_NO_EST = 6
ERR_ZERO_E = 7

CFG_LIMIT_RESET = 4
CFG_SCALE_RESET = 16

MOD_QPSK = 0
MOD_QAM16 = 1
MOD_QAM64 = 2
MOD_QAM256 = 3

# demapper thresholds A_k, 8 fractional bits
DEMAP_THRESHOLDS = {
    MOD_QPSK: (),
    MOD_QAM16: (512,),
    MOD_QAM64: (1024, 512),
    MOD_QAM256: (2048, 1024, 512),
}

W_MAX = (1 << 24) - 1


# arithmetic primitives

def rhu(v, s):
    """Shift right by ``s >= 1`` bits, rounding half up."""
    return (v + (1 << (s - 1))) >> s


def sat(v, w):
    """Clamp ``v`` to the ``w``-bit two's complement range."""
    hi = (1 << (w - 1)) - 1
    lo = -(1 << (w - 1))
    if v > hi:
        return hi
    if v < lo:
        return lo
    return v


def neg(v):
    """Negate a 20-bit word with saturation (-2**19 gives 2**19 - 1)."""
    return sat(-v, DW)


def sh(v, i):
    """Arithmetic shift right by ``i`` that rounds half up (``i = 0``: v)."""
    if i == 0:
        return v
    return (v >> i) + ((v >> (i - 1)) & 1)


def sext(v, w):
    """Sign-extend the low ``w`` bits of ``v``."""
    v &= (1 << w) - 1
    if v >> (w - 1):
        v -= 1 << w
    return v


def inv(d):
    """Inverted direction word (rotation by the opposite angle)."""
    return d ^ DIR_MASK


# CORDIC engine

def rot(x, y, d):
    """Rotate engine values ``(x, y)`` by direction word ``d``.

    Micro-rotation ``i`` (0 to 15) is counterclockwise when bit ``i`` of
    ``d`` is 1.  Inputs and results are engine values (2 fractional bits),
    without gain correction.
    """
    for i in range(DIR_W):
        if i == 0:
            sx = x
            sy = y
        else:
            sx = (x >> i) + ((x >> (i - 1)) & 1)
            sy = (y >> i) + ((y >> (i - 1)) & 1)
        if (d >> i) & 1:
            x, y = x - sy, y + sx
        else:
            x, y = x + sy, y - sx
    return x, y


def vectoring(x, y):
    """Vectoring of engine values ``(x, y)``; returns ``(D, x, y)``.

    ``D[i] = 1`` when ``y_i < 0``.  ``(0, 0)`` gives ``(P0, 0, 0)``.
    """
    if x == 0 and y == 0:
        return P0, 0, 0
    d = 0
    for i in range(DIR_W):
        if i == 0:
            sx = x
            sy = y
        else:
            sx = (x >> i) + ((x >> (i - 1)) & 1)
            sy = (y >> i) + ((y >> (i - 1)) & 1)
        if y < 0:
            d |= 1 << i
            x, y = x - sy, y + sx
        else:
            x, y = x + sy, y - sx
    return d, x, y


def gain(x):
    """Gain correction keeping 2 fractional bits (angle unit magnitudes)."""
    return (x * KINV + (1 << 15)) >> 16


def out(x):
    """Gain correction to a 20-bit word (every rotation result)."""
    return sat((x * KINV + (1 << 17)) >> 18, DW)


def rot_words(u, v, d):
    """Rotate the 20-bit pair ``(u, v)`` by ``d``; two 20-bit words."""
    x, y = rot(u << 2, v << 2, d)
    return out(x), out(y)


def apply(w, d):
    """Rotate the complex word ``w`` by ``d``; a complex word."""
    return rot_words(w[0], w[1], d)


# angle unit

def angle(a, b, d):
    """Angle pair ``(Dt, P)`` of the diagonal block ``[[a, b], [b*, d]]``.

    ``a`` and ``d`` are the real parts of the diagonal entries, ``b`` the
    complex upper off-diagonal entry ``B[0][1]``.
    """
    bre, bim = b
    flip = 0
    if bre < 0:
        bre = neg(bre)
        bim = neg(bim)
        flip = 1
    dt, x, _ = vectoring(bre << 2, bim << 2)
    mb = gain(x)
    h = abs(d - a) << 1
    _, x, _ = vectoring(h, mb)
    rr = gain(x)
    dp, _, _ = vectoring(rr + h, mb)
    if (a > d) != bool(flip):
        p = dp
    else:
        p = inv(dp)
    return dt, p


# two-sided step and exchange

def block_two_sided(blk, pair_row, pair_col):
    """Two-sided step of one 2x2 block; returns the new block."""
    dti, pi = pair_row
    dtj, pj = pair_col
    b00, b01 = blk[0]
    b10, b11 = blk[1]
    # phase
    b10 = apply(b10, inv(dti))
    b01 = apply(b01, dtj)
    b11 = apply(apply(b11, inv(dti)), dtj)
    # left rotation by P_i, per column
    r00, r10 = rot_words(b00[0], b10[0], pi)
    i00, i10 = rot_words(b00[1], b10[1], pi)
    r01, r11 = rot_words(b01[0], b11[0], pi)
    i01, i11 = rot_words(b01[1], b11[1], pi)
    # right rotation by P_j, per row
    r00, r01 = rot_words(r00, r01, pj)
    i00, i01 = rot_words(i00, i01, pj)
    r10, r11 = rot_words(r10, r11, pj)
    i10, i11 = rot_words(i10, i11, pj)
    return [[(r00, i00), (r01, i01)], [(r10, i10), (r11, i11)]]


def block_replay(b0, b1, pair):
    """Replay step on one block-row column ``(B[0][c], B[1][c])``."""
    dt, p = pair
    b1 = apply(b1, inv(dt))
    r0, r1 = rot_words(b0[0], b1[0], p)
    i0, i1 = rot_words(b0[1], b1[1], p)
    return (r0, i0), (r1, i1)


def exchange_source(n):
    """Source slot of every slot after one exchange, for ``n`` rows.

    ``new[s] = old[exchange_source(n)[s]]``; top[k] is row 2k, bot[k] row
    2k+1, and slot 0 stays.
    """
    nb = n // 2
    src = [0] * n
    src[0] = 0
    src[2] = 1
    for k in range(2, nb):
        src[2 * k] = 2 * (k - 1)
    src[2 * (nb - 1) + 1] = 2 * (nb - 1)
    for k in range(0, nb - 1):
        src[2 * k + 1] = 2 * (k + 1) + 1
    return src


def exchange(m, rows=True, cols=True):
    """Move rows and/or columns of ``m`` by one exchange."""
    if rows:
        src = exchange_source(len(m))
        m = [m[s] for s in src]
    if cols:
        src = exchange_source(len(m[0]))
        m = [[row[s] for s in src] for row in m]
    return m


def diagonal_pairs(m):
    """Angle pairs of the diagonal blocks of ``m``, block row order."""
    nb = len(m) // 2
    pairs = []
    for k in range(nb):
        a = m[2 * k][2 * k][0]
        b = m[2 * k][2 * k + 1]
        d = m[2 * k + 1][2 * k + 1][0]
        pairs.append(angle(a, b, d))
    return pairs


def two_sided_step(m, row_pairs=None, col_pairs=None, do_exchange=True):
    """One two-sided step of the array on ``m`` (n x n, n even).

    ``row_pairs[k]`` is ``(Dt, P)`` of block row ``k``; when omitted it is
    computed by the angle unit from the diagonal blocks of ``m``.
    ``col_pairs`` defaults to ``row_pairs``.  Rows and columns then move by
    one exchange.  Returns ``(m_next, row_pairs)``.
    """
    if row_pairs is None:
        row_pairs = diagonal_pairs(m)
    if col_pairs is None:
        col_pairs = row_pairs
    nbr = len(m) // 2
    nbc = len(m[0]) // 2
    res = [[None] * len(m[0]) for _ in range(len(m))]
    for i in range(nbr):
        top = m[2 * i]
        bot = m[2 * i + 1]
        for j in range(nbc):
            blk = [[top[2 * j], top[2 * j + 1]], [bot[2 * j], bot[2 * j + 1]]]
            blk_next = block_two_sided(blk, row_pairs[i], col_pairs[j])
            res[2 * i][2 * j] = blk_next[0][0]
            res[2 * i][2 * j + 1] = blk_next[0][1]
            res[2 * i + 1][2 * j] = blk_next[1][0]
            res[2 * i + 1][2 * j + 1] = blk_next[1][1]
    if do_exchange:
        res = exchange(res)
    return res, row_pairs


def replay_step(z, row_pairs, do_exchange=True):
    """One replay step on ``z`` (n rows, any number of columns)."""
    nb = len(z) // 2
    res = [list(r) for r in z]
    for k in range(nb):
        top = res[2 * k]
        bot = res[2 * k + 1]
        for c in range(len(top)):
            top[c], bot[c] = block_replay(top[c], bot[c], row_pairs[k])
    if do_exchange:
        res = exchange(res, rows=True, cols=False)
    return res


# records

def pack_record(pairs):
    """256-bit record word: block row k has Dt in 32k+15:32k, P above."""
    word = 0
    for k, (dt, p) in enumerate(pairs):
        word |= (dt & DIR_MASK) << (32 * k)
        word |= (p & DIR_MASK) << (32 * k + 16)
    return word


def unpack_record(word, nb=8):
    """Angle pairs of a record word."""
    return [((word >> (32 * k)) & DIR_MASK, (word >> (32 * k + 16)) & DIR_MASK)
            for k in range(nb)]


# energies

def energy_offdiag(m, diagonal=True):
    """Sum of re**2 + im**2 of the entries off the matrix diagonal.

    With ``diagonal`` false (an off-diagonal tile) every entry counts.
    """
    total = 0
    for r, row in enumerate(m):
        for c, (re, im) in enumerate(row):
            if diagonal and r == c:
                continue
            total += re * re + im * im
    return total


def energy_diag(m):
    """Sum of the squares of the real parts of the diagonal entries."""
    return sum(m[i][i][0] ** 2 for i in range(len(m)))


# decomposition and replay

def decompose(a, limit, t):
    """Cyclic Jacobi decomposition of ``a`` (n x n, n = 4 or 16).

    Runs sweeps of ``n - 1`` steps up to ``limit`` sweeps and stops after a
    sweep when ``off * 2**24 < dg * t``.  Returns ``(m, steps, records,
    off_per_sweep, dg)``: the final matrix, the steps run, one record per
    step (the 256-bit word for n = 16, the list of pairs otherwise), the
    off-diagonal energy after each sweep, and the diagonal energy of ``a``.
    """
    n = len(a)
    dg = energy_diag(a)
    m = a
    records = []
    offs = []
    steps = 0
    for _ in range(limit):
        for _ in range(n - 1):
            m, pairs = two_sided_step(m)
            records.append(pack_record(pairs) if n == 16 else pairs)
            steps += 1
        off = energy_offdiag(m)
        offs.append(off)
        if off * (1 << 24) < dg * t:
            break
    return m, steps, records, offs, dg


def replay(z, records, steps):
    """One-sided replay of ``steps`` records on the rows of ``z``.

    A record is a 256-bit word or a list of angle pairs.
    """
    nb = len(z) // 2
    for s in range(steps):
        rec = records[s]
        pairs = unpack_record(rec, nb) if isinstance(rec, int) else rec
        z = replay_step(z, pairs)
    return z


def null_rows(z, mask):
    """Set to zero every row whose bit is set in ``mask``."""
    return [[(0, 0)] * len(row) if (mask >> r) & 1 else list(row)
            for r, row in enumerate(z)]


# eigen unit

def eig_order(values):
    """Coordinates by eigenvalue, larger first, ties in coordinate order."""
    return sorted(range(len(values)), key=lambda i: (-values[i], i))


def eig(values, mode, value, exp):
    """Rank, interference mask and noise from the 16 eigenvalues.

    Returns ``(rank, mask, noise)``; ``mask`` bit ``i`` is coordinate ``i``.
    """
    n_all = len(values)
    if mode == 0:
        rank = min(value, n_all - 1)
    else:
        total = sum(values)
        rank = min(sum(1 for v in values if 256 * v > value * total), n_all - 1)
    order = eig_order(values)
    mask = 0
    for i in order[:rank]:
        mask |= 1 << i
    rest = sum(values[i] for i in order[rank:])
    n = n_all - rank
    noise_m = max(1, (2 * rest + n) // (2 * n))
    return rank, mask, noise_m << exp


# combiner and demapper

def estimate(g, noise):
    """Energy ``E`` and weight ``w`` of a nulled channel estimate ``g``."""
    e = sum(re * re + im * im for re, im in g)
    w = min(W_MAX, (e * 512 + noise) // (2 * noise))
    return e, w


def combine(z, g, e):
    """Combiner output ``x = (re, im)`` for vector ``z``; needs ``e > 0``."""
    acc_re = 0
    acc_im = 0
    for (gr, gi), (zr, zi) in zip(g, z):
        acc_re += gr * zr + gi * zi
        acc_im += gr * zi - gi * zr
    xr = sat((acc_re * 512 + e) // (2 * e), 16)
    xi = sat((acc_im * 512 + e) // (2 * e), 16)
    return xr, xi


def levels(u, mod):
    """Demapper levels ``L1 .. Lm`` of one part ``u`` (exact integers)."""
    res = [u]
    for a in DEMAP_THRESHOLDS[mod]:
        res.append(a - abs(res[-1]))
    return res


def llr_count(mod):
    """LLRs per vector: 2, 4, 6 or 8."""
    return 2 * (mod + 1)


def demap(x, mod, w, scale):
    """LLRs of one vector, LLR j from level j//2+1 of part j%2."""
    lv = (levels(x[0], mod), levels(x[1], mod))
    llrs = []
    for j in range(llr_count(mod)):
        lvl = lv[j % 2][j // 2]
        llrs.append(sat(rhu(lvl * w * scale, 20), 8))
    return llrs


# output packing

def pack_llrs(llrs):
    """Beats ``(tdata, tlast)`` of a block's LLRs, 8 per beat, low first."""
    beats = []
    for k in range(0, len(llrs), 8):
        data = 0
        for b, v in enumerate(llrs[k:k + 8]):
            data |= (v & 0xFF) << (8 * b)
        beats.append((data, k + 8 >= len(llrs)))
    return beats


def unpack_llrs(beats):
    """Signed LLR bytes of output beats, in stream order."""
    res = []
    for data, _ in beats:
        for b in range(8):
            res.append(sext(data >> (8 * b), 8))
    return res


# input packing

def make_header(kind, ctx=0, field=0):
    """Header beat data: marker, kind, context and the 4-bit field."""
    return ((MARKER << 48) | ((kind & 0xF) << 44) | ((ctx & 1) << 40)
            | ((field & 0xF) << 32))


def make_config_word(limit=CFG_LIMIT_RESET, rank_mode=0, rank_value=0,
                     scale=CFG_SCALE_RESET, t=0):
    """Configuration payload word."""
    return ((limit & 0x7) | ((rank_mode & 0x3) << 8)
            | ((rank_value & 0xFF) << 16) | ((scale & 0xFF) << 24)
            | ((t & 0xFFFF) << 32))


def complex_field(w):
    """32-bit field of a complex input word ``(re, im)`` (16-bit parts)."""
    return (w[0] & 0xFFFF) | ((w[1] & 0xFFFF) << 16)


def words_beats(header, words):
    """Packet beats of a header and a list of complex input words."""
    beats = [(header, False)]
    for k in range(0, len(words), 2):
        data = complex_field(words[k]) | (complex_field(words[k + 1]) << 32)
        beats.append((data, False))
    beats[-1] = (beats[-1][0], True)
    return beats


def config_beats(word):
    """Configuration packet beats."""
    return [(make_header(KIND_CONFIG), False), (word, True)]


def cov_beats(r, exp, ctx=0):
    """Covariance packet beats from a 16x16 matrix of 16-bit words.

    Only the upper triangle is sent; the diagonal quadrature is sent as is.
    """
    words = [r[i][j] for i in range(16) for j in range(i, 16)]
    return words_beats(make_header(KIND_COV, ctx, exp), words)


def est_beats(g, ctx=0):
    """Channel estimate packet beats from 16 complex 16-bit words."""
    return words_beats(make_header(KIND_EST, ctx), list(g))


def block_beats(z, mod, ctx=0):
    """Vector block packet beats; ``z[v][a]`` is vector v, antenna a."""
    words = [z[v][a] for v in range(16) for a in range(16)]
    return words_beats(make_header(KIND_BLOCK, ctx, mod), words)


def payload_words(payload):
    """Complex 20-bit words of payload beats, earlier word first."""
    words = []
    for data in payload:
        for half in (data & 0xFFFFFFFF, data >> 32):
            words.append((sext(half, 16), sext(half >> 16, 16)))
    return words


def load_covariance(words):
    """16x16 working matrix from the 136 upper-triangle words."""
    m = [[(0, 0)] * 16 for _ in range(16)]
    k = 0
    for r in range(16):
        for c in range(r, 16):
            re, im = words[k]
            k += 1
            if r == c:
                m[r][c] = (re, 0)
            else:
                m[r][c] = (re, im)
                m[c][r] = (re, neg(im))
    return m


# lone tile as the 4x4 array

def tile_decompose(m4, steps):
    """Diagonal tile: ``steps`` two-sided steps on a 4x4 matrix.

    Angles come from the tile's own diagonal blocks; rows and columns move
    by the 4x4 exchange.  Returns ``(m, pairs_by_step)``, each entry the
    list of the two block rows' ``(Dt, P)``.
    """
    pairs_by_step = []
    m = m4
    for _ in range(steps):
        m, pairs = two_sided_step(m)
        pairs_by_step.append(pairs)
    return m, pairs_by_step


def tile_offdiag(m4, pairs_by_step):
    """Off-diagonal tile: two-sided steps with given angle pairs.

    ``pairs_by_step[s]`` is ``(row_pairs, col_pairs)``, each the two
    ``(Dt, P)`` of the tile's block rows or block columns.  Rows and
    columns move by the 4x4 exchange.  Returns the final matrix.
    """
    m = m4
    for row_pairs, col_pairs in pairs_by_step:
        m, _ = two_sided_step(m, row_pairs, col_pairs)
    return m


def tile_replay(m4, pairs_by_step):
    """Replay steps on a 4x4 tile; ``pairs_by_step[s]`` is the row pairs."""
    m = m4
    for row_pairs in pairs_by_step:
        m = replay_step(m, row_pairs)
    return m


# stream level

@dataclass
class Context:
    """Per-context state."""
    dec: bool = False
    est: bool = False
    records: list = field(default_factory=list)
    steps: int = 0
    rank: int = 0
    mask: int = 0
    noise: int = 0
    g: list = field(default_factory=lambda: [(0, 0)] * 16)
    e: int = 0
    w: int = 0


@dataclass
class Config:
    """Configuration registers."""
    limit: int = CFG_LIMIT_RESET
    rank_mode: int = 0
    rank_value: int = 0
    scale: int = CFG_SCALE_RESET
    t: int = 0


@dataclass
class RunResult:
    """Outputs of ``Detector.run``."""
    out_beats: list = field(default_factory=list)
    evd: list = field(default_factory=list)
    errors_stream: list = field(default_factory=list)
    errors_block: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    decompositions: list = field(default_factory=list)
    estimates: list = field(default_factory=list)


class Detector:
    """Stream-level model of the block.

    ``run(beats)`` takes ``(tdata, tlast)`` in stream order and returns a
    ``RunResult``: ``out_beats`` (tdata, tlast), ``evd`` (ctx, rank),
    ``errors_stream`` (codes 1 to 6), ``errors_block`` (code 7),
    ``blocks`` (per output block: ctx, modulation, valid flag, LLRs),
    ``decompositions`` (per well-formed covariance: ctx, final matrix,
    steps, off-diagonal energy per sweep, dg, rank, mask, noise) and
    ``estimates`` (per accepted estimate: ctx, nulled g, E, w).  A packet
    left open at the end of ``run`` continues in the next call.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        """All state to reset values; the next beat is taken as a header."""
        self.config = Config()
        self.contexts = [Context(), Context()]
        self.packet = []

    def run(self, beats):
        res = RunResult()
        for data, last in beats:
            self.packet.append(data)
            if last:
                self.packet_end(self.packet[0], self.packet[1:], res)
                self.packet = []
        return res

    def packet_end(self, header, payload, res):
        if (header >> 48) & 0xFFFF != MARKER:
            res.errors_stream.append(ERR_MARKER)
            return
        kind = (header >> 44) & 0xF
        if kind not in PAYLOAD_BEATS:
            res.errors_stream.append(ERR_KIND)
            return
        if len(payload) != PAYLOAD_BEATS[kind]:
            res.errors_stream.append(ERR_LENGTH)
            return
        ctx = (header >> 40) & 1
        header_field = (header >> 32) & 0xF
        if kind == KIND_CONFIG:
            self.configure(payload[0], res)
        elif kind == KIND_COV:
            self.covariance(ctx, header_field, payload, res)
        elif kind == KIND_EST:
            self.channel_estimate(ctx, payload, res)
        else:
            self.vector_block(ctx, header_field & 3, payload, res)

    def configure(self, word, res):
        limit = word & 0x7
        mode = (word >> 8) & 0x3
        if limit < 1 or limit > 4 or mode > 1:
            res.errors_stream.append(ERR_CONFIG)
            return
        self.config = Config(limit=limit, rank_mode=mode,
                             rank_value=(word >> 16) & 0xFF,
                             scale=(word >> 24) & 0xFF,
                             t=(word >> 32) & 0xFFFF)

    def covariance(self, ctx, exp, payload, res):
        cfg = self.config
        a = load_covariance(payload_words(payload))
        m, steps, records, offs, dg = decompose(a, cfg.limit, cfg.t)
        values = [m[i][i][0] for i in range(16)]
        rank, mask, noise = eig(values, cfg.rank_mode, cfg.rank_value, exp)
        c = self.contexts[ctx]
        c.dec = True
        c.est = False
        c.records = records
        c.steps = steps
        c.rank = rank
        c.mask = mask
        c.noise = noise
        res.decompositions.append((ctx, m, steps, offs, dg, rank, mask, noise))
        res.evd.append((ctx, rank))

    def project(self, c, columns):
        """Load columns, replay the context's record, null its mask."""
        z = [[columns[v][a] for v in range(16)] for a in range(16)]
        z = replay(z, c.records, c.steps)
        z = null_rows(z, c.mask)
        return [[z[a][v] for a in range(16)] for v in range(16)]

    def channel_estimate(self, ctx, payload, res):
        c = self.contexts[ctx]
        if not c.dec:
            res.errors_stream.append(ERR_NO_EVD)
            return
        g = payload_words(payload)
        zero = [(0, 0)] * 16
        cols = self.project(c, [g] + [zero] * 15)
        c.est = True
        c.g = cols[0]
        c.e, c.w = estimate(c.g, c.noise)
        res.estimates.append((ctx, c.g, c.e, c.w))

    def vector_block(self, ctx, mod, payload, res):
        c = self.contexts[ctx]
        scale = self.config.scale
        count = 16 * llr_count(mod)
        valid = c.dec and c.est
        if not valid:
            res.errors_stream.append(ERR_NO_EST)
            llrs = [0] * count
        elif c.e == 0:
            res.errors_block.append(ERR_ZERO_E)
            llrs = [0] * count
        else:
            words = payload_words(payload)
            vectors = [words[16 * v:16 * v + 16] for v in range(16)]
            cols = self.project(c, vectors)
            llrs = []
            for z in cols:
                x = combine(z, c.g, c.e)
                llrs.extend(demap(x, mod, c.w, scale))
        res.blocks.append((ctx, mod, valid and c.e != 0, llrs))
        res.out_beats.extend(pack_llrs(llrs))
