074: the APB launch race, and the release run of release 1.3
============================================================

Fault
-----

In release 1.2 (commit fb3cef3) a ``CMD`` write that ``rst_n`` met a few tens of ps before its
access edge could finish without reaching the core. The launch was

.. code-block:: systemverilog

   assign launch = write_enable & (register_index == REG_CMD) & rst_core_in_apb_n;

where ``rst_core_in_apb_n`` is the output of the core reset's ``pclk`` synchronizer, which falls at
once with ``rst_n``. The launch drove the D inputs of ``busy`` and ``launch_pending``, the enable
of the command word's clock gate and the clear of ``bist_done`` and ``bist_fail``, each through a
path of its own, and the access phase also raised ``apb_pslverr`` from the same signal. A fall
inside the spread of those paths was taken by some flops and missed by others. With ``busy`` set
and ``launch_pending`` clear, ``complete`` was true at the next edge, since the request toggle never
moved: ``DONE`` was set, and ``RSTATUS`` and ``RDATA`` were loaded from the reset core. A
``BIST_START`` could end with ``BIST_DONE`` 1 and ``BIST_FAIL`` 0, or have both bits, or one,
cleared by a write that ``apb_pslverr`` had refused.

The combinational term had come in with run 066, to refuse a write whose setup edge came just
after a fall that the refusal flop missed (runs/066-reset-repairs.rst). It moved the race from the
setup edge, where one flop took it, to the access edge, where five did.

Repair
------

Commit be7df05 makes the refusal flop the one decision. ``refused`` samples the refusal at the
setup edge, and the refusal still contains the live core reset through ``READY``. ``apb_pslverr``
comes from ``refused`` alone, the write enable is a plain write access flop gated by it, and the
launch has no reset term:

.. code-block:: systemverilog

   assign apb_pslverr = refused & port_live;
   assign write_enable = write_access & ~refused & apb_psel & apb_penable & apb_pwrite;
   assign launch = write_enable & (register_index == REG_CMD);

A fall after the setup edge lets the write go ahead with ``apb_pslverr`` low, and
``core_reset_seen_n`` clears ``busy``, ``launch_pending`` and the request toggle at the next edge
or the one after, before the acknowledge can return, so the command is dropped whole. At the setup
edge itself ``refused`` and ``core_reset_seen_n`` can take a fall apart. Either way the ending is
whole: refused with nothing changed, or accepted with ``busy`` held clear and the BIST bits
cleared, which is the accepted ending. *Tannate-ACL interface*, section "Resets", now states that
a ``CMD`` write is decided at its setup edge. There is no window between ``apb_pslverr`` and the
decision, so no constraint bounds one.

The same fault was looked for at the other resets by reading the RTL. The APB reset's ``pclk``
synchronizer output also reaches many flops at once (396 endpoints on the synthesized top), but it
resets every one of them at the next edge while ``presetn`` stays low, so no split state survives
in the APB registers. The request toggle can still move at the edge of the fall only for a command
launched the edge before, which the core then cancels or completes through its own flop of the
APB reset, as the interface says. The ``clk`` side takes both resets
through one flop each since run 066. The raw core reset in ``clk`` still reaches the search and
maintenance pipeline flops (``valid``, ``bus_valid``, ``level4_write`` and the like), where a fall
near an edge decides whether a slot operation in flight goes on for one more cycle. The interface
already leaves such a write landed or not, and no flop there is left set after the next edge;
this was read, not simulated.

Test
----

``make check-reset-race`` simulates ``acl_apb`` with both ``pclk`` reset synchronizers as a Yosys
gate netlist, with a delay on every gate, flop and latch in nine delay sets, against a behavioural
core (*Tannate-ACL test note*, "Core reset at a command write"). It sweeps ``rst_n`` in 1 ps steps
around the setup edge (60 ps after to 400 ps before) and the access edge (60 ps after to 200 ps
before) for ``READ``, ``WRITE`` and ``BIST_START``.

.. list-table::
   :header-rows: 1

   * - ``acl_apb`` of
     - Result, nine delay sets of 2,166 trials
   * - fb3cef3 (release 1.2)
     - FAIL in every set: 40, 76, 85, 60, 62, 48, 59, 76 and 42 failing trials, all at the access
       edge; in set 0 a fall 71 to 80 ps before it (to 90 ps for ``BIST_START``)
   * - be7df05
     - PASS in every set; the refusal is taken from 121 ps (set 0) to about 190 ps before the
       setup edge, and every write met at the access edge is accepted and dropped

