# Jepara-ZAE: zone append engine

This repository holds the zone append engine of an eight-channel ZNS SSD
controller, in ASAP7 at 1.0 GHz. The engine takes Zone Append commands from
the host, places each sector at its zone's running byte offset in a flash page
image, stages the image in on-chip page banks, writes every full 2 KiB chunk
to the DRAM write buffer through one AXI4 write port, and returns each
append's completion once the flash sequencer reports its wordline group
programmed. Eight identical channel partitions (`zae_channel`, four 256x128
SRAMs each) do the placement, staging and commit tracking, and the top
(`zae_top`) maps zones to channels, broadcasts commands and data, arbitrates
flushes, distributes program-complete events and merges completions.

The design is not signed off as a whole, and this is not release 1.0. The
RTL freeze is `7fd019f`, which mends five defects at the ports (see the RTL
freeze below). Its RTL passes sign-off's lock, design, bench, mutant and
coverage checks at both levels in CI. CI (`.ci/run` from a fresh clone with
an empty HOME) passed at `01afa3e` in 18 minutes.

The layout figures in this README are of both levels at the freeze
`7fd019f` with the flow of `be13107`, as they stand at main's commit
`6cb60c0`. A new layout run of both levels with flow changes is under way,
and its figures will replace these.

**The partition `zae_channel` is signed off at `7fd019f`.** `signoff run
signoff/zae_channel.toml --record` gave SIGNOFF PASS on its final database
of the flow of `be13107`, with 27 checks passed (runs/zae_channel_route.rst,
"The freeze 7fd019f"). Its drc check ran the deck on 37 of the die's 182
windows and found no marker in the rules that it judges. The run was made in
a checkout without the lock beside it, so its lock check was not applicable,
and `signoff lock` compares the lock on its own.

