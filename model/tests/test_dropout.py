# Dropouts, datapath epochs and dwell status packets
import numpy as np
import pytest

from conftest import small_scenario
from scanner_model import capture, cli, run, scenario

C0 = 5001
SECOND_C0 = 4700
STOP = 120_000
TAIL = C0 + 16 * (768 + 4000) + 32_000 + 100
CELL = "[[cell]]\nraster = 1\nsequence = 0\ntiming = 300\nsnr_db = 8\n"


def dropout_text(signal="restart"):
    return small_scenario(CELL, cycles=STOP + TAIL) + \
        f"[[dropout]]\ncycle = {STOP}\nduration_us = 100.0\nsignal = \"{signal}\"\n"


def epochs_text(first_end=STOP):
    return (f"[[epoch]]\nsegment = 0\nc0 = {C0}\nn_dwell = 768\nend = {first_end}\n\n"
            f"[[epoch]]\nsegment = 1\nc0 = {SECOND_C0}\nn_dwell = 768\n")


@pytest.fixture
def run_dir(tmp_path):
    path = tmp_path / "case.toml"
    path.write_text(dropout_text())
    epochs = tmp_path / "epochs.toml"
    epochs.write_text(epochs_text())
    sim = tmp_path / "sim"
    assert cli.main(["expect", str(path), "--c0", str(C0), "--epochs", str(epochs), "--out", str(sim)]) == 0
    return path, sim, epochs


def check(path, sim, epochs, capsys):
    status = cli.main(["check", str(path), "--sim", str(sim), "--epochs", str(epochs)])
    out = capsys.readouterr().out
    print(out)
    return status, out.strip().splitlines()[-1], out


def test_segments_restart_and_continue():
    case = scenario.parse(dropout_text("restart"))
    i14, q14 = capture.segments_capture(case, [(C0, 768), (SECOND_C0, 768)])
    first, _ = capture.capture(case, C0, STOP)
    second, _ = capture.capture(case, SECOND_C0, TAIL, 768, [case.noise_seed, 2, 1])
    assert len(i14) == STOP + TAIL
    assert (i14[:STOP] == first).all() and (i14[STOP:] == second).all()

    # the continued signal skips the 3,200 cycles of the gap
    case = scenario.parse(dropout_text("continue"))
    i14, _ = capture.segments_capture(case, [(C0, 768), (SECOND_C0, 768)])
    whole, _ = capture.capture(case, C0, STOP + 3200 + TAIL)
    assert (i14[STOP:] == whole[STOP + 3200:]).all()


def test_epochs_give_dwell_numbers_and_status():
    case = scenario.parse(dropout_text())
    epochs = [run.EpochSpec(0, C0, 768, STOP), run.EpochSpec(1, SECOND_C0, 768)]
    results = run.simulate_epochs(case, epochs, case.segment_lengths())
    assert [r.dwell_number for r in results] == [0, 1]
    assert [len(r.intervals) for r in results] == [1, 1]
    events = [(s.packet.dwell, s.packet.event, s.packet.intervals, s.packet.replacement)
              for r in results for s in r.status]
    assert events == [(0, 1, 0, 0), (0, 3, 1, 1), (1, 1, 0, 0)]


def test_expected_output_passes(run_dir, capsys):
    status, last, out = check(*run_dir, capsys)
    assert status == 0 and last == "14 passed, 0 failed", out


def test_missing_status_packet_fails(run_dir, capsys):
    path, sim, epochs = run_dir
    lines = (sim / "udp.txt").read_text().splitlines()
    kept = [line for line in lines if not line.split()[2].startswith("5353010200000001")]
    assert len(kept) == len(lines) - 1
    (sim / "udp.txt").write_text("\n".join(kept) + "\n")
    status, last, out = check(path, sim, epochs, capsys)
    assert status == 1 and "FAIL status" in out


def test_wrong_replacement_number_fails(run_dir, capsys):
    path, sim, epochs = run_dir
    lines = (sim / "udp.txt").read_text().splitlines()
    for k, line in enumerate(lines):
        destination, source, payload = line.split()
        data = bytearray(bytes.fromhex(payload))
        if data[3] == 2 and data[12] == 3:
            data[35] ^= 1
            lines[k] = f"{destination} {source} {data.hex()}"
    (sim / "udp.txt").write_text("\n".join(lines) + "\n")
    status, last, out = check(path, sim, epochs, capsys)
    assert status == 1 and "byte 35 (replacement)" in out and last.endswith("1 failed")


def test_second_epoch_report_is_checked(run_dir, capsys):
    path, sim, epochs = run_dir
    lines = (sim / "udp.txt").read_text().splitlines()
    destination, source, payload = lines[1].split()
    data = bytearray(bytes.fromhex(payload))
    assert data[11] == 1
    data[11] = 0
    lines[1] = f"{destination} {source} {data.hex()}"
    (sim / "udp.txt").write_text("\n".join(lines) + "\n")
    status, _, out = check(path, sim, epochs, capsys)
    assert status == 1 and "report 1 (epoch 1 interval 0)" in out


