# Live subband, grid stream and snapshot readback packets and their check
import shutil
import struct

import pytest

from conftest import ROOT
from scanner_model import cli, snapshot, streams

C0 = 53414


def run_expect(tmp_path_factory, name):
    sim = tmp_path_factory.mktemp(name) / "sim"
    path = ROOT / "tests/cases" / f"{name}.toml"
    assert cli.main(["expect", str(path), "--c0", str(C0), "--out", str(sim)]) == 0
    return path, sim


@pytest.fixture(scope="module")
def stream_run(tmp_path_factory):
    return run_expect(tmp_path_factory, "top_streams")


@pytest.fixture(scope="module")
def snapshot_run(tmp_path_factory):
    return run_expect(tmp_path_factory, "top_snapshot_clock_loss")


def check(path, sim, capsys):
    status = cli.main(["check", str(path), "--sim", str(sim)])
    out = capsys.readouterr().out
    print(out)
    return status, out


def damaged(run_dir, tmp_path, change):
    """A copy of the run whose udp.txt passes every payload through change(payload), None dropping it."""
    path, sim = run_dir
    copy = tmp_path / "sim"
    shutil.copytree(sim, copy)
    lines = []
    for line in (copy / "udp.txt").read_text().splitlines():
        port, source, data = line.split()
        payload = change(bytearray(bytes.fromhex(data)))
        if payload is not None:
            lines.append(f"{port} {source} {bytes(payload).hex()}\n")
    (copy / "udp.txt").write_text("".join(lines))
    return path, copy


def nth_of(kind, n, change):
    """Apply change to the n-th payload of one type only."""
    seen = [0]

    def apply(payload):
        if payload[3] != kind:
            return payload
        seen[0] += 1
        return change(payload) if seen[0] == n + 1 else payload
    return apply


def test_expected_streams_pass(stream_run, capsys):
    status, out = check(*stream_run, capsys)
    assert status == 0 and out.strip().endswith(" 0 failed")
    assert "FAIL" not in out


def test_live_raster_follows_the_register(stream_run):
    path, sim = stream_run
    rasters = [bytes.fromhex(line.split()[2])[12] for line in (sim / "udp.txt").read_text().splitlines()
               if bytes.fromhex(line.split()[2])[3] == streams.TYPE_LIVE]
    firsts = [struct.unpack(">I", bytes.fromhex(line.split()[2])[8:12])[0]
              for line in (sim / "udp.txt").read_text().splitlines()
              if bytes.fromhex(line.split()[2])[3] == streams.TYPE_LIVE]
    print(rasters, firsts[:3])
    assert rasters[0] == 7 and rasters[-1] == 3 and firsts[0] == 0


def flip_byte(offset):
    def change(payload):
        payload[offset] ^= 1
        return payload
    return change


def test_damaged_live_sample_fails(stream_run, tmp_path, capsys):
    status, out = check(*damaged(stream_run, tmp_path, nth_of(streams.TYPE_LIVE, 5, flip_byte(16 + 4 * 100 + 1))),
                        capsys)
    assert status == 1 and "FAIL live packet 5 (epoch 0 sample 1280 raster 7): 1 samples differ" in out


def test_missing_live_packet_fails(stream_run, tmp_path, capsys):
    status, out = check(*damaged(stream_run, tmp_path, nth_of(streams.TYPE_LIVE, 5, lambda payload: None)), capsys)
    assert status == 1 and "512 samples after the packet before" in out


def test_damaged_grid_value_fails(stream_run, tmp_path, capsys):
    status, out = check(*damaged(stream_run, tmp_path, nth_of(streams.TYPE_GRID, 2, flip_byte(24 + 12 * 3 + 7))),
                        capsys)
    assert status == 1 and "FAIL grid packet 2 (dwell 0 interval 0 raster 12 timings 192 to 287): 1 values differ" \
        in out


def test_missing_grid_packet_fails(stream_run, tmp_path, capsys):
    status, out = check(*damaged(stream_run, tmp_path, nth_of(streams.TYPE_GRID, 30, lambda payload: None)), capsys)
    assert status == 1 and "FAIL grid stream: dwell 0 interval 1: 1904 of 2000 timings" in out


def test_grid_packets_follow_the_visits():
    import numpy as np
    # timing 0 of the final pass at block position 80 leaves 304 timings for the first visit
    packets = streams.grid_payloads(3, 1, 12, np.zeros((3, 2000), dtype=np.int64), offset=80)
    timings = [struct.unpack(">HH", p[18:22]) for p in packets]
    print(timings)
    assert timings[:5] == [(0, 96), (96, 96), (192, 96), (288, 16), (304, 96)]
    assert timings[-1] == (1936, 64) and sum(count for _, count in timings) == 2000
    assert all(len(p) == 24 + 12 * count for p, (_, count) in zip(packets, timings))


def test_expected_snapshot_passes(snapshot_run, capsys):
    status, out = check(*snapshot_run, capsys)
    # the expect run of a dropout scenario holds one epoch only
    assert "FAIL datapath epochs" in out and out.strip().endswith(" 1 failed")
    assert "readback 0 (4096 words from 64600): 2119 words follow the driven samples" in out
    assert "FAIL readback" not in out


def test_damaged_snapshot_word_fails(snapshot_run, tmp_path, capsys):
    status, out = check(*damaged(snapshot_run, tmp_path, nth_of(snapshot.TYPE_SNAPSHOT, 3,
                                                                flip_byte(16 + 5 * 10 + 1))), capsys)
    assert status == 1 and "readback 0 (4096 words from 64600): the record ends with the sample of run cycle" in out


def test_missing_snapshot_packet_fails(snapshot_run, tmp_path, capsys):
    status, out = check(*damaged(snapshot_run, tmp_path, nth_of(snapshot.TYPE_SNAPSHOT, 15, lambda payload: None)),
                        capsys)
    assert status == 1 and "packet 15 is nothing" in out


def test_flagged_snapshot_word_fails(snapshot_run, tmp_path, capsys):
    status, out = check(*damaged(snapshot_run, tmp_path, nth_of(snapshot.TYPE_SNAPSHOT, 2, flip_byte(16 + 5 * 7 + 4))),
                        capsys)
    assert status == 1 and "word 519 carries flags 0x01" in out


def test_unreported_final_pass_cells():
    from types import SimpleNamespace

    import numpy as np

    from scanner_model import consts, grid, run

    shape = grid.Dwell(bursts=2)
    dwell = SimpleNamespace(grid=shape, entry=SimpleNamespace(intervals=0), stop=None)
    start = shape.n_dwell
    energy = np.ones((start + 2 * consts.TIMINGS + 700, 2, consts.SEQUENCES), dtype=np.int64)
    energy[start + consts.TIMINGS + 3, 1, 2] = 40
    cells = run.unreported_cells(energy, dwell, 0, 2)
    assert cells[1].shape == (consts.SEQUENCES, 2000) and cells[1][2, 3] == 41 and cells[0][0, 0] == 2

    # a reset 700 samples into the next final pass leaves 700 timings final
    cells = run.unreported_cells(energy, dwell, 1, 2)
    assert cells is None
    energy = np.ones((start + 3 * consts.TIMINGS + 700, 1, consts.SEQUENCES), dtype=np.int64)
    assert run.unreported_cells(energy, dwell, 1, 1)[0].shape == (consts.SEQUENCES, 700)

    # a finite dwell has no interval past its last
    dwell.entry.intervals = 1
    assert run.unreported_cells(energy, dwell, 1, 1) is None


def test_history_frames_cover_the_prototype():
    assert streams.HISTORY_FRAMES * 16 == 512
