# Unit tests of the reference model
import math
import sys
import time

import numpy as np

import irc_model as m

TESTS = []


def test(fn):
    TESTS.append(fn)
    return fn


def hermitian_words(r):
    """16-bit word matrix of a complex Hermitian array."""
    n = r.shape[0]
    return [[(int(round(r[i, j].real)), int(round(r[i, j].imag)))
             for j in range(n)] for i in range(n)]


def cplx(z):
    return (int(round(z.real)), int(round(z.imag)))


def run(beats, detector=None):
    det = detector or m.Detector()
    return det, det.run(beats)


def simple_cov(ctx=0, exp=0, scale=1000):
    r = np.eye(16) * scale
    return m.cov_beats(hermitian_words(r), exp, ctx)


def simple_est(ctx=0):
    return m.est_beats([(100 + k, -50 + 3 * k) for k in range(16)], ctx)


def simple_block(mod=0, ctx=0):
    return m.block_beats([[(100 + k, -50 + 3 * k)] * 16 for k in range(16)],
                         mod, ctx)


# primitives

@test
def primitives():
    assert m.rhu(5, 1) == 3
    assert m.rhu(-5, 1) == -2
    assert m.rhu(-6, 2) == -1
    assert m.rhu(6, 2) == 2
    assert m.rhu(-7, 2) == -2
    assert m.sat(1 << 19, 20) == (1 << 19) - 1
    assert m.sat(-(1 << 19) - 1, 20) == -(1 << 19)
    assert m.sat(-(1 << 19), 20) == -(1 << 19)
    assert m.sat(200, 8) == 127
    assert m.sat(-200, 8) == -128
    assert m.neg(-(1 << 19)) == (1 << 19) - 1
    assert m.neg((1 << 19) - 1) == -(1 << 19) + 1
    assert m.neg(0) == 0
    assert m.sh(7, 0) == 7
    assert m.sh(-1, 1) == 0
    assert m.sh(-3, 1) == -1
    assert m.sh(3, 1) == 2
    assert m.sh(-5, 2) == -1
    assert m.sh(-6, 2) == -1
    assert m.sh(-7, 2) == -2
    assert m.sh(5, 3) == 1
    assert m.sh(-4, 3) == 0
    assert m.sext(0x8000, 16) == -32768
    assert m.sext(0x7FFF, 16) == 32767
    assert m.inv(m.P0) == 0x30D1
    assert m.out((1 << 24) - 1) == (1 << 19) - 1
    assert m.out(-(1 << 24)) == -(1 << 19)
    assert m.gain(4) == 2


@test
def cordic():
    assert m.vectoring(0, 0) == (m.P0, 0, 0)
    d, x, y = m.vectoring(1 << 20, 0)
    assert d == m.P0
    assert abs(m.gain(x) - (1 << 20)) <= 2 and abs(y) <= x >> 14
    assert m.apply((1000, -500), m.P0) == (1000, -500)
    assert m.apply((0, 0), 0x1234) == (0, 0)
    for ang in (0.3, -1.2, 1.5, -1.55, 0.0):
        z = 300000 * complex(math.cos(ang), math.sin(ang))
        w = cplx(z)
        d, x, y = m.vectoring(w[0] << 2, w[1] << 2)
        assert abs(m.gain(x) - 4 * 300000) < 16 and abs(y) <= x >> 14, (ang, x, y)
        r = m.apply(w, d)
        assert abs(r[0] - 300000) <= 3 and abs(r[1]) <= 8, (ang, r)
        back = m.apply(r, m.inv(d))
        assert abs(back[0] - w[0]) <= 8 and abs(back[1] - w[1]) <= 8
    big = m.apply((-(1 << 19), -(1 << 19)), 0x0000)
    assert all(-(1 << 19) <= v < (1 << 19) for v in big)


