048: top routed, GDS and first whole sign-off run
=================================================

The top was built again from its floorplan with the scripts of commit a58edaa, against the slice
of run 045, and reached detailed routing without a violation, GDS, views and a whole ``signoff``
run. Its final stage (GDS and views) was repeated with the scripts of commit 37c8d96. It is not
signed off.

Changes
-------

Two findings of run 047 went into this run:

* The core reset synchronizer is fixed on the spine at x 386 um, the middle of the strip,
  instead of being left in the search region 750 um from the result flops.
* The APB registers' clock in scan test. The clock mux gives the APB registers ``clk`` in test
  mode, and the builder had put the mux's ``clk`` input behind 20 delay buffers of its own. In
  shift mode the APB registers were clocked 420 ps after the core registers at FF, and every scan
  and capture path from a core register into an APB register missed hold by up to 656 ps at SS
  (705 endpoints). That, and not the OCV of the tree, was where the shift pass's 6,704 hold
  buffers of run 046 went. The stage now removes the builder's chain and hangs the mux input on
  the register tree where the 380 APB registers come out at the search region's mean arrival
  (466.7 to 512.6 ps at FF for a target of 493.1).

Two trials of the tree were stopped on the way. The first tree left a flop of the load register
on a branch net that drives 16 leaf buffers across 35 um, with a 78 ps clock edge at SS (56.6
ps at TT against the 60 ps limit), so the stage now moves flops from branch nets to the nearest
leaf net. The second also moved the clock gates, which the builder hangs high on purpose, and
the register spread at SS went from 92 to 195 ps, so only flops move.

Clock tree and repair
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 046
     - Run 048
   * - Register spread SS / FF
     - 92 / 52 ps
     - 92.3 / 50.6 ps
   * - Worst clock-pin slew at TT, after the tree
     - 43.6 ps
     - 25.1 ps
   * - Setup at SS after the func and mbist passes
     - -13.4 ps
     - +10.2 ps
   * - Hold buffers of the shift pass
     - 6,704
     - 448
   * - Cells after the tree and repair
     - 48,059
     - 43,013

Routing
-------

Global routing ended without overflow. Setup read -109.3 ps at global-route parasitics and
-30.3 ps after repair, which stopped at its 600 moves, on 25 result flops. The reset now starts
in the middle, but the path still crossed the strip twice, because the valid flop of the last
spine stage sat at x 179 um beside the valid line, and the reset's bypass gate and the
``rst_n & valid_t17`` gate were placed beside it::

   u_core_reset.stage2/CLK   1050.8 ps at SS   x 384.6 um
   _33553_ (OA21, reset bypass)                x 179.7
   _51173_ (result logic)                      x 617.4
   res_index[2]/D            1787.9            x 765
   slack                      -30.3

Detailed routing took 48 minutes on twelve threads and ended with no violation:

::

   pass         1       2      3    4    5    6    7
   violations 21304  3712   3087   96   17   11    0

The ECO stage's 25 threshold-voltage swaps brought setup to +5.3 ps at SS on the extracted
parasitics. Hold read -4.3 ps at SS and -7.8 ps at FF in func: the route stage repairs hold with
10 ps of margin at global-route parasitics, and extraction took more than that.

Sign-off
--------

The first whole run showed, besides pending rows that no longer had a failure under them:

* ``structure``: the two ignored APB address bits as unread inputs, now allowed with their
  reason.
* ``crossings``: the configuration named the crossing registers by their RTL paths, and the
  netlist names them after their nets (``u_control.request_toggle``); renamed.
* ``lvs``: one short of VDD, VSS and two signal nets at (0.49, 96.09) um. The top's DEF and the
  slice's DEF both define a via ``VIA45_1_2_58_58`` with different shapes, and the GDS merge
  made one cell of both, so the slice's larger M4 enclosure appeared on the top's supply vias.
  The final stage now renames the slice's via cells before the merge (commit 37c8d96); with the
  final stage repeated, ``lvs`` passes.
* ``drc``: the same merge gave 27,787 M4 width markers in the search region. After the fix, 7,973
  M4 markers remain, all inside the 32 bitmap macros of the slices: the deck has no layout for
  the ``fakeram_256x128`` macros nested in the slice's GDS and no LEF pins for them either, so
  the slice's supply vias on their pins stand alone. The slice's own run has the pins and passes.
  This is listed as a fault of the command.
* ``ir``: 4.21% on VDD and 3.23% on VSS against the top's 1.5%, worst at the slices' centres
  near the bump column at x 330 um. The average drop is 1.5%. The grid needs more metal between
  the bumps and the slices' M6 pins; not yet tried.
* ``slack``: the hold misses above, and -17.2 ps at SS in shift on ``apb_pwdata[17]``, a port
  path that only the shift pass at placement parasitics repairs.
* ``electrical``: 59 pins over the 320 ps slew limit at SS, worst 1.85 ns on the net of
  ``test_mode``. The mode pins are constant in every mode, and repair passes over constant
  nets. The slices' scan inputs reached 0.53 ns with no buffer at their pins, and 50 outputs,
  the APB read data among them, leave straight from logic (``port_buffers``).

With the configuration mended, the GDS made again and the pending list brought up to date, the
recorded run (``signoff run signoff/acl_top.toml --record``, in runs/signoff.csv) reads::

   SIGNOFF OPEN acl_top (not signed off): 25 passed; open: ir, drc, slack, electrical

Flat timing and own checks
--------------------------

``make check-flat-timing`` read both routed netlists, the top's SPEF and each slice's with
``-path``, at SS and FF in the three modes:

::

   func  SS  setup -152.5 ps (52 endpoints)   hold -21.5 ps (40)
   func  FF  setup +187.4                     hold  -8.6 ps (47)
   shift SS  setup +402.9                     hold -25.9 ps (65), 1 unconstrained endpoint
   shift FF  setup +1,986.9                   hold  -8.6 ps (52)
   mbist     as func

The worst setup path runs from the maintenance bus's T10 flop ``mt_data[9]``, which the placer
kept in the search region, to ``u_slice2/op_data_t11[9]``. One net of 420 um into the slice pin
and on through the slice's input hold buffers takes 472 ps at SS. The top's own run, which times
the slice by its timing view, passes the same endpoint with +10.3 ps. Read with the view, the
slice pin sees a 931 ps edge at SS: the net from ``place14744`` runs 307 ps of wire with no
buffer, since the view sets no slew limit on the slice's pins and repair saw no violation. The
view's tables do not reach such an edge, and in the flat netlist the slice's first input buffer
then takes 165 ps instead of about 44. Read the same way, 152 slice input pins see more than
320 ps, ``test_mode`` up to 2.5 ns. The top's SDC now holds the library's 320 ps on every pin
of the design (commit 6c116ac), so that repair and sign-off see these nets. The worst hold paths run from the
slices' ``mt_rdata`` flops into the top's ``return_data_t17`` flops. In shift mode
``u_spine.reset_west_n/D`` is unconstrained in the flat session.

The scan shift simulation of both routed netlists passes (44 chains of 311 to 579 flops), and
the floorplan and scan targets hold on the routed top: channels 10.8 um, 12 chains of 578 to 579
flops, 32 slice chains through the spine, 3.3% SLVT (1,459 of 43,594 cells).

Fixes for the next run
----------------------

Commit 4310672 holds the fixes of the flow, which this run did not have: the 14 valid, error
and tag flops of the last spine stage are fixed beside their result flops; every port at the top
gets a buffer at its pin, and the mode pins' nets are repaired with their constants lifted; the
top's hold margin at global route is 20 ps and in the shift pass 25 ps.
