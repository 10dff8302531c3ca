Release run (channel-r1, top-r1)
================================

The release run was made in a fresh clone of the repository, with an empty
``build/`` folder, at 8 threads for the flow. It did not go through in one
uninterrupted ``make signoff``: the top stopped three times, and each stop
was mended by a commit, after which the remaining steps ran in the same
checkout. The partition's flow ran once, on commit 0ec3ab9.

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

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-r1
     - top-r1
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff run --release`` (``make signoff-release``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, slow corner
     - +0.169 ns
     - +0.133 ns
   * - Hold, every corner and mode
     - +0.031 ns (fast)
     - +0.044 ns (fast)
   * - Cells placed and routed, cell area
     - 19,226, 259,737 um2
     - 35,215, 769,935 um2
   * - Outline
     - 692.16 x 1,466.64 um
     - 2,928.48 x 2,010.96 um
   * - Power
     - 27.6 mW
     - 159.3 mW with the four partitions
   * - Static IR drop
     - 0.15%
     - 0.09%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Coverage, lines and branches
     - 99.3%, 99.1%
     - 99.4%, 98.3%
   * - Mutants, general and control draw
     - 27 of 30, 18 of 20
     - 26 of 30, 20 of 20

The top's spine came out at 502.74 um (die 2,928.48 x 2,010.96 um) from
its synthesized cell area of 439,700 um2, 3.78 um lower than in top-p6,
since the RTL fix of the trip level sweep changed the area slightly. The
die area goal of the locked limits (at most 5,901,000 um2) holds at
5,889,056 um2.

The first release-bar run of the top ran beside the recording run and
compared its figures with the record of top-p6, which the recording run
had not yet replaced: it passed every check but ``record`` (cell area
769,940 against 753,230 um2 recorded). Run again once the record held top-r1's figures, it ends
``SIGNOFF PASS blm_top: 30 passed``.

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
     - PASS: 752 trunk nets, 151,129.5 um, 100.0% on Metal4 and Metal5, no
       departure, closest gap 0.420 um on both layers, 13,681 vias and pads
       of pin access, no pin-access wire
   * - Clock-path slew, every tree pin, both modes, slow and fast
     - PASS: worst 0.161 ns of 2,235 pins (partition), 0.173 ns of 10,797
       pins (top)
   * - Flat timing across the hierarchy
     - PASS in both modes at both corners: setup +0.133 ns, hold +0.031 ns,
       across the partition boundary setup +1.926 ns and hold +0.078 ns
   * - TopMetal2 spacing (TM2.bR)
     - PASS: no place closer than 5 um, 39,480 facing pairs measured
   * - Targets
     - PASS: 9 of 9
   * - Pin orders of the top against ``doc/pins/``
     - PASS
   * - Scan shift through every chain
     - PASS: 4 chains of the partition and 21 chains of the top (11,996 scan flops with the partitions)
   * - Four-state reset simulation
     - PASS: no control output unknown in 400 ``clk_core`` cycles after reset release

No pin comes within 5% of either slew limit at the top's slow corner. The
slowest data pins are sample-bus inputs of the partitions at the end of
nets of 1.1 to 1.3 mm driven by ``sg13g2_buf_8``: ``u_channel2/smp_data[48]``
at 0.567 ns (1,224.5 um), ``u_sample_fanout.smp_data[422]`` at 0.546 ns
(1,094.0 um) and ``u_channel2/smp_data[29]`` at 0.518 ns (1,261.1 um). The
slowest clock pin reads 0.173 ns.

Hand-off
--------

``make handoff`` wrote 11 files for the partition and 14 for the top, each
with a manifest. The commit in the manifests reads ``041e9b2+modified``,
since the recording sign-off run had rewritten ``runs/signoff.csv`` in the
checkout before the hand-off ran.

``build/handoff/blm_channel/MANIFEST.txt``::

    # blm_channel hand-off views from run channel-r1 (commit 041e9b2+modified), collected from checkout 041e9b2+modified by scripts/handoff.sh
    file	level	view	run	commit	sha256
    blm_channel.gds	blm_channel	GDS	channel-r1	041e9b2+modified	4df73414875a092974f011542b1c1a47c3383ad529f489028aee31d634bdfac8
    blm_channel.lef	blm_channel	LEF abstract	channel-r1	041e9b2+modified	2c1fda3f7e5f7b66c90a776c546dc3f93f77eeadec21cfcb8cc000633b0b26d9
    blm_channel.v	blm_channel	Verilog netlist	channel-r1	041e9b2+modified	7822ad501c1c7458a32aa7fb537ef480d546481ca16d7a8082637d9cb28a1edd
    blm_channel_fast.lib	blm_channel	Liberty abstract, fast_1p32V_m40C	channel-r1	041e9b2+modified	a6fed80076024c4dabc2081727a2b187d14e21afe62bd2a535a41d1e937fcb49
    blm_channel_fast.spef	blm_channel	SPEF, fast_1p32V_m40C (capacitance x0.88)	channel-r1	041e9b2+modified	7e773f914bc79c938a73834b626262548b5f5e34c909e2b56e1f9d64d477c8a4
    blm_channel_func.sdc	blm_channel	SDC, func mode	channel-r1	041e9b2+modified	2dad1f23e429b656c8329de49585d41c2267ca632415116c079086a096efa826
    blm_channel_shift.sdc	blm_channel	SDC, shift mode	channel-r1	041e9b2+modified	8dcb99b71102aca362ccad62c6ba4d4bf0817c368cd386a58a509e87472ffcc5
    blm_channel_slow.lib	blm_channel	Liberty abstract, slow_1p08V_125C	channel-r1	041e9b2+modified	ac0d696ef03d918435bb1bd0841038c951dcf22cc538a91c3ad794b1572abe9c
    blm_channel_slow.spef	blm_channel	SPEF, slow_1p08V_125C (capacitance x1.12)	channel-r1	041e9b2+modified	2048e5fb642666349d05ca831c20e1808203348cc14fc15df55ad63c4225e5eb
    blm_channel_trunks.txt	blm_channel	clock trunk report	channel-r1	041e9b2+modified	4c7120d13c3b5a2403586f1bd8eb4e1b325ac558179aa83f3ee3915b5fd2ea41
    blm_channel_typ.lib	blm_channel	Liberty abstract, typ_1p20V_25C	channel-r1	041e9b2+modified	18256d54e72a1176a5297dee6443d291afa52baef5e835605bb5df4c01f7fd5a

``build/handoff/blm_top/MANIFEST.txt``::

    # blm_top hand-off views from run top-r1 (commit 041e9b2+modified), collected from checkout 041e9b2+modified by scripts/handoff.sh
    file	level	view	run	commit	sha256
    blm_top.gds	blm_top	GDS	top-r1	041e9b2+modified	9845c232371b415a57cf20ad88028c1693255185fbea0217bea5971b4c1dec41
    blm_top.lef	blm_top	LEF abstract	top-r1	041e9b2+modified	35d701239df4d95c822b1058870a52615f0c62873e2466f9db7d08905b21b3fc
    blm_top.v	blm_top	Verilog netlist	top-r1	041e9b2+modified	85861d06e6ae3d09065b800311debc9006e26f19e8b27613bb1339b5a0074820
    blm_top_fast.lib	blm_top	Liberty abstract, fast_1p32V_m40C	top-r1	041e9b2+modified	2c99c71ed6ab3b5b5847ad25781719b6a25cdc0155ebd6b5d5c43a89512ecbc1
    blm_top_fast.spef	blm_top	SPEF, fast_1p32V_m40C (capacitance x0.88)	top-r1	041e9b2+modified	3207a2ee9d98eca0080aefb3d544f1ccf23ef92d561a8058196ab055b372b6bc
    blm_top_func.sdc	blm_top	SDC, func mode	top-r1	041e9b2+modified	773cc9573518fc3a24ec33b88d758c13f170292c23082c64dbb34457eeba60c8
    blm_top_shift.sdc	blm_top	SDC, shift mode	top-r1	041e9b2+modified	6cbd77f1b53c513bde45194e14ca77d8d910afe7f2275959b439735c248df06b
    blm_top_slow.lib	blm_top	Liberty abstract, slow_1p08V_125C	top-r1	041e9b2+modified	031dfdc606b8dcbe9e40617f7f8f13a6101ccb6246f83c941af1037452e447ec
    blm_top_slow.spef	blm_top	SPEF, slow_1p08V_125C (capacitance x1.12)	top-r1	041e9b2+modified	a4b8576536c4688109b2afff1f3069391e40849bdce52b4ee3064f8a864704d5
    blm_top_trunks.txt	blm_top	clock trunk report	top-r1	041e9b2+modified	dbe7751d8e17555c84b18ab49bed27365875f4ebf0599cca60959d49313c3bbc
    blm_top_typ.lib	blm_top	Liberty abstract, typ_1p20V_25C	top-r1	041e9b2+modified	8332ceba9373cc643ca400cc74d91ba4b727e98a3c393ede2905c6c5e01deaad
    pins/blm_top_east.csv	blm_top	pin order	top-r1	041e9b2+modified	f5e8add868005a67017a3f3b597b5b9482e7e519b55de466c3425c33cc2e0925
    pins/blm_top_south.csv	blm_top	pin order	top-r1	041e9b2+modified	1d1313dbc61a79a22b1d7186b2146c5f39c681b94f9da6ea46d7e65d25ddb311
    pins/blm_top_west.csv	blm_top	pin order	top-r1	041e9b2+modified	b1f58e31b6e8496c7ad54577f519c4714633ffc5600322cb8044f79ae82df448

``make handoff-readback`` checked both manifests, linked the top's netlist
in OpenROAD with the partition's LEF and Liberty (35,221 instances, 4
partitions, none without a Liberty view) and timed each level's standalone
SDC with its netlist and SPEF in OpenSTA. Every figure lies within 2% of
sign-off's (``PASS, manifests, link and 16 slack figures``)::

    level	mode	corner	check	signoff_ns	handoff_ns	difference_pct	verdict
    blm_channel	func	slow	setup	0.169208	0.169208	+0.00	ok
    blm_channel	func	slow	hold	0.107113	0.107113	+0.00	ok
    blm_channel	func	fast	setup	2.207902	2.201300	-0.30	ok
    blm_channel	func	fast	hold	0.030550	0.030550	+0.00	ok
    blm_channel	shift	slow	setup	14.597601	14.600888	+0.02	ok
    blm_channel	shift	slow	hold	0.107083	0.107083	+0.00	ok
    blm_channel	shift	fast	setup	16.458051	16.451450	-0.04	ok
    blm_channel	shift	fast	hold	0.030577	0.030577	+0.00	ok
    blm_top	func	slow	setup	0.133359	0.133359	+0.00	ok
    blm_top	func	slow	hold	0.185519	0.185519	+0.00	ok
    blm_top	func	fast	setup	1.777787	1.777699	-0.00	ok
    blm_top	func	fast	hold	0.044154	0.044154	+0.00	ok
    blm_top	shift	slow	setup	11.492606	11.491100	-0.01	ok
    blm_top	shift	slow	hold	0.185534	0.185534	+0.00	ok
    blm_top	shift	fast	setup	12.861234	12.861145	-0.00	ok
    blm_top	shift	fast	hold	0.044174	0.044174	+0.00	ok