Lines from set 0 on fb3cef3::

   FAIL set 0 edge E command READ d 71 pslverr 1 IRQ_STATUS 00000004 RSTATUS 00000000 STATUS 0000000e RDATA0 00000000
   FAIL set 0 edge E command BIST_START d 71 pslverr 1 IRQ_STATUS 00000004 RSTATUS 00000001 STATUS 00000006 RDATA0 da7a015a
   FAIL set 0 edge E command BIST_START d 90 pslverr 1 IRQ_STATUS 00000000 RSTATUS 00000001 STATUS 00000002 RDATA0 da7a015a

On fb3cef3 the sweep around the setup edge also never ends accepted, since the access phase
refused every write there, and the check reports that too. ``make check-reset-race-fails`` puts
the raw reset back into the launch of the new RTL and fails in every set.

On the synthesized top of be7df05, OpenSTA's ``get_fanout -endpoints_only`` from the output of
``u_core_reset_in_apb.stage2`` ends at four points: ``core_reset_seen_n``, ``refused``,
``read_data[1]`` and the port ``apb_prdata[1]`` (the ``READY`` bit). This was a scratch probe and
is not a project check.

The top's bench passes on be7df05 (16 of 16), and its mutants and coverage pass with the one
survivor of the test note, now numbered 101.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of be7df05 with 12 threads a stage,
from 16:07 to 20:51 (4 h 44 min). The slice's stages had been built from the RTL in the same
empty build folder just before, by ``make slice-views`` (56 min), from a working tree whose only
change was ``rtl/acl_apb.sv``, which the slice does not read. The release run synthesized the
slice again under the new RTL stamp, to the same netlist, so its later stages were kept. The top
was laid out from synthesis. The clone's folder had no locked copy beside it when the slice's
sign-off ran, so its ``lock`` check did not apply. A link to the locked copy was then made beside
the clone, outside the repository. The slice's ``lock`` passed in a run of its own on that
checkout, and the top's sign-off compared the lock and passed it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (27 passed): setup +5.0 ps at SS, hold +3.8 ps at FF, 14,805 cells,
       power 55.13 mW, IR 0.27% / 0.23%
   * - ``acl_top`` sign-off
     - SIGNOFF FAIL (27 passed; failed ``slack``, open ``drc``): setup +5.1 ps at SS, hold
       -5.7 ps at FF in every mode on three slice inputs, +4.4 ps at SS (``shift``); port skew
       31.8 ps at SS and 26.7 ps at FF against 44.4 ps; worst slew 299.8 ps against 320 ps;
       IR 1.08% / 1.10%; power 289.46 mW; 44,865 cells, LVT 5,846, SLVT 2.1%; drc 7,871 M4.W.3
       and 20 M4.S.2 markers (the ``tool:`` row)
   * - flat timing
     - pass in every mode at SS and FF: setup +5.0 ps at SS, hold +3.4 ps at SS (``shift``) and
       +3.8 ps at FF
   * - slice budgets (``make check-budgets``)
     - FAIL: ``u_slice2/scan_in[7]`` arrives 36.8 ps after the slice's registers are clocked in
       ``shift`` at FF, against its earliest budget of 50 ps; every other pin is inside
   * - reset race, four-state, scan shift and capture of both routed netlists, floorplan, scan
       and SLVT targets, and every failing case
     - pass; chains 311 to 312 and 579 to 580, BIST 2,725 cycles, latency 18

The top's hold miss::

   fail hold/func/FF: -0.005675 ns (at least 0), lk_word_en[2]$_DFF_P_/QN to u_slice1/lk_word_en[0];
     3 of 15354 endpoints miss, by 0.01502 ns in all

The hold ECO's ``func`` pass inserted 233 buffers and read +6.0 ps with global-route parasitics
on the 446 nets that it changed. After the full route at the end of the stage the extracted
figure was -5.7 ps (``eco_hold: mbist worst hold -5.7 ps at SS and FF after``), on the spine's
nets into the slices. The same stage gave +2.5 ps in run 069. The later stages do not repair
hold, and the ``vt`` stage kept the figure. The three checks are the slice views' input hold
checks, which are raised to the budgets' earliest arrival; flat timing, which times the slices'
own flops, passes there. A second hold round on the routed top, with margin for the change
from global-route to extracted parasitics on those nets, was not run in this session, since its
full route and the sign-off after it take about two hours.

Both misses stand in ``signoff/pending``. Release 1.3 rests on this run and is not signed off at
the top.
