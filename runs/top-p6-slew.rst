Long Metal5 nets in the top's repair (top-p6 slew)
==================================================

Sign-off of run top-p6 left one pin over the 1.0 ns data slew limit at the
slow corner::

    Pin                                        Limit        Slew       Slack
    place14255/A                            1.000000    1.017567   -0.017567 (VIOLATED)

No other pin comes within 5% of either limit. Every other data pin reads
under 0.95 ns, and no clock-path pin reaches 0.3 ns. The next data pins are
on the same kind of net, a sample-bus wire of 0.9 to 1.7 mm buffered during
placement::

    place14111/A                   slew 0.8864 length  936.4 driver place14112/X (sg13g2_buf_2)
    place14205/A                   slew 0.8801 length  994.7 driver place14206/X (sg13g2_buf_2)
    u_sample_fanout.smp_data[348]  slew 0.8738 length 1659.7 driver place14074/X (sg13g2_buf_4)
    place14168/A                   slew 0.8712 length  978.7 driver place14169/X (sg13g2_buf_2)

Cause
-----

The pin is on the input path of ``smp_data[441]``, a channel 3 sample bit.
Its register, ``u_sample_fanout.smp_data[441]$_DFF_PN0_``, was placed under
``u_channel3`` at the east end of the spine, about 2,300 um from its
west-edge pin, although the plan puts the input registers at the pins. The
timing-driven global placement (3_3_place_gp) buffered the wire with three
cells, and the placer then spread them unevenly. All three have been in
place since that stage and were left unchanged by the tree, the repair
after global routing and detailed routing.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Location (um)
     - Drives
   * - ``wire4741``
     - sg13g2_buf_8
     - 529, 352
     - 546 um to ``place14256``
   * - ``place14256``
     - sg13g2_buf_2
     - 937, 469
     - 1,061 um, 977 um of it on Metal5, to ``place14255``
   * - ``place14255``
     - sg13g2_buf_4
     - 1,961, 473
     - 368 um to the register at 2,317, 473

The flow estimated ``net14254`` at 1,030 um, all on Metal5, with 99 fF of
wire and a slew of 0.340 ns at ``place14255/A``. That is just under the
0.35 ns that the repair aims for with the top's 65% slew margin, so the net
was left alone. The sign-off extraction reads 293 fF and 1,390 ohm, and the
slew is 1.018 ns. 229 fF of that is coupling, mainly to the two
neighbouring sample-bus wires (44 fF each).

The error is in Metal5 alone. A least-squares fit of the extracted wire
capacitance against the routed length on each layer, over the 12,006 nets
longer than 50 um, gives the values below. The flow's values include the
1.12 slow-corner factor.

.. list-table::
   :header-rows: 1

   * - Layer
     - Extracted (fF/um)
     - Flow (fF/um)
     - Extracted (ohm/um)
     - Flow (ohm/um)
   * - Metal2
     - 0.175
     - 0.189
     - 3.65
     - 2.54
   * - Metal3
     - 0.222
     - 0.205
     - 0.93
     - 1.54
   * - Metal4
     - 0.171
     - 0.186
     - 0.98
     - 0.63
   * - Metal5
     - 0.224
     - 0.096
     - 0.85
     - 0.68

The 588 nets that run on Metal5 alone for over 300 um read 0.220 fF/um on
average (0.148 to 0.275 fF/um from the 10th to the 90th percentile), with
59% of it as coupling. The platform gives Metal5 half the capacitance of
Metal4. The top's slew margin has been raised from 40 to 65% to cover this
error, so the margin grows with each run while the estimate stays wrong.

Fix
---

The top's repair now sets Metal5 to 2.3 times the platform capacitance and
1.3 times its resistance at both corners (``REPAIR_METAL5_RC`` in the top's
settings, read by the repair margins script). The partition does not set
the variable and keeps the platform values. The 65% slew margin is
unchanged.

To test the fix, the repair after global routing (slew repair, then setup
and hold repair, each followed by detailed placement and incremental
routing) was run once more at 3 threads on a copy of ``5_1_grt.odb``.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, global-route estimate
     - Before
     - After
   * - ``place14255/A``, platform Metal5
     - 0.340 ns
     -
   * - ``place14255/A``, calibrated Metal5
     - 0.756 ns
     - 0.259 ns
   * - Driver of ``net14254``
     - sg13g2_buf_2
     - sg13g2_buf_8
   * - Length of ``net14254``
     - 1,030 um
     - 1,030 um
   * - Pins over 0.35 ns
     - 1,116
     - 38
   * - Worst pin
     - 0.756 ns
     - 0.422 ns
   * - Buffers and resized cells added
     -
     - 324 and 487 (slew), 20 and 21 (setup), 47 (hold)
   * - Setup and hold after repair, with 0.08 ns margins
     -
     - +0.082 ns, +0.081 ns

The slew repair upsized the driver instead of splitting the net. 340 pins
read more than 0.01 ns slower afterwards, and the worst pin of the whole
design, after the repair, is at 0.422 ns. No pin that the repair created is
over 0.35 ns.

Open
----

* The rerun database was not routed in detail or extracted, so the sign-off
  slew of ``place14255/A`` after the fix is not measured. Scaling the
  calibrated estimate by the extracted R and C gives about 0.4 ns.
* The test was made on a database already repaired against the platform
  values. A full run applies the calibrated values from the start of the
  global-route stage, where the first slew repair sees them too.
* In the rerun the flow's helpers added ``-match_cell_footprint`` to both
  repairs, which the global-route stage does not pass.
* Metal5 clock trunks are routed at double width and spacing and couple
  less than the buses, so their calibrated estimate is pessimistic.
* The sample input registers are still left to the placer, and only the
  SRAM read registers are held. Holding the input registers at the
  west-edge pins would move the long wire to the registered side but not
  shorten it.
