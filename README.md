# Kastelruth-RTE

Kastelruth-RTE is the receive transport engine of a 2x800G AI-fabric NIC, one
engine per port. It takes one parsed packet header per cycle at 1.0 GHz, keeps
the receive state of 2,048 sprayed connections (eight planes, 24-bit wrapping
PSNs, 128-packet received bitmaps) in 24 SRAM macros, issues placement
descriptors to the DMA write engine, and sends coalesced selective
acknowledgments and read re-requests to the TX packet builder. It has full
scan and at-speed memory BIST, and is implemented flat in ASAP7 as the level
`rte`.

![Design after global route in run r06: the 24 macros in their four
clusters, the thermal keep-out (red) and the standard cells spread over the
centre region and the central band](runs/r06_global_route.png)

The design is **not signed off**. The RTL is frozen at commit 380a742. Run
r06 (commit d35f05b) took it through the whole flow to a filled layout and
GDS, with the detailed router capped at four iterations: 104 routing
violations are left, and setup misses by about 150 ps after extraction. The
full `signoff run` on that layout completed (SIGNOFF FAIL, 17 checks
passed, power 172 mW). Its misses are routing, DRC and LVS where the router
stopped, setup and hold, slew, port skew and static IR drop; each is listed
in signoff/pending with its figure and cause. The run's other failures came
only from pending rows of run r05 that no longer fail, which are removed.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform traffic with eight-plane reordering | at least 950 headers per 1,000 cycles | 999 | bench run workload, commit 380a742 |
| Placement latency without bank contention | at most 9 cycles | 8 | bench run latency, commit 380a742 |
| Memory BIST, all 24 macros | under 20,000 cycles | 5,125 | bench run bist, commit 380a742 |
| Five-bank rotation of distinct connections | one header per cycle | 1.000 per cycle | bench run banks, commit 380a742 |
| Cells | about 50,000 (ceiling 100,000) | 46,685 after synthesis | floorplan of run r06 (commit d35f05b) |
| Clock, functional and BIST modes | 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | -152.6 ps at SS after extraction, 1,408 endpoints | sign-off run of r06 |
| Hold at SS and FF | clean | -73.9 ps at FF, 598 endpoints, mostly scan paths | sign-off run of r06 |
| Outline | near 2:1, long side east-west | die 410.562 x 207.360 um (core 406.242 x 203.040 um) | floorplan of run r06 |
| SLVT share | at most 28% | 7.7% in the filled layout | run r06 |
| Scan chains | 24, within 10% of each other | 24 chains of 622 to 623 flops, all 14,946 flops shifted on the layout netlist | run r06 |
| Port registers' clock within 50 ps of the registers' mean | sign-off clocks check | 58.3 ps at SS, 31 of 758 port registers over (late placement descriptor registers) | sign-off run of r06 |
| Static IR drop | at most 3% per rail | 23.7% on VDD and 31.2% on VSS, worst at the macros | sign-off run of r06 |
| Routing, DRC, LVS | clean | 104 router violations; DRC 2 markers in the sampled windows; LVS 9 shorts | run r06 |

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
  to a filled, streamed layout: floorplan, power grid, scan swap and
  stitching, placement, the register tree, the macros' own clock branch, the
  chains stitched again along the clock leaves, the port registers' clocks
  brought near the mean, global and detailed route, fill and GDS (run r06).
- The layout netlist of run r06 is proved equal to the synthesised one and
  passes the bench at gate level (sign-off equiv and gatesim).
- The path from `hdr_data` to the `hdr_ready` register, which missed setup
  after global route in run r04 because its register was clocked early,
  meets setup by 44.5 ps after extraction in run r06, once the port
  registers' clocks are brought near the mean.
- Own checks of what the sign-off command does not measure, each with a
  faulty input that it refuses: the floorplan and final-layout check, the
  clock insertion and skew report, the scan flush simulation of the layout
  netlist and the four-state reset check. All ran on run r06's filled
  layout and passed.
- A full `signoff run` on a complete layout (runs r05 and r06).
- The hand-off views (`make views`: GDS, LEF, Liberty at SS, TT and FF each in
  a session of its own, netlist, SPEF and SDC by mode) built from run r06's
  filled layout.

Open:
- Detailed routing: capped at four iterations, the router left 104
  violations (run r06), which the sign-off routing, DRC and LVS checks
  report. The next route runs uncapped, or the routed ECO stage finishes
  them.
- Timing after extraction (see the table). Of the 1,408 setup endpoints
  that miss at SS, 1,139 are in the tracker and 186 in the bank select. The
  spread placement that made the layout routable lengthened these
  cross-die paths; the routed ECO stage
  (`make eco`, `FINAL_SOURCE=eco`) was tried once and stopped for memory
  before its detailed route ended.
- Static IR drop: 23.7% on VDD and 31.2% on VSS against 3% (run r06), worst
  at the macros' supply pins, and VDD averages 3.6% over the cells too. The
  grid below M8 needs more and wider connections from the M9 straps to the
  rails and to the macros' M4 pins.
- Port skew: 58.3 ps at SS against 50 ps. The clock alignment after the tree
  moves and delays early port registers only; 31 late ones (placement
  descriptor registers at the east edge) are over.
- The macros' clock branch leads the registers' mean by 22 ps at SS after
  extraction, against the planned 60 ps.
- The flow's own timing report on the filled layout (`report:` lines of the
  final stage) reads setup +184 ps where sign-off reads -152.6 ps on the
  same layout, so that report is not trusted; sign-off's figures stand.
- One surviving mutant. It only delays the write-back of a dirty slot, and
  at 12 slots no traffic whose throughput the specification bounds shows
  it, so it stays listed as a weakness of the bench.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs, side by side, the lock, design and bench checks of `signoff`, the
mutant and coverage checks, the reference model's self-test, the four-state
reset check (and its failing counterpart), and the flow through placement
with the floorplan check and `signoff run --early`. It passed in 2,685 s
(45 minutes) for commit 6d9a6a0, in a fresh clone with an empty HOME, on 15
cores that were shared with a sign-off run; the flow step took all of that
time, since routability-driven placement is slower than the timing-driven
placement of earlier runs.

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
runs on 12 threads (`ROUTE_THREADS`) and needs about 36 GB of memory, every
other stage runs on 8 (`THREADS`). `ROUTE_ITERATIONS` caps the router's
iterations (run r06 used 3, that is four iterations).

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
| runs/ | run table and run records; signoff.csv holds the recorded sign-off figures, written by `signoff run --record` |

Figures in this file come from the commits and runs that each row names; run r06 was built from commit d35f05b.
