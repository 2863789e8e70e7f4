"""Double-precision heat-bath reference (Cabibbo-Marinari with Kennedy-Pendleton, overrelaxation,
Gram-Schmidt) and the check of the bit-exact tile program against it."""

import math
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import seeds  # noqa: E402

SUBGROUPS = [(0, 1), (1, 2), (2, 0)]
TRIES = 64
ALPHA_FLOOR = seeds.ALPHA_FLOOR


def quaternion_matrix(x):
    return np.array([[x[0] + 1j * x[3], x[2] + 1j * x[1]], [-x[2] + 1j * x[1], x[0] - 1j * x[3]]])


def block_quaternion(w):
    return np.array([(w[0, 0] + w[1, 1]).real, -(w[0, 1] + w[1, 0]).imag,
                     (w[1, 0] - w[0, 1]).real, (w[1, 1] - w[0, 0]).imag])


def sample_y0(alpha, rng):
    """Heat-bath y0 for weight sqrt(1 - y0^2) exp(alpha y0); returns None after 64 rejections."""
    if not math.isfinite(alpha) or alpha < ALPHA_FLOOR:
        return math.sqrt(rng.random()) * math.cos(2.0 * math.pi * rng.random())
    for _ in range(TRIES):
        x1, x2, x3, x4 = 1.0 - rng.random(4)
        delta = -(math.log(x1) + math.cos(2.0 * math.pi * x2) ** 2 * math.log(x3)) / alpha
        if x4 * x4 <= 1.0 - delta / 2.0:
            return 1.0 - delta
    return None


def sphere(y0, rng):
    rho = math.sqrt(max(0.0, 1.0 - y0 * y0))
    z = 2.0 * rng.random() - 1.0
    phi = 2.0 * math.pi * rng.random()
    width = rho * math.sqrt(1.0 - z * z)
    return np.array([y0, width * math.cos(phi), width * math.sin(phi), rho * z])


def update_link(link, staple, beta, rng):
    """Heat-bath and then overrelaxation over the three subgroups, then Gram-Schmidt."""
    link = link.copy()
    limits = 0
    for overrelax in (False, True):
        for i1, i2 in SUBGROUPS:
            rows = [i1, i2]
            w = (link @ staple)[np.ix_(rows, rows)]
            r = block_quaternion(w)
            k = math.sqrt(float(r @ r))
            if overrelax:
                if k == 0.0:
                    continue
                v = r / k
                x = np.array([v[0] * v[0] - v[1:] @ v[1:], 2 * v[0] * v[1], 2 * v[0] * v[2], 2 * v[0] * v[3]])
            else:
                alpha = beta * k / 3.0
                direct = not math.isfinite(alpha) or alpha < ALPHA_FLOOR
                y0 = sample_y0(alpha, rng)
                if y0 is None:
                    limits += 1
                    continue
                y = sphere(y0, rng)
                if direct:
                    x = y
                else:
                    v = r / k
                    x = np.array([y[0] * v[0] - y[1:] @ v[1:], *(y[0] * v[1:] + v[0] * y[1:] - np.cross(y[1:], v[1:]))])
            link[rows, :] = quaternion_matrix(x) @ link[rows, :]
    return reunitarize(link), limits


def reunitarize(link):
    a = link[0] / np.linalg.norm(link[0])
    b = link[1] - (a.conj() @ link[1]) * a
    b = b / np.linalg.norm(b)
    return np.array([a, b, np.cross(a, b).conj()])


# lattice

def shift(x, axis, step, extent):
    y = list(x)
    y[axis] = (y[axis] + step) % extent
    return tuple(y)


def staple_sum(lattice, x, mu, extent):
    total = np.zeros((3, 3), complex)
    for nu in range(4):
        if nu == mu:
            continue
        xp = shift(x, mu, 1, extent)
        total += lattice[shift(xp, nu, 0, extent) + (nu,)] @ lattice[shift(x, nu, 1, extent) + (mu,)].conj().T \
            @ lattice[x + (nu,)].conj().T
        xm = shift(x, nu, -1, extent)
        total += lattice[shift(xp, nu, -1, extent) + (nu,)].conj().T @ lattice[xm + (mu,)].conj().T \
            @ lattice[xm + (nu,)]
    return total


def plaquette(lattice, extent):
    total = 0.0
    count = 0
    for x in np.ndindex(*(extent,) * 4):
        for mu in range(4):
            for nu in range(mu + 1, 4):
                p = lattice[x + (mu,)] @ lattice[shift(x, mu, 1, extent) + (nu,)] \
                    @ lattice[shift(x, nu, 1, extent) + (mu,)].conj().T @ lattice[x + (nu,)].conj().T
                total += np.trace(p).real / 3.0
                count += 1
    return total / count


def sweep_order(extent):
    for mu in range(4):
        for parity in range(2):
            for x in np.ndindex(*(extent,) * 4):
                if sum(x) % 2 == parity:
                    yield x, mu


