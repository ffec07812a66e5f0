002 to 004 and 006: slice placement
===================================

``make slice-place`` took the slice through scan replacement, floorplan, power grid, global
placement, ``repair_design`` and detailed placement, timed at SS with the slow Liberty, 5% OCV,
10% on the bitmap macros, 27 ps of setup uncertainty and ideal clocks. Run 002 used a scratch
SDC with 300 ps port delays, runs 003 and 004 the committed ``constraints/acl_slice.sdc`` (600 ps
spine budget on every port). Run 004 followed a small RTL change to the slice.

Floorplan
---------

The outline came from the starting utilization: 2,094 um2 of cells after scan replacement plus
11,236 um2 of macros, over 0.54, gives a core of 275.6 x 89.6 um above a margin of 4 rows at the
spine edge (die 275.6 x 90.7 um). The eight macros stand flush with the north edge, back to back
between channels of 35.5 um; the 153 pins run along the south edge from x = 100.2 to 158.6 um
with ``clk`` at 137.8 um. The power grid passed ``check_power_grid`` on both nets, and the CI
checks (constraints, endpoints and ports, macros, supplies) were clean at global placement.

Worst path
----------

Every run had the same worst path, the maintenance read of T13 to T14::

   Startpoint: op_macro_t13[1]$_DFF_P_
   Endpoint: encoded[51]$_DFF_P_          (staging register, bit 51)
     op_macro_t13 QN                     80.2
     select buffers and decode          209.0
     8:1 word mux (OA22, AND4)          462.5   12 fF of wire at the mux
     syndrome XOR tree, 6 levels        769.0
     syndrome compare (OR5), flip       887.1
     bit fix and scrub mux              969.1
     library setup                      -42.8   slack -150.6 ps (run 004)

``op_macro_t13`` selects one of the eight captured words (1,024 flops in four channels), and the
selected word then goes through the shared maintenance decoder into the staging register. The
select fans out to 1,024 mux inputs, so its buffer tree and the mux sit in front of the whole
decoder. The next paths (staging to the encoder and on to ``wd_in`` of all eight macros) missed
by 19 ps at most.

.. list-table::
   :header-rows: 1

   * - Run
     - SDC
     - WNS / TNS after repair_design (ps)
     - WNS / TNS placed (ps)
     - SLVT cells
     - Overflow
   * - 002
     - scratch
     - -116.5 / -13,095
     - 0.0 / 0.0
     - 188 (1.3%)
     - 0
   * - 003
     - committed
     - -39.9 / -2,742
     - -0.3 / -0.3
     - 42 (0.3%)
     - 0
   * - 004
     - committed
     - -150.6 / -17,773
     - -1.1 / -1.4
     - 385 (2.6%)
     - 0

The same path moved between -40 and -151 ps with small changes of RTL and placement, so it
has no margin of its own. ``repair_timing -setup`` after ``repair_design`` closes it at
placement (set by ``place_repair_timing`` in the placement settings), mostly by Vt swaps,
and costs 0.4% of area.

Picture and congestion
----------------------

``runs/acl_slice-place.png`` shows the logic packed into the two middle channels and the strip
below them, while the outer channels hold little more than the capture flops next to their
macros' pins. The shared maintenance mux and decoder, the four-field AND after T14 and the
encoder at the middle of the spine edge all pull the per-macro decoders towards the middle.
Global routing found no overflow (M6 21.8%, M2 14.7%, M3 11.0% used).

RTL changes asked for
---------------------

* ``acl_slice``, T13 to T14 maintenance read: take ``code_fixed``, ``corrected`` and
  ``uncorrectable`` from each macro's own decoder (``g_decode[m].u_decoder``, already present
  for the lookup) and select among the eight results with ``op_macro_t13`` after the decoders,
  in place of the 8:1 mux of raw words in front of ``u_maintenance_decoder``. The select then
  settles while the words are decoded, the shared decoder goes, and the return still leaves
  the pins at T16.
* ``acl_slice``, T14: register the AND of the two fields that share a channel (fields 0 and 1,
  fields 2 and 3, for each word) in place of the eight corrected words, and the OR of their
  uncorrectable flags. ``rule_word_t14`` shrinks from 960 to 480 flops, the first AND happens in
  the channel as the floorplan intends, and T15 ANDs two words instead of four.

Run 006
-------

The RTL of 05:11 moved the maintenance read as the first request asks in effect: staging now
takes the raw word of the addressed macro at T14, and its own decoder corrects it a cycle later,
so no select sits in front of a decoder. The same flow then gave::

   worst slack after repair_design   +60.7 ps   (g_decode[*].u_decoder.code -> rule_word_t14)
   placed                             +58.7 ps   13,963 cells, 2,197 um2, 1 SLVT cell
   global route                       no overflow, 11.4% of the tracks used

Synthesis came to 12,560 cells (1,887 um2), and the outline to a core of 275.2 x 89.6 um at
54.5%. The worst path is now the lookup's own correction, T13 to T14, with 60 ps to spare. The
second request (the first AND in the channel) stands.

Not checked here: hold, clock tree, routing, and the slice's port budgets beyond the placed
setup slack.
