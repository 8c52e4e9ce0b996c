Run 19: rate revision, bench and CI placement
=============================================

Run 19 is the first placement of the RTL after the rate revision (c55869f).
It is the CI flow from a clean clone: synthesis, floorplan in the held
outline, taps, power grid and global placement without the placer's timing
loop, with the floorplan check and early sign-off. It decides that the
revised RTL fits the frozen outline and the size bar, and it carries the
testbench figures that made the revision.

Cause
-----

On the frozen RTL (eb8e11e) both workload runs lost beats: 983 and 982
beats and 491 segments per 1,000 cycles against 1,000 and 500. The plan's
rate revision (Extractor rate) changed the extractor's visits to two cells
with a three-stage rotator and query replay, wrote a walk's tracking entry
back early with its descriptor place, sent a SYN to the cookie unit ahead
of its checksum, lengthened the payload line to 15 places, and raised the
table's wait limit to 16 with a hold at issue. Its RTL first made the
workload worse:

::

    RTL                          seed 1     seed 2     row 56
    eb8e11e (frozen)             983/491    982/491    509
    f40fadb (revision)           964/482    972/486    996

A trace of every lost beat of f40fadb (a private copy of the bench, not a
committed run) gave 142 and 111 lost beats: the verdict queue full behind
late writer reports (100 and 70), the event queue full behind five busy
walk slots (38 and 35), and on row 56's traffic the payload line (8). Three
changes, each now a design review row, removed them:

- the writer goes first at the reassembly banks again (row 85), since a
  write that gave way to a visit delayed the writer's last-cell report by
  up to 29 cycles;
- a walk slot is free in its own finish cycle, with the write-back going
  straight into an idle finish register (row 86), since the opening's
  prefix-only walks came one every two cycles;
- a visit keeps an empty request cycle whenever another prefix lies in its
  cells (row 87), so the next prefix is read by a replay and not by a pass.

::

    private copy of f40fadb      seed 1     seed 2     row 56
    writer first                 979/489    982/491    989
    and slots free earlier       991/495    990/495    1000
    all three                    1000/500   1000/500   1000

With these in the RTL, and a fix of the egress held across a query's length
read (found by ``+test=backpressure``), c55869f passes every run of the
bench. `signoff run --only lock,design,bench,coverage,mutants` on a clean
clone gave:

::

    bench      12 of 12 runs pass; workload 1000/500 on both seeds, row 56 1000,
               uncontended latency 27 cycles
    coverage   lines 99.731 % (2962 of 2970), branches 99.32 % (1023 of 1030)
    mutants    27 of 30 caught, control 17 of 20 caught

Placement
---------

Synthesis and the CI placement, from a clean clone of c55869f with
``FLOW_THREADS=6`` (``.ci/run``):

::

    unit                eb8e11e   c55869f
    ingress              29,112    31,706
    cookie               23,367    23,133
    connection_table     22,818    23,111
    reasm                22,686    22,490
    extract              41,698    43,900
    resp                  5,109     5,109
    ctrl                  4,923     4,923
    top                      59        59
    total               149,772   154,431

Sign-off's size check counts 148,234 logic cells, buffers and ties aside,
against its bar of 150,000 (143,934 before). The extractor grew by about
1,200 cells more than the plan's estimate. In the held outline (core
265.842 x 372.060 um) the utilization at the floorplan is 47.2%, against
46.0% at RTL freeze, with 36,848 scan flops and 362 clock gates. The
floorplan check passes every item (the outline now checked against the
frozen one) and rejects the damaged copy, and early sign-off passes. Global
placement without the timing loop gives a worst slack of -14,480 ps
(-14,771 ps on eb8e11e), on unbuffered high-fanout nets as in every CI
placement.

Not run
-------

- The placer's timing loop and the placement repair stage, so the 5% bar
  on placed timing is not measured for the revised RTL; the worst slack
  above has no repair and no buffering of the high-fanout nets, as in
  every CI placement.
- The tree, routing, GDS and the whole sign-off run of the revised RTL.
- The sources model at the new limits (16 and 32); the table's unit case
  that replays its old trace is a listed miss.
