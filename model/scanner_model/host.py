# Host traffic and the device's answers
import struct
from dataclasses import dataclass, field

from . import consts
from .report import (BROADCAST_MAC, DEVICE_PORT, MAGIC, REPORT_PORT, VERSION, arp_message, ethernet_frame,
                     icmp_echo, ipv4_packet, udp_segment)

TYPE_OPEN = 0x10
TYPE_OPEN_ANSWER = 0x11
TYPE_REQUEST = 0x12
TYPE_ANSWER = 0x13

EXECUTED, CLOSED, RESYNC, MALFORMED = 0, 1, 2, 3
OK, DOMAIN_IN_RESET, VALUE_REFUSED, NO_REGISTER, BUSY = 0, 1, 2, 3, 4

DEVICE_ID = 0x53530001
SESSION_TABLE = 4
ICMP_DATA_MAX = 1024

# A ping is sure of its reply only when the previous echo reply has surely
# left, which takes one report, one full frame and the reply itself.
PING_SPACING_US = 100.0

# CURRENT_DWELL and DROPOUTS change somewhere between the loss of the clock
# and the dwell load after it, so reads must keep this far from a dropout.
DWELL_CHANGE_US = 3000.0

# A register operation takes effect this long after its request frame has
# been received, and each operation after the first a little later.
COMMAND_US = 2.0
OPERATION_US = 0.4
BYTE_US = 0.008

# clk_sram leaves its power-up reset with the datapath, and a readback
# sends five bytes per word.
SNAPSHOT_START_US = 2500.0
READBACK_US_PER_WORD = 0.045


class HostError(ValueError):
    pass


def ip_bytes(text):
    parts = text.split(".")
    if len(parts) != 4 or not all(p.isdigit() and int(p) < 256 for p in parts):
        raise HostError(f"{text!r} is not a dotted IPv4 address")
    return bytes(int(p) for p in parts)


def host_mac(host):
    return bytes([0x02, 0x48, 0x4f, 0x53, 0x54, host + 1])


def host_ip(host):
    return bytes([192, 168, 50, 1 + 10 * host])


def host_port(host):
    return 6000 + host


RESET_SETTLE_US = 1000


@dataclass
class Register:
    name: str
    bits: int
    access: str
    reset: int
    predicted: bool = True


def register_map(scenario):
    """Registers that the model predicts, by address. Others are refused by the scenario check."""
    registers = {
        0x0000: Register("DEVICE_ID", 32, "R", DEVICE_ID),
        0x0001: Register("RESET_CONTROL", 3, "W", 0),
        0x0002: Register("SEQ_CONTROL", 2, "RW", 0),
        0x0003: Register("SEQ_FIRST", 7, "RW", 0),
        0x0004: Register("SEQ_LAST", 7, "RW", 0),
        0x0006: Register("CURRENT_DWELL", 32, "R", scenario.dwell_number),
        0x0010: Register("DEVICE_MAC_HIGH", 16, "RW", 0x025c),
        0x0011: Register("DEVICE_MAC_LOW", 32, "RW", 0xa0000001),
        0x0012: Register("DEVICE_IP", 32, "RW", 0xc0a83202),
        0x0013: Register("DEVICE_PORT", 16, "RW", DEVICE_PORT),
        0x0014: Register("HOST_MAC_HIGH", 16, "RW", 0xffff),
        0x0015: Register("HOST_MAC_LOW", 32, "RW", 0xffffffff),
        0x0016: Register("HOST_IP", 32, "RW", 0xc0a83201),
        0x0017: Register("HOST_PORT", 16, "RW", REPORT_PORT),
        0x0020: Register("STREAM_CONTROL", 2, "RW", 0),
        0x0021: Register("LIVE_RASTER", 5, "RW", 0),
        0x0022: Register("GRID_RASTER", 5, "RW", 0),
        0x0030: Register("SECONDS", 32, "RW", 0),
        0x0050: Register("CORR_A", 16, "RW", 16384),
        0x0051: Register("CORR_B", 16, "RW", 0),
        0x0052: Register("CORR_C", 16, "RW", 0),
        0x0053: Register("CORR_D", 16, "RW", 16384),
        0x0054: Register("DC_CONTROL", 1, "RW", 1),
        0x0088: Register("ADC_SETUP_COUNT", 5, "RW", 2),
        0x0061: Register("SNAP_TRIGGER_SOURCE", 3, "RW", 0b101),
        0x0062: Register("SNAP_POST_COUNT", 21, "RW", 1 << 20),
        0x0065: Register("SNAP_READ_START", 21, "RW", 0),
        0x0066: Register("SNAP_READ_COUNT", 22, "RW", 0),
        0x0075: Register("DROPOUTS", 32, "R", 0),
        0x0076: Register("REQUESTS_REFUSED", 32, "R", 0),
    }
    for index, value in enumerate((0x00003c, 0x001401) + (0,) * 14):
        registers[0x0090 + index] = Register(f"ADC_SETUP[{index}]", 24, "RW", value)

    # Training may rewrite a deskew code, so a read is predicted only after a write.
    for lane in range(14):
        registers[0x0040 + lane] = Register(f"DESKEW_CODE[{lane}]", 7, "RW", 0)

    # Frames received with a good FCS since power-up, the request's own
    # frame included. A frame sent while clk_rx is in reset is not counted.
    registers[0x0070] = Register("RX_FRAMES", 32, "R", 0)
    registers[0x0071] = Register("RX_ERRORS", 32, "R", 0)

    # registers whose value the model cannot know
    registers[0x0060] = Register("SNAP_CONTROL", 3, "W", 0)
    registers[0x0067] = Register("SNAP_READ_GO", 1, "W", 0)
    for address, name in ((0x0005, "SEQ_STATUS"), (0x0031, "TIMEBASE_STATUS"), (0x004e, "DESKEW_CONTROL"),
                          (0x004f, "DESKEW_STATUS"), (0x0063, "SNAP_STATUS"),
                          (0x0064, "SNAP_STOP_ADDRESS"), (0x0072, "RX_OVERFLOWS"), (0x0073, "TX_FRAMES"),
                          (0x0074, "REPORTS_SENT"), (0x0077, "DATAPATH_STATUS")):
        registers[address] = Register(name, 32, "R", 0, predicted=False)

    # dwell table, every entry the reset dwell
    word2 = (scenario.requant_shift | scenario.energy_shift << 4 | scenario.bursts << 9
             | scenario.intervals << 14)
    word3 = scenario.threshold | RESET_SETTLE_US << 8
    for entry in range(128):
        for word, value in enumerate((0, 0, word2, word3)):
            registers[0x1000 + 4 * entry + word] = Register(f"DWELL_TABLE[{entry}][{word}]", 32, "RW", value)
    return registers


