Runs
====

One row a run that decided something. Setup and hold are the worst slack in
ns in the mission view (``scan_en`` held low): for placed runs the slow
corner with ideal clocks, for routed runs sign-off's figures over every
corner and mode. Overflow is the global router's overflowed edges, DRC the
sign-off deck's violations. Area is the standard-cell area without macros.
``runs/signoff.csv`` holds the sign-off command's recorded figures of the
routed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - channel-p1
     - blm_channel
     - 734dffc
     - placement
     - +0.149
     - 0
     - -0.476
     - 592 (trial)
     - not run
     - 228,487
   * - top-p1
     - blm_top
     - 2338dda
     - global route
     - -1.174
     - -42.04
     - -0.777
     - 0
     - not run
     - 498,183
   * - channel-p2
     - blm_channel
     - 2cddfdb
     - placement
     - +0.390
     - 0
     - -0.451
     - not run
     - not run
     - 231,987
   * - top-p2
     - blm_top
     - fd2bc74
     - global route
     - -0.335
     - -3.54
     - -0.774
     - 0
     - not run
     - 491,579

   * - channel-p3
     - blm_channel
     - 4655be8
     - GDS, full sign-off
     - +0.226
     - 0
     - +0.023
     - 0
     - 0
     - 257,521
   * - top-p3
     - blm_top
     - 4655be8
     - detailed routing, not ended
     - -0.056 (global route)
     - -0.056
     - +0.009 (global route)
     - 0
     - 81 router violations, iteration 12
     - 725,517
   * - top-p4
     - blm_top
     - 8942704
     - GDS, full sign-off
     - -0.303
     - -5.85
     - -0.065
     - 0
     - 0
     - 715,340
   * - channel-p4
     - blm_channel
     - 52b3c8c
     - GDS, full sign-off, SIGNOFF PASS
     - +0.185
     - 0
     - +0.013
     - 0
     - 0
     - 259,996
   * - top-p5
     - blm_top
     - 52b3c8c
     - GDS, full sign-off
     - +0.336
     - 0
     - -0.026
     - 0
     - 0
     - 734,518
   * - top-p6
     - blm_top
     - d1fc504
     - GDS, full sign-off
     - +0.175
     - 0
     - +0.023
     - 0
     - 0
     - 753,232
   * - top-q1
     - blm_top
     - 0ec3ab9 (from the tree)
     - GDS, sign-off of timing, routing and LVS
     - +0.308
     - 0
     - +0.014
     - 0
     - not run
     - not read
   * - channel-r1
     - blm_channel
     - 0ec3ab9, signed at 041e9b2
     - GDS, ECO stage, full sign-off
     - +0.169
     - 0
     - +0.031
     - 0
     - 0
     - 259,737
   * - top-r1
     - blm_top
     - 52ad598 to 041e9b2
     - GDS, ECO stage, full sign-off
     - +0.133
     - 0
     - +0.044
     - 0 after the hook (overflow allowed)
     - 0
     - 769,935
   * - channel-r2
     - blm_channel
     - 0a840a1 (flow of 041e9b2)
     - GDS, ECO stage, full sign-off, one clean make signoff
     - +0.179
     - 0
     - +0.026
     - 0
     - 0
     - 259,742
   * - top-r2
     - blm_top
     - 0a840a1 (flow of 041e9b2)
     - GDS, ECO stage, full sign-off, one clean make signoff
     - +0.123
     - 0
     - +0.021
     - 0 after the hook (overflow allowed)
     - 0
     - 761,242
   * - channel-r3
     - blm_channel
     - 39e7845 (release 1.0)
     - GDS, ECO stage, full sign-off, one clean make signoff and hand-off
     - +0.179
     - 0
     - +0.026
     - 0
     - 0
     - 259,742
   * - top-r3
     - blm_top
     - 39e7845 (release 1.0)
     - GDS, ECO stage, full sign-off, one clean make signoff and hand-off
     - +0.123
     - 0
     - +0.021
     - 0 after the hook (overflow allowed)
     - 0
     - 761,242

   * - channel-s1
     - blm_channel
     - trial of f840971, uncommitted tree
     - GDS, ECO stage, full sign-off
     - +0.149
     - 0
     - +0.035
     - 0
     - 0
     - 265,338
   * - top-s1
     - blm_top
     - trial of f840971, uncommitted tree
     - GDS, ECO stage, full sign-off
     - +0.009
     - 0
     - +0.019
     - 0 after the hook (overflow allowed)
     - 0
     - 774,678
   * - top-s2
     - blm_top
     - trial of the commit after f840971, from top-s1's clock tree, 6 threads
     - GDS, ECO stage, sign-off
     - +0.326
     - 0
     - +0.033
     - 0 after the hook (overflow allowed)
     - not run to the end
     - not recorded
   * - channel-r4
     - blm_channel
     - f840971 (release 1.1)
     - GDS, ECO stage, full sign-off, one clean make signoff and hand-off
     - +0.149
     - 0
     - +0.035
     - 0
     - 0
     - 265,338
   * - top-r4
     - blm_top
     - f840971 (release 1.1)
     - GDS, ECO stage, full sign-off, one clean make signoff and hand-off
     - +0.009
     - 0
     - +0.019
     - 0 after the hook (overflow allowed)
     - 0
     - 774,678
   * - channel-s3
     - blm_channel
     - trial, a fresh clone of 0a1f6c9 (flow of 7f01668)
     - GDS, ECO stage, full sign-off, one make signoff
     - +0.145
     - 0
     - +0.035
     - 0
     - 0
     - 265,528
   * - top-s3
     - blm_top
     - trial, a fresh clone of 0a1f6c9 (flow of 7f01668)
     - GDS, ECO stage, full sign-off (clocks failed: 157.7 ps clock-pin slew
       at the typical corner), one make signoff
     - +0.277
     - 0
     - +0.010
     - 0 after the hook (overflow allowed)
     - 0
     - 774,625
   * - top-s4
     - blm_top
     - trial of the commit after 5a0b555, from top-r5's placement
     - global routing
     - -0.14 after the clock tree
     - not recorded
     - +0.08 after the clock tree
     - 0 after the hook (overflow allowed)
     - not run
     - not recorded
   * - channel-r5
     - blm_channel
     - 5a0b555 (release 1.2)
     - GDS, ECO stage, full sign-off, one clean make signoff and hand-off
     - +0.145
     - 0
     - +0.035
     - 0
     - 0
     - 265,545
   * - top-r5
     - blm_top
     - 5a0b555 (release 1.2)
     - GDS, ECO stage, full sign-off, one clean make signoff and hand-off
     - +0.215
     - 0
     - +0.011
     - 0 after the hook (overflow allowed)
     - 0
     - 776,023
   * - top-s5
     - blm_top
     - trial of the commit before a5c1a0e, clock-tree stage alone on a fresh placement (top-r5's), with the builder's options
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - channel-s5
     - blm_channel
     - trial of the trunk antenna check on channel-r5's global routes, margin forced to 80%
     - trunks routed
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - channel-r6
     - blm_channel
     - a5c1a0e (clean run for release 1.3)
     - GDS, ECO stage, abstract, full sign-off (in top-s6)
     - +0.145
     - 0
     - +0.035
     - 0
     - 0
     - 265,545
   * - top-r6
     - blm_top
     - a5c1a0e (clean run for release 1.3)
     - GDS; stopped in the ECO stage (filler over decaps)
     - not recorded
     - not recorded
     - -0.010 before the ECO stage
     - 0 after the hook (overflow allowed)
     - not run
     - not recorded
   * - top-s6
     - blm_top
     - top-r6's routed database, ECO stage and checks of 0c10f48
     - GDS, ECO stage, full sign-off (not recorded)
     - +0.182
     - 0
     - +0.038
     - 0 after the hook (overflow allowed)
     - 0
     - 783,260
   * - top-s7
     - blm_top
     - trial of the commit after bb73b63, partition stand-in with a trial insertion delay
     - trunks routed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - top-s8
     - blm_top
     - as top-s7, a later insertion delay
     - trunks routed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - top-s9
     - blm_top
     - 885b4f7's placement and clock tree with ``REBUFFER_CHAINS = reroute``, 6 threads
     - global route, stopped
     - -0.262 (estimate)
     - not recorded
     - not recorded
     - 0 after the hook (overflow allowed)
     - not run
     - not recorded
   * - channel-r7
     - blm_channel
     - bb73b63 (inputs as 885b4f7)
     - GDS, ECO stage, abstract, full sign-off (recorded)
     - +0.145
     - 0
     - +0.035
     - 0
     - 0
     - 265,545
   * - top-r7
     - blm_top
     - 885b4f7 (first repair layout)
     - GDS, ECO stage, abstract, full sign-off (recorded)
     - +0.357
     - 0
     - +0.014
     - 0 after the hook (overflow allowed)
     - 0
     - 775,660
   * - channel-r8
     - blm_channel
     - 6d9541c (repair layout, clean clone)
     - GDS, ECO stage, abstract, full sign-off (recorded)
     - +0.161
     - 0
     - +0.029
     - 0
     - 0
     - 264,730
   * - top-r8
     - blm_top
     - 6d9541c (repair layout, clean clone)
     - GDS, ECO stage, abstract, full sign-off (recorded)
     - +0.117
     - 0
     - +0.020
     - 0 after the hook (overflow allowed)
     - 0
     - 786,756
   * - channel-r9
     - blm_channel
     - 57d7861 (decap layout: ECO stage on channel-r8's databases)
     - GDS, ECO stage, abstract, full sign-off (recorded)
     - +0.161
     - 0
     - +0.029
     - 0
     - 0
     - 264,730
   * - top-r9
     - blm_top
     - 57d7861 (decap layout: ECO stage on top-r8's databases)
     - GDS, ECO stage, abstract, full sign-off (recorded)
     - +0.117
     - 0
     - +0.020
     - 0 after the hook (overflow allowed)
     - 0
     - 786,756

Records: taps-sizing, channel-p1, top-p1, channel-p2, top-p2, channel-p3,
top-p3, top-p4, channel-p4, top-p5, top-p6, top-q1, bench-trial and
mutants-trial, each in a file of its run's name; channel-r1, top-r1,
channel-r2, top-r2, channel-r3 and top-r3 in release-1.0; channel-s1,
top-s1, top-s2, channel-r4 and top-r4 in release-1.1; channel-s3, top-s3,
top-s4, channel-r5 and top-r5 in release-1.2; top-s5, channel-s5,
channel-r6, top-r6, top-s6, top-s9, channel-r7, top-r7, channel-r8, top-r8, channel-r9 and top-r9 in release-1.3, and the analysis of top-r3 in
top-r3-review. The trials of the
trunk procedure, the ECO stage, the top's slew, the trunk report, the
mutants and the hand-off read-back are in trunks-first, eco-stage,
top-p6-slew, trunk-report, mutants-top and handoff-readback, and top-s7 and
top-s8 in trunk-feeds.
