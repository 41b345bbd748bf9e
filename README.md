# Kastelruth-RTE

Kastelruth-RTE is the receive transport engine of a 2x800G AI-fabric NIC, one
engine per port. It takes one parsed packet header per cycle at 1.0 GHz, keeps
the receive state of 2,048 sprayed connections (eight planes, 24-bit wrapping
PSNs, 128-packet received bitmaps) in 24 SRAM macros, issues placement
descriptors to the DMA write engine, and sends coalesced selective
acknowledgments and read re-requests to the TX packet builder. It has full
scan and at-speed memory BIST, and is implemented flat in ASAP7 as the level
`rte`.

![Routed signal layers of run r22's final layout (drawn by flow/routed_image.py)](runs/r22_final.png)

The block is **not yet released**. Run r23 (runs/r23_signoff.rst) is the
last sign-off run: at commit bfe7de6 it ended "SIGNOFF PASS rte" on run
r22's final layout, whose ECO the patch stage had repaired for clock pin
slew and hold after its route, and every own check passed beside it. That
layout was built from an empty build folder at commit 2975415 up to the
trim and at commit 0c46fde from the patch on (runs/r22_patch.rst). No
whole `make signoff` from an empty build has run at the present commit,
and the hand-off views are still run r16's. Run r19 (runs/r19_release.rst),
the release attempt at commit 48677ab, had ended "SIGNOFF FAIL rte (not
signed off): 25 passed; failed: rtl, routing". The table gives run r23's
figures and run r19's beside them.