@dataclass
class Expected:
    """One answer that a correct image sends, in the order of its kind."""
    kind: str                 # "udp", "arp" or "icmp"
    label: str
    data: bytes               # UDP payload, ARP message or ICMP message
    destination_mac: bytes
    destination_ip: bytes = b""
    source_mac: bytes = b""
    source_ip: bytes = b""
    source_port: int = 0
    destination_port: int = 0
    required: bool = True
    unchecked: tuple = ()     # payload bytes whose value the model leaves open


@dataclass
class Session:
    number: int
    nonce: int
    last: int = 0
    answer: bytes = None
    success: bool = False
    unchecked: tuple = ()


@dataclass
class HostPlan:
    frames: list = field(default_factory=list)      # (time in ps, frame bytes)
    expected: list = field(default_factory=list)
    resets_us: list = field(default_factory=list)   # datapath resets requested, by request time
    pipeline_resets: list = field(default_factory=list)  # (request time in us, RESET_CONTROL bits 2:1)
    writes: list = field(default_factory=list)      # (time in us, address, data) of every executed write
    arms: list = field(default_factory=list)        # (time in us, trigger source) of every snapshot arm
    readbacks: list = field(default_factory=list)   # (time in us, first word, count) of every readback


class Device:
    """The device's side of ARP, ICMP, sessions and the register file, request by request."""

    def __init__(self, scenario, dropout_windows):
        self.scenario = scenario
        self.registers = register_map(scenario)
        self.values = {address: register.reset for address, register in self.registers.items()}
        self.written = set()
        self.sessions = []            # replaced sessions, newest last
        self.current = None
        self.counter = 0
        self.refused = 0
        self.dropout_windows = dropout_windows
        self.plan = HostPlan()
        self.now_us = 0.0
        self.request_us = 0.0
        self.snapshot = "stopped"
        self.snapshot_until = 0.0
        self.trigger_source = 0b101
        self.armed_us = 0.0
        self.stopped_by_register = False
        self.frames_received = 0
        self.unchecked = []
        self.walking = scenario.sequence is not None and scenario.sequence.run or any(
            "write" in operation and operation["write"] == 0x0002 and operation["data"] & 1
            for entry in scenario.host if entry.kind == "request" for operation in entry.operations)

    # addresses as the device uses them now
    @property
    def mac(self):
        return struct.pack(">HI", self.values[0x0010], self.values[0x0011])

    @property
    def ip(self):
        return struct.pack(">I", self.values[0x0012])

    @property
    def port(self):
        return self.values[0x0013]

    def dwell_changes_near(self, time_us):
        return any(start <= time_us <= end for start, end in self.dropout_windows)

    def dropouts_before(self, time_us):
        return sum(1 for start, _ in self.dropout_windows if start < time_us)

    # one register operation
    def operate(self, kind, address, data, time_us, label):
        register = self.registers.get(address)
        if register is None:
            return NO_REGISTER, 0
        if not register.predicted:
            raise HostError(f"{label}: the model cannot predict {register.name}")
        if kind == "read":
            if register.access == "W":
                return OK, 0
            if register.name.startswith("DESKEW_CODE") and address not in self.written:
                raise HostError(f"{label}: {register.name} is predicted only after a write")
            if register.name in ("CURRENT_DWELL", "DROPOUTS"):
                if self.dwell_changes_near(time_us):
                    raise HostError(f"{label}: {register.name} is read within {DWELL_CHANGE_US:.0f} us of a dropout")
                if register.name == "DROPOUTS":
                    return OK, self.dropouts_before(time_us)
                if self.walking:
                    raise HostError(f"{label}: CURRENT_DWELL is not predicted while the sequencer walks the table")
                later = sum(1 for reset in self.plan.resets_us if reset < time_us - DWELL_CHANGE_US)
                if any(time_us - DWELL_CHANGE_US <= reset < time_us for reset in self.plan.resets_us):
                    raise HostError(f"{label}: CURRENT_DWELL is read within {DWELL_CHANGE_US:.0f} us of a reset")
                return OK, self.scenario.dwell_number + self.dropouts_before(time_us) + later
            if register.name == "SECONDS" and (self.scenario.pps or self.scenario.pps_samples):
                raise HostError(f"{label}: SECONDS is predicted only without 1PPS edges")
            if register.name == "REQUESTS_REFUSED":
                return OK, self.refused
            if register.name == "RX_FRAMES":
                return OK, self.frames_received
            if register.name == "RX_ERRORS":
                return OK, 0
            return OK, self.values[address]

        # writes
        if register.access == "R":
            raise HostError(f"{label}: the response to a write of read-only {register.name} is not specified")
        if data >> register.bits:
            raise HostError(f"{label}: {data:#x} does not fit the {register.bits} bits of {register.name}")
        if register.name == "ADC_SETUP_COUNT" and data > 16:
            return VALUE_REFUSED, 0
        if register.name == "SNAP_READ_COUNT" and data > 1 << 21:
            return VALUE_REFUSED, 0
        if register.name in ("SNAP_CONTROL", "SNAP_READ_GO"):
            return self.snapshot_command(register.name, data, time_us, label)
        if register.name.startswith("DWELL_TABLE") and (address - 0x1000) % 4 == 2:
            shift, bursts = data & 0xF, data >> 9 & 0x1F
            if shift > 8 or not 2 <= bursts <= 16:
                return VALUE_REFUSED, 0
        if register.name == "RESET_CONTROL":
            if data & 1:
                self.plan.resets_us.append(self.request_us)
            if data & 6:
                self.plan.pipeline_resets.append((self.request_us, data >> 1 & 3))
            return OK, 0
        self.values[address] = data
        self.written.add(address)
        self.plan.writes.append((time_us, address, data))
        return OK, 0

    # the snapshot ring, as far as its answers go
    def snapshot_command(self, name, data, time_us, label):
        if time_us < SNAPSHOT_START_US or self.dwell_changes_near(time_us):
            raise HostError(f"{label}: {name} is written while clk_sram may be in reset (the first "
                            f"{SNAPSHOT_START_US:.0f} us, or within {DWELL_CHANGE_US:.0f} us of a dropout)")
        for start, _ in self.dropout_windows:
            if self.snapshot == "running" and self.armed_us < start < time_us and self.trigger_source & 4:
                self.snapshot = "stopped"
        if self.snapshot == "readback" and time_us >= self.snapshot_until:
            self.snapshot = "stopped"
        if name == "SNAP_CONTROL":
            # The stop ends a running ring whatever its sources, and the other bits are ignored.
            if data & 4:
                if self.snapshot == "readback":
                    return BUSY, 0
                if self.snapshot == "running":
                    self.snapshot = "stopped"
                    self.stopped_by_register = True
                return OK, 0
            if data & 2 and not data & 1:
                raise HostError(f"{label}: a register trigger is not modelled")
            if data & 1:
                if self.snapshot != "stopped":
                    return BUSY, 0
                if data & 2:
                    raise HostError(f"{label}: a register trigger is not modelled")
                self.snapshot = "running"
                self.stopped_by_register = False
                self.armed_us = time_us
                self.trigger_source = self.values[0x0061]
                self.plan.arms.append((time_us, self.trigger_source))
            return OK, 0
        if not data & 1:
            return OK, 0
        if self.snapshot != "stopped":
            return BUSY, 0
        count = self.values[0x0066]
        if count and self.stopped_by_register:
            raise HostError(f"{label}: the end of a record stopped by SNAP_CONTROL bit 2 is not modelled")
        if count:
            self.snapshot = "readback"
            self.snapshot_until = time_us + READBACK_US_PER_WORD * count + 100.0
            self.plan.readbacks.append((time_us, self.values[0x0065], count))
        return OK, 0

    # answer payloads
    def open_answer(self, nonce):
        if self.current is not None and nonce == self.current.nonce:
            return self.current.number, 0
        # the table holds the current session and the three before it
        if any(session.nonce == nonce for session in self.sessions):
            return 0, 1
        if self.current is not None:
            self.sessions = (self.sessions + [self.current])[-(SESSION_TABLE - 1):]
        self.counter += 1
        self.current = Session(self.counter, nonce)
        return self.counter, 0

    def nonce_of(self, session):
        """The nonce that a host sends with a request of this session: that of the newest session with the number."""
        known = ([self.current] if self.current else []) + self.sessions[::-1]
        return next((s.nonce for s in known if s.number == session), 0)

    def request_answer(self, session, sequence, operations, time_us, label, nonce):
        def header(count, status, flags=0, last=0):
            return struct.pack(">HBBIHHBBH", MAGIC, VERSION, TYPE_ANSWER, session, sequence, count, status, flags,
                               last)

        # a request belongs to a session only when its number and its nonce match
        if self.current is None or session != self.current.number or nonce != self.current.nonce:
            self.refused += 1
            old = next((s for s in self.sessions if s.number == session and s.nonce == nonce), None)
            if old is None:
                return header(0, CLOSED, 2, 0), "CLOSED, final number unknown"
            return header(0, CLOSED, int(old.success), old.last), f"CLOSED, final {old.last}"
        following = self.current.last % 65535 + 1
        if sequence == self.current.last and self.current.answer is not None:
            self.unchecked = list(self.current.unchecked)
            return self.current.answer, "replayed"
        if sequence != following:
            self.refused += 1
            return header(0, RESYNC, 0, self.current.last), f"RESYNC, last {self.current.last}"

        # execute in order, a failed operation changing nothing
        records = []
        success = True
        self.unchecked = []
        for index, (kind, address, data) in enumerate(operations):
            if kind == "unchecked":
                # status and value open, left to the testbench's own checks
                self.unchecked += [16 + 8 * index + 1] + [16 + 8 * index + k for k in range(4, 8)]
                records.append(struct.pack(">BBHI", 0, OK, address, 0))
                continue
            status, value = self.operate(kind, address, data, self.now_us + OPERATION_US * index, label)
            success &= status == OK
            records.append(struct.pack(">BBHI", int(kind == "write"), status, address, value))
        answer = header(len(operations), EXECUTED) + b"".join(records)
        self.current.last = sequence
        self.current.answer = answer
        self.current.success = success
        self.current.unchecked = tuple(self.unchecked)
        return answer, "executed"


