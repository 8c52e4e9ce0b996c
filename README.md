# Swallowtail-TOE

Swallowtail-TOE is the DNS-over-TCP connection terminator of a DDoS scrubbing
ASIC, one instance per pair of 400G ports. It answers SYNs with SipHash SYN
cookies, opens a connection when a valid cookie returns, reassembles each
connection's byte stream in SRAM, walks the 2-byte length prefixes, checks
every DNS header and sends each valid query east as a UDP payload. The first
valid query of a connection admits its source to the allow-list. The block
is flat in ASAP7 with 18 SRAM macros, on a 943 ps core clock with an AHB-Lite
control port on a 400 MHz fabric clock.

![Placed block, units coloured, from run 11](runs/11_placement.png)

## Status

The block is not signed off. It has its specification, reference and Murphi
models, full-size RTL with unit benches, a top-level bench, constraints, and
a flow that reaches global placement in CI. The back end has run on the full
design through scan, the clock tree and global routing (runs 5, 8 and 9),
and detailed routing has been stopped after its first pass twice (runs 5 and
9), so no GDS and no whole sign-off run exist yet. Figures below come from
the runs named in `runs/index.rst`. The bench figures are from commit
6a498de.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= -47 ps placed, >= 0 signed off | WNS -0.72 ps, two failing endpoints, at global placement | run 11, 62df3e2 |
| | | -62.0 ps after the clock tree (estimated wires), -543 ps at global route | run 9, back end |
| Fabric clock | 2.5 ns | met at global placement | run 11 |
| Hold at FF | 10 ps uncertainty, slack >= 0 | -75 ps after the clock tree and 24,161 hold buffers, -326 ps at global route | run 9, back end |
| Throughput | 1,000 beats and 500 segments per 1,000 cycles | 977 beats, 488 segments (979 and 489 on seed 2) | `+test=workload`, 6a498de |
| Uncontended latency | 28 cycles | 28 cycles, over every start lane on both slot phases | `+test=latency`, 6a498de |
| Insertion delay and skew | 350 ps, 80 ps | 446 ps latest sink and 115 ps spread before routing (estimated wires); 608 ps and 255 ps after global route in run 8 | run 9, back end |
| SLVT share | 35% | 12.9% of cells after placement | run 11 |
| Utilization at the floorplan | 46%, 1.4:1 | 46.0%, core 265.6 x 371.8 um | landing-check floorplan, 6a498de |
| Signal routing | M1 to M7 | global route on M2 to M7 without overflow, 27.7% usage; 62,319 router violations after the first detailed-route iteration | run 9, back end |
| Static IR drop | 3% per rail | not run; bump sources at a 50 um pitch are set | |
| Size | about 50,000 cells | 147,575 cells after synthesis (sign-off bar 150,000; extractor 41,076, ingress 28,997) | landing-check synthesis, 6a498de |
| Bench | every run passes | 10 of 12 runs pass (both workload runs fail on rate) | signoff bench, 6a498de |

### Closed

- Specification (`doc/plan.rst`, `doc/interface.rst`), verification plan
  (`doc/verification.rst`), design review table with 46 findings
  (`doc/design_review.rst`), integration notes started.
- Python reference model with its tests, and the two Murphi models
  (`make model`), which found three faults in the first plan and check the
  table's admission of an op behind an op of its own row.
- RTL of every unit at full size, each with a unit bench that passes.
- Placed timing is within 5% of the period: WNS -0.72 ps with two failing
  endpoints (run 11, 62df3e2), from -15 ps in run 9 and -47 ps in run 8.
- The uncontended latency is within 28 cycles for plain segments and for
  handshake ACKs that carry their query. The latency run now sweeps every
  start lane on both phases of the table's slot, which found a 29-cycle
  ACK that random draws met on 14 of 600 seeds; the verdict queue now sends
  `OP_OPEN` without waiting for the writer's report.
- The ingress writer takes its writes out of order around the bank that the
  cursor reads, which took the workload from 932 to 969 beats, and the table
  no longer refuses a header slot for an op that issues in it anyway (977).
- Design review findings 23, 24, 26, 38, 40, 41 and 42 are fixed or
  answered, each with a unit case or a measured run.
- Constraints for both modes, and a flow through global placement with the
  floorplan check and the early sign-off in CI.
- Bench line coverage 98.5% and branch coverage 98.2%, measured on a copy
  with the workload rate check off (signoff gives no figure while a run
  fails).

### Open

- The workload reaches 488 of 500 segments per 1,000 cycles. Of the 41
  refused header slots, 24 fall in the first 120 cycles, where two-pass
  walks of the opening segments keep the extractor's reader busy every
  cycle and its event queue full, and 13 come from the table's limit on a
  waiting internal op. Mutants and the coverage figure wait for a passing
  bench.
- The table change after 62df3e2 (1e2baac) is not placed, and no RTL after
  3afccab has gone past placement.
- The clock tree misses insertion and skew already before routing (446 ps
  and 115 ps, run 9), and global routing makes it worse (608 ps and 255 ps,
  run 8). Its spread also drives hold repair to about 24,000 buffers, which
  crowd M2 for the router.
- Timing falls by about 500 ps from placement to global routing, because
  the worst extractor nets and the clock nets detour around the macro
  channels.
- Detailed routing leaves about 60,000 violations after its first iteration
  (runs 5 and 9, 45 GB). GDS, the own checks on a final layout and a whole
  sign-off run have not been made. RTL freeze is not declared, so the
  outline is not fixed yet.
- The design is 3 times the size estimate of the requirements, and within
  1.7% of sign-off's size bar (1.5 times the planned 100,000 cells).
- The locked limits give no port budgets for the shift mode
  (`signoff/pending`).
- Design review findings 39 and 43 are answered in the plan, and the
  pipeline model with every internal source (finding 41) is not written. A
  review of this round's changes found three more: 44 (the writer's queue
  rules missing from the plan) is fixed in the plan; 45 (the table's
  wait-limit exemption can pass over the op that waited, so a delta waited
  up to 1,493 cycles in a unit-bench case) and 46 (``OP_OPEN`` changes a
  state that nothing reads) are open.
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
