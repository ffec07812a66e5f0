054: top with the new grid, the slices' 150 ps input limit and the hold ECO stage
==================================================================================

The top was built from scan insertion with the scripts of commit ab8f762 (the hold ECO stage of
commit 07635ed and later, read when the stage runs) against the slice of run 053. It carries
every fix since run 048: the grid sized from its current budget (run 052), a buffer at every
port and the mode pins' nets repaired with their constants lifted (commit 4310672), the
library's slew limit in the top SDC (commit 6c116ac), the slices' views limiting each input to
150 ps (runs 051 and 053), repair to 20% inside the slew limit, hold margins of 20 ps at global
route and 25 ps in the shift pass after the tree, and the hold ECO stage.

The run had not finished when this record was written; what follows is what it had reached.

Placement and tree
------------------

Placement ended at +8.2 ps with 38,842 cells. The tree and its three repair passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 048
     - Run 054
   * - Register spread SS / FF, tree as built
     - 92.3 / 50.6 ps
     - 110.6 / 54.1 ps
   * - Worst clock-pin slew at TT
     - 25.1 ps
     - 24.6 ps
   * - Setup at SS after the func pass
     - +10.2 ps (after mbist)
     - -8.4 ps (func), +10.2 ps after mbist
   * - Hold buffers: func / shift / mbist pass
     - 448 in shift
     - 2,342 / 5,430 / 1
   * - Cells after the tree and repair
     - 43,013
     - 48,497

The func pass took setup from -36.8 ps to -7.4 ps in 520 moves and then gained a few tenths
of a picosecond in each ten, so it ran for an hour. The shift pass found 5,158 endpoints under
its 25 ps margin, most of them scan paths between registers whose clocks differ by up to the
spread of 131 ps, and inserted 5,430 buffers; the margin was raised from 10 ps after run 048,
where shift missed by 17.2 ps after routing. The register spread grew by 18 ps at SS against
run 048, which has not been looked into. It costs hold buffers in every mode.

Global route
------------

No overflow. Setup read -77.4 ps at global-route parasitics (-109.3 ps in run 048), and setup
repair stopped at its move limit at -16.3 ps on one search-region path; after the hold repair
and legalization the stage read -9.6 ps (-30.3 ps in run 048) with 48,754 cells. The func hold
repair at 20 ps inserted 248 buffers on 274 endpoints.

Detailed routing
----------------

Detailed routing took 52 minutes on twelve threads (peak 33.6 GB) and ended with no violation::

   pass         1      2      3    ...   last
   violations 21004  3717   2999   ...   11, 0
   route: 0 violations after detailed routing

Run 048's passes read 21,304, 3,712 and 3,087 before it closed, so the denser grid over the
slices and the 7,773 extra hold buffers in the search region cost the router nothing that
shows. Setup read -9.6 ps and hold +11.8 ps at FF at global-route parasitics after routing.

On extracted parasitics, as the ECO stage read them before its swaps, setup was -31.2 ps at SS
(TNS -164.9 ps; the worst path runs from ``u_control.command[0]`` to ``op_kind[0]``) and func
hold -7.3 ps at FF and +22.9 ps at SS. Those are what the ECO stages start from. The run was
stopped during the setup ECO stage, so no hold ECO, GDS or sign-off of this run exists.

