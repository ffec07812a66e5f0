066: repairs at the command and reset boundaries
================================================

Release 1.1 (commit 8684c03, release run 065) had four faults in the RTL at the command and reset
boundaries, and in ``shift`` both resets were timed only by a 5 ns max delay with their hold cut,
for a reason that is not true in that mode. Commits 0965c19 to 0e36318 mend all five together,
and run 066 lays the changed RTL out from synthesis in a new build folder, with
``make slice-views`` and then ``make top-views`` at 12 threads. It is a working run, not a release
run. The slice's RTL, constraints and scripts did not change, and its routed database came out
as in run 065 (14,805 cells, LVT 2,147).

Faults and repairs
------------------

*A scrub step held back every command.* ``acl_scrub`` left ``SCRUB_IDLE`` for ``SCRUB_READ`` on
``start`` and raised ``busy`` before its read had a slot, and ``acl_sequencer`` kept a waiting
command in ``COMMAND_IDLE`` while ``busy`` was high. With ``SCRUB_EN`` set and a key at every
edge, ``ERROR_READ`` and ``BIST_RESULT``, which need no slot, stayed ``BUSY`` until a slot came,
and a ``WRITE`` lost its first slots to the scrub step. A step now begins at the slot of its read.
While it waits for that slot, ``SCRUB_READ`` drops its request and goes back to idle when a
command is waiting or ``SCRUB_EN`` is cleared, and ``busy`` covers only the read's slot to the end
of the step. The second exit came from the same cause: a waiting step took the first slot after
``SCRUB_EN`` was cleared and ran (seen in a scratch simulation on 8684c03 and on 0965c19).

*READY read 1 for one ``pclk`` edge after ``rst_n`` fell.* ``READY`` came from ``u_ready_sync``,
whose flops take the core reset synchronously, so the setup phase at the first ``pclk`` edge after
the fall still saw ``READY`` high, the ``CMD`` write was accepted and then lost in the reset. The
``STATUS`` read and the refusal now take ``READY`` gated by the core reset itself. Because a fall
just before the setup edge can still miss those flops, the access phase refuses a ``CMD`` write,
stops its launch and reads ``READY`` as zero whenever the core reset is low. Those are the only
places where a reset acts at once.

*``presetn`` reached the decision to fire an operation directly.* ``cancel``, which gates the fire
of some 60 operation flops, ``state`` and ``committed``, came from the asynchronous output of the
APB reset's ``clk`` synchronizer, so one slot operation could be taken half cancelled. *``rst_n``
reached the result flops directly* in the same way, through ``present = rst_n & valid_t17``.
Both resets can fall at any phase of a clock, and the repair gives every flop that decides a
one-cycle event a reset that changes only at an edge of its own clock:

.. list-table:: Flops that now take a reset synchronous to their clock
   :header-rows: 1

   * - Reset flop
     - Clock
     - Flops that take the reset from it
   * - ``u_control.control_rst_n``, one flop of the core reset
     - ``clk``
     - every flop of the sequencer (operation flops, command state, ``committed``, ``orphan``,
       counters, ``clear_pending``, ``drain``, results), the scrubber, the BIST controller, the
       error counters and log, the scrub enable synchronizer and the core ends of the crossings
   * - ``u_control.apb_reset_seen_n``, one flop of the APB reset
     - ``clk``
     - ``cancel``, ``orphan``, the error clear, the acceptance of a request and the core ends of the
       crossings (request, acknowledge, idle, UE and CE toggles)
   * - ``u_control.u_apb.core_reset_seen_n``, one flop of the core reset
     - ``pclk``
     - the ``pclk`` ends of the crossings: both synchronizers of the acknowledge and idle, the UE
       and CE synchronizers and their last values, ``launch_pending``, ``request_toggle`` and
       ``busy``
   * - ``u_result.result_reset``, one flop of the core reset at the east edge, active high
     - ``clk``
     - the 25 result flops

A request toggle cleared by the APB reset can reach the core's synchronizer before the reset's
flop does, so the sequencer accepts a request only while that flop is high. After ``rst_n``
falls, ``res_valid`` is low from the second ``clk`` edge (the third when the fall comes too close
to the first edge to be taken there), and the result that leaves at the first edge is whole. The
interface states that edge, and the bench checks it.

The result flops first took the reset from the spine's east reset flop (0965c19), which also
clears the valid pipeline. That flop sits among the slices' reset pins and was clocked from the
search region's tree, 197 ps after the result flops at SS, and its path across the strip into
``res_index[9]`` missed setup after the tree was built (placement parasitics)::

   Startpoint: slice_rst_n$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: res_index[9]$_SDFF_PP0_
                   1051.8 ^ slice_rst_n$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      191.1        1349.3 v place16434/Y (BUFx12f_ASAP7_75t_SL)
                   1846.4   data arrival time
                   1676.3   data required time
                   -170.1   slack (VIOLATED)

The tree stage's repair left it at -34.5 ps, and the run was stopped there. Commit be539e1 gave
the result flops a reset flop of their own at the east edge, which samples the core reset, so
that the long wire is a single path between two flops and the 25 result flops take the reset
from a neighbour. The top was laid out again from synthesis, and the path came back from the
west edge::

   Startpoint: u_control.control_rst_n$_DFF_P_
   Endpoint: res_index[2]$_SDFF_PN0_
                   -123.1   slack (VIOLATED)

