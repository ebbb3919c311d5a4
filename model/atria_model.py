"""Bit-exact reference model of the Atria-ICS lookup, inverse build and solve."""

NODES = 16
PARTITIONS = 4
SETS = 64
BASE_WORDS = 136
SWITCHES = 24
STAMPS_PER_SWITCH = 4
STAMP_BASE = BASE_WORDS
CONFIG_WORDS = BASE_WORDS + SWITCHES * STAMPS_PER_SWITCH

GJ_ONE = 1 << 16
PIVOT_FLOOR = 512
RECIPROCAL_MAX = (1 << 23) - 1


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Lookup

def hash_set(state):
    return (state ^ (state >> 6) ^ (state >> 12) ^ (state >> 18)) & 0x3F


def slot_of(set_index, way):
    return 2 * set_index + way


class TagStore:
    """Two ways per set, one LRU bit per set; set 0 has only way 1."""

    def __init__(self):
        self.flush()

    def flush(self):
        self.valid = [[False, False] for _ in range(SETS)]
        self.state = [[0, 0] for _ in range(SETS)]
        self.lru = [0] * SETS

    def lookup(self, state):
        set_index = hash_set(state)
        for way in (0, 1):
            if set_index == 0 and way == 0:
                continue
            if self.valid[set_index][way] and self.state[set_index][way] == state:
                self.lru[set_index] = 1 - way
                return True, slot_of(set_index, way)
        return False, 0

    def victim(self, state):
        set_index = hash_set(state)
        way = 1 if set_index == 0 else self.lru[set_index]
        return set_index, way

    def invalidate(self, set_index, way):
        self.valid[set_index][way] = False

    def validate(self, set_index, way, state):
        self.valid[set_index][way] = True
        self.state[set_index][way] = state
        self.lru[set_index] = 1 - way

    def ways_holding(self, state):
        set_index = hash_set(state)
        return [way for way in (0, 1)
                if self.valid[set_index][way] and self.state[set_index][way] == state]


# Configuration words

def base_address(i, j):
    if i > j:
        i, j = j, i
    return 16 * i - i * (i - 1) // 2 + (j - i)


def stamp_address(switch, word):
    return STAMP_BASE + STAMPS_PER_SWITCH * switch + word


def stamp_word(node_a, node_b, conductance):
    return (node_a << 28) | (node_b << 24) | (conductance & 0xFFFFFF)


def unpack_stamp(word):
    return (word >> 28) & 0xF, (word >> 24) & 0xF, signed(word, 24)


# Matrix build

def build_matrix(words, state):
    g = [[0] * NODES for _ in range(NODES)]
    for i in range(NODES):
        for j in range(i, NODES):
            value = signed(words[base_address(i, j)], 24)
            g[i][j] = value
            g[j][i] = value

    for switch in range(SWITCHES):
        if not (state >> switch) & 1:
            continue
        for word in range(STAMPS_PER_SWITCH):
            a, b, conductance = unpack_stamp(words[stamp_address(switch, word)])
            g[a][a] = saturate(g[a][a] + conductance, 24)
            if a != b:
                g[b][b] = saturate(g[b][b] + conductance, 24)
                g[a][b] = saturate(g[a][b] - conductance, 24)
                g[b][a] = saturate(g[b][a] - conductance, 24)
    return g


# Gauss-Jordan inversion

def gj_mul(a, b):
    return (a * b + (1 << 15)) >> 16


def reciprocal(pivot):
    """Returns the Q8.16 reciprocal and whether the pivot is a fault."""
    if pivot <= PIVOT_FLOOR:
        return RECIPROCAL_MAX, pivot <= 0
    return min((1 << 32) // pivot, RECIPROCAL_MAX), False


def invert(matrix):
    g = [row[:] for row in matrix]
    pivot_fault = False
    for k in range(NODES):
        r, fault = reciprocal(g[k][k])
        pivot_fault |= fault

        # Scale the pivot row
        g[k][k] = r
        for j in range(NODES):
            if j != k:
                g[k][j] = saturate(gj_mul(g[k][j], r), 24)

        # Eliminate column k from every other row
        for i in range(NODES):
            if i == k:
                continue
            f = g[i][k]
            g[i][k] = saturate(-gj_mul(f, r), 24)
            for j in range(NODES):
                if j != k:
                    g[i][j] = saturate(g[i][j] - gj_mul(f, g[k][j]), 24)
    return g, pivot_fault


def to_coefficient(value):
    return saturate((value + 8) >> 4, 16)


def coefficients(inverse):
    return [[to_coefficient(x) for x in row] for row in inverse]


def inverse_coefficients(words, state):
    inverse, pivot_fault = invert(build_matrix(words, state))
    return coefficients(inverse), pivot_fault


def refill_words(coefs, slot):
    """Refill words as (partition, bank, address, data), row by row."""
    words = []
    for row in range(NODES):
        for w in range(4):
            data = 0
            for c in range(4):
                data |= (coefs[row][4 * w + c] & 0xFFFF) << (16 * c)
            words.append((row // 4, row % 4, 4 * slot + w, data))
    return words


# Rebuilds, each run to its end before the next step

class Cache:
    """The tag store with the engine's flags and rebuild count."""

    def __init__(self):
        self.tags = TagStore()
        self.reset()

    def reset(self):
        self.tags.flush()
        self.latest = None
        self.stamps_changed = True
        self.pivot_fault = False
        self.fallback_ready = False
        self.rebuilds = 0

    def write_stamp(self):
        self.stamps_changed = True

    def flush(self):
        self.tags.flush()
        self.latest = None
        self.stamps_changed = False

    def clear_status(self):
        self.pivot_fault = False

    def fallback_build(self, words):
        coefs, fault = inverse_coefficients(words, 0)
        self.pivot_fault |= fault
        self.fallback_ready = True
        return refill_words(coefs, 0)

    def rebuild(self, words, state):
        """Rebuilds a missed state and returns its refill words, or None if
        no rebuild starts."""
        if self.stamps_changed or state == self.latest:
            return None
        set_index, way = self.tags.victim(state)
        self.tags.invalidate(set_index, way)
        self.latest = state
        coefs, fault = inverse_coefficients(words, state)
        self.pivot_fault |= fault

        # A faulted rebuild is discarded. Its words still go out, but the way
        # stays invalid and the LRU bit is not written.
        if fault:
            self.stamps_changed = True
        else:
            self.tags.validate(set_index, way, state)
            self.rebuilds += 1
        return refill_words(coefs, slot_of(set_index, way))

    def step(self, words, state):
        hit, slot = self.tags.lookup(state)
        if not hit:
            self.rebuild(words, state)
        return hit, slot


# Solve

def solve(coefs, currents, shift):
    """Returns the sixteen voltages and, per partition, whether any saturated."""
    voltages = []
    saturated = [False] * PARTITIONS
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    for i in range(NODES):
        acc = sum(coefs[i][j] * currents[j] for j in range(NODES))
        shifted = (acc + rounding) >> shift
        value = saturate(shifted, 24)
        if value != shifted:
            saturated[i // 4] = True
        voltages.append(value)
    return voltages, saturated


def pack_currents(currents):
    packed = 0
    for j, x in enumerate(currents):
        packed |= (x & 0xFFFF) << (16 * j)
    return packed


def pack_voltages(voltages):
    packed = 0
    for i, v in enumerate(voltages):
        packed |= (v & 0xFFFFFF) << (24 * i)
    return packed
