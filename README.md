# Kastelruth-RTE

Kastelruth-RTE is the receive transport engine of a 2x800G AI-fabric NIC, one
engine per port. It takes one parsed packet header per cycle at 1.0 GHz, keeps
the receive state of 2,048 sprayed connections (eight planes, 24-bit wrapping
PSNs, 128-packet received bitmaps) in 24 SRAM macros, issues placement
descriptors to the DMA write engine, and sends coalesced selective
acknowledgments and read re-requests to the TX packet builder. It has full
scan and at-speed memory BIST, and is implemented flat in ASAP7 as the level
`rte`.

![Design after global route: the 24 macros in their four clusters, the
thermal keep-out (red) and the standard cells in the central
band](runs/r04_global_route.png)

The design is **not signed off**. The RTL is frozen at commit 380a742. The
flow runs from synthesis through the clock tree and global route with no
overflow (run r04). Detailed routing does not yet converge: it left 6,810
violations after three iterations and 75 minutes. That layout was filled
and streamed to GDS as a first look (run r05), but the full sign-off run
has not been made.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform traffic with eight-plane reordering | at least 950 headers per 1,000 cycles | 999 | bench run workload, commit 380a742 |
| Placement latency without bank contention | at most 9 cycles | 8 | bench run latency, commit 380a742 |
| Memory BIST, all 24 macros | under 20,000 cycles | 5,125 | bench run bist, commit 380a742 |
| Five-bank rotation of distinct connections | one header per cycle | 1.000 per cycle | bench run banks, commit 380a742 |
| Cells | about 50,000 (ceiling 100,000) | 46,685 after synthesis | floorplan of run r04 (commit 6ab5405) |
| Clock, functional and BIST modes | 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | -12.6 ps after global route (estimate) | run r04 (commit 6ab5405) |
| Outline | near 2:1, long side east-west | die 410.562 x 207.360 um (core 406.242 x 203.040 um) | floorplan of run r04 (commit 6ab5405) |
| SLVT share | at most 28% | 0.2% after placement | CI on commit 6ab5405 |
| Scan chains | 24, within 10% of each other | 24 chains of 622 to 623 flops | run r04 |
| Hold at SS and FF | clean | -31.5 ps after global route (estimate) | run r04 (commit 6ab5405) |
| Static IR drop, routed timing, DRC, LVS | as the specification's limits | not run yet | |

## Status

Closed:
- Interface contract, specification, review table and integration notes (doc/).
- Murphi models of the protocol and the hazard tracker (`make model`), and the
  Python reference model with 15 directed cases.
- Full RTL at 12 slots, frozen at commit 380a742, and its self-checking
  testbench (11 runs, all passing). Coverage is part of CI (99.1% of lines
  and 97.9% of branches). The mutant check passes at 29 of 30 mutants and
  20 of 20 control mutants.
- Constraints for the modes func, shift and bist, and the flow from synthesis
  through the register tree, the macros' own clock branch, scan chains
  stitched again along the clock leaves and global route. The stages after
  it (detailed route, a routed timing ECO, fill and GDS) are written. The
  detailed route has not converged, fill and GDS ran on the capped route
  (run r05), and the ECO stage has never run.
- Own checks of what the sign-off command does not measure: the floorplan
  and final-layout check (outline, utilization, SLVT share, keep-out with
  routed wires, pins, macro orientation and M4 pin tracks, chains), the clock
  insertion and skew report, the scan flush simulation of the layout netlist
  and the four-state reset check. Each has a faulty input that it refuses.
  The final-layout check has so far run only on a test layout, the clock
  report and the scan flush on the design after the tree.
- The hand-off views target (`make views`), tried on the placed design.

Open:
- Detailed routing does not converge in useful time (run r04), so the full
  sign-off run, IR drop, power and trusted routed timing are still to come.
  The ECO stage (`make eco`, used by `FINAL_SOURCE=eco`) has never run.
- The macros' clock branch leads the registers' mean by 31 ps on average,
  against the planned 60 ps, because the west banks' chains are too long to
  arrive earlier.
- The path from `hdr_data` to the `hdr_ready` register misses setup after
  global route, because its capture flop is clocked about 80 ps before the
  registers' mean, from which the port budget counts.
- One surviving mutant. It only delays the write-back of a dirty slot, and
  at 12 slots no traffic whose throughput the specification bounds shows
  it, so it stays listed as a weakness of the bench.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs, side by side, the lock, design and bench checks of `signoff`, the
mutant and coverage checks, the reference model's self-test, the four-state
reset check (and its failing counterpart), and the flow through placement
with the floorplan check and `signoff run --early`. It took 1,192 s on 15
cores for commit 6ab5405, in a fresh clone with an empty HOME.

Other targets:

| Target | What it does |
|---|---|
| `make function`, `make mutants`, `make coverage` | the lock, design and bench checks, the mutant check, the coverage check |
| `make model` | the Murphi models (needs Debian's rumur) |
| `make cases` | regenerates the reference model's directed cases |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow up to each stage, each saving a database under build/rte/ |
| `make check-layout`, `make scan-flush`, `make clock-report`, `make xprop` | the own checks, each with a `-bad` counterpart that must fail |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF and SDC by mode |
| `make signoff` | rebuilds everything from a clean checkout to GDS, runs the own checks, then `signoff run` |

A stage is redone when the content of its inputs changes. Detailed routing
runs on 12 threads (`ROUTE_THREADS`), every other stage on 8 (`THREADS`).

The project needs these tools on PATH: `signoff` (the sign-off command, which
judges everything the project builds), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, jq and, for `make model`,
rumur. The ASAP7 platform is read where the flow installation keeps it
(`$FLOW_HOME/platforms/asap7`), and the GDS is streamed by the flow
installation's `def2stream.py`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, sim/ | testbench and the macro's simulation model |
| model/ | reference model, case generator and Murphi models |
| tests/ | directed cases, the four-state check and the scan flush testbench |
| constraints/ | SDC by clock and interface, one file per mode |
| flow/ | Yosys and OpenROAD scripts and their make rules |
| scripts/ | own checks and CI steps |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, review table, model checking, integration |
| runs/ | run table and run records |

Figures in this file come from the commits that each row names.
