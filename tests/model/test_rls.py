import numpy as np

from model import float_ref, regressor, rls

S = 6


def snapshot_words(phi, error):
    words = []
    for row, target in zip(phi, error):
        words += [regressor.pack(value) for value in row] + [regressor.pack(target)]
    return words


def matrix_words(exponent):
    return rls.p_init(exponent) + [0] * (rls.MATRIX_WORDS - rls.ENTRIES)


def q(value, fraction):
    return int(round(value.real * (1 << fraction))), int(round(value.imag * (1 << fraction)))


def test_single_coefficient_converges_to_j(capsys):
    phi = [(1 << 15, 0)] + [(0, 0)] * 8
    error = (0, 1 << 15)
    matrix = matrix_words(4)
    d = [(0, 0)] * rls.COEFFICIENTS
    unit = np.eye(9)[0]
    distances = []
    for count in range(1, 26):
        rls.update(matrix, d, phi, error, S)
        reference, _ = float_ref.rls([unit] * count, [1j] * count, 16 * np.eye(9), 1 - 2.0 ** -S)
        estimate = complex(*d[0]) / (1 << 22)
        distances.append(abs(estimate - 1j))
        assert estimate.imag > 0
        assert abs(estimate - reference[0]) < 1e-5
    with capsys.disabled():
        print("\nrls, d = j: distance after updates 1, 2, 5, 10, 25 (dB):",
              " ".join(f"{20 * np.log10(distances[n - 1]):.1f}" for n in (1, 2, 5, 10, 25)))
    assert all(later < earlier for earlier, later in zip(distances, distances[1:]))
    assert distances[-1] < 0.003


def test_nine_coefficients_recover_a_complex_system():
    rng = np.random.default_rng(5)
    truth = 0.2 * (rng.standard_normal(9) + 1j * rng.standard_normal(9))
    phi = 0.5 * (rng.standard_normal((25, 9)) + 1j * rng.standard_normal((25, 9)))
    phi_words = [[q(value, 15) for value in row] for row in phi]
    phi = np.array([[complex(*value) for value in row] for row in phi_words]) / (1 << 15)
    error = [q(value, 15) for value in phi @ truth]

    run = rls.run(matrix_words(4), snapshot_words(phi_words, error), 25, S, 0, True,
                  rls.IDENTITY, [(1 << 18, 0)] * 3)
    assert run.error_code == 0
    d = np.array([complex(*value) for value in run.d]) / (1 << 22)

    target = np.array([complex(*value) for value in error]) / (1 << 15)
    reference, _ = float_ref.rls(phi, target, 16 * np.eye(9), 1 - 2.0 ** -S)
    assert np.max(np.abs(d - reference)) < 1e-4
    assert np.max(np.abs(d - truth)) < 0.01
