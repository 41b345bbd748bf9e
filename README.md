# Kastelruth-RTE

Kastelruth-RTE is the receive transport engine of a 2x800G AI-fabric NIC, one
engine per port. It takes one parsed packet header per cycle at 1.0 GHz, keeps
the receive state of 2,048 sprayed connections (eight planes, 24-bit wrapping
PSNs, 128-packet received bitmaps) in 24 SRAM macros, issues placement
descriptors to the DMA write engine, and sends coalesced selective
acknowledgments and read re-requests to the TX packet builder. It has full
scan and at-speed memory BIST, and is implemented flat in ASAP7 as the level
`rte`.

![Routed signal layers M2 to M7 of run r12's filled layout: M6 runs over
the east macro clusters, M7 carries the long vertical nets east of the
keep-out (the black and white square)](runs/r12_routed.png)

The design is **not signed off**. Run r12 is the latest routed layout: the
current RTL (with ingress's own queue counts and the clock gate move, the
netlist and tree of run r11) with hold repaired at global route on the
global route's own parasitics (commit a0e64ee), routed to no marker and
filled as routed, without the routed ECO (runs/r12_routed.rst). On it the
sign-off command's layout and timing checks (`signoff run --only`, not the
full run) read setup met at SS (+0.7 ps), routing, clocks, DRC, LVS and
equivalence passing, and hold (-36.1 ps at SS, 257 endpoints at FF) and slew (113 pins at SS)
missing, as listed in signoff/pending. Every own check passes on it, and
the hand-off views were built from it. Its routed ECO, which repairs the
hold and slew misses, was running when these figures were written.

Run r11 (the same RTL, hold left to the ECO) routed to no marker in 54
minutes, but its routed ECO stopped twice in the router's pin access
(runs/r11_routed.rst); the ECO now routes the whole design again from its
guides when that happens. The bench, mutant and coverage figures below are
those of the current RTL.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform traffic with eight-plane reordering | at least 950 headers per 1,000 cycles | 999 | bench run workload, commit 774ea35 |
| Placement latency without bank contention | at most 9 cycles | 8 | bench run latency, commit 774ea35 |
| Memory BIST, all 24 macros | under 20,000 cycles | 5,125 | bench run bist, commit 774ea35 |
| Five-bank rotation of distinct connections | one header per cycle | 1.000 per cycle | bench run banks, commit 774ea35 |
| Cells | about 50,000 (ceiling 100,000) | 45,379 after synthesis (66,003 with taps, tree and repair in run r12) | synthesis of commit 774ea35, r12 |
| Clock, functional and BIST modes | 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | met: +0.7 ps at SS after extraction, no failing endpoint (sign-off checks of run r12 as routed, without the ECO) | r12 |
| Hold at SS and FF | clean | -36.1 ps at SS (14 endpoints), -24.7 ps at TT, -20.1 ps at FF (257 endpoints), worst a scan input hop (sign-off checks of run r12 as routed); the routed ECO's repair reached +5.0 ps before its route, which has not run to the end | r12 |
| Outline | near 2:1, long side east-west, at most 85,135 um2 | die 410.562 x 207.360 um, 85,134 um2 (core 406.242 x 203.040 um) | fixed since run r05 |
| SLVT share | at most 28% | 6.4% in the filled layout | run r12 |
| Scan chains | 24, within 10% of each other | 24 chains of 623 to 624 flops, all 14,956 flops shifted on the layout netlist | run r12 |
| Slew at SS | at most 320 ps | 113 pins over, worst 401 ps at the slot clock gates' scan enable (sign-off checks of run r12 as routed) | r12 |
| Port registers' clock within 50 ps of the registers' mean, clock slew | sign-off clocks check | pass (sign-off checks of run r12; run r10 had one port register at 74.7 ps and one clock pin at 71.3 ps) | r12 |
| Static IR drop | at most 3% per rail | 1.06% on VDD and 1.62% on VSS (sign-off checks of run r10, at the 156 feed points of the bump sites; not run on run r12, whose grid is the same) | r10 |
| Routing, DRC, LVS | clean | pass: no router marker, and the sign-off routing, DRC and LVS checks pass | run r12 |

## Status

Closed:
- Interface contract, specification, review table and integration notes (doc/).
- Murphi models of the protocol and the hazard tracker (`make model`), and the
  Python reference model with 15 directed cases.
- Full RTL at 12 slots and its self-checking testbench (11 runs, all
  passing). Two changes were made after RTL freeze, each for the reason
  given in the specification, section RTL freeze, and each reviewed
  (doc/design_review.rst): the bank select became an OR of offered words
  (commit 7f04817, rows 14 to 16), and ingress keeps its own counts of the
  queues' unreserved entries (commit 4e549e8, rows 17 to 20), with
  assertions of each queue's exact balance and a check that `hdr_ready`'s
  input cone holds no queue register. Coverage is part of CI. The mutant
  check passes at 29 of 30 mutants and 20 of 20 control mutants.
- Constraints for the modes func, shift and bist, and the flow from synthesis
  to a filled, streamed layout (run r06).
- The flow's timing agrees with sign-off's: on run r06's filled layout the
  final stage's report now reads sign-off's setup and hold at SS and FF to
  the picosecond, and the placement and global-route estimates are fitted
  to sign-off's extraction (run r07).
- The power grid was rebuilt to a budget written in the specification; on
  run r06's layout it reads 1.04% on VDD and 1.24% on VSS (run r07).
- The layout netlist of run r12 is proved equal to the synthesised one
  (sign-off equiv, with scan_en low); run r06's also passed the bench at
  gate level (gatesim), which was not run on run r12.
