044: top to the clock tree
==========================

The top was built in the project's build folder from synthesis on, against the final views of
the slice of run 043, with the scripts of commit 6e281ae. Placement met timing (worst slack
+11.8 ps at SS with ideal clocks, 38,416 cells, 0.4% SLVT). The clock tree came out as in run
042: the registers behind the clock gates are clocked about 150 ps after the others at SS.

::

   stage cts_built
   wns_ps -149.6
   tns_ps -2653.8
   cells 39399

Repair after the tree was stopped before it finished. Without ``-verbose`` the resizer
printed only its first line for over ten minutes, which was taken for a stall: setup repair was
stopped three times (every move, swaps and sizing only, threshold-voltage swaps only) and the top
was then set to skip it. Hold repair then found 2,211 failing endpoints, most of them scan
inputs of gated registers fed from ungated ones, and was stopped after ten minutes too:

::

   [INFO RSZ-0046] Found 2211 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -160.936 | -33952.164 | u_maint.u_bist.first_address[37]$_DFF_P_/SI

The clock tree stage now writes the tree before repair (``cts_tree.odb``). Two repairs run by
hand on that database with ``-verbose`` showed that neither had stalled:

* setup repair by threshold-voltage swaps alone finished in 190 s with 756 swaps, from -149.6
  to -102.4 ps (``RSZ-0062 Unable to repair all setup violations``);
* hold repair with a 10 ps margin went at about ten iterations a minute, -160.9 to -134.5 ps
  in its first 50 iterations.

Setup repair is therefore back at the top, with ``-verbose`` so that its progress shows. The
remaining setup miss of about 100 ps and most of the hold work come from the gated registers'
late clock, so the next step is still the tree: each gate fed from a buffer of its own where
its registers meet the others (run 042).

Not reached: routing, GDS, views and the whole sign-off run of the top, and flat timing.
