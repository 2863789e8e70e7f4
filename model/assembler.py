"""Assembler of the tile program: temporary register allocation, list scheduling on the tile's
timing rules, hazard distances across block boundaries and loop back-edges, and ROM encoding."""

FMA_LATENCY = 7
AUX_LATENCY = 3
BRANCH_COST = 3

AUX = {"NOP": 0, "RECV": 1, "RAND": 2, "CONST": 3, "SEED": 4, "SEND": 5, "BR": 6, "JMP": 7,
       "SETC": 8, "LOOP": 9, "SETSG": 10, "CNT": 11, "DONE": 12}
AUX_WRITES = {"RECV", "RAND", "CONST", "SEED"}
PORT_A = {"SEED", "SEND", "BR"}
ORDERED = {"RECV", "RAND", "SEND", "CNT", "SETC", "SETSG"}
TERMINATORS = {"BR", "JMP", "LOOP", "DONE"}
COND = {"sign": 0, "nosign": 1, "notfinite": 2, "finite": 3}


class Op:
    def __init__(self, kind, **fields):
        self.kind = kind
        self.ra = fields.get("ra")
        self.rb = fields.get("rb")
        self.rc = fields.get("rc")
        self.rd = fields.get("rd")
        self.neg_prod = fields.get("neg_prod", 0)
        self.neg_add = fields.get("neg_add", 0)
        self.xd = fields.get("xd")
        self.imm = fields.get("imm", 0)

    def is_fma(self):
        return self.kind == "FMA"

    def reads(self):
        if self.is_fma():
            return [self.ra, self.rb, self.rc]
        if self.kind in PORT_A:
            return [self.ra]
        return []

    def writes(self):
        if self.is_fma():
            return self.rd
        if self.kind in AUX_WRITES:
            return self.xd
        return None

    def latency(self):
        return FMA_LATENCY if self.is_fma() else AUX_LATENCY

    def rename(self, mapping):
        for name in ("ra", "rb", "rc", "rd"):
            value = getattr(self, name)
            if isinstance(value, str):
                setattr(self, name, mapping[value])
        if self.kind in AUX_WRITES and isinstance(self.xd, str):
            self.xd = mapping[self.xd]


class Block:
    def __init__(self, label, phase, pool=()):
        self.label = label
        self.phase = phase
        self.pool = list(pool)
        self.ops = []
        self.terminator = None
        self.fallthrough = True

    # emitters
    def fma(self, ra, rb, rc, rd, neg_prod=0, neg_add=0):
        self.ops.append(Op("FMA", ra=ra, rb=rb, rc=rc, rd=rd, neg_prod=neg_prod, neg_add=neg_add))
        return rd

    def aux(self, kind, xd=None, imm=0, ra=None):
        self.ops.append(Op(kind, xd=xd, imm=imm, ra=ra))
        return xd

    def end(self, kind, xd=None, imm=0, ra=None, fallthrough=True):
        self.terminator = Op(kind, xd=xd, imm=imm, ra=ra)
        self.fallthrough = fallthrough and kind not in ("JMP", "DONE")


class AllocationError(Exception):
    pass


UNBOUNDED_BASE = 1000


def allocate(block, sgmap=None):
    """Give every temporary a register of the block's pool. We schedule the block once with a
    register of its own for every temporary and pack the temporaries by the cycles in which
    they live there, so that sharing a register adds little wait. Packing by program order is
    tried as well, and the allocation with the shorter block is kept."""
    if sgmap is None:
        return allocate_by_order(block)
    original = block_registers(block)
    methods = [lambda: allocate_by_cycle(block, sgmap), lambda: allocate_by_cycle(block, sgmap, True),
               lambda: allocate_by_order(block)]
    lengths = []
    for index, method in enumerate(methods):
        restore_registers(block, original)
        try:
            method()
        except AllocationError:
            continue
        lengths.append((schedule_block(block, {}, sgmap)[1], index))
    if not lengths:
        raise AllocationError(f"{block.label}: no allocation")
    restore_registers(block, original)
    return methods[min(lengths)[1]]()


