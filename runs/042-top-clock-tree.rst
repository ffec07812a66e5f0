042: top clock tree
===================

The clock tree stage of run 040 was brought up on the placed top, with the four slices seen
through the views of the routed slice (run 041). These trials ran in a scratch build folder on
the placement of run 031's scripts with the slice views of run 041. The run in the project's
build folder then used the choices below.

Bring-up
--------

* ``insert_buffer`` without a name stopped OpenROAD (``odb::_dbBlock::makeNewName``, signal 11)
  and the names it does give carry a number, so the clock port buffer is found by prefix and
  the input pin buffers are named.
* Synthesis leaves no buffer at the top's input pins, so the stage puts a BUFx2 at each of the
  183 inputs but the two clocks.
* The tree builder balanced the register tree against the slices' insertion delay, which their
  Liberty gives (max_clock_tree_path 277 ps at SS), with 77 delay buffers, 13 of them in a row
  at the root. The search-macro subtrees could then find no tree buffer to hang on until the
  delay buffers counted as taps.

Insertion and skew
------------------

The registers of the top are clocked about 700 to 850 ps after the port at SS. The worst path
after the tree, before repair, launches from a register behind a clock gate, which the builder
puts on the tree of the slices, and captures at an ungated one 150 ps earlier:

::

   u_maint.u_staging.g_beat[0].u_gate.u_icg/CLK   742.7 ps at SS
   boundary_staging[4]$_DFF_P_/CLK                851.8 ps
   u_search.g_field[1].u_field.path[0][5]$_DFF_P_/CLK   700.1 ps (capture, next cycle)
   slack -120.1 ps, 77 endpoints, TNS -2152.7 ps

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS after the tree (ps)
     - TNS (ps)
   * - search macros 40 ps ahead of their launch flops at FF
     - -171.3
     - -2701.9
   * - no advance at the top, four tap choices per field
     - -120.1
     - -2152.7
   * - as above, each gate joined to the tree net nearest its target
     - -229.0
     - -8087.1
   * - as above, nets of at most 24 loads
     - -218.5
     - -5136.1
   * - ``-balance_levels``
     - -120.1 (the option is obsolete)
     - -2152.7

The first row is the write-data path from the staging register, behind its gate, into a
level-3 macro: with 40 ps of advance the macro was clocked about 75 ps ahead at SS. The top's
search macros now take no advance, and their input hold is left to hold repair. Hanging the
gates again by hand put several of them on long upper nets of the tree, with edges of 300 to
350 ps at the gate, so it was dropped.

Open
----

Run 044 measured the whole tree: the register arrivals spread over 181 ps at SS and 154 ps at
FF, while at FF the gated registers sit on average 9 ps ahead of the ungated ones, so the spread
is the tree's, not the gates' alone. The slices' clock pins see a 224 ps edge at TT. The plan's trunk along the spine
is not built either: the builder's tree stands in for it. The setup repair after the tree printed
nothing past its first iteration for over ten minutes; run 044 shows that it was slow, not stuck.
