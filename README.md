# Kastelruth-RTE

Kastelruth-RTE is the receive transport engine of a 2x800G AI-fabric NIC, one
engine per port. It takes one parsed packet header per cycle at 1.0 GHz, keeps
the receive state of 2,048 sprayed connections (eight planes, 24-bit wrapping
PSNs, 128-packet received bitmaps) in 24 SRAM macros, issues placement
descriptors to the DMA write engine, and sends coalesced selective
acknowledgments and read re-requests to the TX packet builder. It has full
scan and at-speed memory BIST, and is implemented flat in ASAP7 as the level
`rte`.

![Placed layout: the 24 macros in their four clusters, the thermal keep-out
(red) and the standard cells in the central band](runs/r03_placement.png)

The design is **not signed off**. It has been taken through placement; clock
tree, routing, GDS and the full sign-off run are still open.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform traffic with eight-plane reordering | at least 950 headers per 1,000 cycles | 999 | bench run workload, commit 380a742 |
| Placement latency without bank contention | at most 9 cycles | 8 | bench run latency, commit 380a742 |
| Memory BIST, all 24 macros | under 20,000 cycles | 5,125 | bench run bist, commit 380a742 |
| Five-bank rotation of distinct connections | one header per cycle | 1.000 per cycle | bench run banks, commit 380a742 |
| Cells | about 50,000 (ceiling 100,000) | 46,685 after synthesis, 51,467 after placement | runs r01 and r03 |
| Clock, functional and BIST modes | 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | +11.8 ps (func and bist) after placement, ideal clock, estimate | run r03 |
| Starting utilization | 54% | 54.0% planned, 52.4% after placement | run r03 |
| Outline | near 2:1, long side east-west | die 410.6 x 207.4 um (core 406.2 x 203.0 um) | run r03 |
| SLVT share | at most 28% | 0.1% after placement | run r03 |
| Scan chains | 24, within 10% of each other | 24 chains of 622 to 623 flops | run r03 |
| Static IR drop | at most 3% per rail | not measured yet | |
| Hold at SS and FF, routed timing, DRC, LVS | clean | not run yet | |

## Status

Closed:
- Interface contract, specification, review table and integration notes (doc/).
- Murphi models of the protocol and the hazard tracker (`make model`), and the
  Python reference model with 15 directed cases.
- Full RTL at 12 slots and its self-checking testbench (11 runs, all
  passing). Coverage passed once outside CI (on commit 4a14423). The mutant
  check passes in CI on commit 89e53e1 at 29 of 30 mutants and 20 of 20
  control mutants.
- Constraints for the modes func, shift and bist, and the flow from synthesis
  through placement with scan stitching, the floorplan check and the early
  sign-off run.

Open:
- One surviving mutant. It only delays the write-back of a dirty slot, and
  at 12 slots no traffic whose throughput the specification bounds shows
  it, so it stays listed as a weakness of the bench.
- Placement slack is thin (+11.8 ps). The first global route attempt, with
  the clock held out, did not clear its overflow in 20 minutes and was
  stopped (run r03), so congestion is the next thing to read.
- Clock tree, routing, fill, GDS and the full sign-off run, with the own
  scripts for what the command does not measure (scan shift simulation, clock
  skew, keep-out after routing, SLVT share).
- Static IR drop, power and hold at the fast corner.
- Coverage in CI and RTL freeze.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs, side by side, the lock, design and bench checks of `signoff`, the
mutant check, the reference model's self-test, the four-state reset check (and
its failing counterpart), and the flow through placement with the floorplan
check and `signoff run --early`. It took 15.5 minutes on 15 cores for
commit 89e53e1.

Other targets:

| Target | What it does |
|---|---|
| `make function` | lock, design and bench checks |
| `make mutants` | mutant check of the bench |
| `make model` | the Murphi models (needs Debian's rumur) |
| `make cases` | regenerates the reference model's directed cases |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, each saving a database under build/rte/ |
| `make groute` | a global route estimate of the placed design, outside CI |
| `make signoff` | the whole sign-off run (only partly buildable yet) |

The project needs these tools on PATH: `signoff` (the sign-off command, which
judges everything the project builds), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, jq and, for `make model`,
rumur. The ASAP7 platform is read where the flow installation keeps it
(`$FLOW_HOME/platforms/asap7`).

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, sim/ | testbench and the macro's simulation model |
| model/ | reference model, case generator and Murphi models |
| tests/ | directed cases and the four-state check |
| constraints/ | SDC by clock and interface, one file per mode |
| flow/ | Yosys and OpenROAD scripts and their make rules |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, model checking, integration |
| runs/ | run table and run records |

Figures in this file come from commit 380a742 (bench and placement, through `make ci` in a fresh clone), except the slot sizing (commit 94a6f0f), as the run records say.
