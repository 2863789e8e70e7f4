"""Tile random number generator: xorshift128 with a nonzero reset state and a forced seed."""

MASK = 0xFFFFFFFF
RESET_STATE = (123456789, 362436069, 521288629, 88675123)


class Xorshift128:
    def __init__(self):
        self.x, self.y, self.z, self.w = RESET_STATE
        self.zero_seed = False

    def commit(self, x, y, z, w):
        """Load a committed seed; an all-zero seed is forced to x = 1 and flagged."""
        self.zero_seed = (x | y | z | w) & MASK == 0
        if self.zero_seed:
            x = 1
        self.x, self.y, self.z, self.w = x & MASK, y & MASK, z & MASK, w & MASK
        return self.zero_seed

    def step(self):
        t = (self.x ^ (self.x << 11)) & MASK
        self.x, self.y, self.z = self.y, self.z, self.w
        self.w = (self.w ^ (self.w >> 19) ^ t ^ (t >> 8)) & MASK
        return self.w

    def rand(self):
        """RAND: step, then a binary32 in [1, 2) from the top 23 bits of the new w."""
        return 0x3F800000 | (self.step() >> 9)


if __name__ == "__main__":
    generator = Xorshift128()
    print(" ".join(f"{generator.rand():08x}" for _ in range(4)))
