# Convergence check of the fixed-point decomposition
import argparse
import sys

import numpy as np

import irc_model as model

# pass limits
FLOOR_PER_ENTRY = 64
FLOOR_RELATIVE = 2.0 ** -24
ERROR_RELATIVE = 2.0 ** -10
ERROR_ABSOLUTE = 16


def to_words(r):
    """Hermitian 16-bit word matrix as the loader builds it."""
    n = r.shape[0]
    a = [[(0, 0)] * n for _ in range(n)]
    for i in range(n):
        for j in range(i, n):
            re = int(np.clip(np.round(r[i, j].real), -32768, 32767))
            im = int(np.clip(np.round(r[i, j].imag), -32768, 32767))
            if i == j:
                a[i][j] = (re, 0)
            else:
                a[i][j] = (re, im)
                a[j][i] = (re, model.neg(im))
    return a


def to_complex(a):
    return np.array([[complex(re, im) for re, im in row] for row in a])


def random_covariance(rng, n, cond, scale):
    """z z^H style covariance with a given eigenvalue spread and peak."""
    q, _ = np.linalg.qr(rng.standard_normal((n, n))
                        + 1j * rng.standard_normal((n, n)))
    ev = np.logspace(0, -np.log10(cond), n)
    r = (q * ev) @ q.conj().T
    return r / np.abs(r).max() * scale


def sample_covariance(rng, n, samples, scale):
    z = rng.standard_normal((n, samples)) + 1j * rng.standard_normal((n, samples))
    r = z @ z.conj().T
    return r / np.abs(r).max() * scale


def cases(rng, count):
    """(name, 16-bit word matrix, sweep limit, expected eigenvalues or None)."""
    res = []
    for k in range(count):
        scale = [32767, 20000, 3000, 200][k % 4]
        cond = [2.0, 10.0, 1e3, 1e6][(k // 4) % 4]
        res.append((f"random cond={cond:g} scale={scale}",
                    to_words(random_covariance(rng, 16, cond, scale)), 4, None))
    for samples in (4, 16, 100):
        res.append((f"sample z z^H, {samples} snapshots",
                    to_words(sample_covariance(rng, 16, samples, 32767)), 4, None))
    toeplitz = np.array([[0.9 ** abs(i - j) * np.exp(0.7j * (i - j))
                          for j in range(16)] for i in range(16)])
    res.append(("Toeplitz, rho 0.9", to_words(toeplitz * 30000), 4, None))
    u = np.exp(0.3j * np.arange(16))
    res.append(("rank one", to_words(np.outer(u, u.conj()) * 32767), 4, None))
    res.append(("identity", to_words(np.eye(16) * 32767), 4, None))
    res.append(("negative diagonal", to_words(-np.diag(np.arange(16) * 2000.0)),
                4, None))
    ones = np.ones((16, 16)) * (32767 + 0j)
    res.append(("rank one, all entries 32767", to_words(ones), 4, None))
    res.append(("rank one, mixed signs",
                to_words(np.outer(np.sign(np.cos(np.arange(16))),
                                  np.sign(np.cos(np.arange(16)))) * 32767),
                4, None))
    d = np.diag([4.0, 3.0] * 8)
    res.append(("a > d, b = 0 (4, 3)", to_words(d), 4, None))
    d = np.diag([3.0, 4.0] * 8)
    res.append(("a < d, b = 0 (3, 4)", to_words(d), 4, None))
    eq = np.eye(16) * (1000.0 + 0j)
    for k in range(8):
        eq[2 * k, 2 * k + 1] = 500 - 300j
        eq[2 * k + 1, 2 * k] = 500 + 300j
    res.append(("a = d", to_words(eq), 4, None))
    near = eq.copy()
    for k in range(16):
        near[k, k] = 1000 + (k % 2)
    for k in range(8):
        near[2 * k, 2 * k + 1] = 0.5 - 1j
        near[2 * k + 1, 2 * k] = 0.5 + 1j
    res.append(("near-equal a and d", to_words(near), 4, None))
    res.append(("all-zero", to_words(np.zeros((16, 16))), 4, None))
    r = np.eye(16) * 1000.0
    r[0, 0] = 2000
    r[0, 15] = 1000
    r[15, 0] = 1000
    expected = sorted([1500 + 500 * 5 ** 0.5, 1500 - 500 * 5 ** 0.5]
                      + [1000.0] * 14)
    res.append(("R(0,0)=2000 R(0,15)=1000, limit 1", to_words(r), 1, expected))
    for k in range(4):
        res.append((f"4x4 random cond=1e{k}",
                    to_words(random_covariance(rng, 4, 10.0 ** k, 32767)), 4, None))
    return res


def check_case(name, a, limit, expected):
    """Run one case; returns (ok, row text)."""
    n = len(a)
    m, steps, _, offs, dg = model.decompose(a, limit, 0)
    values = np.array(sorted(m[i][i][0] for i in range(n)), dtype=float)
    if expected is None:
        expected = np.linalg.eigvalsh(to_complex(a))
    expected = np.sort(np.array(expected, dtype=float))
    peak = max(np.abs(expected).max(), 1.0)
    error = np.abs(values - expected).max()
    floor = n * (n - 1) * FLOOR_PER_ENTRY + FLOOR_RELATIVE * peak * peak
    sweeps = [model.energy_offdiag(a)] + offs
    falls = all(sweeps[k] < sweeps[k - 1] for k in range(1, len(sweeps))
                if sweeps[k - 1] > floor)
    accurate = error <= ERROR_ABSOLUTE + ERROR_RELATIVE * peak
    ok = falls and accurate
    status = "ok"
    if not falls:
        status = "FAIL energy"
    elif not accurate:
        status = "FAIL error"
    offs_text = " ".join(f"{v:.2e}" for v in offs)
    row = (f"{status:11s} {name:36s} {steps:3d} "
           f"{error:7.1f} {error / peak:9.2e}  {offs_text}")
    return ok, row


def plant_fault(rule):
    """Replace one model rule by a wrong one."""
    if rule == "phi-sign":
        good = model.angle

        def angle(a, b, d):
            dt, p = good(a, b, d)
            flip = b[0] < 0
            if not ((a > d) != flip):
                p = model.inv(p)
            return dt, p
        model.angle = angle
    elif rule == "no-phase":
        good = model.angle

        def angle(a, b, d):
            _, p = good(a, b, d)
            return model.P0, p
        model.angle = angle
    else:
        good = model.exchange_source

        def exchange_source(n):
            src = good(n)
            return src[:1] + src[1:][::-1]
        model.exchange_source = exchange_source


def main():
    parser = argparse.ArgumentParser(
        description="Compare the fixed-point decomposition with eigvalsh.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=16,
                        help="number of random covariances")
    parser.add_argument("--plant-fault", default=None,
                        choices=("phi-sign", "no-phase", "exchange"),
                        help="replace one rule by a wrong one; the check "
                        "must then fail")
    args = parser.parse_args()
    if args.plant_fault:
        plant_fault(args.plant_fault)
        print(f"planted fault: {args.plant_fault}")
    rng = np.random.default_rng(args.seed)
    print(f"{'':11s} {'case':36s} {'stp':>3s} {'err LSB':>7s} {'err/peak':>9s}"
          f"  off-diagonal energy per sweep")
    failures = 0
    for name, a, limit, expected in cases(rng, args.count):
        ok, row = check_case(name, a, limit, expected)
        print(row)
        failures += 0 if ok else 1
    if failures:
        print(f"CONVERGENCE CHECK FAILED: {failures} case(s)")
        return 1
    print("CONVERGENCE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
