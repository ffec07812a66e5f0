Tannate-ACL slice budgets
=========================

Each slice is signed off alone, against port delays, an input edge and an output load that stand
for the top around it. The top drives every slice input from a spine flop and captures every slice
output in a spine flop, so each path across the boundary is one cycle shared between a flop and a
long wire in the top and a pin flop in the slice (T10 to T11 and T16 to T17 in *Tannate-ACL
specification*, section "Pipeline"). This page derives the budgets that the constraints of both
levels hold, and compares them with what the routed top gives each slice.

The budgets were derived from the release run 060: the routed top, timed with the views of the
slice built in the same run (see `Measuring`_). Release run 073 shows where release 1.2 stands
against them.

Budgets
-------

The clock period is 888.8 ps, and setup carries 27 ps of uncertainty and 5% OCV. A spine path
is shared at the slice pin. The top's part covers a spine flop's clock-to-output or setup, the
spine wire with its repeaters, and any difference between the clock of the spine flop and that
of the slice's registers. The slice's part covers its pin buffer, wire and setup on an input, or
its flop and pin buffer on an output. Every figure counts from the mean clock arrival at the
slice's registers.

The first budgets split the cycle at 600 ps for the top, with a minimum of 0 ps. Release run 060
showed where the routed design actually splits it, and the budgets of release 1.1 follow it:

* The lookup and maintenance inputs reached the east pair's pins up to 666.3 ps after the
  slice's registers were clocked at SS, behind four LVT repeaters of 80 to 130 ps each on the
  423 um from the search region. The pin budget is 680 ps, 13.7 ps above the measured figure,
  and the slice keeps the rest for its pin buffer into the T11 flop.
* The same inputs arrived no earlier than 15.8 ps at FF (21.1 ps for ``lk_*``, 59.9 ps for
  ``rst_n``, 74.0 ps for ``scan_in``). A slice built for 10 ps on the lookup and maintenance
  inputs missed hold at its T11 flops by up to 4.5 ps on extracted parasitics, and a hold buffer
  there no longer fitted under the 680 ps at SS. Such a buffer would also sit in each of the four
  copies, while on the top's side it sits on the branch to the west pair, whose inputs arrive
  hundreds of ps inside the 680 ps. The earliest arrival at these pins is therefore 30 ps, which
  the top must raise from 15.8 ps, and the top's sign-off, through the slice's timing views, and
  flat timing hold it to that. ``rst_n`` and ``scan_in`` take the measured figure less about a
  third: 40 ps and 50 ps.
* The outputs loaded the slice with up to 18.6 fF (``rs_*``), 21.3 fF (``mt_*`` outputs) and
  37.4 fF (``scan_out``) of spine wire and pins, against the 5 fF that the slice assumed. The
  budgets were set to 25 fF and 45 fF, and run 062 loaded two return outputs with 28.3 fF at FF
  (24.7 fF at SS), so the result and return outputs now have 32 fF. The views give each output
  its budget as ``max_capacitance``, so that the top's sign-off reports a load over it. The
  top's repair does not buffer a net that a slice drives, so the top must meet it by placement.
* The top took at most 565.0 ps after an output, its setup and uncertainty included, so the
  600 ps output delay stays.
* In ``shift`` ``scan_en`` reached the slices 8.5 ns after their registers' clock at SS, against
  6 ns. The slice cannot give 2.5 ns of its 10 ns cycle, since its own scan-enable tree takes
  1.2 ns to reach 2,500 flops. The top changes instead. Its scan-enable net fed the slices last,
  behind 40 buffers and the top's 6,000 flops, and now the slices' four pins hang on a net of
  their own from the port buffer, which repair buffers as a line along the spine.

In the constraints an input delay counts to the input of the ``BUFx2_ASAP7_75t_R`` that stands
for the top's last repeater, and that buffer's own delay into the pin's 19 fF of wire (70 ps at
SS and 25 ps at FF) brings the arrival to the pin. The slice constraints therefore give the
pin budgets less those delays: an input delay of 610 ps at most, and of 5 ps (the lookup and
maintenance inputs), 15 ps (``rst_n``) and 25 ps (``scan_in``) at least. The sign-off
configuration of the slice lists the same figures as its port budgets.

