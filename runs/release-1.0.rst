Release runs (channel-r3, top-r3)
=================================

Release 1.0 is commit 39e7845. In a fresh clone of that commit, with an
empty ``build/`` link, one script ran ``make signoff``, ``make
signoff-release``, ``make handoff`` and ``make handoff-readback`` in turn,
at 8 threads for the flow, with no stop and no change to the checkout
other than the sign-off record that ``make signoff`` writes
(``runs/signoff.csv``). Its runs are channel-r3 and top-r3.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - ``make signoff``: partition to GDS, its ECO stage and abstracts, top
       to GDS, its ECO stage and abstracts
     - 140 min in all
     - Both ECO stages found nothing to repair against sign-off's
       extraction and wrote their databases unchanged
   * - ``make signoff``: ``signoff run --record`` on each level and the
       project's checks (``scripts/signoff_checks.sh``)
     - included above
     - SIGNOFF PASS on both levels, 24 of 24 steps of the script passed
   * - ``make signoff-release``
     - 17 min 47 s
     - SIGNOFF PASS on the partition (29 checks) and on the top (30 checks)
   * - ``make handoff`` and ``make handoff-readback``
     - 1 min 11 s and 43 s
     - Both hand-off folders with their manifests; read-back PASS
       (manifests, link and 16 slack figures)

