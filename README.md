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
RTL freeze is `7fd019f`, which mends five defects at the ports (see RTL
freeze below). Its RTL passes sign-off's lock, design, bench, mutant and
coverage checks at both levels in CI.

**The partition `zae_channel` is signed off at `7fd019f`**: `signoff run
signoff/zae_channel.toml --record` gave SIGNOFF PASS on its final database
of the flow of `be13107` (setup +26.2 ps at SS, hold +1.5 ps at FF, static IR
drop 0.27% on VDD and 0.16% on VSS under the virus workload, no DRC marker
in the rules that sign-off judges; runs/zae_channel_route.rst, "The freeze
7fd019f"). Its detailed route left one marker, between a signal wire and a
VSS via stack's M3 pad; the repair stage now takes that stack out without a
second router session, which had started the route over from its guides. A
first sign-off run failed on five pins 3.3 ps over the slew limit and on port
registers 50.9 ps from the mean (limit 50), and the registers' spread at SS
was 106.0 ps, where the global route had read 72.4 ps: the global route's
estimate reads the clock gates' long output nets up to 50 ps slower than the
routed extraction. The final stage now swaps the slow nets' drivers and the
late leaf groups' clock buffers for faster twins of the same outline, which
move no wire: the spread fell to 74.0 ps at SS (limit 80) and the port
registers to within 19.3 ps of the mean. The top was run again from
synthesis on the partition's final view (flow of `be13107`,
runs/zae_top_route.rst, "The top on the partition's final view"): its route
with the clock trunk held ran clean (0 violations after 17 passes, 76.3
minutes at ten threads), and its final stage's swaps of cells with the same
outline took setup from -50.6 to -6.4 ps at SS; the ECO stage was skipped.
**The top is not signed off at `7fd019f`**: `signoff run
signoff/zae_top.toml --record` gave SIGNOFF FAIL, with lock, placement,
grid, equiv, lvs, parasitics, power, IR drop (1.24% on VDD and 1.10% on VSS
at 245.46 mW under the virus workload, against 1.6%), clocks, crossings,
bench, mutants, gatesim, rtl and the rest passing. Open: setup -4.7 ps at SS
on 7 endpoints and hold -4.8 ps at FF on 6; 79 pins over the slew limit at
SS (worst 0.491 ns on a long wire's repair buffer); 14 routing markers and 7
DRC markers beside the held `ring_clk` trunk nets and at one M2 net, which
the router's own check did not see; and the `tool:` row on the SRAM supply
pads (8,730 markers, all held to those pads by `make sram-pads`). The
clock-pin slew miss of the previous freeze is gone. Each stands in
`signoff/pending`. Figures of the top below that name `4f60fc8` are of the
previous freeze, whose databases were not kept when the build machine was
replaced.

At the previous freeze `4f60fc8` the partition `zae_channel` was
routed and signed off: `signoff run signoff/zae_channel.toml --record` gave
SIGNOFF PASS on its final database of `9a07eaa` (setup +18.6 ps at SS, hold
+3.3 ps at FF, 0.201% of IR drop), and `signoff run --release` passed on the
same database at `2b084f4`. The top has a routed final database at the
freeze whose route is clean: sign-off finds no routing marker and LVS no
short and no open on it. Its route is run C's seven router passes with the
grid's via stacks under the M7 straps thinned in the spine (now at x = 110 to
230 um), eleven more passes in two runs of `make top-route-more` (1,850 to
629 to 104 to 2 violations), and the stacks beside eight port pins taken
away. Its final stage (flow of `c879eca`, ECO skipped) mends timing by swaps
of cells with the same outline, which move no wire (`scripts/top_vt_swap.tcl`):
setup went from -69.7 to -28.1 ps at SS, and hold at SS from -12.9 to +5.4 ps.
Sign-off, run on it by groups, passes placement, macros, grid, routing, LVS,
parasitics, corners, sdc, constrained, exceptions, structure, crossings, rtl,
gatesim, size, equiv, levels, power and IR drop (1.106% at 239.89 mW under
the virus run, against 1.6%; 1.353% in channel 0's full-rate window). Slack (setup
-28.1 ps at SS on one input path, hold -16.1 ps at FF on 11 endpoints),
electrical (50 pins over the slew limit at SS) and clocks (7 clock pins at
81.5 ps of slew at TT, against 60) stay open. Its DRC, run to its end on
the 352 windows, finds no marker in the rules that it judges, beside the
`tool:` row on the SRAM supply pads (8,041 markers, which `make sram-pads`
holds to those pads). The clock spread through the hierarchy is 181.1 ps at
SS and 204.4 ps at FF on `clk` (`make skew`, against 100). The ECO stage,
which would buffer and resize, is not in the final database. Run to its end
at `1502df3` and again at `ceb4fb1`, its route of the changed nets among
the held wires left 181 and 129 markers after eight passes, and in the
second run the clock twin's input net, 89 um across, came out at 271 um of
wire, so that the stage's report on its own extraction read setup
-202.5 ps at SS and hold -80.6 ps at FF. The stage now follows its held route with more router passes over the
whole top, as `make top-route-more` took run C's route to 2 markers, and
leaves the port delay cells out by default (runs/zae_top_route.rst, "The
ECO's route to its end"). The clock spread's cause, the trunk's detour in
the spine, has a fix that is judged at the global route but not yet routed:
`make top-trunk` routes the 18 trunk nets straight on their own after the
tree, and the global route, the route stage and the router passes hold them
(`TOP_TRUNK=1`, on by default since the route at `7fd019f` ran clean with it). On run C's
tree the spread then read 93.0 ps at SS and 87.7 ps at FF on the global
route's estimate, and a new top run from synthesis to the global route with
the trunk held read 140.4 and 129.4 ps, now set by seven registers of
column 1's broadcast stage on late leaves (runs/zae_top_route.rst, "The trunk held straight through
the global route"). `make handoff`
is of the final databases of `4f60fc8` (runs/handoff.rst), and so are the
IR maps in runs/ (runs/ir_hotspots.rst); neither was made again at `7fd019f`. Every miss stands in `signoff/pending`, and the records
are runs/zae_channel_route.rst, runs/zae_top_route.rst, runs/ir_hotspots.rst
and runs/handoff.rst. The figures below name their commit. CI (`.ci/run` from
a fresh clone with an empty HOME) passed at `01afa3e` in 18 minutes.

![the routed top at the freeze 7fd019f (flow of be13107)](runs/zae_top_routed.png)

![the routed partition at the freeze 7fd019f (flow of be13107)](runs/zae_channel_routed.png)

## Targets and results

Figures name the run that made them. Flow and sign-off figures are at SS
with 5% derates and 30 ps setup uncertainty, and rest on the SRAM's
typical-only Liberty view (derated 10%), so every timing, power and IR figure
here is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS (func, capture) | 1.0 GHz, WNS >= 0 at sign-off | partition +26.2 ps at sign-off at `7fd019f` (+41.7 ps at its global route); top -4.7 ps at SS on 7 endpoints at sign-off at `7fd019f` (`dram_wready` into the DRAM writer's data register; -6.4 ps in the final stage's report, -50.6 ps before its swaps, +9.8 ps at its global route); at the previous freeze `4f60fc8`, -28.1 ps at SS on one endpoint (`host_cmd_valid` into `u_host_ingress.host_cmd_ready`, whose cells are all SLVT) after the final stage's swaps, -69.7 ps before them, -16.4 ps at its global route | partition's whole sign-off on the flow of `be13107` (SIGNOFF PASS, runs/zae_channel_route.rst); the top's sign-off groups on its final database with the flow of `c879eca` (runs/zae_top_route.rst) |
| hold at SS and FF | >= 0 with 8 ps uncertainty | partition +1.5 ps at FF and +8.0 ps at SS at `7fd019f` after the final stage's threshold swaps of data-path cells and clock buffers; top -3.8 ps at SS and -4.8 ps at FF at sign-off at `7fd019f` (the event distributor's `pgm_valid` input, and a scan hop in the DRAM writer); at `4f60fc8` +5.4 ps at SS and -16.1 ps at FF on 11 endpoints (the reset synchronizer's scan hop first), and output hold -4.6 ps at FF in shift | same |
| skew within a partition | <= 80 ps | 74.0 ps at SS and 58.2 ps at FF on the final partition at `7fd019f` after the final stage's skew swaps (106.0 ps before them, 72.4 ps at its global route); port registers within 19.3 ps of the mean (sign-off's limit 50 ps); 82.0 ps at SS and 61.0 ps at FF in each copy flat on both final databases (`make skew`, over the limit) | final stage report and sign-off on the flow of `be13107`, runs/zae_channel_route.rst |
| skew through the hierarchy | <= 100 ps | at `7fd019f`: 132.4 ps at SS and 107.6 ps at FF flat on both final databases (`make skew`), set by the top's own registers; 108.1 ps at SS at the top's global route and 114.5 ps in its final stage's report. At `4f60fc8`, the top: 72.2 ps at SS after its clock tree, 180.3 ps at SS at its global route, 168.5 ps at SS and 191.8 ps at FF in the final stage's report after the leaf buffer swaps (182.6 and 200.2 ps before); 181.1 ps at SS and 204.4 ps at FF flat on the final databases (`make skew`; 196.2 and 213.3 ps on the previous top database); about 106 ps at SS with the trunk's 18 nets on straight wires (an estimate); 70.6 ps at SS and 120.9 ps at FF with the balance on the global routes, which costs setup; with the trunk routed straight and held, 93.0 ps at SS and 87.7 ps at FF on run C's tree and 140.4 and 129.4 ps on a new top run, both on the global route's estimate | runs/zae_top_route.rst, `870eda1`, `7d51c0f`, `c879eca`, `make skew` on the final databases, and `make top-grt TOP_TRUNK=1 TOP_GRT_BALANCE=1` at `d5b3464` (run C's tree) and `3183436` (new run) |
| static IR drop | <= 3% at 1.25 times the virus power; 0.8% inside a partition, 1.6% above it | virus run: partition 0.27% on VDD and 0.16% on VSS at `7fd019f` (29.372 mW), top 1.24% on VDD and 1.10% on VSS at `7fd019f` (245.46 mW; summed with the partition at 1.25 times the power 1.89%); top at `4f60fc8` 1.043% on VDD and 1.106% on VSS at 239.89 mW; sustained: partition 0.27% and 0.16% at `7fd019f` (26.276 mW), top at `4f60fc8` 1.032% and 1.167% at 215.99 mW; channel 0's full-rate window: partition 0.30% and 0.21% at `7fd019f` (37.804 mW), top at `4f60fc8` 1.263% and 1.353% at 303.74 mW with every copy at the window's power; both levels summed per rail at 1.25 times the power at most 1.996% at `4f60fc8` (window, VSS, with that freeze's partition 0.244%), and 1.25 x (1.353% + 0.30%) = 2.07% with the new partition's worst (an estimate mixing two freezes); on the previous top database the window read 1.238% and 1.229% | sign-off's power and ir checks on the signed-off partition (`signoff run` of `zae_channel`, and of `zae_channel_sustained` and `zae_channel_window` with `--only power,ir`, flow of `be13107`) and on the top's current final database (`signoff run` of `zae_top`, `zae_top_sustained` and `zae_top_window` with `--only power,ir`, flow of `c879eca`, runs/zae_top_route.rst) |
| host rate in the sustained run | >= 99.9% | 99.979% | `signoff --only bench`, both levels |
| event to completion, uncontended | <= 10 cycles | 9 cycles | bench run `events` |
| beat to SRAM write | <= 6 cycles | 4 cycles, proved without bound | `make formal-beat_latency` |
| partition cells | about 24,000 plus 4 SRAMs | 25,658 synthesised at the freeze `7fd019f` (sign-off's count) | partition sign-off on the flow of `be13107`, runs/zae_channel_route.rst |
| top cells | about 15,000 | about 32,000 after the clock tree with 6,937 hold buffers, the eight partitions as blocks | runs/zae_top_route.rst |
| SLVT share | <= 28% | partition 0.7% routed; top 2.88% of its 29,514 standard cells after the final stage's swaps | runs/zae_channel_route.rst, runs/zae_top_route.rst |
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
level at the earlier freeze), mutants and coverage at both levels in CI, the crossing and constant
port entries of both configurations,
constraints for the three modes at both levels, both flows from synthesis to
a routed database and GDS, and the project's own checks: flat timing and skew
across the hierarchy (`make flat-timing skew`), SLVT share, clock slew, IR hot
spots, the scan shift simulation (`make check-scan`) and the four-state reset
simulation (`make check-xprop`), each with a self-test on planted faults. The
formal proofs (`make formal`) all end as expected: the flush reader's beat
checks are proved by induction with writes to any bank in any cycle, the DRAM
writer's burst rule and the beat latency without bound.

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
- A write error after an append's event leaves that append OK. This was left
  open before; the interface and the reference model now state it, and the
  integration notes ask the flash sequencer to program a unit only after its
  chunks' writes have answered without error. The RTL did not change for it.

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
  requesting through a response latency of about 3,000 cycles; the sustained
  run keeps 99.979% of the host rate. Case: held write responses, in `dram`.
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
changes. Sign-off's first mutant draw at this freeze left a survivor in the
per-slot count (one slot's busy read from another slot's count), so the
`errors` run now ends with each slot of channel 0 busy alone on held write
responses; four RTL copies with the mutant at each slot all fail it. Later RTL changes need a reason from a report, a review or a
failing test.

Tests added at the freeze `4f60fc8`: the reset cases from a random state, the ring
reset window in each `ring_clk` cycle, a map command cut while the command
queue is full, and the write error after an event (in the `resets`, `ring`
and `errors` runs, doc/test_plan.rst). The run for the completion offset's
bit 13 needs 1.05 million cycles, so it stands outside sign-off's runs as
`make sim-wide-offset` (73 s), and it fails on the RTL with that bit held at 0.

Closed at the freeze `4f60fc8`: the partition. Its final stage swaps LVT and SLVT
cells on short hold paths to RVT, and then, where a register's hold slack at
FF stays under 3 ps with no data-path cell left to swap, swaps the RVT
buffers of its clock branch below the last branch point to LVT. Neither
moves a wire. Ten clock buffers moved, hold at FF went from -2.0 to +3.3 ps
in the flow's report, and the whole sign-off run passed every check (its
figures in runs/zae_channel_route.rst and runs/signoff.csv). The scripted
ECO stage (`make channel-eco`) now repairs only what `CHANNEL_ECO_REPAIRS`
names, but its router's first pass over the whole block left thousands of
violations round the kept wires, so the final database does not take it.

