#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# streams of the pin record
USB_CLK, USB_FLAGS, USB_DRIVE, STROBES, RECEIVED = 8, 9, 10, 16, 17
RD_N = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="pin record sorted by time")
    parser.add_argument("output", help="bytes for the design, each with the time it becomes available")
    parser.add_argument("received", help="bytes that the host took from the design, in order")
    args = parser.parse_args()

    # each byte that the bridge took in the recorded run, with the time at
    # which the host's queue last became non-empty before it was taken. The
    # two-state run starts RD_N low before the bridge's first clock edge in
    # reset, so no byte counts in either direction before RD_N has been seen high
    value = {USB_CLK: 0, USB_FLAGS: 3, USB_DRIVE: 0, STROBES: 0}
    released = False
    filled_at = 0
    taken = []
    received = []
    group_time = None
    group = []

    def apply(lines):
        nonlocal filled_at, released
        for time, stream, word in lines:
            if stream == USB_CLK and word == 1 and value[USB_CLK] == 0 and released:
                empty = value[USB_FLAGS] >> 1 & 1
                reading = not (value[STROBES] >> RD_N & 1)
                if reading and not empty:
                    taken.append((filled_at, value[USB_DRIVE] & 0xff))
            if stream == RECEIVED and released:
                received.append((time, word))
        for time, stream, word in lines:
            if stream == USB_FLAGS and value[USB_FLAGS] >> 1 & 1 and not word >> 1 & 1:
                filled_at = time
            if stream in value:
                value[stream] = word
            if stream == STROBES and word >> RD_N & 1:
                released = True

    with open(args.record) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"host_bytes: {args.record} line {number}: cannot parse '{line.strip()}'")
            time, stream, word = int(fields[0]), int(fields[1]), int(fields[2], 16)
            if time != group_time:
                apply(group)
                group_time, group = time, []
            group.append((time, stream, word))
    apply(group)

    if not taken:
        sys.exit("host_bytes: the recorded run took no byte from the host")
    if not received:
        sys.exit("host_bytes: the recorded run sent the host no byte")
    Path(args.output).write_text("".join(f"{t} {b:02x}\n" for t, b in taken))
    Path(args.received).write_text("".join(f"{t} {b:02x}\n" for t, b in received))
    print(f"host_bytes: {len(taken)} bytes from the host, {len(received)} to it")


if __name__ == "__main__":
    main()
