Tannate-ACL integration notes
=============================

Tannate-ACL is delivered as one hard block, ``acl_top``, which contains its four slices and all 40 SRAM macros. It
fills the strip between two match-action stages, takes keys on its west edge and sends results to the action stage
on its east edge. Its ports, registers and commands are specified in *Tannate-ACL interface*, and its design in
*Tannate-ACL specification*.

Hand-off
--------

``make views`` writes the hand-off files of both levels from their final databases into ``build/acl_top/views``
and ``build/acl_slice/views``. ``make slice-views`` and ``make top-views`` build one level, and ``make signoff``
builds both before it runs sign-off on them. The files are written again when the database, the constraints or
the flow scripts change, or when one of them is missing. The GDS is a copy of the final stage's own file, which
sign-off reads, and the top's holds the slices merged in. The netlist is a copy of the one that the final stage
writes.

Chip integration needs the top's files. The top's netlist holds the slices as four instances of ``acl_slice``
(``u_slice0`` to ``u_slice3``), and the slice's LEF, Liberty and GDS are the views with which the top was built and
signed off, so the slice's files come with them. To time the block flat, read both netlists, link ``acl_top``, read
the top's SPEF of the corner, and then the slice's once for each instance with ``-path``.

The slice's views hold for the budgets of *Tannate-ACL slice budgets*: a level built around ``acl_slice`` must
bring each lookup and maintenance input to its pin between 30 and 680 ps after the slice's registers are clocked,
load each output with at most 32 fF (45 fF on ``scan_out``), and take at most 600 ps after it. The views are
written after the threshold-voltage recovery stage, which takes LVT cells back to RVT where every mode keeps its
margins at SS, FF and TT, so they carry the final cells.

Each timing model is written in ``func`` at one corner (SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at
0.77 V and 0 C), with the clock tree propagated on the extracted parasitics. Output delays are tables against
the load. Setup and hold of each input are single values, characterized at the input edge that the level's
constraints set. For the slice this is 150 ps, and the model gives it to every input but ``clk`` as its
``max_transition``, which the top repairs to. The hold checks of the slice's lookup, maintenance and reset inputs
are raised to the earliest arrival of its budgets, so they are stricter than the slice's logic needs. The top's constraints set no input edge once the port drivers are
left out, so its checks hold for an ideal edge.

Each output arc of a model is the late one: OpenSTA's ``write_timing_model`` times the path as a late path, with
the larger of each pin's rise and fall capacitance and the slower edges, and leaves out the level's derates (a
model written with them removed is the same to the last digit). A Liberty table holds one value, so the model
has no early arc. On the routed slice of run 058 at SS (whose views run 060 rebuilt the same), the model gives
``clk`` to ``mt_rdata[17]`` 376.8 ps falling and 386.4 ps rising at 0.72 fF, where the same path alone in the
slice takes 355.1 ps falling as an early path without derate (337.3 ps with the 0.95 early derate), and 343 ps
without derate in flat timing, in the top's clock and load. A hold check read against the slice's model
therefore sees that output change up to about 9% later than it does; the top's model is written the same way,
and its own gap has not been measured. The top's hold repair takes the slices' arcs at 0.76 for this reason (0.84 left hold at SS 3.5 ps short in flat timing of run 062)
(against the 0.95 early derate elsewhere), and flat timing, not the top's sign-off run, is the hold check across
the slice boundary. Chip integration that times hold against ``acl_top``'s model needs the same allowance on its
output arcs.

The kit has one OpenRCX rule set. The SPEF of each corner is extracted in that corner's own session, but the three
files hold the same values, so wire resistance and capacitance are the same at every corner.

The SDC of each mode is written by OpenSTA from the level's constraints in ``constraints/``, read in that mode
with the clock tree built. Port budgets count from the clock as it arrives at the registers, so each port delay
in the written file refers to the clock pin of the register whose arrival at TT is nearest the mean of all of
them. Unlike the committed constraints, the written files need no mode variable and no Tcl procedures, but they
name instances of this layout and hold for it only.