@test
def angle_two_by_two():
    cases = [(3000, (1000, 700), 1000), (1000, (-1000, 700), 3000),
             (1000, (-400, -900), 1000), (4, (0, 0), 3), (3, (0, 0), 4),
             (400000, (-100000, 80000), -300000), (0, (0, 0), 0)]
    for a, b, d in cases:
        blk = [[(a, 0), b], [(b[0], m.neg(b[1])), (d, 0)]]
        res, _ = m.two_sided_step(blk, do_exchange=False)
        ev = np.linalg.eigvalsh(np.array([[a, complex(*b)],
                                          [complex(b[0], -b[1]), d]]))
        tol_off = 2 + ((abs(a - d) + abs(b[0]) + abs(b[1])) >> 15)
        assert abs(res[0][1][0]) <= tol_off and abs(res[0][1][1]) <= tol_off, res
        got = sorted([res[0][0][0], res[1][1][0]])
        tol = 2 + 3e-4 * max(abs(ev).max(), 1)
        assert abs(got[0] - ev[0]) <= tol and abs(got[1] - ev[1]) <= tol, (got, ev)
    # b = 0 and a > d keeps the diagonal in place
    blk = [[(4, 0), (0, 0)], [(0, 0), (3, 0)]]
    res, _ = m.two_sided_step(blk, do_exchange=False)
    assert res[0][0][0] == 4 and res[1][1][0] == 3


@test
def exchange_order():
    for n in (4, 16):
        src = m.exchange_source(n)
        assert sorted(src) == list(range(n)) and src[0] == 0
        perm = list(range(n))
        pairs = set()
        for _ in range(n - 1):
            for k in range(n // 2):
                pairs.add(tuple(sorted((perm[2 * k], perm[2 * k + 1]))))
            perm = [perm[s] for s in src]
        assert perm == list(range(n))
        assert len(pairs) == n * (n - 1) // 2
    assert m.exchange_source(4) == [0, 3, 1, 2]
    assert m.exchange_source(16)[:4] == [0, 3, 1, 5]


@test
def records():
    pairs = [(k * 0x1111 & 0xFFFF, 0xFFFF - k) for k in range(8)]
    word = m.pack_record(pairs)
    assert word < (1 << 256)
    assert m.unpack_record(word) == pairs
    assert (word >> 16) & 0xFFFF == 0xFFFF
    assert (word >> 32) & 0xFFFF == 0x1111


@test
def decomposition_and_replay():
    rng = np.random.default_rng(7)
    z = rng.standard_normal((16, 40)) + 1j * rng.standard_normal((16, 40))
    r = z @ z.conj().T
    r = r / np.abs(r).max() * 30000
    a = m.load_covariance(m.payload_words(
        [b for b, _ in m.cov_beats(hermitian_words(r), 0)[1:]]))
    for i in range(16):
        assert a[i][i][1] == 0
        for j in range(16):
            assert a[j][i] == (a[i][j][0], m.neg(a[i][j][1]))
    start = time.time()
    res, steps, recs, offs, dg = m.decompose(a, 4, 0)
    assert time.time() - start < 5
    assert steps == 60 and len(recs) == 60 and len(offs) == 4
    assert dg == sum(a[i][i][0] ** 2 for i in range(16))
    assert all(offs[k] < offs[k - 1] for k in range(1, 4))
    # replaying on the identity gives the eigenvectors as rows
    ident = [[(1 << 17 if i == j else 0, 0) for j in range(16)] for i in range(16)]
    v = m.replay(ident, recs, steps)
    vh = np.array([[complex(*w) for w in row] for row in v]) / (1 << 17)
    af = np.array([[complex(*w) for w in row] for row in a])
    d = vh @ af @ vh.conj().T
    diag = np.array([res[i][i][0] for i in range(16)])
    assert np.abs(np.diag(d).real - diag).max() < 2e-3 * np.abs(diag).max()
    # convergence threshold stops after one sweep
    _, steps, _, offs, _ = m.decompose(a, 4, 0xFFFF)
    assert steps == 15 * len(offs) and steps < 60
    assert offs[-1] * (1 << 24) < dg * 0xFFFF
    assert all(v * (1 << 24) >= dg * 0xFFFF for v in offs[:-1])
    # limit 1 on the R(0,15) case
    r = np.eye(16) * 1000.0
    r[0, 0] = 2000
    r[0, 15] = r[15, 0] = 1000
    res, steps, _, _, _ = m.decompose(hermitian_words(r), 1, 0)
    ev = sorted(res[i][i][0] for i in range(16))
    assert steps == 15
    assert abs(ev[0] - 382) <= 2 and abs(ev[-1] - 2618) <= 2 and ev[1:-1] == [1000] * 14


@test
def tile_functions():
    rng = np.random.default_rng(3)
    q = rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))
    r = q @ q.conj().T
    a = hermitian_words(r / np.abs(r).max() * 30000)
    for i in range(4):
        a[i][i] = (a[i][i][0], 0)
    full, steps, recs, _, _ = m.decompose(a, 4, 0)
    tile, pairs = m.tile_decompose(a, steps)
    assert tile == full and pairs == recs
    off = m.tile_offdiag(a, [(p, p) for p in pairs])
    assert off == tile
    other = hermitian_words(rng.standard_normal((4, 4)) * 10000
                            + 1j * rng.standard_normal((4, 4)) * 10000)
    swapped = [(p, list(reversed(p))) for p in pairs]
    expect = other
    for rp, cp in swapped:
        expect, _ = m.two_sided_step(expect, rp, cp)
    assert m.tile_offdiag(other, swapped) == expect
    assert m.tile_replay(other, pairs) == m.replay(other, recs, steps)
    assert m.energy_offdiag(tile) < 1000
    assert m.energy_offdiag(other, diagonal=False) == sum(
        re * re + im * im for row in other for re, im in row)


