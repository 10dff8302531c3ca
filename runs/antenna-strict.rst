Antennas without driver credit (antenna-strict)
===============================================

The kit's antenna deck counts a gate as protected when the diffusion of a
driver joins its net, even when only a metal above the one being judged
makes the join. At the partition's edge the top's routing meets gates
inside the partition, and the abstract that the top's flow reads has no
antenna areas, so a long top-level wire on a partition input could pass
the deck and the sign-off command while the gate is open to it during
processing. The project's check ``scripts/antenna_strict.sh`` runs a copy
of the kit's deck, written from the kit at run time, that credits only
antenna diodes and judges every gate against the ratio without diode. It
runs on each level's signed GDS in ``make signoff`` (steps
``antenna-strict-blm_channel`` and ``antenna-strict-blm_top``).

A cumulative ratio up to 220 may stand, because the kit's deck judges the
finished stack and passes these gates. Each gate above the kit's limit of
200 is still listed with its ratio, and any other rule of the deck fails on
its first item.

Bad input
---------

``tests/cases/antenna_long_wire.py`` writes a GDS with one ``sg13g2_inv_1``
whose input carries a 500 um Metal2 wire and no diode. The check fails on
it, with the ratio that the gate area of 0.2418 um2 predicts::

    antenna: 43 rules checked, 12 items above the kit's limits, 12 above the tolerance of 220 or not a ratio rule
    antenna:   Ant.b_Metal2 antenna_long_wire ratio 620.3 polygon: (0.65,0.59;0.65,1.33;0.78,1.33;0.78,0.59)
    antenna: worst cumulative ratio 620.8
    antenna: FAIL

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Time
     - Items above 200
     - Worst cumulative ratio
     - Verdict
   * - blm_top of a trunks-first trial (working tree before commit f798fa3, 04:59 build)
     - 14 min 46 s
     - 0
     - below 200
     - pass
   * - blm_channel, run channel-r2 (commit 0a840a1)
     - 3 min 25 s
     - 10 (one gate, two polygons, five layers)
     - 215.9
     - pass

The one gate above 200 in the partition is the clock input of bank 2's
SRAM, inside the macro about 32 um from its ``A_CLK`` pin
(``sram_clock_net_2``). Its ratio is 209.3 up to Metal3 and 215.9 from
Metal4 on. Nearly all of the metal below Metal4 on that net is the macro's
own, since the trunk rule brings the clock down to the pin in a via stack
with at most 2 um of lower wire. The clock buffer's diffusion joins the net
only through Metal4, so the strict copy gives no credit below it. A diode
at each SRAM clock pin would remove the item. It was not added, because the
gate is within the tolerance and the change would need a new partition run.
