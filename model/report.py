"""Cycle, halo, bank-conflict and try-count report of one sweep of the sublattice on the tile model."""

import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cluster  # noqa: E402
import seeds  # noqa: E402

ROUND_TRIP = 64
BETA = 6.0
SUBSWEEP_START = 40


def tile_seeds(tiles):
    return [((0x9E3779B9 * (t + 1)) & 0xFFFFFFFF, (0x85EBCA6B * (t + 3)) & 0xFFFFFFFF,
             (0xC2B2AE35 * (t + 5)) & 0xFFFFFFFF, (0x27D4EB2F * (t + 7)) & 0xFFFFFFFF) for t in range(tiles)]


def sweep_report(tiles):
    lattice = cluster.warm_lattice()
    states = [(state, False) for state in tile_seeds(tiles)]
    phases = {}
    links = 0
    tries = []
    limits = 0
    directs = 0
    subsweeps = []
    for q in range(8):
        per_tile = cluster.run_subsweep(lattice, q, seeds.to_word(BETA), states, tiles)
        finish = []
        for results in per_tile:
            total = SUBSWEEP_START
            for _, result in results:
                stall = cluster.delivery_cycles(result["receive_cycles"], result["halos"], ROUND_TRIP)
                total += result["cycles"] + stall
                for phase, cycles in result["phases"].items():
                    phases[phase] = phases.get(phase, 0) + cycles
                links += 1
                tries.append(result["visits"].get("try", 0))
                limits += result["limit_events"]
                directs += result["visits"].get("direct", 0)
                phases["receive stalls"] = phases.get("receive stalls", 0) + stall
            finish.append(total)
        subsweeps.append(max(finish))
    return dict(phases={k: v / links for k, v in phases.items()}, subsweeps=subsweeps, tries=tries,
                limits=limits, directs=directs, links=links)


if __name__ == "__main__":
    started = time.time()
    lines = [f"Sweep of the 4^4 sublattice in a warm 8^4 lattice, beta {BETA}, halo round trip R = {ROUND_TRIP} cycles."]
    for tiles in (16, 12):
        report = sweep_report(tiles)
        lines.append("")
        lines.append(f"TILES = {tiles}")
        lines.append("  cycles per link by phase (mean over the sweep):")
        total = 0.0
        for phase in ("staples", "heat-bath", "overrelaxation", "reunitarization", "link in", "write-back",
                      "receive stalls"):
            value = report["phases"].get(phase, 0.0)
            total += value
            lines.append(f"    {phase:16s} {value:8.1f}")
        lines.append(f"    {'total':16s} {total:8.1f}")
        lines.append(f"  estimated cycles per sub-sweep q = 0..7: {report['subsweeps']}, worst {max(report['subsweeps'])}")
        halos = [cluster.halo_counts(q, tiles) for q in range(8)]
        lines.append(f"  halo chunks per tile per sub-sweep: max {max(max(h) for h in halos)}, "
                     f"mean {sum(sum(h) for h in halos) / (8 * tiles):.0f}")
        conflicts = [cluster.bank_conflicts(q, tiles) for q in range(8)]
        plain = [cluster.bank_conflicts(q, tiles, rotate=False) for q in range(8)]
        lines.append(f"  bank conflicts at sub-sweep start (excess word reads over the first link, worst bank load): "
                     f"rotated {max(c[0] for c in conflicts)}/{max(c[1] for c in conflicts)}, "
                     f"unrotated {max(c[0] for c in plain)}/{max(c[1] for c in plain)}")
        tries = report["tries"]
        lines.append(f"  heat-bath tries per link (three subgroups): mean {sum(tries) / len(tries):.2f}, "
                     f"max {max(tries)}, direct a = 0 draws {report['directs']}, rejection-limit events {report['limits']}")
    lines.append("")
    lines.append(f"run time {time.time() - started:.0f} s")
    text = "\n".join(lines)
    print(text)
    out = Path(__file__).resolve().parent.parent / "build" / "model" / "report.txt"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text + "\n")
