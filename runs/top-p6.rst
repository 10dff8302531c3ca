Top with reset holds in the flow's view (top-p6)
================================================

Run top-p5 missed hold on three endpoints and the slew limit on two pins.
The largest hold miss, -0.026 ns at the fast corner in ``shift``, lay on the
path from ``rst_axi_n`` into its synchronizer's first stage. In ``func`` the
constraints drop hold from both reset pins, since the raw resets are
asynchronous there, and the flow repairs against the ``func`` view, so it
never saw the path that ``shift`` times with the synchronizers bypassed.

Fix
---

* The flow's view keeps the hold checks from the reset pins. Sign-off's
  ``func`` mode still drops them.
* The top repairs hold with a margin of 0.08 ns (0.05 ns before, which left
  one scan path 0.011 ns short) and slew with a margin of 65% (60% left two
  pins at 1.029 and 1.004 ns). The partition keeps its margins.

The top ran from synthesis at 8 threads against the views of run
channel-p4, with the flow of the commit that adds this record. Placement and
the clock tree came out as in top-p5 (``clk_core`` 2.506 ns, ``clk_axi``
2.448 ns, partitions 2.503 to 2.532 ns at the slow corner). The repair after
global routing added 332 hold buffers. Detailed routing took 27 minutes
with three rounds of antenna repair (40 diodes, then 1).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p5
     - top-p6
   * - Setup, slow corner
     - +0.336 ns
     - +0.175 ns
   * - Hold, every corner and mode
     - -0.026 ns (3 endpoints)
     - +0.023 ns
   * - Pins over the 1 ns slew limit
     - 2 (1.029 ns)
     - 1 (1.018 ns)
   * - Cells, cell area
     - 33,335, 734,518 um2
     - 34,485, 753,232 um2
   * - Power with the four partitions
     - 158.9 mW
     - 159.0 mW
   * - Sign-off verdict
     - FAIL: slack, electrical, levels; mutants open
     - OPEN: 28 checks pass; electrical (one pin) and mutants open

Its first sign-off run (``--record``) failed only on two rows of the
pending list that it had read at its start, for the misses of top-p5 that
this run no longer has (``slack`` and ``levels``: "nothing fails under the
pending row"). Every timing item passes at every corner and mode, and the
levels check reads the partition's passing run. With those rows removed, a
second full run (``--record``, same figures) ends::

    SIGNOFF OPEN blm_top (not signed off): 28 passed; open: mutants, electrical

The project's own checks on this layout: clock-path slew passes at all
10,748 tree pins (worst 0.163 ns), flat timing across the hierarchy passes
in both modes at both corners (hold +0.013 ns, across the partition
boundary +0.023 ns), TopMetal2 spacing and the targets pass, and the scan
shift simulation passes all 21 chains (11,996 flops). The trunk report
fails with 863 lower-layer wires away from pins (3,999 um) and 1,009
pin-access wires (1,253 um) on 728 trunk nets, 96.4% of the trunk length on
Metal4 and Metal5.

Open
----

One pin is 1.8% over the slew limit (``place14255/A``, 1.018 ns): a
``sg13g2_buf_2`` drives a 1,025 um net along the spine to it, and the
flow's estimate of that net stayed under its margin.
