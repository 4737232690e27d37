# Scenario files
import math
import tomllib
from dataclasses import dataclass, field

from . import consts

BURST_CHIP_CYCLES = consts.ADC_RATE // 1_000_000
PPS_HIGH_CYCLES = 3_200


class ScenarioError(ValueError):
    pass


@dataclass
class Cell:
    raster: int
    sequence: int
    timing: int
    freq_hz: float = 0.0
    snr_db: float = None
    amplitude: float = None
    first_burst: int = None
    last_burst: int = None
    dwell: int = None


@dataclass
class Dropout:
    cycle: int
    duration_us: float
    signal: str = "restart"
    on_commit: bool = False     # armed at cycle, the clock stops on the next report commit


@dataclass
class HostEntry:
    time_us: float
    kind: str
    host: int = 0
    copies: int = 1
    gap_us: float = 20.0
    target_ip: str = None
    identifier: int = 1
    sequence: int = 1
    data_bytes: int = 56
    count: int = 1
    interval_us: float = 0.0
    nonce: int = 0
    session: int = None
    operations: list = field(default_factory=list)
    lost: bool = False            # sent while clk_rx is in reset, so it has no answer and no effect
    after_rx_reset: bool = False  # held for the first clk_rx cycle after the next receive reset ends
    answer_lost: bool = False     # a clk_eth reset drops the answer or echo reply before it leaves


@dataclass
class TableEntry:
    index: int
    tuner: int = 0
    plan: int = 0
    requant_shift: int = None
    energy_shift: int = None
    bursts: int = None
    intervals: int = None
    threshold: int = None
    settle_us: int = 1000

    def words(self):
        """The entry's four table words."""
        return (self.plan, self.tuner,
                self.requant_shift | self.energy_shift << 4 | self.bursts << 9 | self.intervals << 14,
                self.threshold | self.settle_us << 8)


@dataclass
class Sequence:
    time_us: float = 200.0
    first: int = 0
    last: int = 0
    loop: bool = False
    run: bool = True


@dataclass
class Scenario:
    name: str
    num_rasters: int = consts.NUM_RASTERS
    adc_cycles: int = 0
    start_seconds: int = 0
    dwell_number: int = consts.RESET_DWELL
    requant_shift: int = consts.RESET_REQUANT_SHIFT
    energy_shift: int = consts.RESET_ENERGY_SHIFT
    bursts: int = consts.RESET_BURSTS
    intervals: int = consts.RESET_INTERVALS
    threshold: int = consts.RESET_THRESHOLD
    correction: tuple = (16384, 0, 0, 16384)
    dc_enable: bool = True
    noise_rms: float = 0.0
    noise_seed: int = 1
    dc_i: float = 0.0
    dc_q: float = 0.0
    gain_q: float = 1.0
    phase_deg: float = 0.0
    cells: list = field(default_factory=list)
    pps: list = field(default_factory=list)
    pps_samples: list = field(default_factory=list)
    dropouts: list = field(default_factory=list)
    host: list = field(default_factory=list)
    bench: dict = field(default_factory=dict)
    entries: list = field(default_factory=list)
    sequence: Sequence = None
    expected_c0: int = None
    c0_tolerance: int = 0
    check_spi: bool = False

    def pps_edges(self, c0):
        """ADC cycles of the 1PPS edges, those given as datapath samples placed for c0."""
        return sorted(self.pps + [c0 + sample for sample in self.pps_samples])

    def segment_lengths(self):
        """ADC cycles delivered in each clock segment, the last one taking the rest of the run."""
        lengths = [dropout.cycle for dropout in self.dropouts]
        return lengths + [self.adc_cycles - sum(lengths)]

    def amplitude(self, cell):
        """Complex amplitude in ADC LSB; SNR is burst power over noise power in 1 MHz."""
        if cell.amplitude is not None:
            return float(cell.amplitude)
        return self.noise_rms * math.sqrt(2 * 1_000_000 / consts.ADC_RATE) * 10 ** (cell.snr_db / 20)