Scan shifts on a 10 ns clock. The west-edge scan ports have 5 ns, and the slice's ``scan_in``,
``scan_out`` and, in ``shift``, ``scan_en`` have 6 ns, which leaves 1 ns for the wire along the
spine. ``test_mode`` and ``mbist_mode`` are constant in every mode and have no delay budget.

Every slice input except ``clk`` must reach the slice with an edge of at most 150 ps at SS. The
edge follows from the repeater spacing along the spine. At SS a BUFx4's output edge grows by
about 3.55 ps per fF, and M4 in the spine has about 0.19 fF and 20 ohm per um. A BUFx4 driving
L um of M4 into a 1.5 fF pin then gives an edge of about 90 ps at 100 um, 115 ps at 120 um and
155 ps at 150 um, counting the driver's edge and the wire's own RC together. 150 ps is thus one
repeater every 140 um or so, three on the 423 um to the east pair, and it leaves half of the
library's 320 ps limit for OCV and the slower edges of smaller drivers. The
slice constraints apply that edge to every input, so that the slice is timed and its views are
written at it. The views carry it as the ``max_transition`` of each input, so that the top's
repair holds the spine nets to it. In the same way each lookup, maintenance and reset input's
hold check in the views is raised to its earliest arrival, counted from the clock pin through
the midpoint of the slice's insertion delay: 181.0 ps at FF for the 30 ps of the lookup and
maintenance inputs, where the model's own checks ask for 106 to 117 ps. The model's checks come
without the slice's OCV, uncertainty and driver, and asked the top for about 40 ps less than
the slice's own sign-off assumed, so the top's repair would not have held the budget from them. Each input presents 0.8 to 3.6 fF and ``clk`` 2.3 fF at SS.
The view gives ``test_mode`` no capacitance at all, since that pin is constant where the view is
written.

The top balances each slice's ``clk`` pin against the slice's own insertion delay. The view gives
it as a minimum and a maximum clock tree path. Their midpoint stands for the mean arrival at the
slice's registers.

.. list-table:: Budgets at the slice pins
   :header-rows: 1

   * - Group
     - Pins
     - Arrival at the pin, or time in the top
     - Edge
     - Load
   * - ``lk_*``
     - ``lk_valid``, ``lk_interval[31:0]``, ``lk_word_en[1:0]``
     - 30 to 680 ps
     - 150 ps
     - the pin
   * - ``mt_*`` inputs
     - ``mt_valid``, ``mt_op[3:0]``, ``mt_select``, ``mt_macro[2:0]``, ``mt_addr[7:0]``,
       ``mt_beat[1:0]``, ``mt_data[31:0]``
     - 30 to 680 ps
     - 150 ps
     - the pin
   * - ``rst_n``
     - ``rst_n``
     - 40 to 680 ps
     - 150 ps
     - the pin
   * - test pins
     - ``test_mode``, ``mbist_mode``, ``scan_en``
     - ``scan_en`` 25 ps to 6.07 ns in ``shift``, constant otherwise
     - 150 ps
     - the pin
   * - ``scan_in``
     - ``scan_in[7:0]``
     - 50 ps to 6.07 ns in ``shift``, constant otherwise
     - 150 ps
     - the pin
   * - ``rs_*``
     - ``rs_valid``, ``rs_hit``, ``rs_index[7:0]``, ``rs_error``
     - the top needs at most 600 ps after the pin
     - top limit 320 ps
     - 32 fF
   * - ``mt_*`` outputs
     - ``mt_rvalid``, ``mt_rce``, ``mt_rue``, ``mt_rdata[31:0]``
     - the top needs at most 600 ps after the pin
     - top limit 320 ps
     - 32 fF
   * - ``scan_out``
     - ``scan_out[7:0]``
     - the top needs at most 6 ns after the pin in ``shift``, and the path is cut otherwise
     - top limit 320 ps
     - 45 fF

The latest arrival of ``scan_in`` and ``scan_en`` at the pin is their 6 ns input delay with the
driver's 70 ps.

Clock at the slice pins
-----------------------

