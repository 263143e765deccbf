# Receive frame FIFO join across a core reset

A core reset raised `join_request` and cleared `read_gray` and `frame_read_gray` of every receive frame FIFO in
the same core_clk edge. The write side takes the request through `request_sync` and the pointers through
`read_pointer_sync`, and it computed `fill_words`, `free_words` and `frame_fill` in every cycle, also during the
join. Simulation settles both synchronizers on the same edge, so the fault was never seen there. On the device
either can settle an rx_clk cycle after the other, and the bits of the Gray word, which jumped from the words read
to 0, can settle apart.

The mend (commit 4bd2cb0) holds the read side's Gray pointers until it sees the acknowledge, when the write side is
in its request state and ignores them, and holds the write side's fills at 0 and `write_usable` low until three
rx_clk cycles after the join (`joined_delay`). Every Gray jump now happens while the other side ignores the
pointer.

## Top-level tests

`join_skew` in the testbench delays one synchronizer output by exactly one rx_clk cycle on every port. The three
tests take two core resets each, at the reset XOFF marks and at 0xFFFF and 0xFF. The RTL before the mend is that
of commit 2529808, run with the testbench of commit 9bbdc1b; the mended RTL is commit 14eee7a.

| Test (seed) | RTL of 2529808, A and B | RTL of 14eee7a, A and B |
|---|---|---|
| test_rx_join_request_late (133) | FAIL: port 1 `RX_FIFO_PEAK` 4416 after a core reset, 1472 before it | PASS |
| test_rx_join_pointers_late (134) | FAIL: `rx_frame_fifo` assertion, fill of 2992 words | PASS |
| test_rx_join_bits_apart (135) | FAIL: `rx_frame_fifo` assertion, fill of 2145 words | PASS |

Seeds 7, 42 and 999 gave the same failures before the mend, because the frame sizes do not depend on the seed. The
figures follow from the RTL: port 1 read 3 × 368 = 1,104 words, so a late request left a fill of 1,104 words (4,416
bytes), late pointers 0 − 1,104 = 2,992 words modulo 4,096, and with bits 0, 2, 4 and so on late the Gray word passed
through 0x450 (1,951), giving 2,145 words. In the request-late run port 2 also sent one PAUSE. On commit 14eee7a the
whole suite passes: A 39 passed, 0 failed, B 39 passed, 0 failed, golden 3 passed, 0 failed.

## Unit bench

The `rx_frame_fifo` bench has its own `sync_bits`, whose first stage takes a changed bit a cycle late at random, so
the request, the pointers and the bits of one Gray word settle in every order.

| Row | RTL before 4bd2cb0 | RTL of 4bd2cb0 |
|---|---|---|
| `rx_frame_fifo` (read resets of 16 cycles or more), model on | fails seeds 1 to 5 (seed 1: fill of 4,093 words) | passes seeds 1 to 10 |
| `rx_frame_fifo`, model off | fails seeds 1 to 5 (after a short write reset, fill 0 − 4) | passes seeds 1 to 10 |
| `rx_frame_fifo`, both resets of 16 cycles or more, model off | passes seeds 1 to 5 | not run |
| `rx_frame_fifo`, both resets of 16 cycles or more, model on | fails seeds 1 to 5 | not run |
| `rx_frame_fifo_short_resets`, model on | not run | fails 8 of seeds 1 to 10 (`write_usable` low for 32 write edges) |

The three planted faults of the mend (Gray pointers cleared without the acknowledge, fills not held, `joined_delay`
left out) are caught, each by the RTL's fill assertion (`tests/unit/plant_faults.sh`, 3 caught, 0 missed). A
`joined_delay` shortened to one cycle is not caught, because the model delays a bit by at most one edge.

## Stale acknowledge

The short-reset row found a second fault of the handshake, present before the mend as well. A read reset that ends
while the read side still sees the acknowledge of the join it has just finished lets the read side join again on
it. The write side sees only a short request, never acknowledges and stays closed until the next reset:

```
504577 r: running 0 request 1 ack 1
504588 r: running 1 request 0 ack 1
504599 r: reset 1 running 1 request 0 ack 1
504609 r: reset 0 running 0 request 1
504624 w: request 1 joined 1 usable 0
504641 r: running 1 request 0
504648 w: request 0 joined 0 usable 0
```

It needs a read reset of under about seven core_clk cycles. `fifo_read_reset_probe`, now bound into every frame
FIFO of the top-level testbench, fails a shorter read reset than 16 cycles. Run with a raised bound it reported the
lengths that the card gives: 1,465 cycles at power-up and 30 for the core reset of test_reset_core (with
`+FIFO_READ_RESET_MIN=100000` and 200, both failing as they must), and 116 to 121 for the receive reset of
test_reset_rx (bound 400). The handshake is not changed, and the row runs in CI as the known miss
`unit-rx-fifo-short-resets`.

## Not run

The MAC port was not placed and routed out of context on the change. The join tests were not run on a netlist,
where the skew option does not exist. The top-level tests delay only the write side's synchronizers, and the
descriptor pointer in the other direction is covered by the unit bench only.