TABLES = {
    "run": {"num_rasters": "num_rasters", "adc_cycles": "adc_cycles", "start_seconds": "start_seconds"},
    "dwell": {"number": "dwell_number", "requant_shift": "requant_shift", "energy_shift": "energy_shift",
              "bursts": "bursts", "intervals": "intervals", "threshold": "threshold"},
    "noise": {"rms": "noise_rms", "seed": "noise_seed", "dc_i": "dc_i", "dc_q": "dc_q", "gain_q": "gain_q",
              "phase_deg": "phase_deg"},
}
# The correction is held in registers (CORR_A to CORR_D, DC_CONTROL), not in
# reset-value parameters, so bench_text leaves it out.
CORRECTION_KEYS = {"correction": "correction", "dc_enable": "dc_enable"}
DROPOUT_KEYS = {"cycle", "duration_us", "signal", "on_commit"}
SIGNALS = ("restart", "continue")
HOST_KINDS = {
    "arp": {"target_ip"},
    "ping": {"identifier", "sequence", "data_bytes", "count", "interval_us"},
    "open": {"nonce"},
    "request": {"session", "sequence", "operations", "nonce"},
}
HOST_COMMON = {"time_us", "kind", "host", "copies", "gap_us", "lost", "after_rx_reset", "answer_lost"}
# the shortest dropout that the supervisor must see (2 us without an edge)
MIN_DROPOUT_US = 10.0
CELL_KEYS = {"raster", "sequence", "timing", "freq_hz", "snr_db", "amplitude", "first_burst", "last_burst", "dwell"}
ENTRY_KEYS = {"index", "tuner", "plan", "requant_shift", "energy_shift", "bursts", "intervals", "threshold",
              "settle_us"}
SEQUENCE_KEYS = {"time_us", "first", "last", "loop", "run"}
CHECK_KEYS = {"c0", "c0_tolerance", "spi"}

LIMITS = {
    "num_rasters": (2, consts.MAX_RASTERS), "requant_shift": (0, 8), "energy_shift": (0, 31),
    "bursts": (2, 16), "intervals": (0, 65535), "threshold": (0, 255), "adc_cycles": (1, 1 << 31),
}


def _checked(name, value, low, high):
    if not isinstance(value, int) or isinstance(value, bool) or not low <= value <= high:
        raise ScenarioError(f"{name} = {value!r} is not an integer in {low}..{high}")
    return value


