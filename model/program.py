"""Tile update program: the one source of the ROM, the subgroup register map and the chunk list.

Registers: rows of the link in slots 0..5, 6..11, 12..17 (slot s, column c: 6 s + 2 c, odd = im),
staple sum S(i, j) at 18 + 6 i + 2 j, scratch 36..47. During the staple phase Q = B C sits in
0..17. In each subgroup step the rows (i1, i2, i3) = (s, s + 1, s + 2) mod 3 sit in slots
(0, 1, 2). The third row is dropped during the step (slot 2 is scratch) and rebuilt as
conj(row i1 x row i2) after the update, which also rotates the rows by one slot, so after three
steps they are back in order. Virtual registers 48..59 are the staple-sum columns i1 and i2.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from assembler import Block, assemble  # noqa: E402
from seeds import CONST_INDEX, RSQRT, LOG_RECIP, LOG_TERM, LOG_EXPONENT, COS, SIN, ANGLE  # noqa: E402

ZERO = 46
ONE = 47
V = [36, 37, 38, 39]
HIA = 40
X = [41, 42, 43, 44]
SCALAR = 45
BODY_SCRATCH = list(range(12, 18)) + list(range(36, 46))
TRIES = 64
SUBGROUP_STEPS = 3


def u_reg(slot, column):
    return 6 * slot + 2 * column


def s_reg(row, column):
    return 18 + 6 * row + 2 * column


def build_sgmap():
    """sg 0..2: 48..53 staple-sum column i1, 54..59 column i2. Staple phase: sg 0 reaches every
    off-diagonal S(i, j) through 48..63 in place, sg 3 reaches S(j, i), so one second-product
    block serves both staple kinds."""
    table = []
    for sg in range(3):
        first = sg
        second = (first + 1) % 3
        row = []
        for column in range(3):
            row += [s_reg(column, first), s_reg(column, first) + 1]
        for column in range(3):
            row += [s_reg(column, second), s_reg(column, second) + 1]
        if sg == 0:
            row += [s_reg(0, 2), s_reg(0, 2) + 1, s_reg(1, 2), s_reg(1, 2) + 1]
        else:
            row += [0, 0, 0, 0]
        table.append(row)
    transposed = []
    for virtual in range(16):
        physical = table[0][virtual]
        index = (physical - 18) // 2
        i, j = divmod(index, 3)
        transposed.append(s_reg(j, i) + (physical - 18) % 2)
    table.append(transposed)
    return table


SGMAP = build_sgmap()


def staple_sum(i, j):
    """Register of S(i, j) for the shared second product (S(j, i) under sg 3)."""
    if i == 2 and j == 2:
        return s_reg(2, 2)
    target = s_reg(i, j)
    return 48 + SGMAP[0].index(target)


def sigma_first(column):
    return 48 + 2 * column


def sigma_second(column):
    return 54 + 2 * column


class Temps:
    def __init__(self, prefix):
        self.prefix = prefix
        self.count = 0

    def __call__(self, hint="t"):
        self.count += 1
        return f"%{self.prefix}{hint}{self.count}"


def const(block, temps, name):
    return block.aux("CONST", xd=temps(name.lower()), imm=CONST_INDEX[name])


def rsqrt(block, temps, value, half, three_eighths, out=None):
    """Seed plus one third-order step: y1 = y0 + y0 e (1/2 + 3 e / 8), e = 1 - x y0^2."""
    seed = block.aux("SEED", xd=temps("y"), imm=RSQRT, ra=value)
    product = block.fma(value, seed, ZERO, temps("xy"))
    error = block.fma(product, seed, ONE, temps("e"), neg_prod=1)
    poly = block.fma(error, three_eighths, half, temps("p"))
    scaled = block.fma(seed, error, ZERO, temps("ye"))
    return block.fma(scaled, poly, seed, out or temps("r"))


def square_root(block, temps, value, half, three_eighths):
    """sqrt(x) = x y1 folded into the last step: x y0 + (x y0 e)(1/2 + 3 e / 8)."""
    seed = block.aux("SEED", xd=temps("y"), imm=RSQRT, ra=value)
    product = block.fma(value, seed, ZERO, temps("xy"))
    error = block.fma(product, seed, ONE, temps("e"), neg_prod=1)
    poly = block.fma(error, three_eighths, half, temps("p"))
    scaled = block.fma(product, error, ZERO, temps("ye"))
    return block.fma(scaled, poly, product, temps("sqrt"))


def cos_sin(block, temps, uniform, two_pi, neg_half, want_sin=True):
    """cos and sin of 2 pi u for u in [1, 2) from the 128-entry tables and a second-order step."""
    cos_seed = block.aux("SEED", xd=temps("c"), imm=COS, ra=uniform)
    sin_seed = block.aux("SEED", xd=temps("s"), imm=SIN, ra=uniform)
    angle = block.aux("SEED", xd=temps("a"), imm=ANGLE, ra=uniform)
    offset = block.fma(uniform, two_pi, angle, temps("p"), neg_add=1)
    square = block.fma(offset, offset, ZERO, temps("q"))
    cos_offset = block.fma(square, neg_half, ONE, temps("cp"))
    sin_part = block.fma(sin_seed, offset, ZERO, temps("sp"))
    cosine = block.fma(cos_seed, cos_offset, sin_part, temps("cos"), neg_add=1)
    if not want_sin:
        return cosine, None
    cos_part = block.fma(cos_seed, offset, ZERO, temps("cq"))
    sine = block.fma(sin_seed, cos_offset, cos_part, temps("sin"))
    return cosine, sine


def log_two_minus(block, temps, uniform, neg_half, rand_reg=None):
    """ln(2 - r) for r in [1, 2): u = 1 - r/2 in (0, 1/2], ln(2 - r) = ln(2 u)."""
    halved = block.fma(uniform, neg_half, ONE, temps("u"))
    recip = block.aux("SEED", xd=temps("lr"), imm=LOG_RECIP, ra=halved)
    term = block.aux("SEED", xd=temps("lt"), imm=LOG_TERM, ra=halved)
    exponent = block.aux("SEED", xd=temps("le"), imm=LOG_EXPONENT, ra=halved)
    reduced = block.fma(halved, recip, ONE, temps("t"), neg_add=1)
    base = block.fma(exponent, ONE, term, temps("b"))
    linear = block.fma(reduced, neg_half, ONE, temps("h"))
    return block.fma(reduced, linear, base, temps("ln"))


# staple phase

def staple_first_product(block):
    """Q(i, j) += conj(a_i) conj(b_j) for k = 0..2; a is a row chunk, b a column chunk. Q is
    zero on entry."""
    for k in range(3):
        buffers = (36, 42) if k % 2 == 0 else (42, 36)
        for base in buffers:
            for word in range(6):
                block.aux("RECV", xd=base + word)
        for j in range(3):
            for i in range(3):
                ar, ai = 36 + 2 * i, 37 + 2 * i
                br, bi = 42 + 2 * j, 43 + 2 * j
                qr, qi = u_reg(i, j), u_reg(i, j) + 1
                block.fma(ar, br, qr, qr)
                block.fma(ar, bi, qi, qi, neg_prod=1)
        # free first the buffer that the next chunk fills
        order = [(i, j) for i in range(3) for j in range(3)]
        if k == 0:
            order = [(i, j) for j in range(3) for i in range(3)]
        for i, j in order:
            ar, ai = 36 + 2 * i, 37 + 2 * i
            br, bi = 42 + 2 * j, 43 + 2 * j
            qr, qi = u_reg(i, j), u_reg(i, j) + 1
            block.fma(ai, bi, qr, qr, neg_prod=1)
            block.fma(ai, br, qi, qi, neg_prod=1)


def staple_second_product(block):
    """S(i, j) += s_i Q(k, j), s a column of A. Under sg 3 this adds to S(j, i), which with
    Q = P^T and s a row of C is the lower staple S += P C."""
    for k in range(3):
        base = 36 if k % 2 == 0 else 42
        for word in range(6):
            block.aux("RECV", xd=base + word)
        for half in range(2):
            for i in range(3):
                for j in range(3):
                    sr, si = base + 2 * i, base + 2 * i + 1
                    target_r = staple_sum(i, j)
                    target_i = target_r + 1
                    qr, qi = u_reg(k, j), u_reg(k, j) + 1
                    if half == 0:
                        block.fma(sr, qr, target_r, target_r)
                        block.fma(sr, qi, target_i, target_i)
                    else:
                        block.fma(si, qi, target_r, target_r, neg_prod=1)
                        block.fma(si, qr, target_i, target_i)

        # row k of Q is read for the last time, so clear it for the next staple
        for register in range(6 * k, 6 * k + 6):
            block.aux("CONST", xd=register, imm=CONST_INDEX["ZERO"])


# subgroup step

def w_block(block, temps):
    """Quaternion of the 2x2 block of W = U S: r0 = Re(w11 + w22), r1 = -Im(w12 + w21),
    r2 = Re(w21 - w12), r3 = Im(w22 - w11)."""
    # each accumulator: (u slot, sigma column set, real part?, negate)
    specs = [
        ("rw11", 0, sigma_first, True, 0), ("rw22", 1, sigma_second, True, 0),
        ("iw11", 0, sigma_first, False, 1), ("iw22", 1, sigma_second, False, 0),
        ("iw12", 0, sigma_second, False, 1), ("iw21", 1, sigma_first, False, 1),
        ("rw21", 1, sigma_first, True, 0), ("rw12", 0, sigma_second, True, 1),
    ]
    accumulators = {}
    for name, slot, sigma, real, negate in specs:
        accumulators[name] = ZERO
    for column in range(3):
        for name, slot, sigma, real, negate in specs:
            ur, ui = u_reg(slot, column), u_reg(slot, column) + 1
            sr, si = sigma(column), sigma(column) + 1
            accumulator = accumulators[name]
            if real:
                accumulator = block.fma(ur, sr, accumulator, temps(name), neg_prod=negate)
                accumulator = block.fma(ui, si, accumulator, temps(name), neg_prod=1 - negate)
            else:
                accumulator = block.fma(ur, si, accumulator, temps(name), neg_prod=negate)
                accumulator = block.fma(ui, sr, accumulator, temps(name), neg_prod=negate)
            accumulators[name] = accumulator
    r0 = block.fma(accumulators["rw11"], ONE, accumulators["rw22"], temps("r0"))
    r3 = block.fma(accumulators["iw22"], ONE, accumulators["iw11"], temps("r3"))
    r1 = block.fma(accumulators["iw12"], ONE, accumulators["iw21"], temps("r1"))
    r2 = block.fma(accumulators["rw21"], ONE, accumulators["rw12"], temps("r2"))
    return [r0, r1, r2, r3]


def quaternion_apply(block, temps):
    """Rows i1, i2 (slots 0, 1) times M(x) = [[x0 + i x3, x2 + i x1], [-x2 + i x1, x0 - i x3]],
    with X holding (x0 - 1, x1, x2, x3); new row i1 goes to slot 2, new row i2 to slot 0."""
    x0m1, x1, x2, x3 = X
    for column in range(3):
        u1r, u1i = u_reg(0, column), u_reg(0, column) + 1
        u2r, u2i = u_reg(1, column), u_reg(1, column) + 1
        chains = [
            (u_reg(2, column), u1r, [(x0m1, u1r, 0), (x3, u1i, 1), (x2, u2r, 0), (x1, u2i, 1)]),
            (u_reg(2, column) + 1, u1i, [(x0m1, u1i, 0), (x3, u1r, 0), (x2, u2i, 0), (x1, u2r, 0)]),
            (u_reg(0, column), u2r, [(x0m1, u2r, 0), (x2, u1r, 1), (x1, u1i, 1), (x3, u2i, 0)]),
            (u_reg(0, column) + 1, u2i, [(x0m1, u2i, 0), (x2, u1i, 1), (x1, u1r, 0), (x3, u2r, 1)]),
        ]
        partial = {}
        for step in range(4):
            for target, start, terms in chains:
                coefficient, operand, negate = terms[step]
                addend = start if step == 0 else partial[target]
                destination = target if step == 3 else temps("up")
                partial[target] = block.fma(coefficient, operand, addend, destination, neg_prod=negate)


def rebuild_third_row(block, temps):
    """Slot 1 = conj(slot 2 x slot 0), the row completing the new rows i1 (slot 2) and i2 (slot 0)."""
    for element in range(3):
        j, k = (element + 1) % 3, (element + 2) % 3
        ajr, aji = u_reg(2, j), u_reg(2, j) + 1
        akr, aki = u_reg(2, k), u_reg(2, k) + 1
        bjr, bji = u_reg(0, j), u_reg(0, j) + 1
        bkr, bki = u_reg(0, k), u_reg(0, k) + 1
        real = block.fma(ajr, bkr, ZERO, temps("cr"))
        real = block.fma(aji, bki, real, temps("cr"), neg_prod=1)
        real = block.fma(akr, bjr, real, temps("cr"), neg_prod=1)
        block.fma(aki, bji, real, u_reg(1, element))
        imag = block.fma(ajr, bki, ZERO, temps("ci"), neg_prod=1)
        imag = block.fma(aji, bkr, imag, temps("ci"), neg_prod=1)
        imag = block.fma(akr, bji, imag, temps("ci"))
        block.fma(aki, bjr, imag, u_reg(1, element) + 1)


def quaternion_product(block, y, v, neg_half_unused=None):
    """X = y o v with (x0 - 1) in X[0]; y o v = (y0 v0 - y.v, y0 v + v0 y - y x v)."""
    y0, y1, y2, y3 = y
    v0, v1, v2, v3 = v
    temps = Temps("qp")
    rows = [
        (X[0], [(y0, v0, 0), (y1, v1, 1), (y2, v2, 1), (y3, v3, 1)], ONE, 1),
        (X[1], [(y0, v1, 0), (v0, y1, 0), (y2, v3, 1), (y3, v2, 0)], ZERO, 0),
        (X[2], [(y0, v2, 0), (v0, y2, 0), (y3, v1, 1), (y1, v3, 0)], ZERO, 0),
        (X[3], [(y0, v3, 0), (v0, y3, 0), (y1, v2, 1), (y2, v1, 0)], ZERO, 0),
    ]
    partial = {}
    for step in range(4):
        for target, terms, start, neg_start in rows:
            a, b, negate = terms[step]
            if step == 0:
                partial[target] = block.fma(a, b, start, temps("x"), neg_prod=negate, neg_add=neg_start)
            else:
                destination = target if step == 3 else temps("x")
                partial[target] = block.fma(a, b, partial[target], destination, neg_prod=negate)


def build_blocks():
    blocks = []

    # link start: zero the staple sum and Q, counters for three upper and three lower staples
    start = Block("start", "staples")
    start.aux("CONST", xd=18, imm=CONST_INDEX["ZERO"])
    for register in list(range(19, 36)) + list(range(18)):
        if register % 2:
            start.fma(18, 18, 18, register)
        else:
            start.aux("CONST", xd=register, imm=CONST_INDEX["ZERO"])
    start.aux("SETC", xd=1, imm=2)
    start.aux("SETC", xd=3, imm=1)
    start.aux("SETSG", imm=0)
    blocks.append(start)

    staple = Block("staple", "staples")
    staple_first_product(staple)
    staple_second_product(staple)
    staple.end("LOOP", xd=1, imm="staple")
    blocks.append(staple)

    # after three upper staples, three lower ones under the transposed map
    lower = Block("staple_lower", "staples")
    lower.aux("SETC", xd=1, imm=2)
    lower.aux("SETSG", imm=3)
    lower.end("LOOP", xd=3, imm="staple")
    blocks.append(lower)

    # own link, constants, subgroup counters
    load = Block("link_in", "link in")
    for register in range(18):
        load.aux("RECV", xd=register)
    load.aux("CONST", xd=ZERO, imm=CONST_INDEX["ZERO"])
    load.aux("CONST", xd=ONE, imm=CONST_INDEX["ONE"])
    load.aux("SETC", xd=1, imm=SUBGROUP_STEPS + 1)
    load.aux("SETC", xd=2, imm=1)
    load.aux("SETC", xd=3, imm=1)
    load.aux("SETSG", imm=0)
    blocks.append(load)

    # subgroup step: block quaternion, its norm, V = r / |r| and 1 / (2 alpha)
    body = Block("step", "subgroup", BODY_SCRATCH)
    temps = Temps("w")
    r = w_block(body, temps)
    half = const(body, temps, "HALF")
    three_eighths = const(body, temps, "THREE_EIGHTHS")
    sum_a = body.fma(r[0], r[0], ZERO, temps("k"))
    sum_a = body.fma(r[1], r[1], sum_a, temps("k"))
    sum_b = body.fma(r[2], r[2], ZERO, temps("k"))
    sum_b = body.fma(r[3], r[3], sum_b, temps("k"))
    norm2 = body.fma(sum_a, ONE, sum_b, temps("k2"))
    beta = const(body, temps, "BETA")
    four_ninths = const(body, temps, "FOUR_NINTHS")
    scaled_beta = body.fma(beta, four_ninths, ZERO, temps("fb"))
    factor = body.fma(scaled_beta, beta, ZERO, temps("fb2"))
    body.fma(norm2, factor, ZERO, SCALAR)
    inverse_norm = rsqrt(body, temps, norm2, half, three_eighths)
    rsqrt(body, temps, SCALAR, half, three_eighths, out=HIA)
    for index in range(4):
        body.fma(r[index], inverse_norm, ZERO, V[index])
    floor_value = const(body, temps, "FLOOR")
    body.fma(SCALAR, ONE, floor_value, X[2], neg_add=1)
    body.end("LOOP", xd=1, imm="heatbath")
    blocks.append(body)

    # overrelaxation: R = M(v)^2, x = (v0^2 - |v|^2, 2 v0 v), x0 - 1 taken as -2 |v|^2
    relax = Block("overrelax", "subgroup", list(range(12, 18)) + [HIA, SCALAR] + X)
    temps = Temps("o")
    norm = relax.fma(V[1], V[1], ZERO, temps("n"))
    norm = relax.fma(V[2], V[2], norm, temps("n"))
    norm = relax.fma(V[3], V[3], norm, temps("n"))
    relax.fma(norm, ONE, norm, X[0], neg_prod=1, neg_add=1)
    twice = relax.fma(V[0], ONE, V[0], temps("v"))
    for index in range(1, 4):
        relax.fma(twice, V[index], ZERO, X[index])
    relax.end("JMP", imm="update")
    blocks.append(relax)

    # heat-bath: floor and finiteness of 4 alpha^2 (held in SCALAR)
    heat = Block("heatbath", "subgroup", BODY_SCRATCH)
    heat.end("BR", xd="notfinite", ra=SCALAR, imm="direct")
    blocks.append(heat)

    floor = Block("floor", "subgroup")
    difference = X[2]
    floor.aux("SETC", xd=0, imm=TRIES - 1)
    floor.end("BR", xd="sign", ra=difference, imm="direct")
    blocks.append(floor)

    # Kennedy-Pendleton try: m = ln x1 + cos^2(2 pi x2) ln x3, g = 1 + m / (2 alpha), accept if x4^2 <= g.
    # The test is regrouped as h = (1 + L1 / 2a - x4^2) + c^2 (L3 / 2a) to shorten the cosine path.
    attempt = Block("try", "subgroup", list(range(12, 18)) + X + [SCALAR])
    temps = Temps("k")
    neg_half = const(attempt, temps, "NEG_HALF")
    two_pi = const(attempt, temps, "TWO_PI")
    draw1 = attempt.aux("RAND", xd=temps("r1"))
    draw2 = attempt.aux("RAND", xd=temps("r2"))
    draw3 = attempt.aux("RAND", xd=temps("r3"))
    draw4 = attempt.aux("RAND", xd=temps("r4"))
    cosine, _ = cos_sin(attempt, temps, draw2, two_pi, neg_half, want_sin=False)
    log1 = log_two_minus(attempt, temps, draw1, neg_half)
    log3 = log_two_minus(attempt, temps, draw3, neg_half)
    offset = attempt.fma(draw4, ONE, ONE, temps("z"), neg_add=1)
    base = attempt.fma(log1, HIA, ONE, temps("g1"))
    weight = attempt.fma(log3, HIA, ZERO, temps("w3"))
    margin = attempt.fma(offset, offset, base, temps("hz"), neg_prod=1)
    square = attempt.fma(cosine, cosine, ZERO, temps("c2"))
    test = attempt.fma(square, weight, margin, temps("h"))
    attempt.fma(square, weight, base, SCALAR)
    attempt.end("BR", xd="nosign", ra=test, imm="accept")
    blocks.append(attempt)

    again = Block("try_again", "subgroup")
    again.end("LOOP", xd=0, imm="try")
    blocks.append(again)

    # every try rejected: keep the old element
    limit = Block("limit", "subgroup", BODY_SCRATCH)
    limit.aux("CNT")
    for register in X:
        limit.aux("CONST", xd=register, imm=CONST_INDEX["ZERO"])
    limit.end("JMP", imm="update")
    blocks.append(limit)

    # alpha below the floor or not finite: a0 = sqrt(s) cos(2 pi u) is the a = 0 marginal
    direct = Block("direct", "subgroup", BODY_SCRATCH)
    temps = Temps("d")
    half = const(direct, temps, "HALF")
    three_eighths = const(direct, temps, "THREE_EIGHTHS")
    two = const(direct, temps, "TWO")
    neg_half = const(direct, temps, "NEG_HALF")
    two_pi = const(direct, temps, "TWO_PI")
    draw = direct.aux("RAND", xd=temps("r"))
    draw_angle = direct.aux("RAND", xd=temps("ra"))
    uniform = direct.fma(draw, ONE, two, temps("s"), neg_prod=1)
    root = square_root(direct, temps, uniform, half, three_eighths)
    cosine, _ = cos_sin(direct, temps, draw_angle, two_pi, neg_half, want_sin=False)
    direct.fma(root, cosine, ZERO, SCALAR)
    direct.aux("CONST", xd=V[0], imm=CONST_INDEX["ONE"])
    for register in V[1:]:
        direct.aux("CONST", xd=register, imm=CONST_INDEX["ZERO"])
    direct.end("JMP", imm="sphere")
    blocks.append(direct)

    accept = Block("accept", "subgroup", list(range(12, 18)))
    temps = Temps("a")
    two = const(accept, temps, "TWO")
    accept.fma(SCALAR, two, ONE, SCALAR, neg_add=1)
    blocks.append(accept)

    # sphere of radius sqrt(1 - a0^2), then X = y o v
    sphere = Block("sphere", "subgroup", BODY_SCRATCH)
    temps = Temps("p")
    half = const(sphere, temps, "HALF")
    three_eighths = const(sphere, temps, "THREE_EIGHTHS")
    two = const(sphere, temps, "TWO")
    three = const(sphere, temps, "THREE")
    neg_half = const(sphere, temps, "NEG_HALF")
    two_pi = const(sphere, temps, "TWO_PI")
    draw_z = sphere.aux("RAND", xd=temps("rz"))
    draw_phi = sphere.aux("RAND", xd=temps("rp"))
    radius2 = sphere.fma(SCALAR, SCALAR, ONE, temps("rho2"), neg_prod=1)
    height = sphere.fma(draw_z, two, three, temps("z"), neg_add=1)
    rest = sphere.fma(height, height, ONE, temps("omz"), neg_prod=1)
    width2 = sphere.fma(radius2, rest, ZERO, temps("w2"))
    radius = square_root(sphere, temps, radius2, half, three_eighths)
    width = square_root(sphere, temps, width2, half, three_eighths)
    cosine, sine = cos_sin(sphere, temps, draw_phi, two_pi, neg_half)
    a3 = sphere.fma(radius, height, ZERO, temps("a3"))
    a1 = sphere.fma(width, cosine, ZERO, temps("a1"))
    a2 = sphere.fma(width, sine, ZERO, temps("a2"))
    quaternion_product(sphere, [SCALAR, a1, a2, a3], V)
    blocks.append(sphere)

    update = Block("update", "subgroup", BODY_SCRATCH)
    temps = Temps("u")
    quaternion_apply(update, temps)
    rebuild_third_row(update, temps)
    update.end("LOOP", xd=2, imm="set_sg1")
    blocks.append(update)

    second = Block("dispatch", "subgroup")
    second.end("LOOP", xd=3, imm="set_sg2")
    blocks.append(second)

    phase_end = Block("phase_end", "subgroup")
    phase_end.end("LOOP", xd=1, imm="start_or")
    blocks.append(phase_end)

    # Gram-Schmidt on rows 0 and 1, row 2 = conj(row 0 x row 1), write-back
    reunit = Block("reunit", "reunitarization", list(range(12, 18)) + list(range(36, 46)))
    temps = Temps("g")
    half = const(reunit, temps, "HALF")
    three_eighths = const(reunit, temps, "THREE_EIGHTHS")

    def norm_of(slot):
        partial_a = reunit.fma(u_reg(slot, 0), u_reg(slot, 0), ZERO, temps("n"))
        partial_b = reunit.fma(u_reg(slot, 1), u_reg(slot, 1), ZERO, temps("n"))
        partial_c = reunit.fma(u_reg(slot, 2), u_reg(slot, 2), ZERO, temps("n"))
        partial_a = reunit.fma(u_reg(slot, 0) + 1, u_reg(slot, 0) + 1, partial_a, temps("n"))
        partial_b = reunit.fma(u_reg(slot, 1) + 1, u_reg(slot, 1) + 1, partial_b, temps("n"))
        partial_c = reunit.fma(u_reg(slot, 2) + 1, u_reg(slot, 2) + 1, partial_c, temps("n"))
        partial_a = reunit.fma(partial_a, ONE, partial_b, temps("n"))
        return reunit.fma(partial_a, ONE, partial_c, temps("n"))

    # norms and overlap of the unnormalized rows, |b - c a|^2 = |b|^2 - |d|^2 / |a|^2
    norm_a = norm_of(0)
    norm_b = norm_of(1)
    dot_r = ZERO
    dot_i = ZERO
    for column in range(3):
        ar, ai = u_reg(0, column), u_reg(0, column) + 1
        br, bi = u_reg(1, column), u_reg(1, column) + 1
        dot_r = reunit.fma(ar, br, dot_r, temps("dr"))
        dot_i = reunit.fma(ar, bi, dot_i, temps("di"))
    for column in range(3):
        ar, ai = u_reg(0, column), u_reg(0, column) + 1
        br, bi = u_reg(1, column), u_reg(1, column) + 1
        dot_r = reunit.fma(ai, bi, dot_r, temps("dr"))
        dot_i = reunit.fma(ai, br, dot_i, temps("di"), neg_prod=1)
    scale_a = rsqrt(reunit, temps, norm_a, half, three_eighths)
    inverse_a = reunit.fma(scale_a, scale_a, ZERO, temps("ia"))
    overlap = reunit.fma(dot_r, dot_r, ZERO, temps("dd"))
    overlap = reunit.fma(dot_i, dot_i, overlap, temps("dd"))
    coef_r = reunit.fma(dot_r, inverse_a, ZERO, temps("cr"))
    coef_i = reunit.fma(dot_i, inverse_a, ZERO, temps("ci"))
    norm_b = reunit.fma(overlap, inverse_a, norm_b, temps("nb"), neg_prod=1)
    scale_b = rsqrt(reunit, temps, norm_b, half, three_eighths)
    for column in range(3):
        ar, ai = u_reg(0, column), u_reg(0, column) + 1
        br, bi = u_reg(1, column), u_reg(1, column) + 1
        real = reunit.fma(coef_r, ar, br, temps("o"), neg_prod=1)
        imag = reunit.fma(coef_r, ai, bi, temps("o"), neg_prod=1)
        reunit.fma(coef_i, ai, real, br)
        reunit.fma(coef_i, ar, imag, bi, neg_prod=1)
    for word in range(6):
        reunit.fma(word, scale_a, ZERO, word)
    for word in range(6, 12):
        reunit.fma(word, scale_b, ZERO, word)
    for word in range(12):
        reunit.aux("SEND", ra=word)
    for element in range(3):
        j, k = (element + 1) % 3, (element + 2) % 3
        ajr, aji = u_reg(0, j), u_reg(0, j) + 1
        akr, aki = u_reg(0, k), u_reg(0, k) + 1
        bjr, bji = u_reg(1, j), u_reg(1, j) + 1
        bkr, bki = u_reg(1, k), u_reg(1, k) + 1
        real = reunit.fma(ajr, bkr, ZERO, temps("cr"))
        real = reunit.fma(aji, bki, real, temps("cr"), neg_prod=1)
        real = reunit.fma(akr, bjr, real, temps("cr"), neg_prod=1)
        reunit.fma(aki, bji, real, u_reg(2, element))
        imag = reunit.fma(ajr, bki, ZERO, temps("ci"), neg_prod=1)
        imag = reunit.fma(aji, bkr, imag, temps("ci"), neg_prod=1)
        imag = reunit.fma(akr, bji, imag, temps("ci"))
        reunit.fma(aki, bjr, imag, u_reg(2, element) + 1)
    for word in range(12, 18):
        reunit.aux("SEND", ra=word)
    reunit.end("DONE")
    blocks.append(reunit)

    # subgroup dispatch stubs
    stub = Block("set_sg1", "subgroup")
    stub.aux("SETSG", imm=1)
    stub.end("JMP", imm="step")
    blocks.append(stub)
    stub = Block("set_sg2", "subgroup")
    stub.aux("SETSG", imm=2)
    stub.end("JMP", imm="step")
    blocks.append(stub)
    stub = Block("start_or", "subgroup")
    stub.aux("SETC", xd=2, imm=1)
    stub.aux("SETC", xd=3, imm=1)
    stub.aux("SETSG", imm=0)
    stub.end("JMP", imm="step")
    blocks.append(stub)

    return blocks


# chunk list

def chunk_list(mu):
    """57 chunks: (direction, (dx0, dx1, dx2, dx3), column, index) in program order."""
    def offset(*pairs):
        delta = [0, 0, 0, 0]
        for axis, step in pairs:
            delta[axis] += step
        return tuple(delta)

    chunks = []
    others = [nu for nu in range(4) if nu != mu]
    for nu in others:
        # Q = X^dag Y^dag, X = U_mu(x + nu), Y = U_nu(x); then S += Z Q, Z = U_nu(x + mu)
        for k in range(3):
            pair = [(mu, offset((nu, 1)), 0, k), (nu, offset(), 1, k)]
            chunks += pair if k % 2 == 0 else pair[::-1]
        for k in range(3):
            chunks.append((nu, offset((mu, 1)), 1, k))
    for nu in others:
        # P^T = X^* Z^*, Z = U_nu(x + mu - nu), X = U_mu(x - nu); then S += P Y, Y = U_nu(x - nu)
        for k in range(3):
            pair = [(mu, offset((nu, -1)), 1, k), (nu, offset((mu, 1), (nu, -1)), 0, k)]
            chunks += pair if k % 2 == 0 else pair[::-1]
        for k in range(3):
            chunks.append((nu, offset((nu, -1)), 0, k))
    for row in range(3):
        chunks.append((mu, offset(), 0, row))
    assert len(chunks) == 57
    return chunks


def chunk_code(chunk):
    direction, delta, column, index = chunk
    code = direction << 11
    for axis, shift in zip(range(4), (9, 7, 5, 3)):
        code |= (delta[axis] & 3) << shift
    return code | (column << 2) | index


# generation

def build():
    blocks = build_blocks()
    words, info, labels = assemble(blocks, SGMAP)
    return words, info, labels


def emit(root, words, labels):
    rom = ["// generated by model/program.py",
           "// Tile update program, 47-bit words: fma, neg_prod, neg_add, ra, rb, rc, rd, aux, xd, imm.",
           "module gup_rom (",
           "  input  logic [9:0]  addr,",
           "  output logic [46:0] data",
           ");",
           "",
           "  always_comb begin",
           "    case (addr)"]
    for address, word in enumerate(words):
        rom.append(f"      10'd{address}: data = 47'h{word:012x};")
    rom += ["      default: data = 47'h0;", "    endcase", "  end", "", "endmodule"]
    (root / "rtl" / "gup_rom.sv").write_text("\n".join(rom) + "\n")

    sgmap = ["// generated by model/program.py",
             "// Virtual registers 48..63 per subgroup: 48..53 staple-sum column i1, 54..59 column i2.",
             "module gup_sgmap (",
             "  input  logic [1:0] sg,",
             "  input  logic [3:0] virt,",
             "  output logic [5:0] phys",
             ");",
             "",
             "  always_comb begin",
             "    case ({sg, virt})"]
    for sg in range(4):
        for virtual in range(16):
            sgmap.append(f"      6'd{sg * 16 + virtual}: phys = 6'd{SGMAP[sg][virtual]};")
    sgmap += ["      default: phys = 6'd0;", "    endcase", "  end", "", "endmodule"]
    (root / "rtl" / "gup_sgmap.sv").write_text("\n".join(sgmap) + "\n")

    package = ["// generated by model/program.py",
               "// Chunks of one link update in the order the tile program consumes them.",
               "// Entry: [12:11] direction, [10:9] x0 offset, [8:7] x1, [6:5] x2, [4:3] x3,",
               "// [2] column, [1:0] row or column index.",
               "package gup_chunk_pkg;",
               "",
               "  // A case table rather than an array parameter, which Icarus can't take",
               "  function automatic logic [12:0] chunk_entry(input logic [1:0] mu, input logic [5:0] index);",
               "    case ({mu, index})"]
    for mu in range(4):
        for index, chunk in enumerate(chunk_list(mu)):
            package.append(f"      8'd{mu * 64 + index}: return 13'h{chunk_code(chunk):04x};")
    package += ["      default: return 13'h0000;", "    endcase", "  endfunction"]
    package += ["", "endpackage"]
    (root / "rtl" / "gup_chunk_pkg.sv").write_text("\n".join(package) + "\n")


if __name__ == "__main__":
    root = Path(__file__).resolve().parent.parent
    words, info, labels = build()
    if len(words) > 1024:
        print(f"ROM has {len(words)} words, more than 1024")
        sys.exit(1)
    emit(root, words, labels)
    by_phase = {}
    for label, phase in info:
        by_phase[label] = by_phase.get(label, 0) + 1
    print(f"ROM words {len(words)} of 1024")
    for label, count in by_phase.items():
        print(f"  {label:14s} at {labels[label]:4d}: {count} words")
