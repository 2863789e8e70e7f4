"""Instruction-level model of one tile running the ROM image bit-exactly, with the cycle count of
the sequencer's timing rules (receive and send stalls left out) and a check of every hazard."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from assembler import decode  # noqa: E402
from fma import fma  # noqa: E402
from rng import Xorshift128  # noqa: E402
import seeds  # noqa: E402


class HazardError(Exception):
    pass


class Tile:
    def __init__(self, words, info, sgmap):
        self.program = [decode(word) for word in words]
        self.info = info
        self.sgmap = sgmap
        self.rf = [0] * 48
        self.rng = Xorshift128()
        self.beta = 0
        self.snapshots = {}

    def commit_seed(self, x, y, z, w):
        return self.rng.commit(x, y, z, w)

    def physical(self, register, sg):
        return self.sgmap[sg][register - 48] if register >= 48 else register

    def run_link(self, chunks, beta, snapshot_labels=()):
        """Run one link update on 57 chunks of six words; return write-back words and statistics."""
        self.beta = beta
        stream = [word for chunk in chunks for word in chunk]
        position = 0
        rf = self.rf
        pending = []
        counters = [0, 0, 0, 0]
        sg = 0
        pc = 0
        cycle = 0
        limit_events = 0
        sent = []
        receive_cycles = []
        phase_cycles = {}
        visits = {}
        labels_seen = set()
        program = self.program
        info = self.info
        while True:
            word = program[pc]
            label, phase = info[pc]
            if label not in labels_seen or pc == 0 or info[pc - 1][0] != label:
                visits[label] = visits.get(label, 0) + 1
            labels_seen.add(label)
            if label in snapshot_labels and (pc == 0 or info[pc - 1][0] != label):
                self.flush(pending, cycle + 1000)
                self.snapshots.setdefault(label, []).append(list(rf))

            # writes that have landed
            if pending:
                still = []
                for entry in pending:
                    if entry[0] <= cycle:
                        rf[entry[1]] = entry[2]
                    else:
                        still.append(entry)
                pending[:] = still

            def read(register):
                physical = self.physical(register, sg)
                for entry in pending:
                    if entry[1] == physical:
                        raise HazardError(f"pc {pc} ({label}) reads r{physical} with a write pending")
                return rf[physical]

            def write(register, value, visible):
                physical = self.physical(register, sg)
                for entry in pending:
                    if entry[1] == physical and entry[0] >= visible:
                        raise HazardError(f"pc {pc} ({label}) write order on r{physical}")
                pending.append((visible, physical, value))

            aux = word["aux"]
            if word["fma"]:
                result = fma(read(word["ra"]), read(word["rb"]), read(word["rc"]),
                             word["neg_prod"], word["neg_add"])
                write(word["rd"], result, cycle + 7)
            if phase == "subgroup":
                phase = "heat-bath" if counters[1] > 0 else "overrelaxation"
            elif phase == "reunitarization" and aux == 5 and not word["fma"]:
                phase = "write-back"
            step = 1
            next_pc = pc + 1
            if aux == 1:
                receive_cycles.append(cycle)
                value = stream[position]
                position += 1
                write(word["xd"], value, cycle + 3)
            elif aux == 2:
                write(word["xd"], self.rng.rand(), cycle + 3)
            elif aux == 3:
                write(word["xd"], seeds.const(word["imm"], self.beta), cycle + 3)
            elif aux == 4:
                write(word["xd"], seeds.seed(word["imm"], read(word["ra"])), cycle + 3)
            elif aux == 5:
                sent.append(read(word["ra"]))
            elif aux == 6:
                value = read(word["ra"])
                condition = word["xd"] & 7
                exponent = (value >> 23) & 0xFF
                taken = [value >> 31 == 1, value >> 31 == 0, exponent == 0xFF, exponent != 0xFF][condition]
                step = 3
                if taken:
                    next_pc = word["imm"]
            elif aux == 7:
                step = 3
                next_pc = word["imm"]
            elif aux == 8:
                counters[word["xd"] & 3] = word["imm"]
            elif aux == 9:
                step = 3
                counter = word["xd"] & 3
                if counters[counter] != 0:
                    counters[counter] -= 1
                    next_pc = word["imm"]
            elif aux == 10:
                sg = word["imm"] & 3
            elif aux == 11:
                limit_events += 1
            elif aux == 12:
                phase_cycles[phase] = phase_cycles.get(phase, 0) + 1
                cycle += 1
                self.flush(pending, cycle + 1000)
                break
            phase_cycles[phase] = phase_cycles.get(phase, 0) + step
            cycle += step
            pc = next_pc
        if position != len(stream):
            raise HazardError(f"program consumed {position} of {len(stream)} chunk words")
        return dict(words=sent, limit_events=limit_events, zero_seed=self.rng.zero_seed,
                    cycles=cycle, phases=phase_cycles, visits=visits, receive_cycles=receive_cycles)

    def flush(self, pending, until):
        for entry in sorted(pending):
            if entry[0] <= until:
                self.rf[entry[1]] = entry[2]
        pending[:] = [entry for entry in pending if entry[0] > until]


def load_tile():
    import program
    words, info, labels = program.build()
    return Tile(words, info, program.SGMAP), labels
