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

The block is not signed off. The RTL was frozen at eb8e11e with its outline
(core 265.842 x 372.060 um, die 268.002 x 374.220 um), and a rate revision
(c55869f) then changed the extractor, the ingress, the cookie unit, the
table and the verdict queue so that both workload runs reach the full rate.
An RST at `rcv_nxt` frees its connection in its own table update, the
table reads the RST's checksum verdict from the ingress's verdict ring, so
a failed RST changes nothing, and internal ops carry a 23-bit connection
tag, so a late update never meets another connection (design review rows
93 to 117). A close by RST sends the table no update of its own: the
extractor returns the connection's extent to the allocator itself, so
back-to-back RST closes no longer hold the ingress off (rows 113 and 118
to 121). A FIN at `rcv_nxt` also frees its connection in its own header
op, a two-beat FIN with data after writing its data, so FIN closes back to
back keep the full rate. No FIN frees its connection while a failed
checksum verdict waits for its rollback, so a FIN right behind a failed
segment keeps the query that the client resends (rows 122 and 128 to 134).
The present RTL is that of 2a2c700, and every testbench run in the run
list and every unit bench passes on it. Segments that complete a held
query at one every two cycles, and some bursts of walked FINs, still hold
the ingress off for a few cycles, because the extractor's descriptor
places and walk slots run full (Open, below).

