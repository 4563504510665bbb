Second routing pass
===================

Both levels were routed again after the changes of runs/lane_second_pass.rst:
the lane from its new floorplan, the top placed against views of the new placed
lane and clocked and routed against views written from the lane's tree database
with its propagated clock (``build/flow/vpu_lane/clocked``). The two detailed
routes ran side by side, the lane on 9 threads and the top on 6, and together
held 46 of the machine's 47 GB at their peak.

Lane
----

``make LEVEL=vpu_lane route`` (commit d31f147) stopped the router after pass 2,
the third. Its counts at the end of each pass::

    pass 0   [INFO DRT-0199]   Number of violations = 80268.   44 min
    pass 1   [INFO DRT-0199]   Number of violations = 60513.   57 min
    pass 2   [INFO DRT-0199]   Number of violations = 60767.   59 min

The first pass of session 2 ended at 86,522, so the changes took off 7%. The
third pass gained nothing. After the second the violations were spread over M2
to M5::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   6605    562   8802    156   2717    122    391
    eolKeepOut           0  10299      0   6369      0   6619      0   1276
    Metal Spacing      117   1733      0   4993      0    788      0    287

The routed database was then lost. Filler placement, the next command of
``flow/route.tcl``, stopped on the rows of the RVT implant, for which the
script named no filler, and the stage wrote nothing::

    [ERROR DPL-0050] No fillers found for RVTN.

``flow/route.tcl`` now names fillers of all three flavours (a scratch run
placed 55,114 on the lane's global-route database and 106,980 on the top's)
and writes ``5_2_droute.odb`` before fill.

The lane does not route clean at this outline and netlist density. Its 40,344
synthesized cells are half as many again as the plan's 27,000, and halving the
hold buffers and freeing M3 under the straps took off only 7% of the
violations. The next pass has to cut cells or wire before routing again.

Top
---

``make LEVEL=vpu_top route`` ran beside the lane. The tree stage had balanced
the spine to the clocked lane's mean latency::

    cts: tap arrival 247.2 ps, lane latency 313.5 ps, spine registers at 559.6 ps after 9 delay buffers

and inserted 1,238 hold buffers (6,314 in session 2). Its worst setup path,
-180.8 ps, runs from ``scan_en`` to the first stage of a ``ring_clk``
synchronizer under the flow's maximum delay. In group ``clk`` the worst was
-7.0 ps, from ``dma_rsp_ready`` to a clock-gate enable (a scratch
``report_checks`` on the tree database). Global route had no overflow (M3
44.4%, M7 6.3%). With ten passes allowed, the router counted::

    pass 0   [INFO DRT-0199]   Number of violations = 28664.   54 min
    pass 1   [INFO DRT-0199]   Number of violations = 6081.

The third pass had reached half way after 15 minutes, so the run was stopped and
started again with the first pass only (commit 18def1b), to reach GDS within the
working day. Its first pass ended again at 28,664 violations, the same count,
and it stopped at filler placement with the same DPL-0050.

What went unchecked
-------------------

No routed database, GDS, SPEF or view of the routed lane exists, so no whole
``signoff run``, flat timing, tap spread, insertion delay, flat skew,
hold-buffer share or scan shift on final netlists was run in this pass.
