# Kastelruth-RTE

Kastelruth-RTE is the receive transport engine of a 2x800G AI-fabric NIC, one
engine per port. It takes one parsed packet header per cycle at 1.0 GHz, keeps
the receive state of 2,048 sprayed connections (eight planes, 24-bit wrapping
PSNs, 128-packet received bitmaps) in 24 SRAM macros, issues placement
descriptors to the DMA write engine, and sends coalesced selective
acknowledgments and read re-requests to the TX packet builder. It has full
scan and at-speed memory BIST, and is implemented flat in ASAP7 as the level
`rte`.

![Design after global route in run r10: the 24 macros in their four
clusters, the thermal keep-out (red), each bank's read register and
comparators in the strips along its macros' pin edges, and the rest of the
logic in the centre region and the central band](runs/r10_global_route.png)

The design is **not signed off**. The last full `signoff run` was made on
run r06's filled layout (commit d35f05b): SIGNOFF FAIL, with the misses
listed in signoff/pending. Since then the bank select was changed to remove
r06's worst path, each bank's logic is moved beside its macros, the flow's
timing was made to agree with sign-off's, the power grid was rebuilt to a
written IR budget and the clock alignment handles late registers. Run r09
(commit 87fb2a7) reached global route with these changes except the grid,
and run r10 (commit 39be9ae) with all of them. Neither has been routed
or signed off yet, so the sign-off figures in the table are still run r06's,
and the estimates of the later runs are given beside them.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, uniform traffic with eight-plane reordering | at least 950 headers per 1,000 cycles | 999 | bench run workload, commit 7f04817 |
| Placement latency without bank contention | at most 9 cycles | 8 | bench run latency, commit 7f04817 |
| Memory BIST, all 24 macros | under 20,000 cycles | 5,125 | bench run bist, commit 7f04817 |
| Five-bank rotation of distinct connections | one header per cycle | 1.000 per cycle | bench run banks, commit 7f04817 |
| Cells | about 50,000 (ceiling 100,000) | 45,362 after synthesis | synthesis of commit 7f04817 |
| Clock, functional and BIST modes | 1.0 GHz at SS with 30 ps uncertainty and 5% OCV | -152.6 ps at SS after extraction, 1,408 endpoints (sign-off of run r06); -134.5 ps, 62 endpoints in the calibrated global-route estimate of run r10 | r06, r10 |
| Hold at SS and FF | clean | -73.9 ps at FF, 598 endpoints, mostly scan paths (sign-off of run r06); left to the routed ECO | r06 |
| Outline | near 2:1, long side east-west, at most 85,135 um2 | die 410.562 x 207.360 um, 85,134 um2 (core 406.242 x 203.040 um) | fixed since run r05 |
| SLVT share | at most 28% | 7.7% in the filled layout | run r06 |
| Scan chains | 24, within 10% of each other | 24 chains of 622 to 623 flops, all 14,946 flops shifted on the layout netlist | run r06 |
| Port registers' clock within 50 ps of the registers' mean | sign-off clocks check | 58.3 ps at SS, 31 of 758 port registers over (sign-off of run r06); -15.0 to +40.0 ps in the estimate of run r10 | r06, r10 |
| Static IR drop | at most 3% per rail | 23.7% on VDD and 31.2% on VSS (sign-off of run r06); 1.04% and 1.24% with the new grid on r06's layout | r06, r07 |
| Routing, DRC, LVS | clean | 104 router violations; DRC 2 markers in the sampled windows; LVS 9 shorts | run r06 |

## Status

Closed:
- Interface contract, specification, review table and integration notes (doc/).
- Murphi models of the protocol and the hazard tracker (`make model`), and the
  Python reference model with 15 directed cases.
- Full RTL at 12 slots and its self-checking testbench (11 runs, all
  passing). The bank select was changed after RTL freeze (commit 7f04817),
  for the reason given in the specification, section RTL freeze, and the
  change was reviewed (doc/design_review.rst, rows 14 to 16). Coverage is
  part of CI. The mutant check passes at 29 of 30 mutants and 20 of 20
  control mutants on the changed RTL.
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
- Detailed routing, DRC and LVS of the new layout: no layout after run r06
  has been routed (run r06 left 104 router violations, 2 DRC markers and 9
  shorts).
- Setup: in run r10's calibrated global-route estimate 62 endpoints miss
  at SS. The worst is the path into `hdr_ready` (-134.5 ps), which crosses
  the die from the header pins to the queue reservation logic and back in
  one cycle and needs an RTL change; the slot writes from merge B miss by
  up to 32.4 ps.
- Hold at FF, and slew on long routed nets: left to the routed ECO stage,
  which has not run on a later layout.
- Port skew: the estimate of run r10 leaves the re-request link registers
  at +40 ps from the mean. Sign-off allows 50 ps after extraction, and run
  r06's late registers gained about 20 ps from the estimate to extraction.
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
reset check (and its failing counterpart), and the flow through placement
with the floorplan check and `signoff run --early`. CI's flow runs in
build/ci/rte and places without setup repair, since its checks read the
constraints, macros, supplies and floorplan rather than slack. It passed in
1,092 s (18 minutes) for commit c3f0916, in a fresh clone with an empty
HOME, on 15 cores shared with two flow runs.

Other targets:

| Target | What it does |
|---|---|
| `make function`, `make mutants`, `make coverage` | the lock, design and bench checks, the mutant check, the coverage check |
| `make model` | the Murphi models (needs Debian's rumur) |
| `make cases` | regenerates the reference model's directed cases |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow up to each stage, each saving a database under build/rte/ |
| `make check-layout`, `make scan-flush`, `make clock-report`, `make xprop` | the own checks, each with a `-bad` counterpart that must fail |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF and SDC by mode, the pin table, the STIL scan description and the BIST sheet, with a manifest |
| `make read-path`, `make pin-order`, `make scan-description`, `make bist-sheet` | the hand-off checks, each with a `-bad` counterpart that must fail |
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

Figures in this file come from the commits and runs that each row names; run r06 was built from commit d35f05b, run r09 from commit 87fb2a7 and run r10 from commit 39be9ae.
