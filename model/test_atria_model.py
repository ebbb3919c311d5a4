"""Hand-checked cases for the reference model."""

import pytest

import atria_model as m

ONE = m.GJ_ONE


def diagonal(values):
    g = [[0] * m.NODES for _ in range(m.NODES)]
    for i, value in enumerate(values):
        g[i][i] = value
    return g


def check_inverse(matrix, expected_diagonal, expected_fault=False):
    inverse, fault = m.invert(matrix)
    assert fault == expected_fault
    for i in range(m.NODES):
        for j in range(m.NODES):
            want = expected_diagonal[i] if i == j else 0
            assert inverse[i][j] == want, (i, j, inverse[i][j], want)


# Lookup

def test_hash_folds_four_groups():
    assert m.hash_set(0) == 0
    assert m.hash_set(0x000001) == 1
    assert m.hash_set(0x000041) == 0
    assert m.hash_set(0xFC0000) == 0x3F
    assert m.hash_set(0x0413C5) == (0x05 ^ 0x0F ^ 0x01 ^ 0x01)


def test_two_ways_and_lru():
    tags = m.TagStore()
    a, b, c = 0x000005, 0x041005, 0x0C3005
    assert m.hash_set(a) == m.hash_set(b) == m.hash_set(c) == 5

    assert tags.victim(a) == (5, 0)
    tags.validate(5, 0, a)
    assert tags.victim(b) == (5, 1)
    tags.validate(5, 1, b)
    assert tags.lookup(a) == (True, 10)
    assert tags.lookup(b) == (True, 11)
    assert tags.lookup(c) == (False, 0)

    # b was used last, so a goes first
    assert tags.victim(c) == (5, 0)


def test_set_zero_uses_only_way_one():
    tags = m.TagStore()
    assert tags.victim(0) == (0, 1)
    tags.validate(0, 1, 0)
    assert tags.lookup(0) == (True, 1)
    assert tags.victim(0x041000) == (0, 1)


# Inversion

def test_diagonal_matrix():
    values = [2 * ONE, ONE, 4 * ONE, 3 * ONE] * 4
    # 1/3 is floor(2^32 / 196608) = 21845
    check_inverse(diagonal(values), [32768, 65536, 16384, 21845] * 4)


def test_identity_scaled_matrix():
    check_inverse(diagonal([4 * ONE] * 16), [16384] * 16)
    coefs = m.coefficients(m.invert(diagonal([4 * ONE] * 16))[0])
    assert coefs[0][0] == 1024
    assert coefs[0][1] == 0


def test_coupled_pair():
    # [[2, -1], [-1, 2]] has the inverse [[2/3, 1/3], [1/3, 2/3]]
    g = diagonal([ONE] * 16)
    g[0][0] = g[1][1] = 2 * ONE
    g[0][1] = g[1][0] = -ONE
    inverse, fault = m.invert(g)
    assert not fault
    assert inverse[0][0] == 43690
    assert inverse[0][1] == 21845
    assert inverse[1][0] == 21845
    assert inverse[1][1] == 43690
    assert inverse[2][2] == ONE


def test_reciprocal_floor():
    assert m.reciprocal(0) == (m.RECIPROCAL_MAX, True)
    assert m.reciprocal(-ONE) == (m.RECIPROCAL_MAX, True)
    assert m.reciprocal(512) == (m.RECIPROCAL_MAX, False)
    assert m.reciprocal(513) == (8372255, False)
    assert m.reciprocal(ONE) == (ONE, False)


def test_pivot_fault():
    values = [ONE] * 16
    values[7] = 0
    expected = [ONE] * 16
    expected[7] = m.RECIPROCAL_MAX
    check_inverse(diagonal(values), expected, expected_fault=True)


def test_check_fails_on_wrong_value():
    values = [2 * ONE] * 16
    wrong = [32768] * 16
    wrong[3] = 32769
    with pytest.raises(AssertionError):
        check_inverse(diagonal(values), wrong)


# Matrix build

def test_build_saturates_in_order():
    words = [0] * m.CONFIG_WORDS
    for i in range(m.NODES):
        words[m.base_address(i, i)] = 100 * ONE
    words[m.base_address(0, 1)] = (-ONE) & 0xFFFFFF
    words[m.stamp_address(3, 0)] = m.stamp_word(0, 1, 50 * ONE)
    words[m.stamp_address(3, 1)] = m.stamp_word(0, 1, (-60 * ONE) & 0xFFFFFF)

    g = m.build_matrix(words, 0)
    assert g[0][1] == g[1][0] == -ONE
    assert g[0][0] == 100 * ONE

    # The first word saturates G(0, 0), so the second starts from the clip
    g = m.build_matrix(words, 1 << 3)
    assert g[0][0] == m.RECIPROCAL_MAX - 60 * ONE
    assert g[0][1] == -51 * ONE + 60 * ONE
    assert g[2][2] == 100 * ONE


def test_ground_stamp_and_zero_word():
    words = [0] * m.CONFIG_WORDS
    words[m.stamp_address(0, 0)] = m.stamp_word(5, 5, ONE)
    g = m.build_matrix(words, 1)
    assert g[5][5] == ONE
    assert sum(abs(x) for row in g for x in row) == ONE


