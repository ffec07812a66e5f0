Tannate-ACL test note
=====================

This note gives the figures that test engineering needs from the delivered design: the memory
BIST result of each macro, the scan chains, and the timing in each mode. Each figure names the
run that gave it. The design is not signed off; the open items are listed in the README and in
``signoff/pending``.

Memory BIST
-----------

March C- runs on all 40 macros at once in ``mbist`` mode and takes 2,725 cycles from the start
command to done (limit 4,000). The results below come from the bench run ``test=bist`` on the
RTL with the project's SRAM models, in ``signoff run signoff/acl_top.toml --only bench`` at
commit a2fc96b. The clean run has no fault. The second run plants stuck bits in ten macros
through the bench's fault table, and BIST must report each of them at its lowest faulty
address. A failing macro reads back with bit 8 of BIST_RESULT set and the address in bits 7:0.

.. list-table:: BIST result of each macro
   :header-rows: 1

   * - Macro
     - Clean run
     - With stuck bits
   * - ``u_slice0.g_field[0].g_word[0].u_bitmap.u_macro``
     - pass
     - fail at 3
   * - ``u_slice0.g_field[0].g_word[1].u_bitmap.u_macro``
     - pass
     - fail at 34
   * - ``u_slice0.g_field[1].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice0.g_field[1].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice0.g_field[2].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice0.g_field[2].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice0.g_field[3].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice0.g_field[3].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[0].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[0].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[1].g_word[0].u_bitmap.u_macro``
     - pass
     - fail at 65
   * - ``u_slice1.g_field[1].g_word[1].u_bitmap.u_macro``
     - pass
     - fail at 96
   * - ``u_slice1.g_field[2].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[2].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[3].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[3].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[0].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[0].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[1].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[1].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[2].g_word[0].u_bitmap.u_macro``
     - pass
     - fail at 127
   * - ``u_slice2.g_field[2].g_word[1].u_bitmap.u_macro``
     - pass
     - fail at 158
   * - ``u_slice2.g_field[3].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[3].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[0].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[0].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[1].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[1].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[2].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[2].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[3].g_word[0].u_bitmap.u_macro``
     - pass
     - fail at 189
   * - ``u_slice3.g_field[3].g_word[1].u_bitmap.u_macro``
     - pass
     - fail at 220
   * - ``u_search.g_field[0].u_field.u_level3.u_macro``
     - pass
     - pass
   * - ``u_search.g_field[0].u_field.u_level4.u_macro``
     - pass
     - pass
   * - ``u_search.g_field[1].u_field.u_level3.u_macro``
     - pass
     - fail at 40
   * - ``u_search.g_field[1].u_field.u_level4.u_macro``
     - pass
     - pass
   * - ``u_search.g_field[2].u_field.u_level3.u_macro``
     - pass
     - pass
   * - ``u_search.g_field[2].u_field.u_level4.u_macro``
     - pass
     - fail at 63
   * - ``u_search.g_field[3].u_field.u_level3.u_macro``
     - pass
     - pass
   * - ``u_search.g_field[3].u_field.u_level4.u_macro``
     - pass
     - pass

Scan chains
-----------

Every flop but the reset synchronizers is on a chain. Chains invert, since the scan flop has
only an inverted output. The lengths below are those that the scan shift simulation flushed a
pattern through.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Netlist
   * - ``acl_slice`` (each of four)
     - 8, ``scan_in[7:0]`` to ``scan_out[7:0]``
     - 311 to 312
     - routed, run 045
   * - ``acl_top`` own
     - 12, ``scan_in[11:0]`` to ``scan_out[11:0]``
     - 578 to 579
     - routed, run 048
   * - ``acl_top`` through the slices
     - 32, ``scan_in[43:12]`` to ``scan_out[43:12]``
     - 311 to 312
     - routed, run 048

Scan shifts at 100 MHz with ``test_mode`` and ``scan_en`` high. A pattern needs 579 shift
cycles to fill the longest chain.

Timing in each mode
-------------------

Setup and hold slack in ps from ``signoff`` on the extracted layout, with 5% OCV, 27 ps of setup
and 8 ps of hold uncertainty, and the SRAM views derated by 10%. The SRAM views are typical
only, so every path through a macro is an estimate.

.. list-table:: Slice, run 045
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``func``
     - +5.0
     - +39.2
     - +14.4
   * - ``shift``
     - +2,643.1
     - +39.2
     - +14.4
   * - ``mbist``
     - +5.0
     - +39.2
     - +14.4

.. list-table:: Top, run 048, timed with the slice's timing views
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``func``
     - +5.3
     - -4.3
     - -7.8
   * - ``shift``
     - +1,322.3
     - -17.2
     - -7.8
   * - ``mbist``
     - +5.3
     - -4.3
     - -7.8

The top misses hold in every mode, and flat timing of both routed levels misses setup by
152.5 ps at SS in ``func`` and ``mbist`` on the maintenance bus into the east slice pair and
hold by up to 25.9 ps (run 048). These misses are open.