def block_registers(block):
    ops = block.ops + ([block.terminator] if block.terminator else [])
    return list(block.ops), [(op, dict(ra=op.ra, rb=op.rb, rc=op.rc, rd=op.rd, xd=op.xd)) for op in ops]


def restore_registers(block, saved):
    order, fields_list = saved
    block.ops = list(order)
    for op, fields in fields_list:
        for key, value in fields.items():
            setattr(op, key, value)


def allocate_by_cycle(block, sgmap, by_position=False):
    sink_constants(block)
    ops = block.ops + ([block.terminator] if block.terminator else [])
    names = []
    for op in ops:
        written = op.writes()
        if isinstance(written, str) and written not in names:
            names.append(written)
    saved = block_registers(block)
    for op in ops:
        op.rename({name: UNBOUNDED_BASE + index for index, name in enumerate(names)})
    placed, length, _ = schedule_block(block, {}, sgmap)
    cycles = [cycle for cycle, _ in placed]
    restore_registers(block, saved)

    # A use of a register spans program positions and issue cycles. Two uses may share a
    # register only where one ends before the other starts in program order, because the
    # scheduler orders the accesses of a register by program position. Overlap in cycles is
    # allowed but costs wait.
    count = len(ops)
    first = {}
    last = {}
    explicit = {}
    for position, op in enumerate(ops):
        cycle = cycles[position]
        for register in op.reads():
            if isinstance(register, str):
                last[register] = (position, max(cycle, last.get(register, (0, 0))[1]))
            elif register is not None:
                explicit.setdefault(register, []).append((position, cycle, "r"))
        written = op.writes()
        if isinstance(written, str):
            first[written] = (position, cycle)
            last.setdefault(written, (position + 1, cycle + op.latency()))
        elif written is not None:
            explicit.setdefault(written, []).append((position, cycle, "w"))
    busy = {register: [] for register in block.pool}
    for register, references in explicit.items():
        if register not in busy:
            continue
        written = any(kind == "w" for _, _, kind in references)
        if references[0][2] == "w":
            begin = (references[0][0], min(cycle for _, cycle, _ in references))
        else:
            begin = (-1, -1)
        if written:
            stop = (count + 1, length + 1000)
        else:
            stop = (max(position for position, _, _ in references), max(cycle for _, cycle, _ in references))
        busy[register].append((begin, stop))

    def wait(begin, stop, other_begin, other_stop):
        """Cycles that sharing a register adds, or None where program positions overlap."""
        if stop[0] <= other_begin[0]:
            return max(0, stop[1] - other_begin[1])
        if other_stop[0] <= begin[0]:
            return max(0, other_stop[1] - begin[1])
        return None

    mapping = {}
    freed_at = {register: -1 for register in block.pool}
    if by_position:
        names = sorted(names, key=lambda item: first[item][0])
    else:
        names = sorted(names, key=lambda item: (first[item][1], first[item][0]))
    for name in names:
        begin = first[name]
        stop = last[name]
        best = None
        best_cost = None
        for register in block.pool:
            waits = [wait(begin, stop, other_begin, other_stop) for other_begin, other_stop in busy[register]]
            if None in waits:
                continue
            cost = (max(waits + [0]), freed_at[register])
            if best is None or cost < best_cost:
                best = register
                best_cost = cost
        if best is None:
            raise AllocationError(f"{block.label}: no register for {name} at cycle {begin[1]}")
        mapping[name] = best
        busy[best].append((begin, stop))
        freed_at[best] = max(freed_at[best], stop[1])
    for op in ops:
        op.rename(mapping)
    return len(mapping)


def sink_constants(block):
    """Move each CONST into a temporary to just before its first reader, so that it holds a
    register for no longer than needed."""
    moved = [op for op in block.ops if op.kind == "CONST" and isinstance(op.xd, str)]
    ops = [op for op in block.ops if op not in moved]
    for op in moved:
        readers = [index for index, other in enumerate(ops) if op.xd in other.reads()]
        ops.insert(readers[0] if readers else len(ops), op)
    block.ops = ops


