047: top routing, first attempt
===============================

The top of run 046 went on to routing with the scripts of commit b0e71c1.

Global route
------------

Global routing ended without overflow after its extra iterations (18.4% of the derated
tracks in use over the die). Setup at global-route parasitics read -105.3 ps at SS, against
-13.4 ps after the last repair pass at placement parasitics. Repair at global route moved fast
for 570 moves and then made about six a minute on one endpoint, so it now stops after 600 moves
at the top. It left -63.4 ps on 27 endpoints (TNS -1,068 ps), all of them result flops at the
east edge fed from the core reset synchronizer in the search region:

::

   u_core_reset.stage2/CLK          1038.4 ps at SS (search region, x < 190 um)
   u_core_reset.stage2/QN           1091.3
   ... eight buffers along the spine
   res_error/D                      1743.6
   slack                             -63.4 (res_index[2] -60.9, res_index[8] -59.6)

The result register (``acl_result``) takes ``rst_core_n`` straight from the synchronizer, on
purpose, so that no result leaves after the reset is asserted, and the reset must therefore
cross 750 um of the strip in one cycle, with 5% OCV on the two clock paths, which share only the
port buffer. A pipelined copy, as the slices get, would let results leave after the reset. A
second synchronizer of ``rst_n`` at the east edge for the result register keeps the behaviour,
since its reset asserts at once and a release one cycle apart from the rest is hidden behind the
18-cycle latency. Placing the synchronizer at the middle of the strip would serve too. Neither
was tried in this run.

Detailed route
--------------

The first pass of detailed routing ended with 22,446 violations after 24 minutes on six
threads, most of them on M2 (5,778 end-of-line keep-outs, 2,377 shorts and 2,436 rechecks):

::

   Viol/Layer      M2     M3     M4     M5
   Short         2377    759    510    110
   eolKeepOut    5778   1136   1100    225
   Metal Spacing  663   1208    466    133

The second pass took about 45 minutes and brought the count down to 4,145, the third to 3,382 in
about 25 minutes, and the fourth to 112 in 13 minutes (53 of them on M2). The run was stopped a
minute into the fifth pass, at 82 violations, so the top has no routed database, GDS or sign-off
run yet. An earlier version of this record gave 3,382 as the last count: the log holds the
fourth pass too. The router was converging, and the violations gathered where the cells are: the
search region's logic sits in the band between its two rows of search macros, 48,059 cells after
the tree, of which 976 are hold buffers in func, 6,704 hold buffers of the shift pass and about
450 clock delay buffers. We took both hold passes to pay for the OCV on the long unshared clock
paths of run 046. Run 048 found the shift pass's cause elsewhere, in the APB registers' clock in
scan test.

A placement of the same top at a bin density of 0.45 instead of 0.60, in a scratch folder,
looked the same (the band is full either way) and met timing with +1.9 ps at placement, so the
density target is not what crowds M2.

Next
----

* A reset synchronizer for the result register at the east edge, or the synchronizer at the
  middle of the strip.
* A tree whose shared part runs to the middle of the strip before it splits, so that the
  search region, the spine and the slices share most of their clock paths: the OCV on the
  unshared part costs setup across the spine and the shift pass's hold buffers.
* Fewer cells in the search region's band: the hold buffers go with the tree above, and more
  of M2 could be kept free for the detailed router there.
