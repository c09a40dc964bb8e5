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

![the routed top, first routed database](runs/zae_top_routed.png)

The design is not signed off, and this is not release 1.0. The RTL freeze
moved to `4f60fc8`, for four changes that reports and reviews
called for (listed below). Bench, mutants and coverage pass on it at both
levels, and the top's clock tree meets setup at SS (+11.9 ps, every DRAM
writer gate enable positive). Neither level has been routed at the new
freeze yet. The last whole sign-off runs are on the earlier freeze: the
partition's at `3f87cd4` is OPEN (setup, electrical, clocks), and the top's
at `0dd0a58`, on its first routed database, is OPEN with routing, DRC, LVS,
slack, clocks, electrical and levels failing. Every miss stands in
`signoff/pending`, and the records are runs/zae_channel_route.rst,
runs/zae_top_route.rst and runs/ir_hotspots.rst. The figures below name
their commit. CI (`.ci/run` from a fresh clone with an empty HOME) passed at
`4602863` in 30 minutes; later commits change only the README and the text of
`signoff/pending` rows.

## Targets and results

Figures name the run that made them. Flow and sign-off figures are at SS
with 5% derates and 30 ps setup uncertainty, and rest on the SRAM's
typical-only Liberty view (derated 10%), so every timing, power and IR figure
here is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS (func, capture) | 1.0 GHz, WNS >= 0 at sign-off | partition -38.6 ps on 8 endpoints; top -186.7 ps on 132 endpoints; the top rebuilt with its obstructions, -197.0 ps on 12 endpoints after its global route; at the new freeze, the top's clock tree +11.9 ps with every DRAM writer gate enable at +242.1 ps or more | whole sign-off runs of both levels, runs/zae_channel_route.rst (`3f87cd4`), runs/zae_top_route.rst (`0dd0a58`); the rebuilt top's global route by the flow's report (`60ccf17`); the clock tree at `4f60fc8` (runs/zae_top_route.rst, DRAM writer gate enables) |
| hold at SS and FF | >= 0 with 8 ps uncertainty | partition +6.2 ps; top -63.7 ps at FF on 855 endpoints; the rebuilt top +9.5 ps at SS and +8.8 ps at FF after its global route | same |
| skew within a partition | <= 80 ps | 98.4 ps at SS on the routed partition, 98.4 to 98.7 ps in each copy flat (open); port registers within 33.9 ps of the mean (sign-off's limit 50 ps) | runs/zae_channel_route.rst, `make skew` (runs/zae_top_route.rst) |
| skew through the hierarchy | <= 100 ps | 79.3 ps at SS after the top's clock tree, 254.6 ps at SS and 154.2 ps at FF on the routed top flat (`make skew`, open); the rebuilt top 109.1 ps after its clock tree and 117.7 ps at its global route before repair | runs/zae_top_route.rst |
| static IR drop | <= 3% at 1.25 times the virus power; 0.8% inside a partition, 1.6% above it | virus run: partition 0.190% on VDD and 0.175% on VSS at 27.96 mW; top 1.113% and 1.484% at 234.09 mW, and 0.820% and 0.997% with the top grid's edge straps and wider M8 on the same database; channel 0's full-rate window: partition 0.231% (passes 0.8%), top 1.864% on VSS with every copy loaded at the window's power (fails 1.6%, open); both levels summed at 1.25 times the power at most 2.598% on VSS (window) | sign-off's power and ir checks, runs/ir_hotspots.rst (first routed databases, grid trial by `signoff/zae_top_grid_trial.toml`) |
| host rate in the sustained run | >= 99.9% | 99.979% | `signoff --only bench`, both levels |
| event to completion, uncontended | <= 10 cycles | 9 cycles | bench run `events` |
| beat to SRAM write | <= 6 cycles | 4 cycles, proved without bound | `make formal-beat_latency` |
| partition cells | about 24,000 plus 4 SRAMs | 25,174 synthesised (sign-off's count), 31,588 routed without fill and taps | partition sign-off, runs/zae_channel_route.rst |
| top cells | about 15,000 | about 32,000 after the clock tree with 6,937 hold buffers, the eight partitions as blocks | runs/zae_top_route.rst |
| SLVT share | <= 28% | partition 0.7% routed | runs/zae_channel_route.rst |
| partition starting utilization | 54% | 55.5% at the new freeze (target 54 +- 2) | `make check-floorplan`, CI at `4602863` |
| scan chains | <= 1,600 flops, one domain | partition six chains, 7,132 flops, the longest 1,396; the `ring_clk` chain through the top and all partitions 1,312; 47 chains at the top | `make check-floorplan`, CI at `4602863` |
| bench mutants, partition | 85% all, 70% control | 29 of 30, 19 of 20 | CI at `d9b6416` |
| bench mutants, top | 85% all, 70% control | 29 of 30, 17 of 20 | same |
| coverage, lines and branches | 90% at each level | 100% of lines and branches at both levels | CI at `d9b6416` |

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

Later RTL changes need a reason from a report, a review or a failing test.

Tests added at the new freeze: the reset cases from a random state, the ring
reset window in each `ring_clk` cycle, a map command cut while the command
queue is full, and the write error after an event (in the `resets`, `ring`
and `errors` runs, doc/test_plan.rst). The run for the completion offset's
bit 13 needs 1.05 million cycles, so it stands outside sign-off's runs as
`make sim-wide-offset` (73 s), and it fails on the RTL with that bit held at 0.

Open (each miss also stands in `signoff/pending`):

- Neither level is routed at the new freeze. The whole sign-off runs and the
  figures of the first routed databases below are on the earlier freeze.
- Partition timing after detailed routing (earlier freeze): setup -38.6 ps,
  52 pins over the data slew limit, 7 clock pins over 60 ps at TT, no output
  buffer on the six `scan_out` ports, and skew 98.4 ps against 80. The
  partition flow now buffers the scan outputs after the stitch, estimates
  clock wires with M4 and M5 resistance (the platform's 51 ohm/um had put
  long upper nets 23 ps late and long leaves 20 ps early against the routes),
  holds each clock gate among its registers, gives each SRAM clock pin a
  buffer beside it, repairs with 40 ps setup and 20% slew margins, and
  balances by leaf without delaying any branch past the latest register
  (balancing by gate had raised every register by 240 ps). At the new freeze
  its global route has no overflow, setup +21.2 ps, hold -1.5 ps at FF on two
  endpoints and a spread of 67.2 ps (flow `162d6e9`), but the balance needed
  2,639 buffers for a few late flush reader branches. No detailed route of
  this flow has ended, so its routed figures are not in.
- The top's first routed database fails routing, DRC (43,178 markers), LVS
  (618 shorts), slack, clocks and electrical, after a global route that
  overflowed in the spine. Of the DRC markers, 32,224 V6 spacing markers sit
  on the grid's stack arrays, whose pitch the flow now sets, and all 8,327 M4
  width markers are edges of the partition's grid pads on the SRAMs' supply
  pins, which the black-box SRAM has no layout for at the top (a `tool:` row
  in `signoff/pending`; `make sram-pads` stands in).
- The top rebuilt with the partition's obstructions routes globally with no
  overflow, but its detailed route left 2,488 violations after seven passes,
  and it has no final database. Four in five of them lie within a micron of
  the M7 VSS straps at x = 144.4, 155.8 and 167.1 um, whose via stacks to
  every M2 rail leave no M3 passage, where the zone map's, the DRAM writer's
  and the host ingress's buses take 93% of the M4 tracks. A density cap there
  made the router's first two passes worse (38,780 and 16,196 against 33,792
  and 12,191) and was taken out; fewer stack vias under those straps, or
  padding on the zone map's cells, are the next tries.
- The top's clock spread after repair (254 ps) came from setup repair
  swapping 14 cells of the DRAM writer's clock path to SLVT. The tree stage
  now keeps repair off the clock cells, and gives the four south-edge ring
  registers a buffer of their own (70.4 ps clock-pin slew at TT before). At
  global route the spread stays at 164.6 ps and the clk port registers lie
  within -29.2 and +14.3 ps of the mean, but setup is -167.7 ps (DRAM writer,
  at the earlier freeze) and hold at FF -18.7 ps on one endpoint; ring_clk's
  remote group reads -58.2 ps at FF against 50.
- Flat timing and skew across the hierarchy fail on the first routed
  databases (setup -195.4 ps, hold -63.9 ps at FF, spread 254.6 ps at SS).
- The top's drop in channel 0's full-rate window, with every partition copy
  loaded at that power, is 1.864% on VSS against 1.6% on the first routed
  grid. The grid's edge straps and wider M8 are in the flow but not yet in a
  routed database.
- Mutant survivors: the offset bit 13 (tested outside sign-off's runs), the
  ingress tail lanes on a finish with `bc_first` (no top input makes one),
  `bc_last` on a finish (the partition ignores it), the forwarded copy of a
  local ring request (only visible while `ring_out_valid` is low, where the
  outputs are undefined) and the flush reader's direct take, which no run
  reaches. Partition benches that catch two of them are not yet in the
  project.
- The twelve bench runs take 49 to 53 s together (53 s in CI at `4602863`),
  over the 40 s that keeps gate simulation and mutants quick.
- The four-state simulation rewrites five RTL lines that Icarus cannot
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
| `make channel-cts`, `channel-grt`, `channel-route`, `channel-route-repair`, `channel-final` | the partition's later stages; `channel-abstract` writes its LEF and a Liberty view a corner from the final database, and `channel-abstract-grt` the same from the global-routed one |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | the top's later stages, on the partition's final abstract (`CHANNEL_VIEW=grt` or `placed` takes an earlier view) |
| `make signoff` | both levels to their final databases, `signoff run` on each, then the project's own checks (run with `-k`) |
| `make flat-timing skew slvt clock-slew ir-hotspots` | the project's checks beside sign-off; `CHECKS_STAGE=placed` runs them on the placed databases |
| `make check-scan`, `make check-xprop` | the scan shift simulation through every chain, and the four-state reset simulation of both levels |
| `make formal` | the SBY proofs of the flush reader, the DRAM writer and the beat latency |
| `make sim-wide-offset` | the bench run for completion offsets of 8,192 sectors and more, outside sign-off's runs |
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
