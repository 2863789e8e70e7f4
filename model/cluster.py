"""Cluster sweep model: a 4^4 sublattice at the origin of a periodic 8^4 lattice (links outside
the sublattice are fixed halo data), sub-sweeps q = 2 mu + parity, the tile assignment, the
rotated bank map, halo chunks, bank conflicts and a chunk-delivery estimate of sub-sweep cycles."""

import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import program  # noqa: E402
import seeds  # noqa: E402
from reference import random_su3  # noqa: E402

SUB = 4
FULL = 8
BANK_LATENCY = 8


def site_index(x):
    return x[0] + 4 * x[1] + 16 * x[2] + 64 * x[3]


def rotation(x):
    return sum(x) % 3


def bank_of(i, j, r):
    return 3 * ((i + r) % 3) + (j + r) % 3


def subsweep_links(q):
    mu, parity = divmod(q, 2)
    links = []
    for s in range(SUB ** 4):
        x = (s % 4, (s // 4) % 4, (s // 16) % 4, s // 64)
        if sum(x) % 2 == parity:
            links.append((x, mu))
    return links


def tile_of(n, tiles):
    return (n + 5 * (n // tiles)) % tiles


def assignment(q, tiles):
    per_tile = [[] for _ in range(tiles)]
    for n, link in enumerate(subsweep_links(q)):
        per_tile[tile_of(n, tiles)].append(link)
    return per_tile


def link_chunks(x, mu):
    """(halo?, site, direction, column, index) for the 57 chunks of the link at x."""
    out = []
    for direction, offset, column, index in program.chunk_list(mu):
        y = tuple(x[axis] + offset[axis] for axis in range(4))
        halo = any(c < 0 or c >= SUB for c in y)
        out.append((halo, y, direction, column, index))
    return out


def chunk_banks(site, column, index):
    r = rotation(site)
    if column:
        return [bank_of(i, index, r) for i in range(3)]
    return [bank_of(index, j, r) for j in range(3)]


def halo_counts(q, tiles):
    return [sum(halo for link in links for halo, *_ in link_chunks(*link)) for links in assignment(q, tiles)]


def bank_conflicts(q, tiles, rotate=True):
    """Tiles starting a sub-sweep together on one chunk index: reads beyond one per bank, summed
    over the chunk indices of the first link, and the worst single-bank load."""
    firsts = [links[0] for links in assignment(q, tiles) if links]
    excess = 0
    worst = 0
    for position in range(57):
        load = [0] * 9
        for x, mu in firsts:
            halo, site, direction, column, index = link_chunks(x, mu)[position]
            if halo:
                continue
            r_site = site if rotate else (0, 0, 0, 0)
            for bank in chunk_banks(r_site, column, index):
                load[bank] += 2
        excess += sum(max(0, count - 2) for count in load)
        worst = max(worst, max(load))
    return excess, worst


def delivery_cycles(receive_cycles, halos, round_trip, slots=5):
    """Link duration with the receive buffer: chunk i may be requested once chunk i - slots is
    consumed, arrives after the bank latency or the halo round trip, and the tile stalls when
    its first receive of the chunk finds it missing."""
    stall = 0
    consumed = []
    arrival = []
    for chunk in range(57):
        request = 0 if chunk < slots else consumed[chunk - slots]
        arrival.append(request + (round_trip + BANK_LATENCY if halos[chunk] else BANK_LATENCY))
        first = receive_cycles[6 * chunk] + stall
        if arrival[chunk] > first:
            stall += arrival[chunk] - first
        consumed.append(receive_cycles[6 * chunk + 5] + stall)
    return stall


# lattice

def warm_lattice(seed=2027, spread=0.5):
    """Deterministic warm start of the periodic 8^4 lattice: exp of small random Hermitian
    matrices, projected to SU(3) and rounded to binary32."""
    rng = np.random.default_rng(seed)
    lattice = np.zeros((FULL,) * 4 + (4, 3, 3), complex)
    for x in np.ndindex(*(FULL,) * 4):
        for mu in range(4):
            h = rng.normal(size=(3, 3)) + 1j * rng.normal(size=(3, 3))
            h = (h + h.conj().T) * spread / 2
            w, v = np.linalg.eigh(h)
            u = v @ np.diag(np.exp(1j * w)) @ v.conj().T
            lattice[x + (mu,)] = u / np.linalg.det(u) ** (1.0 / 3.0)
    return lattice.astype(np.complex64).astype(complex)


def chunk_words(lattice, site, direction, column, index):
    y = tuple(c % FULL for c in site)
    matrix = lattice[y + (direction,)]
    vector = matrix[:, index] if column else matrix[index, :]
    return [word for value in vector for word in (seeds.to_word(value.real), seeds.to_word(value.imag))]


def run_tile_links(args):
    """One tile's links of one sub-sweep on the tile model; returns links, stats and RNG state."""
    import tile_sim
    lattice, links, beta, state, zero_flag = args
    tile, _ = tile_sim.load_tile()
    tile.rng.x, tile.rng.y, tile.rng.z, tile.rng.w = state
    tile.rng.zero_seed = zero_flag
    results = []
    for x, mu in links:
        chunks = [chunk_words(lattice, site, direction, column, index)
                  for _, site, direction, column, index in link_chunks(x, mu)]
        result = tile.run_link(chunks, beta)
        result["halos"] = [halo for halo, *_ in link_chunks(x, mu)]
        results.append(((x, mu), result))
    return results, (tile.rng.x, tile.rng.y, tile.rng.z, tile.rng.w)


def run_subsweep(lattice, q, beta_word, states, tiles, workers=3):
    """Update the sublattice links of sub-sweep q in place; states are the tiles' RNG states."""
    plan = assignment(q, tiles)
    jobs = [(lattice, plan[t], beta_word, states[t][0], states[t][1]) for t in range(tiles)]
    with ProcessPoolExecutor(max_workers=workers) as pool:
        outputs = list(pool.map(run_tile_links, jobs))
    per_tile = []
    for t, (results, state) in enumerate(outputs):
        states[t] = (state, states[t][1])
        for (x, mu), result in results:
            values = np.array([seeds.to_float(word) for word in result["words"]])
            lattice[x + (mu,)] = (values[0::2] + 1j * values[1::2]).reshape(3, 3)
        per_tile.append(results)
    return per_tile


if __name__ == "__main__":
    for tiles in (16, 12):
        counts = [halo_counts(q, tiles) for q in range(8)]
        print(f"TILES {tiles}: halo chunks per tile, max over tiles per sub-sweep "
              f"{[max(c) for c in counts]}, mean {[round(sum(c) / tiles) for c in counts]}")
        print(f"  bank conflicts (excess reads, worst bank load in words) rotated "
              f"{[bank_conflicts(q, tiles) for q in range(8)]}")
        print(f"  without rotation {[bank_conflicts(q, tiles, rotate=False) for q in range(8)]}")
