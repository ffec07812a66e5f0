043: slice sign-off after the fixes of run 041
==============================================

The slice was rebuilt with the fixes of run 041 (pin buffers, 10% slew margin, 30 ps shift hold
margin, 0.216 um M5 straps) and the new ECO stage, and ``signoff run signoff/acl_slice.toml
--record`` was run on it whole. Every check passed but two: ``ir``, and ``record``, which
failed only on its own stale pending row after writing ``runs/signoff.csv``. The verdict line
read FAIL because the pending list still held rows of run 041 under which nothing failed; they
are removed, so the next run of the same layout reads OPEN with ``ir`` as its one open item.

::

   OPEN  ir           0 of 2 items passed, 1309 s
           fail drop/VDD: 0.50257 % (at most 0.5), 3.52 mV at macro_clock_leaf_7_buffer (18.36, 90.45)
           fail drop/VSS: 0.727 % (at most 0.5), 5.09 mV at clkbuf_1_1_0_clk_regs (188.028, 25.92)
   PASS  mutants      2 of 2 items passed, 1562 s

Extraction after routing read -24.9 ps of setup at SS on the path from ``op_code_t11[2]`` into
the chip enable of a bitmap macro, against +4.8 ps at global route. The ECO stage swapped three
cells to SLVT (``op_code_t11[2]``, ``g_decode[6].u_decoder.code[21]`` and ``place4221``) and
sign-off then read +5.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 041
     - Run 043
   * - Setup func/mbist at SS
     - +3.3 ps
     - +5.4 ps
   * - Hold func at FF
     - +8.6 ps
     - +16.6 ps
   * - Hold shift at SS
     - -11.8 ps
     - +46.7 ps
   * - Slew over the limit
     - 12 pins
     - none
   * - Clock slew at TT / skew / port skew
     - 59.2 / 54.2 / 31.9 ps
     - 35.8 / 63.1 / 38.8 ps
   * - Placed cells / utilization
     - 15,077 / 55.5%
     - 17,369 / 56.1%
   * - IR drop VDD / VSS
     - 0.55% / 0.62%
     - 0.50% / 0.73%
   * - Power on the workload
     - 55.3 mW
     - 55.3 mW

The wider M5 straps took the VDD drop from 0.55 to 0.50%, but the VSS drop rose, and its worst
point moved to a clock buffer of the register tree in the logic strip near the encoder. The
2,300 hold buffers that the 30 ps shift margin added (15,077 to 17,369 cells) add current in
the same strip. The slice's drop stays open.

A scan shift through every chain of the routed netlist (``make check-scan-acl_slice
SCAN_STAGE=final``) passed: 8 chains of 311 to 312 flops.

Not run here: flat timing with the top, and the slice's part of the top's drop.
