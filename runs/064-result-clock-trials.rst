064: trials of the result registers' clock
==========================================

Release run 063 missed the port skew limit at FF on one result register. Run 064 found the
cause and tried three changes to the top's clock tree stage, each run from run 063's placed
database (``place.odb``) in a scratch folder up to the built tree (``cts_tree.odb``) and then
stopped. The clock arrival at every register was read at SS and at FF, each in a session of its
own on placement estimates, with the same measure as sign-off's port skew: the midpoint of the
early and late arrival, against the mean of all the top's registers. Run 063's own tree and its
routed database were read the same way for reference.

Cause
-----

The tree pads every subtree (the search region, the slice lines and the spine leaves) with delay
buffers until its registers reach a common target on the mean of SS and FF. It counts the
buffers with the delay of the first one, measured ahead of the search region's tree::

   cts: a delay buffer adds 29.6 ps
   cts: search_region at 713.8 ps for a target of 740.0, 27 delay buffers
   cts: spine_clock_leaf_11 at 711.9 ps for a target of 740.0, 24 delay buffers
   cts: spine_clock_leaf_25 at 729.6 ps for a target of 740.0, 4 delay buffers
   cts: spine_clock_leaf_26 at 740.6 ps for a target of 740.0, 5 delay buffers

A buffer that drives another buffer adds 16.1 to 17.5 ps, so four passes leave a subtree up to
28 ps short, and by how much depends on where the rounding falls. The search region, with the
key registers, came 26 ps short, and the three leaves of the result registers between 10 ps
short and on target. The
padding is not sized at SS, as run 063's record first assumed.

.. list-table:: Result registers against the mean of all registers (ps, least to most)
   :header-rows: 1

   * - Database
     - SS
     - FF
   * - run 063, built tree, placement estimates
     - -11.3 to +3.8
     - +31.6 to +39.0
   * - run 063, routed, extracted (as sign-off)
     - -1.9 to +14.9
     - +42.2 to +50.4
   * - trial C, built tree, placement estimates
     - -38.6 to -30.6
     - +17.2 to +21.7

Routing and extraction moved the result registers 9.4 to 11.4 ps later against the mean at both
corners. Their spread between SS and FF, about 50 ps, comes from the trunk's wire, which does
not slow from FF to SS as the buffers of the search region's tree do. With the limit at 44.4 ps
on either side, the result registers fit only when their mean over SS and FF sits near the mean
of all registers.

Trials
------

A. Each subtree counted with the delay that its own buffers added in the pass before (commit
40f29a7). Every subtree then ended within 8 ps of the target in four passes. But the search
region moved 32 ps later, as did the spine flops that launch the lookup inputs into the slices
(``spine_clock_leaf_7``, from 715.8 to 748.0 ps). On the buffers' ratio of SS to FF delay that
is about 40 ps later at SS (estimated, not timed) for the lookup inputs, against the 680 ps
budget that release 1.1 derived on the tree as it was (664.3 ps in run 063). A release run of this commit was stopped in the slice's placement.

B. The result leaves kept apart from the common target and padded to the key registers' mean
arrival less 10 ps, with the delay of one buffer measured at a result leaf (17.4 ps). The key
registers read 715.3 ps at that point, but 732.2 ps in the finished tree: the APB clock and the
search macro subtrees, which hang on the search region's tree later in the stage, load it. The
result registers came 44 to 52 ps ahead of the mean at SS and 3 to 8 ps after it at FF.

C. As B, with the result leaves padded at the end of the stage (commit c5bb305). The rest of the
tree is built as in run 063 (the search region again at 713.8 ps with 27 buffers). ::

   cts: 25 result registers on 3 spine leaves
   cts: 116 key registers at 732.2 ps, a delay buffer ahead of a result leaf adds 17.4 ps
   cts: spine_clock_leaf_24 at 735.7 ps for a target of 732.2, 3 delay buffers
   cts: spine_clock_leaf_25 at 734.7 ps for a target of 732.2, 3 delay buffers
   cts: spine_clock_leaf_26 at 729.7 ps for a target of 732.2, 3 delay buffers

The key registers sit within 2 ps of the mean of all registers at both corners. With the 10 ps
that routing added in run 063, trial C should put the result registers 20 to 28 ps ahead of the
mean at SS and 28 to 33 ps after it at FF, inside the 44.4 ps limit by about 11 ps at FF.

The result registers are then clocked earlier than in run 063, by about 30 ps at SS. The paths
into them with the least setup slack in run 063 all come from the core reset synchronizer
(``u_core_reset.stage2``) through a buffer with 15 loads, at +16.9 ps at SS, so the repair after
the tree has to take them on; the functional paths into them had 132 ps or more. The next
release run is built from commit c5bb305.
