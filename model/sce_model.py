# ===========================================================================
# sce_model.py : bit-exact reference model of Coney-SCE
# ===========================================================================

from collections import Counter
from dataclasses import dataclass

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

ROWS = 128              # pixel rows y
CHANNELS = 1024         # pixel columns x
BEATS = 16384
PIXELS_PER_BEAT = 8
COARSE_ROWS = 32
COARSE_COLS = 128
SAMPLES = COARSE_ROWS * COARSE_COLS
KERNEL_ROWS = 9
KERNEL_COLS = 13
TAPS = KERNEL_ROWS * KERNEL_COLS
KERNEL_SETS = 16
PARTITIONS = 4
ACC_BITS = 40

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

REG_CTRL = 0x04
REG_PMIN = 0x14
REG_SHIFT = 0x18
REG_TH0 = 0x1C
REG_TH1 = 0x20
REG_TH2 = 0x24


@dataclass
class Registers:
    enable: int = 0
    passes: int = 3
    pmin: int = 0x0010
    shift: int = 0x10
    th0: int = 0x4000
    th1: int = 0x8000
    th2: int = 0xC000

    def write(self, address, data):
        if address == REG_CTRL:
            self.enable = data & 1
            self.passes = ((data >> 4) & 3) + 1
        elif address == REG_PMIN:
            self.pmin = data & 0xFFFF
        elif address == REG_SHIFT:
            self.shift = data & 0x1F
        elif address == REG_TH0:
            self.th0 = data & 0xFFFF
        elif address == REG_TH1:
            self.th1 = data & 0xFFFF
        elif address == REG_TH2:
            self.th2 = data & 0xFFFF

    def ctrl(self):
        return ((self.passes - 1) << 4) | self.enable


def registers_from_writes(writes):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    return registers


# ---------------------------------------------------------------------------
# Beats and images
# ---------------------------------------------------------------------------

def beats_to_image(beats):
    # Beat b holds row b / 128 and channels 8 * (b mod 128) + j, which is the
    # raster order of the image in runs of eight pixels.
    return np.asarray(beats, dtype=np.int64).reshape(ROWS, CHANNELS)


def image_to_beats(image):
    return np.asarray(image, dtype=np.int64).reshape(BEATS, PIXELS_PER_BEAT)


def bin_view(image):
    image = np.asarray(image, dtype=np.int64)
    return image.reshape(COARSE_ROWS, 4, COARSE_COLS, 8).sum(axis=(1, 3))


# ---------------------------------------------------------------------------
# Reweighting
# ---------------------------------------------------------------------------

def split_word(word):
    word = np.asarray(word, dtype=np.int64)
    base = word & 0xFFFF
    slope = (word >> 16) & 0xFFFF
    slope = np.where(slope >= 0x8000, slope - 0x10000, slope)
    return base, slope


def interp(word, fraction, events=None, name=None):
    base, slope = split_word(word)
    value = base + ((slope * fraction) >> 8)
    if events is not None:
        events[name + "_low"] += int(np.count_nonzero(value < 0))
        events[name + "_high"] += int(np.count_nonzero(value > 0xFFFF))
    return np.clip(value, 0, 0xFFFF)


def thickness_address(primary):
    primary = np.asarray(primary, dtype=np.int64)
    lead = np.zeros_like(primary)
    for bit in range(1, 16):
        lead += primary >= (1 << bit)
    normal = (primary << (15 - lead)) & 0xFFFF
    index = 16 * lead + ((normal >> 11) & 0xF)
    fraction = (normal >> 3) & 0xFF
    # P = 0 has no leading one. Its normal word is 0, so index and fraction
    # come out as 0.
    return index, fraction


