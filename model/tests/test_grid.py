# Dwell timing, accumulation and ranking
import numpy as np
import pytest

from scanner_model import consts, grid


def test_reset_dwell_timing():
    dwell = grid.Dwell(m_load=0, bursts=16)
    assert (dwell.n_q, dwell.n_dwell, dwell.n_end) == (384, 768, None)


@pytest.mark.parametrize("m_load, n_q", [(0, 384), (1, 384), (383, 384), (384, 768), (385, 768), (1000, 1152)])
def test_first_block_strictly_after_load(m_load, n_q):
    dwell = grid.Dwell(m_load=m_load, bursts=2, intervals=3)
    assert dwell.n_q == n_q
    assert dwell.n_dwell == n_q + 384
    assert dwell.n_end == dwell.n_dwell + 2000 * 2 * 3


def test_counters():
    dwell = grid.Dwell(m_load=0, bursts=3, intervals=2)
    n = np.array([768, 769, 2767, 2768, 6767, 6768, 12767])
    t, u, j = dwell.counters(n)
    assert t.tolist() == [0, 1, 1999, 0, 1999, 0, 1999]
    assert u.tolist() == [0, 0, 0, 1, 2, 0, 2]
    assert j.tolist() == [0, 0, 0, 0, 0, 1, 1]
    with pytest.raises(ValueError):
        dwell.counters([767])
    with pytest.raises(ValueError):
        dwell.counters([12768])


def test_completed_intervals():
    dwell = grid.Dwell(m_load=0, bursts=2, intervals=0)
    assert dwell.completed_intervals(768 + 3999) == 0
    assert dwell.completed_intervals(768 + 4000) == 1
    assert dwell.completed_intervals(768 + 12000) == 3
    assert grid.Dwell(m_load=0, bursts=2, intervals=2).completed_intervals(768 + 12000) == 2


@pytest.mark.parametrize("bursts", [2, 5, 16])
def test_block_sum_equals_sequential_updates(bursts):
    rng = np.random.default_rng(bursts)
    dwell = grid.Dwell(m_load=0, bursts=bursts, intervals=0)
    samples = dwell.n_dwell + 2 * dwell.interval_length + 777
    energy = rng.integers(0, 16384, (samples, 3))
    fast = grid.final_grids(energy, dwell)
    slow = grid.accumulate_sequential(energy, dwell)
    assert len(fast) == len(slow) == 2
    assert all((a == b).all() for a, b in zip(fast, slow))


@pytest.mark.parametrize("bursts, cut", [(2, 2768 + 912 + 4000), (3, 768 + 4000 + 1), (2, 768 + 4000)])
def test_cut_final_cells_follow_sequential_updates(bursts, cut):
    rng = np.random.default_rng(cut)
    dwell = grid.Dwell(m_load=0, bursts=bursts, intervals=0)
    energy = rng.integers(0, 16384, (cut + 10, 3))
    cells = grid.cut_final_cells(energy, dwell, cut)
    count = (cut - dwell.n_dwell) % dwell.interval_length - 2000 * (bursts - 1)
    if count <= 0:
        assert cells is None
        return
    state = np.zeros((3, 2000), dtype=np.int64)
    for n in range(dwell.n_dwell, cut):
        t, u, _ = (int(x) for x in dwell.counters(n))
        state[:, t] = energy[n] if u == 0 else np.minimum(state[:, t] + energy[n], consts.GRID_MAX)
    assert cells.shape == (3, count)
    assert (cells == state[:, :count]).all()


def test_accumulator_saturates():
    # legal energies cannot reach the limit (16 x 16383 < 2^18 - 1), so oversized ones stand in
    dwell = grid.Dwell(m_load=0, bursts=4, intervals=0)
    energy = np.full((dwell.n_dwell + dwell.interval_length, 3), 100_000)
    assert (grid.final_grids(energy, dwell)[0] == consts.GRID_MAX).all()
    assert (grid.accumulate_sequential(energy, dwell)[0] == consts.GRID_MAX).all()
    assert 16 * consts.ENERGY_MAX < consts.GRID_MAX


def test_circular_peaks_and_key_order():
    v = np.zeros((3, 2000), dtype=np.int64)
    v[0, 1999], v[0, 0] = 50, 40     # peak across the wrap
    v[1, 10], v[1, 11] = 70, 70      # plateau, the first cell is the peak
    v[2, 500] = 70                   # tie on value, lower sequence first
    v[2, 100] = 70                   # tie on value and sequence, lower timing first
    v[1, 0], v[1, 1999] = 30, 30     # plateau across the wrap, peak at 1999 only
    assert grid.peaks(v) == [(70, 1, 10), (70, 2, 100), (70, 2, 500), (50, 0, 1999), (30, 1, 1999)]


def test_eight_peaks_at_most_and_empty_slots():
    v = np.zeros((3, 2000), dtype=np.int64)
    v[0, 100:1000:10] = np.arange(90) + 1
    assert [p[0] for p in grid.peaks(v)] == list(range(90, 82, -1))
    sums, words = grid.raster_record(np.zeros((3, 2000), dtype=np.int64), 40)
    assert sums == [0, 0, 0] and words == [0] * 8


def test_detection_flag_is_strict():
    assert grid.detected(65, 2080, 1000) is False   # 32000 * 65 == 1000 * 2080
    assert grid.detected(66, 2080, 1000) is True
    v = np.ones((3, 2000), dtype=np.int64)
    v[1, 7] = 81
    sums, words = grid.raster_record(v, 255)
    assert sums == [2000, 2080, 2000]
    assert words[0] == (1 << 31) | (1 << 29) | (7 << 18) | 81
    v[1, 7] = 16
    assert grid.raster_record(v, 255)[1][0] >> 31 == 0
