044: top to the clock tree, repair stalls
=========================================

The top was built in the project's build folder from synthesis on, against the final views of
the slice of run 043, with the scripts of commit 6e281ae. Placement met timing (worst slack
+11.8 ps at SS with ideal clocks, 38,416 cells, 0.4% SLVT). The clock tree came out as in run
042: the registers behind the clock gates are clocked about 150 ps after the others at SS.

::

   stage cts_built
   wns_ps -149.6
   tns_ps -2653.8
   cells 39399

Repair after the tree did not finish. Setup repair stayed on its first iteration for over 15
minutes in three runs, with every move, with swaps and sizing only, and with threshold-voltage
swaps only, so the top now skips it. Hold repair then found 2,211 failing endpoints, most of them
scan inputs of gated registers fed from ungated ones, worst -160.9 ps, and stayed on its first
iteration for ten minutes too:

::

   [INFO RSZ-0046] Found 2211 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -160.936 | -33952.164 | u_maint.u_bist.first_address[37]$_DFF_P_/SI

The run was stopped there. The same resizer finished in under a minute on the slice, whose tree
is balanced. Both misses come from the gated registers' late clock, so the next step is the
tree, not repair: each gate fed from a buffer of its own where its registers meet the others
(run 042). The clock tree stage now also writes the tree before repair (``cts_tree.odb``), so
that repair can be tried again without building the tree.

Not reached: routing, GDS, views and the whole sign-off run of the top, and flat timing.