def reweight(primary, thk, amp, registers, events=None):
    primary = np.asarray(primary, dtype=np.int64)
    thk = np.asarray(thk, dtype=np.int64)
    amp = np.asarray(amp, dtype=np.int64)

    index, fraction = thickness_address(primary)
    thickness = interp(thk[index], fraction, events, "thk_clamp")
    amplitude = interp(amp[thickness >> 8], thickness & 0xFF, events, "amp_clamp")

    product = (primary * amplitude) >> 16
    weight = np.minimum(product, 0x7FFF)
    group = ((thickness >= registers.th0).astype(np.int64)
             + (thickness >= registers.th1) + (thickness >= registers.th2))

    if events is not None:
        events["weight_saturated"] += int(np.count_nonzero(product > 0x7FFF))
        events["primary_zero"] += int(np.count_nonzero(primary == 0))
        for g in range(4):
            events[f"group{g}"] += int(np.count_nonzero(group == g))
    return weight, group


# ---------------------------------------------------------------------------
# Convolution pass
# ---------------------------------------------------------------------------

def wrap_accumulator(value):
    half = 1 << (ACC_BITS - 1)
    return ((value + half) & ((1 << ACC_BITS) - 1)) - half


def group_spans(lanes):
    if not 1 <= lanes <= COARSE_COLS:
        raise ValueError(f"LANES = {lanes} out of range")
    return [(start, min(start + lanes, COARSE_COLS))
            for start in range(0, COARSE_COLS, lanes)]


def padded_images(count):
    return np.zeros((count, COARSE_ROWS + KERNEL_ROWS - 1,
                     COARSE_COLS + KERNEL_COLS - 1), dtype=np.int64)


def group_results(images, kernels, row, first, end):
    # The images are padded by 4 rows and 6 columns on each side. Sample
    # (r, c) sits at [r + 4, c + 6], and the window of output (r, c) starts
    # at [r, c].
    window = images[:, row:row + KERNEL_ROWS, first:end + KERNEL_COLS - 1]
    taps = sliding_window_view(window, KERNEL_COLS, axis=2)
    results = np.einsum("pinj,pij->pn", taps, kernels)
    return wrap_accumulator(results)


def convolution_pass(images, kernels, lanes, update):
    """One Gauss-Seidel sweep. update(row, first, end, results) returns the
    new image values (partitions x samples) of the group, which are written
    before the next group reads its window."""
    for row in range(COARSE_ROWS):
        for first, end in group_spans(lanes):
            results = group_results(images, kernels, row, first, end)
            images[:, row + 4, first + 6:end + 6] = update(row, first, end, results)


def dense_images(weight, group, partitions=range(PARTITIONS)):
    partitions = list(partitions)
    images = padded_images(len(partitions))
    for slot, p in enumerate(partitions):
        images[slot, 4:4 + COARSE_ROWS, 6:6 + COARSE_COLS] = np.where(group == p, weight, 0)
    return images


# ---------------------------------------------------------------------------
# Passes of a view
# ---------------------------------------------------------------------------

def scale_sum(results, shift, events=None):
    total = results.sum(axis=0)
    scaled = total >> shift
    if events is not None:
        events["scatter_low"] += int(np.count_nonzero(scaled < 0))
        events["scatter_high"] += int(np.count_nonzero(scaled > 0xFFFF))
    return np.clip(scaled, 0, 0xFFFF)


def run_passes(mean, thk, amp, kernels, registers, lanes, events=None, history=None):
    """Passes of one view. kernels holds the selected set of each partition
    (4 x 9 x 13). Returns the scatter map of the last pass (32 x 128)."""
    mean = np.asarray(mean, dtype=np.int64)
    kernels = np.asarray(kernels, dtype=np.int64)
    weight, group = reweight(mean, thk, amp, registers, events)
    images = dense_images(weight, group)
    scatter = np.zeros((COARSE_ROWS, COARSE_COLS), dtype=np.int64)
    primary = mean.copy()

    def update(row, first, end, results):
        s = scale_sum(results, registers.shift, events)
        m = mean[row, first:end]
        p = np.maximum(m - s, registers.pmin)
        if events is not None:
            events["primary_pmin"] += int(np.count_nonzero(m - s < registers.pmin))
        w, g = reweight(p, thk, amp, registers, events)
        scatter[row, first:end] = s
        primary[row, first:end] = p
        return np.where(g[None, :] == np.arange(PARTITIONS)[:, None], w[None, :], 0)

    for _ in range(registers.passes):
        convolution_pass(images, kernels, lanes, update)
        if history is not None:
            history.append((scatter.copy(), primary.copy()))
    return scatter.copy()


