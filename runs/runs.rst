Runs
====

One row a run that decided something. Setup and hold are the slow corner's
worst slack in ns, from the placed database with ideal clocks, in the
mission view (``scan_en`` held low) unless the record says otherwise.
Overflow is the global router's overflowed edges. No run has reached
detailed routing, so no DRC count exists yet. Area is the standard-cell
area without macros.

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

Records: taps-sizing, channel-p1, top-p1, channel-p2, top-p2,
bench-trial and mutants-trial, each in a file of its run's name.