A second run of the same script on commit 0a840a1, whose flow is that of
commit 041e9b2 (channel-r2 and top-r2), started half an hour earlier on the
same machine and went through in one go as well (``make signoff`` in 128
minutes, the release bars passed at both levels, hand-off and read-back
passed). Release 1.0 adds to it only the bench's two directed interface
cases and the antenna check without driver credit. The DEF and the netlist
of each level's signed ``eco`` variant are byte for byte the same in both
runs, so the flow repeats exactly at a fixed thread count, and the layout
figures below hold for both. The antenna check of run r2 was run by hand
on its GDS (``runs/antenna-strict.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-r3
     - top-r3
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff run --release`` (``make signoff-release``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, slow corner
     - +0.179 ns
     - +0.123 ns
   * - Hold, every corner and mode
     - +0.026 ns (fast)
     - +0.021 ns (fast)
   * - Cells placed and routed, cell area
     - 19,227, 259,742 um2
     - 34,826, 761,242 um2
   * - Outline
     - 692.16 x 1,466.64 um
     - 2,928.48 x 2,010.96 um
   * - Power
     - 27.6 mW
     - 158.6 mW with the four partitions
   * - Static IR drop
     - 0.15%
     - 0.05%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Coverage, lines and branches
     - 99.3%, 99.1%
     - 99.4%, 98.3%
   * - Mutants, general and control draw
     - 27 of 30, 18 of 20
     - 26 of 30, 20 of 20

The ECO stage read setup +0.179 ns and hold +0.026 ns on the partition, and
setup +0.123 ns and hold +0.019 ns on the top, from sign-off's extraction,
so neither level was changed. The die area goal of the locked limits (at
most 5,901,000 um2) holds at 5,889,056 um2.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Trunk report, partition
     - PASS: 93 trunk nets, 17,446.3 um, 100.0% on Metal4 and Metal5, no
       departure, closest gap 0.440 um (Metal4) and 0.435 um (Metal5), 2,085
       vias and pads of pin access, no pin-access wire
   * - Trunk report, top
     - PASS: 663 trunk nets, 134,346.5 um, 100.0% on Metal4 and Metal5, no
       departure, closest gap 0.426 um (Metal4) and 0.420 um (Metal5),
       12,806 vias and pads of pin access, no pin-access wire
   * - Clock-path slew, every tree pin, both modes, slow and fast
     - PASS: worst 0.162 ns of 2,235 pins (partition), 0.210 ns of 10,714
       pins (top)
   * - Antennas without driver credit
     - PASS: worst cumulative ratio 215.9 (one SRAM clock gate in the
       partition), 203.6 among the top's own gates, none above the
       tolerance of 220 (``runs/antenna-strict.rst``)
   * - Flat timing across the hierarchy
     - PASS in both modes at both corners: setup +0.123 ns, hold +0.012 ns,
       across the partition boundary setup +2.071 ns and hold +0.074 ns
   * - TopMetal2 spacing (TM2.bR)
     - PASS: no place closer than 5 um, 39,480 facing pairs measured
   * - Targets
     - PASS: 9 of 9
   * - Pin orders of the top against ``doc/pins/``
     - PASS
   * - Scan shift through every chain
     - PASS: 4 chains of the partition and 21 chains of the top (11,996
       scan flops with the partitions)
   * - Four-state reset simulation
     - PASS: no control output unknown in 400 ``clk_core`` cycles after
       reset release

The worst hold path of flat timing is the top's own, from
``u_readout.ro_data[34]`` to its output port, at +0.012 ns at the fast
corner. Sign-off reads the same path at +0.044 ns, and its own worst
hold, +0.021 ns, is on the sample input ``smp_data[246]``, which flat
timing does not list among its 30 worst hold paths. On ``ro_data[34]`` the
two timers differ by 32.7 ps, because the output budget is anchored on the
register nearest the mean clock arrival, and flat timing counts the
partitions' clock pins into that mean (``runs/top-r3-review.rst``).

No pin comes within 5% of either slew limit at the top's slow corner. The
slowest data pins are sample-bus flops and buffers at the end of nets of 0.9
to 1.2 mm: ``u_sample_fanout.smp_data[404]`` at 0.520 ns (877.9 um,
``sg13g2_buf_4``), ``place14343/A`` at 0.517 ns (1,106.6 um,
``sg13g2_buf_8``) and ``u_sample_fanout.smp_data[444]`` at 0.502 ns
(1,174.0 um, ``sg13g2_buf_8``). The slowest clock pin reads 0.210 ns.

Hand-off
--------

``make handoff`` wrote 11 files for the partition and 14 for the top, each
with a manifest. The commit in the manifests reads ``39e7845+modified``,
since the recording sign-off run had rewritten ``runs/signoff.csv`` in the
checkout before the hand-off ran.

``build/handoff/blm_channel/MANIFEST.txt``::

    # blm_channel hand-off views from run channel-r3 (commit 39e7845+modified), collected from checkout 39e7845+modified by scripts/handoff.sh
    file	level	view	run	commit	sha256
    blm_channel.gds	blm_channel	GDS	channel-r3	39e7845+modified	fe2e7ca23377f3dbcfbab0803233ec6401a6259b2e019b86bb3d8d0b927f0ef1
    blm_channel.lef	blm_channel	LEF abstract	channel-r3	39e7845+modified	2c1fda3f7e5f7b66c90a776c546dc3f93f77eeadec21cfcb8cc000633b0b26d9
    blm_channel.v	blm_channel	Verilog netlist	channel-r3	39e7845+modified	d11f3337df2474fa5f7c590a854cf6fe01a9c6406c496c422bcba4f66bb2c12b
    blm_channel_fast.lib	blm_channel	Liberty abstract, fast_1p32V_m40C	channel-r3	39e7845+modified	c1ef6e2d3823b864dcf8100fdcfbe488ea83f711df089fcf718907d1c98bd82d
    blm_channel_fast.spef	blm_channel	SPEF, fast_1p32V_m40C (capacitance x0.88)	channel-r3	39e7845+modified	9e4a1da032abd1e59aa8b1f8b5229e150106e7ae8afc5d6a6a39746e81afea88
    blm_channel_func.sdc	blm_channel	SDC, func mode	channel-r3	39e7845+modified	2ce3d92073179d9ee1e4d2cfec5dbc87cd9b2a7001a5e5c2d2834e4bf2d01ca1
    blm_channel_shift.sdc	blm_channel	SDC, shift mode	channel-r3	39e7845+modified	30c592d0f34935df28b76a152681eaedb928bc2d2f23a38bbd17e1ce4eb45b56
    blm_channel_slow.lib	blm_channel	Liberty abstract, slow_1p08V_125C	channel-r3	39e7845+modified	fc3b68eec5eb2091d7b0704fe9e686325b7bf26ccf8ea8a14ff9416c7b7f43a8
    blm_channel_slow.spef	blm_channel	SPEF, slow_1p08V_125C (capacitance x1.12)	channel-r3	39e7845+modified	23b684819a53e23c402d0073554d8d71017f5430703365d221e5a19d29407b9b
    blm_channel_trunks.txt	blm_channel	clock trunk report	channel-r3	39e7845+modified	cfc43c92a05f254454a57d3306fcc3516457226b4665715c0e4b86cd74dcf653
    blm_channel_typ.lib	blm_channel	Liberty abstract, typ_1p20V_25C	channel-r3	39e7845+modified	f48dcd402ba9d494be470a671f7dfd581d547589fd5d3c9b78b5e11229ea7071

``build/handoff/blm_top/MANIFEST.txt``::

    # blm_top hand-off views from run top-r3 (commit 39e7845+modified), collected from checkout 39e7845+modified by scripts/handoff.sh
    file	level	view	run	commit	sha256
    blm_top.gds	blm_top	GDS	top-r3	39e7845+modified	7add8b7813ba34efbc3a618f883a8369f49569393afa0520b0d32047df9db5ad
    blm_top.lef	blm_top	LEF abstract	top-r3	39e7845+modified	35d701239df4d95c822b1058870a52615f0c62873e2466f9db7d08905b21b3fc
    blm_top.v	blm_top	Verilog netlist	top-r3	39e7845+modified	f90cfc6e822239ec892c21b8a5fe037d4ca8cc9dfb500c1307519190371fb652
    blm_top_fast.lib	blm_top	Liberty abstract, fast_1p32V_m40C	top-r3	39e7845+modified	5937e351a1075b7b93ded7540e841772df9dc8c80ab5edb697d3d9126de231aa
    blm_top_fast.spef	blm_top	SPEF, fast_1p32V_m40C (capacitance x0.88)	top-r3	39e7845+modified	5f39da7e7b071f176bb3ed47318d70aa1122d640212525f8280eea052c4d4d0d
    blm_top_func.sdc	blm_top	SDC, func mode	top-r3	39e7845+modified	e7c0bea41ac058eaa6746930e2de17cb19b8bbfb7d7223d185738dcfd9e402c3
    blm_top_shift.sdc	blm_top	SDC, shift mode	top-r3	39e7845+modified	6310fd766f6db6f66adbfdb827542433d841e4f39538a73b88498a634e0816c4
    blm_top_slow.lib	blm_top	Liberty abstract, slow_1p08V_125C	top-r3	39e7845+modified	a6109a76d675b9f28c00aa16a8d11772cffcc04918df37cfc935a1746e749c39
    blm_top_slow.spef	blm_top	SPEF, slow_1p08V_125C (capacitance x1.12)	top-r3	39e7845+modified	9356bd81463e2fef60d1f5ca2cdbcee3a25e1303cab75869794d565f5acfd979
    blm_top_trunks.txt	blm_top	clock trunk report	top-r3	39e7845+modified	e99353b6347494a7bc4c575f24114186e8cd29f6c63f988ed3d3adce7a2103d8
    blm_top_typ.lib	blm_top	Liberty abstract, typ_1p20V_25C	top-r3	39e7845+modified	5cdfc53dc7f214ea2faff0ca95ef3f3285cb190cfaedd13a10c9397ee9cab37e
    pins/blm_top_east.csv	blm_top	pin order	top-r3	39e7845+modified	f5e8add868005a67017a3f3b597b5b9482e7e519b55de466c3425c33cc2e0925
    pins/blm_top_south.csv	blm_top	pin order	top-r3	39e7845+modified	1d1313dbc61a79a22b1d7186b2146c5f39c681b94f9da6ea46d7e65d25ddb311
    pins/blm_top_west.csv	blm_top	pin order	top-r3	39e7845+modified	b1f58e31b6e8496c7ad54577f519c4714633ffc5600322cb8044f79ae82df448

``make handoff-readback`` checked both manifests, linked the top's netlist
in OpenROAD with the partition's LEF and Liberty (34,832 instances, 4
partitions, none without a Liberty view) and timed each level's standalone
SDC with its netlist and SPEF in OpenSTA. Every figure lies within 2% of
sign-off's (``PASS, manifests, link and 16 slack figures``). The largest
difference is the top's hold at the fast corner, 0.13 ps or 0.61%::

    level	mode	corner	check	signoff_ns	handoff_ns	difference_pct	verdict
    blm_channel	func	slow	setup	0.178622	0.178622	+0.00	ok
    blm_channel	func	slow	hold	0.097774	0.097774	+0.00	ok
    blm_channel	func	fast	setup	2.209017	2.207635	-0.06	ok
    blm_channel	func	fast	hold	0.025680	0.025680	+0.00	ok
    blm_channel	shift	slow	setup	14.599923	14.602321	+0.02	ok
    blm_channel	shift	slow	hold	0.097741	0.097741	+0.00	ok
    blm_channel	shift	fast	setup	16.459172	16.457790	-0.01	ok
    blm_channel	shift	fast	hold	0.025707	0.025707	+0.00	ok
    blm_top	func	slow	setup	0.123459	0.123459	+0.00	ok
    blm_top	func	slow	hold	0.166696	0.166696	+0.00	ok
    blm_top	func	fast	setup	1.722241	1.721931	-0.02	ok
    blm_top	func	fast	hold	0.020839	0.020712	-0.61	ok
    blm_top	shift	slow	setup	11.295718	11.293505	-0.02	ok
    blm_top	shift	slow	hold	0.166707	0.166707	+0.00	ok
    blm_top	shift	fast	setup	12.805691	12.805380	-0.00	ok
    blm_top	shift	fast	hold	0.020839	0.020712	-0.61	ok

First release attempt (channel-r1, top-r1)
------------------------------------------

The first release run, on the flow of commit 0ec3ab9, did not go through in
one ``make signoff``. The top stopped three times, and each stop was mended
by a commit, after which the remaining steps ran in the same checkout.
Both levels signed off at the end (setup +0.169 and +0.133 ns, hold +0.031
and +0.044 ns, the top's ECO stage repairing a hold miss of 0.020 ns).

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Outcome
   * - ``make signoff``, partition to its views and ECO stage
     - 0ec3ab9
     - Routed, ECO stage found nothing to repair (setup +0.169 ns, hold
       +0.031 ns against sign-off's extraction), views written
   * - ``make signoff``, top
     - 0ec3ab9
     - Stopped in global routing: ``GRT-0232`` inside the setup repair of
       the hook after global routing
   * - ``make signoff`` again, top rebuilt from synthesis since the
       partition's views were rewritten
     - 7e56ba8
     - Stopped at the same place; the flag on the hook's last incremental
       route came too late
   * - ``make top-final``, from global routing
     - 52ad598
     - Detailed routing in 17 minutes with no violation: the 752 trunk nets
       alone (1,770 violations in the first pass, 0 in the sixth), then the
       rest (23,860, then 0), then antenna repair
   * - ``make top-eco``
     - 15ba42a
     - Sign-off's extraction read hold -0.020 ns at the fast corner; the
       stage added or resized 22 cells, routed 44 nets again with the
       trunks held, and left one antenna violation that it could not repair
       in its session
   * - Antenna step of the ECO stage (``flow/common/eco_antenna.tcl``),
       report and GDS, ``make top-abstract``, the sign-off command and the
       project's checks (``scripts/signoff_checks.sh``), ``make handoff``
     - 041e9b2
     - One diode, 0 antenna violations; sign-off and checks as below

Commit d4930b1 came between: the sign-off command refuses ``--record`` and
``--release`` in one run ("CI and releases compare figures with the record;
write it in a run of your own"), so ``make signoff`` records, and the
release bars are held by ``make signoff-release``, run here with the same
views. The later commits change only the top's global-route hook, the ECO
stage and how the held trunks keep their guides. The partition's
global-route hook found no overflow, so its result is what the final flow
gives; its ECO stage and abstract ran again on each attempt with the same
result.