# ---------------------------------------------------------------------------
# Correction
# ---------------------------------------------------------------------------

def upsample_axis(position, scale_shift, last):
    # position is 2x - 7 across the channels or 2y - 3 down the rows
    low = position >> scale_shift
    fraction = position & ((1 << scale_shift) - 1)
    before = position < 0
    low = np.where(before, 0, low)
    fraction = np.where(before, 0, fraction)
    after = low >= last
    low = np.where(after, last, low)
    fraction = np.where(after, 0, fraction)
    high = np.minimum(low + 1, last)
    return low, high, fraction


def upsample(scatter):
    scatter = np.asarray(scatter, dtype=np.int64)
    c0, c1, fx = upsample_axis(2 * np.arange(CHANNELS) - 7, 4, COARSE_COLS - 1)
    r0, r1, fy = upsample_axis(2 * np.arange(ROWS) - 3, 3, COARSE_ROWS - 1)
    fx = fx[None, :]
    fy = fy[:, None]
    total = (scatter[r0][:, c0] * (16 - fx) * (8 - fy)
             + scatter[r0][:, c1] * fx * (8 - fy)
             + scatter[r1][:, c0] * (16 - fx) * fy
             + scatter[r1][:, c1] * fx * fy + 64)
    return total >> 7


def correct(replay, scatter, events=None):
    difference = np.asarray(replay, dtype=np.int64) - upsample(scatter)
    if events is not None:
        events["output_low"] += int(np.count_nonzero(difference < 0))
    return np.maximum(difference, 0)


# ---------------------------------------------------------------------------
# Kernel memory
# ---------------------------------------------------------------------------

def kernel_words(kernels):
    """Pack taps (4 partitions x 16 sets x 9 x 13) into the 128-bit words of
    the kernel memories, 256 a partition, as Python ints."""
    kernels = np.asarray(kernels, dtype=np.int64)
    words = []
    for p in range(PARTITIONS):
        for s in range(KERNEL_SETS):
            taps = list(kernels[p, s].reshape(TAPS)) + [0] * (128 - TAPS)
            for q in range(16):
                word = 0
                for lane in range(8):
                    word |= (int(taps[8 * q + lane]) & 0xFFFF) << (16 * lane)
                words.append(word)
    return words


