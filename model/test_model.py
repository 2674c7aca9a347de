#!/usr/bin/env python3
# ===========================================================================
# test_model.py : self-checks of the Coney-SCE reference model
# ===========================================================================

import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import sce_model as sce  # noqa: E402
import gen_cases  # noqa: E402

# ---------------------------------------------------------------------------
# Reweighting
# ---------------------------------------------------------------------------


def restated_interp(word, fraction):
    base = word % 65536
    slope = word // 65536
    if slope >= 32768:
        slope -= 65536
    return min(max(base + (slope * fraction) // 256, 0), 65535)


def restated_reweight(primary, thk, amp, thresholds):
    # The mantissa bits are taken straight from P, not from the normalized
    # word.
    if primary == 0:
        index, fraction = 0, 0
    else:
        lead = primary.bit_length() - 1
        if lead >= 4:
            mantissa = (primary // 2 ** (lead - 4)) % 16
        else:
            mantissa = (primary * 2 ** (4 - lead)) % 16
        if lead >= 12:
            fraction = (primary // 2 ** (lead - 12)) % 256
        else:
            fraction = (primary * 2 ** (12 - lead)) % 256
        index = 16 * lead + mantissa
    thickness = restated_interp(thk[index], fraction)
    amplitude = restated_interp(amp[thickness // 256], thickness % 256)
    weight = min(primary * amplitude // 65536, 32767)
    group = sum(1 for limit in thresholds if thickness >= limit)
    return weight, group


def check_reweight(thk, amp, registers):
    primary = np.arange(65536)
    events = sce.new_events()
    weight, group = sce.reweight(primary, thk, amp, registers, events)
    thresholds = (registers.th0, registers.th1, registers.th2)
    for p in range(65536):
        expected = restated_reweight(p, thk, amp, thresholds)
        if (int(weight[p]), int(group[p])) != expected:
            raise AssertionError(f"P = {p}: model {(int(weight[p]), int(group[p]))}, "
                                 f"restatement {expected}")
    return events


def test_reweight_realistic_tables():
    registers = sce.registers_from_writes(gen_cases.THRESHOLDS)
    events = check_reweight(gen_cases.thickness_table(), gen_cases.amplitude_table(0.55, 0.35),
                            registers)
    assert events["weight_saturated"] > 0 and events["group3"] > 0


def test_reweight_random_tables():
    # random words give slopes of both signs and every clamp
    rng = np.random.default_rng(7)
    thk = [int(w) for w in rng.integers(0, 1 << 32, 256)]
    amp = [int(w) for w in rng.integers(0, 1 << 32, 256)]
    registers = sce.Registers(th0=0x1234, th1=0x7000, th2=0xE000)
    events = check_reweight(thk, amp, registers)
    for name in ("thk_clamp_low", "thk_clamp_high", "amp_clamp_low", "amp_clamp_high",
                 "weight_saturated"):
        assert events[name] > 0, name


# ---------------------------------------------------------------------------
# Convolution
# ---------------------------------------------------------------------------

def static_results(images, kernels, lanes):
    """Results of every sample for images that the pass leaves unchanged."""
    results = np.zeros((images.shape[0], sce.COARSE_ROWS, sce.COARSE_COLS), dtype=np.int64)

    def keep(row, first, end, values):
        results[:, row, first:end] = values
        return images[:, row + 4, first + 6:end + 6]

    sce.convolution_pass(images, kernels, lanes, keep)
    return results


def test_impulse_gives_kernel():
    rng = np.random.default_rng(11)
    kernels = rng.integers(-0x8000, 0x8000, (4, 9, 13))
    for partition, row, col, weight in [(2, 15, 60, 1), (0, 1, 2, 1), (3, 31, 127, 0x7FFF)]:
        group = np.zeros((32, 128), dtype=np.int64)
        group[:] = (partition + 1) % 4
        group[row, col] = partition
        image_weight = np.zeros((32, 128), dtype=np.int64)
        image_weight[row, col] = weight
        images = sce.dense_images(image_weight, group)
        results = static_results(images, kernels, 24)

        expected = np.zeros_like(results)
        for i in range(9):
            for j in range(13):
                r, c = row + 4 - i, col + 6 - j
                if 0 <= r < 32 and 0 <= c < 128:
                    expected[partition, r, c] = kernels[partition, i, j] * weight
        assert np.array_equal(results, expected), (partition, row, col)


def restated_pass(weight, kernel, lanes, answer):
    """One partition's pass, computed sample by sample: a neighbour is read
    with its new weight if its group comes earlier in the pass."""
    spans = sce.group_spans(lanes)
    order = np.zeros((32, 128), dtype=np.int64)
    for row in range(32):
        for number, (first, end) in enumerate(spans):
            order[row, first:end] = row * len(spans) + number
    old = weight.tolist()
    new = weight.tolist()
    results = [[0] * 128 for _ in range(32)]
    taps = kernel.tolist()
    for position in range(order.max() + 1):
        members = list(zip(*np.nonzero(order == position)))
        for row, col in members:
            total = 0
            for i in range(9):
                for j in range(13):
                    r, c = row + i - 4, col + j - 6
                    if 0 <= r < 32 and 0 <= c < 128:
                        seen = new if order[r, c] < position else old
                        total += taps[i][j] * seen[r][c]
            results[row][col] = total
        for row, col in members:
            new[row][col] = answer(row, col, results[row][col])
    return np.array(results), np.array(new)


def test_pass_order_restatement():
    rng = np.random.default_rng(13)
    kernel = rng.integers(-0x8000, 0x8000, (9, 13))
    weight = rng.integers(0, 0x8000, (32, 128))
    group = np.ones((32, 128), dtype=np.int64)

    def answer(row, col, result):
        value = result >> 12
        return min(max(value, 0), 0x7FFF) if value % 4 == 1 else 0

    for lanes in (22, 24, 32):
        results = sce.run_partition(weight, group, kernel, 1, 2, lanes)
        first, after_first = restated_pass(weight, kernel, lanes, answer)
        second, _ = restated_pass(after_first, kernel, lanes, answer)
        assert np.array_equal(results[0].reshape(32, 128), first), lanes
        assert np.array_equal(results[1].reshape(32, 128), second), lanes


def test_in_place_visibility():
    # The sample at row 10, column 45 lies in group 1 (columns 24 to 47) at
    # 24 lanes. Its new weight must reach only the later groups of the pass.
    kernel = np.arange(1, 118, dtype=np.int64).reshape(9, 13)
    weight = np.full((32, 128), 100, dtype=np.int64)
    group = np.zeros((32, 128), dtype=np.int64)
    row, col, delta = 10, 45, 1000

    def run(change):
        images = sce.dense_images(weight, group, [0])
        outputs = []

        def update(r, first, end, values):
            outputs.append((r, first, end, values[0].copy()))
            new = images[0, r + 4, first + 6:end + 6].copy()
            if change and len(outputs) <= 32 * 6 and r == row and first <= col < end:
                new[col - first] += delta
            return new[None, :]

        for _ in range(2):
            sce.convolution_pass(images, kernel[None], 24, update)
        return outputs

    base = run(False)
    changed = run(True)
    groups_a_pass = 32 * 6
    for number, ((r, first, end, before), (_, _, _, after)) in enumerate(zip(base, changed)):
        difference = after - before
        cols = np.arange(first, end)
        reach = (abs(r - row) <= 4) & (abs(cols - col) <= 6)
        later = number > row * 6 + 1 or number >= groups_a_pass
        expected = np.where(reach & later,
                            kernel[np.clip(row - r + 4, 0, 8), np.clip(col - cols + 6, 0, 12)] * delta,
                            0)
        assert np.array_equal(difference, expected), (number, r, first)
    assert any(np.any(a[3] != b[3]) for a, b in zip(base[:groups_a_pass], changed[:groups_a_pass]))


def restated_engine_passes(mean, thk, amp, kernels, registers, lanes):
    """Scatter map of the engine's passes, sample by sample, with each
    sample's weight and group kept together instead of in four images."""
    spans = sce.group_spans(lanes)
    thresholds = (registers.th0, registers.th1, registers.th2)
    taps = kernels.tolist()
    mean = mean.tolist()
    old = [[restated_reweight(mean[r][c], thk, amp, thresholds) for c in range(128)]
           for r in range(32)]
    scatter = [[0] * 128 for _ in range(32)]
    for _ in range(registers.passes):
        new = [list(row) for row in old]
        for row in range(32):
            for first, end in spans:
                for col in range(first, end):
                    total = 0
                    for i in range(9):
                        for j in range(13):
                            r, c = row + i - 4, col + j - 6
                            if 0 <= r < 32 and 0 <= c < 128:
                                earlier = r < row or (r == row and c < first)
                                weight, group = (new if earlier else old)[r][c]
                                total += taps[group][i][j] * weight
                    scatter[row][col] = min(max(total >> registers.shift, 0), 65535)
                for col in range(first, end):
                    primary = max(mean[row][col] - scatter[row][col], registers.pmin)
                    new[row][col] = restated_reweight(primary, thk, amp, thresholds)
        old = new
    return np.array(scatter)


def test_engine_passes_restatement():
    thk, amp, kernels, writes, image = gen_cases.random_case_inputs()
    registers = sce.registers_from_writes(writes)
    mean = sce.bin_view(image) >> 5
    for lanes, kset in ((24, 15), (23, 2)):
        expected = restated_engine_passes(mean, thk, amp, kernels[:, kset], registers, lanes)
        scatter = sce.run_passes(mean, thk, amp, kernels[:, kset], registers, lanes)
        assert np.array_equal(scatter, expected), lanes


def test_kernel_word_layout():
    kernels = np.zeros((4, 16, 9, 13), dtype=np.int64)
    kernels[2, 9] = (np.arange(117) - 60).reshape(9, 13)
    words = sce.kernel_words(kernels)
    assert len(words) == 1024
    for k in range(117):
        word = words[256 * 2 + 16 * 9 + k // 8]
        tap = (word >> (16 * (k % 8))) & 0xFFFF
        assert tap == (k - 60) & 0xFFFF, k
    assert words[256 * 2 + 16 * 9 + 14] >> (16 * 5) == 0 and words[256 * 2 + 16 * 9 + 15] == 0
    assert sum(1 for w in words if w) == 15
    assert np.array_equal(sce.kernels_from_words(words), kernels)


# ---------------------------------------------------------------------------
# Upsampling
# ---------------------------------------------------------------------------

def restated_upsample(scatter, y, x):
    # sample centres at (4r + 1.5, 8c + 3.5), held flat beyond the outer ones
    cy = min(max(Fraction(2 * y - 3, 8), 0), 31)
    cx = min(max(Fraction(2 * x - 7, 16), 0), 127)
    r0, c0 = int(cy), int(cx)
    r1, c1 = min(r0 + 1, 31), min(c0 + 1, 127)
    fy, fx = cy - r0, cx - c0
    value = (scatter[r0][c0] * (1 - fx) * (1 - fy) + scatter[r0][c1] * fx * (1 - fy)
             + scatter[r1][c0] * (1 - fx) * fy + scatter[r1][c1] * fx * fy)
    return int(value + Fraction(1, 2))


def test_upsample_edges():
    rng = np.random.default_rng(17)
    scatter = rng.integers(0, 0x10000, (32, 128))
    upsampled = sce.upsample(scatter)
    table = scatter.tolist()
    edge_rows = [0, 1, 2, 3, 4, 5, 122, 123, 124, 125, 126, 127]
    edge_cols = list(range(0, 12)) + list(range(1012, 1024))
    for y in edge_rows:
        for x in range(1024):
            assert upsampled[y, x] == restated_upsample(table, y, x), (y, x)
    for y in range(128):
        for x in edge_cols:
            assert upsampled[y, x] == restated_upsample(table, y, x), (y, x)
    assert upsampled[0, 0] == scatter[0, 0] and upsampled[127, 1023] == scatter[31, 127]
    assert upsampled[1, 3] == scatter[0, 0] and upsampled[126, 1020] == scatter[31, 127]

    replay = np.full((128, 1024), 0x8000, dtype=np.int64)
    corrected = sce.correct(replay, scatter)
    assert np.array_equal(corrected, np.maximum(replay - upsampled, 0))
    assert corrected.min() == 0 and corrected.max() > 0


# ---------------------------------------------------------------------------
# Framing
# ---------------------------------------------------------------------------

def test_stream_framing():
    # Views of 16,384 beats, 10,000 (early det_last), 16,389 (det_last
    # missing, five beats dropped) and 3.
    rng = np.random.default_rng(19)
    lengths = [16384, 10000, 16389, 3]
    beats = rng.integers(1, 0x10000, (sum(lengths), 8))
    last = np.zeros(len(beats), dtype=bool)
    kset = np.zeros(len(beats), dtype=np.int64)
    start = 0
    for number, length in enumerate(lengths):
        last[start + length - 1] = True
        kset[start:start + length] = number + 3
        start += length

    views = sce.frame_detector(beats, last, kset)
    assert [v.length_error for v in views] == [False, True, True, True]
    assert [v.kset for v in views] == [3, 4, 5, 6]
    start = 0
    for view, length in zip(views, lengths):
        flat = sce.image_to_beats(view.image)
        kept = min(length, 16384)
        assert np.array_equal(flat[:kept], beats[start:start + kept])
        assert not flat[kept:].any()
        start += length

    replay = sce.frame_replay(beats, last)
    assert [len(r[0]) for r in replay] == [16384, 10000, 16384, 3]
    assert [r[1] for r in replay] == [False, True, True, True]


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, item in tests:
        try:
            item()
        except Exception as error:  # a crash counts as a failure
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