.. list-table:: Hand-off files
   :header-rows: 1

   * - File
     - Target
     - Checked by
     - Leaves out
   * - ``acl_slice.gds``
     - ``slice-views``
     - DRC and LVS in the slice's sign-off run, and in the top's, which merges it and checks that it is the GDS
       that passed at the slice level
     - metal fill
   * - ``acl_slice.lef``
     - ``slice-views``
     - the top's flow, which places and routes around it, and the top's sign-off run (its pins against the
       Liberty and the RTL, the slices inside the die)
     - everything inside the outline, because M1 to M6 are obstructed over the whole slice (the top routes over
       it on M7)
   * - ``acl_slice.v``
     - ``slice-views``
     - no check reads this file. The sign-off runs and flat timing read sign-off's own export of the same
       database.
     - fill cells and supply pins
   * - ``acl_slice_SS.lib``, ``acl_slice_TT.lib``, ``acl_slice_FF.lib``
     - ``slice-views``
     - the top's flow, which balances each slice's clock pin against the insertion delay of the SS and FF
       models, and the top's sign-off run, which times the top with them in every mode and checks their pins
       and corners. Flat timing does not read them.
     - checks at any input edge but 150 ps, checks on ``test_mode``, ``mbist_mode``, ``scan_en`` and
       ``scan_in``, which ``func`` holds constant, power tables, and supply pins (``VDD`` and ``VSS`` appear as
       ordinary inputs)
   * - ``acl_slice_SS.spef``, ``acl_slice_TT.spef``, ``acl_slice_FF.spef``
     - ``slice-views``
     - no check reads these files. Flat timing (``make check-flat-timing``, every mode at SS and FF) reads
       sign-off's own extraction of the same database with the same rule file.
     - any change of the wires with the corner
   * - ``acl_slice_func.sdc``, ``acl_slice_shift.sdc``, ``acl_slice_mbist.sdc``
     - ``slice-views``
     - no check reads these files. The slice's sign-off run reads the constraints that they are written from.
     - budgets that follow a changed layout, because each port delay names one register of this one
   * - ``acl_top.gds``
     - ``top-views``
     - DRC and LVS in the top's sign-off run
     - metal fill
   * - ``acl_top.lef``
     - ``top-views``
     - no check reads this file. The top's sign-off run checks the layout that it abstracts.
     - everything inside the outline, because every metal layer is obstructed over the whole block
   * - ``acl_top.v``
     - ``top-views``
     - no check reads this file. The top's sign-off run and flat timing read sign-off's own export of the same
       database.
     - fill cells, supply pins, and the slices' contents, which are in ``acl_slice.v``
   * - ``acl_top_SS.lib``, ``acl_top_TT.lib``, ``acl_top_FF.lib``
     - ``top-views``
     - no check reads these files. The top's sign-off run times the layout that they model.
     - checks at any input edge but an ideal one, checks on the test ports, which ``func`` holds constant, power
       tables, and supply pins (``VDD`` and ``VSS`` appear as ordinary inputs)
   * - ``acl_top_SS.spef``, ``acl_top_TT.spef``, ``acl_top_FF.spef``
     - ``top-views``
     - no check reads these files. The top's sign-off run extracts the same database with the same rule file.
     - any change of the wires with the corner, and the slices' wires, which are in the slice's files
   * - ``acl_top_func.sdc``, ``acl_top_shift.sdc``, ``acl_top_mbist.sdc``
     - ``top-views``
     - no check reads these files. The top's sign-off run and flat timing read the constraints that they are
       written from.
     - budgets that follow a changed layout, because each port delay names one register of this one

The SRAM macros are the kit's ``fakeram7_64x256`` and ``fakeram_256x128``, and their own views come from the kit.
Their timing views are typical only and are derated by 10% in sign-off, so the figures of the paths through them are
estimates. Each macro's BIST result, the chain lengths and the timing in each mode of the delivered design are given
in the test note that comes with the hand-off.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``clk``, ``rst_n``, ``key_valid``, ``key_data``, ``key_tag``, ``pclk``, ``presetn``, the ``apb_*`` ports,
       ``irq``, ``test_mode``, ``mbist_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - ``res_valid``, ``res_hit``, ``res_index``, ``res_tag``, ``res_error``
   * - north, south
     - none

