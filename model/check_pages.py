#!/usr/bin/env python3
import struct
import sys
from pathlib import Path


def tcp_payloads(case):
    flows = {}
    for path in sorted(Path(case).glob("port*.txt")):
        for line in path.read_text().splitlines():
            if line.startswith("#"):
                continue
            gap, flags, text = line.split(" ")
            frame = bytes.fromhex(text)[:-4]
            ip = 18 if frame[12:14] == b"\x81\x00" else 14
            if frame[ip - 2:ip] != b"\x08\x00" or len(frame) < ip + 20 or frame[ip] >> 4 != 4:
                continue
            ihl = (frame[ip] & 15) * 4
            total = struct.unpack(">H", frame[ip + 2:ip + 4])[0]
            if ihl < 20 or frame[ip + 9] != 6 or total > len(frame) - ip or total < ihl + 20:
                continue
            tcp = ip + ihl
            offset = (frame[tcp + 12] >> 4) * 4
            if offset < 20 or ihl + offset > total:
                continue
            key = frame[ip + 12:ip + 20] + frame[tcp:tcp + 4]
            seq = struct.unpack(">I", frame[tcp + 4:tcp + 8])[0]
            known = flows.setdefault(key, {})
            for i, value in enumerate(frame[tcp + offset:ip + total]):
                known.setdefault((seq + i) & 0xFFFFFFFF, value)
    return flows


# every published byte must be the payload byte that some flow sent at that sequence number
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_pages.py <case_dir> <run_out_dir>")
    flows = tcp_payloads(sys.argv[1])
    bad = 0
    count = 0
    for line in Path(sys.argv[2], "entries.txt").read_text().splitlines():
        fields = line.split(" ")
        if len(fields) != 11:
            sys.exit(f"check_pages: unparsed entry line '{line[:60]}'")
        seq, length, page = int(fields[9]), int(fields[4]), bytes.fromhex(fields[10])
        count += 1
        if len(page) != length or not any(
            all(known.get((seq + i) & 0xFFFFFFFF) == page[i] for i in range(length)) for known in flows.values()
        ):
            bad += 1
            print(f"check_pages: ring {fields[0]} entry {fields[1]} holds bytes no frame sent")
    if count == 0:
        sys.exit("check_pages: no ring entries")
    print(f"check_pages: {count} entries, {bad} wrong")
    sys.exit(1 if bad else 0)


main()
