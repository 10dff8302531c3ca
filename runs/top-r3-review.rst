Top analysis (top-r3)
=====================

This record analyses the released top, run top-r3 (commit 39e7845). File
names are those of the run's build folder. Timing figures come from
sign-off's own reports or from OpenSTA sessions that load the signed
database (``build/signoff/blm_top/layout/final.odb``), sign-off's SPEF of
one corner and the committed SDC of the mode, in the order that sign-off's
timing step uses, one corner per session. Each session first reproduced
sign-off's worst slack of its corner (setup +0.1235 ns at the slow corner,
hold +0.0208 ns at the fast corner). Cell figures come from the stage
databases of the top, read in OpenROAD, and from ``1_2_yosys.v``. Nothing
was rebuilt and no flow setting was changed.

Cell growth
-----------

The count of 34,826 is reproduced from
``build/blm_top/results/ihp-sg13g2/blm_top/eco/6_final.odb`` with the rule
of sign-off's placement check. It takes every instance whose master stands
in the rows (LEF class CORE or CORE ANTENNACELL) and has at least one
signal pin. That gives 33,616 cells and 1,210 antenna diodes, with a cell
area of 761,242.4 um2, as in ``build/signoff/blm_top/report.json``. The
52,794 fill cells, the four partitions and the two SRAMs are left out. The
layout has no tap cells. The base and eco variants of ``6_final.odb`` hold
the same cells, since the ECO stage changed nothing.

The 20,217 synthesized cells are the 21,640 standard cells of
``1_2_yosys.v`` less 1,421 buffers and 2 tie cells, as sign-off's
``logic_cells`` counts them. Every one of them is still in the final
database under its own name, and the floorplan removed every buffer and tie
of synthesis. An added cell is therefore a final cell whose name is not in
``1_2_yosys.v``.

.. list-table:: Cells of the top by stage (top-r3)
   :header-rows: 1

   * - Stage
     - Database
     - Cells
     - Added since synthesis
   * - Synthesis
     - ``base/1_2_yosys.v``
     - 20,217
     - 0
   * - Placement
     - ``base/3_place.odb``
     - 26,870
     - 6,653
   * - Clock tree and its repair
     - ``base/4_cts.odb``
     - 30,946
     - 10,729
   * - Global routing and repair
     - ``base/5_1_grt.odb``
     - 34,772
     - 14,555
   * - Final, with the diodes of detailed routing
     - ``eco/6_final.odb``
     - 34,826
     - 14,609

Each added cell was classified by its name, its master and the nets that
it sits on. Tree cells are those reached from ``clk_core`` or ``clk_axi``
through the clock pins of buffers, delay cells and clock gates. A repeater
or slew buffer takes the class of the net that it buffers, found by walking
back through buffers to the first driver that is not a buffer and forward
to the loads. Hold buffers were classified by the worst hold path through
each of them in an OpenSTA session at the fast corner, in ``func`` and, for
the scan inputs (``SCD``), in ``shift``.

