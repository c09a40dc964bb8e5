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
is `4f60fc8`. At that freeze the partition is routed clean, and its sign-off
misses only hold at FF, by 1.7 ps on three input endpoints, which need hold
buffers from the scripted ECO stage. The top has been rebuilt at the freeze
with a narrower grid via stack that opens M3 tracks in the spine. It routes
globally with no overflow, setup +1.2 ps and hold -3.8 ps at FF on one
endpoint, but its detailed route stopped in its fourth pass at 8,711
violations and it has no final database. Every miss stands in
`signoff/pending`, and the records are runs/zae_channel_route.rst,
runs/zae_top_route.rst and runs/ir_hotspots.rst. The figures below name
their commit. CI (`.ci/run` from a fresh clone with an empty HOME) passed at
`f174a3e` in 38 minutes; the commit after it changes only the README.

## Targets and results

Figures name the run that made them. Flow and sign-off figures are at SS
with 5% derates and 30 ps setup uncertainty, and rest on the SRAM's
typical-only Liberty view (derated 10%), so every timing, power and IR figure
here is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS (func, capture) | 1.0 GHz, WNS >= 0 at sign-off | partition +9.3 ps at sign-off (+41.7 ps at its global route, so 32.4 ps lost in detailed routing); top +1.2 ps after its global route's repair, not yet routed; the first routed top at the earlier freeze -186.7 ps | partition sign-off at `4f60fc8` (whole run, and `--only slack` after the final stage's swaps, runs/zae_channel_route.rst); the top's global route at `878ab2f` (runs/zae_top_route.rst); the top's whole sign-off at `0dd0a58` |
| hold at SS and FF | >= 0 with 8 ps uncertainty | partition -1.7 ps at FF on 3 input endpoints (-4.2 ps on 7 before the final stage's threshold swaps); top -3.8 ps at FF on one endpoint after its global route, -4.1 ps with the partition's routed views | same |
| skew within a partition | <= 80 ps | 72.0 ps at SS on the routed partition (63.9 ps at its global route); port registers within 28.4 ps of the mean (sign-off's limit 50 ps); clock-pin slew 35.4 ps at TT (limit 60); the flat check of each copy needs the top's final database | partition sign-off at `4f60fc8`, runs/zae_channel_route.rst |
| skew through the hierarchy | <= 100 ps | the top at the new freeze: 78.9 ps at SS after its clock tree, 127.1 ps at SS and 137.7 ps at FF at its global route (open); 254.6 ps at SS on the first routed top flat (`make skew`, earlier freeze) | runs/zae_top_route.rst |
| static IR drop | <= 3% at 1.25 times the virus power; 0.8% inside a partition, 1.6% above it | virus run: partition 0.201% at the new freeze (0.190% on VDD and 0.175% on VSS at 27.96 mW at the earlier one); top 1.113% and 1.484% at 234.09 mW, and 0.820% and 0.997% with the top grid's edge straps and wider M8 on the same database; channel 0's full-rate window: partition 0.231% (passes 0.8%), top 1.864% on VSS with every copy loaded at the window's power (fails 1.6%, open); both levels summed at 1.25 times the power at most 2.598% on VSS (window) | sign-off's power and ir checks, runs/ir_hotspots.rst (first routed databases, grid trial by `signoff/zae_top_grid_trial.toml`) |
| host rate in the sustained run | >= 99.9% | 99.979% | `signoff --only bench`, both levels |
| event to completion, uncontended | <= 10 cycles | 9 cycles | bench run `events` |
| beat to SRAM write | <= 6 cycles | 4 cycles, proved without bound | `make formal-beat_latency` |
| partition cells | about 24,000 plus 4 SRAMs | 25,338 synthesised at the new freeze (sign-off's count) | partition sign-off at `4f60fc8`, runs/zae_channel_route.rst |
| top cells | about 15,000 | about 32,000 after the clock tree with 6,937 hold buffers, the eight partitions as blocks | runs/zae_top_route.rst |
| SLVT share | <= 28% | partition 0.7% routed | runs/zae_channel_route.rst |
| partition starting utilization | 54% | 55.5% at the new freeze (target 54 +- 2) | `make check-floorplan`, CI at `4602863` |
| scan chains | <= 1,600 flops, one domain | partition six chains, 7,132 flops, the longest 1,396; the `ring_clk` chain through the top and all partitions 1,312; 47 chains at the top | `make check-floorplan`, CI at `4602863` |
| bench mutants, partition | 85% all, 70% control | 29 of 30, 19 of 20 | CI at `cbd1c10` |
| bench mutants, top | 85% all, 70% control | 29 of 30, 17 of 20 (a later draw 18 of 20, doc/test_plan.rst) | same |
| coverage, lines and branches | 90% at each level | 100% of lines and branches at both levels | CI at `cbd1c10` |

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

- Partition hold at FF: -1.7 ps on three endpoints from the `bc_data`
  inputs to the ingress's `in_data` registers. The final stage now swaps
  low-threshold cells on short hold paths to RVT on the extracted wires
  (-4.2 ps on seven endpoints before), and those three paths have no LVT or
  SLVT cell left. They need hold buffers from the scripted ECO stage
  (`make channel-eco`), whose router now also reroutes the nets next to each
  changed pin; it has not yet run on this database. The partition's whole
  sign-off ran on the final database before the swaps (`--record`): it
  passed drc, lvs, routing, equiv, gatesim, crossings and power, and failed
  grid and ir on the six scan output buffers' unconnected supply pins, which
  the final stage now ties (`--only grid` and `--only ir` then pass, 0.201%).
  A whole run on the current database, at `f174a3e`, was stopped before its
  drc, gatesim and mutants checks ended; of the checks it finished, only
  slack is open (the hold above), and grid, ir (passes 0.8%), electrical,
  clocks, routing, lvs, equiv, crossings, power and the constraint checks
  pass.
- The partition flow's changes at the new freeze: a leaf buffer that the tree
  builder put across an SRAM from its registers moves to them after the
  global route, which took the latest register from 664 to 576 ps and cut
  the balance from 2,639 buffers to 466; the route then ended clean in nine
  iterations (177 minutes at six threads).
- The top at the new freeze has no final database. Its grid's M2 to M7
  via stacks are now two cuts wide (`flow/top/pdn.tcl`), which leaves about
  12 more M3 tracks free under each strap; the flow's own solve of the grid
  moves from 0.95% to 1.09% on VSS in the virus run. The detailed router
  fell to 29,372, 9,417 and 8,711 violations after its first three passes,
  against 33,792, 12,191 and 10,995 before, nearly all in the spine: M6
  spacing beside the narrower stack pads and a cluster at the spine's west
  end where the host ports enter. The run ended in its fourth pass when the
  session that ran it stopped.
- The top's first routed database (earlier freeze) fails routing, DRC
  (43,178 markers), LVS (618 shorts), slack, clocks and electrical. Of the
  DRC markers, 32,224 V6 spacing markers sit on the grid's stack arrays,
  whose pitch the flow now sets, and all 8,327 M4 width markers are edges of
  the partition's grid pads on the SRAMs' supply pins, which the black-box
  SRAM has no layout for at the top (a `tool:` row in `signoff/pending`;
  `make sram-pads` stands in). Whether sign-off still reads them so waits
  for a routed top at the new freeze.
- The top's clock tree at the new freeze keeps repair off the clock cells
  (a setup repair had swapped 14 of them to SLVT at the earlier freeze, the
  cause of the 254 ps spread) and gives the four south-edge ring registers a
  buffer of their own. Its spread is 78.9 ps at SS after the tree, but
  127.1 ps at SS and 137.7 ps at FF at the global route, eight `ring_clk`
  port registers lie more than 50 ps early at FF, and the worst register
  clock-pin slew there is 119.3 ps at SS. The tree was balanced to the
  partition's global-routed views; the routed views arrive 23.6 ps earlier
  at SS, so the next top tree is built on them.
- Flat timing and skew across the hierarchy fail on the first routed
  databases (setup -195.4 ps, hold -63.9 ps at FF, spread 254.6 ps at SS).
- The top's drop in channel 0's full-rate window, with every partition copy
  loaded at that power, is 1.864% on VSS against 1.6% on the first routed
  grid. With the grid's edge straps, wider M8 and two-cut stacks, the flow's
  own solve of a rebuilt grid reads 1.10% on VDD and 1.38% on VSS for this
  case, not yet on a routed database.
- Mutant survivors: the offset bit 13 (tested outside sign-off's runs by
  `make sim-wide-offset`), and four that no input at the top's ports can
  make differ at a defined output, each with its argument in
  doc/test_plan.rst. The flush reader's direct take is still open: no run
  reaches it, and a search of 144 finish boundaries at full rate found none.
- The twelve bench runs take 44 s at the top and 50 s at the partition in CI
  at `cbd1c10` (53 s before), over the 40 s that keeps gate simulation and
  mutants quick. The cuts, 11% of the cycles with no check dropped, are
  listed in doc/test_plan.rst.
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
