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

![placed top](runs/zae_top_placed.png)

The design is not signed off. Both levels are placed on their designed
floorplans and have a clock tree; neither is routed yet, so there is no GDS,
extraction, static IR drop or full sign-off run. The RTL is frozen (see below).

## Targets and results

Figures name the run that made them. Bench, mutant and coverage figures come
from CI at `5efccd2`. Flow figures are at SS with 5% derates and
30 ps setup uncertainty and rest on the SRAM's typical-only Liberty view
(derated 10%); the top's also rest on a partition abstract that is not the
routed one. All of them are estimates until the routed sign-off run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS (func, capture) | 1.0 GHz, WNS >= 0 at sign-off, >= -50 ps at placement | placed: partition +147.1 ps, top +72.7 ps; after the clock tree: partition +23.6 ps, top -23.1 ps | `make channel-timing top-timing` at `36a8739`, runs/zae_channel_route.rst (`bd86db3`), runs/zae_top_route.rst (`e3d2cec`) |
| hold at SS and FF | >= 0 with 8 ps uncertainty | partition +10.0 ps, top +8.1 ps after the clock tree | same |
| skew within a partition | <= 80 ps | 54.2 ps after the clock tree, 105.4 ps after global routing (open) | runs/zae_channel_route.rst (`6c63941`) |
| skew through the hierarchy | <= 100 ps | 89.0 ps at SS after the top's clock tree, on placement parasitics | runs/zae_top_route.rst (`e3d2cec`) |
| host rate in the sustained run | >= 99.9% | 99.979% | `signoff --only bench`, both levels, CI |
| event to completion, uncontended | <= 10 cycles | 9 cycles | bench run `events` |
| beat to SRAM write | <= 6 cycles | 4 cycles, proved without bound | `make formal-beat_latency` |
| partition cells | about 24,000 plus 4 SRAMs | 24,377 at `TRACKER_DEPTH` 16 (29,326 at 32), first synthesis | runs/zae_channel_route.rst |
| top cells | about 15,000 | 23,433 after placement, the eight partitions as blocks | runs/zae_top_route.rst |
| SLVT share | <= 28% | partition 0.5% after global routing; 0% placed | `make slvt`, runs/zae_channel_route.rst |
| partition starting utilization | 54% | 55.0% (target 54 +- 2; 53.8% before the flush reader fix) | `make check-floorplan`, CI at `5efccd2` |
| scan chains | <= 1,600 flops, one domain | partition six chains, 6,943 flops, the longest 1,359, with 151 on `ring_clk`; the `ring_clk` chain through the top and all partitions 1,303 | `make check-floorplan`, CI at `5efccd2` |
| bench mutants, partition | 85% all, 70% control | 90%, 85% | `signoff --only mutants`, CI |
| bench mutants, top | 85% all, 70% control | 96.7%, 90% | `signoff --only mutants`, CI |
| coverage, lines and branches | 90% at each level | partition 100%, top 99.8% lines and 99.5% branches | `signoff --only coverage`, CI |
| static IR drop | <= 3% at 1.25 times the virus power | not run | |

## What is closed and what is open

Closed: the specification and interface (doc/), the commit protocol models
(`make model`), the Python reference model, the RTL of every unit at full size
with `TRACKER_DEPTH` 16, the twelve-run bench (all pass at both levels),
mutants and coverage at both levels in CI, constraints for the three modes at
both levels, both flows through placement with the floorplan, pin, power-grid
and scan scripts, the clock tree stages of both levels, and the project's own
checks: flat timing and skew across the hierarchy (`make flat-timing skew`),
SLVT share, clock slew, IR hot spots, the scan shift simulation
(`make check-scan`) and the four-state reset simulation (`make check-xprop`),
each with a self-test on planted faults. The formal proofs (`make formal`)
cover the flush reader, the DRAM writer's burst rule and the beat latency.

RTL freeze: commit `8bf5173`, moved to `5efccd2` by the flush reader fix that a
failing bench case called for (design review S5). Later RTL changes need a
reason from a report, a review or a failing test.

Open:

- The flush reader fix (`5efccd2`, design review S5) adds about 1,900 cells
  and 291 um2 to each partition in a mapping of the unit alone. The placed and
  clock tree figures above come from the RTL before it; the partition has not
  been timed with it yet.
- Routing. The partition's detailed route stopped with 11 violations at the
  supply via stacks after eight iterations. Its hold repair after global
  routing now runs in a session of its own, since in the stage's session it
  crashed twice in the router's pin access. With the taller spine the top's
  global route came down to 40 overflowed gcell edges at its fifteenth extra
  iteration, when it was stopped for time.
- Clock skew after global routing in the partition (105.4 ps, limit 80), and
  the top's clock gate enables in the DRAM writer (-23.1 ps at SS after the
  clock tree).
- Not run: GDS, extraction, static IR drop, the full sign-off at both levels,
  and the project's checks on routed databases.
- Mutant survivors, all within the bars (CI at `5efccd2`). At the top:
  `bc_last` on a Zone Finish (ignored by the partition) and a forwarded copy of
  a local ring request (ignored by the ring root), neither of which reaches a
  port, and, since the flush reader fix, a reader that never takes a word
  straight from its read register, which no run now makes it do. In the
  partition: six, in the tracker's offset and event match and its age order,
  the zone state's push offset, the BIST's second pass and the ingress's tail
  lanes, which still want better tests.
- The flush reader proof's bounded `beats` task did not finish in 50 minutes.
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
| `make channel-cts`, `channel-grt`, `channel-route`, `channel-final` | the partition's later stages; `channel-abstract` writes its LEF and a Liberty view a corner from the final database |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | the top's later stages, on the partition's final abstract |
| `make signoff` | both levels to their final databases, `signoff run` on each, then the project's own checks (run with `-k`) |
| `make flat-timing skew slvt clock-slew ir-hotspots` | the project's checks beside sign-off; `CHECKS_STAGE=placed` runs them on the placed databases |
| `make check-scan`, `make check-xprop` | the scan shift simulation through every chain, and the four-state reset simulation of both levels |
| `make formal` | the SBY proofs of the flush reader, the DRAM writer and the beat latency |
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