.. list-table:: Growth from 20,217 synthesized cells to 34,826 (top-r3)
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Synthesized logic, ``1_2_yosys.v``
     - 20,217
     - 439,685.4
   * - Scan conversion, 6,476 ``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``
       (``scan_replace`` in the floorplan hook)
     -
     - +94,000.4
   * - Resizing, 818 scan flops to ``sg13g2_sdfrbpq_2`` and 817 other logic
       cells upsized
     -
     - +5,162.0
   * - ``clk_core`` tree builder, register tree under
       ``clkbuf_regs_0_clk_core`` (2,552 free registers)
     - 456
     - 20,684.2
   * - ``clk_core`` tree builder, tree of the 119 clock gates
     - 53
     - 2,404.1
   * - ``clk_core`` tree builder, subtrees below the 119 clock gates (3,825
       gated registers)
     - 1,127
     - 51,120.7
   * - ``clk_core`` tree builder, delay chain at the register tree root
       (``delaybuf_40`` to ``delaybuf_47``)
     - 8
     - 362.9
   * - ``clk_core`` tree builder, other delay buffers, all above clock gates
     - 40
     - 1,814.4
   * - ``clk_core`` tree builder, dummy loads (``clkload*``)
     - 240
     - 2,262.6
   * - ``clk_core`` hook, partition feed chains and their delay stages
     - 23
     - 890.9
   * - ``clk_core`` hook, root delay stage ``clk_core_delay_015711``
       (``sg13g2_buf_8``)
     - 1
     - 23.6
   * - ``clk_core`` hook, fanout and trunk splits, SRAM clock buffers
     - 11
     - 346.6
   * - ``clk_axi`` tree builder, buffers and dummy loads
     - 28
     - 1,150.3
   * - ``clk_axi`` hook, root delay chain (5 ``sg13g2_buf_8``, 2
       ``sg13g2_dlygate4sd3_1``)
     - 7
     - 150.6
   * - Hold, scan chain links (``SCD``)
     - 1,761
     - 28,756.4
   * - Hold, input budget, samples and timing
     - 355
     - 5,582.9
   * - Hold, input budget, AXI4-Lite
     - 63
     - 1,028.8
   * - Hold, input budget, resets
     - 2
     - 32.7
   * - Hold, ``scan_in`` ports
     - 5
     - 81.6
   * - Hold, clock crossing, ``clk_axi`` to ``clk_core``
     - 12
     - 196.0
   * - Hold, partition boundary
     - 7
     - 114.3
   * - Hold, SRAM data and address inputs
     - 182
     - 2,943.0
   * - Hold, other register paths in ``clk_core``
     - 127
     - 2,073.9
   * - Repeaters, sample bus, west pins to ``u_sample_fanout``
     - 461
     - 8,754.5
   * - Repeaters, sample bus, ``u_sample_fanout`` to the partitions
     - 305
     - 4,884.4
   * - Repeaters, ``scan_en`` and ``test_mode``
     - 1,151
     - 10,111.7
   * - Repeaters, core reset to the ``RESET_B`` pins
     - 1,069
     - 9,973.8
   * - Repeaters, partition outputs (``cfg_read_data``, ``rd_``, ``dcv_``,
       ``scan_out``)
     - 489
     - 6,874.8
   * - Repeaters, top logic to the partitions (register port, slot signals)
     - 362
     - 4,878.9
   * - Repeaters, clock gate enables
     - 329
     - 2,830.5
   * - Repeaters, scan chain links
     - 57
     - 751.2
   * - Repeaters, other top nets (2,168 on running-sum nets, 794 readout,
       491 registers, 362 elsewhere)
     - 3,815
     - 37,589.0
   * - Antenna diodes at the partition boundary (``boundary_diode_*``)
     - 1,069
     - 5,818.8
   * - Antenna diodes of the router (``ANTENNA_*``)
     - 141
     - 767.5
   * - Tie cells, 270 at SRAM pins and 8 elsewhere
     - 278
     - 2,017.6
   * - Port buffers (``input*``, ``output*``, scan port buffers)
     - 548
     - 4,730.1
   * - SRAM pin buffers of the hook after global routing
     - 27
     - 391.9
   * - Placed and routed
     - 34,826
     - 761,242.4

By group, the 14,609 added cells are 1,994 tree cells (81,210.7 um2), 2,514
hold buffers (40,809.5 um2), 8,038 repeaters and slew buffers
(86,648.5 um2), 1,210 diodes, 278 ties, 548 port buffers and 27 SRAM pin
buffers. The repeaters come from the timing-driven global placement
(``place*``, 4,495), the slew repair of placement and after global routing
(``wire*``, ``fanout*``, ``load_slew*``, ``max_cap*``) and the setup repair
(``rebuffer*``, 229).

Two classes are out of proportion.

The hold buffers on scan chain links are 1,761 of the 2,514 hold buffers,
although each link is a bare wire from ``Q`` to ``SCD``. They sit where the
two flops of a link hang on different clock gates, or one on a gate and one
on the register tree, so that their clock paths part near the root and the
timer applies the early and late derates to about 1 ns of unshared path. The
chains are stitched by location alone (``flow/common/scan_chains.tcl``), so
neighbours on a chain often belong to different gates. The table counts the
6,476 links by the clock gates on their unshared clock path.

.. list-table:: Scan chain links and hold buffers (top-r3, database walk)
   :header-rows: 1

   * - Clock gates on the unshared clock path
     - Links
     - Links with a hold buffer
   * - None
     - 2,676
     - 29
   * - One
     - 552
     - 490
   * - Two
     - 3,243
     - 1,285

