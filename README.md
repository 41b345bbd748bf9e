# Kastelruth-RTE

Kastelruth-RTE is the receive transport engine of a 2x800G AI-fabric NIC, one
engine per port. It takes one parsed packet header per cycle at 1.0 GHz, keeps
the receive state of 2,048 sprayed connections (eight planes, 24-bit wrapping
PSNs, 128-packet received bitmaps) in 24 SRAM macros, issues placement
descriptors to the DMA write engine, and sends coalesced selective
acknowledgments and read re-requests to the TX packet builder. It has full
scan and at-speed memory BIST, and is implemented flat in ASAP7 as the level
`rte`.

![Routed signal layers M2 to M7 of run r10's filled layout: M6 runs over
the east macro clusters, M7 carries the long vertical nets east of the
keep-out (the white square)](runs/r10_routed.png)

The design is **not signed off**. Run r10 is the first routed layout of the
design with the OR bank select, the moved bank logic, the calibrated flow
timing and the new power grid (global route from commit 39be9ae, fill and
sign-off checks from commit b91808e). The router left one marker, and the
sign-off command's DRC, LVS, power and IR drop checks pass on it. Its misses are
setup on `hdr_ready` and the slot writes, hold, slew and two clock pins in
bank 5, listed in signoff/pending. The total power is 174.6 mW (sign-off's
estimate). The routed ECO had met every setup endpoint but `hdr_ready` and every hold endpoint before its route, but it
stopped at its placement check and saved nothing, so the checks ran on the
layout as routed. They were the layout checks of the sign-off command
(`signoff run --only`), not the full run.

Two changes landed after run r10 and are not routed yet: ingress keeps
its own counts of the queues' unreserved entries (commit 4e549e8), which
takes `hdr_ready` off its cross-die path, and the clock alignment moves a
late clock gate as a whole (commit 1a60837). Run r11 took both to global
route, where setup meets at SS in the calibrated estimate
(runs/r11_global_route.rst). The bench, mutant and coverage figures below
are those of the current RTL.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform traffic with eight-plane reordering | at least 950 headers per 1,000 cycles | 999 | bench run workload, commit 774ea35 |
| Placement latency without bank contention | at most 9 cycles | 8 | bench run latency, commit 774ea35 |
| Memory BIST, all 24 macros | under 20,000 cycles | 5,125 | bench run bist, commit 774ea35 |
| Five-bank rotation of distinct connections | one header per cycle | 1.000 per cycle | bench run banks, commit 774ea35 |
| Cells | about 50,000 (ceiling 100,000) | 45,379 after synthesis (66,863 with taps, tree and repair in run r10) | synthesis of commit 774ea35 |
| Clock, functional and BIST modes | 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | -73.5 ps at SS after extraction, 317 endpoints: `hdr_ready` and 316 slot writes from merge B up to -52.8 ps (sign-off checks of run r10 as routed, without the ECO); +1.2 ps, no failing endpoint, in the calibrated global-route estimate of run r11 | r10, r11 |
| Hold at SS and FF | clean | -48.7 ps at SS and -48.2 ps at FF, 583 endpoints (sign-off checks of run r10 as routed); the ECO's repair reached +5.0 ps before its route | r10 |
| Outline | near 2:1, long side east-west, at most 85,135 um2 | die 410.562 x 207.360 um, 85,134 um2 (core 406.242 x 203.040 um) | fixed since run r05 |
| SLVT share | at most 28% | 6.2% in the filled layout | run r10 |
| Scan chains | 24, within 10% of each other | 24 chains of 623 to 624 flops, all 14,954 flops shifted on the layout netlist | run r10 |
| Port registers' clock within 50 ps of the registers' mean | sign-off clocks check | 74.7 ps at SS at one of 761 port registers, `u_bank_5.fail[2]`; all others within 50 ps (sign-off checks of run r10) | r10 |
| Static IR drop | at most 3% per rail | 1.06% on VDD and 1.62% on VSS (sign-off checks of run r10, at the 156 feed points of the bump sites) | r10 |
| Routing, DRC, LVS | clean | 1 marker in the sign-off routing check (M2 spacing against the keep-out's blockage); DRC and LVS pass | run r10 |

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
- The layout netlist of run r06 is proved equal to the synthesised one and
  passes the bench at gate level (sign-off equiv and gatesim).
- Own checks of what the sign-off command does not measure, each with a
  faulty input that it refuses: the floorplan and final-layout check, the
  clock insertion and skew report, the scan flush simulation (which reads
  the STIL scan description), the four-state reset check, the read-data
  path check, the pin order and the BIST sheet. All ran on run r06's filled
  layout and passed.
- The hand-off views (`make views`) with their manifest, the pin table, the
  STIL scan description and the BIST sheet, built from run r06's filled
  layout (doc/handoff.rst).

Open:
- A signed-off layout. Run r10 was checked as routed, without the routed
  ECO, with the layout checks of the sign-off command (not the full run).
  Its misses, each in signoff/pending: setup -73.5 ps at SS (`hdr_ready`
  and 316 slot writes), hold -48.7 ps at SS and -48.2 ps at FF, slew at 64
  pins at SS (worst 428 ps), port skew at one register (74.7 ps) and clock
  slew at one pin (71.3 ps at TT), both in bank 5.
- The routed ECO must run again with the fix of commit 806dcfa. In run r10
  its detailed route took 85 minutes, because the router works over the
  whole die again for 3,206 changed nets.
- The ingress queue counts and the clock gate move in the alignment are
  not routed yet. Run r11 (commit 1a60837) took them to global route, where
  every setup endpoint meets at SS in the calibrated estimate (+1.2 ps;
  run r10: -134.5 ps) and hold misses by 47.9 ps at SS, which is left to
  the routed ECO.
- Routing: one M2 spacing marker against the keep-out's routing blockage
  in run r10, which the sign-off routing check also reports.
- Own checks on run r10's layout: check-layout fails, because utilization
  is 55.2% against the planned band of 53% to 55%, the scan flush passes,
  and the clock report, read-path, pin-order, STIL and BIST-sheet checks
  were not run on it (they passed on run r06's layout).
- The hand-off views and release 1.0 wait for a routed layout of the
  current RTL.
- The compact placement of the slots and the merge that the plan draws was
  not reached: two fences failed (runs/r08_placement.rst), and the density
  stays at 0.50.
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
slack. It passed in 681 s (11 minutes) for commit ae4ea61, in a fresh clone
with an empty HOME, on 15 cores shared with the sign-off checks of run r10.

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

Figures in this file come from the commits and runs that each row names; run r06 was built from commit d35f05b, run r09 from commit 87fb2a7, run r10 from commit 39be9ae to global route and from commit b91808e for its route, fill and sign-off checks, and run r11 from commit 1a60837. The bench figures are those of commit 774ea35.
