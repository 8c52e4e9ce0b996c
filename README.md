# Swallowtail-TOE

Swallowtail-TOE is the DNS-over-TCP connection terminator of a DDoS scrubbing
ASIC, one instance per pair of 400G ports. It answers SYNs with SipHash SYN
cookies, opens a connection when a valid cookie returns, reassembles each
connection's byte stream in SRAM, walks the 2-byte length prefixes, checks
every DNS header and sends each valid query east as a UDP payload. The first
valid query of a connection admits its source to the allow-list. The block
is flat in ASAP7 with 18 SRAM macros, on a 943 ps core clock with an AHB-Lite
control port on a 400 MHz fabric clock.

![Placed block, units coloured, from run 9](runs/09_placement.png)

## Status

The block is not signed off. It has its specification, reference and Murphi
models, full-size RTL with unit benches, a top-level bench, constraints, and
a flow that reaches global placement in CI. The back end has run on the full
design through scan, the clock tree and global routing (runs 5 and 8), and
one detailed route was stopped after its first pass (run 5), so no GDS and
no whole sign-off run exist yet. Figures below come from the runs named in
`runs/index.rst`. The bench figures are from commit cfd85b7.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= -47 ps placed, >= 0 signed off | WNS -15.16 ps, one failing endpoint, at global placement | run 9, 3afccab |
| | | -1.3 ps after the clock tree (estimated wires), -509 ps at global route | run 8, back end |
| Fabric clock | 2.5 ns | met at global placement | run 9 |
| Hold at FF | 10 ps uncertainty, slack >= 0 | -65 ps after the clock tree and 23,558 hold buffers, -196 ps at global route | run 8, back end |
| Throughput | 1,000 beats and 500 segments per 1,000 cycles | 932 beats, 466 segments (938 and 469 on seed 2) | `+test=workload`, cfd85b7 |
| Uncontended latency | 28 cycles | 28 cycles | `+test=latency`, cfd85b7 |
| Insertion delay and skew | 350 ps, 80 ps | 608 ps latest sink, 255 ps skew (slow corner, global-route parasitics) | run 8, back end |
| SLVT share | 35% | 12.8% of cells after placement | run 9 |
| Utilization at the floorplan | 46%, 1.4:1 | 46.0%, core 264.6 x 370.4 um | run 9 |
| Signal routing | M1 to M7 | global route on M2 to M7 without overflow, 27% usage; detailed route not finished | runs 5 and 8 |
| Static IR drop | 3% per rail | not run; bump sources at a 50 um pitch are set | |
| Size | about 50,000 cells | 146,843 cells after synthesis (sign-off bar 150,000; extractor 41,321, table 21,540) | run 10 synthesis, 9251996 |
| Bench | every run passes | 10 of 12 runs pass | signoff bench, cfd85b7 |

### Closed

- Specification (`doc/plan.rst`, `doc/interface.rst`), verification plan
  (`doc/verification.rst`), design review table with 43 findings
  (`doc/design_review.rst`), integration notes started.
- Python reference model with its tests, and the two Murphi models
  (`make model`), which found three faults in the first plan and check the
  table's admission of an op behind an op of its own row.
- RTL of every unit at full size, each with a unit bench that passes.
- Placed timing is within 5% of the period: WNS -15 ps with one failing
  endpoint (run 9, 3afccab), from -47 ps in run 8 and -187 ps in run 6.
- Design review findings 23, 24 and 26 (late rollback after a reopen, one
  flow at the full header rate, aging under full load) are fixed, each with a
  unit case that failed before.
- Constraints for both modes, and a flow through global placement with the
  floorplan check and the early sign-off in CI.
- The clock tree clones every clock gate into leaf-level gates, so gated
  and free registers hang at the same depth.
- Bench line coverage 98.5% and branch coverage 98.2%, measured on a copy
  with the workload rate check off (signoff gives no figure while a run
  fails).

### Open

- The extractor and table changes after 3afccab are not placed yet (a
  placement of 9251996 was still running at this commit).
- Timing falls by about 500 ps from placement to global routing, because
  the worst extractor nets and the clock nets detour around the macro
  channels.
- The workload reaches 466 of 500 segments per 1,000 cycles. Most of the
  loss is the ingress writer, which serialises segments that straddle two
  cells.
- The design is 2.9 times the size estimate of the requirements, and within
  3% of sign-off's size bar (1.5 times the planned 100,000 cells).
- The clock tree misses insertion and skew (608 ps and 255 ps at the slow
  corner after global route, run 8).
- Detailed routing did not converge on run 5's database (59,887 violations
  after the first pass, 42 GB). GDS, the own checks on a final layout and a
  whole sign-off run have not been made. RTL freeze is not declared, so the
  outline is not fixed yet.
- The locked limits give no port budgets for the shift mode
  (`signoff/pending`).
- Design review findings 38 to 43 of the table and extractor changes are
  recorded, and not all are fixed (`doc/design_review.rst`).
- Mutants are not run, because they need a passing bench.
- ECO A and ECO B are not started.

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
| `make handoff` | GDS, netlist, LEF, SPEF, SDC and a Liberty view per corner from the final layout (not run yet, since no final layout exists) |
| `make model` | both Murphi models (outside CI, a few minutes) |