Most of them were added against the repair's own margin
(``REPAIR_HOLD_MARGIN`` 0.08 ns) and its estimates, 1,449 at the clock tree
stage and 312 after global routing. In sign-off's ``shift`` timing at the
fast corner the 1,808 links that carry a hold buffer read a median hold
slack of +0.307 ns, the other 4,668 links +0.172 ns. Taking the hold buffers' delay off each path, 405 of the
1,761 paths would read below zero and the median would be +0.058 ns. That
figure is an estimate, because it ignores the change of load and slew. For
example, ``hold17163`` (``sg13g2_dlygate4sd3_1``, 0.247 ns) sits between
``u_running_sums.g_channel[3].g_window[2].held_value[14]`` and
``u_running_sums.g_channel[0].g_window[0].held_value[14]``, whose paths
share the tree only down to ``delaybuf_20_clk_core``. The link reads
+0.339 ns, of which the timer credits 0.089 ns of common path.

The clock tree takes 36.5% of the added area. Every level is an
``sg13g2_buf_16`` (45.36 um2), since the tree builder was given one buffer
(``CTS-0049`` to ``CTS-0052`` in ``4_1_cts.log``), and each of the 119 gates
has a subtree of its own. The subtrees hold 1,127 buffers for 3,825
registers (3.4 registers a buffer), against 456 for the 2,552 free
registers (5.6 a buffer). Every one of the 48 gates of eight registers
(``u_high_gate``, ``u_length_gate``) drives three ``sg13g2_buf_16``.

The repeaters follow the Liberty fanout limit of 8 on the wide nets
(``scan_en`` to 6,476 ``SCE`` pins and the core reset to the ``RESET_B``
pins) and the spread of the running sums. The per-window registers of
``u_running_sums`` lie in the west part of the spine (``threshold_low_n``
at x = 23 to 397 um, ``length_value`` 299 to 483 um, ``pending`` 515 to
737 um), while ``held_value`` spreads from x = 444 to 1,786 um, and 2,168
repeaters serve running-sum nets. Section 2 traces one such net.

Not traced: why the timing-driven placement put the running-sum registers
where they are, and which repair inserted each hold buffer for which path.
A buffer's worst path today may differ from the path for which it was
inserted. Two hold buffers have no timed path in ``func`` and were classed
by their ``shift`` path.

Worst setup path
----------------

Sign-off's ``build/signoff/blm_top/timing/func/slow_1p08V_125C/setup.rpt``
and the OpenSTA session on the signed database read the same path at
+0.1235 ns. It is a clock gating check at
``u_running_sums.g_channel[3].g_window[3].u_sum_gate.u_cell`` (``GATE``,
library setup time 0.1406 ns), launched at ``u_slot_timer.rd_line[68]``.

.. list-table:: Figures of the path against sign-off (top-r3, slow corner)
   :header-rows: 1

   * - Figure
     - Stated
     - Measured
   * - Slack
     - +0.123 ns
     - +0.1235 ns
   * - Clock at the gate's ``CLK``
     - about 1.28 ns
     - 1.279 ns (capture, early derate), 1.346 ns without derates
   * - Clock at the launching register
     - about 2.68 ns
     - 2.676 ns (launch, late derate), 2.371 ns without derates
   * - Period lost before the enable starts
     - about 1.4 ns
     - 1.397 ns, 1.024 ns without derates
   * - Chain at the register tree root
     - eight ``sg13g2_buf_16``
     - eight (``delaybuf_40_clk_core`` to ``delaybuf_47_clk_core``), 0.933 ns
       with the late derate, then ``clkbuf_regs_0_clk_core``
   * - Wire repeaters
     - about twelve ``sg13g2_buf_1`` and ``sg13g2_buf_2``
     - fifteen, twelve after the last logic gate (nine ``sg13g2_buf_1``,
       three ``sg13g2_buf_2``) and three ``sg13g2_buf_2`` before it

One stated figure is corrected. The chain of eight ``sg13g2_buf_16`` does
not come from ``flow/common/clock_tree.tcl``. The tree builder inserted it
while balancing latency (``CTS-0033 Balancing latency for clock clk_core``,
``CTS-0036 inserted 48 delay buffers`` in ``4_1_cts.log``), and it balances
the free registers against the registers behind the clock gates. The hook
then found the top's registers 0.218 ns short of the partitions' latency
and added one ``sg13g2_buf_8`` at the port, ``clk_core_delay_015711``, which
both trees share (``Clock tree: clk_core registers at 2.371 ns, 0.218 ns
under the target, 1 stages added``). The hook's own root chain is that of
``clk_axi``, seven stages of ``sg13g2_buf_8`` and ``sg13g2_dlygate4sd3_1``.

