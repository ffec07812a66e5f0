045: slice power grid at half the M5 pitch
==========================================

Run 043 left the slice open on static IR drop: 0.50% on VDD and 0.73% on VSS against its 0.5%
share. Both worst points sat at large clock buffers at the end of a row beside a macro halo
(``clkbuf_1_1_0_clk_regs`` at 188.0, 25.9 um and ``macro_clock_leaf_7_buffer`` at 18.4, 90.5 um).
Only 15 nodes of VSS were above 3.5 mV, so the drop was local. The rails on M1 and M2 are
0.018 um wide, which gives about 28 ohm per micron for the pair, and with the M5 pairs 5.4 um
apart the rail end at the macro halo ran 4.3 um to its nearest via stack. Two clock buffers
there, drawing an estimated 50 uA together, lose about 5 mV on that length alone.

The slice's M5 pairs now repeat every 2.7 um, so that no rail end is more than about 2.5 um from
a via stack. The top keeps 5.4 um. The slice was rebuilt from its power grid on, in a build
folder of its own with the scripts of commit 112a9ef, and its results were then taken over into
the project's build folder. ``signoff run signoff/acl_slice.toml --record`` passed on that
build, and again in the project's build folder, where the lock check ran too (27 passed).

The ECO stage met a repair that swapped an OR3x1 for an OR3x2 of the same footprint under the
``vt_swap`` move. Such a change moves pins, so the ECO stage now puts the cell back, sets it
dont_touch and repairs again. Three SLVT swaps remained.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 043
     - Run 045
   * - IR drop VDD / VSS
     - 0.50% / 0.73%
     - 0.20% / 0.31%
   * - Setup at SS (func, mbist)
     - +5.4 ps
     - +5.0 ps
   * - Hold at FF
     - +16.6 ps
     - +14.4 ps
   * - Clock slew at TT / skew / port skew
     - 35.8 / 63.1 / 38.8 ps
     - 42.4 / 59.0 / 35.5 ps
   * - Placed cells
     - 17,369
     - 17,377
   * - Power on the workload
     - 55.3 mW
     - 55.3 mW

Routing kept no overflow and no DRC after the denser straps. Setup before the ECO read -22.9 ps
at SS (extracted) and +9.4 ps at global route.

::

   PASS  ir           2 of 2 items passed, 644 s
   PASS  slack        54 of 54 items passed, 72 s
   PASS  drc          3 of 3 items passed, 405 s
   SIGNOFF PASS acl_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``runs/acl_slice-final.png`` shows the routed slice of this run (M2 to M7), drawn from its final
GDS by ``flow/layout_picture.py`` (``make pictures`` draws both levels once the top is routed).

``make check-flat-timing FLAT_LEVEL=acl_slice`` on this run's sign-off outputs passed in every
mode and corner and read the same slack as sign-off (setup +5.0 ps at SS, hold +14.4 ps at FF;
shift setup +2,642.8 ps against sign-off's +2,643.1), and ``make check-flat-timing-fails
FLAT_LEVEL=acl_slice`` saw each of its bad inputs fail.
