# Kastelruth-RTE

Kastelruth-RTE is the receive transport engine of a 2x800G AI-fabric NIC, one
engine per port. It takes one parsed packet header per cycle at 1.0 GHz, keeps
the receive state of 2,048 sprayed connections (eight planes, 24-bit wrapping
PSNs, 128-packet received bitmaps) in 24 SRAM macros, issues placement
descriptors to the DMA write engine, and sends coalesced selective
acknowledgments and read re-requests to the TX packet builder. It has full
scan and at-speed memory BIST, and is implemented flat in ASAP7 as the level
`rte`.

![Routed signal layers of run r13's filled layout (drawn by flow/routed_image.py)](runs/r13_eco.png)

The design is **not signed off**. Run r13 (commit c7eb08a, runs/r13_release.rst)
built the whole flow from an empty build folder in a clean clone, with the
routed ECO routed again as a whole to no marker and 21 SLVT swaps, and ran
the full sign-off command with `--record` (runs/signoff.csv). On it setup
(+4.9 ps), hold (+2.2 ps) and slew are met at every corner, and 24 checks
pass, LVS, DRC, routing, equivalence, gatesim, bench, power and IR among
them. The one miss left is the clocks check's port skew: one port register,
u_bank_5.fail[0], lies 50.4 ps after the port registers' mean against
50 ps (signoff/pending). Slack and electrical failed in the recorded run
only on their stale pending rows; with the rows removed (commit 8a2f0ab),
`signoff run --only slack,electrical,clocks` passes slack and electrical.
Of the own checks, check-layout fails on utilization (55.1 % against a band
of 53 % to 55.0 %); the others pass.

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
- The layout netlist of run r13 is proved equal to the synthesised one
  (sign-off equiv, with scan_en low) and passes the bench at gate level
  (sign-off gatesim, 22 of 22).
- Own checks of what the sign-off command does not measure, each with a
  faulty input that it refuses: the floorplan and final-layout check, the
  clock insertion and skew report, the scan flush simulation (which reads
  the STIL scan description), the four-state reset check, the read-data
  path check, the pin order and the BIST sheet. The layout checks among
  them ran on run r13's filled layout beside the sign-off run: all passed
  except the final-layout check (utilization, see Open), and each faulty
  input was refused; the four-state reset check runs in CI.
- The hand-off views (`make views`) with their manifest, the pin table, the
  STIL scan description and the BIST sheet, built from run r12's filled
  layout, as routed (doc/handoff.rst).

Open:
- A signed-off layout. Run r13's one sign-off miss is the port skew of
  u_bank_5.fail[0] (50.4 ps against 50 ps at SS), in signoff/pending; its
  cause was not examined.
- Own check-layout on run r13: utilization 55.1 %, above the planned band
  of 53 % to 55.0 %, after the ECO's buffers. Listed as a miss.
- Release 1.0: run r13 is the first whole `make signoff` from an empty
  build (about 4 hours 40 minutes: 30 minutes to global route, 66 minutes
  route, 63 minutes for the ECO's route, 15 minutes trim and fill, 73
  minutes sign-off), but it does not pass, so no release was made. The
  hand-off views were last built from run r12 and not from run r13.
- The detailed router peaks at 38 to 40 GB of the machine's 47 GB, so
  nothing large can run beside a route.
- Hold patch (flow/eco_patch.tcl): an incremental route of a reloaded
  routed database started from 396 markers and stopped in pin access
  (runs/r12_eco.rst), so it is not used.
- The compact placement of the slots and the merge that the plan draws was
  not reached: two fences failed (runs/r08_placement.rst), and the density
  stays at 0.50.
- The macros' clock branch leads the registers' mean by 48.3 ps at SS in
  run r13 (own clock report), against the planned 60 ps.
- Surviving mutants, listed as weaknesses of the bench: the one that only
  delays the write-back of a dirty slot (at 12 slots no traffic whose
  throughput the specification bounds shows it), and in runs r12 and r13
  the sign-off mutants check's survivor 19, rtl/rte_tracker.sv line 115,
  the slot's bank compare `slot_conn[s][2:0] != rd_bank` held at 0 in the
  logic of u_tracker.unblocked. No better test was written for it yet.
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
slack. It passed in 605 s (10 minutes) for commit c7eb08a, in a fresh
clone with an empty HOME, beside run r13's flow on 8 threads.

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

Figures in this file come from the commits and runs that each row names; run r06 was built from commit d35f05b, run r09 from commit 87fb2a7, run r10 from commit 39be9ae to global route and from commit b91808e for its route, fill and sign-off checks, run r11 from commit 1a60837 (its ECO from commit 0145d9b), run r12 from run r11's tree with the global route of commit a0e64ee and the route and fill of commit ce7dab3, and run r13 from commit c7eb08a, whole, from an empty build. The bench figures are those of commit 774ea35.