.. list-table:: Clock at the ``clk`` pins, run 060 (ps, rising edge, early to late)
   :header-rows: 1

   * - Instances
     - SS
     - Registers after the top's, SS
     - FF
     - Registers after the top's, FF
   * - ``u_slice0``, ``u_slice1`` (west pair)
     - 649.5 to 747.8
     - -20.7
     - 354.7 to 405.9
     - +19.6
   * - ``u_slice2``, ``u_slice3`` (east pair)
     - 652.5 to 748.5
     - -18.8
     - 373.3 to 426.8
     - +39.2

The midpoints of the four pins lie within 1.9 ps of each other at SS and 19.7 ps at FF, with an
edge of 14.7 ps at SS. Adding the view's insertion delay gives the clock at the slice's registers,
which the table compares with the mean arrival at the top's registers (965.3 ps at SS and
505.8 ps at FF). The slices are clocked within 21 ps of the top at SS, and the east pair 39 ps
after it at FF. ``mbist`` and ``shift`` give the same pin figures, and the top's mean moves by
less than 1 ps.

Edge, load and delay at the slice pins
--------------------------------------

The table gives the worst figure of the four copies, measured on the routed top of release run
060, which was built for the first budgets (600 ps and 0 ps at the input delay, 5 fF on each
output). The top-side delay of an input is its arrival at the pin after the slice's registers are
clocked, latest and earliest. That of an output is the time that the top takes after the pin, its
setup and the uncertainty included. Scan and ``scan_en`` figures are those of ``shift``. These
are the figures from which the budgets above were derived.

.. list-table:: Slice pins, run 060 (ps, fF)
   :header-rows: 1

   * - Group
     - Edge SS (pins over the limit)
     - Edge FF
     - Load
     - Top-side delay SS
     - Top-side delay FF
   * - ``lk_*``
     - 98.7 (0 of 140)
     - 95.0 (0)
     - 
     - 650.8, earliest 83.1
     - 359.2, earliest 21.1
   * - ``mt_*_in``
     - 86.7 (0 of 204)
     - 61.6 (0)
     - 
     - 666.3, earliest 79.2
     - 374.4, earliest 15.8
   * - ``rst_n``
     - 58.3 (0 of 4)
     - 28.2 (0)
     - 
     - 634.2, earliest 170.4
     - 322.9, earliest 59.9
   * - ``test``
     - 78.4 (0 of 12)
     - 68.6 (0)
     - 
     - 8,488.0, earliest 2,226.8
     - 7,215.3, earliest 1,369.0
   * - ``scan_in``
     - 98.0 (0 of 32)
     - 88.5 (0)
     - 
     - 5,681.7, earliest 161.8
     - 5,430.7, earliest 74.0
   * - ``rs_*``
     - 232.5 (0 of 44)
     - 109.0 (0)
     - 18.6 (18 of 44 over 5 fF)
     - 382.2
     - 233.1
   * - ``mt_*_out``
     - 270.0 (0 of 140)
     - 127.0 (0)
     - 21.3 (67 of 140 over 5 fF)
     - 565.0
     - 431.5
   * - ``scan_out``
     - 242.8 (0 of 32)
     - 110.1 (0)
     - 37.4 (30 of 32 over 5 fF)
     - 5,511.3
     - 5,437.0

.. list-table:: Worst slack at the slice pins, run 060 (ps, setup / hold)
   :header-rows: 1

   * - Group
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - ``lk_*``
     - 45.5 / 104.6
     - 402.8 / 42.6
     - 9,156.7 / 104.6
     - 9,514.0 / 42.6
   * - ``mt_*_in``
     - 25.8 / 111.8
     - 379.9 / 37.8
     - 9,137.0 / 111.8
     - 9,491.1 / 37.8
   * - ``rst_n``
     - 39.9 / 225.5
     - 426.7 / 90.1
     - 9,151.1 / 225.5
     - 9,537.9 / 90.1
   * - ``test``
     - cut
     - cut
     - cut
     - cut
   * - ``scan_in``
     - cut
     - cut
     - cut
     - cut
   * - ``rs_*``
     - 224.0 / 78.0
     - 520.4 / 33.5
     - 9,335.2 / 78.0
     - 9,631.6 / 33.5
   * - ``mt_*_out``
     - 70.9 / 52.4
     - 328.4 / 32.8
     - 9,182.1 / 52.4
     - 9,439.6 / 32.8
   * - ``scan_out``
     - cut
     - cut
     - 4,222.7 / 366.2
     - 4,436.6 / 228.1

