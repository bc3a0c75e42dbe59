# Botein-RTU

Botein-RTU is the ray-stream traversal unit of a ray-tracing accelerator, built on ASAP7 with an
800 MHz core clock. Eight identical hardened slices (`rtu_slice`) sit around a shared top (`rtu`).
The top converts FP32 rays and BVH nodes to an outward-rounded FP16 test format, loads batches of
up to 256 rays into the slices, arbitrates their node requests, broadcasts node records along a
central spine and merges their leaf work onto one port. Each slice walks the BVH for its batch as
a stream of spans (a node and a list of ray indices), testing one ray against both children of
the node every cycle and packing the hits into child lists in four list SRAMs.

![Routed slice](doc/images/rtu_slice.png)

The routed slice (140.1 x 140.7 um): list and ray SRAM columns on the west and east edges, every
signal pin on the north edge, which faces the top's spine.

## Targets and measured results

Slice figures come from the whole sign-off run slice-signoff-5 (commit 668c0ba), top figures
from the whole run top-signoff-4 (commit 30a6f5c), and flat timing and the other project checks
from `make signoff-checks` on those two runs. Both runs gave SIGNOFF PASS. The run of
`make signoff` from commit fdffc96 (signoff-make-1) gave SIGNOFF PASS at both levels with the
same figures. Each run has a record in `runs/`. Paths through the SRAMs are estimates, because the SRAM timing views are typical
only. The routed top is pictured in `doc/images/rtu.png`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns, 38 ps uncertainty, 5% OCV | slice +28.1 ps, top +81.7 ps, flat +27.6 ps | slice-signoff-5, top-signoff-4, flat timing |
| Hold at FF | 10 ps uncertainty | slice +5.4 ps, top +4.7 ps, flat +4.7 ps | slice-signoff-5, top-signoff-4, flat timing |
| Register clock | 100 MHz, asynchronous, 300 ps uncertainty | met in both modes | top-signoff-4 |
| Scan shift | 100 MHz, chains of at most 350 flops | 282 chains (26 top, 32 a slice), longest 343; shift simulated through all on the routed netlists | slice-signoff-5, scan-shift-slice, scan-shift-top |
| SLVT share | at most 25% of cells at each level | 0% at both levels | check-slvt |
| Slice utilization and aspect | 56%, about 1:1 | 55.4% at the floorplan (cells from synthesis), 63.3% routed; 140.13 x 140.67 um | slice-signoff-5, check-floorplan-final |
| Channels between slices | at most 10 um | 9.918 um | check-floorplan-final |
| Static IR drop | 0.8% slice, 2.2% top | slice 0.62%, top 1.90% with the slices' current counted | slice-signoff-5, top-signoff-4 |
| Node latency, port to packing register | at most 14 core cycles | 12 | check-node-latency, both runs |
| Throughput, workload run | at least 6,400 box tests per 1,000 cycles | 6,633 (model estimate 6,819) | bench, both runs |
| Placed cells | about 223,000 in total | 8 x 50,067 + 54,252 = 454,788 | check-cells |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | as specified | check-floorplan-final |
| Coverage | 90% of lines and branches | slice 99.7%, 99.7%; top 99.5%, 99.2% | slice-signoff-5, top-signoff-4 |

The workload behind the throughput figure is 4,096 tile-coherent camera rays in sixteen 256-ray
batches on a 400-box scene, with a node-cache latency of 4 cycles, a mean span of 80.8 rays and
0.067 leaf items a box test (the test cases' README, section workload). Its power at TT is
61.4 mW a slice and 502.6 mW for the unit.

`LANES` stays at 1. The first synthesis gave 44,955 cells for a slice and 35,181 for the top, so
eight slices and the top come to about 395,000 synthesized cells at one lane, already above the
planned 223,000. Two lanes would add a second box lane (about 15,700 cells) and a wider filter in
every slice, moving further from the plan. The slice is within its ceiling of 52,000 cells, and
the top's 35,118 synthesized cells are within the 1.5 times allowance on its planned 30,000.

## What is closed and what is open

Both levels are routed to GDS, and each has had whole sign-off runs that gave SIGNOFF PASS
(slice-signoff-5 and top-signoff-4, then both levels again in one `make signoff` run,
signoff-make-1, from commit fdffc96). The project's own checks passed in that run except the
placed-cell total, which is the only failing step.

Open:

- The total of placed cells is 2.04 times the planned 223,000 and above the levels' ceilings'
  sum of 446,000 (`signoff/pending`).
- The design is not signed off, because the placed-cell total fails in `make signoff`.
- Mutant survivors stay at both levels (nine in the slice's draw, five in the top's, top mutant 107 now caught), each traced
  in `runs/mutants-1.rst`. Most change no output under the interface rules.
- Hold margins are thin: +5.4 ps in the slice and +4.7 ps at the top and flat, at FF.
- The ECO onto the late kit update has not been started.

RTL freeze is declared at commit f6b5ec5, the last commit that changed `rtl/`. After freeze
an RTL change needs a reason from a report, a review finding or a failing test, written in its
commit.

## Running it

You need the installed `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, and the ASAP7 platform under
`$FLOW_HOME`. Make `build/` a link to a folder with room for the databases before you start.

| Command | What it does |
|---|---|
| `make check` | the checks that CI runs: model self-check, lock, design and bench at both levels, slice flow through scan stitching, placed-design check, equivalence, early sign-off at both levels, floorplan checks |
| `make bench` | the twelve testbench runs and a random-start run, with a pass count |
| `make backend-slice` | the slice from synthesis to GDS and its views for the top |
| `make backend-top` | the top from its floorplan to GDS |
| `make signoff` | the whole sign-off at both levels, then the project's own checks (`doc/signoff.rst`) |
| `make signoff-checks` | the project's own checks alone, on what the last whole runs left |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and SDC by mode, of both levels, for the frozen design in `build/handoff/frozen/` and for the ECO in `build/handoff/eco/`, as the integration notes describe (section Hand-off views) |
| `make check-unit-liberty` | the unit's SS timing view against flat timing of the routed unit, within 5 ps |
| `signoff run signoff/rtu_slice.toml` | the whole sign-off of the slice |

The test command is `make check`; CI runs it through `.ci/run`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtu_pkg.sv` holds `LANES` and the sizes |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model; `tests/cases/` holds the cases it generates |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level |
| `tools/` | tool versions, the make include with every tool command, the synthesis script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
