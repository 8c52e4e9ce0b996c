# Swallowtail-TOE

Swallowtail-TOE is the DNS-over-TCP connection terminator of a DDoS scrubbing
ASIC, one instance per pair of 400G ports. It answers SYNs with SipHash SYN
cookies, opens a connection when a valid cookie returns, reassembles each
connection's byte stream in SRAM, walks the 2-byte length prefixes, checks
every DNS header and sends each valid query east as a UDP payload. The first
valid query of a connection admits its source to the allow-list. The block
is flat in ASAP7 with 18 SRAM macros, on a 943 ps core clock with an AHB-Lite
control port on a 400 MHz fabric clock.

![Placed block, units coloured, from run 15](runs/15_placement.png)

## Status

The block is not signed off. The RTL is frozen at eb8e11e with its outline
(core 265.842 x 372.060 um, die 268.002 x 374.220 um). Run 15 takes that RTL
through `make` from a clean clone and has reached one detailed-route
iteration. Its ECO stage repaired setup and hold and then stopped in its
own detailed route (DRT-1231), so GDS and the sign-off run of the frozen
RTL are not done yet. The back end
reached GDS once before, in run 9b (RTL 3afccab, one detailed-route
iteration), and that layout went through a whole sign-off run. Figures
below name their run (`runs/index.rst`). The bench figures are from commit
eb8e11e, and the sign-off bench gave the same at 0275f78.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= -47 ps placed, >= 0 signed off | WNS -23.7 ps at global placement | run 15, eb8e11e |
| | | -1.7 ps after the clock tree (estimated wires), -78.0 ps (TNS -16.4 ns) at global route, -146.7 ps extracted after one detailed-route iteration and -26.2 ps after the ECO stage's repair (before its route) | run 15, eb8e11e |
| | | -620 ps, TNS -401 ns, extracted after one detailed-route iteration | run 9b, 3afccab |
| Fabric clock | 2.5 ns | met at global route | run 15 |
| Hold at FF | 10 ps uncertainty, slack >= 0 | +7.4 ps after the tree with 7,966 hold buffers, -73.7 ps at global route, -91.5 ps extracted after one detailed-route iteration (run 15); -265 ps extracted (run 9b) | runs 15, 9b |
| Throughput | 1,000 beats and 500 segments per 1,000 cycles | 983 beats, 491 segments (982 and 491 on seed 2) | `+test=workload`, eb8e11e |
| Uncontended latency | 28 cycles | 28 cycles, over every start lane on both slot phases | `+test=latency`, eb8e11e |
| Insertion delay and skew | 350 ps, 80 ps | sinks between 287.5 and 415.4 ps at global route (1st to 99th percentile 316.6 to 404.3 ps); 577 ps and 343 ps on run 9b's final layout (slow, functional mode) | runs 15, 9b |
| SLVT share | 35% | 12.6% of cells on the final layout | run 9b |
| Utilization at the floorplan | 46%, 1.4:1 | 46.0%, core 265.842 x 372.060 um, fixed at RTL freeze | runs 14 and 15, eb8e11e |
| Signal routing | M1 to M7 | 51,074 router violations after one iteration (56 min at 12 threads); in run 9b 62,056, on which sign-off DRC and LVS failed | runs 15, 9b |
| Static IR drop | 3% per rail | no figure: power and IR take their activity from the workload run, which fails on rate | run 9b |
| Size | about 50,000 cells | 148,679 cells after synthesis (sign-off bar 150,000) | runs 14 and 15, eb8e11e |
| Bench | every run passes | 10 of 12 runs pass (both workload runs fail on rate) | fd5331a |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 and 18 of 20 on a copy with the workload's rate check off (no verdict on the real bench) | fd5331a |
| Whole sign-off run | SIGNOFF PASS | lock, design, size, placement, equiv, grid, parasitics, corners and macros pass; bench, coverage, mutants, gatesim (workload only), structure, rtl, crossings, slack (setup -620 ps, hold -272 ps), electrical, drc and lvs fail; power and IR give no figure. Structure and crossings pass since, on the same layout with the current entries. There, exceptions and constrained pass, sdc fails on the scan ports' budgets, which the locked limits do not give, and clocks on clock slew (up to 420 ps at TT against 60 ps) and on 15 port registers away from the mean arrival | run 9b |

