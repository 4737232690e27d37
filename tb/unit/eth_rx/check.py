#!/usr/bin/env python3
# Judge the frames and datagrams that the receive testbench saw
import argparse
import json
import pathlib
import struct
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import packets as pk  # noqa: E402


class Judge:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 30:
                print(f"{self.name}: FAIL {message}")
        return ok


def read_log(path):
    log = {"tx": [], "cmd": [], "mark": [], "count": {}, "sim": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        part = line.split()
        if not part:
            continue
        if part[0] == "TX" and len(part) == 3:
            log["tx"].append((int(part[1]), bytes.fromhex(part[2])))
        elif part[0] == "CMD" and len(part) == 7:
            log["cmd"].append({"cycle": int(part[1]), "length": int(part[2]), "mac": part[3], "ip": part[4],
                               "port": int(part[5]), "payload": part[6]})
        elif part[0] == "MARK" and len(part) >= 3:
            log["mark"].append((int(part[1]), " ".join(part[2:])))
        elif part[0] == "COUNT" and len(part) == 4:
            log["count"].setdefault(part[1], {})[part[2]] = int(part[3])
        elif part[0] == "SIM" and len(part) == 3:
            log["sim"] = (int(part[1]), int(part[2]))
        else:
            raise SystemExit(f"observed.txt line {number} is not understood: {line[:60]}")
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--name", default="eth_rx")
    args = parser.parse_args()
    folder = pathlib.Path(args.dir)
    judge = Judge(args.name)
    check = judge.check

    expect = json.loads((folder / "expect.json").read_text())
    log = read_log(folder / "observed.txt")

    # the testbench's own checks
    if check(log["sim"] is not None, "the simulation did not reach its end"):
        judge.passed += log["sim"][0]
        judge.failed += log["sim"][1]
        print(f"{args.name}: simulation {log['sim'][0]} checks passed, {log['sim'][1]} failed")

    device_mac = bytes.fromhex(expect["device_mac"])
    device_ip = bytes.fromhex(expect["device_ip"])
    host_mac = bytes.fromhex(expect["host_mac"])
    host_ip = bytes.fromhex(expect["host_ip"])
    device_port, report_port = expect["device_port"], expect["report_port"]

    # every frame on the wire
    arps, echoes, answers, reports, status = [], [], [], [], []
    idents = []
    kinds = []
    for index, (cycle, raw) in enumerate(log["tx"]):
        tag = f"frame {index} at cycle {cycle}"
        kind = "bad"
        kinds.append((cycle, kind))
        if not check(raw[:8] == pk.PREAMBLE, f"{tag}: preamble or SFD wrong"):
            continue
        frame = raw[8:]
        if not check(len(frame) >= 64, f"{tag}: {len(frame)} bytes"):
            continue
        if not check(frame[-4:] == pk.fcs(frame[:-4]), f"{tag}: FCS wrong"):
            continue
        check(frame[6:12] == device_mac, f"{tag}: source MAC {frame[6:12].hex()}")
        ether_type = struct.unpack("!H", frame[12:14])[0]
        if ether_type == 0x0806:
            body = frame[14:42]
            ok = check(body[:8] == bytes.fromhex("0001080006040002") and body[8:14] == device_mac
                       and body[14:18] == device_ip and body[8:14] == device_mac and frame[:6] == body[18:24],
                       f"{tag}: ARP reply fields {body.hex()}")
            if ok:
                arps.append({"mac": body[18:24].hex(), "ip": body[24:28].hex(), "cycle": cycle})
                kind = "arp"
        elif check(ether_type == 0x0800, f"{tag}: Ethernet type {ether_type:04x}"):
            ip = frame[14:34]
            total = struct.unpack("!H", ip[2:4])[0]
            ok = check(pk.ones_sum(ip) == 0xFFFF, f"{tag}: IPv4 header sum {pk.ones_sum(ip):04x}")
            ok &= check(ip[0] == 0x45 and ip[6:8] == b"\x40\x00" and ip[8] == 64 and ip[12:16] == device_ip
                        and total <= len(frame) - 18 and (len(frame) == 64 or total == len(frame) - 18),
                        f"{tag}: IPv4 header {ip.hex()}")
            idents.append(struct.unpack("!H", ip[4:6])[0])
            payload = frame[34:14 + total]
            if ok and ip[9] == 1:
                ok = check(payload[:2] == b"\x00\x00" and pk.ones_sum(payload) == 0xFFFF,
                           f"{tag}: ICMP echo reply header {payload[:4].hex()}, sum {pk.ones_sum(payload):04x}")
                if ok:
                    ident, sequence = struct.unpack("!HH", payload[4:8])
                    echoes.append({"mac": frame[:6].hex(), "ip": ip[16:20].hex(), "ident": ident,
                                   "sequence": sequence, "data": payload[8:].hex(), "cycle": cycle})
                    kind = "echo"
            elif ok and check(ip[9] == 17, f"{tag}: protocol {ip[9]}"):
                source_port, destination_port, length, udp_sum = struct.unpack("!HHHH", payload[:8])
                ok = check(source_port == device_port and length == total - 20 and udp_sum == 0,
                           f"{tag}: UDP header {payload[:8].hex()}")
                data = payload[8:]
                if ok and destination_port == report_port:
                    ok = check(frame[:6] == host_mac and ip[16:20] == host_ip, f"{tag}: report address")
                    if len(data) == 48:
                        status.append((cycle, data))
                        kind = "status"
                    else:
                        reports.append((cycle, data))
                        kind = "report"
                elif ok:
                    answers.append({"mac": frame[:6].hex(), "ip": ip[16:20].hex(), "port": destination_port,
                                    "payload": data.hex(), "cycle": cycle})
                    kind = "answer"
        kinds[-1] = (cycle, kind)
    print(f"{args.name}: {len(log['tx'])} frames sent: {len(arps)} ARP, {len(echoes)} echo, {len(answers)} answers, "
          f"{len(reports)} reports, {len(status)} status")
    check(len(set(idents)) == len(idents), "an IPv4 identification repeats")

    # count the identifications from 0 in the order the datagrams leave
    wrong = [k for k, ident in enumerate(idents) if ident != k & 0xFFFF]
    check(not wrong, f"datagram {wrong[0]} on the wire carries IPv4 identification {idents[wrong[0]]}" if wrong else "")

    # command datagrams and their answers, in order
    want = expect["commands"]
    check(len(log["cmd"]) == len(want), f"{len(log['cmd'])} command datagrams, {len(want)} expected")
    for k, (got, exp) in enumerate(zip(log["cmd"], want)):
        check(got["payload"] == exp["payload"] and got["length"] * 2 == len(exp["payload"]),
              f"command {k}: payload differs ({got['length']} bytes, {len(exp['payload']) // 2} expected)")
        check(got["mac"] == exp["mac"] and got["ip"] == exp["ip"] and got["port"] == exp["port"],
              f"command {k}: source {got['mac']} {got['ip']} {got['port']}")
    check(len(answers) == len(want), f"{len(answers)} answers sent, {len(want)} expected")
    for k, (got, exp) in enumerate(zip(answers, want)):
        inverted = bytes(b ^ 0xFF for b in bytes.fromhex(exp["payload"])).hex()
        check(got["payload"] == inverted, f"answer {k}: payload differs")
        check(got["mac"] == exp["mac"] and got["ip"] == exp["ip"] and got["port"] == exp["port"],
              f"answer {k}: sent to {got['mac']} {got['ip']} {got['port']}")
    print(f"{args.name}: {len(log['cmd'])} commands and {len(answers)} answers compared")

    # replies
    def match(replies, wanted, keys, what):
        used = set()
        for reply in replies:
            found = [k for k, w in enumerate(wanted) if all(w[key] == reply[key] for key in keys)]
            if check(len(found) >= 1 and found[0] not in used, f"{what} reply {reply} matches no request"):
                used.add(found[0])
        for k, w in enumerate(wanted):
            if w["must"]:
                check(k in used, f"{what} request {k} from {w['ip']} got no reply")
        return [wanted[k] for k in sorted(used)]

    answered = match(arps, expect["arp"], ("mac", "ip"), "ARP")
    answered += match(echoes, expect["echo"], ("mac", "ip", "ident", "sequence", "data"), "echo")
    flood_replies = sum(1 for w in answered if w["group"] == "flood")
    counts = log["count"]
    if check("after_flood" in counts and "after_overflow" in counts, "flood checkpoints missing"):
        dropped = counts["after_flood"]["replies_dropped"] - counts["after_overflow"]["replies_dropped"]
        requests = expect["groups"].get("flood", 0)
        check(flood_replies + dropped == requests and flood_replies >= 2 and dropped >= 1,
              f"flood: {flood_replies} replies and {dropped} dropped of {requests} requests")
        print(f"{args.name}: flood of {requests} requests, {flood_replies} replies, {dropped} dropped")

    # reports and status, with their sequence numbers
    check(len(reports) == len(expect["reports"]), f"{len(reports)} reports, {len(expect['reports'])} expected")
    for k, ((cycle, got), exp) in enumerate(zip(reports, expect["reports"])):
        body = bytearray.fromhex(exp)
        body[4:8] = struct.pack("!I", k)
        check(got == bytes(body), f"report {k} differs")
    check(len(status) == len(expect["status"]), f"{len(status)} status packets, {len(expect['status'])} expected")
    for k, ((cycle, got), exp) in enumerate(zip(status, expect["status"])):
        body = bytearray.fromhex(exp)
        body[4:8] = struct.pack("!I", k)
        check(got == bytes(body), f"status {k} differs")

    # no report waits behind more than one other frame
    ready = [cycle for cycle, text in log["mark"] if text == "report_ready"]
    check(len(ready) == len(reports), f"{len(ready)} reports offered, {len(reports)} sent")
    for k, ((start, _), offered) in enumerate(zip(reports, ready)):
        ahead = [kind for cycle, kind in kinds if offered <= cycle < start]
        check(len(ahead) <= 1, f"report {k} waited behind {len(ahead)} frames ({ahead})")
        busy = [kind for cycle, kind in kinds if cycle < offered][-1:]
        if start - offered > 100:
            print(f"{args.name}: report {k} was offered during the {busy[0] if busy else 'missing'} frame")
        print(f"{args.name}: report {k} left {start - offered} cycles after it was offered, behind {len(ahead)} frame(s)")

    # counters at each checkpoint
    for label, wanted in expect["counters"].items():
        got = counts.get(label)
        if not check(got is not None, f"checkpoint {label} missing"):
            continue
        for key, value in wanted.items():
            if value is not None:
                check(got.get(key) == value, f"{label}: {key} is {got.get(key)}, expected {value}")
    if check("end" in counts, "end checkpoint missing"):
        check(counts["end"]["tx_frames"] == len(log["tx"]),
              f"tx_frames {counts['end']['tx_frames']}, {len(log['tx'])} frames seen")
        check(counts["end"]["answers_sent"] == len(want), f"answer_sent pulsed {counts['end']['answers_sent']} times")

    print(f"{args.name}: {judge.passed} passed, {judge.failed} failed")
    return 0 if judge.failed == 0 and judge.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