The data path, from ``setup.rpt`` and the routed wires of
``build/signoff/blm_top/layout/final.def``, is listed below. Delays carry
the late derate. Locations are the cells' lower left corners.

.. list-table:: Data path of the worst setup path (top-r3, slow corner)
   :header-rows: 1

   * - Cell
     - Master
     - Location (um)
     - Net driven, length and layers (um)
     - Cell (ns)
     - Wire (ns)
     - Arrival (ns)
   * - ``u_slot_timer.rd_line[68]``
     - ``sg13g2_sdfrbpq_1``
     - 1,166, 454
     - 19 (Metal2 11, Metal3 8)
     - 0.386
     - 0.001
     - 3.062
   * - ``place12847``
     - ``sg13g2_buf_4``
     - 1,182, 442
     - 490, 8 loads (Metal3 253, Metal4 178, Metal2 59)
     - 0.275
     - 0.030
     - 3.368
   * - ``_23868_``
     - ``sg13g2_nor2_2``
     - 1,181, 276
     - 13 (Metal2)
     - 0.174
     - 0.000
     - 3.542
   * - ``place12432``
     - ``sg13g2_buf_4``
     - 1,180, 268
     - 792, 6 loads (Metal3 646, Metal4 92, Metal2 54)
     - 0.407
     - 0.003
     - 3.952
   * - ``_24771_``
     - ``sg13g2_nand2_1``
     - 1,263, 287
     - 2
     - 0.155
     - 0.000
     - 4.108
   * - ``_24772_``
     - ``sg13g2_inv_1``
     - 1,265, 287
     - 146 (Metal3 124)
     - 0.294
     - 0.003
     - 4.404
   * - ``_24774_``
     - ``sg13g2_nand2_2``
     - 1,256, 276
     - 134 (Metal3 88, Metal2 46)
     - 0.298
     - 0.004
     - 4.707
   * - ``place10732``
     - ``sg13g2_buf_2``
     - 1,168, 238
     - 136 (Metal3 107, Metal2 28)
     - 0.333
     - 0.006
     - 5.045
   * - ``_25347_``
     - ``sg13g2_nor2_2``
     - 1,138, 223
     - 81 (Metal3 60, Metal2 21)
     - 0.232
     - 0.002
     - 5.279
   * - ``wire18380``
     - ``sg13g2_buf_2``
     - 1,078, 242
     - 152 (Metal3 150)
     - 0.259
     - 0.003
     - 5.541
   * - ``wire18379``
     - ``sg13g2_buf_2``
     - 926, 242
     - 163 (Metal3 154)
     - 0.245
     - 0.004
     - 5.790
   * - ``wire18378``
     - ``sg13g2_buf_2``
     - 772, 246
     - 296, 6 loads (Metal3 238, Metal2 58)
     - 0.373
     - 0.014
     - 6.178
   * - ``_25369_``
     - ``sg13g2_nand2_1``
     - 542, 208
     - 42 (Metal3 36)
     - 0.294
     - 0.002
     - 6.473
   * - ``_25370_``
     - ``sg13g2_o21ai_1``
     - 506, 204
     - 11 (Metal2), the gate's enable
     - 0.209
     - 0.000
     - 6.683
   * - ``wire18023``
     - ``sg13g2_buf_1``
     - 510, 197
     - 63 (Metal3 61)
     - 0.210
     - 0.001
     - 6.894
   * - ``wire18022``
     - ``sg13g2_buf_2``
     - 571, 197
     - 65 (Metal2 51, Metal3 15)
     - 0.177
     - 0.001
     - 7.072
   * - ``wire18021``
     - ``sg13g2_buf_2``
     - 585, 147
     - 75 (Metal4 63)
     - 0.162
     - 0.002
     - 7.236
   * - ``wire18020``
     - ``sg13g2_buf_1``
     - 593, 79
     - 62 (Metal3 57)
     - 0.196
     - 0.002
     - 7.433
   * - ``wire18019``
     - ``sg13g2_buf_2``
     - 649, 83
     - 61 (Metal3 58)
     - 0.205
     - 0.002
     - 7.639
   * - ``wire18018``
     - ``sg13g2_buf_1``
     - 708, 79
     - 72 (Metal3 67)
     - 0.194
     - 0.001
     - 7.835
   * - ``wire18017``
     - ``sg13g2_buf_1``
     - 775, 83
     - 63 (Metal3 53)
     - 0.216
     - 0.001
     - 8.052
   * - ``wire18016``
     - ``sg13g2_buf_1``
     - 829, 72
     - 61 (Metal3 51)
     - 0.224
     - 0.002
     - 8.277
   * - ``wire18015``
     - ``sg13g2_buf_1``
     - 881, 83
     - 67 (Metal3 60)
     - 0.233
     - 0.002
     - 8.512
   * - ``wire18014``
     - ``sg13g2_buf_1``
     - 942, 76
     - 57 (Metal3 54)
     - 0.221
     - 0.001
     - 8.734
   * - ``wire18013``
     - ``sg13g2_buf_1``
     - 997, 79
     - 61 (Metal3 57)
     - 0.189
     - 0.001
     - 8.924
   * - ``wire18012``
     - ``sg13g2_buf_1``
     - 1,055, 83
     - 55 (Metal3), to ``GATE`` at 1,110, 83
     - 0.200
     - 0.001
     - 9.125