@test
def rank_rules():
    values = [5000, 100, 100, 9000, 100, 100, 100, 100,
              100, 100, 100, 100, 100, 100, 100, 9000]
    rank, mask, noise = m.eig(values, 0, 0, 0)
    assert rank == 0 and mask == 0 and noise == (2 * sum(values) + 16) // 32
    rank, mask, noise = m.eig(values, 0, 2, 3)
    assert rank == 2 and mask == (1 << 3) | (1 << 15)
    assert noise == ((2 * (sum(values) - 18000) + 14) // 28) << 3
    rank, mask, _ = m.eig(values, 0, 3, 0)
    assert rank == 3 and mask == (1 << 3) | (1 << 15) | 1
    rank, mask, noise = m.eig(values, 0, 15, 0)
    assert rank == 15 and mask == 0xFFFF & ~(1 << 14)
    assert noise == 100
    rank16, mask16, noise16 = m.eig(values, 0, 16, 2)
    assert (rank16, mask16) == (15, mask) and noise16 == 400
    assert m.eig(values, 0, 255, 0)[0] == 15
    # relative rule: 256 * l > value * S
    total = sum(values)
    assert m.eig(values, 1, 0, 0)[0] == 15
    assert total == 24300
    assert m.eig(values, 1, 94, 0)[:2] == (2, (1 << 3) | (1 << 15))
    assert m.eig(values, 1, 95, 0)[0] == 0
    assert m.eig(values, 1, 52, 0)[0] == 3
    assert m.eig(values, 1, 53, 0)[0] == 2
    assert m.eig(values, 1, 1, 0)[0] == 15
    assert m.eig(values, 1, 255, 0)[0] == 0
    # negative sums floor the noise at 1
    assert m.eig([-5] * 16, 0, 0, 4)[2] == 16


@test
def all_zero_covariance():
    det = m.Detector()
    res = det.run(m.config_beats(m.make_config_word(rank_value=2))
                  + m.cov_beats([[(0, 0)] * 16 for _ in range(16)], 5))
    c = det.contexts[0]
    assert res.evd == [(0, 2)] and res.errors_stream == []
    assert c.noise == 1 << 5 and c.mask == 0b11 and c.steps == 60
    res = det.run(simple_est() + simple_block(1))
    assert res.errors_stream == [] and res.errors_block == []
    assert c.e > 0 and len(res.out_beats) == 8


@test
def all_zero_estimate():
    det = m.Detector()
    res = det.run(simple_cov() + m.est_beats([(0, 0)] * 16) + simple_block(2))
    assert det.contexts[0].e == 0
    assert res.errors_stream == [] and res.errors_block == [m.ERR_ZERO_E]
    assert len(res.out_beats) == 12
    assert all(d == 0 for d, _ in res.out_beats)
    assert [t for _, t in res.out_beats] == [False] * 11 + [True]


@test
def estimate_in_nulled_coordinates():
    r = np.diag([30000.0, 30000.0] + [100.0] * 14)
    det = m.Detector()
    g = [(3000, -2000), (-1500, 2500)] + [(0, 0)] * 14
    det.run(m.config_beats(m.make_config_word(rank_value=2))
            + m.cov_beats(hermitian_words(r), 0))
    c = det.contexts[0]
    assert c.mask == 0b11 and c.rank == 2
    res = det.run(m.est_beats(g) + simple_block(0))
    assert c.e == 0, c.g
    assert res.errors_block == [m.ERR_ZERO_E]
    assert all(d == 0 for d, _ in res.out_beats)
    # energy in the kept coordinates passes
    res = det.run(m.est_beats(g[:2] + [(500, 0)] + [(0, 0)] * 13) + simple_block(0))
    assert c.e > 0 and res.errors_block == []


@test
def parser_errors():
    hdr = m.make_header
    no_marker = [(m.make_header(m.KIND_COV) ^ (1 << 60), False), (0, False), (0, True)]
    reserved = [(hdr(5), False), (0, True)]
    reserved0 = [(hdr(0), True)]
    short = simple_cov()[:-2] + [(0, True)]
    long_cfg = [(hdr(m.KIND_CONFIG), False), (m.make_config_word(), False),
                (0, True)]
    hdr_only = [(hdr(m.KIND_BLOCK), True)]
    bad_limit0 = m.config_beats(m.make_config_word(limit=0))
    bad_limit5 = m.config_beats(m.make_config_word(limit=5))
    bad_mode2 = m.config_beats(m.make_config_word(rank_mode=2))
    bad_mode3 = m.config_beats(m.make_config_word(rank_mode=3))
    beats = (no_marker + reserved + reserved0 + short + long_cfg + hdr_only
             + bad_limit0 + bad_limit5 + bad_mode2 + bad_mode3
             + simple_est(1) + simple_block(3, 1) + simple_cov(1)
             + simple_block(0, 1) + simple_est(1) + simple_block(1, 1)
             + simple_cov(1) + simple_block(2, 1))
    det, res = run(beats)
    assert res.errors_stream == [1, 2, 2, 3, 3, 3, 4, 4, 4, 4, 5, 6, 6, 6], \
        res.errors_stream
    assert res.errors_block == []
    assert det.config == m.Config()
    assert res.evd == [(1, 0), (1, 0)]
    sizes = [len(b[3]) for b in res.blocks]
    assert sizes == [128, 32, 64, 96]
    valid = [b[2] for b in res.blocks]
    assert valid == [False, False, True, False]
    assert len(res.out_beats) == 16 + 4 + 8 + 12
    assert all(d == 0 for d, _ in res.out_beats[:20])
    assert [t for _, t in res.out_beats].count(True) == 4
    assert det.contexts[0].dec is False


@test
def drop_to_last():
    det = m.Detector()
    # first beat after reset lacks the marker; a marker beat inside the
    # dropped packet does not start a packet
    beats = ([(0x1234, False), (m.make_header(m.KIND_CONFIG), False),
              (m.make_config_word(limit=1), False), (0, True)]
             + m.config_beats(m.make_config_word(limit=2)))
    res = det.run(beats)
    assert res.errors_stream == [m.ERR_MARKER] and det.config.limit == 2
    # a packet split over two calls
    det.reset()
    assert det.config.limit == 4
    beats = simple_cov() + simple_est()
    res1 = det.run(beats[:30])
    res2 = det.run(beats[30:])
    assert res1.evd == [] and res2.evd == [(0, 0)] and det.contexts[0].est
    det.reset()
    assert not det.contexts[0].dec and det.contexts[0].e == 0
    res = det.run(simple_block(0))
    assert res.errors_stream == [m.ERR_NO_EST]


@test
def config_order():
    det = m.Detector()
    beats = (m.config_beats(m.make_config_word(rank_value=1, limit=1))
             + simple_cov(0)
             + m.config_beats(m.make_config_word(rank_value=3, limit=2))
             + simple_cov(1)
             + m.config_beats(m.make_config_word(rank_value=5, rank_mode=3))
             + simple_cov(0))
    res = det.run(beats)
    assert res.evd == [(0, 1), (1, 3), (0, 3)]
    assert res.errors_stream == [m.ERR_CONFIG]
    assert det.contexts[1].steps == 30 and det.contexts[0].steps == 30
    # convergence threshold from the configuration
    rng = np.random.default_rng(5)
    z = rng.standard_normal((16, 40)) + 1j * rng.standard_normal((16, 40))
    r = z @ z.conj().T
    words = hermitian_words(r / np.abs(r).max() * 20000)
    det.run(m.config_beats(m.make_config_word(t=0xFFFF)) + m.cov_beats(words, 0))
    assert det.contexts[0].steps < 60
    det.run(m.config_beats(m.make_config_word(t=0)) + m.cov_beats(words, 0))
    assert det.contexts[0].steps == 60


@test
def scale_of_block():
    det = m.Detector()
    det.run(simple_cov(exp=6) + simple_est())
    c = det.contexts[0]
    res_a = det.run(simple_block(3))
    res_b = det.run(m.config_beats(m.make_config_word(scale=40))
                    + simple_block(3))
    assert c.w < 255 * 256
    la = res_a.blocks[0][3]
    lb = res_b.blocks[0][3]
    assert la != lb
    # recompute with the block's scale
    words = [[(100 + k, -50 + 3 * k)] * 16 for k in range(16)]
    cols = det.project(c, words)
    for v, z in enumerate(cols):
        x = m.combine(z, c.g, c.e)
        assert lb[8 * v:8 * v + 8] == m.demap(x, 3, c.w, 40)
        assert la[8 * v:8 * v + 8] == m.demap(x, 3, c.w, 16)


def gray_signs(amp, mod):
    """Expected sign of each level for a point amplitude (units of 256)."""
    lv = [amp]
    for a in m.DEMAP_THRESHOLDS[mod]:
        lv.append(a / 256 - abs(lv[-1]))
    return [1 if v > 0 else -1 for v in lv]


@test
def constellations():
    rng = np.random.default_rng(11)
    noise_level = 1250
    u = rng.standard_normal(16) + 1j * rng.standard_normal(16)
    u /= np.linalg.norm(u)
    r = np.eye(16) * noise_level + 20000 * np.outer(u, u.conj())
    h = (rng.standard_normal(16) + 1j * rng.standard_normal(16)) * 70
    g = [cplx(v) for v in h]
    for mod in range(4):
        top = 2 ** (mod + 1) - 1
        amps = list(range(-top, top + 1, 2))
        for exp, scale, low in ((7, 16, True), (2, 255, False)):
            det = m.Detector()
            det.run(m.config_beats(m.make_config_word(rank_value=1, scale=scale))
                    + m.cov_beats(hermitian_words(r), exp) + m.est_beats(g))
            c = det.contexts[0]
            assert c.rank == 1
            syms = [(amps[rng.integers(len(amps))], amps[rng.integers(len(amps))])
                    for _ in range(16)]
            z = [[cplx(hv * complex(*s)) for hv in h] for s in syms]
            res = det.run(m.block_beats(z, mod))
            assert res.errors_stream == [] and res.errors_block == []
            llrs = m.unpack_llrs(res.out_beats)
            assert len(res.out_beats) == 4 * (mod + 1)
            assert llrs == res.blocks[0][3]
            if low:
                assert c.w < 4 * 256, c.w
            for v, s in enumerate(syms):
                si = gray_signs(s[0], mod)
                sq = gray_signs(s[1], mod)
                for j in range(2 * (mod + 1)):
                    want = (si if j % 2 == 0 else sq)[j // 2]
                    got = llrs[2 * (mod + 1) * v + j]
                    assert got * want > 0, (mod, v, j, s, got)
                    if not low:
                        assert got in (127, -128)


@test
def output_packing():
    llrs = list(range(-16, 16))
    beats = m.pack_llrs(llrs)
    assert len(beats) == 4 and [t for _, t in beats] == [False] * 3 + [True]
    assert beats[0][0] & 0xFF == 0xF0 and (beats[0][0] >> 56) == 0xF7
    assert m.unpack_llrs(beats) == llrs
    header = m.make_header(m.KIND_BLOCK, 1, 3)
    assert header == 0xA5C3_4100_0000_0000 | (3 << 32)
    word = m.make_config_word(3, 1, 0x22, 0x33, 0x4455)
    assert word == 0x4455_3322_0103
    beats = m.est_beats([(k, -k) for k in range(16)], 1)
    assert len(beats) == 9 and beats[1][0] == 0xFFFF_0001_0000_0000


def main():
    for fn in TESTS:
        start = time.time()
        fn()
        print(f"pass {fn.__name__} ({time.time() - start:.1f} s)")
    print("MODEL TESTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
