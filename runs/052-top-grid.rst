052: top power grid from its current budget
============================================

Run 048 read a static drop of 4.21% on VDD and 3.23% on VSS against the top's 1.5% share::

   Worstcase IR drop: 2.95e-02 V
   Percentage drop  : 4.21 %

The drop map of that run (sign-off's ``ir/VDD.voltage.csv``) had two hot spots, and the
current map (``ir/VDD.current.csv``) showed where the current went:

* The slices' centre lines, x 327.6 um and 613.6 um, 29.5 mV. Sign-off reads a slice as one
  load of 55.3 mW and draws its 79 mA at the slice's centre line, about 4.6 mA on each of its 17
  M6 supply pins. The top's M7 straps stood every 10.8 um, so each pin carried its current up to
  1.5 um along a 0.288 um strap (1.32 ohm/um, 10 mV on one segment), and the M8 and M9 mesh
  every 25 um sent 16.6 mA through single M9 straps at the bumps beside the centre line.
* The spine rows next to the slices, 27.9 mV at x 318 um. The core grid stopped 1 um from each
  slice, so the two rows of the spine beside a slice had no via stack to M5 and took their
  current along 275 um of M1 and M2 rail from the search region and the gap. Rows inside the
  spine read 3 mV.

The grid was then sized from the current budget in the specification (section Power grid) and
tried on the routed layout of run 048, with that run's instance power and bumps, by OpenROAD's
``analyze_power_grid`` in a scratch session that rebuilt the grid. These figures are
estimates; the trial reproduced run 048's 4.21% with the grid of that run.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 048: M7 every 10.8 um, M8 and M9 1.6 um every 25 um, 1 um from the slices
     - 4.21%
     - 3.23%
   * - M7 every 5.4 um and every 2.176 um over the slices, M8 and M9 2.0 um every 12.5 um
     - 2.72%
     - 1.26%
   * - as above with M8 every 6.4 um
     - 2.46%
     - 1.10%
   * - as above with a second set of M9 straps, or with M7 every 2.176 um everywhere
     - 2.46%
     - not run
   * - M7, M8 and M9 as the third row, core grid 0.2 um from the slices
     - 1.12%
     - 1.10%
   * - as above with M7 every 10.8 um outside the slices (taken)
     - 1.12%
     - 1.16%

Denser M9 or M7 outside the slices changed nothing, so the rest of the drop sat in the spine
rows, and the 0.2 um gap cut it by half. M7 outside the slices stays at 10.8 um for routing.