| Target | Limit | Run r23 (patched ECO) | Run r19 (trimmed ECO) | Checked by |
|---|---|---|---|---|
| Clock | 1.0 GHz (period 1 ns) | setup +4.7 ps; hold +2.0 ps (worst of the modes and corners) | setup +3.1 ps; hold +0.5 ps | sign-off slack, 54 of 54 items |
| Clock pin slew | 60 ps at TT | 49.2 ps | not recorded | sign-off clocks |
| Slew | 320 ps (the kit's limit) | 290.6 ps | 277.8 ps | sign-off electrical |
| Throughput, uniform traffic | 950 headers per 1,000 cycles or more | 999 | 999 | sign-off bench, run workload |
| Throughput within one bank | one header per two cycles | 0.500 for the busiest bank on every shared-bank stream (0.501 on one) | the same | bench run banks (shared-bank streams) |
| Placement latency | 9 cycles or less | 9 | 9 (sign-off bench at commit c353747) | sign-off bench, run latency |
| Memory BIST | under 20,000 cycles | 5,125 | 5,125 | sign-off bench, run bist |
| Port skew | within 50 ps of the mean | 48.6 ps | 29.4 ps | sign-off clocks |
| Die area | at most 85,135 um2 | 85,134 um2 (410.562 x 207.360 um) | the same | sign-off size |
| Utilization at start | 54% | 54.0% at the floorplan; 54.6% final | 54.1% at the floorplan; 54.6% final | own floorplan and layout checks |
| SLVT share | 28% at most | 6.6% | 6.4% | own layout check |
| Scan chains | 24, within 10% | 24 chains of 629 to 630 flops | 24 chains of 629 to 630 flops | own layout check, scan flush |
| Static IR drop | 3% per rail | 1.62% (11.4 mV, VSS) | 1.64% (11.5 mV) | sign-off ir |
| DRC, LVS | no error class beyond a stock block's | pass | pass | sign-off drc, lvs |
| Routing | no router marker, no open or short | pass | 1 marker (M7 spacing to the keep-out) | sign-off routing |
| RTL against the layout netlist | every register proved | pass: 15,267 of 15,279 registers proved, 12 on 20,000 random cycles | 3,162 registers not proved (flop names) | sign-off rtl |

## Status

Closed:
- Interface contract, specification, review table and integration notes (doc/).
- Murphi models of the protocol and the hazard tracker (`make model`), and the
  Python reference model with 15 directed cases.
- Full RTL at 12 slots and its self-checking testbench (11 runs, all
  passing). Three changes were made after RTL freeze, each for the reason
  given in the specification, section RTL freeze, and each reviewed
  (doc/design_review.rst): the bank select became an OR of offered words
  (commit 7f04817, rows 14 to 16), and ingress keeps its own counts of the
  queues' unreserved entries (commit 4e549e8, rows 17 to 20), with
  assertions of each queue's exact balance and a check that `hdr_ready`'s
  input cone holds no queue register, and the tracker writes back the
  oldest dirty slot whose bank is not read (commit ab6d0df, rows 21 to
  26), with assertions of the pick and the age order. Coverage is part of
  CI. The mutant check catches 30 of 30 mutants and 20 of 20 control
  mutants (run r18's sign-off run, and an own `--only mutants` run on
  commit ab6d0df, in which the two mutants of the age order were caught).
  A held-back write-back of any of the 12 slots fails the banks run
  (specification, section Verification).
- Throughput within one bank: with the lowest dirty slot written back
  first, bank 0 took 0.457 headers per cycle on repeated groups of three
  headers of bank 0 and one of another bank, and the busiest bank 0.388 on
  banks 0, 1, 2, 2, 2, 1. With the oldest first (commit ab6d0df) every
  shared-bank stream of the banks run reaches 0.500 on its busiest bank
  and its bound overall (specification, section Slots and throughput).
  Synthesis gives 46,238 cells where it gave 45,379, and the placement's
  repair ended at +11.4 ps against run r17's +10.2 ps. The Murphi tracker
  model now gives dirty slots the write port first, as the RTL does.
- Write-back wait: every bench run fails when an update is passed over at
  12 edges at which its bank is free and another slot is written, which
  the oldest-first order never allows with 12 slots. The longest count
  was 8 (banks run), and `make wait-count-bad` shows the workload run
  failing on it with a lowest-first tracker (specification, section
  Verification).
- Constraints for the modes func, shift and bist, and the flow from synthesis
  to a filled, streamed layout (run r06).
- The flow's timing agrees with sign-off's: on run r06's filled layout the
  final stage's report now reads sign-off's setup and hold at SS and FF to
  the picosecond, and the placement and global-route estimates are fitted
  to sign-off's extraction (run r07).
- The power grid was rebuilt to a budget written in the specification; on
  run r06's layout it reads 1.04% on VDD and 1.24% on VSS (run r07).
- The layout netlists of runs r18 and r19 are proved equal to the
  synthesised ones (sign-off equiv, with scan_en low) and pass the bench
  at gate level (sign-off gatesim, 22 of 22).
- Own checks of what the sign-off command does not measure, each with a
  faulty input that it refuses: the floorplan and final-layout check, the
  clock insertion and skew report, the scan flush simulation (which reads
  the STIL scan description), the four-state reset check, the read-data
  path check, the pin order and the BIST sheet. They ran on the final
  layouts of runs r18 and r19 beside their sign-off runs: all passed, and
  each faulty input was refused. The four-state reset check also runs in CI.
- Utilization: the routed ECO sizes the placement's repair buffers down
  where the routed timing leaves 50 ps of setup slack (flow/eco_area.tcl),
  which took run r15 from run r14's 55.1 % to 54.3 %, inside the planned
  band of 53 % to 55.0 %.
- The hand-off views (`make views VIEWS_RUN=r16`) with their manifest, the
  pin table, the STIL scan description and the BIST sheet, built from run
  r16's final database at commit 069bd4c (doc/handoff.rst).
- Port skew: the routed ECO moves port registers that the routed clock put
  more than 35 ps off the mean to a nearby leaf 5 to 35 ps from the mean on
  the same side (flow/eco.tcl), and repairs setup and hold a second time.
  Run r17's route had left setup at -5.4 ps and one register at +58.5 ps
  after the ECO. With commit a680942 the same route ended at +5.7 ps and
  34.7 ps at sign-off (run r18).
- Slew: the ECO's 20% slew margin took run r18 to 287 ps at SS without the
  patch stage.
- Hold and clock pin slew after the routed ECO: the ECO repairs hold to
  10 ps on estimated wires and then routes every net again. In run r22 that
  route left hold at -9.5, -16.5 and -9.7 ps at SS, FF and TT and 67.1 ps of
  clock pin slew at TT on one leaf (runs/r22_patch.rst). The patch stage
  repairs both on the routed database, and sign-off passed its result in
  run r23 (hold +9.6, +7.3 and +2.0 ps at SS, TT and FF, 49.2 ps of clock
  pin slew). That is the one layout so far that has been through the patch
  and a sign-off run.
- Record: runs/signoff.csv holds run r23's figures (commit bfe7de6), with
  an empty pending list.

Open:
- Release 1.0 is not declared. Run r19, the release attempt at commit
  48677ab, failed the sign-off items rtl and routing (runs/r19_release.rst).
  Run r20 at commit a8253c2 was stopped in the ECO route's reroute, and the
  stop deleted its ECO-routed database (runs/r20_release.rst). Runs r22 and
  r23 carried the rtl fix (commit 2a5135c) and the keep-out's routing
  margin (commit 52f81d2) through to a sign-off that passed rtl and routing,
  but their layout was built in two parts at two commits and judged from a
  kept build folder. Release needs one `make signoff` from an empty build
  at one commit, and hand-off views built from its layout. The hand-off
  views are still run r16's.
- Router markers: every marker of runs r19 and r20 lay against the
  keep-out's routing obstruction (M2 at its west edge; M7, M5 and M5 line
  ends 69 nm below its bottom edge, where M5 and M7 keep 0.072 um to a wide
  shape). Why the router keeps less was not traced inside it. With the
  router's obstruction 0.2 um wider (commit 52f81d2), the route, the ECO's
  route and the patch route of run r22 each ended with no marker, which is
  one run. The reroute of marker nets (flow/eco_reroute.tcl) is still not
  shown to clear a marker: run r19's test was stopped in its second pass at
  324 markers, and run r20's reroute at 28 markers 20% into its first pass.
