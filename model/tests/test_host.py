# Host traffic: frames, answers, replays and refusals
import struct

import pytest

from conftest import ROOT, small_scenario
from scanner_model import cli, host, scenario
from scanner_model.report import ones_complement_sum

C0 = 5001
CYCLES = C0 + 16 * (768 + 4000) + 32_000 + 100


def entries(*tables):
    return "".join("[[host]]\n" + "".join(f"{key} = {value}\n" for key, value in table.items()) for table in tables)


SESSION = entries(
    {"time_us": 300.0, "kind": '"arp"'},
    {"time_us": 400.0, "kind": '"ping"', "identifier": 9, "sequence": 3, "data_bytes": 40},
    {"time_us": 500.0, "kind": '"open"', "nonce": 0x1234},
    {"time_us": 600.0, "kind": '"request"', "sequence": 1, "operations": "[{write = 0x30, data = 77}, {read = 0x30}]",
     "copies": 2},
    {"time_us": 700.0, "kind": '"request"', "sequence": 4, "operations": "[{read = 0x00}]"},
)


def answers(text):
    return [e for e in host.plan(scenario.parse(small_scenario(cycles=CYCLES) + text)).expected]


def test_register_answers_follow_the_replay_rule():
    expected = [e for e in answers(SESSION) if e.kind == "udp"]
    opened, first, repeat, resync = (e.data for e in expected)
    assert opened == struct.pack(">HBBIIB", 0x5353, 1, 0x11, 0x1234, 1, 0)
    assert first[12] == 0 and first[16:24] == bytes([1, 0, 0, 0x30, 0, 0, 0, 0])
    assert first[24:32] == bytes([0, 0, 0, 0x30]) + (77).to_bytes(4, "big")
    assert repeat == first
    assert resync == struct.pack(">HBBIHHBBH", 0x5353, 1, 0x13, 1, 4, 0, 2, 0, 1)


def test_sessions_close_and_refuse():
    text = SESSION + entries(
        {"time_us": 800.0, "kind": '"open"', "nonce": 0x5678},
        {"time_us": 900.0, "kind": '"request"', "session": 1, "sequence": 2, "operations": "[{read = 0x00}]"},
        {"time_us": 950.0, "kind": '"request"', "session": 7, "sequence": 1, "operations": "[{read = 0x00}]"},
        {"time_us": 1000.0, "kind": '"open"', "nonce": 0x1234},
        {"time_us": 1100.0, "kind": '"request"', "sequence": 1,
         "operations": "[{read = 0x76}, {write = 0x1002, data = 0x2a5}, {read = 0x07}]"})
    expected = [e.data for e in answers(text) if e.kind == "udp"]
    assert expected[4] == struct.pack(">HBBIIB", 0x5353, 1, 0x11, 0x5678, 2, 0)
    assert expected[5][12:16] == bytes([1, 1, 0, 1])           # CLOSED, final 1 succeeded
    assert expected[6][12:16] == bytes([1, 2, 0, 0])           # CLOSED, final number unknown
    assert expected[7][8:13] == bytes([0, 0, 0, 0, 1])         # old nonce refused
    assert expected[8][16:24] == bytes([0, 0, 0, 0x76, 0, 0, 0, 3])  # RESYNC and two CLOSED counted
    assert expected[8][24:26] == bytes([1, 2])                 # B = 1 refused
    assert expected[8][32:34] == bytes([0, 3])                 # no register at 0x07


def test_unpredictable_register_is_refused():
    with pytest.raises(host.HostError):
        answers(entries({"time_us": 1.0, "kind": '"open"', "nonce": 1},
                        {"time_us": 2.0, "kind": '"request"', "sequence": 1, "operations": "[{read = 0x72}]"}))


def test_frames_lost_in_a_receive_reset_have_no_effect():
    text = entries(
        {"time_us": 1.0, "kind": '"open"', "nonce": 0x11, "lost": "true"},
        {"time_us": 8.0, "kind": '"open"', "nonce": 0x22, "after_rx_reset": "true"},
        {"time_us": 300.0, "kind": '"request"', "sequence": 1,
         "operations": "[{read = 0x70}, {read = 0x71}, {write = 0x01, data = 6}, {read = 0x4f, unchecked = true}]"})
    plan = host.plan(scenario.parse(small_scenario(cycles=CYCLES) + text))
    opened, executed = (e for e in plan.expected if e.kind == "udp")
    assert opened.data == struct.pack(">HBBIIB", 0x5353, 1, 0x11, 0x22, 1, 0)
    assert executed.data[16:32] == bytes([0, 0, 0, 0x70, 0, 0, 0, 2, 0, 0, 0, 0x71, 0, 0, 0, 0])
    assert executed.data[32:36] == bytes([1, 0, 0, 1])
    assert executed.unchecked == (41, 44, 45, 46, 47)
    assert plan.pipeline_resets and plan.pipeline_resets[0][1] == 3 and not plan.resets_us
    assert [held for _, _, held in plan.frames] == [False, True, False]
    assert host.host_frames_text(plan).splitlines()[1].endswith(" rx")