### Closed

- Specification (`doc/plan.rst`, `doc/interface.rst`), verification plan
  (`doc/verification.rst`), design review table with 52 findings
  (`doc/design_review.rst`), integration notes started.
- Python reference model with its tests, and the two Murphi models
  (`make model`), which found three faults in the first plan and check the
  table's admission rules.
- RTL of every unit at full size, each with a unit bench that passes, frozen
  at eb8e11e.
- Placed timing of the frozen RTL is within 5% of the period: WNS -23.7 ps
  (run 15).
- The uncontended latency is within 28 cycles on every start lane.
- The bench catches 27 of the 30 mutants of the main draw and 18 of the 20
  in control logic, on a copy with the workload's rate check off; the five
  left are answered in `doc/verification.rst`.
- Bench coverage, measured by `signoff run --only coverage` on a copy of
  eb8e11e with the workload's rate check off (sign-off gives no figure
  while a run fails): 99.9% of lines and 99.6% of branches. Coverage runs
  in CI.
- Scan chains are stitched again by clock leaf once the tree exists, and
  the tree stage repairs hold with 7,966 buffers (26,038 in run 9b).
- Global routing takes no derate above M3, which stopped clock and table
  nets from going round the macro array: setup at global route went from
  -348 to -81 ps on run 12b's tree (run 12c).
- A GDS exists (run 9b) and a whole sign-off run was made on it. The scan
  shift through all 17 chains, the four-state reset run, the SLVT share and
  the floorplan check pass on that final layout.

### Open

- Throughput: the workload reaches 983 and 982 beats (491 segments) per
  1,000 cycles against 1,000 and 500, after three rounds of attempts on the
  ingress writer, the table's admission and wait limit, and the extractor's
  walks. About 16 refused header slots per seed remain in the opening
  burst, where every walk needs four reader visits with one beat rotator,
  and a few more behind the verdict queue and the table's wait limit. A
  second rotator would take the design over sign-off's size bar. Bench,
  coverage, mutants, gatesim, power and IR give no verdict while it fails.
- The clock tree misses insertion and skew. At global route the sinks
  arrive between 287 and 415 ps (run 15). The clock gates' own tree reaches
  the gates about 95 ps before the median register, and the worst setup
  paths (-78 ps) are gate enables checked against it.
- Detailed routing has only been run for one iteration, as a first pass:
  51,074 violations in run 15 (41.5 min for the iteration and 43.6 GB at
  12 threads), mostly M2 in the channels east of the second and third
  macro columns, so DRC and LVS will fail.
- `make signoff` has not finished from a clean checkout. Run 15 is that
  run, stage by stage: its stages up to the first detailed-route iteration
  are built, and the ECO stage, changed to route every wire again after
  DRT-1231, has not run since.
- IR drop and power, hand-off views and ECO A and ECO B are not done.
- The design is 3 times the size estimate of the requirements, and within
  1% of sign-off's size bar (1.5 times the planned 100,000 cells).
- The locked limits give no port budgets for the shift mode
  (`signoff/pending`).
- Design review findings 39 and 43 are answered in the plan, and the
  pipeline model with every internal source (finding 41) is not written.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level self-checking testbench and simulation models of the macros |
| `model/` | Python reference model, with its tests in `tests/model/` |
| `murphi/` | Murphi models of the stream rules and of the table pipeline |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | the project's own layout checks (scan shift, reset, clock tree, SLVT share, floorplan) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, design review, integration notes, flow |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | unit benches, model tests and test inputs |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with
pytest, and `rumur` for `make model`.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the landing test: `make ci` |
| `make ci` | sign-off function checks, unit benches, model tests, the flow to global placement, early sign-off and the floorplan check |
| `make flow` | synthesis, floorplan, taps, power grid and global placement |
| `make signoff` | every stage to GDS, then `signoff run signoff/toe.toml` and the own checks |
| `make handoff` | GDS, netlist, LEF, SPEF, SDC and a Liberty view per corner from the final layout (not run yet) |
| `make model` | both Murphi models (outside CI, a few minutes) |
