# Drain port boxes, bound multipliers and router2: review runs

These runs back design review DR-61 to DR-70. They read commit 05ce319 against the specification, the floorplan
document, DR-49 to DR-60, the third series of *Release flow at full size: first locked series* and the router2
runs of *Full-size place and route of variants A and B*. No placement or routing was run. The pre-place script of
the locked runs (`flow/lock_shell.py`, which calls `flow/core_floorplan.py`) ran on copies of the synthesized
netlists of A and B and of the golden shell list, with nextpnr-ecp5 0.11.1 on one thread, and was stopped once it
had printed. A second pre-place script ran the same lock and then counted the sites of each drain box, the cells
steered into it and the carry chains that cross a region edge. A `--run` script listed the multiplier sites of the
device. The strict legaliser of the static placer, router1 and router2 were read in the nextpnr source, and the
timing and hold behaviour of router2 in nextpnr's pull requests and issues.

| Locked runs | Commit 1878843 | Commit 05ce319 |
|---|---|---|
| Drain frame buffers | left to the placer (RAM sites left of x 37 or in the core) | bound, two per port, nearest its transmit MAC |
| Drain port logic | core sites and the free sites of `shell_mac` (`DRAIN_OPEN`) | a box of 20 columns by 16 rows from x 37 (`DRAIN_BOX`) |
| Multipliers of B | left to the placer | 75 of 80 bound in rows 10, 34 and 58 (`MULTIPLIER_BIND`) |
| Router | router1 | router1 for the golden image and A, router2 for B (`ROUTER_<image>`) |
| Flip-flop fed on DI by a LUT | takes the LUT's shell region | also takes the LUT's core region |

## Pre-place output

A and B print the same buffer sites and boxes. B:

```
core_floorplan: 75 of 80 multipliers bound in rows [10, 34, 58]
core_floorplan: drain port 0, transmit MAC at 11/23, frame buffers at 19/22 8/22, logic box (37, 15, 56, 30)
core_floorplan: drain port 1, transmit MAC at 28/11, frame buffers at 6/22 4/22, logic box (37, 8, 56, 23)
core_floorplan: drain port 2, transmit MAC at 30/83, frame buffers at 35/82 33/82, logic box (37, 74, 56, 89)
core_floorplan: drain port 3, transmit MAC at 9/72, frame buffers at 31/82 28/82, logic box (37, 69, 56, 84)
core_floorplan: 79498 core cells kept to 127494 sites outside shell_mac and the RAM and multiplier sites left of x 37, 2 drain and counter RAMs to those and the RAM sites left of x 37, 86 flip-flops moved to the region of their DI driver
core_floorplan: drain port 0: 607 cells in a box of 5109 sites
```

The binding reads the shell list and the cell names only, never the seed, so every locked run of A and B gets
these sites for as long as the golden shell stays where it is.

## Drain boxes

| Box | Rows | LUT sites | Held by the shell | Free | Port LUT cells, A / B | Port flip-flops, A / B |
|---|---|---|---|---|---|---|
| 0 | 15 to 30 | 2,400 | 435 | 1,965 | 311 / 317 | 290 / 290 |
| 1 | 8 to 23 | 2,240 | 270 | 1,970 | 317 / 327 | 293 / 296 |
| 2 | 74 to 89 | 2,400 | 0 | 2,400 | 325 / 313 | 293 / 290 |
| 3 | 69 to 84 | 2,240 | 21 | 2,219 | 308 / 309 | 290 / 290 |

The RAM and multiplier rows hold no slices, so boxes 1 and 3 have 14 rows of logic and boxes 0 and 2 have 15.
The held sites are those
of `shell_registers` at x 37 to 44, where the register block and the drain skid buffers and slices of the ports
sit. The boxes of ports 0 and 1 overlap in rows 15 to 23, and those of ports 2 and 3 in rows 74 to 84. Together,
boxes 0 and 1 have 2,893 free LUT sites for the 628 LUT cells of their ports in A (22%), and boxes 2 and 3 have
3,019 for 633. The printed size of a box (5,109 for box 0) counts every LUT, flip-flop, LUT RAM write and RAM bel
in it, shell sites included. The boxes are not reserved, and partitions 0, 8 and 12 have their RAMs at x 42 to 58 in the
same columns, so their logic shares the box sites.

The rule for flip-flops fed on DI moved 86 flip-flops in A and 86 in B, every one of them an `out_data` register of
the core's `g_drain_slice[p].drain_slice`, from the core region into the box of its port. None left a box and
none was released.