- Own checks of what the sign-off command does not measure, each with a
  faulty input that it refuses: the floorplan and final-layout check, the
  clock insertion and skew report, the scan flush simulation (which reads
  the STIL scan description), the four-state reset check, the read-data
  path check, the pin order and the BIST sheet. The layout checks among
  them (final layout, clock report, scan flush, read-data path, pin order,
  STIL and BIST sheet) ran on run r12's filled layout and passed; the
  faulty inputs were last refused on run r06's, and the four-state reset
  check runs in CI.
- The hand-off views (`make views`) with their manifest, the pin table, the
  STIL scan description and the BIST sheet, built from run r12's filled
  layout, as routed (doc/handoff.rst).

Open:
- A signed-off layout. Run r12 was checked as routed, without the routed
  ECO, with the layout and timing checks of the sign-off command (not the
  full run, no `--record`). Its misses, each in signoff/pending: hold
  -36.1 ps at SS and -20.1 ps at FF (257 endpoints), slew at 113 pins at SS
  (worst 401 ps). Routing, the clock checks (port skew and clock slew
  included) and DRC, LVS and equivalence pass.
- The routed ECO of run r12. Its repair met hold (+5.0 ps) and setup
  (+6.5 ps) before its route on 1,089 changed nets, but the route was killed
  for memory (38 GB) while the sign-off checks ran beside it. Started
  again alone, its route stopped in pin access (DRT-1231) on a scan enable
  pin in the third iteration, as both of run r11's ECO routes had, and the
  ECO then dropped every signal wire to route the whole design again from
  its guides. That route ran 64 iterations in about an hour and ended
  with 488 markers (123 of them M1 spacing, which suggests pin access
  beside the ECO's new cells), then stopped on a wrong report path, now
  fixed.
  The ECO does not yet give a clean layout.
- The global route's estimate of hold was 49 ps optimistic at SS and 27 ps
  at FF against the routed wires in run r12 (+13.2 and +7.1 ps estimated,
  -36.1 and -20.1 ps at sign-off), so its 10 ps margin leaves work for the
  ECO.
- Release 1.0 and its run of `make signoff` from an empty build: the flow
  takes about 40 minutes to global route, an hour to route, an hour for
  the ECO and about 2 hours 20 minutes for the whole sign-off run, which
  is near the limit of one working session.
- The compact placement of the slots and the merge that the plan draws was
  not reached: two fences failed (runs/r08_placement.rst), and the density
  stays at 0.50.
- The macros' clock branch leads the registers' mean by 46.1 ps at SS in
  run r12 (29.1 ps at FF), against the planned 60 ps.
- One surviving mutant. It only delays the write-back of a dirty slot, and
  at 12 slots no traffic whose throughput the specification bounds shows
  it, so it stays listed as a weakness of the bench.
- No ATPG tool is installed, so the STIL scan description has been read
  only by the project's own scan flush.

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs, side by side, the lock, design and bench checks of `signoff`, the
mutant and coverage checks, the reference model's self-test, the four-state
reset check (and its failing counterpart), the queue count assertions on
their two planted faults, and the flow through placement with the
floorplan check, `signoff run --early` and the check of `hdr_ready`'s input
cone. CI's flow runs in build/ci/rte and places without setup repair, since
its checks read the constraints, macros, supplies and floorplan rather than
slack. It passed in 537 s (9 minutes) for commit 45e8201, in a fresh
clone with an empty HOME, alone on 15 cores.

Other targets:

| Target | What it does |
|---|---|
| `make function`, `make mutants`, `make coverage` | the lock, design and bench checks, the mutant check, the coverage check |
| `make model` | the Murphi models (needs Debian's rumur) |
| `make cases` | regenerates the reference model's directed cases |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | the flow up to each stage, each saving a database under build/rte/ |
| `make check-layout`, `make scan-flush`, `make clock-report`, `make xprop` | the own checks, each with a `-bad` counterpart that must fail |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF and SDC by mode, the pin table, the STIL scan description and the BIST sheet, with a manifest |
| `make read-path`, `make pin-order`, `make scan-description`, `make bist-sheet` | the hand-off checks, each with a `-bad` counterpart that must fail |
| `make ready-cone`, `make queue-count-bad` | the check of `hdr_ready`'s input cone in the synthesized netlist (with `-bad`), and the bench's queue count assertions on two planted faults |
| `make signoff` | rebuilds everything from a clean checkout to GDS (with the routed ECO), then runs the own checks beside `signoff run` |

A stage is redone when the content of its inputs changes. Detailed routing
runs on 12 threads (`ROUTE_THREADS`) and needs about 38 GB of memory, and
the routed ECO's route as much, even on 8 threads: run each alone on a
machine of 47 GB (run r12's ECO was killed for memory beside the sign-off
checks). Every other stage runs on 8 (`THREADS`). `ROUTE_ITERATIONS` caps
the router's iterations (run r06 used 3, that is four iterations).
`make final-image` draws the routed layers of the final stream, and
`make signoff SIGNOFF_FLAGS=--record` records the sign-off run's figures.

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

Figures in this file come from the commits and runs that each row names; run r06 was built from commit d35f05b, run r09 from commit 87fb2a7, run r10 from commit 39be9ae to global route and from commit b91808e for its route, fill and sign-off checks, run r11 from commit 1a60837 (its ECO from commit 0145d9b), and run r12 from run r11's tree with the global route of commit a0e64ee and the route and fill of commit ce7dab3. The bench figures are those of commit 774ea35.
