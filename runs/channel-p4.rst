Partition with buffered SRAM pins (channel-p4)
==============================================

Run channel-p3 failed sign-off's electrical check on four SRAM pins at the
slow corner (bank 2 ``A_DIN[15]`` at 0.635 ns against 0.595 ns, bank 1
``A_DOUT[28]`` at 68.3 fF against 64 fF), and the trunk report found long
lower-layer wires on fifth-level clock nets. The flow had read all four
pins under their limits.

Cause
-----

The global router's estimate of those nets was about half of the
extraction. For the ``A_DIN[15]`` net, driven by a ``sg13g2_buf_1`` 242 um
away, and for ``A_DOUT[28]``::

    net4026                         global route 30.0 fF   sign-off 68.0 fF (slow)
    memory_read_data[28]            global route 36.2 fF   sign-off 65.7 fF (slow)

Over all nets of the partition the extraction reads 0.86 of the estimate,
so the error is local to the nets at the banks' pins. The slew repair
judged such a pin only where the driver failed its own limit as well. On
top of that, sign-off scales the kit's nominal extraction by 1.12 at the
slow corner and by 0.88 at the fast one, and the flow used the nominal
value at both.

The fifth-level trunk nets drove leaf buffers and a few registers at once.
The global router takes every net with a register's clock pin for a leaf,
so it left those nets free to use Metal2 and Metal3.

Fix
---

* After global routing, every SRAM input whose estimated slew is over
  0.25 ns and every SRAM output whose estimated load is over 30 fF gets a
  ``sg13g2_buf_4`` at the pin (48 in this run). The slew repair and then
  setup and hold repair follow, since the slew repair speeds up paths that
  the hold repair has met.
* The repairs after placement scale each corner's wire capacitance as
  sign-off does (1.12 slow, 0.88 fast).
* After the tree is built, the registers on a trunk net move behind a
  ``sg13g2_buf_8`` of their own (5 nets), so that every trunk drives tree
  cells only.

The flow from synthesis to GDS took 11 minutes at 8 threads. Synthesis and
placement are identical to run channel-p3's. RTL is that of commit 43274d6.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-p3
     - channel-p4
   * - Sign-off verdict
     - FAIL (electrical)
     - every check passes
   * - Setup, slow corner
     - +0.226 ns
     - +0.185 ns
   * - Hold, every corner
     - +0.023 ns
     - +0.013 ns
   * - Worst SRAM input slew, slow corner
     - 0.635 ns (limit 0.595)
     - 0.365 ns
   * - Worst SRAM output load, slow corner
     - 68.3 fF (limit 64)
     - 49.6 fF
   * - Cells, cell area
     - 19,111, 257,521 um2
     - 19,250, 259,996 um2
   * - Power at the workload's activity
     - 27.5 mW
     - 27.6 mW
   * - Static IR drop
     - 0.16%
     - 0.14%
   * - Trunk wires on Metal2 and Metal3 away from pins
     - 151 (1,945 um)
     - 79 (365 um)
   * - Trunk pin-access wires
     - 147 (224 um)
     - 103 (157 um)
   * - Trunk length on Metal4 and Metal5
     - 87.7%
     - 97.0%

The trunk report still fails. The remaining lower-layer wires are short
(28 um at most) and lie where a trunk reaches a buffer's pin, and no tree
cell has a pin above Metal1.

The figures above come from the recorded sign-off run of this database
(``--record``, SIGNOFF PASS, 28 checks). The project's own checks on it:
clock-path slew passes at all 2,235 tree pins in both modes and corners
(worst 0.169 ns), the scan shift simulation passes all four chains, and the
trunk report fails as above.
