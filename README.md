# Swallowtail-TOE

Swallowtail-TOE is the DNS-over-TCP connection terminator of a DDoS scrubbing
ASIC, one instance per pair of 400G ports. It answers SYNs with SipHash SYN
cookies, opens a connection when a valid cookie returns, reassembles each
connection's byte stream in SRAM, walks the 2-byte length prefixes, checks
every DNS header and sends each valid query east as a UDP payload. The first
valid query of a connection admits its source to the allow-list. The block
is flat in ASAP7 with 18 SRAM macros, on a 943 ps core clock with an AHB-Lite
control port on a 400 MHz fabric clock.

![Placed block, units coloured, from run 3](runs/03_placement.png)

## Status

The block is not signed off. It has its specification, reference and Murphi
models, full-size RTL with unit benches, a top-level bench, constraints, and
a flow that reaches global placement. Scan stitching and the scan shift and
reset checks have run on the placed design; the scripts for the clock tree,
routing, ECO and GDS have run only on a smaller trial netlist. Figures below come from
the runs named in `runs/index.rst`; the bench figures are from commit 414fa09.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= 0 | WNS -307 ps, TNS -335 ns at global placement (cookie ring; reassembly, ingress and control now close) | run 3, f9a9f6c |
| Fabric clock | 2.5 ns | met at global placement | run 3 |
| Hold at FF | 10 ps uncertainty, slack >= 0 | not run | |
| Throughput | 1,000 beats and 500 segments per 1,000 cycles | 389 beats, 194 segments | `+test=workload`, 414fa09 |
| Uncontended latency | 28 cycles | 28 cycles | `+test=latency`, 414fa09 |
| Insertion delay and skew | 350 ps, 80 ps | not measured on this design | |
| SLVT share | 35% | about 15% of cells after synthesis | run 1 |
| Utilization at the floorplan | 46%, 1.4:1 | 46.0%, core 255.0 x 356.9 um | run 3 |
| Signal routing | M1 to M7 | set in the flow, not routed yet | |
| Static IR drop | 3% per rail | not run | |
| Size | about 50,000 cells | 124,530 cells after synthesis | run 3 |
| Bench | every run passes | 10 of 12 runs pass | signoff bench, 414fa09 |

### Closed

- Specification (`doc/plan.rst`, `doc/interface.rst`), verification plan
  (`doc/verification.rst`), design review table
  with 27 findings (`doc/design_review.rst`), integration notes started.
- Python reference model with its tests, and the two Murphi models
  (`make model`), which found three faults in the first plan.
- RTL of every unit at full size, each with a unit bench that passes.
- Constraints for both modes, and a flow through global placement with the
  floorplan check and the early sign-off in CI.

### Open

- Placed timing is 307 ps short, not within the 5% bar. The SipRound ring and
  the extractor's prefix walk still need about 1,000 and 920 ps of logic.
- The workload runs at 195 segments per 1,000 cycles, because the extractor
  walks one connection at a time.
- The design is 2.3 times the size estimate of the requirements.
- The locked limits give no port budgets for the shift mode
  (`signoff/pending`).
- Findings 23, 24 and 26 of the design review have no fix yet.
- Scan stitching, clock tree, routing, GDS and a whole sign-off run have not
  been made on this design. The clock tree of a trial netlist had 500 to
  640 ps of insertion delay, over the 350 ps limit.
- Coverage and mutants are not run yet, because they need a passing bench.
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
| `make model` | both Murphi models (outside CI, a few minutes) |
