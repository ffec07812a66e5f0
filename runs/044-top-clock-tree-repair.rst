044: top to the clock tree
==========================

The top was built in the project's build folder from synthesis on, against the final views of
the slice of run 043, with the scripts of commit 6e281ae. Placement met timing (worst slack
+11.8 ps at SS with ideal clocks, 38,416 cells, 0.4% SLVT). The clock tree came out as in run
042, with the worst setup path from a register behind a clock gate.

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

Setup repair is therefore back at the top, with ``-verbose`` so that its progress shows.

Two more measurements on the same tree, by hand:

* ``clock_figures``: mean insertion 765.3 ps at SS, 568.6 at TT and 457.4 at FF; register
  arrivals spread over 180.7 ps at SS and 154.0 ps at FF; worst clock-pin edge 223.6 ps at TT,
  at ``u_slice1/clk`` (sign-off's limit is 60 ps).
* At FF the registers behind the 86 clock gates sit on average 9.0 ps ahead of the ungated mean
  (457.4 ps), at most 11.0 ps behind. Feeding each gate from a new buffer at a tree net chosen to
  bring its registers to that mean moved them to +8.3 ps on average, -8.8 to +33.0 ps, so it was
  not kept.

The remaining misses come from the spread of the tree itself and from the slices' slow clock
edge, not from the gates. The next step is the tree at the top: a driven trunk to the slice pins
and leaf clusters that keep the spread near the slice's 63 ps.

Not reached: routing, GDS, views and the whole sign-off run of the top, and flat timing.
