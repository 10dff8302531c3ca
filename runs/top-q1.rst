Top trial with trunks first and Metal5 calibrated (top-q1)
==========================================================

This trial ran the top at 8 threads against the partition views of run
channel-p4. From the clock tree on it used the flow of commit 0ec3ab9
(trunks routed first and held as widened special wires, tree cells
padded); synthesis and placement had run earlier from the working tree with
the same RTL, the ordered pins and Metal5 scaled by 2.3 and 1.3 in the
repair. It answered whether the trunk procedure holds at the top's size
and whether the Metal5 calibration cures the slew miss of top-p6, before
the release run.

The trunk session routed 662 trunk nets alone in about 6 minutes (1,776
violations in the first pass, 0 after the fourth). The rest of the design
then took 40 minutes of detailed routing, longer than top-p6's 27: the
router stood at 70 violations for about 20 minutes in its sixth pass, 34 of
them on Metal5 around the running sums, where the widened trunks take
Metal5 tracks from the sample buses, before it reached 0. Three rounds of
antenna repair followed, and the trunks were released with no antenna
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p6
     - top-q1
   * - Trunk wires away from pins
     - 863 (3,998.5 um)
     - 0
   * - Trunk length on Metal4 and Metal5
     - 96.4%
     - 100.0% of 135,665 um
   * - Closest gap to a trunk, Metal4 and Metal5
     - 0.275 and 0.420 um
     - 0.440 and 0.420 um
   * - Pins over the 1.0 ns slew limit
     - 1 (1.018 ns)
     - 0 (electrical passes)
   * - Setup, slow corner
     - +0.175 ns
     - +0.308 ns
   * - Hold, every corner and mode
     - +0.023 ns
     - +0.014 ns

Sign-off ran on this layout with ``--only
parasitics,corners,slack,clocks,electrical,routing,antenna,lvs,goals``:
every check passed but goals, which lacked the bench figures that the run
left out. DRC, the bench and the other checks were not run on it, since its
partition views are not those of the release.
