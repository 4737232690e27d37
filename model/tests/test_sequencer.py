# Dwell sequencer walk, several dwells per epoch, and their check
import shutil

import numpy as np
import pytest

from conftest import ROOT, small_scenario
from scanner_model import cli, dsp, run, scenario, sequencer

C0 = 53191


def plan_of(case, c0=C0):
    epochs = [run.EpochSpec(0, c0)]
    return run.plan_run(case, epochs, case.segment_lengths())


def test_retunes_walk_the_table():
    case = scenario.load(ROOT / "tests/cases/top_retunes.toml")
    dwells = plan_of(case).epochs[0].dwells
    print([(d.number, d.entry.index, d.m_load, d.n_dwell, d.stop) for d in dwells])
    assert [d.n_dwell for d in dwells] == [768, 1536, 6144, 10752]
    assert [d.entry.index for d in dwells] == [0, 1, 2, 3]
    assert [d.entry.requant_shift for d in dwells] == [5, 5, 4, 6]

    # the reset dwell is cut where entry 1 starts, the finite ones end at n_end
    assert dwells[0].cut and dwells[0].stop == 1536
    assert [d.stop for d in dwells[1:]] == [5536, 10144, 14752]

    # each dwell takes the matrix written before its load
    assert dwells[1].correction == dsp.RESET_CORRECTION
    assert dwells[2].correction == (16384, 0, -1433, 16448)
    assert dwells[3].correction == (16200, 300, -300, 16500)


def test_tuner_and_adc_words():
    case = scenario.load(ROOT / "tests/cases/top_retunes.toml")
    spi = plan_of(case).spi
    assert [f.word for f in spi if f.bus == "adc"] == [0x00003c, 0x001401, 0x000d04, 0x000d00]
    assert [f.word for f in spi if f.bus == "tuner"] == [0, 0x0a1b2c3d, 0x0a1b3000, 0x0a1b4400]


def sequence_case(settle, dc_control=None, intervals=1):
    text = small_scenario(cycles=300_000) + f"""
[[entry]]
index = 1
intervals = {intervals}
settle_us = {settle}

[sequence]
time_us = 100.0
first = 1
last = 1
"""
    if dc_control is not None:
        text += f"""
[[host]]
time_us = 300.0
kind = "request"
sequence = 2
operations = [{{write = 0x54, data = {dc_control}}}]
"""
    return scenario.parse(text)


def test_a_load_near_a_block_boundary_is_refused():
    # settle 100 us puts the load at frame 985, settle 183 us next to the boundary at 1152
    plan_of(sequence_case(100))
    with pytest.raises(sequencer.SequenceError, match="block boundary"):
        plan_of(sequence_case(183))


def test_dc_removal_turned_on_between_resets_is_refused():
    def case(later_dc):
        return scenario.parse(small_scenario(cycles=300_000) + f"""
[[host]]
time_us = 50.0
kind = "open"
nonce = 7

[[host]]
time_us = 60.0
kind = "request"
sequence = 1
operations = [{{write = 0x54, data = 0}}]

[[host]]
time_us = 2900.0
kind = "request"
sequence = 2
operations = [{{write = 0x54, data = {later_dc}}}]

[[entry]]
index = 1
intervals = 1
settle_us = 100

[sequence]
time_us = 3000.0
first = 1
last = 1
""")

    # dwell 0 loads at power-up with the removal off, and dwell 1 may keep it off but not turn it on
    dwells = plan_of(case(0)).epochs[0].dwells
    assert [d.dc_enable for d in dwells] == [False, False]
    with pytest.raises(sequencer.SequenceError, match="DC removal"):
        plan_of(case(1))


def walk_start_case(time_us, settle):
    return scenario.parse(small_scenario(cycles=300_000) + f"""
[[entry]]
index = 1
intervals = 0
settle_us = {settle}

[sequence]
time_us = {time_us}
first = 1
last = 1
""")


@pytest.mark.parametrize("time_us, settle, where", [
    (100.0, 600, "settle"), (100.0, 0, "load"), (3800.0, 50, "started")])
def test_reset_during_a_walk_start_starts_the_walk_again(time_us, settle, where):
    # reset inside the settle time, between the load and n_dwell, or after
    # the start while the endless reset dwell still waits for its last report
    case = walk_start_case(time_us, settle)
    alone = plan_of(case)
    clock, loaded = alone.epochs[0].clock, alone.epochs[0].dwells[1]
    reset_us = {"settle": loaded.load_us - 200,
                "load": (loaded.load_us + clock.frame_end_us(loaded.n_dwell)) / 2,
                "started": clock.frame_end_us(loaded.n_dwell) + 20}[where]
    end = round((reset_us - clock.start_us) * 32)
    epochs = [run.EpochSpec(0, C0, 768, end), run.EpochSpec(0, end + 3000, 768)]
    plan = run.plan_run(case, epochs, case.segment_lengths())
    after = [(d.number, d.entry.index) for d in plan.epochs[1].dwells]
    print(where, [(d.number, d.entry.index) for d in plan.epochs[0].dwells], after)

    # the cut entry 0 restarts, and SEQ_FIRST loads under the number after it
    restart = 2 if where == "started" else 1
    assert after == [(restart, 0), (restart + 1, 1)]


