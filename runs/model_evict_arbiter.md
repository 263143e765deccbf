# Eviction arbiter proof

model/arbiter_check.sv wraps `evict_arbiter` and drives every input port from free inputs of the proof. It names
no signal inside the arbiter, so it applies to any design behind the same ports. The sixteen sources are assumed to
obey valid/ready: a victim offered and not taken stays offered and unchanged in the next cycle, unless reset was
asserted. out_ready is free in every cycle. The first cycle is a reset, and a reset may come at any later cycle.

Because victim_t is fixed at 192 bits, each source offers a free 2-bit field repeated 96 times over the word, and
every compare of out_victim is over the whole word. The repeated bits of the output register collapse into one
copy after `simplemap` and `opt -full`. A first version with 4-bit fields, 8-bit counts and no collapse did not
finish within the five-minute limit, and the order properties alone took 150 s before the collapse and 7 s after.

## Properties

A victim counts as accepted in the cycle of its in_valid and in_ready handshake and as delivered in the cycle of
its out_valid and out_ready handshake. The victims held inside are the accepted count minus the delivered count.

| Assertion | Rule |
|---|---|
| ready_onehot | in_ready is zero or one-hot |
| ready_valid | in_ready is set only where in_valid is set |
| out_valid_held, out_victim_held | out_valid, once asserted, stays with out_victim unchanged until out_ready |
| delivered_accepted | no victim is delivered while none is held |
| held_range | at most six victims are held, to keep the 3-bit counts from wrapping |
| order | the tracked victim leaves with its own data, at the position in the output stream at which it was accepted |
| wait_bound | with out_ready high, the tracked source waits at most 32 cycles for in_ready |
| show_bound | a victim held inside reaches out_valid within two cycles |
| empty_held | empty is set only while no victim is held |
| empty_exact | while no victim is offered, empty is set exactly when no victim is held |

The tracked source is a free constant, and a free input marks one of its accepted victims. Its data and its
position in acceptance order over all sources are recorded when it is accepted. The output victim at that
position must be the tracked one, so a victim lost, delivered twice or passed by one accepted later breaks
`order`, `delivered_accepted` or `show_bound`. Two cover points show that the tracked victim is delivered (step 3)
and that a wait of 31 cycles is reached (step 32).

The wait bound follows from the round robin. A source that has just been passed over waits for the 15 sources
ahead of it at two cycles per victim and is then granted. The bound of 2 × 16 cycles allows two cycles for its
own grant. The arbiter of commit ef6864a proves with a bound of 31 and fails with 30, so 31 was its worst case.

## Engine

The proof uses PDR (`abc pdr`). k-induction (smtbmc with yices, depth 40) fails its induction step on `empty_held`
and `empty_exact`, because a run of stalled cycles can start from a state that no reset reaches, for example a
grant to a source whose in_valid is low, and no port property can exclude it. PDR finds the strengthening
invariants by itself. The smtbmc run also stopped with a solver error while writing its induction trace.

## Results

`make -C model evict_arbiter evict_arbiter_faults` was run on the arbiter of commit ef6864a (before the registered in_ready), at most two sby
processes at a time, while other jobs loaded the machine. The AIGER model has 114 latches and 1,794 AND gates.

| Run | Result | Time |
|---|---|---|
| prove (abc pdr) | PASS | 50 s |
| cover (smtbmc yices, depth 40) | both cover points reached | 7 s |
| prove, bound 31 | PASS | 101 s |
| prove, bound 30 | FAIL, wait_bound at step 34 | 10 s |

Each fault of the make target is planted at the ports by sed, so it fits any inside of the arbiter. Four more were
edited by hand into copies of that file and are not kept. sby returned FAIL on every one.

| Fault | Change | Failed assertions |
|---|---|---|
| make target 1 | the arbiter sees source 0 as always offering | empty_exact, ready_valid (step 2) |
| make target 2 | the arbiter sees out_ready as always high | empty_exact, empty_held, out_valid_held (step 4) |
| copy a | `masked = above`, a grant to a source without a victim | empty_exact, ready_valid (step 4) |
| copy b | out_victim loaded on any grant, also while out_valid and not out_ready | order, out_victim_held (step 5) |
| copy c | `in_ready = grant`, a victim taken while the output is stalled | ready_valid (step 5) |
| copy d | out_valid kept after its handshake | delivered_accepted (step 4) |

A planted copy that differs only in text fails the make target with "not caught", and the target also fails when
sby is not on the path.

## Rewrite with a registered in_ready

The rewrite of the arbiter at commit 7e57501, the version in use from then on, drives in_ready from the grant register and adds a two-entry output
queue. Its rtl/core/evict_arbiter.sv was checked in a scratch copy of this tree with the same targets.

| Run | Result | Time |
|---|---|---|
| prove (abc pdr) | PASS | 52 s |
| cover (smtbmc yices, depth 40) | both cover points reached (steps 3 and 32) | 7 s |
| make target faults 1 and 2 | both caught (empty_exact first) | 2 and 3 s |
| prove, bound 31 | FAIL, wait_bound at step 37 | 19 s |

Its worst wait is 32 cycles, one more than before, because a stall can leave the spare entry full
when out_ready rises. It is within the bound of 2 × 16 cycles.

## Open

The strict form of `empty_exact`, without the condition that no victim is offered, fails on the arbiter of commit
ef6864a at step 2. That design clears empty from the cycle of a grant, while the victim is still in its queue. The flush waits
for the eviction queues as well, so this only makes empty conservative. The rewrite at commit 7e57501 fails the strict
form at step 2 too, in the cycle of its handshake, because the accepted count rises only at the end of that cycle.

No property covers the cycles in which reset is asserted. in_ready may be set during a reset, because the caches
are reset in the same cycle. The four planted copies were run once by hand and are not part of any target.