def parse(text, name="scenario"):
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise ScenarioError(f"{name}: {error}") from error
    scenario = Scenario(name=name)
    unknown = set(data) - set(TABLES) - {"cell", "pps", "dropout", "host", "bench", "entry", "sequence", "check"}
    if unknown:
        raise ScenarioError(f"{name}: unknown tables {sorted(unknown)}")

    # plain tables
    for table, keys in TABLES.items():
        entries = data.get(table, {})
        if table == "dwell":
            keys = {**keys, **CORRECTION_KEYS}
        extra = set(entries) - set(keys)
        if extra:
            raise ScenarioError(f"{name}: unknown keys {sorted(extra)} in [{table}]")
        for key, attribute in keys.items():
            if key in entries:
                setattr(scenario, attribute, entries[key])
    for attribute, (low, high) in LIMITS.items():
        _checked(f"{name}: {attribute}", getattr(scenario, attribute), low, high)
    for attribute in ("noise_rms", "dc_i", "dc_q", "phase_deg"):
        value = getattr(scenario, attribute)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or abs(value) > 8192:
            raise ScenarioError(f"{name}: {attribute} = {value!r} is not a number within the ADC range")
    correction = scenario.correction
    if (not isinstance(correction, (list, tuple)) or len(correction) != 4
            or not all(isinstance(value, int) and not isinstance(value, bool) for value in correction)
            or not all(-32768 <= value <= 32767 for value in correction)):
        raise ScenarioError(f"{name}: correction = {correction!r} is not four signed 16-bit integers")
    scenario.correction = tuple(correction)
    if not isinstance(scenario.dc_enable, bool):
        raise ScenarioError(f"{name}: dc_enable = {scenario.dc_enable!r} is not true or false")
    if not isinstance(scenario.gain_q, (int, float)) or isinstance(scenario.gain_q, bool) \
            or not 0.5 <= scenario.gain_q <= 2.0:
        raise ScenarioError(f"{name}: gain_q = {scenario.gain_q!r} is not a gain from 0.5 to 2")
    if scenario.noise_rms < 0:
        raise ScenarioError(f"{name}: noise rms must not be negative")
    if scenario.num_rasters % 2:
        raise ScenarioError(f"{name}: num_rasters must be even")

    # cells
    for index, entry in enumerate(data.get("cell", [])):
        extra = set(entry) - CELL_KEYS
        if extra:
            raise ScenarioError(f"{name}: unknown keys {sorted(extra)} in cell {index}")
        for key in ("raster", "sequence", "timing"):
            if key not in entry:
                raise ScenarioError(f"{name}: cell {index} has no {key}")
        if ("snr_db" in entry) == ("amplitude" in entry):
            raise ScenarioError(f"{name}: cell {index} needs exactly one of snr_db and amplitude")
        if "snr_db" in entry and scenario.noise_rms <= 0:
            raise ScenarioError(f"{name}: cell {index} gives snr_db without noise")
        cell = Cell(**entry)
        _checked(f"{name}: cell {index} raster", cell.raster, 0, scenario.num_rasters - 1)
        _checked(f"{name}: cell {index} sequence", cell.sequence, 0, consts.SEQUENCES - 1)
        _checked(f"{name}: cell {index} timing", cell.timing, 0, consts.TIMINGS - 1)
        if cell.dwell is not None:
            _checked(f"{name}: cell {index} dwell", cell.dwell, 0, (1 << 32) - 1)
        scenario.cells.append(cell)

    # 1PPS edges
    for index, entry in enumerate(data.get("pps", [])):
        if set(entry) == {"cycle"}:
            scenario.pps.append(_checked(f"{name}: pps {index} cycle", entry["cycle"], 0, 1 << 40))
        elif set(entry) == {"sample"}:
            scenario.pps_samples.append(_checked(f"{name}: pps {index} sample", entry["sample"], -(1 << 20), 1 << 40))
        else:
            raise ScenarioError(f"{name}: pps entry {index} must hold only cycle or only sample")
    scenario.pps.sort()
    scenario.pps_samples.sort()
    if scenario.pps and scenario.pps_samples:
        raise ScenarioError(f"{name}: 1PPS edges are given either as cycles or as samples, not both")
    for edges in (scenario.pps, scenario.pps_samples):
        for earlier, later in zip(edges, edges[1:]):
            if later - earlier <= PPS_HIGH_CYCLES:
                raise ScenarioError(f"{name}: 1PPS edges {earlier} and {later} overlap")

    # ADC clock dropouts, each counted in the cycles of its own clock segment
    for index, entry in enumerate(data.get("dropout", [])):
        extra = set(entry) - DROPOUT_KEYS
        if extra or not {"cycle", "duration_us"} <= set(entry):
            raise ScenarioError(f"{name}: dropout {index} needs cycle and duration_us and may add signal and "
                                "on_commit")
        dropout = Dropout(**entry)
        _checked(f"{name}: dropout {index} cycle", dropout.cycle, 1, 1 << 31)
        if not isinstance(dropout.duration_us, (int, float)) or dropout.duration_us < MIN_DROPOUT_US:
            raise ScenarioError(f"{name}: dropout {index} lasts less than {MIN_DROPOUT_US} us")
        if dropout.signal not in SIGNALS:
            raise ScenarioError(f"{name}: dropout {index} signal must be one of {SIGNALS}")
        if not isinstance(dropout.on_commit, bool):
            raise ScenarioError(f"{name}: dropout {index} on_commit must be true or false")
        # The clock stops some cycles after the planned one, so no later sample can be placed.
        if dropout.on_commit and (scenario.cells or scenario.noise_rms or scenario.dc_i or scenario.dc_q):
            raise ScenarioError(f"{name}: dropout {index} stops on a report commit, which needs a zero signal")
        scenario.dropouts.append(dropout)
    if scenario.dropouts and scenario.segment_lengths()[-1] < 1:
        raise ScenarioError(f"{name}: the dropouts take more than the run's {scenario.adc_cycles} ADC cycles")
    if scenario.dropouts and (scenario.pps or scenario.pps_samples):
        raise ScenarioError(f"{name}: 1PPS edges together with dropouts are not modelled")

    # host frames
    for index, entry in enumerate(data.get("host", [])):
        kind = entry.get("kind")
        if kind not in HOST_KINDS:
            raise ScenarioError(f"{name}: host {index} kind must be one of {sorted(HOST_KINDS)}")
        extra = set(entry) - HOST_COMMON - HOST_KINDS[kind]
        if extra or "time_us" not in entry:
            raise ScenarioError(f"{name}: host {index} ({kind}) needs time_us and does not take {sorted(extra)}")
        host = HostEntry(**entry)
        if not isinstance(host.time_us, (int, float)) or host.time_us < 0:
            raise ScenarioError(f"{name}: host {index} time_us must be a non-negative number")
        _checked(f"{name}: host {index} host", host.host, 0, 7)
        _checked(f"{name}: host {index} copies", host.copies, 1, 16)
        _checked(f"{name}: host {index} count", host.count, 1, 100_000)
        _checked(f"{name}: host {index} data_bytes", host.data_bytes, 0, 1400)
        for flag in ("lost", "after_rx_reset", "answer_lost"):
            if not isinstance(getattr(host, flag), bool):
                raise ScenarioError(f"{name}: host {index} {flag} must be true or false")
        if host.answer_lost and (kind not in ("request", "ping") or host.copies != 1 or host.lost):
            raise ScenarioError(f"{name}: host {index} answer_lost needs a single request or ping that is received")
        if host.after_rx_reset and (host.copies != 1 or host.count != 1):
            raise ScenarioError(f"{name}: host {index} is held for a receive reset, so it must be a single frame")
        if kind == "open" or kind == "request" and "nonce" in entry:
            _checked(f"{name}: host {index} nonce", host.nonce, 1, (1 << 32) - 1)
        if kind == "request" and "nonce" not in entry:
            host.nonce = None
        if kind == "request":
            _checked(f"{name}: host {index} sequence", host.sequence, 0, 65535)
            if host.session is not None:
                _checked(f"{name}: host {index} session", host.session, 0, (1 << 32) - 1)
            if not isinstance(host.operations, list) or not 1 <= len(host.operations) <= 64:
                raise ScenarioError(f"{name}: host {index} needs 1 to 64 operations")
            for number, operation in enumerate(host.operations):
                keys = set(operation) if isinstance(operation, dict) else set()
                if keys not in ({"read"}, {"read", "unchecked"}, {"write", "data"}):
                    raise ScenarioError(f"{name}: host {index} operation {number} must be {{read = address}}, "
                                        "{read = address, unchecked = true} or {write = address, data = value}")
                if "unchecked" in keys and operation["unchecked"] is not True:
                    raise ScenarioError(f"{name}: host {index} operation {number} unchecked must be true")
                for key in keys - {"unchecked"}:
                    _checked(f"{name}: host {index} operation {number} {key}", operation[key], 0,
                             0xFFFF if key != "data" else 0xFFFFFFFF)
        scenario.host.append(host)

    # dwell table entries and the sequencer start, sent as host 0
    for index, entry in enumerate(data.get("entry", [])):
        extra = set(entry) - ENTRY_KEYS
        if extra or "index" not in entry:
            raise ScenarioError(f"{name}: entry {index} needs index and does not take {sorted(extra)}")
        table = TableEntry(**entry)
        for key, attribute in TABLES["dwell"].items():
            if key != "number" and getattr(table, key) is None:
                setattr(table, key, getattr(scenario, attribute))
        _checked(f"{name}: entry {index} index", table.index, 0, 127)
        for key, (low, high) in {"tuner": (0, (1 << 32) - 1), "plan": (0, (1 << 32) - 1), "requant_shift": (0, 8),
                                 "energy_shift": (0, 31), "bursts": (2, 16), "intervals": (0, 65535),
                                 "threshold": (0, 255), "settle_us": (0, 65535)}.items():
            _checked(f"{name}: entry {index} {key}", getattr(table, key), low, high)
        scenario.entries.append(table)
    if len({entry.index for entry in scenario.entries}) != len(scenario.entries):
        raise ScenarioError(f"{name}: a dwell table entry is given twice")
    if "sequence" in data:
        entries = data["sequence"]
        extra = set(entries) - SEQUENCE_KEYS
        if extra:
            raise ScenarioError(f"{name}: unknown keys {sorted(extra)} in [sequence]")
        scenario.sequence = Sequence(**entries)
        for key in ("first", "last"):
            _checked(f"{name}: sequence {key}", getattr(scenario.sequence, key), 0, 127)
        for key in ("loop", "run"):
            if not isinstance(getattr(scenario.sequence, key), bool):
                raise ScenarioError(f"{name}: sequence {key} is not true or false")
        if not isinstance(scenario.sequence.time_us, (int, float)) or scenario.sequence.time_us < 0:
            raise ScenarioError(f"{name}: sequence time_us must be a non-negative number")
        scenario.host.extend(sequence_frames(scenario))
        scenario.host.sort(key=lambda entry: entry.time_us)
    elif scenario.entries:
        raise ScenarioError(f"{name}: [[entry]] tables need a [sequence] table that sends them")

    # checks that the scenario asks for
    checks = data.get("check", {})
    extra = set(checks) - CHECK_KEYS
    if extra:
        raise ScenarioError(f"{name}: unknown keys {sorted(extra)} in [check]")
    if "c0" in checks:
        scenario.expected_c0 = _checked(f"{name}: check c0", checks["c0"], 1, 1 << 31)
        scenario.c0_tolerance = _checked(f"{name}: check c0_tolerance", checks.get("c0_tolerance", 0), 0, 1 << 20)
    elif "c0_tolerance" in checks:
        raise ScenarioError(f"{name}: check c0_tolerance needs c0")
    scenario.check_spi = checks.get("spi", False)
    if not isinstance(scenario.check_spi, bool):
        raise ScenarioError(f"{name}: check spi is not true or false")

    scenario.bench = dict(data.get("bench", {}))
    return scenario