The order of the pins along the west and east edges, and of the slice pins along the spine, is fixed by the flow.
The floorplan script writes it into the hand-off LEF of each level, which is the reference for it.

Keys and results
----------------

The block takes a key in any cycle and never stalls. The parser in front of it must leave at least one cycle
without ``key_valid`` in every 32, because table writes and the background scrub run only in those cycles. Without
them, commands and scrubbing wait, while lookups go on. A result whose ``res_error`` is high met an uncorrectable
error, and its other bits are not to be trusted.

Clocks and constraints
----------------------

.. list-table:: Constraints by mode
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Constants
     - Port delays
   * - ``func``
     - 888.8 ps
     - 10 ns, asynchronous to ``clk``
     - ``test_mode`` 0, ``mbist_mode`` 0, ``scan_en`` 0
     - keys 400 ps in, results 355 ps out, APB and ``irq`` 5 ns
   * - ``mbist``
     - 888.8 ps
     - 10 ns, asynchronous to ``clk``
     - ``test_mode`` 0, ``mbist_mode`` 1, ``scan_en`` 0
     - as in ``func``
   * - ``shift``
     - 10 ns
     - 10 ns, reaching only the clock multiplexer
     - ``test_mode`` 1, ``mbist_mode`` 0
     - 5 ns on the scan, key, result, APB, ``irq``, ``rst_n`` and ``presetn`` ports

Key and result delays count from the mean arrival of ``clk`` at the block's registers, and APB and ``irq`` delays
from that of ``pclk``, so the block's clock insertion delay is the integrator's to balance against the stages on
either side. The result flops at the east edge are balanced with the rest of the tree and stay within the 44.4 ps
port skew limit of that mean at every corner. They are not clocked from an early tap, as the plan first had it
(*Design review*, S2). Ports are timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. Setup is checked with
27 ps of uncertainty and hold with 8 ps, both with 5% OCV.

In ``func`` and ``mbist`` both resets assert asynchronously and leave through the block's synchronizers, so they
are only bounded to one ``clk`` period at every register and have no hold check. In ``shift`` the synchronizers are
bypassed and both resets drive the synchronous resets of the registers, so the tester drives them like any other
scan input, from 0 to 5 ns after the mean ``clk`` arrival, and they are timed for setup and hold at every register.

In ``shift``, ``scan_en`` has no constant, because capture runs with ``scan_en`` low on the same 10 ns ``clk``. The
shift constraints therefore time the shift and the capture paths together. The APB registers run from ``clk`` in
this mode, and the paths between them and the core are timed as ordinary paths. In ``func`` and ``mbist``,
``clk`` and ``pclk`` are asynchronous clock groups, and the crossings between them go through the block's
synchronizers.

Resets
------

Both resets are active low, asserted asynchronously and released through synchronizers inside the block. Their
minimum lengths and what each one does alone are given in *Tannate-ACL interface*, section "Resets". At power-up
the sequence is as follows.

1. Start both clocks and hold ``rst_n`` and ``presetn`` low for at least their minimum length.
2. Set ``test_mode`` and ``mbist_mode`` while both resets are still low.
3. Release the resets, in either order.
4. Wait for ``READY`` in ``STATUS`` before the first command.
5. Run ``CLEAR`` and load the tables, because the memories power up holding arbitrary words.
6. Clear the counters and the log with ``ERROR_READ`` and ``CLR``, and then ``IRQ_STATUS``, because the boundary
   checker counts the registers' power-up contents.

Neither reset changes the tables, and a later reset alone needs no reload.

Test modes
----------

``test_mode`` and ``mbist_mode`` are static. They change only while both resets are asserted, and the clock period
is changed at the same time. To enter scan, assert both resets, set ``test_mode`` to 1 and run ``clk`` at 10 ns. In
this mode the reset synchronizers are bypassed, the APB registers run from ``clk``, and ``scan_en`` is free (1 to
shift, 0 to capture). To leave, assert both resets, set ``test_mode`` to 0, return ``clk`` to 888.8 ps, hold the resets
for their minimum length, release them and load the tables again.