def test_missing_epoch_fails(run_dir, capsys):
    path, sim, epochs = run_dir
    record = (sim / "run.toml").read_text()
    (sim / "run.toml").write_text(record.split("\n[[epoch]]\nsegment = 1")[0])
    epochs.write_text(epochs_text().split("\n[[epoch]]\nsegment = 1")[0])
    status, last, out = check(path, sim, epochs, capsys)
    assert status == 1 and "datapath epochs: 1 seen, model 2" in out


def test_dropout_near_an_interval_end_makes_its_report_optional():
    case = scenario.parse(dropout_text())
    last = C0 + 16 * (768 + 4000) - 1
    results = run.simulate_epochs(case, [run.EpochSpec(0, C0, 768, last + 20_000),
                                         run.EpochSpec(1, SECOND_C0, 768)], case.segment_lengths())
    assert [i.required for i in results[0].intervals] == [False]
    assert results[0].status[-1].intervals == (0, 1)


@pytest.mark.parametrize("text", [
    "[[dropout]]\ncycle = 100\nduration_us = 1.0\n",
    "[[dropout]]\ncycle = 100\nduration_us = 50.0\nsignal = \"pause\"\n",
    "[[dropout]]\ncycle = 999999999\nduration_us = 50.0\n",
    "[[pps]]\ncycle = 10\n[[dropout]]\ncycle = 100\nduration_us = 50.0\n",
    "[[dropout]]\ncycle = 100\nduration_us = 50.0\non_commit = 1\n",
    CELL + "[[dropout]]\ncycle = 100\nduration_us = 50.0\non_commit = true\n",
])
def test_bad_dropouts_are_refused(text):
    with pytest.raises(scenario.ScenarioError):
        scenario.parse(small_scenario(cycles=200_000) + text)


def test_stimulus_writes_the_clock_stops(tmp_path):
    path = tmp_path / "case.toml"
    path.write_text(dropout_text() + "[[dropout]]\ncycle = 1000\nduration_us = 20.0\n")
    epochs = tmp_path / "epochs.toml"
    epochs.write_text(epochs_text())
    out = tmp_path / "stimulus"
    assert cli.main(["stimulus", str(path), "--c0", str(C0), "--out", str(out)]) == 0
    assert (out / "clock.txt").read_text() == f"{STOP} 100.0\n{STOP + 1000} 20.0\n"
    samples = np.fromfile(out / "adc.bin", dtype="<i2")
    assert len(samples) == 2 * (STOP + TAIL)


def test_a_stop_on_a_commit_is_marked_in_the_clock_file(tmp_path):
    path = tmp_path / "case.toml"
    path.write_text("[run]\nnum_rasters = 4\nadc_cycles = 200000\n[dwell]\nbursts = 2\n"
                    "[[dropout]]\ncycle = 1000\nduration_us = 20.0\n"
                    "[[dropout]]\ncycle = 90000\nduration_us = 800.0\non_commit = true\n")
    out = tmp_path / "stimulus"
    assert cli.main(["stimulus", str(path), "--c0", str(C0), "--out", str(out)]) == 0
    assert (out / "clock.txt").read_text() == "1000 20.0\n91000 800.0 commit\n"


@pytest.mark.parametrize("c0, n_dwell", [(33_609, 768), (33_000, 1152)])
def test_top_dropout_reports_one_interval_per_segment(root, c0, n_dwell):
    case = scenario.load(root / "tests/cases/top_dropout.toml")
    lengths = case.segment_lengths()
    epochs = [run.EpochSpec(0, c0, 768, lengths[0]), run.EpochSpec(1, c0, n_dwell, lengths[1]),
              run.EpochSpec(2, c0, n_dwell)]
    results = run.simulate_epochs(case, epochs, lengths)
    assert [[i.required for i in r.intervals] for r in results] == [[True]] * 3
    assert [r.dwell_number for r in results] == [0, 1, 2]


@pytest.mark.parametrize("c0", [2800, 3529, 5400])
def test_top_dropout_after_dwell_loses_the_last_report(root, c0):
    case = scenario.load(root / "tests/cases/top_dropout_after_dwell.toml")
    lengths = case.segment_lengths()
    results = run.simulate_epochs(case, [run.EpochSpec(0, c0, 768, lengths[0]), run.EpochSpec(1, 3528, 768)],
                                  lengths)
    assert [[i.required for i in r.intervals] for r in results] == [[True], [True, True]]
    events = [(s.packet.dwell, s.packet.event, s.intervals or s.packet.intervals) for r in results for s in r.status]
    assert events == [(0, 1, 0), (0, 3, (1,)), (1, 1, 0), (1, 2, 2)]
