# Snapshot register stop
import pytest

from conftest import small_scenario
from scanner_model import host, scenario

CYCLES = 5001 + 16 * (768 + 4000) + 32_000 + 100


def request(time_us, sequence, operations):
    return (f'[[host]]\ntime_us = {time_us}\nkind = "request"\nsequence = {sequence}\n'
            f'operations = {operations}\n')


def statuses(text):
    opened = '[[host]]\ntime_us = 100.0\nkind = "open"\nnonce = 7\n'
    plan = host.plan(scenario.parse(small_scenario(cycles=CYCLES) + opened + text))
    answers = [e.data for e in plan.expected if e.kind == "udp"][1:]
    return [[answer[17 + 8 * k] for k in range((len(answer) - 16) // 8)] for answer in answers]


def test_stop_ends_a_ring_without_register_trigger():
    # sources 0b100: the register trigger has no effect, and only the stop lets the ring be armed again
    operations = ("[{write = 0x61, data = 4}, {write = 0x60, data = 1}, {write = 0x60, data = 1}, "
                  "{write = 0x60, data = 4}, {write = 0x60, data = 1}, {write = 0x60, data = 4}]")
    assert statuses(request(2600.0, 1, operations)) == [[0, 0, 4, 0, 0, 0]]


def test_stop_overrides_arm_and_trigger():
    operations = "[{write = 0x61, data = 4}, {write = 0x60, data = 1}, {write = 0x60, data = 7}, {write = 0x60, data = 1}]"
    assert statuses(request(2600.0, 1, operations)) == [[0, 0, 0, 0]]


def test_readback_after_a_stop_is_not_predicted():
    operations = ("[{write = 0x60, data = 1}, {write = 0x60, data = 4}, {write = 0x66, data = 16}, "
                  "{write = 0x67, data = 1}]")
    with pytest.raises(host.HostError, match="stopped by SNAP_CONTROL bit 2"):
        statuses(request(2600.0, 1, operations))
