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
coverage checks at both levels in CI.

The layout figures in this README are of both levels laid out at the freeze
`7fd019f` with the flow of `b58f5d9` and `6c38def` (top, with
the route check accepted as described below), recorded in
runs/zae_channel_route.rst ("Skew target for the flat check") and
runs/zae_top_route.rst ("The trunk routed by the router, and margins before
the route").

**The partition `zae_channel` is signed off at `7fd019f`.** `signoff run
signoff/zae_channel.toml --record` gave SIGNOFF PASS on its final database,
with 28 checks passed and the lock compared: setup +35.6 ps at SS, hold
+1.6 ps at FF, static IR drop 0.28% on VDD and 0.16% on VSS at 29.41 mW.

**The top `zae_top` is not signed off at `7fd019f`.** `signoff run
signoff/zae_top.toml --record` gave SIGNOFF FAIL on its final database.
Setup (+18.5 ps at SS), hold (+5.4 ps), routing, LVS, IR drop (1.03% and
1.14% at 245.65 mW) and 24 checks pass, and the DRC finds no marker beside
the `tool:` row on the SRAM supply pads. Electrical (27 slew pins) and
clocks (3 clock pins 0.7 ps over the clock slew limit at TT) fail. The
clock trunk is now routed by the router on guides drawn from its own
straight wires, so every spacing rule is judged against it. Every miss is
listed under "Open" below and stands in `signoff/pending`.

![the routed top at the freeze 7fd019f (flow of b58f5d9)](runs/zae_top_routed.png)

![the routed partition at the freeze 7fd019f (flow of b58f5d9)](runs/zae_channel_routed.png)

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
| core clock, setup at SS (func, capture) | 1.0 GHz, WNS >= 0 at sign-off | partition +35.6 ps, top +18.5 ps at sign-off (+16.7 ps in the top's final stage's report, -20.7 ps before its swaps, +27.4 ps at its global route) | sign-off of both levels at `7fd019f`, flow of `b58f5d9` (partition SIGNOFF PASS, top SIGNOFF FAIL) |
| hold at SS and FF | >= 0 with 8 ps uncertainty | partition +1.6 ps at FF; top +5.4 ps at sign-off (+6.9 ps at SS and +5.4 ps at FF in its final stage's report) | same |
| skew within a partition | <= 80 ps | at most 79.0 ps at SS and 60.6 ps at FF in each copy flat on both final databases; 72.2 ps at SS in the partition's own final stage report; port registers within 17.5 ps of the mean | `make skew` on both final databases and the partition's final stage, flow of `b58f5d9` |
| skew through the hierarchy | <= 100 ps | 99.7 ps at SS and 82.3 ps at FF flat on both final databases; 97.4 ps at SS at the top's global route and 87.2 ps in its final stage's report | `make skew` and the top's stage reports, flow of `b58f5d9` |
| static IR drop | <= 3% at 1.25 times the virus power; 0.8% inside a partition, 1.6% above it | virus run: partition 0.28% on VDD and 0.16% on VSS (29.41 mW), top 1.03% and 1.14% (245.65 mW), summed per rail at 1.25 times the power at most 1.64% (VDD). Sustained run: partition 0.27% and 0.16% (26.30 mW), top 0.98% and 1.05% (219.42 mW). Channel 0's full-rate window: partition 0.30% and 0.22% (37.87 mW), top 1.22% and 1.629% on VSS (315.95 mW, every copy at the window's power), over the 1.6% limit | sign-off's power and ir checks at `7fd019f`, flow of `b58f5d9` (`signoff run` of `zae_channel` and `zae_top`, and of the sustained and window configurations with `--only power,ir`) |
| host rate in the sustained run | >= 99.9% | 99.979% | `signoff --only bench`, both levels |
| event to completion, uncontended | <= 10 cycles | 9 cycles | bench run `events` |
| beat to SRAM write | <= 6 cycles | 4 cycles, proved without bound | `make formal-beat_latency` |
| partition cells | about 24,000 plus 4 SRAMs | 25,658 synthesised at the freeze `7fd019f` (sign-off's count) | partition sign-off on the flow of `be13107`, runs/zae_channel_route.rst |
| top cells | about 15,000 | 28,904 standard cells in the final database (final stage's report), the eight partitions as blocks; 21,310 synthesised (sign-off's count) | top's final stage and sign-off, flow of `b58f5d9` |
| SLVT share | <= 28% | top 1.13% of its 28,904 standard cells, partition 2.0%, in the final stages' reports | flow of `b58f5d9`, runs/zae_top_route.rst, runs/zae_channel_route.rst |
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

- Top electrical at sign-off. 27 pins are over the 0.32 ns slew limit at SS
  (20 at TT, 21 at FF), the worst 0.426 ns at `_28400_/A1`, an AO21 input
  on a long net. The final stage's swaps left 19 nets over its own 300 ps.
  The rest need buffers, which only the ECO stage adds.
- Top clocks at sign-off. The clock-pin slew is 60.746 ps at TT on 3 of
  7,370 pins (limit 60), `u_host_ingress.update_finishing` first. The final
  stage has no target for clock-pin slew.
- The top's window workload fails its IR limit on VSS: 1.629% against 1.6%
  at 315.95 mW, in the spine at (134.8, 171.7) um. The sustained workload
  passes (0.98% and 1.05% at 219.42 mW). The cause was not looked into.
- The `tool:` row of `M4.W.3` on the SRAM supply pads, with 8,730 markers at
  the top. Sign-off draws a black box's LEF pins only where the judged
  database places it, so at the top, where the SRAMs lie inside the
  partition, nothing is drawn under the grid's M4 via pads. `make sram-pads`
  holds all 8,730 markers to edges of grid pads wholly on an SRAM supply pin
  of their own net.
- Flat timing (`make flat-timing` with sign-off's netlists and extraction)
  fails four of six sessions. Hold is -7.6 ps at SS and -6.7 ps at FF on the
  input ports `pgm_unit[*]` into the event distributor, inside the top, and
  setup -0.5 ps at SS on one path across a partition edge. Shift passes.
  Clock spread (`make skew`) passes: 99.7 ps at SS through the hierarchy
  and at most 79.0 ps inside each partition copy.
- The route check stage (`make top-route-check`) checks only its first 40
  markers again, and the whole-die check of the clean top route reports 499
  markers at its tiles' edges, so the stage fails on a clean route. The
  judged run passed it with `TOP_ROUTE_CHECK_ACCEPT=1`, and the same script
  with 1,000 windows found none of the 499 again. Raising the count in
  `flow/top.mk` reruns every top stage, since each hashes that file. The
  check was not run on the previous layout's route with the trunk held,
  whose database was lost with the build machine.
- The hot spot record runs/ir_hotspots.rst is of the final databases of
  the previous freeze `4f60fc8`. `make handoff` (runs/handoff.rst, "At the
  RTL freeze 7fd019f") and the IR maps in runs/ are of the new final
  databases. Release 1.0 waits for a top that signs
  off.
- The ECO stage of both levels is not in the final databases. The
  partition's ECO route left thousands of violations round the kept wires,
  and the top's route of changed nets among held wires has not ended clean.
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
| `make handoff` | the views for chip integration from the final databases into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, IR maps and the virus run's activity (last run on the final databases of the freeze `7fd019f`, flow of `b58f5d9`, runs/handoff.rst) |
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