def test_requantizer_shift_changes_at_n_q():
    case = scenario.load(ROOT / "tests/cases/top_requant_shift.toml")
    plan = plan_of(case)
    dwells = plan.epochs[0].dwells
    i14, q14 = run.run_capture(case, [run.EpochSpec(0, C0)], plan)
    frames = dwells[2].n_dwell + 300
    first = C0
    (yi, yq), energy = run.dwell_energies(case, i14[first:first + 16 * frames], q14[first:first + 16 * frames],
                                          dwells, frames)

    # recompute one raster with the shift switched at n_q and at n_dwell
    raster = 2
    n_q, n_dwell = dwells[2].n_q, dwells[2].n_dwell
    for switch, same in ((n_q, True), (n_dwell, False)):
        shift = np.where(np.arange(frames) < switch, 5, 3)
        si, sq = dsp.segment_sums(dsp.requantize(yi[:, raster], shift), dsp.requantize(yq[:, raster], shift))
        energy_shift = np.where(np.arange(frames) < n_dwell, 13, 17)
        e = dsp.combine(si, sq, energy_shift)
        assert np.array_equal(e[n_dwell:n_dwell + 254], energy[n_dwell:n_dwell + 254, raster]) == same


@pytest.fixture(scope="module")
def retune_run(tmp_path_factory):
    sim = tmp_path_factory.mktemp("retunes") / "sim"
    path = ROOT / "tests/cases/top_retunes.toml"
    assert cli.main(["expect", str(path), "--c0", str(C0), "--out", str(sim)]) == 0
    return path, sim


def check(path, sim, capsys):
    status = cli.main(["check", str(path), "--sim", str(sim)])
    out = capsys.readouterr().out
    print(out)
    return status, out


def damaged(retune_run, tmp_path, name, change):
    path, sim = retune_run
    copy = tmp_path / "sim"
    shutil.copytree(sim, copy)
    lines = (copy / name).read_text().splitlines()
    (copy / name).write_text("".join(line + "\n" for line in change(lines)))
    return path, copy


def test_expected_retunes_pass(retune_run, capsys):
    status, out = check(*retune_run, capsys)
    assert status == 0 and out.strip().endswith(" 0 failed")
    assert "dwell 3 interval 0 raster 19 grid" not in out


def test_grid_of_a_later_dwell_is_checked(retune_run, tmp_path, capsys):
    def change(lines):
        # the last grid holds dwell 3; raise one of its cells
        fields = lines[-1].split()
        fields[4] = str(int(fields[4]) + 1)
        return lines[:-1] + [" ".join(fields)]
    status, out = check(*damaged(retune_run, tmp_path, "grid.txt", change), capsys)
    assert status == 1 and "FAIL dwell 3 interval 0 raster 19 grid: 1 cells differ" in out


def test_wrong_dwell_start_fails(retune_run, tmp_path, capsys):
    def change(lines):
        out = []
        for line in lines:
            port, source, data = line.split()
            payload = bytearray(bytes.fromhex(data))
            if payload[3] == 2 and payload[12] == 1 and payload[8:12] == bytes([0, 0, 0, 2]):
                payload[20:24] = (6528).to_bytes(4, "big")
            out.append(f"{port} {source} {payload.hex()}")
        return out
    status, out = check(*damaged(retune_run, tmp_path, "udp.txt", change), capsys)
    assert status == 1 and "(dwell 2 started)" in out and "(n_dwell)" in out


def test_missing_tuner_word_fails(retune_run, tmp_path, capsys):
    status, out = check(*damaged(retune_run, tmp_path, "spi.txt",
                                 lambda lines: [line for line in lines if "0a1b3000" not in line]), capsys)
    assert status == 1 and "FAIL tuner SPI frame 2 (dwell 2): 0xa1b4400, model 0xa1b3000" in out


def test_missing_spi_log_fails(retune_run, tmp_path, capsys):
    path, copy = damaged(retune_run, tmp_path, "spi.txt", lambda lines: lines)
    (copy / "spi.txt").unlink()
    status, out = check(path, copy, capsys)
    assert status == 1 and "spi.txt" in out and out.strip().endswith("0 passed, 1 failed")
