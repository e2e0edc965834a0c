"""Checks of the FP32 primitives and the update model (pytest, or run as a script)."""

import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp32
import report
import rzfp_model
from fp32 import bits, fma, mul, add, recip, sqrt, fmax, le, gt, QNAN, INF, NEG_ZERO, ONE


def test_special_cases():
    assert fma(INF, 0, ONE) == QNAN
    assert fma(INF, ONE, INF | 0x80000000) == QNAN
    assert fma(0x7F800001, ONE, ONE) == QNAN
    assert fma(NEG_ZERO, ONE, NEG_ZERO) == NEG_ZERO
    assert fma(ONE, ONE, bits(-1.0)) == 0
    assert mul(0x00000001, ONE) == 0
    assert mul(0x80800000, bits(0.5)) == NEG_ZERO
    assert mul(0x7F000000, bits(2.0)) == INF
    assert add(bits(1.0), bits(2.0 ** -24)) == bits(1.0)
    assert add(bits(1.0), bits(2.0 ** -24 + 2.0 ** -30)) == 0x3F800001
    assert recip(0) == INF
    assert recip(NEG_ZERO) == INF | 0x80000000
    assert recip(bits(3.0)) == bits(numpy.float32(1.0) / numpy.float32(3.0))
    assert sqrt(bits(-4.0)) == QNAN
    assert sqrt(NEG_ZERO) == NEG_ZERO
    assert sqrt(bits(9.0)) == bits(3.0)
    assert fmax(QNAN, ONE) == ONE
    assert not le(QNAN, ONE)
    assert le(NEG_ZERO, 0)
    assert not gt(0, NEG_ZERO)


def test_fma_exact():
    generator = random.Random(7)
    for _ in range(3000):
        a, b, c = (fp32._random_word(generator, 100, 154) for _ in range(3))
        assert fma(a, b, c) == fp32._reference_fma(a, b, c)


def solve_error(K, N, seed, headroom):
    H = report.representative_channel(K, N, seed)
    alpha, p_beam, p_feed = report.configuration(K, N, headroom)
    result = rzfp_model.run_update(rzfp_model.words_from_array(H), K, N, fp32.bits(alpha), fp32.bits(p_beam), fp32.bits(p_feed))
    reference = rzfp_model.reference_update(H.astype(numpy.complex128), alpha, p_beam, p_feed)
    W = rzfp_model.array_from_words(result["W"])
    error = numpy.linalg.norm(W - reference["W"]) / numpy.linalg.norm(reference["W"])
    return error, result, reference


def test_matches_double_precision():
    error, result, reference = solve_error(8, 16, 3, 3.0)
    assert error < 2e-6, error
    assert result["passes"] == reference["passes"] == 0
    assert not any(result["flags"].values())


def test_idle_beam():
    K, N = 4, 8
    H = report.representative_channel(K, N, 5)
    H[2] = 0
    result = rzfp_model.run_update(rzfp_model.words_from_array(H), K, N, bits(0.125), ONE, bits(10.0))
    assert result["flags"]["idle_beam"]
    assert result["s2"][2] == 0
    assert all(result["W"][n][2] == (0, NEG_ZERO) for n in range(N))


def test_ring_order():
    K, N = 3, 20
    words = rzfp_model.words_from_array(report.representative_channel(K, N, 9) * 1000.0)
    alpha = bits(0.5)
    result = rzfp_model.run_update(words, K, N, alpha, ONE, bits(1e30))
    h_re = [[words[k][n][0] for n in range(N)] for k in range(K)]
    h_im = [[words[k][n][1] for n in range(N)] for k in range(K)]
    for i, j in ((2, 1), (2, 2)):
        partials = [rzfp_model.gram_partial(h_re, h_im, i, j, range(t, N, 8)) for t in range(8)]
        order = [(j + step) % 8 for step in range(1, 9)]
        assert order[-1] == j % 8
        total = partials[order[0]][0]
        for t in order[1:]:
            total = add(total, partials[t][0])
        if i == j:
            total = add(total, alpha)
        assert result["intermediates"]["A"][0][i][j] == total


