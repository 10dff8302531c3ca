Partition clock feeds under the trunk rule (top-s7, top-s8)
==========================================================

The top feeds each partition's clock pin through a chain of buffers from
``clk_core``. Behind that pin stand the partition's root clock gate and its
whole tree, so the last net of each chain is a trunk net. ``trunk_nets``
counted a net as a trunk only where it drove a cell of the tree list, so
these four nets got the default rule and any layer, were neither routed
first nor held, had their antennas judged with the leaves, and were left
out of the top's trunk report, which still passed.

Change
------

The top's settings name the partition in ``TREE_BLOCKS``, and an input pin
of a block in that list counts as a tree stage in ``trunk_nets``. The clock
trunk rule, the trunk routing and holding, the trunk antenna check and the
report all take their nets from that procedure, so they cover the feeds
with no change of their own. The clock-tree hook leaves these pins out when
it moves registers off trunk nets and when it pads tree cells. The partition
sets no ``TREE_BLOCKS``, so its flow is unchanged.

A buffer at each pin was not chosen. It would add a stage to every feed and
move the partitions' latency, which the hook balances against the register
trees, while counting the pin changes no cell.

The report finds the partitions' clock pins by a walk of its own from the
clock ports and lists each with its length on each layer. A pin that no
trunk net reaches is a departure. The partition's clock pin is 0.20 um wide
on Metal4, inside the obstruction of its abstract, so narrow Metal4 wire
within 2.0 um of it is pin access, and the obstruction is measured to the
feed only outside 2.0 um of the pin.

Trials
------

Both trials ran at 4 threads on this change, from synthesis through the
trunk routing of the detailed-routing stage, with the partitions as the
LEF-only stand-in of ``make channel-stand-in``. The stand-in has no Liberty
view, so the hook's balancing read a small trial file that gives only the
clock pin's insertion delay. The trunk stage was run through a script that
sources the detailed-routing hook, releases the held trunks and writes the
database, so no other net has detailed routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion delay given (ns)
     - Feeds
     - Trunk nets
     - Report
   * - top-s7
     - 1.35 to 2.20
     - all four end at a delay buffer beside the pin, 15.8 to 17.9 um
     - 653 (649 under the old rule)
     - PASS, 0 departures, 4 pin access wires (6.7 um)
   * - top-s8
     - 1.75 to 2.75
     - channels 1 and 2 end at a delay buffer (17.7 and 17.9 um), channels
       0 and 3 at the chain's last buffer (300.9 and 273.1 um)
     - 650 (646 under the old rule)
     - PASS, 0 departures, 4 pin access wires (6.7 um)

The trunks were routed alone with no violation left in both trials. The
feed lines of top-s8::

    pin                      net                                  trunk  rule               length    Metal4    Metal5  departures
    u_channel0/clk_core      u_channel0_clock_feed_net_5          yes    longlife_trunk      300.9      18.6     282.3  0
    u_channel1/clk_core      u_channel1_clock_delay_net_1214504   yes    longlife_trunk       17.7      17.7       0.0  0
    u_channel2/clk_core      u_channel2_clock_delay_net_1514507   yes    longlife_trunk       17.9      17.9       0.0  0
    u_channel3/clk_core      u_channel3_clock_feed_net_5          yes    longlife_trunk      273.1      16.4     256.6  0

and of top-s7::

    pin                      net                                  trunk  rule               length    Metal4    Metal5  departures
    u_channel0/clk_core      u_channel0_clock_delay_net_1914511   yes    longlife_trunk       15.8      10.5       5.3  0
    u_channel1/clk_core      u_channel1_clock_delay_net_1614508   yes    longlife_trunk       17.9      17.9       0.0  0
    u_channel2/clk_core      u_channel2_clock_delay_net_2014512   yes    longlife_trunk       17.9      17.9       0.0  0
    u_channel3/clk_core      u_channel3_clock_delay_net_1814510   yes    longlife_trunk       16.3      10.5       5.8  0

The trunk wires ran at 0.40 um in both. The router reached each pin with
1.68 um of Metal4 at the pin's 0.20 um width. Without the pin window each
feed of top-s7 read a 0.000 um gap to its partition's obstruction, four
spacing departures in all.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Report of this change
     - Report before it
   * - top-s7, unchanged
     - PASS, 653 trunk nets
     - PASS, 649 trunk nets, no feed
   * - top-s7 with the wire of ``u_channel0``'s feed replaced by 13.9 um of
       Metal3 (``tests/cases/trunk_feed_faults.tcl``)
     - FAIL, 2 wires away from pins (13.9 um), the feed's line shows
       13.9 um on Metal3 and 2 departures
     - PASS
   * - top-s8 with the wire of ``u_channel0``'s feed replaced by 297.9 um
       of Metal3
     - FAIL, 2 wires away from pins (297.9 um)
     - PASS, 646 trunk nets
   * - top-s7 read with the old ``trunk_nets``
     - FAIL, 4 block clock pins off the trunks
     - not applicable

Partition
---------

The partition's clock-tree stage was run from one placement with this
change and with the tree before it. Both wrote a ``4_1_cts.odb`` with the
sha256 ``a5d6985c...``.

Not run
-------

* Detailed routing of the other nets, the ECO stage and sign-off. The
  trunks' spacing was measured against the supply wiring, pins and
  obstructions only.
* The partition's real abstract. The stand-in carries no antenna areas, so
  the trunk antenna check read 649 of 653 trunk nets in top-s7 and 646 of
  650 in top-s8, and the four feeds were not judged.
* The trial insertion delays are not the partition's, so the feeds' lengths
  and which pins get a delay buffer will differ on the real views.
