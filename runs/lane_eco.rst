Lane ECO on the routed database
===============================

The lane's sign-off run at RTL 3f22104 (runs/lane_rebuild.rst) left five small
items: hold -0.3 ps at FF on one scan input, 53 pins over the slew limit at SS,
39 inputs that meet a scan flop's data pin with no buffer, 165 ps of clock slew at
``u_bankctl.select``'s clock pin, and two M5.W.3 markers on the clock pin. This
record is the attempt to mend the first four by a scripted ECO stage on the routed
database (``flow/eco.tcl`` and ``flow/eco_route.tcl``, commits fa0fc4d to
f45c4e5, ``make LEVEL=vpu_lane eco``). The repairs work; the route of the changed
nets does not, so the lane is finished from its detailed route as before.

Repairs
-------

The stage extracts the routed lane (``rcx_patterns.rules``) and reads the result
for both corners. Before any change it reads setup +1.8 ps and hold -0.3 ps, the
same figures as sign-off's. Then, on 5_route.odb (log
``build/flow/vpu_lane/5_3_eco.log``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - port buffers, placement's rule (flow/port_buffers.tcl)
     - none new
   * - inputs into a scan flop's data pin (sign-off's rule)
     - 39 buffered (bank_req_be[7], bank_req_wdata[107], ...)
   * - clock sinks on a branch net of the tree
     - 2: ``pm_old_q[26]`` moved to a leaf 2.6 um away;
       ``u_bankctl.select``, whose nearest leaf below its branch is 50.5 um
       away, given a leaf buffer (BUFx8) of its own
   * - repair_design, 10% slew margin
     - 6 slew and 1 capacitance violations, 5 buffers
   * - repair_timing, setup margin 20 ps
     - 74 endpoints, 5 cells resized
   * - repair_timing, hold margin 8 ps
     - 430 endpoints, 431 hold buffers
   * - nets whose pins changed
     - 972 (of 40,253) lose their wires and get guides

The first try at the clock sinks took the nearest leaf buffer anywhere, and put
``pm_old_q[26]`` behind a multiplier's clock gate (found in the stage's log, not
routed); sinks now move only to leaves below their own branch.

Route of the changed nets
-------------------------

Three tries, each on the lane alone or beside the top's detailed route:

.. list-table::
   :header-rows: 1

   * - try
     - guides
     - result
   * - 1
     - every net (those of the route stage, and new ones for the 972)
     - the track assigner took all 196,349 vertical wires again, as in a full
       route; 1,453,229 violations at 80% of the first pass (stopped)
   * - 2
     - only the 972 changed nets (8,040 guides); the others keep their wires
       and have none
     - 3,508 vertical wires assigned; no violation at 10% and 20% of the
       first pass, 665,534 at 30% (stopped)
   * - 3
     - as 2, from the saved database, one pass (``-droute_end_iter 0``, 14
       threads)
     - 1,683,396 violations after the pass, ``checkConnectivity break`` on
       3,905 nets (scan_en among them) whose wires were kept, then a
       segmentation fault

So this router does not keep the wires of nets it is not asked to route: it
either routes them again over their old wires or loses track of their
connections. A full route from new guides for every net would work (the lane
routes clean in 1 h 28 min), but at the top it would cost the 2 h 13 min of its
detailed route again, and the top's ECO would meet the same limit. The ECO stage
stays in the flow as ``make eco`` with its repair step, and each level finishes
from its detailed route (``FINISH_FROM = 5_route``). The five lane items stay open
in signoff/pending with their figures from sign-off.

What would close them
---------------------

- The 39 port buffers, the clock sink and the hold endpoint need cells and wires
  before the detailed route: the global-route stage can apply the ECO's rules
  (sign-off's port rule, clock sinks off branch nets, hold margin on the router's
  parasitics), which costs a new lane route (about 1.5 h) and a new top route.
- The clock pin's M5 shape is drawn 96 nm wide by ``flow/scan_stitch.py``; an odd
  multiple of 24 nm (72 or 120 nm) keeps M5.W.3. That also changes the lane's
  abstract, so the top is placed again.