**The top `zae_top` is not signed off at `7fd019f`.** Its final database
(flow of `be13107`, on the partition's final view) has a clean route with
the clock trunk held, the final stage's swaps and no ECO stage. `signoff run
signoff/zae_top.toml --record` gave SIGNOFF FAIL on it. Slack and
electrical are open, and routing and drc fail (runs/zae_top_route.rst,
"Sign-off of the top at 7fd019f"). Lock, placement, grid, equiv, lvs,
parasitics, power, IR drop, crossings, bench, mutants, gatesim, rtl and the
rest of its 24 checks pass. The clocks check found nothing failing but its
own row in `signoff/pending`, which has since been taken out. Every miss is
listed under "Open" below and stands in `signoff/pending`.

![the routed top at the freeze 7fd019f (flow of be13107)](runs/zae_top_routed.png)

![the routed partition at the freeze 7fd019f (flow of be13107)](runs/zae_channel_routed.png)

## Targets and results

Flow and sign-off figures are at SS with 5% derates and 30 ps setup
uncertainty, and rest on the SRAM's typical-only Liberty view (derated 10%),
so every timing, power and IR figure here is an estimate. Layout figures at
`7fd019f` come from sign-off and the stage reports of both levels on the
flow of `be13107`, recorded in runs/zae_channel_route.rst ("The freeze
7fd019f") and runs/zae_top_route.rst ("The top on the partition's final
view" and "Sign-off of the top at 7fd019f").

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS (func, capture) | 1.0 GHz, WNS >= 0 at sign-off | partition +26.2 ps at sign-off (+41.7 ps at its global route); top -4.7 ps on 7 endpoints at sign-off (`dram_wready` into the DRAM writer's data register), -6.4 ps in its final stage's report, -50.6 ps before that stage's swaps, +9.8 ps at its global route | sign-off of both levels at `7fd019f`, flow of `be13107` (partition SIGNOFF PASS, top SIGNOFF FAIL) |
| hold at SS and FF | >= 0 with 8 ps uncertainty | partition +1.5 ps at FF at sign-off and +8.0 ps at SS in its final stage's report; top -3.8 ps at SS (the event distributor's `pgm_valid` input) and -4.8 ps at FF on 6 endpoints (a scan hop in the DRAM writer) at sign-off | same |
| skew within a partition | <= 80 ps | 74.0 ps at SS and 58.2 ps at FF in the partition's final stage's report after its skew swaps (72.4 ps at its global route); port registers within 19.3 ps of the mean (sign-off's limit 50 ps); 82.0 ps at SS and 61.0 ps at FF in each copy flat on both final databases, over the limit | final stage report and sign-off of the partition, and `make skew` on both final databases, at `7fd019f` with the flow of `be13107` |
| skew through the hierarchy | <= 100 ps | 132.4 ps at SS and 107.6 ps at FF flat on both final databases, set by the top's own registers; 108.1 ps at SS at the top's global route and 114.5 ps in its final stage's report | `make skew` and the top's stage reports at `7fd019f`, flow of `be13107` |
| static IR drop | <= 3% at 1.25 times the virus power; 0.8% inside a partition, 1.6% above it | virus run at `7fd019f`: partition 0.27% on VDD and 0.16% on VSS (29.372 mW), top 1.24% and 1.10% (245.46 mW), summed at 1.25 times the power 1.89%. Sustained run: partition 0.27% and 0.16% at `7fd019f` (26.276 mW); top 1.032% and 1.167% (215.99 mW) at the previous freeze `4f60fc8`. Channel 0's full-rate window: partition 0.30% and 0.21% at `7fd019f` (37.804 mW); top 1.263% and 1.353% (303.74 mW, every copy at the window's power) at `4f60fc8`. Both levels summed per rail at 1.25 times the power: at most 1.996% at `4f60fc8` (window, VSS, with that freeze's partition at 0.244%), and 1.25 x (1.353% + 0.30%) = 2.07% with the new partition's worst, an estimate that mixes two freezes | sign-off's power and ir checks at `7fd019f` with the flow of `be13107` (`signoff run` of `zae_channel` and `zae_top`, and of `zae_channel_sustained` and `zae_channel_window` with `--only power,ir`); the top's sustained and window figures are of `zae_top_sustained` and `zae_top_window` on the top's final database of the previous freeze `4f60fc8` (flow of `c879eca`), not run at `7fd019f` |
| host rate in the sustained run | >= 99.9% | 99.979% | `signoff --only bench`, both levels |
| event to completion, uncontended | <= 10 cycles | 9 cycles | bench run `events` |
| beat to SRAM write | <= 6 cycles | 4 cycles, proved without bound | `make formal-beat_latency` |
| partition cells | about 24,000 plus 4 SRAMs | 25,658 synthesised at the freeze `7fd019f` (sign-off's count) | partition sign-off on the flow of `be13107`, runs/zae_channel_route.rst |
| top cells | about 15,000 | 28,322 standard cells in the final database at `7fd019f` (final stage's report), the eight partitions as blocks; 21,310 synthesised (sign-off's count) | top's final stage and sign-off on the flow of `be13107`, runs/zae_top_route.rst |
| SLVT share | <= 28% | top 1.40% of its 28,322 standard cells after the final stage's swaps at `7fd019f`; partition 1.1% in its final stage's report at the freeze `4f60fc8` (not read at `7fd019f`) | runs/zae_top_route.rst, "The top on the partition's final view"; runs/zae_channel_route.rst, "At the RTL freeze" |
| partition starting utilization | 54% | 55.5% at the freeze `4f60fc8` (target 54 +- 2) | `make check-floorplan`, CI at `4602863` |
| scan chains | <= 1,600 flops, one domain | partition six chains, 7,132 flops, the longest 1,396; the `ring_clk` chain through the top and all partitions 1,312; 47 chains at the top | `make check-floorplan`, CI at `4602863` |
| bench mutants, partition | 85% all, 70% control | 29 of 30, 19 of 20 (survivors: offset bit 13, the ingress's tail lane load) | CI at `79f8952` (`signoff run --only mutants`) |
| bench mutants, top | 85% all, 70% control | 29 of 30, 17 of 20, one more proved equivalent (survivors listed in doc/test_plan.rst, "Mutant survivors") | CI at `79f8952` (`signoff run --only mutants`) |
| coverage, lines and branches | 90% at each level | 100% of lines and branches at both levels | CI at `79f8952` |

## What is closed and what is open

Closed: the specification and interface (doc/), the commit protocol models
(`make model`), the Python reference model, the RTL of every unit at full size
with `TRACKER_DEPTH` 16, the twelve-run bench (all pass at both levels, and
from random and all-ones starts, on the RTL, and on both netlists of each
level at the earlier freeze), mutants and coverage at both levels in CI, the
crossing and constant port entries of both configurations, constraints for
the three modes at both levels, both flows from synthesis to a routed
database and GDS, and the project's own checks. These are flat timing and
skew across the hierarchy (`make flat-timing skew`), SLVT share, clock slew,
IR hot spots, the scan shift simulation (`make check-scan`) and the
four-state reset simulation (`make check-xprop`), each with a self-test on
planted faults. The formal proofs (`make formal`) all end as expected. The
flush reader's beat checks are proved by induction with writes to any bank
in any cycle, and the DRAM writer's burst rule and the beat latency without
bound. The partition `zae_channel` is signed off at `7fd019f`.

RTL freeze: commit `8bf5173`, moved to `5efccd2` by the flush reader fix that a
failing bench case called for (design review S5), and to `4f60fc8` by four
changes, each with its reason:

- The DRAM writer's clock gate enables come from the writer's own registers,
  which follow each column's flush output from its grants (top sign-off
  setup -186.7 ps on those enables). At the clock tree every enable has
  positive slack, the worst +242.1 ps.
- The flush reader's output selects are copied per 16-bit slice of `fl_data`
  (partition sign-off setup -38.6 ps and 52 slew misses on that select). No
  select register drives more than one slice in the synthesized netlist.
- The ring's held request words load only while the handshake is idle on both
  sides, and a ring reset never withdraws a raised request. The integration
  rule against requests in the six `ring_clk` cycles after `ring_rst_n` falls
  is gone, and the interface gives the outcome of a request in each cycle.
- A write error after an append's event leaves that append OK. The interface
  and the reference model state it, and the integration notes ask the flash
  sequencer to program a unit only after its chunks' writes have answered
  without error. The RTL did not change for it.

The freeze then moved to `7fd019f`, by five mends of defects seen at the
ports with legal input, each with a bench case that fails on the RTL before
it:

- A `MAP_ZONE` or `MAP_CAPACITY` write waited while the top's command queue
  was full, although only `MAP_COMMAND` takes a place in it. The ingress now
  holds back only OPEN and FINISH while the queue is full (`ring_kind` into
  `zae_host_ingress`). Case: map field writes while the queue is full, in
  `ring`.
- The DRAM write responses due were counted in six bits, so the 64th
  outstanding burst wrapped the count, `drained` rose with responses
  outstanding and BIST could start. The flush reader now holds `fl_req` low
  while 48 responses are due (`RESPONSE_LIMIT`), and an assertion holds the
  count to that limit. At 48 a channel alone at one burst per 64 cycles keeps
  requesting through a response latency of about 3,000 cycles, and the
  sustained run keeps 99.979% of the host rate. Case: held write responses,
  in `dram`.
- A descriptor waiting for a credit completed INVALID after a FINISH of its
  zone, because the finish's own map write voided every lookup while the
  entry was FINISHING. The finish sent to the partition no longer voids a
  lookup, and a hit on an entry that is no longer OPEN decides CLOSED. Case:
  a finish that meets a descriptor waiting for a credit, in `tracker_full`.
- A late write error of a slot's previous zone marked the reopened zone. A
  slot now stays busy while a write response of it is due (a per-slot count
  in the flush reader feeds `back_busy`), so the reopening order waits for
  it. Case: a slot reopened after a late error response, in `errors`.
- A channel register write sent during `rst_n` could be performed and still
  be answered with `ring_out_error`. The node's `clk` side now arms only
  once it has seen the ring's request low after reset, and the ring side
  raises a request only while it sees the node armed, and answers with an
  error otherwise. Case: `rst_n` rising while a `ZONE_s` write travels into
  the node, in `resets`.

The model, its tests and the flush reader's formal harness follow these
changes. The `errors` run ends with each slot of channel 0 busy alone on
held write responses, so that a slot whose busy is read from another slot's
count fails it. Four RTL copies with that mutant, one at each slot, all fail.
Later RTL changes need a reason from a report, a review or a failing test.

The tests added at the freeze `4f60fc8` are the reset cases from a random
state, the ring reset window in each `ring_clk` cycle, a map command cut
while the command queue is full, and the write error after an event (in the
`resets`, `ring` and `errors` runs, doc/test_plan.rst). The run for the
completion offset's bit 13 needs 1.05 million cycles, so it stands outside
sign-off's runs as `make sim-wide-offset` (73 s), and it fails on the RTL
with that bit held at 0.

The layout flows mend timing late by swaps between twins of the same
outline, which move no wire. The partition's final stage
(`scripts/channel_hold_swap.tcl`) swaps drivers of nets within 30 ps of the
slew limit to a faster twin, LVT and SLVT cells on short hold paths to RVT,
and clock buffers below the last branch point to LVT where hold at FF stays
under 3 ps. It then swaps the clock buffers of late leaf groups to a faster
twin while setup and hold keep their margins. A router marker at a supply
via stack is mended by the repair stage, which takes out the stack's cuts
and pads and runs no router, since a second router session routes the block
again from its guides. The top's grid keeps, in the spine at x = 110 to
230 um, the via stacks of every second M7 strap on each rail
(`flow/top/thin_stacks.tcl`). `make top-trunk` routes the 18 clock trunk
nets straight on their own after the tree, and the global route and the
route stage hold them (`TOP_TRUNK`, on by default). The clock groups are
balanced again on the global routes (`TOP_GRT_BALANCE`, on by default). The
top's final stage swaps cells for slew, setup, hold and late leaf clock
buffers (`scripts/top_vt_swap.tcl`).

Neither level takes its ECO stage. The partition's `make channel-eco`
repairs only what `CHANNEL_ECO_REPAIRS` names, but its router's first pass
over the whole block left thousands of violations round the kept wires
(runs/zae_channel_route.rst, "ECO stage"). The top's `make top-eco` runs the
same swaps, reads the flow's constraints again on the extracted wires,
repairs, and routes the changed nets among the held wires with more router
passes over the whole top. That route has not yet ended clean
(runs/zae_top_route.rst, "The ECO's route to its end"), so the stage is
skipped by default (`TOP_ECO_SKIP=1`).

Open (each layout miss also stands in `signoff/pending`):

- Top slack at sign-off. Setup is -4.7 ps at SS on 7 endpoints, `dram_wready`
  into `u_dram_writer.dram_wdata[57]` first. Hold is -3.8 ps at SS and
  -4.0 ps at TT on `pgm_valid` into `u_event_dist.port_valid`, and -4.8 ps
  at FF on 6 endpoints, the DRAM writer's scan hop from
  `g_stage[2].west_data[209]` to `west_data[194]` first. The ECO stage's
  setup and hold repair would mend them, but it needs a route of the
  changed nets.
- Top electrical at sign-off. 79 pins are over the 0.32 ns slew limit at SS
  (69 at TT, 81 at FF), the worst 0.491 ns at `wire1918/A`, a repair buffer
  on a long wire. The final stage's swaps took 70 drivers faster and left 29
  nets over its own 300 ps. The rest need buffers, which only the ECO stage
  adds.
- Top routing and DRC at sign-off. The routing check finds 14 markers, and
  the drc check 7 at the same places (6 of `M4.S.2` and 1 of `M2.S.6`).
  They lie on M4 between the held `ring_clk` trunk nets (`ring_clk_root_out`,
  `net10514`) and their neighbours at (271.96, 142.48), (273.48, 142.00) and
  (269.65, 157.60) um, and on M2 at `net10270` (214.37, 143.04) um. The
  router's last pass read 0, because the trunk nets are held out of its view
  during the route (`flow/top/route_hold.tcl`) and handed back after it
  (`route_thaw.tcl`), so it does not judge spacing to them.
- The `tool:` row of `M4.W.3` on the SRAM supply pads, with 8,730 markers at
  the top. Sign-off draws a black box's LEF pins only where the judged
  database places it, so at the top, where the SRAMs lie inside the
  partition, nothing is drawn under the grid's M4 via pads. `make sram-pads`
  holds all 8,730 markers to edges of grid pads wholly on an SRAM supply pin
  of their own net.
- Flat timing across the hierarchy (`make flat-timing` with sign-off's
  netlists and extraction) fails five of six sessions. Setup is -12.0 ps at
  SS on 30 endpoints in func and capture, and hold -5.5 ps at FF on 6
  endpoints and -5.2 ps in shift, all inside the top. Across the partition
  edges setup is +37.3 ps at SS and hold +28.5 ps at FF.
- Clock spread (`make skew` on both final databases). Through the hierarchy
  the `clk` spread is 132.4 ps at SS and 107.6 ps at FF (limit 100), set by
  the top's own registers (728.8 to 850.6 ps at SS, the broadcast stage of
  column 0 latest). Inside each partition copy it is 82.0 ps at SS (limit
  80), where the partition alone reads 74.0 ps, because the global route's
  estimate reads the clock gates' long output nets up to 50 ps slower than
  the extraction. The `ring_clk` spread is 45.3 ps and less.
- The next steps for the top are a tighter spread target in the partition's
  final stage, the ECO stage's buffers with a route that judges spacing to
  the trunk, and the top's own late broadcast registers.
- The synthesis netlist that the top's sign-off run names was rewritten by a
  `make` a minute after the run began. Synthesis of the same RTL and script
  repeats, but which copy the run read was not checked. The stage stamps of
  the top's route and later stages are gone, so the next `make` routes the
  top again.
- The top's sustained and window workloads were not run at `7fd019f`. Their
  figures in the table, `make handoff` (40 files, runs/handoff.rst) and the
  IR maps and hot spots in runs/ (runs/ir_hotspots.rst) are of the final
  databases of the previous freeze `4f60fc8`. Release 1.0 waits for a top
  that signs off. `signoff run --release` passed on the partition's final
  database of the freeze `4f60fc8` at `2b084f4`.
- Mutant survivors: the offset bit 13 (tested outside sign-off's runs by
  `make sim-wide-offset`), and four that no input at the top's ports can
  make differ at a defined output, the flush reader's direct take among
  them, each with its argument in doc/test_plan.rst. For the direct take, a
  cycle model of one bank reader (`make sim-flush-lead`) shows its lead
  never below three reads over every boundary pattern that the top can
  write. With the request hold taken out of the RTL, all twelve runs still
  pass, and this weakness is listed in the test plan.
- The twelve bench runs take 648,194 cycles, 26.8 s at the partition and
  25.8 s at the top in sign-off's bench check in CI at `79f8952`, and 34.3 s
  at the partition on the bench of `02a47ce` with other runs beside it. On a
  loaded machine the same cycles can exceed 40 s.
- Weaknesses of the cases added at `7fd019f`. The bound on grants past the
  response limit rests on the top's spacing of grants, which is proved only
  under the formal harness's model of the arbiter. No random case of held
  responses on all eight channels was run, and no assertion checks the
  per-slot counts. The path in which a waiting descriptor's held decision
  is looked up again after its entry returns to IDLE and completes INVALID
  has no case. The check that a reopened zone is not marked cannot fail
  while the documented reopening order is followed, since the slot stays
  busy. The reset sweep of `resets` counts on the latest `rst_n` rises being
  refused.
- The four-state simulation rewrites ten RTL lines that Icarus cannot
  compile into equivalent forms in a run-time copy, and prints each.

## Using it

You need the tools installed on this machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off and which
this repository configures in `signoff/` but never wraps or copies.

| command | what it does |
| --- | --- |
| `make check` | the test command that CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels, the model tests, the partition through placement with its post-global-placement checks, the top through placement on the partition's placed abstract, the early constraint checks and the floorplan and scan checks |
| `make channel-place`, `make top-place` | a level through detailed placement, a database after each stage under `build/` |
| `make channel-cts`, `channel-grt`, `channel-route`, `channel-route-repair`, `channel-final` | the partition's later stages (`channel-eco` is the scripted ECO stage, which the final stage does not take); `channel-abstract` writes its LEF and a Liberty view a corner from the final database, and `channel-abstract-grt` the same from the global-routed one |
| `make top-cts`, `top-trunk`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top's later stages, on the partition's final abstract (`CHANNEL_VIEW=grt` or `placed` takes an earlier view); `top-trunk` routes the 18 clock trunk nets alone before the global route, which holds them (`TOP_TRUNK=1`, the default); `top-eco` repairs the routed top and routes the changed nets again, and is skipped by default (`TOP_ECO_SKIP=1`); `top-route-more` runs more router passes over a routed top, by hand |
| `make signoff` | both levels to their final databases, `signoff run` on each, then the project's own checks (run with `-k`) |
| `make flat-timing skew slvt clock-slew ir-hotspots` | the project's checks beside sign-off; `CHECKS_STAGE=placed` runs them on the placed databases |
| `make check-scan`, `make check-xprop` | the scan shift simulation through every chain, and the four-state reset simulation of both levels |
| `make formal` | the SBY proofs of the flush reader, the DRAM writer and the beat latency |
| `make sim-wide-offset` | the bench run for completion offsets of 8,192 sectors and more, outside sign-off's runs |
| `make sim-flush-lead` | the cycle model of a flush bank reader's lead over every append boundary pattern of the top |
| `make sram-pads` | holds the top's M4.W.3 markers to the partition's grid pads on SRAM supply pins, after the top's sign-off |
| `make signoff-workloads`, `make ir-hotspots ir-maps` | sign-off's power and drop checks of the sustained run and of channel 0's full-rate window at both levels, then the worst tiles of every run and a picture of each rail's drop (the maps and hot spots in runs/ are of the freeze `4f60fc8`) |
| `make ir-trial` | a grid from the flow's hooks built on the final top and solved with a sign-off run's power, to judge a grid change before a rebuild |
| `make handoff` | the views for chip integration from the final databases into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, IR maps and the virus run's activity (last run on the final databases of the freeze `4f60fc8`, runs/handoff.rst) |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make model` | the Murphi models of the commit protocol (outside CI, needs the `rumur` package) |

Each of the project's checks has a `-selftest` target that plants a fault from
`tests/cases/` and requires the check to fail on it.

`build/` may be a link to a folder elsewhere. Every stage depends on the
content of its inputs, so a fresh checkout rebuilds all of it.

## Layout

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench and the SRAM's behavioural model |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for each mode and level |
| `flow/` | flow settings and hooks for the partition and the top |
| `scripts/` | stage runner, floorplan check, power feed points, vector generator, flat timing, skew, SLVT, IR and simulation scripts |
| `formal/` | SBY proofs with their harnesses |
| `tests/` | model tests, the scan and reset simulation benches, and the project's test cases |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, units, commit protocol, design review, integration notes |
| `runs/` | the run table, run records and layout pictures |