- Port skew at SS is 48.6 ps against the 50 ps limit in run r23
  (`u_bank_6.rd_q[383]`), so a small change in the route can fail it.
- The ECO's choice of a leaf for a port register does not look at the
  leaf's driver, and in run r22 it put four registers up to 30 um from the
  `BUFx2` delay buffer of `port_clock_delayed_7`, whose 14 registers then
  saw 67 ps at TT. The patch stage repairs such a leaf after the route.
- A stage whose inputs include a SPEF runs again whenever that SPEF is
  extracted again, because the SPEF's header carries the date of
  extraction. make judges `flow/extract.tcl` by its date, so a new checkout
  beside a kept build folder extracts again, and the ECO and every stage
  after it run again (run r23, which held the databases with `make -o`).
- The post-tree database can differ between two runs from the same inputs
  (runs r14 and r17), and the global route then differs. Two runs of the
  post-tree stage from one tree database differed only in the orientation
  of two stacked macro clock repeaters (`macro_clock_repeater_20_7` and
  `_20_8`), which `optimize_mirroring` at the end of the stage flips either
  way on a tie. The clock tree stage and the global route each gave the
  same bytes from the same input, and the global route from the other
  orientation differed (1,535,307 against 1,536,107 um, setup -49.1
  against -25.0 ps). The placement stage makes the same call. Taking the
  calls out changes the layout and needs a whole run, so they stay for now.
  Run r22's trimmed ECO gave the same figures as the whole run at commit
  2975415 on another machine.
- The port registers are aligned on the estimate after the tree, which the
  routed clock spreads from about ±15 ps to -40 to +58 ps (run r17), and
  the ECO corrects only those more than 35 ps off.
- The detailed router peaks at 38 to 40 GB of the machine's 47 GB, and
  the patch stage's route at 45.3 GB (run r22), so nothing large can run
  beside a route.
- Patch stage (flow/eco_patch.tcl): its route of the reloaded database
  stopped in pin access on the first attempt in runs r12, r16 and r22, and
  the make rule's second attempt, with that pin's net routed again too, is
  what routed in runs r16 and r22.
- The compact placement of the slots and the merge that the plan draws was
  not reached: two fences failed (runs/r08_placement.rst), and the density
  stays at 0.50.
- The macros' clock branch leads the registers' mean by 47.8 ps at SS in
  run r15 (own clock report), against the planned 60 ps. The specification
  gives the paths that depend on it (section Clocking, reset and modes).
- At the ports alone, a fault that holds back the write-back of one of
  slots 6 to 11 shows in no bounded throughput. The bench finds it through
  the bank writes, and the bursts that reach slots 7 to 11 depend on the
  tracker's present timing (specification, section Verification).
- No ATPG tool is installed, so the STIL scan description has been read
  only by the project's own scan flush.
- The Murphi tracker model's `hdr_ready` leaves out the RTL's check that no
  header waits in the skid buffer, so the model bounds a header's wait at
  2 cycles where the RTL allows 1 (Kastelruth-RTE interface, section Timing
  at the ports). With the bound set to 1 the model fails on a third header
  of one connection in successive cycles, which the RTL does not accept.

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
slack. It passed ("ci: 7 passed, 0 failed", the longest step 983 s) for
commit 855dec5, in a fresh clone with an empty HOME, beside the patch
stage's route.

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
| `make ready-cone`, `make queue-count-bad`, `make wait-count-bad` | the check of `hdr_ready`'s input cone in the synthesized netlist (with `-bad`), the bench's queue count assertions on two planted faults, and the bench's write-back wait bound on a lowest-first tracker |
| `make signoff` | rebuilds everything from a clean checkout to GDS (with the routed ECO and its patch), then runs the own checks beside `signoff run` |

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

Figures in this file come from the commits and runs that each row names; run r06 was built from commit d35f05b, run r09 from commit 87fb2a7, run r10 from commit 39be9ae to global route and from commit b91808e for its route, fill and sign-off checks, run r11 from commit 1a60837 (its ECO from commit 0145d9b), run r12 from run r11's tree with the global route of commit a0e64ee and the route and fill of commit ce7dab3, run r13 from commit c7eb08a, whole, from an empty build, run r14 from an empty build with commit eda3a9a up to the route and commit 74c87ab from the ECO on, run r15 from run r14's stages up to the route and commit a0c2650 from the ECO on, run r16 from run r15's stages to the trim and commit 069bd4c for the patch, run r17 from an empty build at commit 7234d15 up to the routed ECO, run r18 from run r17's stages up to the route and commit a680942 from the ECO on, run r19 whole from an empty build at commit 48677ab, run r20 from an empty build at commit a8253c2 up to the ECO route, run r22 from an empty build at commit 2975415 up to the trim and commit 0c46fde for the patch and fill, and run r23 signed off run r22's final layout at commits 1f79670 and bfe7de6. The table at the top gives run r23's figures and run r19's beside them; the views are run r16's. The bench figures are those of each run's sign-off run.
