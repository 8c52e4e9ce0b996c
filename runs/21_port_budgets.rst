Run 21: port budgets in both modes, and hand-off views by mode
==============================================================

The locked limits now give every port a budget in both modes: the
functional ports keep their budgets in ps in the shift mode, and the scan
ports have 40% of their clock's period in the functional mode as well. Run
21 checks the SDC against them before any layout of the present RTL is
routed. The RTL is that of c55869f, and the flow runs with
``PLACE_TIMING_DRIVEN=0`` (the CI placement) at 8 threads.

Early sign-off
--------------

The early run on the global placement (``3_1_place_global.odb``) passed the
sdc group 21 of 21 with the six sdc rows removed from ``signoff/pending``.
At that stage the chains are not stitched, so the scan inputs drive nothing
and are not judged. We therefore ran ``make scan`` (placement repair and
chain stitching) and gave the stitched database to the early run as well:

::

    signoff run signoff/toe.toml --early build/flow/4_1_scan.odb -v
    PASS  constrained  19 of 19 items passed, 396 s
    PASS  sdc          21 of 21 items passed, 398 s
            pass input_delay/func: holds at 3 corners
            pass output_delay/func: holds at 3 corners
            pass input_delay/shift: holds at 3 corners
            pass output_delay/shift: holds at 3 corners
    SIGNOFF PARTIAL toe (not signed off): 5 passed; ...

No scan pin is left without a driver in this run, so the scan ports'
budgets were judged in both modes. The whole run's sdc items need the
final layout, and the present RTL has none, so they were not run.

Hand-off views by mode
----------------------

``make handoff`` now writes a Liberty view for each mode and corner and the
SDC of both modes. It needs a routed layout, which the present RTL does not
have, so the target itself was not run. To try the script, a copy of
``flow/handoff.tcl`` outside the repository read ``4_1_scan.odb`` with
placement parasitics in place of the extraction, at the slow corner in
both modes. The shift view has setup and hold arcs from ``scan_en`` to
``clk`` and to ``hclk``, and the functional view, whose SDC holds
``scan_en`` at 0, has none. The written SDC files give the 943 ps and
2.5 ns clocks for the functional mode and 10 ns for both clocks in the
shift mode. These views are of an unrouted database and are not the
hand-off.