``mbist`` reads as ``func``. The test pins and ``scan_in`` have no slack in any mode, because the
views are written in ``func``, where these pins are constant, and hold no check on them.

Every input reaches its slice with an edge well inside the 150 ps limit (98.7 ps at most),
where the top of run 048 gave up to 950 ps on the maintenance bus and 2.6 ns on ``test_mode``.
Against the budgets of release 1.1, run 060 leaves two things outside. The lookup and maintenance
inputs arrive as early as 15.8 ps at FF against the 30 ps that the slice now assumes, and in
``shift`` ``scan_en`` reaches the slices 8.5 ns after their registers are clocked at SS against
6.07 ns at the pin. Both are the top's to change: hold buffers on the branches to the west pair,
and the net of its own for the slices' ``scan_en``. The check was run on run 060's build while the
earliest arrival of these inputs was still budgeted at 10 ps, and it failed on the four
``scan_en`` pins alone.

The slice outputs carry 19 to 37 fF, which the new load budgets cover, and hold at the slice
outputs is thin at FF (32.8 ps on ``mt_*_out``). The view also gives these outputs their late
clock-to-output arc, since OpenSTA writes each arc from the late path: on ``clk`` to
``mt_rdata[17]`` 376.8 ps falling at SS, where the same path timed early in the slice alone takes
355.1 ps without derate, and flat timing of run 058 read 343 ps in the top's clock and load
(*Tannate-ACL integration notes*, Hand-off). Flat timing of that run thus read the return paths
from ``u_slice1``'s ``mt_rdata`` outputs 4.4 ps short of hold at SS, where the top's run read
them at +9.6 ps. With the slices' arcs taken at 0.84 in the top's hold repair, flat timing of run
060 read the same paths at +11.5 ps at worst. In run 062, with the smaller hold margins of release
1.1, flat timing read the paths from the east pair's ``rs_index`` outputs into the T17 flops 3.5 ps
short at SS: the view gives ``clk`` to ``rs_index[5]`` 481 ps there, and the flat path takes
376.5 ps, partly since that flop is clocked about 40 ps before the slice's latest register. The repair now
takes the arcs at 0.76.

Release run 073 against the budgets
-----------------------------------

Release run 073 built both levels to these budgets, and ``make check-budgets`` on its routed top
finds no pin outside them, at SS and FF, in ``func``, ``shift`` and ``mbist``. The table gives the
top-side delay at the pins of the four copies, latest and earliest, from the mean clock at the
slice's registers, and the largest output load. ``mbist`` reads as ``func``, and the lookup,
maintenance, reset and result pins read the same in ``shift``. ``scan_en`` is counted with the
test pins.

.. list-table:: Slice pins, release run 073 (ps, fF)
   :header-rows: 1

   * - Group
     - Budget
     - SS
     - FF
     - Load (budget)
   * - ``lk_*``
     - 30 to 680
     - 152.6 to 668.5
     - 67.1 to 386.2
     -
   * - ``mt_*_in``
     - 30 to 680
     - 162.1 to 679.9
     - 64.2 to 380.5
     -
   * - ``rst_n``
     - 40 to 680
     - 204.4 to 660.8
     - 102.9 to 363.4
     -
   * - ``scan_en`` and test pins, ``shift``
     - 25 to 6,070
     - 472.2 to 5,970.6
     - 242.3 to 5,531.2
     -
   * - ``scan_in``, ``shift``
     - 50 to 6,070
     - 152.4 to 5,652.6
     - 66.8 to 5,395.0
     -
   * - ``rs_*``
     - 600 after the pin
     - 490.3
     - 260.2
     - 16.6 (32)
   * - ``mt_*_out``
     - 600 after the pin
     - 580.2
     - 423.4
     - 27.5 (32)
   * - ``scan_out``, ``shift``
     - 6,000 after the pin
     - 5,612.7
     - 5,463.6
     - 38.8 (45)

The maintenance inputs are held by the setup ECO's max delay on each slice input (680 ps less
5 ps at the ECO's own parasitics) and end at 679.9 ps on ``u_slice3/mt_data[19]``, 0.1 ps inside
the budget. The lookup inputs reach 668.5 ps. The slices' registers are clocked 7.3 and 34.6 ps
before the top's mean at SS and 27.8 and 32.7 ps after it at FF (west and east pair).

