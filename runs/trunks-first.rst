Clock trunks routed first (trunks-first)
========================================

Runs channel-p4 and top-p6 left 79 and 863 trunk wires below Metal4 away
from pins, up to 32 um long, although the global router kept the trunks on
Metal4 and Metal5 (``set_routing_layers -clock Metal4-Metal5``). The
guides show the cause. In channel-p4 the trunk ``delaynet_7_clk_core`` joins
two delay cells 13 um apart, and its guide climbs to Metal5 in the first
cell's gcell and comes down in the second's. The detailed router instead
ran a 13 um Metal3 wire between the two gcells, outside the guide, which it
may do at a cost. The trial runs below were made with OpenROAD on copies of
channel-p4's ``5_1_grt.odb`` at 4 and 6 threads, and read with the trunk
report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Router time
     - Trunk wires away from pins
     - Router violations at the end
   * - Trunks alone, every routing layer
     - 1.2 min
     - 70 (346.6 um)
     - 0
   * - Trunks alone, router restricted to Metal4 and Metal5
     - 1.3 min
     - 0
     - 0
   * - Then every other net, trunks left as routed
     - 6.3 min
     - 44 (475.4 um)
     - 0
   * - Then every other net, trunks held
     - 4.4 min
     - 0
     - 0

Routing the trunks alone on every layer still left 70 such wires, so they
are not forced by other nets. With the detailed router restricted to Metal4
and Metal5 it reaches each Metal1 pin through a via stack and uses no lower
wire at all. Left as ordinary routed nets, the trunks were ripped up and
rerouted with the rest (all 93 changed), and the lower-layer wires came
back.

Two ways of holding the trunks crashed OpenROAD. As special nets, the router
ended in ``odb::dbITerm::setAccessPoint`` (signal 11) and also deleted their
wires. With their pins disconnected as well, it stopped at once in
``processBTermsAboveTopLayer``. What worked is to detach each trunk's wire
from its net, clear its guide, lock its tree cells and put obstructions in
place of its shapes, widened on Metal4 and Metal5 by the rule's extra
0.21 um so that other nets keep 0.42 um from a trunk. After routing, the
obstructions are removed and the wires attached again.

Fix
---

The detailed-routing stage of both levels now runs two hooks.
``flow/common/detail_route_pre.tcl`` writes the database out and routes the
trunks alone in a session of its own (``flow/common/route_trunks.tcl``):
every other net's guide is taken off, the router is held to Metal4 and
Metal5, and the session stops on any violation or antenna among the
trunks. Their wires are then copied into the stage's database, and the
trunks are held while the stage routes the rest.
``flow/common/detail_route_post.tcl`` releases them before the stage's own
antenna and connectivity checks. Every tree cell also keeps two free sites
on each side from the clock-tree stage on. The procedures are in
``flow/common/trunk_hold.tcl``, which the ECO stage uses too.

Four traps came up on the way, on trial runs of the partition from the
clock tree:

* The flow's ``route.guide`` is written before the repairs after global
  routing, so reading it back gave stale guides, and the router stood at
  18,503 violations a third of the way through its first pass. The guides
  are now taken from the database.
* Routed in the same session as the rest, the trunk pass left the router
  30 times slower on its next call (10% of the first pass in 82 s against
  3 s). Routed in the global-route stage's session, it ignored the layer
  range and left 74 wires away from pins. The separate session fixes both.
* The flow's check for global routes after the hook reads the database's
  guides, which the held trunks no longer have, so the hook loads the
  routes into the global router before it changes them.
* Trunk wires already in the database were kept by the router as a start,
  Metal2 wires among them, and their pads then shorted 7 neighbouring pins
  that the main pass could not clear. The trunk session now removes any
  such wire first.

Result
------

The last trial (partition from global routing to GDS in 9.6 minutes at 8
threads) routed with no violation: the trunk session in 86 and
then 0 violations, the rest in 3,421 at the first pass and 0 after the
antenna repair. The trunk report of its routed database passes with no
departure: 93 trunk nets, 17,446.3 um, all on Metal4 and Metal5, closest gap
0.440 um on Metal4 and 0.435 um on Metal5, no pin-access wire and 2,085
vias and pads of pin access.