24 of the 661 carry chains of A (24 of 693 in B) cross a region edge, six in each port (`buffer_read_address`,
`bytes_loaded`, `drain_length`, `sequence_count` and two `window_count` chains). The named cells are held to
the box, and the four carry cells that the packer adds at the ends of each chain carry no core name, so they get
the core region:

```
mixed chain ['core', 'drain_port0'] 36 ['core.u_core.drain.ports[0].port.sequence_count_TRELLIS_FF_Q_DI_CCU2C_S1$CCU2_COMB0'] [(('named', 'drain_port0'), 32), (('packer', 'core'), 4)]
```

The strict legaliser of the static placer tests every cell of a cluster against its own region, so such a chain
can still land only inside the box, which lies within the core region.

## Frame buffer sites

| RAM row, x 4 to 35 | Region | Held by the shell | Drain buffers | Free after binding |
|---|---|---|---|---|
| 22 | `shell_mac` | 11 | 4 (x 4, 6, 8 and 19, ports 0 and 1) | 0 |
| 46 | none | 0 | 0 | 15 |
| 70 | `shell_mac` | 13 | 0 | 2 |
| 82 | none | 0 | 4 (x 28 to 35, ports 2 and 3) | 11 |

The sort key (rows from the MAC centroid plus half the columns from x 36) gives ports 0 and 1 the four free sites
of row 22, which lie inside the MAC region, and port 0 chooses first. Port 1 is left with x 4 and 6, 31 to 33
columns from its box and 22 to 24 columns from its transmit MAC. The 15 free sites of row 46, outside every
region, stay unused.

The eight RAMs are written in sdram_clk from one set of scheduler registers. Each `buffer_write_address` bit
drives all eight RAMs and each `buffer_write_data` bit four. The data come from the shell's `mem_read_data`
registers at x 116 to 124, y 28 to 69, and pass the core's `read_data_q` and the scheduler's write multiplexer.
From there to the farthest RAM (X4/Y22) is 112 columns in three sdram_clk cycles, and the last stage must reach
rows 22 and 82 at once. For scale, the third series routed this net of 24 columns and 73 rows in 4.33 ns, and
sdram_clk failed on every seed of that series:

```
Info:    routing  4.33  4.73 Net core.u_core.drain.ports[2].port.active (75,6) -> (51,79)
```

## Multipliers of B

Partitions 0 to 11 get five sites each within 6 columns of their RAM centre. Groups 2 and 3 share row 58:

| Partition | RAMs, row 82 | Multipliers, row 58 | Farthest from the RAM centre |
|---|---|---|---|
| 12 | x 42 to 58 | x 40, 41, 44, 58, 59 | 10 columns |
| 13 | x 60 to 78 | x 62, 78, 79, 82, 96 | 27 columns |
| 14 | x 80 to 96 | x 97, 100, 114, 115, 118 | 30 columns |
| 15 | x 98 to 114 | none bound | |

After the binding the core region has one free multiplier site in row 58 (x 119) and 16 in each of rows 10 and
34, so at least four of partition 15's five multipliers go to row 34 or 10, 48 rows or more from its RAM row. The
RTL registers the products in fabric (`r_high_weight` and the other `g_products` registers), so the route from the
measure and weight registers to the multiplier, the multiplier itself and the route back fall in one core_clk
cycle.

On the site list of row 58, a window of 40 consecutive sites in order of RAM centre, as `flow/partitions.py` binds
them, with the west sites x 31 to 36 included, binds all 40 multipliers with none more than 19 columns from its
RAM centre (partition 8 at x 31 to 40, partition 15 at x 110 to 119). This was worked on the site list only.

## router2

| Full-size router2 run | Overused wires |
|---|---|
| A, second series | 116,015 after iteration 1, 37,585 after 9 (96 min), rising again |
| A, seed-2 placement, `timing_driven` 0 (fifth series) | 95,996 after 1, 17,198 after 9, falling under 1% an iteration |
| B, seed 2 (fifth series) | 110,604 after 1, 46,583 after 6 |
| B, three-row layout, alternative weights (eighth series) | 61,988 after 1, 26,579 after 22 |
| golden image (third series) | 9,168 after 5 |

No router2 run of a full-size image has finished, and the note on `make pnr` in the Makefile still says that
router2 stalled and router1 is used. In the router2 source, the router stops with an error only after 1,000
iterations, which at the second series' rate is about a week. Timing-driven rip-up is off unless
`router/tmg_ripup` is set. After router2 converges, router1 runs once to check the route and prints
`Routing complete`, which `scripts/check_timing.py` looks for. The quadrant pass of router2 starts four threads
whatever `--threads` says (read, not measured). `scripts/route_progress.py` reads router1's table only and stops
with an error on a router2 log.