def allocate_by_order(block):
    """Give every temporary (a string register name) a register of the block's pool."""
    ops = block.ops + ([block.terminator] if block.terminator else [])
    count = len(ops)
    first_def = {}
    last_use = {}
    explicit = {}
    for position, op in enumerate(ops):
        for register in op.reads():
            if isinstance(register, str):
                if register not in first_def:
                    raise ValueError(f"{block.label}: {register} read before written")
                last_use[register] = position
            elif register is not None:
                explicit.setdefault(register, []).append((position, "r"))
        written = op.writes()
        if isinstance(written, str):
            if written in first_def:
                raise ValueError(f"{block.label}: {written} written twice")
            first_def[written] = position
        elif written is not None:
            explicit.setdefault(written, []).append((position, "w"))

    # busy intervals of explicit registers
    busy = {register: [] for register in block.pool}
    for register, references in explicit.items():
        if register not in busy:
            continue
        start = references[0][0] if references[0][1] == "w" else 0
        written = any(kind == "w" for _, kind in references)
        stop = count + 1 if written else references[-1][0]
        busy[register].append((start, stop))

    mapping = {}
    freed_at = {register: -1 for register in block.pool}
    for name in sorted(first_def, key=lambda item: first_def[item]):
        start = first_def[name]
        stop = last_use.get(name, start + 1)
        best = None
        for register in block.pool:
            if all(stop <= begin or end <= start for begin, end in busy[register]):
                if best is None or freed_at[register] < freed_at[best]:
                    best = register
        if best is None:
            raise AllocationError(f"{block.label}: no register for {name} (op {start})")
        mapping[name] = best
        busy[best].append((start, stop))
        freed_at[best] = stop
    for op in ops:
        op.rename(mapping)
    return len(mapping)


def expand(register, sgmap):
    """Physical registers that a register number can reach."""
    if register is None or register >= UNBOUNDED_BASE:
        return []
    if register >= 48:
        return sorted({sgmap[sg][register - 48] for sg in range(len(sgmap))})
    return [register]


def schedule_block(block, entry, sgmap):
    """Place each op at its earliest legal cycle. entry maps a physical register to the cycle its
    pending write becomes visible. Inside a block the subgroup map is fixed and one-to-one, so
    registers are compared as written; across blocks a virtual register stands for every
    physical register it can reach."""
    visible = {}
    write_issue = {}
    read_issue = {}
    fma_used = set()
    aux_used = set()
    port_a_cycles = set()
    last_ordered = -1
    barrier = 0
    placed = []
    ops = block.ops + ([block.terminator] if block.terminator else [])
    latest = -1

    def seen(register):
        if register not in visible:
            visible[register] = max([entry.get(physical, 0) for physical in expand(register, sgmap)] + [0])

    for op in ops:
        reads = [register for register in op.reads() if register is not None]
        written = [] if op.writes() is None else [op.writes()]
        for register in reads + written:
            seen(register)
        low = barrier
        for register in reads:
            low = max(low, visible[register])
        for register in written:
            low = max(low, read_issue.get(register, 0), write_issue.get(register, 0),
                      visible[register] - op.latency() + 1)
        if op.kind in ORDERED:
            low = max(low, last_ordered + 1)
        if op.kind == "SETSG":
            low = max(low, latest + 1)
        if op is block.terminator:
            low = max(low, latest)
        cycle = low
        while True:
            if op.is_fma():
                free = cycle not in fma_used and cycle not in port_a_cycles
            else:
                free = cycle not in aux_used
                if op.kind in PORT_A or op.kind == "DONE":
                    free = free and cycle not in fma_used
            if free:
                break
            cycle += 1
        if op.is_fma():
            fma_used.add(cycle)
        else:
            aux_used.add(cycle)
            if op.kind in PORT_A or op.kind == "DONE":
                port_a_cycles.add(cycle)
        for register in reads:
            read_issue[register] = max(read_issue.get(register, 0), cycle)
        for register in written:
            write_issue[register] = cycle
            visible[register] = cycle + op.latency()
        if op.kind in ORDERED:
            last_ordered = cycle
        if op.kind == "SETSG":
            barrier = cycle + 1
        latest = max(latest, cycle)
        placed.append((cycle, op))
    length = latest + 1
    if block.terminator is not None and block.terminator.kind in ("BR", "JMP", "LOOP"):
        next_start = length - 1 + BRANCH_COST
    else:
        next_start = length
    exit_pending = {}
    for register, cycle in visible.items():
        if cycle - next_start > 0:
            for physical in expand(register, sgmap):
                exit_pending[physical] = max(exit_pending.get(physical, 0), cycle - next_start)
    return placed, length, exit_pending


