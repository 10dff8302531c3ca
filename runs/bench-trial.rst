Bench on the trial netlist's RTL (bench-trial)
==============================================

The top-level bench was run by ``signoff run signoff/blm_top.toml --only
lock,design,bench`` on commit fd2bc74. All 12 runs pass, in about 6.5 s of
simulation (48 s with the Verilator build)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 47 s
    figures: bench_slot_cycles=3 bench_dropped_slots=0 bench_permit_latency_cycles=16

The same bench passes through the partition's configuration, which tests
the four ``blm_channel`` instances where they stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Measured
   * - Cycles a slot
     - 3
     - 3
   * - Dropped slots in the workload
     - 0
     - 0
   * - Pin to permit, first sample at phase 7
     - at most 24
     - 16

The workload run matches all 12,294 readout words of windows 1 to 3 and
the turn sums T(2) to T(4) with the case that the reference model writes.
The bench's own model agrees with the reference model's file on every data
word and flag.

First failures
--------------

The bench's first complete run failed ``reset_axi``, ``fill_and_length``
and ``registers``. Both causes were clauses of the interface that had been
revised after the bench was begun:

* an AXI reset that catches a write after its handshake may complete the
  write without a response, since the core commits it in the same cycle
  (the interface asks that it is done in whole or not at all, never in
  part);
* THRESHOLD and LENGTH writes reach the compares up to 128 cycles after
  their response.

The bench checks were brought to the revised text. The partial-write case
stays checked: a register that holds neither the old nor the new value
fails the run.

Not run
-------

* Window lengths 5 to 256 turns in the fill test (the workload carries 8,
  16 and 256, which never trip).
* Readout windows of more than 2 turns, except the three-turn window of
  ``turn_edges``.
* Counters near saturation (P, H_w, DROPPED, TIMING_ERRORS).
* TAPS below 3.
* A direct check that no slot sees a mix of old and new pattern bits.
* Scan shift and ``test_mode``.
