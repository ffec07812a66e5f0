041: first whole sign-off run of the routed slice
=================================================

The slice of run 040 was routed, filled and streamed to GDS (``make slice-final``), and
``signoff run signoff/acl_slice.toml`` was run on it whole, in all three modes at SS, TT and
FF. Global routing had no overflow and detailed routing ended with no violation. The run ended
``SIGNOFF FAIL``, but apart from the pending rows that no longer had anything under them, only
five checks had real misses. Everything else passed, among them drc, lvs, routing, antenna,
equiv, rtl, crossings, coverage (100% of lines and branches) and mutants.

::

   fail slew/func/SS: 12 pins over; worst place4685/A 0.3346 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]
   fail hold/shift/SS: -0.011751 ns (at least 0), scan_in[7] to g_decode[5].u_decoder.code[7]$_DFF_P_/SI
   fail drop/VDD: 0.55 % (at most 0.5), 3.85 mV at macro_clock_leaf_7_buffer (18.36, 90.45)
   fail drop/VSS: 0.62257 % (at most 0.5), 4.36 mV at g_decode[3].u_decoder.code[30]$_DFF_P_ (187.731, 15.66)
   fail final/test=bist: BIST_RESULT of macro kind 0 field 0 slice 0 word 0: 00000000, expected 00000103

Causes and fixes
----------------

* Slew. Extraction raised a few slews by up to 5% over the global-route estimate, and the
  repair had no margin. Every repair_design from the tree on now keeps 10% below the slew and
  capacitance limits.
* Port buffers and shift hold. The stitcher joins each scan input straight to the first flop of
  its chain. Six of the eight got a hold buffer in the shift pass, the other two reached their
  flop directly, and after routing, where only func is repaired, one of them missed hold by
  12 ps. The clock tree stage now puts a buffer at every input pin that reaches logic, and the
  shift pass repairs hold with a 30 ps margin. That margin cost 2,300 hold buffers on the scan
  paths of the slice, which the next run should trim.
* IR drop. The slice is fed over its M6 straps, which are its supply pins, so the drop lies in
  the M5 straps and the via stacks down to the rails. The M5 straps went from 0.12 to 0.216 um.
* BIST in the netlists. The gate-level flattener renames a slice macro
  ``u_slice0.\u_g_field[0].g_word[0].u_bitmap.u_macro``, so the fault table of the bench, which
  matched the end of the RTL name, planted no fault and BIST read clean. The bench package now
  compares names part by part. ``signoff run --only bench,gatesim`` on the same netlists then
  passed every run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 041
   * - Setup slack func/mbist at SS
     - +3.3 ps
   * - Hold slack func at FF
     - +8.6 ps
   * - Hold slack shift at SS
     - -11.8 ps
   * - Clock slew at TT
     - 59.2 ps (limit 60)
   * - Port skew
     - 31.9 ps
   * - Power on the workload
     - 55.3 mW (49.3 mW in the macros)
   * - IR drop VDD / VSS
     - 0.55% / 0.62% (limit 0.5%)
   * - DRC, LVS
     - clean (16,027 markers of the stock kind)

Run 041 used the scripts of commit d598bc4. Not checked in this run: flat timing with the top,
which needs the routed top.