def test_base_addresses():
    assert m.base_address(0, 0) == 0
    assert m.base_address(0, 15) == 15
    assert m.base_address(1, 1) == 16
    assert m.base_address(15, 15) == 135
    assert m.stamp_address(23, 3) == 231


# Rebuilds

FAULTED = 0x000001
PARTNER = 0x000040


def rebuild_words():
    """Unit diagonal base. Switch 0 takes G(7, 7) to -1, switch 1 adds a
    ground stamp on node 3, and switch 6 has no stamps."""
    words = [0] * m.CONFIG_WORDS
    for i in range(m.NODES):
        words[m.base_address(i, i)] = ONE
    words[m.stamp_address(0, 0)] = m.stamp_word(7, 7, (-2 * ONE) & 0xFFFFFF)
    words[m.stamp_address(1, 0)] = m.stamp_word(3, 3, ONE)
    return words


def started_cache(words):
    cache = m.Cache()
    cache.flush()
    cache.clear_status()
    cache.fallback_build(words)
    assert cache.fallback_ready and not cache.pivot_fault
    return cache


def test_rebuild_validates():
    words = rebuild_words()
    cache = started_cache(words)
    assert cache.step(words, 0x000002) == (False, 0)
    assert cache.rebuilds == 1
    assert cache.tags.lru[2] == 1
    assert cache.step(words, 0x000002) == (True, 4)


def test_faulted_rebuild_is_discarded():
    words = rebuild_words()
    cache = started_cache(words)
    assert m.hash_set(FAULTED) == m.hash_set(PARTNER) == 1
    assert cache.tags.victim(FAULTED) == (1, 0)

    # The words still go out, to a slot that no lookup can reach
    coefs, fault = m.inverse_coefficients(words, FAULTED)
    assert fault
    assert cache.rebuild(words, FAULTED) == m.refill_words(coefs, 2)
    assert cache.tags.valid[1] == [False, False]
    assert cache.tags.lru[1] == 0
    assert cache.rebuilds == 0
    assert cache.pivot_fault and cache.stamps_changed

    # Every later step misses and nothing is rebuilt until the flush command
    assert cache.step(words, FAULTED) == (False, 0)
    assert cache.step(words, PARTNER) == (False, 0)
    assert cache.tags.valid[1] == [False, False]
    assert cache.rebuild(words, 0x000002) is None
    assert cache.rebuilds == 0


def test_discard_leaves_the_other_way():
    words = rebuild_words()
    cache = started_cache(words)
    cache.step(words, FAULTED)
    cache.flush()
    assert cache.pivot_fault
    cache.clear_status()

    # PARTNER takes way 0, so the next fault lands in way 1
    assert cache.step(words, PARTNER) == (False, 0)
    assert cache.tags.lru[1] == 1
    assert cache.step(words, FAULTED) == (False, 0)
    assert cache.pivot_fault and cache.stamps_changed
    assert cache.tags.valid[1] == [True, False]
    assert cache.tags.lru[1] == 1
    assert cache.step(words, PARTNER) == (True, 2)
    assert cache.rebuilds == 1


def test_stamp_write_holds_rebuilds():
    words = rebuild_words()
    cache = started_cache(words)
    cache.write_stamp()
    assert cache.rebuild(words, 0x000002) is None
    cache.flush()
    assert cache.rebuild(words, 0x000002) is not None
    assert cache.rebuilds == 1


def test_faulted_fallback_completes():
    words = rebuild_words()
    words[m.base_address(7, 7)] = 0
    cache = m.Cache()
    cache.flush()
    cache.fallback_build(words)
    assert cache.fallback_ready and cache.pivot_fault
    assert not cache.stamps_changed
    cache.clear_status()
    assert not cache.pivot_fault


# Conversion and solve

def test_coefficient_rounding_and_saturation():
    assert m.to_coefficient(32768) == 2048
    assert m.to_coefficient(7) == 0
    assert m.to_coefficient(8) == 1
    assert m.to_coefficient(-9) == -1
    assert m.to_coefficient(9 * ONE) == 32767
    assert m.to_coefficient(-9 * ONE) == -32768


def test_solve_rounds_half_up():
    coefs = [[2048 if i == j else 0 for j in range(16)] for i in range(16)]
    currents = [3, -3, 1, -1] + [0] * 12
    voltages, saturated = m.solve(coefs, currents, 12)
    assert voltages[:4] == [2, -1, 1, 0]
    assert saturated == [False] * 4


def test_solve_saturates():
    coefs = [[2048] * 16 for _ in range(16)]
    currents = [32767] * 16
    voltages, saturated = m.solve(coefs, currents, 0)
    assert voltages[0] == (1 << 23) - 1
    assert saturated == [True] * 4

    # -2^30 / 2^31 is -0.5, which rounds up to 0
    voltages, saturated = m.solve(coefs, [-32768] * 16, 31)
    assert voltages[0] == 0
    assert saturated == [False] * 4