def dropout_windows(scenario):
    """Times in us from each clock stop to DWELL_CHANGE_US after its return, at the nominal rate."""
    windows = []
    elapsed_us = 0.1
    for dropout in scenario.dropouts:
        stop = elapsed_us + dropout.cycle * 1e6 / consts.ADC_RATE
        windows.append((stop, stop + dropout.duration_us + DWELL_CHANGE_US))
        elapsed_us = stop + dropout.duration_us
    return windows


def expand(scenario):
    """Every host frame to send as (time in us, entry, copy, ping index), in time order."""
    sends = []
    for order, entry in enumerate(scenario.host):
        if entry.kind == "ping":
            for k in range(entry.count):
                for copy in range(entry.copies):
                    sends.append((entry.time_us + k * entry.interval_us + copy * entry.gap_us, order, entry, copy, k))
        else:
            for copy in range(entry.copies):
                sends.append((entry.time_us + copy * entry.gap_us, order, entry, copy, 0))
    sends.sort(key=lambda send: (send[0], send[1], send[3], send[4]))
    return sends


def plan(scenario):
    """Host frames and every answer that a correct image sends to them."""
    device = Device(scenario, dropout_windows(scenario))
    identification = {}
    ping_times = [time for time, _, entry, _, _ in expand(scenario) if entry.kind == "ping"]

    for time_us, order, entry, copy, index in expand(scenario):
        label = f"host {order} ({entry.kind}) copy {copy}" + (f" ping {index}" if entry.kind == "ping" else "")
        source_mac, source_ip, source_port = host_mac(entry.host), host_ip(entry.host), host_port(entry.host)
        ident = identification.get(entry.host, 0)
        expected_before = len(device.plan.expected)
        if not entry.lost:
            device.frames_received += 1

        if entry.kind == "arp":
            target = ip_bytes(entry.target_ip) if entry.target_ip else device.ip
            frame = ethernet_frame(BROADCAST_MAC, source_mac, 0x0806,
                                   arp_message(1, source_mac, source_ip, b"\0" * 6, target))
            if target == device.ip:
                device.plan.expected.append(Expected(
                    "arp", label, arp_message(2, device.mac, device.ip, source_mac, source_ip), source_mac,
                    source_mac=device.mac))
        elif entry.kind == "ping":
            data = bytes((7 * k + entry.sequence + index) & 0xFF for k in range(entry.data_bytes))
            sequence = (entry.sequence + index) & 0xFFFF
            message = icmp_echo(8, entry.identifier, sequence, data)
            frame = ethernet_frame(device.mac, source_mac, 0x0800,
                                   ipv4_packet(source_ip, device.ip, 1, message, ident))
            identification[entry.host] = ident + 1
            if entry.data_bytes <= ICMP_DATA_MAX:
                alone = not any(time_us - PING_SPACING_US < other < time_us for other in ping_times)
                # a clk_eth reset drops a waiting or cut echo reply
                if not entry.answer_lost:
                    device.plan.expected.append(Expected(
                        "icmp", label, icmp_echo(0, entry.identifier, sequence, data), source_mac, source_ip,
                        device.mac, device.ip, required=alone and copy == 0))
        else:
            # address writes apply once the answer has left, so both use the old ones
            device_mac, device_ip, device_port = device.mac, device.ip, device.port
            if entry.kind == "open":
                payload = struct.pack(">HBBIIB", MAGIC, VERSION, TYPE_OPEN, entry.nonce, 0, 0)
                session, refused = device.open_answer(entry.nonce) if not entry.lost else (0, 0)
                answer = struct.pack(">HBBIIB", MAGIC, VERSION, TYPE_OPEN_ANSWER, entry.nonce, session, refused)
                note = f"session {session}" if not refused else "refused"
            else:
                session = entry.session
                if session is None:
                    session = device.current.number if device.current else 0
                operations = [("unchecked" if op.get("unchecked") else "read", op["read"], 0) if "read" in op
                              else ("write", op["write"], op["data"]) for op in entry.operations]
                nonce = entry.nonce if entry.nonce is not None else device.nonce_of(session)
                payload = struct.pack(">HBBIHHI", MAGIC, VERSION, TYPE_REQUEST, session, entry.sequence,
                                      len(operations), nonce)
                payload += b"".join(struct.pack(">BBHI", int(kind == "write"), 0, address, data)
                                    for kind, address, data in operations)
                answer, note = b"", "lost"
                if not entry.lost:
                    device.request_us = time_us
                    device.now_us = time_us + BYTE_US * (8 + 14 + 20 + 8 + len(payload) + 4) + COMMAND_US
                    answer, note = device.request_answer(session, entry.sequence, operations, time_us, label, nonce)
            frame = ethernet_frame(device_mac, source_mac, 0x0800, ipv4_packet(
                source_ip, device_ip, 17, udp_segment(source_ip, device_ip, source_port, device_port, payload),
                ident))
            identification[entry.host] = ident + 1
            device.plan.expected.append(Expected(
                "udp", f"{label}: {note}", answer, source_mac, source_ip, device_mac, device_ip, device_port,
                source_port, unchecked=tuple(device.unchecked) if note in ("executed", "replayed") else ()))
            # an answer that a clk_eth reset drops leaves the request executed and its answer cached
            if entry.answer_lost:
                del device.plan.expected[expected_before:]

        # a frame lost in a clk_rx reset has no answer
        if entry.lost:
            del device.plan.expected[expected_before:]
        device.plan.frames.append((round(time_us * 1e6), frame, entry.after_rx_reset))
    return device.plan


def host_frames_text(host_plan):
    return "".join(f"{time_ps} {frame.hex()}{' rx' if held else ''}\n" for time_ps, frame, held in host_plan.frames)