def test_input_not_finite():
    K, N = 2, 3
    words = rzfp_model.words_from_array(report.representative_channel(K, N, 11))
    clean = rzfp_model.run_update(words, K, N, bits(0.05), ONE, bits(10.0))
    assert not clean["flags"]["input_not_finite"]
    words[1][2] = (words[1][2][0], 0x7F800000)
    result = rzfp_model.run_update(words, K, N, bits(0.05), ONE, bits(10.0))
    assert result["flags"]["input_not_finite"]


def test_phase_cycles():
    # The tile description's cluster figures count from cm_valid to the
    # completion of all eight tiles, four cycles short of the top's issue to
    # issue.
    cluster = {(32, 64): {"COPY": 134, "GRAM": 9790, "BACK": 8448}, (64, 64): {"COPY": 262, "GRAM": 35878, "BACK": 33248}}
    for (K, N), figures in cluster.items():
        phases = rzfp_model.phase_cycles(K, N)
        for name, cycles in figures.items():
            assert phases[name] == cycles + 4, (K, N, name, phases[name])

    # Gram groups: a full group of eight rows costs 16 slots, a short one the recurrence twice
    assert rzfp_model.gram_cycles(1, 8) == 100 + 2 * 13
    assert rzfp_model.gram_cycles(9, 16) == 110 + 2 * (29 + 17 + 15 + 6 * 13)

    # One beam: the lead alone after the first pivot, the last issue at tile 7
    single = rzfp_model.phase_cycles(1, 8)
    assert single["FACT"] == 22 + 2 * 7 + 2 + 13
    assert single["UNLOAD"] == 8 + 13

    # More feeds never shorten a column phase
    for K in (3, 9, 17):
        previous = None
        for N in (8, 16, 37, 64):
            both = rzfp_model.column_cycles(K, N, back=False) + rzfp_model.column_cycles(K, N, back=True)
            assert previous is None or both >= previous
            previous = both


def test_normalization_cycles():
    K, N = 8, 16
    one = fp32.bits(1.0)
    quiet = {"over": False, "capped": False, "loads": [False] * K}

    # An idle beam needs no division, so it shortens POWER
    busy, _ = rzfp_model.normalization_cycles(K, N, [one] * K, [quiet])
    idle, _ = rzfp_model.normalization_cycles(K, N, [0] * K, [quiet])
    assert idle < busy

    # Past the first two, each loading beam adds a division eight cycles after the last
    passes = []
    for count in range(K + 1):
        pass_made = {"over": True, "capped": False, "loads": [k < count for k in range(K)]}
        passes.append(rzfp_model.normalization_cycles(K, N, [one] * K, [pass_made])[1][0])
    assert all(passes[count + 1] - passes[count] == 8 for count in range(2, K))

    # A final evaluation drops the G beats, shorter than any pass
    _, final = rzfp_model.normalization_cycles(K, N, [one] * K, [quiet])
    assert final[0] < min(passes)


def test_update_cycles():
    K, N = 3, 37
    beam_power = [fp32.bits(1.0)] * K
    evaluations = [{"over": True, "capped": False, "loads": [True, True, False]},
                   {"over": False, "capped": False, "loads": [False] * K}]
    phases = rzfp_model.phase_cycles(K, N)
    power, each = rzfp_model.normalization_cycles(K, N, beam_power, evaluations)
    total = sum(phases[name] for name in ("COPY", "GRAM", "FACT", "BACK", "ROOTS", "SCALE", "UNLOAD"))
    assert rzfp_model.update_cycles(K, N, beam_power, evaluations) == total + power + sum(each) - 3

    # Every cycle the port holds a beat back adds one
    assert rzfp_model.update_cycles(K, N, beam_power, evaluations, stalls=7) == total + power + sum(each) + 4


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("passed", test.__name__)
