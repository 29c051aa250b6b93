# Trace readback through the USB bridge, 2026-12-20

The trace cases program the trace unit over the USB FIFO model, read all 3,072 entries back through the bridge and match them against the model's decision sequence with `tb/top/trace_decode.py`. Both cases were run with `tb/top/run.sh` in Verilator 5.046.

## Result

At commit 6b8b1dc all three cases pass.

| Case | Capture | Arm point | Trigger | Records written | armed, triggered, done, wrapped | Write index | Trigger index |
|---|---|---|---|---|---|---|---|
| `trace_wrap` | kind HOLD, post 3,000 | 0 | 84 | 3,085 | 0 1 1 1 | 13 | 84 |
| `long_trace_captures` | mask 0, post 200 | 0 | 0 | 201 | 0 1 1 0 | 201 | 0 |
| | kind HOLD, post 3,071 | 29,169 | 29,206 | 3,109 | 0 1 1 1 | 37 | 37 |
| | flow 214, post 200 | 61,245 | 61,275 | 231 | 0 1 1 0 | 231 | 30 |
| | ring 15, post 200 | 90,164 | 90,208 | 245 | 0 1 1 0 | 245 | 44 |
| | kind 7, post 1,536 | 116,886 | none | 47,502 | 1 0 0 1 | 1,422 | not read |
| `long_trace_edges` | kind HOLD, post 0 | 0 | 84 | 85 | 0 1 1 0 | 85 | 84 |
| | kind HOLD, post 4,000 | 29,023 | 29,078 | 4,056 | 0 1 1 1 | 984 | 55 |
| | kind 7, stop after 100 µs (stop point 62,945) | 62,029 | none | 916 | 0 0 1 0 | 916 | not read |
| | flow 214, post 4,000, stop after 100 µs (stop point 92,376) | 91,538 | 91,542 | 838 | 0 1 1 0 | 838 | 4 |

Arm points, stop points and triggers count records of the model's sequence from 0. The trace unit's counters at the end of each long run add up to the model's 164,388 records (51,288 written and 113,100 not captured, and 5,895 written and 158,493 not captured). A record fell in the cycle of a write to the control register once, in the stop of the last `long_trace_edges` capture, and it was written as specified. No record fell in the cycle of an arm write, so that rule was not exercised.

```
tb trace_wrap: passed (2682 segments, 2189 pages, latency worst 18.791 us p99.9 18.086 us, 1 trace captures read back and matched, 0 records in an arm or stop cycle, 5 planted faults caught)
tb long_trace_captures: passed (85824 segments, 71073 pages, latency worst 20.018 us p99.9 17.602 us, 5 trace captures read back and matched, 0 records in an arm or stop cycle, 23 planted faults caught)
tb long_trace_edges: passed (85824 segments, 71073 pages, latency worst 20.018 us p99.9 17.602 us, 4 trace captures read back and matched, 1 records in an arm or stop cycle, 17 planted faults caught)
```

`trace_wrap` took 44 s for 4.1 ms of simulated time, `long_trace_captures` 240 s for 22.8 ms and `long_trace_edges` 213 s for 19.7 ms. Each readback takes 3.1 ms of simulated time, because the host sends 16 bytes per entry at one byte per three usb_clk cycles and receives 13.

## Runs that failed first

The first run of `trace_wrap` failed on the status word. The capture had triggered and written its post-trigger records, but the unit reported only done:

```
FAIL capture 0 (kind wrap): status {'armed': 0, 'triggered': 0, 'done': 1, 'wrapped': 1} where the rule gives {'armed': 0, 'triggered': 1, 'done': 1, 'wrapped': 1}
```

The unit drove the status bits from three exclusive states, so a completed capture read the same as one that the host had stopped before any trigger, and the host could not tell whether the trigger index was valid. The RTL was changed (9fdb879) so that the triggered bit stays set until the next arm, and the interface chapter now gives the status of every capture state. The indices, the counters and all 3,072 records matched in that first run, so the status bit was the only difference.

The first version of `long_trace_captures` ran on the evict storm at 32 times its length. Traffic ended after about 85,800 records, before the fourth capture was armed, and the check failed because that capture showed neither its trigger nor a wrap. At 64 times the length, the kind capture armed fourth still did not trigger, because the last hold of that storm is record 87,401, and from there on it drops the segments of ports 1 to 3 as beyond the window. Model and RTL agree on that traffic. The kind capture was moved to second place, where holds are frequent.

| Run | Case | Result |
|---|---|---|
| RTL before 9fdb879 | `trace_wrap` | fails on the triggered bit |
| RTL of 9fdb879 and later | `trace_wrap` | passes |
| evict storm × 32 | `long_trace_captures` | fails, traffic over before the fourth capture |
| evict storm × 64, kind capture fourth | `long_trace_captures` | fails, no hold after the arm |
| 4be5db4 and 6b8b1dc | `long_trace_captures` | passes |
| 6b8b1dc | `long_trace_edges` | passes at its first run |

## Checks seen to fail

Every readback is checked again in broken copies (one field flipped, two records swapped, a record lost, the trigger index one off, the post-trigger count one off), and the case fails unless each copy fails. The decoder was also run by hand on a copy of the `trace_wrap` run, edited once for each line below.

| Edit | Result |
|---|---|
| bit 21 of entry 100 (the ring field) flipped | 1 record differs at model record 100, in ring |
| post-trigger count 3,001 in place of 3,000 | post, write index, counters and the last record differ |
| trigger index 85 in place of 84 | trigger index 85 where the rule gives 84 |
| entry 2000 removed | 3,071 of the 3,072 buffer entries |
| an unknown line added | the line does not parse |
| `trace_unit.txt` removed | the file is missing |
| records offered 5,319 | the model has 5,320 |
| label `never` on the kind capture | the capture does not show never |
| a model line whose ring differs from its hex | the model line's hex and fields disagree |
| `trace_capture0.txt` removed, through `compare.py` | the file is missing |
| stop point one later in the two stopped captures of `long_trace_edges` | write index, counters and the last record differ |

## Not checked

An arm write during a capture, a record in the cycle of an arm write and a core reset during a capture were not run. Entries past the write index of a capture that has not wrapped are read but not compared.