The last finished layout is run 27, of the RTL of d17c863, before the close
by FIN, with the flow of 267dc51. A layout of 2a2c700 with the same flow
from an empty build folder (run 28) placed at -19.3 ps after repair and
-89.6 ps after the tree. Its clock alignment route stayed in overflow for
61 extra iterations until the router dropped the wide rule of one tree net
(5 in run 27). The global route stage that followed was still in
overflow after 28 extra iterations when this work was landed (3 in run
27). It has no detailed route, GDS or sign-off figures
(`runs/28_back_end.rst`). Run 27 went from an empty build folder through two detailed-route iterations
(8,522 router violations), the ECO stage without repair, the via caps, GDS
and `make handoff`, which wrote the Liberty views of both modes at each
corner and the SDC of both modes. Extracted, setup misses by 115.2 ps at
SS and hold by 20.7 ps at FF. The sign-off groups ran on that layout as
separate `signoff run --only` runs side by side, since a whole run takes
about five hours; no whole run of it exists, and their results are below
and in `runs/27_back_end.rst`. Earlier layouts (runs 15 to 18) are of the
frozen RTL, and their figures stay below for
comparison. Figures name their run (`runs/index.rst`) or commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943 ps, WNS >= -47 ps placed, >= 0 signed off | -151 ps at sign-off (442 endpoints, TNS -10.2 ns); met at TT and FF | run 15 |
| | | -23.7 ps at global placement, -1.7 ps after the tree, -78.0 ps at global route, -148.3 ps extracted after the ECO stage | run 15 |
| | | -57.9 ps at global placement of the netlist that keeps every RTL register (outside the 5% bar; +0.2 ps after one setup repair on that placement, which the placement stage now runs); -30.9 ps after the tree, -51.4 ps at global route after repair, -95.8 ps extracted after two detailed-route iterations (TNS -4.16 ns), no ECO repair | run 16 |
| | | +0.2 ps after the placement repair stage, -28.4 ps after the tree, -11.6 ps at global route after repair (TNS -0.08 ns); not routed further | run 17 |
| | | -28.4 ps after the tree, -25.1 ps at global route after repair (TNS -0.26 ns), -79.6 ps extracted after two detailed-route iterations; the ECO stage's repair took it to -12.3 ps (6 endpoints, gate-clone enables) on the routed parasitics, but its reroute did not finish in the session | run 18 |
| | | -243.3 ps at global placement and -142.3 ps after placement repair (TNS -2.65 ns), extractor room bits | run 20, c55869f |
| | | -172.2 ps at global placement and -75.2 ps after placement repair (TNS -0.90 ns), the same endpoints | run 22, e02c41e |
| | | -121.4 ps at global placement and -53.7 ps after placement repair (TNS -0.71 ns, 56 endpoints), the same endpoints | run 23, 2998c91 RTL, flow 4cd9fee |
| | | -97.9 ps after the tree (TNS -15.1 ns, gate-clone enables of one table write buffer), not aligned or routed | run 23 |
| | | -264.2 ps at global placement, -137.4 ps after placement repair (TNS -3.64 ns), -145.5 ps after the tree | run 24, 3475846 RTL |
| | | -128.9 ps at global placement, -46.6 ps after placement repair (TNS -0.66 ns), inside the 5% bar; -102.0 ps after the tree (TNS -20.5 ns); -150.8 ps at global route after repair (TNS -35.5 ns, gate-clone enables) | run 25, 516db5a RTL |
| | | -176.2 ps at global placement, -85.0 ps after placement repair (TNS -1.02 ns, the extractor's room bits), 38 ps outside the 5% bar; -67.1 ps after the tree; -73.1 ps at global route after repair (TNS -13.2 ns); -115.2 ps extracted after two detailed-route iterations (TNS -15.0 ns), no ECO repair | run 27, d17c863 RTL |
| | | -115.2 ps at SS in the functional mode at sign-off (906 of 79,447 endpoints, -15.24 ns in all; table write-buffer lookup into `second_rcv`), met in the shift mode and at TT and FF | run 27, `signoff run --only` slack |
| | | -134.7 ps at global placement, -19.3 ps after placement repair (TNS -0.11 ns), inside the 5% bar; -89.6 ps after the tree (TNS -6.67 ns, the extractor's room bits); not routed | run 28, 2a2c700 RTL |
| Fabric clock | 2.5 ns | met | run 15 |
| Hold | 10 ps uncertainty, slack >= 0 | -4.2 ps at FF in the functional mode (28 endpoints); -66 ps in the shift mode (scan_en to the core reset synchronizer) | run 15 |
| | | -4.3 ps at SS and -25.0 ps at FF extracted, functional mode, no ECO repair | run 16 |
| | | +19.3 ps at SS and +3.0 ps at FF at global route; -0.9 ps and -23.8 ps extracted after two detailed-route iterations; +5.0 ps after the ECO stage's hold repair (508 buffers), not rerouted | run 18 |
| | | +16.5 ps at SS and +6.1 ps at FF after the tree, 13,433 hold buffers | run 23 |
| | | +19.3 ps at SS and +4.6 ps at FF after the tree (12,890 hold buffers); -9.7 ps at FF at global route after repair | run 25 |
| | | +14.1 ps at SS and +3.8 ps at FF after the tree (13,523 hold buffers); -17.1 ps at FF at global route after repair (709 hold buffers); +2.1 ps at SS and -20.7 ps at FF extracted after routing, no ECO repair | run 27 |
| | | -20.7 ps at FF (483 endpoints, -2.25 ns in all) and -6.4 ps at TT (9 endpoints) in both modes at sign-off, table write-buffer data into the SRAM's write register; met at SS | run 27, `signoff run --only` slack |
| | | +22.9 ps at SS and +5.4 ps at FF after the tree (12,889 hold buffers); not routed | run 28 |
| Throughput | 1,000 beats and 500 segments per 1,000 cycles | 1,000 beats and 500 segments on both workload seeds; 1,000 beats for design review row 56's traffic (three-beat segments with two queries from four connections in turn) | `+test=workload`, seeds 1 and 2, c55869f, 2998c91 and 151cae2 |
| | | 1,500 two-beat RSTs back to back in 3,000 cycles (`rst_flood`), and no beat held off with about 750 closes by RST among full-rate traffic (`rst_close_rate`) | `+test=latency` at 151cae2 |
| | | 600 two-beat RSTs back to back that each close a connection, with and without 128 extents held, in 1,200 cycles (`rst_close_burst`; 1,364 and 1,361 cycles on 1ca578f) | `+test=latency` at d17c863 |
| | | 600 two-beat FINs without data back to back that each close a connection, with and without 10 bytes held in 128 connections: 1,355 and 1,354 cycles, `s_axis_tready` low in 155 and 154 | testbench of f4748bf on d17c863 |
| | | the same FIN bursts in 1,200 cycles, never low, on seeds 1 to 8 (now in `+test=latency`); 600 two-beat FINs with a prefix and 4 bytes in 1,200 cycles on six of eight seeds, low in 8 and 4 cycles on seeds 5 and 6 (`+test=review_fin_data_burst`); 128 segments that complete a held query, 277 cycles (low in 21) without FIN and 261 (low in 5) with FIN (`+test=review_query_burst`, `review_fin_query_burst`) | testbench of c64aa0e on 2a2c700 |
| | | 983 beats, 491 segments (982 and 491 on seed 2) on the frozen RTL | `+test=workload`, 001c92d (RTL eb8e11e) |
| Uncontended latency | 28 cycles | 27 cycles, over every start lane on both slot phases; a query completed by a segment that fills a hole takes 41 to 42 cycles with one held range and 92 with four merged in turn (`hole_fill`, design review rows 80 and 91, open); 28 cycles behind an RST of another flow (`rst_latency`, 160 cases) | `+test=latency`, c55869f, 2998c91 and 151cae2 |
| Insertion delay and skew | 350 ps, 80 ps | insertion 436.4 ps and skew 146.5 ps at SS on the final layout (376.0 and 143.8 ps at TT, 347.2 and 144.5 ps at FF), functional mode | run 15 |
| | | insertion 423.9 ps and skew 129.2 ps at SS on the final layout (355.3 and 111.6 ps at TT, 321.7 and 104.1 ps at FF), functional mode; 261.1 to 389.4 ps at global route, where the upper tree nets lost their wide rule to clear overflow | run 16 |
| | | 273.0 to 402.9 ps at global route (1st to 99th percentile 350.4 to 395.8 ps), after the first tree levels went on the wide rule and the tree was aligned on global-route parasitics; with every gate a group of its own, 27 ps counted a buffer and the SRAMs 20 ps early (281dbc5, on run 17's tree): 321.7 to 379.8 ps at global route, a spread of 58.1 ps | run 17 |
| | | 321.7 to 379.8 ps at global route (1st to 99th percentile 337.7 to 374.1 ps), from `make` with the aligned tree | run 18 |
| | | insertion 451.9 ps and skew 102.3 ps at SS after two detailed-route iterations, before the ECO stage (372.9 and 85.9 ps at TT, 332.3 and 82.5 ps at FF), functional mode; the latest sink sits behind two alignment buffers whose leaf took 80 ps once routed | run 18 |
| | | 199.2 to 396.4 ps at SS on placement parasitics after the tree stage, before alignment | run 23 |
| | | 396.8 to 447.6 ps at SS at global route after alignment (spread 50.8 ps, alignment floor 449.1 ps) | run 25 |
| | | 347.6 to 414.6 ps at SS at global route after alignment with the core tree's root net on the default rule (spread 67.0 ps, alignment floor 397.8 ps, 4,949 delay buffers) | run 27 |
| | | insertion 458.5 ps and skew 88.7 ps at SS on the final layout (374.2 and 78.6 ps at TT; FF passes), functional mode | run 27, `make check-clocks` |
| | | alignment floor 428.9 ps on the alignment stage's global-route parasitics (4,451 delay buffers, 3,241 groups); sinks not measured after it | run 28 |
| SLVT share | 35% | 13.8% of 175,270 cells on the final layout | run 15 |
| | | 13.9% of 188,160 cells on the final layout | run 27 |
| | | 13.7% of 173,263 cells on the final layout | run 16 |
| Utilization at the floorplan | 46%, 1.4:1 | 46.0%, core 265.842 x 372.060 um, fixed at RTL freeze | runs 14 and 15, eb8e11e |
| | | 47.2% in the held outline with the rate revision | run 19, c55869f |
| Signal routing | M1 to M7 | 53,125 router violations after one iteration; sign-off DRC fails 22 of 24 items (M3 corner spacing 3,985, M2 757 and more) and LVS finds 2,593 shorts | run 15 |
| | | 49,618 router violations after the first iteration and 7,435 after the second; sign-off DRC passes 3 of 15 items (V1 enclosure by M2 51,463, M3 corner spacing 3,438, M2 583 and more) and LVS finds 232 shorts | run 16 |
| | | 52,124 router violations after the first iteration and 7,471 after the second, with the first tree levels on the wide rule | run 18 |
| | | with the via caps stage on run 16's layout: sign-off DRC finds no V1 enclosure marker and 3 of 14 items pass | run 16, 63d53fe |
| | | 57,123 router violations after the first iteration and 8,522 after the second; sign-off DRC passes 3 of 18 items on 206 of the die's 1,026 windows (M3 corner spacing 3,740, M2 corner spacing 613, M4 spacing 54 and 32, M4 bends 46, V1 corner spacing 33 and more) and LVS finds 302 shorts, VDD to VSS among them; sign-off's routing group passes 3 of 47 items (corner spacing on M3 12,320, M4 3,751, M2 1,800 and more, 10 cut shorts) | run 27 |
| Static IR drop | 3% per rail | 8.34% on VDD (58.4 mV) and 6.07% on VSS at 174.9 mW (87.98 mW of it the SRAMs' Liberty figures, an estimate) from the workload run on the final netlist | run 27, `signoff run --only` power and ir |
| Size | about 50,000 cells | 148,679 cells after synthesis (sign-off bar 150,000); 149,772 with every RTL register kept for the rtl check | runs 14, 15, 16 |
| | | 156,993 cells after synthesis, 150,620 logic cells, buffers and ties aside: sign-off's size check fails by 0.4% (bar 150,000) | run 27, d17c863 |
| | | 157,051 cells after synthesis, 150,647 logic cells, buffers and ties aside: the size check fails by 0.4% | run 28, 2a2c700 |
| | | 154,431 cells after synthesis, 148,234 logic cells, buffers and ties aside (sign-off's size check passes, bar 150,000) | run 19, c55869f |
| Bench | every run passes | 16 of 16 runs pass, with the cases of design review rows 63 to 82, the RST cases `rst_then_reopen`, `late_update_alias`, `rst_checksum_fail`, `rst_latency`, `rst_flood` and `rst_close_rate`; every unit bench passes (ingress 19 of 19, table 31 of 31), the table's `reassembly_worst` replaying the sources model's worst trace at limits 16 and 32 (merge granted after 83 cycles) | `signoff run --only lock,design,bench,coverage,mutants` and the unit benches at 180a99a (RTL 516db5a) |
| | | 16 of 16 runs pass on d17c863, with `rst_close_burst` in the latency run; the runs outside the list fail as listed in `doc/verification.rst` (`fin_close` and the review's burst cases) | `signoff run --only` function groups on run 27's layout, 267dc51 |
| | | 16 of 16 runs pass on d17c863 with the resets run's core reset behind failed segments | `signoff run --only lock,design,bench,coverage,mutants` at fc3ee98 |
| | | 16 of 16 runs pass on 2a2c700 with the FIN bursts and edges in the latency run and the FINs behind failed segments in the checksum run; every unit bench passes (ingress 19, reassembly 263, table 31, extractor 159) | `signoff run --only lock,design,bench,coverage,mutants` at 13783d2; unit benches at c64aa0e |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 and 17 of 20; survivors listed in `doc/verification.rst` | `signoff run --only lock,design,bench,coverage,mutants` at 180a99a |
| | | 27 of 30 and 17 of 20 on d17c863 | `signoff run --only` function groups, 267dc51 |
| | | 27 of 30 and 17 of 20 on d17c863 with the resets run's reset behind failed segments; the same three and three survive | `signoff run --only lock,design,bench,coverage,mutants` at fc3ee98 |
| | | 27 of 30 and 17 of 20 on 2a2c700, the same six survivors; the draw at c64aa0e left a seventh (a FIN closed by a delta also returning its extent at dispatch), which `fin_data_close` now catches | `signoff run --only lock,design,bench,coverage,mutants` at 13783d2 |
| Coverage | 90% of lines and branches | 99.8% of lines and 99.4% of branches | `signoff run --only lock,design,bench,coverage,mutants` at 180a99a |
| | | 99.8% of lines and 99.4% of branches on d17c863 | `signoff run --only` function groups, 267dc51 |
| | | 99.8% of lines (3,003 of 3,009) and 99.4% of branches (1,040 of 1,046) | `signoff run --only lock,design,bench,coverage,mutants` at fc3ee98 |
| | | 99.8% of lines (3,044 of 3,050) and 99.4% of branches (1,051 of 1,057) on 2a2c700 | `signoff run --only lock,design,bench,coverage,mutants` at 13783d2 |
| Whole sign-off run | SIGNOFF PASS | size, structure, design, equiv, grid, placement, crossings, parasitics, corners and macros pass; bench, coverage, mutants, gatesim, power and IR stop at the workload's rate; rtl (6,928 of 34,778 registers unproved), slack, electrical (89 pins over the slew limit at SS, 22 ports without a buffer), drc and lvs fail; exceptions and constrained pass; clocks fails on clock slew at TT (150 ps against 60 ps on 682 pins) and on 5 of 1,375 port registers away from the mean arrival (up to 54.7 ps against 47.2 ps), sdc on the scan ports' budgets; routing had not reported when the run was stopped after 3 h 54 min | run 15 |
| | | `make signoff` on run 16's layout, 4 h 51 min: 14 groups pass (lock, size, structure, design, equiv, crossings, rtl, placement, parasitics, corners, grid, exceptions, constrained, macros); bench, coverage, mutants, gatesim, power, IR and the throughput goals stop at the workload's rate; slack (setup -95.8 ps, hold -25.0 ps at FF), electrical (97 pins over the slew limit at SS), drc, lvs, routing (3 of 43 items; M3 corner spacing 11,193 and more) and sdc fail; clocks passes every item and failed only on a stale pending row, now removed; record has no recorded run | run 16 |
| | | no whole run; the groups ran as six `--only` runs side by side on run 27's layout: lock, design, bench, coverage, mutants, gatesim, goals, power, structure, equiv, rtl, crossings, placement, macros, grid, parasitics and corners pass; size, slack, electrical, IR, drc, lvs and routing miss (figures above and in `signoff/pending`); record has no recorded run; clocks, sdc, constrained and exceptions had not reported when this was written | run 27, 267dc51 |

### Closed

- Specification (`doc/plan.rst`, `doc/interface.rst`), verification plan
  (`doc/verification.rst`), design review table with 134 findings
  (`doc/design_review.rst`), integration notes.
- Python reference model with its tests, and three Murphi models in ten
  runs (`make model`, about 15 minutes), which found three faults in the
  first plan, check the table's admission rules, and bound each internal
  source's wait in the table (delta 32, aging 24, reassembly op 38 cycles)
  at the frozen limits. For the rate revision the pipeline model has the
  table's hold at issue and the stream model the extractor's early
  write-back and finish order, each with copies that must fail. In the
  pipeline model an internal op waits at most 20 cycles, which is that
  model's figure for its own case (one internal source on one bank, without
  the late sweep). With all three sources and the late sweep the sources
  model gives 83 cycles for a reassembly op, 69 for a delta and 40 for an
  aging op at the revision's limits.
- RTL of every unit at full size, each with a unit bench, frozen at eb8e11e
  and revised for the throughput target at c55869f.
- The throughput target holds in the testbench: 1,000 beats and 500
  segments per 1,000 cycles on both workload seeds and for design review
  row 56's traffic (c55869f). A trace of the lost beats found the last
  three causes, each now a design review row (85 to 87).
- Placed timing of the frozen RTL is within 5% of the period: WNS -23.7 ps
  (run 15). The netlist that keeps every RTL register for the rtl check
  placed at -57.9 ps (run 16), 11 ps outside the bar, with every failing
  endpoint behind one table register. One setup repair on that placement
  (117 Vt swaps, 2 resizes) took it to +0.2 ps. That repair is now a
  stage of its own after global placement, and gave +0.2 ps in run 17.
- The rtl check passes on run 16's final netlist: every register and macro
  input matches the RTL (162 of 107,883 compare points rest on 20,000
  random cycles rather than a proof).
- The uncontended latency is within 28 cycles on every start lane (27 on
  the revised RTL).
- Mutants and coverage run in CI on the real bench now that every run
  passes: 27 of the 30 mutants of the main draw and 17 of the 20 in
  control logic are caught, and coverage reaches 99.8% of lines and 99.4%
  of branches, by `signoff run --only lock,design,bench,coverage,mutants`
  at 180a99a.
- Closes by FIN keep the full rate: 600 two-beat FINs at `rcv_nxt` back to
  back, with and without held bytes, take 1,200 cycles on seeds 1 to 8,
  and a FIN right behind a failed segment, with or without data, still
  gets the resent query and its FIN-ACK (latency and checksum runs, RTL
  2a2c700). The change had its own design review (rows 128 to 134).
- A lost reset of the verdict queue's returned-rollback flag, which passed
  every listed run on e58e00c, fails `+test=resets` from f4578f6 on: a core
  reset lands while failed segments wait behind held-off queries, and the
  failed handshake ACK sent after it must open nothing (run by hand on a
  copy of the RTL with the fault; the mutant draw was not repeated with it).
- `make signoff` has run from a clean clone to GDS and a whole sign-off run
  (run 15), and `make handoff` wrote the GDS, netlist, LEF, SDC and a SPEF
  and Liberty view for each corner from that layout, in the functional mode
  only. On run 27's layout of d17c863 it wrote the SDC and a
  Liberty view at each corner for both modes. These views are of layouts
  that are not signed off. On run 16's layout, from a clean clone
  with two detailed-route iterations and no ECO repair, the whole sign-off
  run reported every group (4 h 51 min), and its misses stand in
  `signoff/pending`.
- Scan chains are stitched again by clock leaf once the tree exists, and
  the tree stage repairs hold with 7,966 buffers (26,038 in run 9b). Hold
  after the ECO stage is within 5 ps at FF.
- The GDS keeps every shape of the database: run 15's layout streamed again
  passes sign-off's `gds/wires` item (73 shapes were missing), with every
  DRC rule's count unchanged, and two streams of one layout are identical.
- Global routing takes no derate above M3, which stopped clock and table
  nets from going round the macro array (run 12c).
- On run 15's final layout the scan shift through all 17 chains, the
  four-state reset run, the SLVT share and the floorplan check pass. The
  scan shift, the four-state reset run, the SLVT share (13.7%) and the
  floorplan check pass again on run 16's. The clock check fails on
  insertion and skew on both.

### Open

- Placement: run 28 placed 2a2c700 at -19.3 ps after placement repair,
  inside the 5% bar, and -89.6 ps after the tree. Run 27 placed the RTL of
  d17c863 at -85.0 ps after placement repair, 38 ps outside the 5% bar, on the extractor's room bits behind the
  replay decision, the same endpoints as in runs 20 to 25 (run 25 placed
  516db5a at -46.6 ps). The extractor changes that shorten this path are
  not in the RTL. The synthesis has 156,993 cells, and the 150,620 logic
  cells fail sign-off's size bar of 150,000 by 0.4% (run 27).
- The revision's margins are thin: in the traced workload the verdict
  queue still reaches 11 entries and all five walk slots are busy in about
  190 cycles of the 4,000, and longer bursts of prefix-only walks than the
  bench's opening would lose beats. Traffic outside the interface's
  conditions (first prefixes in lanes 27 to 29, long queries of unknown
  length) runs below the full rate, as the plan states.
- Six mutants of the draw survive the top-level bench, the same on c55869f,
  2998c91 and 180a99a. Two in
  control logic (the verdict queue's cookie placement, the table's bypass
  copy of the open check) fail the unit benches but no top-level run, and
  the clock gate of one extent's known-length store made transparent is
  still not shown by any case (`doc/verification.rst`).
- The covering cases that design review rows 63 to 82 planned now exist
  and pass (top-level handshake, limits, prefix and latency cases, the
  workload's keepalive figure and an ingress unit case). The 16-beat limits
  case never fills the payload line, and no case uses the line's two spare
  places.
- A query completed by a segment that fills a hole takes 41 to 42 cycles
  with one held range and 92 with four merged in turn (`+test=latency`
  case `hole_fill`, bounds 42 and 93 in the corrected plan), against the
  28-cycle latency target (design review rows 80 and 91); the fix (the
  merge issued from the header result) is not made.
- Under one flow at the full header rate with almost the whole table aged
  in one pass, a sweep pass can outlast the age field's margin at the
  shortest epoch (design review row 92, open).
- Setup at SS misses by 151 ps in run 15, by 95.8 ps in run 16, by
  79.6 ps in run 18 (extracted after two detailed-route iterations) and by
  115.2 ps in run 27, where hold misses by 20.7 ps at FF. The
  worst paths are clock-gate enables: the write buffers' gate clones are
  reached before the registers that launch their enables. The ECO stage's
  repair took run 18 to -12.3 ps on the routed parasitics, before its
  reroute.
- The clock tree misses insertion and skew (436 ps and 147 ps at SS on run
  15's final layout, 424 ps and 129 ps on run 16's, against 350 and 80 ps).
  Run 17 put the first tree levels on the wide rule and aligns the tree on
  global-route parasitics. Its median sink there is 373 ps, so the
  insertion limit needs a faster tree, not only balance: from the tap at
  122 ps the tree levels take about 200 ps to the leaves on run 16's
  layout. The alignment by gate, run on run 17's tree with the committed
  scripts, brought the sinks at global route within 58.1 ps (321.7 to
  379.8 ps), and run 18 reproduced it from `make`. Routed (two iterations, before the ECO stage) the same tree gives 451.9 ps and 102.3 ps at SS, because leaves that the alignment had delayed grew slower once routed, so the alignment must be repeated on extracted parasitics. Six changes of the tree stage's settings (cluster sizes, buffer sizes, buffer spacing, trunk spacing, obstruction-aware buffering) gave no faster tree on the estimate.
- Detailed routing has not been run to the end. Run 27 ran two
  iterations (8,522 violations) in 49 minutes at 13 threads and peaked at
  47.8 GB with 4 GB in swap, so the router does not fit in the machine's
  memory. Its memory follows its checkerboard batch of workers, which it
  keeps until the batch ends, and not its thread count (6 and 11 threads
  gave the same figures on a probe), so fewer threads do not help. In runs 16 and 18 two
  iterations took the violations to about 7,450, mostly M2 end-of-line
  keep-outs and M3 spacing. One iteration at 12 threads takes 42 to 68
  minutes and peaks at 45 to 48 GB, so a route must run alone. In run 18
  the ECO stage ran its repairs for the first time (677 cells), but the
  router then began the whole block again and the stage did not finish in
  the session, so the ECO reroute, the via caps stage and GDS of an ECO'd
  layout are not measured. The via caps stage ran only on a copy of run
  16's layout.
- The Murphi stream model has no closes or reopens, so the RST and FIN
  frees, the flag of pending failures, the connection tag and the
  extractor's release of an RST's or FIN's extent are not model-checked
  (rows 110 and 126). A segment that fails its checksum
  ahead of an RST at its end can still end the connection, an outcome the
  interface lists (row 95).
- Segments that each complete a held query, one every two cycles, hold the
  ingress off: 128 of them take 277 cycles for 256 beats
  (`+test=review_query_burst`), because each ACK waits in one of the
  extractor's six descriptor places until its consumption delta returns,
  about ten cycles. With FIN they send no delta and take 261 cycles, and
  600 walked FINs with a prefix and 4 bytes lose 4 to 8 cycles on two of
  eight seeds (`+test=review_fin_data_burst`), with all five walk slots
  busy (design review row 123, `doc/verification.rst`). More places or
  walks need a larger tracking table, which is not made.
- One flag of pending checksum failures serves the whole block, so a
  failed frame of any flow every 20 cycles or so sends every FIN back to
  the close by delta (design review row 130, open). Rows 124 to 127 and
  134 are open too.
- Run 28's clock alignment lost an hour in global-route overflow on one
  level-2 tree net of the wide rule, which the router then dropped itself,
  as runs 24 and 27 did on other tree nets. Which upper-tree nets can keep
  the wide rule depends on the tree stage's buffers, and the stage does not
  yet choose them by congestion.
- Run 27 is the routed layout of d17c863, with GDS and the hand-off
  views of both modes, but it is not signed off: its sign-off groups ran in
  separate `--only` runs, and no whole run exists. The ECO stage ran
  without repair, since the cause of run 26's repair reroute, which counted
  millions of violations, is not found.
- The 7-bit incarnation count rests on a bound of 117 frees while an
  internal op is in flight, derived from the sources model's 83-cycle
  merge wait (plan, Internal ops). It leaves 4 spare bits in the CB; ECO A
  keeps its prefix byte in the extent and needs none.
- Static IR drop is 8.34% on VDD and 6.07% on VSS at 174.9 mW on run 27
  (limit 3%), with the drop's worst point at a hold buffer. ECO A and ECO
  B are not done.
- The design is 3 times the size estimate of the requirements, and its
  150,620 logic cells (run 27) are 0.4% over sign-off's size bar (1.5 times
  the planned 100,000 cells), so the size check fails.
- The locked limits give every port a budget in both modes, the scan ports
  40% of their clock's period and the functional ports their budgets in ps.
  The early run passes the sdc group on the stitched CI placement (run 21).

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
| `make clock-map` | a picture of the core clock sinks coloured by arrival at global route |
| `make handoff` | GDS, netlist, LEF, the SDC of each mode, a SPEF per corner and a Liberty view per mode and corner from the final layout |
| `make model` | the three Murphi models in ten runs (outside CI, about 15 minutes) |