Static IR drop
--------------

The drops of the two levels add, so the 2% limit of each rail is shared out as 0.5% inside a slice
and 1.5% in the top (*Tannate-ACL specification*, section "Power grid"). Both levels meet their
share. The first grid of the top read 4.21% VDD and 3.23% VSS (run 048), and the grid sized from
the current budget reads 1.08% and 1.10% (release run 060, as in run 058).

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - slice
     - 0.5%
     - 0.20%
     - 0.27%
     - 060
   * - top
     - 1.5%
     - 1.08%
     - 1.10%
     - 060
   * - both
     - 2%
     - 1.28%
     - 1.37%
     - 060

Top ports
---------

The top's port budgets count from the mean clock arrival at its registers (``pclk`` for APB and
``irq`` outside ``shift``). Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table:: Port budgets of the top
   :header-rows: 1

   * - Group
     - Ports
     - ``func``, ``mbist``
     - ``shift``
   * - ``key_*``
     - ``key_valid``, ``key_data[103:0]``, ``key_tag[11:0]``
     - input delay 400 ps
     - 5 ns
   * - ``res_*``
     - ``res_valid``, ``res_hit``, ``res_index[10:0]``, ``res_tag[11:0]``, ``res_error``
     - output delay 355 ps
     - 5 ns
   * - ``apb_*``
     - APB3 inputs, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 5 ns on ``pclk``
     - 5 ns on ``clk``
   * - ``irq``
     - ``irq``
     - 5 ns on ``pclk``
     - 5 ns on ``clk``
   * - ``scan_*``
     - ``scan_in[43:0]``, ``scan_en``, ``scan_out[43:0]``
     - constant inputs, outputs cut
     - 5 ns

.. list-table:: Worst slack at the top ports, run 060 (ps, setup / hold)
   :header-rows: 1

   * - Group
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - ``key_*``
     - 7.4 / 51.1
     - 242.3 / 19.0
     - 4,520.1 / 54.5
     - 4,751.9 / 18.0
   * - ``res_*``
     - 304.1 / 93.0
     - 369.1 / 77.4
     - 4,768.4 / 89.5
     - 4,837.0 / 78.4
   * - ``apb_*_in``
     - 4,102.2 / 129.8
     - 4,455.6 / 63.0
     - 4,022.4 / 22.7
     - 4,414.0 / 8.9
   * - ``apb_*_out``
     - 4,537.6 / 96.6
     - 4,732.6 / 46.6
     - 4,729.2 / 102.0
     - 4,856.8 / 51.0
   * - ``scan_*_in``
     - cut
     - cut
     - 981.4 / 112.2
     - 2,417.1 / 42.7
   * - ``scan_*_out``
     - cut
     - cut
     - 4,222.7 / 112.2
     - 4,436.6 / 54.9
   * - ``irq``
     - 4,602.2 / 212.5
     - 4,774.3 / 103.2
     - 4,662.8 / 217.9
     - 4,817.2 / 107.6

``mbist`` reads as ``func`` to within 4.6 ps. Every port group meets its budget in every mode
and corner. The closest are the setup of ``key_*`` at SS (+7.4 ps into the boundary comparators'
value registers) and the hold of the APB inputs in ``shift`` at FF (+8.9 ps).

Measuring
---------

``flow/checks/boundary_budgets.sh`` measures a routed top in six OpenROAD sessions, one for each
mode and corner. Each reads the top's ``final.odb`` and ``final.spef``, the slice views of its
corner and the constraints of the checkout, and writes its section of the report with the tables
of this page in the same order. It reads the budgets from the slice constraints and counts every
pin outside them, and a pin outside its budget, a session that stops or a section left incomplete
fails the script. ``make check-budgets`` runs it on the build folder, and the release run runs it
with its failing case (``make check-budgets-fails``: the lookup and maintenance inputs allowed
only 300 ps, timed in ``func``). The figures above came from the build folders of runs 060 and
073, the first so::

   BUDGET_TOP=build/acl_top BUILD=build BUDGET_RUN=060 flow/checks/boundary_budgets.sh

It writes ``build/budgets/budgets.txt`` in about ten minutes on 12 threads (six sessions of two). The TT corner is
not measured, and the IR drop figures are those of the runs' own sign-off.
