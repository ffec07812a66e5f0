005, 008 and 009: top placement
===============================

``make top-place`` placed ``acl_top`` around four copies of the slice, seen through the slice's
abstract LEF and a timing model from run 004's placed database. Each model was written in a
session with its corner alone, from the committed SDC with ``port_drivers`` at 0, so no driving
cell is counted into its arcs. Timing is at SS with ideal clocks, as for the slice.

Floorplan
---------

The die is 767.2 x 192.2 um: two slice rows of 90.7 um and a spine of 10.8 um, and along the
strip the 190 um search region, two slice pairs of 275.6 um with a gap of 10.8 um, and 15 um for
the result flops. Slices 0 and 2 stand in R0 on the north edge, 1 and 3 in MX on the south
edge, each pair on the M5 track grid so that the slice pins meet the top's tracks. The search
macros stand in a north row (fields 0 and 1) and a south row (fields 2 and 3); each field's
level-3 macro is mirrored to face its level-4 macro across a 20 um channel. The rows stop one
row short of the north and south edges: a first run with rows to the edges had its edge rails'
vias removed by pdngen (PDN-0195), and the supply check then failed::

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_6_Left_4208/VSS at location (466.722um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

With the rows moved in and the macros fixed by odb outside the rows, the grid checked clean.
294 pins enter on the west edge (APB, key fields 0 and 1, ``clk`` at the spine, key fields 2
and 3, test ports, north to south) and 26 results leave on the east edge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - after synthesis and scan
     - 37,095
     - 5,938
     - 
     - 
     - 0
   * - global placement with repair_design
     - 43,669
     - 6,570
     - -288.6
     - -456,163
     - 0
   * - repair_timing and detailed placement
     - 43,770
     - 6,591
     - -69.1
     - -79,862
     - 1,443 (3.3%)

Global routing found no overflow (M2 21.7%, M3 16.6%, M4 14.7% used). The placement took 10
minutes for global placement and 6 for the rest on 6 threads. ``runs/acl_top-place.png`` shows
the top's logic packed into the search region between the macro rows, and the spine nearly
empty apart from its transport flops.

Worst paths after repair
------------------------

2,130 endpoints fail, in three groups::

   1,986  -69.1  op_kind, op_code, boundary_index (T1 op flops) -> boundary register code D and clock-gate ENA
     98   -67.2  level4_word_t7, level3_word_t3 (capture flops) -> u_maint.hold_word, boundary_staging, returns
     32   -62.1  u_apb_reset_in_core.stage2 -> u_control.ce_count, u_control.u_errors.ue_count

The gate-enable path of a boundary register runs from ``op_kind`` through the decode of the
boundary operation (376 ps), the selection of the register read by ``read_index``, the whole
read decoder (a 39-bit syndrome) and the repair condition to the ENA pin of all 60 registers'
clock gates (865 ps arrival, 61.5 ps gating setup). The data path to ``code`` shares the decode.
The maintenance capture takes the raw level-3 or level-4 word of one of four fields, spread over
both macro rows, through that field's decoder and a 4:1 select into staging. The error counters
increment and saturate through a 16-bit ripple of ``MAJx2`` and ``OR5x1`` cells in the same
cycle as the synchronized reset and the event.

RTL changes asked for (run 005)
-------------------------------

* ``acl_boundary_bank``: pipeline the checker's repair. Register ``read_index`` and the read
  valid, decode the selected register from flops, and write the correction a cycle later, dropped
  when a maintenance write to that register lands in between, so that a write still wins. The
  repair then leaves the gate-enable path.
* ``acl_top_maint``: drive the boundary banks from registered decodes. The write strobes of the
  60 registers (field and index), raw and zero are decoded from the operation that is about to
  enter the op flops and held in flops of their own; the ``code`` D-mux selects by one broadcast
  write flag, not by the index decode.
* ``acl_top_maint``: take the maintenance capture of level-3 and level-4 words from the
  corrected words registered for the lookup at T4 and T8, and the field select from its T4 and
  T8 flops, in place of the raw T3 and T7 words through the decoders. The top's returns are
  delayed to meet the slices' anyway, so one stage of that delay moves in front.
* ``acl_control`` (``ce_count`` and ``u_errors.ue_count``): register the increment enable and a
  saturated flag, so that the 16-bit increment starts from flops.

Run 008
-------

The RTL of about 06:00 registers the boundary operation (``u_search.result_code``) and comes to
34,779 cells in synthesis. Two flow changes came with it. The 25 result output flops are now
fixed at the east edge, each in the row of its pin (``flow/acl_top/fixed_cells.tcl``). Fixed
there before tapcell, they changed how tapcell cut the rows (3,122 segments against 3,128), taps
landed in rows under the slices' halos, and detailed placement stopped::

   [WARNING DPL-0004] Placed in rows check failed (66).
   [ERROR DPL-0033] detailed placement checks failed.

so they are placed after tapcell. And ``repair_timing`` at the top keeps a 10 ps setup margin: a
second pass with that margin on run 005's database took it from -69.1 to -37.6 ps.

At global placement 222 endpoints failed (WNS -190.9 ps), all but a few in two groups::

   level4_word_t7 -> u_search.error, u_maint.return_ue/ce, armed, hold_word, boundary_staging   -190.9
   u_search.result_code -> boundary register clock-gate ENA (60)                                -107.8

The first runs from the T7 capture flop through the level-4 syndrome (549 ps), the 137 flip
compares and an OR of all of them (300 ps, ``OR5x1`` in a chain) to the uncorrectable flag. The
second is the checker's decode of the register it read, again through the flip vector, into
the repair enable.

After ``repair_design``, ``repair_timing`` (10 ps margin, 1,090 cells to SLVT) and detailed
placement::

   WNS -8.0 ps, TNS -10.4 ps     40,432 cells, 6,289 um2, 2.7% SLVT, utilization 80.7%
   global route                  no overflow, 12.2% of the tracks used (M2 23.3%, M4 17.1%)

The few endpoints left are the level-3 maintenance capture (``level3_word_t3`` to
``boundary_staging``, ``hold_word`` and ``return_ue``). The whole flow, both levels from
synthesis to the placed top, took 28 minutes on 6 threads.

RTL changes asked for (run 008)
-------------------------------

* ``acl_secded_dec``: derive ``uncorrectable`` and ``corrected`` from the syndrome and the
  overall parity alone. With every position from 1 to the highest data position in use, a word
  is uncorrectable when its parity is right and its syndrome is not zero, or when its parity is
  wrong and its syndrome is above the highest used position; it is corrected when its parity is
  wrong otherwise. That drops the OR over the whole flip vector (300 ps of the level-4 path, and
  most of the checker's repair enable) from the lookup's error flag at T8, the maintenance
  returns, ``armed`` and the boundary repair, at both levels.
* ``acl_top_maint``: the maintenance capture request of run 005 stands for the level-3 word
  (T3 to staging), the last path that fails.

Run 009
-------

A later RTL change (34,896 cells, 7,376 flops in synthesis) gave -73.3 ps after
``repair_design`` and +9.0 ps placed (39,275 cells, 6,266 um2, 60 SLVT cells), with no overflow.
The run 008 requests were not checked against it.

Open: the slice views come from placement with ideal clocks; the top's cell count (34,779
after synthesis, about 40,400 placed) is over the limit of 34,000.