def assemble(blocks, sgmap, iterations=30):
    labels = {block.label: index for index, block in enumerate(blocks)}
    for block in blocks:
        if block.pool:
            allocate(block, sgmap)

    # control flow successors
    successors = []
    for index, block in enumerate(blocks):
        targets = []
        terminator = block.terminator
        if terminator is not None and terminator.kind in ("BR", "JMP", "LOOP"):
            targets.append(labels[terminator.imm])
        if terminator is not None and terminator.kind == "DONE":
            targets.append(0)
        if block.fallthrough and index + 1 < len(blocks):
            targets.append(index + 1)
        successors.append(targets)

    entry = [dict() for _ in blocks]
    results = None
    for _ in range(iterations):
        results = [schedule_block(block, entry[index], sgmap) for index, block in enumerate(blocks)]
        new_entry = [dict() for _ in blocks]
        for index, (_, _, exit_pending) in enumerate(results):
            if blocks[index].terminator is not None and blocks[index].terminator.kind == "DONE":
                continue
            for target in successors[index]:
                for register, cycle in exit_pending.items():
                    new_entry[target][register] = max(new_entry[target].get(register, 0), cycle)
        if new_entry == entry:
            break
        entry = [{register: max(old.get(register, 0), new.get(register, 0))
                  for register in set(old) | set(new)} for old, new in zip(entry, new_entry)]
    else:
        raise RuntimeError("block entry constraints did not settle")

    # layout
    addresses = []
    address = 0
    for _, length, _ in results:
        addresses.append(address)
        address += length
    words = []
    info = []
    for index, (placed, length, _) in enumerate(results):
        slots = [[None, None] for _ in range(length)]
        for cycle, op in placed:
            slots[cycle][0 if op.is_fma() else 1] = op
        for fma_op, aux_op in slots:
            words.append(encode(fma_op, aux_op, labels, addresses))
            info.append((blocks[index].label, blocks[index].phase))
    return words, info, {block.label: addresses[index] for index, block in enumerate(blocks)}


def encode(fma_op, aux_op, labels, addresses):
    word = 0
    ra = rb = rc = rd = 0
    if fma_op is not None:
        word |= 1 << 46
        word |= (fma_op.neg_prod & 1) << 45
        word |= (fma_op.neg_add & 1) << 44
        ra, rb, rc, rd = fma_op.ra, fma_op.rb, fma_op.rc, fma_op.rd
    aux_code = 0
    xd = 0
    imm = 0
    if aux_op is not None:
        aux_code = AUX[aux_op.kind]
        if aux_op.kind in PORT_A:
            ra = aux_op.ra
        if aux_op.kind in ("BR", "JMP", "LOOP"):
            imm = addresses[labels[aux_op.imm]]
        else:
            imm = aux_op.imm
        if aux_op.kind == "BR":
            xd = COND[aux_op.xd]
        elif aux_op.xd is not None:
            xd = aux_op.xd
    word |= (ra & 63) << 38
    word |= (rb & 63) << 32
    word |= (rc & 63) << 26
    word |= (rd & 63) << 20
    word |= (aux_code & 15) << 16
    word |= (xd & 63) << 10
    word |= imm & 1023
    return word


def decode(word):
    return dict(fma=(word >> 46) & 1, neg_prod=(word >> 45) & 1, neg_add=(word >> 44) & 1,
                ra=(word >> 38) & 63, rb=(word >> 32) & 63, rc=(word >> 26) & 63, rd=(word >> 20) & 63,
                aux=(word >> 16) & 15, xd=(word >> 10) & 63, imm=word & 1023)
