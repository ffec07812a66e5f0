040: slice clock tree
=====================

The clock tree stage (``make slice-cts``) was brought up on the placed slice in a scratch folder
first, without scan chains, and then run in the flow on the database with the chains stitched.
It builds the register tree with ``clock_tree_synthesis`` (BUFx12f in RVT, wires estimated on
M5), adds the SRAM clocks, reads the SDC again with the tree built so that the port budgets
follow it, and repairs setup and hold at SS and FF with both corners' Liberty and the macros'
views loaded. Repair then runs once more in shift mode and once in mbist mode, each in its own
session. The figures are at placement parasitics.

SRAM clocks
-----------

The plan clocks the SRAM pins about 40 ps ahead of their flops at FF. The tree builder would
put them on a tree of their own, so the stage takes them off the clock net first. Three ways of
clocking them again were tried.

* One buffer beside each pin, tapped from the register tree where the arrival fits. The SRAM
  clock pins sit at the outer (north) edge, at the top of each macro's pin side, while the whole
  register tree lies below y = 54 um. No tap was within 40 um of a pin, and with a reach of
  70 um two of the eight pins landed on leaf nets and came out 96 and 110 ps late::

     cts: g_field[0].g_word[0].u_bitmap.u_macro clock misses its target by 95.9 ps

* A second ``clock_tree_synthesis -clk_nets`` on a net of the eight pins. With
  ``-repair_clock_nets`` it stopped at once (``CTS-0065 Normalized values in the LUT should be
  in the range [1, 1023``), and without it it built three buffers for 250 um of row and spread
  the eight pins over 121 ps at FF.

* A tree of our own, balanced by the floorplan (``flow/acl_slice/macro_clock.tcl``): a leaf
  buffer beside each pin, one buffer at the top of each channel for the pair of pins that face
  each other there, a riser buffer in the strip below each channel, and pairs of risers joined
  midway in the strip up to one root. Every pin sees the same wires, and the eight arrive within
  1.7 ps of each other. This one stands.

Even tapped at the clock port, the SRAM tree takes as long as the register tree. Its last
90 um run up a channel costs about 35 ps at FF on M5 (19 ohm/um), and the whole path from the
port is five buffers and about 240 um of wire. On the flow's run::

   cts: 8 sinks at 147.0 to 148.0 ps at FF for a target of 103.5, from net5402
   launch flops into the macros, mean arrival at FF   144.7 ps

So the SRAMs run about 3 ps behind their flops, not 40 ps ahead. Hold repair closed the SRAM
inputs with 3 hold buffers in all, since the flops that feed them sit far from the pins. The
advance would need the clock pins at the spine side of the macros, which the floorplan rule
(SRAMs in R0 or MY only) does not allow, or a register tree slowed by 40 ps at FF, which would
raise the slice's insertion delay that the top must balance.

Other findings
--------------

* The modes as scenes of one session (``define_scene -mode``, ``read_sdc -mode``) were dropped:
  ``set_propagated_clock`` and the parasitics reached only the mode last read, and the output
  budgets of func stayed ideal. Each mode now runs in a session of its own.
* ``set_scene`` fails (``invalid command name "set_scene_cmd"``), and a path from
  ``find_timing_paths`` is freed by the next search (a crash in ``getProperty``). The scripts
  read each path at once and name scenes with ``-scenes``.
* With several corners read, the builder finds no layout for its dummy loads (``CTS-0118 No
  phyiscal master cell found for dummy cell CKINVDCx20_ASAP7_75t_R``): it runs with
  ``-dont_use_dummy_load``.
* ``corner_libs`` in the platform settings finds two FF views of the RVT simple gates (dated
  211120 and 250407); sign-off reads the first. The stage keeps that one.
* The clock port, driven as by a BUFx2 outside, fed three loads up to 30 um away: 79 ps and a
  166 ps edge at SS at global route. A buffer at the pin now carries the tree.
* The builder's own cluster diameter of 50 um left one flop 38 um from its leaf buffer, with an
  81 ps edge at TT on the routed slice against the limit of 60 ps. Clusters are now held to
  20 flops within 25 um.
* In shift mode ``scan_en`` and ``test_mode`` reach every flop and clock gate with no buffer,
  since placement times func alone, where they are constant. The shift pass buffers them
  (241 buffers in 4 nets).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Insertion SS / FF / TT (ps)
     - Skew SS / FF (ps)
     - Clock slew TT (ps)
     - Hold buffers
   * - scratch, no chains, before the port buffer
     - +2.4
     - +6.0
     - 332 / 176 / 232
     - 62 / 56
     - 32
     - 492 + 42 (shift)
   * - flow, chains stitched
     - +9.6
     - +8.4
     - 265 / 148 / 189
     - 63 / 51
     - 38
     - 503 + 42 (shift)

After the shift and mbist passes setup at SS is +11.1 ps and hold +10.1 ps at FF in mbist, and
+10.1 ps in shift. Of the 545 hold buffers, 371 sit on the paths from the input ports, whose
minimum delay of 0 counts from the mean arrival while the pin registers are clocked about 30 ps
after it at FF, 97 on scan inputs and 3 on SRAM inputs.

Not checked here: the clock figures on routed and extracted parasitics (run 041), and
sign-off's own port skew check.