.. list-table:: Scan ports
   :header-rows: 1

   * - Ports
     - Chains of
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - ``acl_top``
   * - ``scan_in[12 + 8s]`` to ``scan_in[19 + 8s]``, and the same ``scan_out`` bits
     - slice s, for s from 0 to 3

Scan shifts at 100 MHz, and each chain inverts at every flop (*Tannate-ACL interface*, section "Modes"). The
flops of the reset synchronizers are not on any chain.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 40 macros at once at the functional clock.

1. Assert both resets, set ``mbist_mode`` to 1 with ``test_mode`` at 0, release the resets and wait for ``READY``.
2. Write ``CMD`` with ``OP`` set to ``BIST_START``.
3. Poll ``STATUS`` until ``BIST_DONE`` is 1. ``BIST_FAIL`` then tells whether any macro failed.
4. For each macro, write ``CMD`` with ``OP`` set to ``BIST_RESULT`` and the macro's ``KIND``, ``FIELD``, ``SLICE``
   and ``WORD``, wait for ``BUSY`` to fall, and read ``RDATA0``. Bit 8 is set if the macro failed, and bits 7 to 0
   give its first failing address.
5. Assert both resets, set ``mbist_mode`` to 0, release the resets, wait for ``READY``, and load the tables again.

.. list-table:: Macros named by ``BIST_RESULT``
   :header-rows: 1

   * - Macros
     - ``KIND``
     - ``FIELD``
     - ``SLICE``
     - ``WORD``
     - Count
   * - bitmap
     - 0
     - 0 to 3
     - 0 to 3
     - 0 or 1
     - 32
   * - level 3
     - 1
     - 0 to 3
     - not used
     - not used
     - 4
   * - level 4
     - 2
     - 0 to 3
     - not used
     - not used
     - 4

Keys are ignored in ``mbist_mode`` and give no result.

Power
-----

The top carries a mesh on M8 and M9 and takes its supply at bump sites on M9. The block's static IR drop, at most
2% per rail, is computed on the assumption that chip integration provides bumps for each rail at a 50 um pitch
over the whole block, about 15 by 4 sites a rail, and that each bump feeds the mesh at points spread under a 16 um
pad. Each SRAM macro is taken at 3 mW. With a single feed point per bump the top's drop reads 1.5 to 2.2% against
its share of 1.5%. A chip that feeds the block differently must check the drop again.

Software
--------

Software owns the contents of the tables and keeps a copy of them. Its duties are these.

* Load the tables after power-up, after scan and after BIST. Boundaries are written sorted, unused ones at the
  field's largest value, and memory boundaries of fields 2 and 3 with their upper bits zero. After each such load,
  clear the counters and the log with ``ERROR_READ`` and ``CLR``, and then ``IRQ_STATUS``, because the boundary
  checker has counted the registers' contents from before the load.
* Keep each summary bit at 1 whenever the bitmap word it stands for has any rule bit set in that interval. A
  summary bit of 0 over such a word hides its rules.
* Give the rules of highest priority the lowest numbers, since the lowest matching number wins.
* Order table writes so that each step leaves a valid table. A lookup sees each word whole, but a change that spans
  several words is not atomic. A new rule gets its summary bits first and then its bitmap bits. A rule is removed by
  clearing its bitmap bits in one field first, and summary bits over words that have become empty are cleared last.
* Issue one command at a time. A ``CMD`` write while ``BUSY`` is high or ``READY`` is low is refused with
  ``apb_pslverr``, as is a ``WDATA`` write while ``BUSY`` is high.
* After ``rst_n``, treat a write or clear that had not set ``DONE`` as not done. Its word may already hold the new
  value, so read it back or write it again.
* Set ``SCRUB_EN`` and enable the ``UE`` and ``CE`` interrupts. On ``UE``, read the first uncorrectable location
  with ``ERROR_READ``, write that word again from the copy, and clear the counters and the log with the ``CLR``
  bit of ``ERROR_READ``.