The nextpnr pull request *Upstreaming router2* says that router2 carries a timing cost against router1, which it
left as the default for the existing architectures, and *router2: Avoid ripup of critical path* later gained 5 to
10% with router2. Neither router repairs hold. *Implement hold timing analysis and satisfaction* is still open,
and *Add clock skew and hold time checks* added hold to the analysis only. Every clock is on a global network,
which `scripts/check_timing.py` requires, and A met hold on all four seeds of the third series with router1.

## Stamp and references

The stamp text of a release run now holds `router:` and its image's router, and that of a locked run also
`closed:`, `drain_box:` and `multiplier_bind:` with the image's settings. `BOX_COLUMNS`, `BOX_ROWS` and
`MULTIPLIER_ROWS` sit in a stamped file. `CORE_REGION`, `LOCK_CLASSES` and `LOCK_METHOD` are still read from the
environment without being stamped (DR-54). The stamp of the golden image on seed 1 changed as well, so the next
`make release` places it again and rebuilds the shell list before any locked run.

`git grep DRAIN_OPEN` finds the floorplan document and the README only, with no RTL, flow, script, test or
mutation file. The README timing row also still says that the drain ports may take free sites of the MAC region.
The partition layouts section of the floorplan document says that the multipliers of B are not bound, describes
`DRAIN_OPEN`, and says that the free sites inside the MAC region are closed to the core, while four drain buffers
are now bound there. It does not mention the boxes or the router of each image.

## Not checked

- Nothing was placed or routed, so the legalisation and fill of the boxes, the sdram_clk write paths, the tx_clk
  read paths of port 1, the product paths of partitions 13 to 15 and hold under router2 have no figure.
- The thread count of router2 was read in the source, which may differ from 0.11.1, and was not measured.
- The window binding of row 58 was worked on the site list and not run in the flow.
- The golden image was not placed again.

## Proposed review rows