def random_su3(rng):
    z = rng.normal(size=(3, 3)) + 1j * rng.normal(size=(3, 3))
    q, r = np.linalg.qr(z)
    q = q @ np.diag(np.diag(r) / abs(np.diag(r)))
    return q / np.linalg.det(q) ** (1.0 / 3.0)


def hot_lattice(extent, seed):
    rng = np.random.default_rng(seed)
    lattice = np.zeros((extent,) * 4 + (4, 3, 3), complex)
    for x in np.ndindex(*(extent,) * 4):
        for mu in range(4):
            lattice[x + (mu,)] = random_su3(rng)
    return lattice.astype(np.complex64).astype(complex)


def reference_run(args):
    extent, beta, sweeps, seed = args
    lattice = hot_lattice(extent, 7)
    rng = np.random.default_rng(seed)
    history = []
    for _ in range(sweeps):
        for x, mu in sweep_order(extent):
            lattice[x + (mu,)], _ = update_link(lattice[x + (mu,)], staple_sum(lattice, x, mu, extent), beta, rng)
        history.append(plaquette(lattice, extent))
    return history


def tile_run(args):
    """The same sweeps with every link updated by the ROM program in the tile model."""
    import program
    import tile_sim
    extent, beta, sweeps, seed = args
    lattice = hot_lattice(extent, 7)
    tile, _ = tile_sim.load_tile()
    tile.commit_seed(seed, seed * 7 + 1, 12345, 678)
    history = []
    worst_unitarity = 0.0
    limits = 0
    for _ in range(sweeps):
        for x, mu in sweep_order(extent):
            chunks = []
            for direction, offset, column, index in program.chunk_list(mu):
                y = tuple((x[axis] + offset[axis]) % extent for axis in range(4))
                matrix = lattice[y + (direction,)]
                vector = matrix[:, index] if column else matrix[index, :]
                chunks.append([word for value in vector
                               for word in (seeds.to_word(value.real), seeds.to_word(value.imag))])
            result = tile.run_link(chunks, seeds.to_word(beta))
            values = np.array([seeds.to_float(word) for word in result["words"]])
            link = (values[0::2] + 1j * values[1::2]).reshape(3, 3)
            worst_unitarity = max(worst_unitarity, float(abs(link @ link.conj().T - np.eye(3)).max()),
                                  float(abs(np.linalg.det(link) - 1.0)))
            limits += result["limit_events"]
            lattice[x + (mu,)] = link
        history.append(plaquette(lattice, extent))
    return history, worst_unitarity, limits


def edge_cases():
    """beta = 0 and a zero seed must end; returns the cycle counts."""
    import program
    import tile_sim
    tile, _ = tile_sim.load_tile()
    forced = tile.commit_seed(0, 0, 0, 0)
    lattice = hot_lattice(2, 11)
    chunks = []
    for direction, offset, column, index in program.chunk_list(0):
        y = tuple(offset[axis] % 2 for axis in range(4))
        matrix = lattice[y + (direction,)]
        vector = matrix[:, index] if column else matrix[index, :]
        chunks.append([word for value in vector for word in (seeds.to_word(value.real), seeds.to_word(value.imag))])
    zero_beta = tile.run_link(chunks, seeds.to_word(0.0))
    return forced, zero_beta


if __name__ == "__main__":
    extent = 2
    sweeps = 4
    betas = [2.0, 5.7, 6.0]
    replicas = 24
    started = time.time()
    with ProcessPoolExecutor(max_workers=3) as pool:
        tile_jobs = {beta: pool.submit(tile_run, (extent, beta, sweeps, 5)) for beta in betas}
        reference_jobs = {beta: [pool.submit(reference_run, (extent, beta, sweeps, 100 + n)) for n in range(replicas)]
                          for beta in betas}
        failed = False
        for beta in betas:
            histories = np.array([job.result() for job in reference_jobs[beta]])
            mean = histories.mean(axis=0)
            spread = histories.std(axis=0, ddof=1)
            program_history, unitarity, limits = tile_jobs[beta].result()
            deviations = (np.array(program_history) - mean) / spread
            print(f"beta {beta}: plaquette per sweep, program {np.round(program_history, 4).tolist()}")
            print(f"          reference mean {np.round(mean, 4).tolist()} spread {np.round(spread, 4).tolist()}")
            print(f"          deviation in spreads {np.round(deviations, 2).tolist()}, "
                  f"worst unitarity {unitarity:.1e}, limit events {limits}")
            if abs(deviations).max() > 3.0 or unitarity > 1e-5:
                failed = True
    forced, zero_beta = edge_cases()
    print(f"zero seed forced: {forced}; beta 0 link: {zero_beta['cycles']} cycles, "
          f"limit events {zero_beta['limit_events']}, zero-seed flag {zero_beta['zero_seed']}")
    print(f"run time {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)
