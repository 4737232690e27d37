# Dwell timing, accumulation and ranking
from dataclasses import dataclass

import numpy as np

from . import consts


@dataclass(frozen=True)
class Dwell:
    m_load: int = 0
    bursts: int = consts.RESET_BURSTS
    intervals: int = consts.RESET_INTERVALS

    @property
    def n_q(self):
        return (self.m_load // consts.BLOCK + 1) * consts.BLOCK

    @property
    def n_dwell(self):
        return self.n_q + consts.BLOCK

    @property
    def interval_length(self):
        return consts.TIMINGS * self.bursts

    @property
    def n_end(self):
        """First sample after the dwell, None for an endless dwell."""
        if self.intervals == 0:
            return None
        return self.n_dwell + self.interval_length * self.intervals

    def interval_start(self, j):
        return self.n_dwell + self.interval_length * j

    def counters(self, n):
        """Timing t, update u and interval j of in-dwell samples n."""
        offset = np.asarray(n, dtype=np.int64) - self.n_dwell
        if np.any(offset < 0) or (self.n_end is not None and np.any(np.asarray(n) >= self.n_end)):
            raise ValueError("sample outside the dwell")
        return (offset % consts.TIMINGS,
                (offset // consts.TIMINGS) % self.bursts,
                offset // self.interval_length)

    def completed_intervals(self, samples):
        """Intervals whose last sample is below subband sample count `samples`."""
        count = max(0, (samples - self.n_dwell) // self.interval_length)
        if self.intervals:
            count = min(count, self.intervals)
        return count


def final_grids(energy, dwell, samples=None):
    """Final grids v[j] of shape [3, 2000] from best-bin energies [samples, 3] of one raster."""
    energy = np.asarray(energy, dtype=np.int64)
    if samples is None:
        samples = len(energy)
    count = dwell.completed_intervals(samples)
    start = dwell.n_dwell
    stop = start + count * dwell.interval_length
    block = energy[start:stop].reshape(count, dwell.bursts, consts.TIMINGS, consts.SEQUENCES)

    # energies are never negative, so saturating each add equals saturating the total
    totals = np.minimum(block.sum(axis=1), consts.GRID_MAX)
    return [totals[j].T.copy() for j in range(count)]


def cut_final_cells(energy, dwell, stop):
    """Cells [3, count] of the final pass that a cut at sample `stop` leaves finalised, or None.

    The image reads these timings (0 to count - 1) before the cut, although
    the interval is withdrawn and never ranked."""
    energy = np.asarray(energy, dtype=np.int64)
    j = (stop - dwell.n_dwell) // dwell.interval_length
    start = dwell.interval_start(j)
    count = stop - start - consts.TIMINGS * (dwell.bursts - 1)
    if count <= 0:
        return None
    totals = sum(energy[start + consts.TIMINGS * u:start + consts.TIMINGS * u + count] for u in range(dwell.bursts))
    return np.minimum(totals, consts.GRID_MAX).T.copy()


def accumulate_sequential(energy, dwell, samples=None):
    """Reference form of final_grids that follows the accumulator update rule sample by sample."""
    energy = np.asarray(energy, dtype=np.int64)
    if samples is None:
        samples = len(energy)
    grid = np.zeros((consts.SEQUENCES, consts.TIMINGS), dtype=np.int64)
    finals = []
    for n in range(dwell.n_dwell, dwell.n_dwell + dwell.completed_intervals(samples) * dwell.interval_length):
        t, u, _ = (int(v) for v in dwell.counters(n))
        if u == 0:
            grid[:, t] = energy[n]
        else:
            grid[:, t] = np.minimum(grid[:, t] + energy[n], consts.GRID_MAX)
        if u == dwell.bursts - 1 and t == consts.TIMINGS - 1:
            finals.append(grid.copy())
    return finals


def peaks(v):
    """The eight best circular local maxima as (value, sequence, timing), best first."""
    v = np.asarray(v, dtype=np.int64)
    is_peak = (v > np.roll(v, 1, axis=1)) & (v >= np.roll(v, -1, axis=1))
    sequence, timing = np.nonzero(is_peak)
    value = v[sequence, timing]
    order = np.lexsort((timing, sequence, -value))[:consts.PEAKS]
    return [(int(value[i]), int(sequence[i]), int(timing[i])) for i in order]


def noise_sums(v):
    return [int(x) for x in np.asarray(v, dtype=np.int64).sum(axis=1)]


def detected(value, noise_sum, threshold):
    # threshold in 1/16 of the mean over 2000 timings
    return 32000 * value > threshold * noise_sum


def peak_word(value, sequence, timing, flag):
    return (int(flag) << 31) | (sequence << 29) | (timing << 18) | value


def raster_record(v, threshold):
    """Noise sums and eight peak words of one raster, empty slots zero."""
    sums = noise_sums(v)
    words = [peak_word(value, s, t, detected(value, sums[s], threshold)) for value, s, t in peaks(v)]
    return sums, words + [0] * (consts.PEAKS - len(words))