```rst
   * - DR-61
     - B's release runs route with router2. Every router2 run on a full-size
       image in the full-size record stalled (17,198 to 46,583 wires still
       overused after 6 to 22 iterations, falling by about 1% an iteration
       or rising again), and none has run on the new floorplan. router2
       gives up only after 1,000 iterations, about a week at the second
       series' rate, and the release rule has no time limit, so one stalled B
       run holds ``make release`` without a result.
       ``scripts/route_progress.py`` cannot read its log.
     - high
     - Proposed: route one B seed with router2 on the new floorplan under a
       time limit and record the overuse by iteration before the setting is
       kept. Each release run gets a wall-time limit (in the settings and the
       stamp), so that a stalled route ends as a failed check, and
       ``scripts/route_progress.py`` learns router2's iteration lines. If
       router2 does not converge, B goes back to router1, which has routed B
       to the end with the shell free but not yet on the locked flow.
     - router2 runs of the second, fifth and eighth full-size series
   * - DR-62
     - The eight frame buffer RAMs are written in sdram_clk from one set of
       scheduler registers, each address bit driving eight RAMs and each data
       bit four. The RAMs are now fixed at x 4 to 35 in rows 22 and 82, and
       their data come from ``mem_read_data`` at x 116 to 124. That is 112
       columns in three sdram_clk cycles, the last of which must reach rows
       22 and 82 at once. sdram_clk failed on every seed of the third
       series.
     - medium
     - Proposed: each port gets its own sdram_clk copy of the write address,
       data and enable inside ``ports[p].buffer``, so that the box holds it
       beside the RAMs, and the handover toggles are delayed one more cycle to
       stay behind the last write. Otherwise all eight buffers are bound in
       row 46 left of x 37 (15 free sites).
     - pre-place runs of A and B, and the routed slack at the buffer RAM
       inputs on the first locked runs
   * - DR-63
     - The buffer sort takes rows from the MAC centroid at full weight and
       columns at half weight, port by port. Ports 0 and 1 get the four free
       RAM sites of row 22 inside ``shell_mac``, which the floorplan keeps
       closed to the core, and port 1 is left with x 4 and 6, 31 to 33
       columns from its box. Its read address and read data then cross the
       MAC region, while the 15 free sites of row 46 stay unused. The choice
       is the same on every seed and in A and B.
     - medium
     - Proposed: buffer sites are taken only outside the shell regions (rows
       46 and 82 left of x 37, 26 free), the four ports' pairs are chosen
       together by distance to their boxes, and the script prints that
       distance.
     - pre-place runs of A and B
   * - DR-64
     - In row 58, partitions 8 to 11 are bound first and 12 to 15 take the
       runs that are left. Partitions 13 and 14 get multipliers up to 27 and 30 columns
       from their RAM centre (all five of partition 14 right of its RAMs),
       and partition 15 gets none. With one free core site left in row 58,
       at least four of its products come from row 34 or 10, 48 rows or more
       from its RAMs, and the route there and back falls in one core_clk
       cycle before the product registers. DR-52 asked for the product paths
       to be read before binding.
     - medium
     - Proposed: groups 2 and 3 are bound as one window of 40 sites of row 58
       in order of RAM centre, the west sites x 31 to 36 included, as
       ``flow/partitions.py`` binds them. On the site list this binds all 40,
       none more than 19 columns from its RAM centre. The product paths of
       partitions 8 to 15 are read on the first routed B run.
     - pre-place run of B (75 of 80 bound) and the window worked on the
       site list of row 58
   * - DR-65
     - router2 has fewer timing heuristics than router1, according to the
       pull request that brought it into nextpnr, and its timing-driven
       rip-up is off unless ``router/tmg_ripup`` is set. Neither router
       repairs hold. B under router2 cannot be compared with A under router1,
       and a failing B figure cannot be put on either the placement or the
       router. In the router2 source that was read, the quadrant pass starts
       four threads whatever ``--threads`` says.
     - low
     - Proposed: hold is read on every B seed as on A, and a B run that fails
       timing is routed again with router1 from its placement (two stages, as
       ``make pnr`` does) before the floorplan is changed. The threads of
       router2 are counted on the first B run and the number of parallel
       release runs is set from that count.
     - none
   * - DR-66
     - 24 carry chains of A (24 of B), six in each drain port, have their
       named cells in the port's box and the four carry cells that the packer
       adds at their ends in the core region. The legaliser tests every cell
       of a cluster against its own region and each box lies within the core
       region, so the chain is still placed in the box. DR-56 no longer
       holds, since a core chain can now span two regions.
     - low
     - Proposed: each packer carry cell of a core chain takes the region of
       the named cells of its chain, found through FCI and FCO as for the
       shell chain ends, and the script prints the number of chains that
       cross a region edge, which must be 0.
     - pre-place runs of A and B
   * - DR-67
     - The floorplan document still describes ``DRAIN_OPEN``, says that the
       multipliers of B are not bound and that the free sites of the MAC
       region are closed to the core, and mentions neither the boxes nor the
       router of each image. The README still names ``DRAIN_OPEN`` in its
       stamp note and says that the drain ports may take MAC region sites.
       No RTL, flow, script, test or mutation file refers to ``DRAIN_OPEN``.
     - low
     - Proposed: the partition layouts and placement flow sections of the
       floorplan document and the two README rows are brought to the flow,
       together with DR-57.
     - ``git grep DRAIN_OPEN``
   * - DR-68
     - Boxes of ports 0 and 1 overlap in rows 15 to 23 and those of ports 2
       and 3 in rows 74 to 84, and the shell holds 435, 270, 0 and 21 of the
       LUT sites of boxes 0 to 3 in ``shell_registers``. The boxes keep 1,965
       to 2,400 free LUT sites each, and the two overlapping pairs 2,893 and
       3,019 for about 630 LUT cells, so no box is short of sites for its
       port. The printed box size counts every bel, shell sites included.
     - none
     - None needed. The printed size could give the free LUT and flip-flop
       sites instead.
     - pre-place runs of A and B
   * - DR-69
     - The rule that moves a flip-flop fed on DI into its LUT's region now
       applies to the core. It moved 86 flip-flops in A and in B, every one
       an ``out_data`` register of the core's drain slices, from the core
       region into the box of its port. None left a box and none was
       released.
     - none
     - None needed.
     - pre-place runs of A and B
   * - DR-70
     - The stamp of every release run now holds its router, and that of
       every locked run its closed regions, ``DRAIN_BOX`` and
       ``MULTIPLIER_BIND``, which are all the settings that the commit adds.
       The box and row constants sit in a stamped file. The golden stamp
       changed too, so its image and the shell list are built again first.
     - none
     - None needed for the new settings. DR-54 stays open for
       ``CORE_REGION``, ``LOCK_CLASSES`` and ``LOCK_METHOD``.
     - the stamp rule of the Makefile read
```