# nonce of the session that [sequence] opens
SEQUENCE_NONCE = 0x53455131
SEQUENCE_REQUEST_US = 30.0


def sequence_frames(scenario):
    """The open and the request that write the [[entry]] tables and start the sequencer."""
    sequence = scenario.sequence
    operations = []
    for entry in scenario.entries:
        for word, value in enumerate(entry.words()):
            operations.append({"write": 0x1000 + 4 * entry.index + word, "data": value})
    operations += [{"write": 0x0003, "data": sequence.first}, {"write": 0x0004, "data": sequence.last},
                   {"write": 0x0002, "data": int(sequence.run) | int(sequence.loop) << 1}]
    if len(operations) > 64:
        raise ScenarioError(f"{scenario.name}: [sequence] sends {len(operations)} writes, more than one request holds")
    return [HostEntry(time_us=sequence.time_us, kind="open", nonce=SEQUENCE_NONCE),
            HostEntry(time_us=sequence.time_us + SEQUENCE_REQUEST_US, kind="request", sequence=1, nonce=None,
                      operations=operations)]


# the bench's own requests (+setup_us of the harness): host 0 arms the
# snapshot ring and starts both streams in a session of its own
SETUP_NONCE = 0x48540001
SETUP_REQUEST_US = 100.0


def add_setup_frames(scenario, time_us):
    if scenario.host:
        raise ScenarioError(f"{scenario.name}: the bench's own requests are for scenarios without host frames")
    scenario.host = [HostEntry(time_us=time_us, kind="open", nonce=SETUP_NONCE),
                     HostEntry(time_us=time_us + SETUP_REQUEST_US, kind="request", session=1, sequence=1, nonce=None,
                               operations=[{"write": 0x0060, "data": 1}, {"write": 0x0020, "data": 3}])]


def load(path):
    with open(path, "rb") as handle:
        text = handle.read().decode()
    return parse(text, name=str(path))


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'
    raise ScenarioError(f"cannot write {value!r} to TOML")


def bench_text(scenario):
    """The [bench] table and the dwell settings, for the testbench harness."""
    lines = ["[bench]"]
    lines += [f"{key} = {toml_value(value)}" for key, value in scenario.bench.items()]
    # every [dwell] key maps onto a reset-value parameter of the image, so the number goes to [run]
    lines += ["", "[dwell]"]
    for key, attribute in TABLES["dwell"].items():
        if key != "number":
            lines.append(f"{key} = {getattr(scenario, attribute)}")
    lines += ["", "[run]", f"num_rasters = {scenario.num_rasters}", f"adc_cycles = {scenario.adc_cycles}",
              f"start_seconds = {scenario.start_seconds}", f"dwell_number = {scenario.dwell_number}"]
    return "\n".join(lines) + "\n"