Of the 6.449 ns from the launching clock pin to ``GATE``, 0.387 ns is the
register, 1.054 ns the three placement buffers, 1.667 ns the seven logic
gates and 3.341 ns the fifteen wire repeaters (0.90 ns over 611 um going
west, 2.44 ns over 762 um coming back). Without derates the path reads
+1.2248 ns, so the derates take 1.101 ns of it.

Where the gates sit. The tree builder treats the 119 clock gates as the
sinks of a tree of their own (``Clock net "clk_core" for macros has 119
sinks`` in ``4_1_cts.log``), a tree of 30 leaf buffers across the spine.
This gate is ten cells below the port, at a leaf of that tree. Each gate
must see the clock earlier than its registers by its own delay and the
depth of its subtree, and the registers behind it are balanced against the
free ones. Without derates the sum gates' clock pins read 1.404 ns on
average and their registers 2.130 ns, a lead of 0.725 ns. For this gate the
figures are 1.346 and 2.038 ns, while the free registers average 2.348 ns.
The 1.024 ns that the enable loses without derates is thus 0.692 ns of
lead over the gate's own 49 registers and 0.333 ns by which those registers
come before the launching one. The derates add 0.373 ns, because only the
port and ``clk_core_delay_015711`` are shared.

Where the enable is launched. ``u_slot_timer.rd_line[68]`` drives
``dcv_turn_start`` from x = 1,166 um, beside the gate. The enable
(``window_clear | window_take`` in ``blm_running_sums.sv``) is completed by
``_25369_`` and ``_25370_`` at x = 506 to 542 um, next to
``u_running_sums.pending[21]`` and the window decode in the west part of
the spine, and then returns 600 um east to the gate at x = 1,110 um. The
repeaters are minimum-size buffers at 55 to 75 um spacing, mostly on Metal3
with one Metal4 hop, inserted by the slew repair after global routing
(``repair_design -slew_margin 65``, 1,974 buffers, in ``5_1_grt.log``). No
later repair sized them for delay.

The chain's clock power was read from sign-off's
``build/signoff/blm_top/power/instances.tsv`` (typical corner, workload
activity). The eight buffers take 169.6 uW (138.9 uW internal, 30.6 uW
switching), or 21.2 uW each, which is 0.77% of the top's clock power of
22.1 mW in ``report.json``. At 120 MHz and 1.2 V that is 177 fJ a cycle, an
effective 123 fF per buffer. All 48 delay buffers of the tree builder take
1.10 mW.

The fix belongs at the enable, not at the chain. Without derates the chain
delays the free registers by 0.825 ns, and they now read 0.138 ns after the
gated ones on average (2.348 against 2.210 ns). Removing the chain would
therefore put the 2,552 free registers about 0.69 ns ahead of the gated
ones. Moving it above the split would delay the gated registers as well and
overshoot the partitions' latency. The gate's lead over its own subtree stays in any
balanced tree. Hanging the sum gates lower, one gate for each leaf cluster
of at most eight registers, and balancing their registers to the mean
could win back an estimated 0.2 to 0.7 ns. The larger cause is how the
enable reaches the gate, 3.34 ns of minimum-size repeaters on a 1,370 um
detour. Sizing those fifteen repeaters for delay was timed on the signed
database with sign-off's parasitics and placement unchanged
(``replace_cell`` in the OpenSTA session).

