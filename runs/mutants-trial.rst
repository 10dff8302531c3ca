Mutants on the trial netlist's RTL (mutants-trial)
==================================================

``signoff run signoff/blm_top.toml --only lock,design,bench,mutants`` on
commit fd2bc74 (327 s on 8 cores)::

    FAIL  mutants      1 of 2 items passed, 327 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
            note: survivor 5 (all): rtl/blm_turn_history.sv:98: the value after 'if (write_half) begin' stuck at 0 in 'if (writing) begin'
            note: survivor 9 (all): rtl/blm_axi_slave.sv:97: bit 0 of a constant inverted in 'WRITE_ACCEPT: begin'
            note: survivor 14 (all): rtl/blm_sample_input.sv:23: u_channel2.u_sample_input.word_slot is never reset
            note: survivor 26 (all): rtl/blm_slot_integrator.sv:113: u_channel1.u_slot_integrator.held_bad is never reset
            note: survivor 32 (all): rtl/blm_slot_timer.sv:410: u_slot_timer.dcv_realign is never reset

The control-logic draw is caught 20 of 20 (bar 14).

History
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - General draw (bar 26 of 30)
     - Control draw (bar 14 of 20)
   * - First complete bench
     - 20
     - 15
   * - Bench with stricter stall, reset and register checks
     - 23
     - 17
   * - With the run ``turn_edges`` (marker after reset release, 129-turn
       injection window, trips at slot 0, two- and three-turn windows)
     - 25
     - 20

Each survivor that a test could reach was answered with a test: the
synchronizer bypass, the injection counter's bit 7, the trip level at a
turn start and the slot integrator's clear timing are now caught.

Remaining survivors
-------------------

* 9 changes ``request_write`` only while the AXI slave is idle. The core
  reads it only while a request is outstanding, so no output changes.
* 14 and 26 leave a partition register without reset. Its stale value
  reaches only the first slot after a channel is enabled following a core
  reset, which lies in a window that the enable and the invalid baseline
  already mark damaged, and whose data the specification leaves open.
* 32 leaves the timer's realignment pulse to the running sums without
  reset. It matters only when a core reset takes hold in the cycle of a
  realignment pulse, and then it clears sums that the reset has cleared.
* 5 swaps which half of the alternating history sweeps comes first after
  the turn-start catch-up. THRESHOLD and LENGTH writes 90 to 260 cycles
  before a turn start, with sums crossing only at slot 0, gave the same
  outputs with and without it.

The general draw misses its bar by one mutant. The item stands in
signoff/pending with this figure.