Open (each miss also stands in `signoff/pending`):

- Issue 24 stays open until the top too is signed off at `7fd019f`. The top's
  final database at that freeze (flow of `be13107`, route clean with the
  trunk held, ECO stage skipped) fails sign-off on: setup -4.7 ps at SS on 7
  endpoints and hold -4.8 ps at FF on 6; 79 pins over the slew limit at SS,
  long wires driven by repair buffers, which only the ECO stage's buffers
  would mend; 14 routing and 7 DRC markers at the held `ring_clk` trunk nets
  and one M2 net, which the router, with the trunk held out of its view, did
  not see; and the SRAM pad `tool:` row. The flat checks fail too: setup
  -12.0 ps at SS and hold -5.5 ps at FF inside the top, the spread through
  the hierarchy 132.4 ps at SS (limit 100) and 82.0 ps inside each partition
  copy (limit 80; 74.0 ps in the partition alone). The next steps are a
  tighter spread target in the partition's final stage, the ECO stage's
  buffers with a route that judges spacing to the trunk, and the top's own
  late broadcast registers. The stage stamps of the top's route and later
  stages are gone (runs/zae_top_route.rst, "Sign-off of the top at
  7fd019f"), so the next `make` routes the top again.
- The top at the freeze `4f60fc8` is routed clean, but not signed off. Seven router
  passes of run C left 1,850 violations, four in five of them within half a
  micron of an M7 strap, whose via stacks to every rail close M3 and M4
  tracks. The grid keeps, in the spine at x = 110 to 230 um, the stacks of
  every second strap on each rail (`flow/top/thin_stacks.tcl`), with the
  stacks round the trunk's buffers and the roots of the trees below the taps
  kept whole. Three runs of `make top-route-more` took the route to 629, 104
  and 2 violations, and the final stage takes away the 8 stacks that stood
  within 0.1 um of a port pin, where the last two lay. Sign-off then finds
  no routing marker and no LVS short or open. Its slack check fails on one
  setup path, `host_cmd_valid` into `u_host_ingress.host_cmd_ready` (-28.1 ps
  at SS; its six cells are SLVT already and its register is clocked 106 ps
  before the budget's reference), and on 11 hold endpoints at FF (-16.1 ps,
  the reset synchronizer's scan hop from `meta` to `q`, whose registers lie
  168 ps apart in the tree at FF). Electrical fails on 50 pins over the slew
  limit at SS, long wires driven by repair buffers. Clocks fails on 7 clock
  pins at 81.5 ps of slew at TT (limit 60), registers that hang 15 um and more
  beyond their leaf buffer; the port registers now pass.
- The final stage's swaps (`scripts/top_vt_swap.tcl`) mend slew, setup, hold
  and late leaf clock buffers without moving a wire: on the final database
  they took setup from -69.7 to -28.1 ps at SS, hold at SS from -12.9 to
  +5.4 ps, hold TNS at FF from -149.4 to -47.0 ps, and brought the clk port
  registers within 48.5 ps of the mean (sign-off's port register check now
  passes). The ECO stage (`make top-eco`) now runs the same swaps first and
  reads the flow's constraints again on the extracted wires, so that its
  repairs see sign-off's figures; with its stored constraints it had read
  hold -31.0 ps at SS where sign-off reads +5.1 ps. Its slew, clock-pin,
  setup and hold repair changes 160 cells (setup +4.8 ps, hold +7.5 ps at SS
  and +5.2 ps at FF on its estimates). Their 3,200 nets, routed among the
  held wires in eight passes at ten threads, kept 129 markers, which the
  held nets cannot clear, and the clock twin's input net detoured to three
  times its span, so the final database does not take it. Why the router took
  that detour, with the kept wires counted in the global route's
  capacities, was not found. Without the twin (159 cells, 120 markers left), sign-off's timing
  group on the ECO's database passes hold at every corner, but reads setup
  -39.8 ps at SS on `host_cmd_ready` and 239 pins over the slew limit,
  since the nets that the held route lays again come out longer. The stage
  now runs more router passes over the whole top after its held route, and
  a repair of the clock-pin slew that does not reroute a clock net is still
  to be found.
- Clock spread through the hierarchy (`make skew` on the final databases):
  181.1 ps at SS and 204.4 ps at FF on `clk`, 111.5 and 125.9 ps on
  `ring_clk` (limit 100), the `clk` figure being the spread of the top's own
  registers. Inside each partition copy it is 76.4 ps (limit 80). The tree stage balances the top to 71 ps on the placement
  estimate, but the global router detours the trunk and tap nets in the
  spine's crowded west half: the centre's net, whose two sinks lie 136 um
  apart, is 309 um long. Upper clock layers, more capacity held back on M2
  to M4, or a repeater on each half of the H made it no better (up to
  471 ps). Balancing the groups again on the global routes
  (`TOP_GRT_BALANCE=1`) gave 70.6 ps at SS and 120.9 ps at FF, but setup
  then missed by 146.6 ps, so it stays off. With the 18 trunk nets on
  straight wires, an estimate puts the taps within 1 ps and the spread at
  about 106 ps at SS and 77 ps at FF, since the top's own registers still
  span 106 ps; rerouting the trunk straight on the routed top added 469
  router violations in its first pass and was stopped, and the balance
  would have to be done again on a straight trunk.
  Routed straight on its own after the tree (`make top-trunk`,
  `TOP_TRUNK=1`) and held as fixed shapes through the global route, with
  the balance on the routes taking delay cells out of late groups
  (`TOP_GRT_BALANCE=1`), run C's tree reads 93.0 ps at SS and 87.7 ps at
  FF on the global route's estimate, mean insertion 724.5 ps at SS, setup
  +10.8 ps and hold +9.3 ps at SS, with all 18 trunk nets whole. A new top
  run from synthesis to the global route with the trunk held (`3183436`,
  62 minutes at four threads) reads 140.4 ps at SS and 129.4 ps at FF, with
  the groups' mean arrivals within 37 ps of each other and the spread set by
  seven registers of column 1's broadcast stage, four of them on a leaf
  75 um east of the gate's next leaf (61.5 ps without them), setup -1.8 ps
  and no overflow. The route stage and the router
  passes now hold the trunk too, but no route has run with it, so neither
  setting is on by default (runs/zae_top_route.rst, "The trunk held straight
  through the global route").
- Sign-off's DRC ran to its end on the top's new final database (352
  windows in 64 minutes at eight threads). Beyond the classes that sign-off
  leaves unjudged, which the signed-off partition has too, it finds no
  marker, against 57 in 8 rules on the previous final database. The `tool:`
  row on the SRAM supply pads (`M4.W.3`) was tried again with sign-off 1.6d
  and stands: its 8,041 markers are all edges of grid pads on SRAM supply
  pins of their own net, as `make sram-pads` shows.
- Flat timing across the hierarchy (`make flat-timing`) on the final
  databases with sign-off's extraction fails in all six sessions: setup
  -67.8 ps at SS in func and capture on 143 endpoints (-108.7 ps on the
  previous top database), the worst across a partition edge
  (`u_dram_writer.fl_resp_slot[0]` into a partition's flush reader, -64.3 ps,
  which the top times against the partition's view), hold -27.9 ps at FF,
  and in shift setup -31.8 ps on one endpoint and hold -15.1 ps at FF.
- Mutant survivors: the offset bit 13 (tested outside sign-off's runs by
  `make sim-wide-offset`), and four that no input at the top's ports can
  make differ at a defined output, the flush reader's direct take among
  them, each with its argument in doc/test_plan.rst. For the direct take, a
  cycle model of one bank reader (`make sim-flush-lead`) shows its lead
  never below three reads over every boundary pattern that the top can
  write. With the request hold taken out of the RTL, all twelve runs still
  pass; this weakness is listed in the test plan.
- The twelve bench runs take 648,194 cycles with the busy-slot case: 26.8 s
  at the partition and 25.8 s at the top in sign-off's bench check in CI at
  `79f8952`, and 34.3 s at the partition on the bench of `02a47ce` with
  other runs beside it. Without that case they took 639,434
  cycles, 34.2 s at the top and 36.2 s at the partition at `7fd019f`. On a
  loaded machine the same cycles can still exceed 40 s.
- At the freeze `7fd019f`, the partition's detailed route left one router
  marker (M3 spacing at a VSS via stack), and the repair session, which
  removes the stack and routes again, stopped on `DRT-1231` (a scan pin
  without an access point) with and without the stored access points. The
  partition has no final database, abstract or sign-off run at this freeze,
  and the top none on the partition's final view.
- The top's worst clock-pin slew at its new global route is 85.7 ps at SS
  (`g_column[2].u_broadcast.out_data[9]`), over the 60 ps that sign-off
  allows at TT.
- Weaknesses of the new cases, found while writing them: the bound on
  grants past the response limit rests on the top's spacing of grants,
  which is proved only under the formal harness's model of the arbiter;
  the issue's eight-channel random case of held responses was not run, and
  no assertion checks the per-slot counts; the path in which a waiting
  descriptor's held decision is looked up again after its entry returns to
  IDLE and completes INVALID has no case; the check that a reopened zone is
  not marked cannot fail while the documented reopening order is followed,
  since the slot stays busy; and the reset sweep of `resets` counts on the
  latest `rst_n` rises being refused.
- The four-state simulation rewrites ten RTL lines that Icarus cannot
  compile into equivalent forms in a run-time copy, and prints each.
- `make handoff` built every view from the previous final databases of both
  levels, 40 files (runs/handoff.rst); it was not run again on the top's new
  final database, which is not signed off either, so release 1.0 waits for a
  top that signs off. The partition alone passes `signoff run --release`.
  The top's hot spots on its new final database are in runs/ir_hotspots.rst,
  with its IR maps in runs/.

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
| `make top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final` | the top's later stages, on the partition's final abstract (`CHANNEL_VIEW=grt` or `placed` takes an earlier view); `top-eco` repairs the routed top and routes the changed nets again; `top-route-more` runs more router passes over a routed top, by hand; with `TOP_TRUNK=1`, `top-trunk` routes the 18 clock trunk nets alone before the global route, which holds them |
| `make signoff` | both levels to their final databases, `signoff run` on each, then the project's own checks (run with `-k`) |
| `make flat-timing skew slvt clock-slew ir-hotspots` | the project's checks beside sign-off; `CHECKS_STAGE=placed` runs them on the placed databases |
| `make check-scan`, `make check-xprop` | the scan shift simulation through every chain, and the four-state reset simulation of both levels |
| `make formal` | the SBY proofs of the flush reader, the DRAM writer and the beat latency |
| `make sim-wide-offset` | the bench run for completion offsets of 8,192 sectors and more, outside sign-off's runs |
| `make sim-flush-lead` | the cycle model of a flush bank reader's lead over every append boundary pattern of the top |
| `make sram-pads` | holds the top's M4.W.3 markers to the partition's grid pads on SRAM supply pins, after the top's sign-off |
| `make signoff-workloads`, `make ir-hotspots ir-maps` | sign-off's power and drop checks of the sustained run and of channel 0's full-rate window at both levels, then the worst tiles of every run and a picture of each rail's drop |
| `make ir-trial` | a grid from the flow's hooks built on the final top and solved with a sign-off run's power, to judge a grid change before a rebuild |
| `make handoff` | the views for chip integration from the final databases into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, IR maps and the virus run's activity |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make model` | the Murphi models of the commit protocol (outside CI, needs the `rumur` package) |

Each of the project's checks has a `-selftest` target that plants a fault from
`tests/cases/` and requires the check to fail on it.

`build/` may be a link to a folder elsewhere; every stage depends on the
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