.. list-table:: Repeater sizing on the signed database (top-r3, slow corner)
   :header-rows: 1

   * - Fifteen wire repeaters
     - Slack of the path (ns)
   * - As routed
     - +0.1235
   * - All ``sg13g2_buf_4``
     - +0.6471
   * - All ``sg13g2_buf_8``
     - +1.3260

The proposed fix is therefore in the repair after global routing, which
should buffer long nets with repeaters sized for delay instead of the
smallest cell that meets the slew target. The expected gain is about
1.2 ns on this path, and more with fewer, larger stages, which was not
timed. Placing each window's enable cells next to its gate would remove the
detour itself, but the other enable input (``_25370_/B1``, from
``u_axi_slave.request_address[5]``, +0.455 ns) would then have to cross
the same 600 um, so that change needs its own timing run.

Not traced: the tree builder's internal estimates that led to eight stages,
the effect of gate cloning (only estimated), the next worst path after
either fix, and the other 23 sum gates, whose enables are also driven from
359 to 637 um west of their gates.

Flat timing hold of ro_data
---------------------------

The 9 ps compare two different paths. Sign-off's worst hold at the fast
corner is an input path, ``smp_data[246]`` to
``u_sample_fanout.smp_data[246]``, at +0.0208 ns. Sign-off reads
``ro_data[34]`` at +0.0443 ns (``build/signoff/blm_top/timing/func/fast_1p32V_m40C/sta.tsv``).
Both paths were reported arc by arc in a sign-off session and in a session
of ``scripts/flat_timing.tcl`` with the files of
``build/signoff_checks/flat-timing-func-fast.log``.

.. list-table:: The same paths in both timers (top-r3, fast corner, ``func``)
   :header-rows: 1

   * - Point
     - Sign-off (ns)
     - Flat timing (ns)
   * - ``ro_data[34]``: clock at ``u_readout.ro_data[34]`` ``CLK``
     - 0.8716
     - 0.8716
   * - ``ro_data[34]``: arrival at the port (``output859``,
       ``sg13g2_buf_1``, 0.0692 ns into 22.2 fF)
     - 1.0670
     - 1.0670
   * - ``ro_data[34]``: reference register of the output delay
     - 0.9727 (``u_readout.g_entry[4].entry_word[3]``)
     - 1.0054 (``u_running_sums.turn_level[102]``)
   * - ``ro_data[34]``: required, with 0.050 ns uncertainty and no
       pessimism credit
     - 1.0227
     - 1.0554
   * - ``ro_data[34]``: slack
     - +0.0443
     - +0.0116
   * - ``smp_data[246]``: arrival at ``D`` after the reference
     - 1.1671
     - 1.1997
   * - ``smp_data[246]``: required at the register (clock 1.2014, hold
       -0.1051)
     - 1.1462
     - 1.1462
   * - ``smp_data[246]``: slack
     - +0.0208
     - +0.0535

Every cell and net arc is the same in both reports, from the clock port to
the launching register, through the port buffers and their loads, to the
capturing register's clock pin. The only difference is the register whose
clock arrival anchors the port delays, which ``at_mean_arrival`` picks as
the register nearest the mean clock arrival. It lies 0.0327 ns later in flat
timing, which lowers every output hold and raises every input hold by that
much.

The mean differs because the two timers see different registers. Sign-off
reads the partitions as their Liberty model and averages the top's 6,377
registers, 1.0608 ns. Flat timing reads the partitions' netlists, so the
mean covers 11,915 clock pins and comes to 1.0971 ns. They are the top's
6,379 at 1.0608 ns (its registers and its two SRAMs) and the partitions'
5,536 at 1.1389 ns (their registers and the 16 banks). With sign-off's reference register set on ``ro_data[34]`` in the
flat session, flat timing reads +0.0443 ns, the same as sign-off.

The other candidates are ruled out by the reports. The partition's
clock-to-output is on neither path and enters only through the mean. The
port driver, the port load and the clock latency of both registers are
identical arcs. Both timers read the same SPEF file of sign-off's
extraction, and reading it again after the SDC in the flat session left
+0.0116 ns unchanged. The derates are the same SDC lines and give the same
arcs. If flat timing should hold sign-off's port budgets, it must anchor
them on the top's registers alone. This was not changed.

Not traced: the slow corner and the ``shift`` mode, where flat timing reads
its worst hold at +0.098 and +0.012 ns. The same mechanism is expected
there but was not compared arc by arc.