def test_host_frames_are_well_formed():
    plan = host.plan(scenario.parse(small_scenario(cycles=CYCLES) + SESSION))
    assert len(plan.frames) == 6
    for time_ps, frame, held in plan.frames:
        assert len(frame) >= 64
        if frame[12:14] == b"\x08\x00":
            assert ones_complement_sum(frame[14:34]) == 0xFFFF
    arp = plan.frames[0][1]
    assert arp[:6] == b"\xff" * 6 and arp[12:14] == b"\x08\x06" and arp[38:42] == bytes([192, 168, 50, 2])


@pytest.fixture
def run_dir(tmp_path):
    path = tmp_path / "case.toml"
    path.write_text(small_scenario(cycles=CYCLES) + SESSION)
    sim = tmp_path / "sim"
    assert cli.main(["expect", str(path), "--c0", str(C0), "--out", str(sim)]) == 0
    return path, sim


def check(path, sim, capsys):
    status = cli.main(["check", str(path), "--sim", str(sim)])
    out = capsys.readouterr().out
    print(out)
    return status, out.strip().splitlines()[-1], out


def damage(sim, select, change):
    lines = (sim / "frames.txt").read_text().splitlines()
    for k, line in enumerate(lines):
        time_ps, data = line.split()
        frame = bytearray(bytes.fromhex(data))
        if select(frame):
            lines[k] = "" if change is None else f"{time_ps} {change(frame).hex()}"
            break
    (sim / "frames.txt").write_text("\n".join(line for line in lines if line) + "\n")


def flip(offset):
    def change(frame):
        frame[offset] ^= 1
        return frame
    return change


def test_expected_answers_pass(run_dir, capsys):
    status, last, _ = check(*run_dir, capsys)
    assert status == 0 and last.endswith(" 0 failed")


@pytest.mark.parametrize("select, change, message", [
    (lambda f: f[12:14] == b"\x08\x06", flip(30), "ARP reply 0"),
    (lambda f: f[23] == 1, flip(60), "echo reply 0"),
    (lambda f: f[23] == 17 and len(f) > 60 and f[45] == 0x13, flip(60), "answer 1"),
    (lambda f: f[23] == 17 and f[45] == 0x11, None, "answer"),
])
def test_damaged_answer_fails(run_dir, capsys, select, change, message):
    path, sim = run_dir
    damage(sim, select, change)
    status, last, out = check(path, sim, capsys)
    assert status == 1 and f"FAIL {message}" in out


def test_scenario_files_plan():
    for name in ("top_host", "top_echo_flood", "top_register_resets", "top_register_resets_second", "top_dropout"):
        plan = host.plan(scenario.load(ROOT / "tests/cases" / f"{name}.toml"))
        print(name, len(plan.frames), "frames,", len(plan.expected), "answers, resets", plan.resets_us)
        assert plan.frames
    resets = host.plan(scenario.load(ROOT / "tests/cases/top_register_resets.toml")).resets_us
    assert resets == [2700.0]


def test_reset_scenarios_plan():
    held = {}
    for path in sorted((ROOT / "tests/cases").glob("reset_*.toml")):
        plan = host.plan(scenario.load(path))
        print(path.stem, len(plan.frames), "frames,", len(plan.expected), "answers, pipeline resets",
              plan.pipeline_resets)
        assert plan.expected and not plan.resets_us
        held[path.stem] = sum(1 for _, _, after in plan.frames if after)
    assert held == {"reset_phy": 1, "reset_pll_a_unlock": 0, "reset_pll_b_answer": 0, "reset_pll_b_first_lock": 0,
                    "reset_pll_b_report": 0, "reset_pll_b_unlock": 0, "reset_rx_pipeline": 1,
                    "reset_tx_pipeline": 0}


def test_requests_carry_the_session_nonce():
    plan = host.plan(scenario.parse(small_scenario(cycles=CYCLES) + SESSION))
    request = plan.frames[3][1]
    payload = request[42:]
    assert payload[3] == host.TYPE_REQUEST and payload[12:16] == (0x1234).to_bytes(4, "big")


def test_request_with_another_nonce_is_closed():
    text = SESSION + entries(
        {"time_us": 800.0, "kind": '"request"', "sequence": 2, "nonce": 0x9999, "operations": "[{read = 0x00}]"},
        {"time_us": 900.0, "kind": '"request"', "sequence": 2, "operations": "[{read = 0x00}]"})
    expected = [e.data for e in answers(text) if e.kind == "udp"]
    assert expected[4][12:16] == bytes([1, 2, 0, 0])           # CLOSED, final number unknown
    assert expected[5][12] == 0 and expected[5][16:20] == bytes([0, 0, 0, 0])


def test_sequence_table_sends_its_writes():
    text = small_scenario(cycles=CYCLES) + """
[[entry]]
index = 5
tuner = 0x1234
requant_shift = 6
settle_us = 77

[sequence]
time_us = 400.0
first = 5
last = 5
loop = true
"""
    case = scenario.parse(text)
    plan = host.plan(case)
    writes = {address: data for _, address, data in plan.writes}
    assert writes[0x1000 + 4 * 5 + 1] == 0x1234
    assert writes[0x1000 + 4 * 5 + 2] & 0xF == 6 and writes[0x1000 + 4 * 5 + 3] >> 8 == 77
    assert writes[0x0002] == 3 and writes[0x0003] == 5 and writes[0x0004] == 5
    assert all(e.data[12] == 0 for e in plan.expected if e.kind == "udp")
    with pytest.raises(scenario.ScenarioError):
        scenario.parse(text.replace("requant_shift = 6", "requant_shift = 9"))
