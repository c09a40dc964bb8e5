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

The design is not signed off. It is placed at both levels; clock tree,
routing, GDS and the full sign-off run are the next stage.

## Targets and results

Flow figures come from commit `bfccac3` (runs/placement.rst), bench and mutant figures from the commit that this README lands with. Timing at
placement is at SS with ideal clocks, 5% derates and 30 ps setup uncertainty,
and rests on the SRAM's typical-only Liberty view (derated 10%), so it is an
estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS (func, capture) | 1.0 GHz, WNS >= 0 at sign-off, >= -50 ps at placement | partition +72.5 ps, top +99.1 ps | runs/placement.rst |
| scan shift, setup | 100 MHz | partition +627.8 ps, top +202.4 ps | runs/placement.rst |
| host rate in the sustained run | >= 99.9% | 99.979% | `signoff --only bench`, zae_top |
| event to completion, uncontended | <= 10 cycles | 9 cycles | bench run `events` |
| beat to SRAM write | <= 6 cycles | 4 cycles by construction (not measured by a test) | |
| partition cells | about 24,000 plus 4 SRAMs | 29,326 at TRACKER_DEPTH 32, 24,639 at 16 (first synthesis) | runs/placement.rst |
| top cells | about 15,000 | 21,104 (first synthesis) | runs/placement.rst |
| SLVT share | <= 28% | 0% (SLVT is not used) | flow settings |
| partition starting utilization | 54% | 51.1% (open, listed in signoff/pending) | `make check-floorplan` |
| scan chains | <= 1,600 flops, one domain | partition 6 chains, longest 1,467; the ring_clk chain through all partitions holds 1,903 (open) | `make check-floorplan` |
| bench mutants, partition | 85% all, 70% control | 90%, 90% | `signoff --only mutants`, zae_channel |
| bench mutants, top | 85% all, 70% control | 70% all (open, in signoff/pending), 80% control | `signoff --only mutants`, zae_top |
| skew, IR drop, hold, routing | see the specification | not run yet | |

## What is closed and what is open

Closed: the specification and interface (doc/), the commit protocol models
(`make model`), the Python reference model, the RTL of every unit at full
size, the twelve-run bench (all pass at both levels), constraints for the
three modes at both levels, and both flows through detailed placement with the
floorplan, pin, power-grid and scan scripts.

The misses found so far stand in `signoff/pending` with their figures: the
partition's starting utilization (51.1% against 54%) and the ring_clk scan
chain (1,903 flops against 1,600). Not run yet: clock trees, routing, GDS,
extraction, static IR drop and the full sign-off run at both levels. Also
open: the tracker depth (the plan's 24,000-cell estimate is nearest at depth
16, see runs/placement.rst), a gap in a flush burst that a scratch run showed
with `wready` high 95% of the time and a 257-sector zone (not yet in the
bench), and the 6-cycle beat-to-SRAM limit, which no test measures.

## Using it

You need the tools installed on this machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off and which
this repository configures in `signoff/` but never wraps or copies.

| command | what it does |
| --- | --- |
| `make check` | the test command that CI runs: sign-off's lock, design, bench and mutant checks at both levels, the model tests, both flows through placement, the early constraint checks and the floorplan and scan checks |
| `make channel-place`, `make top-place` | a level through detailed placement, a database after each stage under `build/` |
| `make channel-gp` | the partition through global placement, with the constraint, macro and supply checks |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make model` | the Murphi models of the commit protocol (outside CI, needs the `rumur` package) |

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
| `scripts/` | stage runner, floorplan check, power feed points, vector generator |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, units, commit protocol, design review, integration notes |
| `runs/` | the run table, run records and layout pictures |