def kernels_from_words(words):
    kernels = np.zeros((PARTITIONS, KERNEL_SETS, TAPS), dtype=np.int64)
    for p in range(PARTITIONS):
        for s in range(KERNEL_SETS):
            for k in range(TAPS):
                word = words[256 * p + 16 * s + k // 8]
                tap = (word >> (16 * (k % 8))) & 0xFFFF
                kernels[p, s, k] = tap - 0x10000 if tap >= 0x8000 else tap
    return kernels.reshape(PARTITIONS, KERNEL_SETS, KERNEL_ROWS, KERNEL_COLS)


# ---------------------------------------------------------------------------
# Stream framing
# ---------------------------------------------------------------------------

@dataclass
class DetectorView:
    image: np.ndarray
    kset: int
    length_error: bool


def frame_detector(beats, last, kset):
    """Cut a detector stream (beats x 8 pixels, det_last and det_kset per
    beat) into views by beat count."""
    views = []
    beat_data = np.zeros((BEATS, PIXELS_PER_BEAT), dtype=np.int64)
    count = 0
    dropping = False
    view_kset = 0
    for data, is_last, beat_kset in zip(beats, last, kset):
        if dropping:
            dropping = not is_last
            continue
        if count == 0:
            view_kset = int(beat_kset)
        beat_data[count] = data
        count += 1
        if count == BEATS or is_last:
            # zero fill after an early det_last
            beat_data[count:] = 0
            error = count != BEATS or not is_last
            dropping = count == BEATS and not is_last
            views.append(DetectorView(beats_to_image(beat_data.copy()), view_kset, error))
            count = 0
    return views


def frame_replay(beats, last):
    """Cut a replay stream into views. Each view is (beats, length error)."""
    views = []
    current = []
    dropping = False
    for data, is_last in zip(beats, last):
        if dropping:
            dropping = not is_last
            continue
        current.append(data)
        if len(current) == BEATS or is_last:
            error = len(current) != BEATS or not is_last
            dropping = len(current) == BEATS and not is_last
            views.append((np.array(current, dtype=np.int64), error))
            current = []
    return views


def correct_beats(replay_beats, scatter, events=None):
    """Corrected output beats of one replayed view, which may be short."""
    count = len(replay_beats)
    difference = (np.asarray(replay_beats, dtype=np.int64)
                  - image_to_beats(upsample(scatter))[:count])
    if events is not None:
        events["output_low"] += int(np.count_nonzero(difference < 0))
    return np.maximum(difference, 0)


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

@dataclass
class ViewResult:
    scatter: np.ndarray
    output: np.ndarray
    det_length_error: bool
    rep_length_error: bool


def run_view(image, kset, thk, amp, kernel_sets, registers, lanes, events=None):
    """Scatter map of one binned view. kernel_sets is 4 x 16 x 9 x 13."""
    mean = bin_view(image) >> 5
    kernels = np.asarray(kernel_sets)[:, kset]
    return run_passes(mean, thk, amp, kernels, registers, lanes, events)


def run_engine(det_beats, det_last, det_kset, rep_beats, rep_last,
               thk, amp, kernel_sets, registers, lanes, events=None):
    detector = frame_detector(det_beats, det_last, det_kset)
    replay = frame_replay(rep_beats, rep_last)
    results = []
    for view, (beats, rep_error) in zip(detector, replay):
        scatter = run_view(view.image, view.kset, thk, amp, kernel_sets,
                           registers, lanes, events)
        output = correct_beats(beats, scatter, events)
        results.append(ViewResult(scatter, output, view.length_error, rep_error))
    return results


# ---------------------------------------------------------------------------
# Partition alone
# ---------------------------------------------------------------------------

def partition_answer(result):
    """The partition testbench's reply to a result: new weight and group."""
    shifted = result >> 12
    return np.clip(shifted, 0, 0x7FFF), shifted & 3


def run_partition(weight, group, kernel, grp_id, passes, lanes,
                  answer=partition_answer, events=None):
    """Results of one partition in the order they leave it, one array of 4096
    a pass, for initial weights and groups in raster order (32 x 128)."""
    weight = np.asarray(weight, dtype=np.int64).reshape(COARSE_ROWS, COARSE_COLS)
    group = np.asarray(group, dtype=np.int64).reshape(COARSE_ROWS, COARSE_COLS)
    images = dense_images(weight, group, [grp_id])
    kernels = np.asarray(kernel, dtype=np.int64)[None]
    sent = np.zeros((passes, COARSE_ROWS, COARSE_COLS), dtype=np.int64)
    number = 0

    def update(row, first, end, results):
        result = results[0]
        sent[number, row, first:end] = result
        w, g = answer(result)
        if events is not None:
            events["answer_weight_low"] += int(np.count_nonzero(result >> 12 < 0))
            events["answer_weight_high"] += int(np.count_nonzero(result >> 12 > 0x7FFF))
            events["answer_own_group"] += int(np.count_nonzero(g == grp_id))
        return np.where(g == grp_id, w, 0)[None, :]

    for number in range(passes):
        convolution_pass(images, kernels, lanes, update)
    return [one_pass.reshape(SAMPLES) for one_pass in sent]


def initial_weights(image, thk, amp, registers):
    mean = bin_view(image) >> 5
    return reweight(mean, thk, amp, registers)


def new_events():
    return Counter()