Yosys had merged the new flop with the control unit's copy of the same reset, since both take
``rst_core_n`` on the same clock. It had merged the spine's first reset flop into that copy too,
which is harmless, because that flop only feeds the spine's east reset flop. Commit a83549b holds
the result stage's copy active high, which gives it a D input of its own, and the synthesized
netlist keeps ``u_result.result_reset``. The top was stopped at the tree stage and laid out
again from synthesis. This time the flop stood on its own, but the placer had left it at x 212
um, 550 um west of the result flops at x 764 um, and five repeaters carried its output east::

   Startpoint: u_result.result_reset$_DFF_P_
   Endpoint: res_index[4]$_SDFF_PN0_
                   -114.5   slack (VIOLATED)

Commit 0e36318 fixes the flop in res_hit's row beside the result flops at the floorplan, as the
valid, error and tag flops of the last spine stage have been since run 048, and the top was laid
out again from the floorplan.

*The resets in ``shift``.* The reset synchronizers are bypassed in ``test_mode``, so both resets
drive the synchronous resets of every register there, and hold applies. ``acl_top.sdc`` now gives
them the scan I/O input delays (0 and 5 ns from the mean ``clk`` arrival) with their hold timed,
``signoff/acl_top.toml`` has their ``shift`` port rows, and the hold repair covers them. ``func``
and ``mbist`` keep the one-cycle bound with hold cut, since there both resets enter
synchronizers. The outputs ``apb_prdata``, ``apb_pslverr`` and ``irq`` were forced low by a reset
through gates alone, which in ``shift`` made a path from pin to pin that cannot meet 5 ns of scan
I/O at both ends. ``test_mode`` now turns that forcing off.

Tests
-----

Each new test was run against the RTL of 8684c03 with the new bench, and fails there:

* ``slots``: ``ERROR_READ still BUSY 30 pclk cycles after it was accepted, with SCRUB_EN set and a
  key at every edge``, the same for ``BIST_RESULT``, and ``WRITE still BUSY 31 pclk cycles after
  the single slot``. On the repair they finish after 6, 8 and 5 ``pclk`` cycles.
* ``core_reset``: ``ERROR_READ written to CMD with its setup edge 0.01 ns after rst_n fell was not
  refused (apb_pslverr low)``, the same for ``WRITE_RAW``, and ``STATUS read ... returned
  00000002: READY 1 BUSY 0``, at all eight placements of the fall (0.01 to 9.9 ns before the
  ``pclk`` edge).
* ``scrub`` (run against 0965c19): ``CE 1 UE 0 from slots given after SCRUB_EN was cleared,
  expected no scrub step``.

The bench's core reset expects the result due at the first edge after ``rst_n`` falls and no
``res_valid`` from the second. The faults of ``cancel`` and ``present`` are races that no
zero-delay simulation shows; the ports show only the new result edge. On commit a83549b every
run of the bench passes (``PASS bench 16 of 16``, 0.96875 results a cycle, latency 18, BIST
2,726 cycles). On b9b18ef the mutants check passed with the one survivor of the test note
(mutant 100, equivalent at the ports) and coverage passed (100% of lines, 98.7% of branches).
The four-state simulation and its failing case pass on 0965c19, and ``signoff run --early`` on
the top's netlist of 0965c19 passes the constraint checks with the new reset constraints.
``.ci/run`` from a clean clone with an empty HOME passed on a83549b, with the mutants and coverage
checks of both levels (the same survivors as the test note: mutant 15 of the slice and 100 of
the top).

Layout
------

The slice's sign-off passes on this run's slice (``SIGNOFF PASS acl_slice: 29 passed``, with
the bench of commit 0e36318), with the figures of run 065: setup +5.0 ps at SS, hold +3.8 ps at
FF, 14,805 cells.

The top of commit 0e36318 was stopped in its tree stage's repair when the working session ended,
so it has no routed figures. At the built tree, before repair, on placement parasitics at SS::

   u_search.word_enable_t9[1]$_DFF_P_/D     1736.3 1872.2 -135.9 (VIOLATED)
   u_slice3/rst_n (acl_slice)               1673.2 1711.2  -38.0 (VIOLATED)
   res_index[4]$_SDFF_PN0_/D                1809.5 1553.7  255.8 (MET)
   u_result.result_reset$_DFF_P_/D          1736.2 1692.2   44.0 (MET)

The result flops now keep 255.8 ps, and the reset flop beside them 44.0 ps on its path from the
synchronizer on the spine. The worst paths are those that the tree stage's repair and the ECOs
close in every earlier run (search region, slice reset pins). When the run was stopped, the tree
stage's setup repair had brought the worst path to -32.7 ps (``word_enable_t9[1]``) and had not
yet reached its hold repair. The top had 41,050 cells at the
built tree, and its scan chains hold 579 to 580 flops (limit 600).

.. list-table:: Run 065 against run 066
   :header-rows: 1

   * - Figure
     - Run 065 (release 1.1)
     - Run 066
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - top scan chains
     - 578 to 579 flops
     - 579 to 580 flops
   * - top, worst path into the result flops at the built tree
     - not recorded
     - +255.8 ps (-170.1 ps with the spine's reset flop, -123.1 and -114.5 ps in the two attempts
       between)

Not run
-------

The top was not routed, so none of its sign-off, flat timing, the slice budgets check, the scan
simulation of the routed netlists or the floorplan targets on the final database ran on the
repair, and the hold of both resets in ``shift`` at every register is not yet measured. The DRC
``tool:`` row of the top was not tried again, since that needs the top's final GDS. Release 1.2
is to be cut by one ``make signoff`` of a commit with these repairs from a clean checkout.
