030: scan chains stitched at global placement
=============================================

Global placement now ends by stitching the scan chains (``flow/scan_stitch.tcl``). The scan
flops are cut into one strip per chain, of equal flop count, along the edge that holds the scan
pins: the south edge of the slice and the west edge of the top. Each chain leaves its pins
through one half of its strip and comes back through the other, in rows that alternate in
direction. ``scan_in[k]`` feeds the first SI, each QN the next SI, and the last QN drives
``scan_out[k]`` through the buffer that held the tie-low from synthesis. The script stops if a
clock gate has SE off ``scan_en`` or a flop is not clocked from ``clk``, and it moves a
synchronizer's first stage away from the end of a chain. All runs are at commit e7380e4.

The stitcher reported::

   acl_slice  scan: 2492 flops on 8 chains of 311 to 312, 6083 um of chain wire, scan pins on the south edge
              scan: 12 clock gates on scan_en, 0 flops clocked through the test clock mux, 0 chain ends moved off a synchronizer
   acl_top    scan: 7368 flops on 12 chains of 614 to 614, 17669 um of chain wire, scan pins on the west edge
              scan: 86 clock gates on scan_en, 376 flops clocked through the test clock mux, 0 chain ends moved off a synchronizer

The 376 APB registers share chains with core flops. In test mode the clock multiplexer gives
them ``clk``, so they shift on the same edge. The six synchronizer first stages of the top
all sit inside chains, none at an end.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Balance
     - Chain wire (um)
   * - ``acl_slice``
     - 0 to 3, 4 to 7
     - 312, 311
     - 99.7%
     - 534 to 1,353
   * - ``acl_top``
     - 0 to 11
     - 614
     - 100%
     - 1,040 to 2,449
   * - ``acl_top``, through the slices
     - 12 + 8s to 19 + 8s
     - as the slice
     - 99.7%
     - in the slice

The top holds 7,368 scan flops, so 12 chains need 614 flops each, over the specification's limit
of 600. The floorplan target check fails there (``FAIL chains/length: longest 614 flops, limit
600``) and passes every other chain item. Meeting the limit needs a thirteenth top chain (45
scan ports, 567 flops a chain) or 168 fewer flops in the top.

Constraints
-----------

With the committed SDC, global placement of the stitched slice stopped on the first flop of
every chain::

   check: unconstrained endpoint g_decode[0].u_decoder.code[2]$_DFF_P_/SI
   ...
   Error: global_place.tcl, 23 checks: 8 findings at gplace, see reports/checks_gplace.txt

Outside shift mode the SDC cuts every path from ``scan_in``, so an SI fed only by ``scan_in``
has no timed path. The runs below used a copy of both SDCs in which ``func`` and ``mbist`` hold
``scan_in`` at 0 by case analysis in place of that false path, and the slice cuts ``scan_out``
without the test on ``scan_in`` fan-out (that test finds nothing once ``scan_in`` is constant).
Global placement was then clean at both levels. Sign-off's early run passes the stitched slice
with either SDC (``constrained``, ``exceptions`` and ``sdc``), so only the flow's own endpoint
check, which reads ``func`` alone, stops on the committed one. The committed constraints still
need the change.

Shift simulation
----------------

``make check-scan`` writes a netlist from each level's ``gplace.odb``, builds it with cell models
read from the typical Liberty and the clock gate model in ``tests/scan``, and shifts 1,300 zeros
and then a marker and 1,599 random bits through every chain at 10 ns, with ``test_mode`` and
``scan_en`` high. At the top the four slice netlists are included flat, and ``pclk`` runs at
13 ns. Every chain of both levels had the length that the stitcher reported, and returned the
pattern inverted when its length was odd::

   scan shift: PASS, 8 chains of 311 to 312 flops
   scan shift: PASS, 44 chains of 311 to 614 flops

``make check-scan-fails`` builds three broken copies of the slice netlist, and each fails::

   cut   FAIL chain 0: pattern never appeared in 1600 cycles (expected 312 flops)
   skip  FAIL chain 0: length 311, the database has 312 (expected 312 flops)
   swap  FAIL chain 0: 706 of 1400 bits wrong (expected 312 flops)
         FAIL chain 2: 601 of 1178 bits wrong (expected 312 flops)

Verilator took 36 s to build the slice and 162 s to build the flat top on 4 threads; each
simulation ran in under a second.

Cost
----

The same global placement was also placed with its chains taken off again, for comparison.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - WNS / TNS after repair_design (ps)
     - Worst slack placed (ps)
     - Cells
     - Global route wire (um)
   * - ``acl_slice``
     - off
     - 0.0 / 0.0
     - +44.8
     - 14,030
     - 218,530
   * - ``acl_slice``
     - stitched
     - 0.0 / 0.0
     - +36.2
     - 14,029
     - 226,483
   * - ``acl_top``
     - off
     - -79.3 / -347.0
     - +8.0
     - 39,199
     - 625,010
   * - ``acl_top``
     - stitched
     - -87.9 / -631.4
     - +7.3
     - 39,212
     - 648,634

The slice's worst path is the same in both runs (``g_decode[7].u_decoder.code[37]`` to
``rule_word_t14[840]``); its flop now also drives the next SI. Both levels stay without
overflow and without new SLVT cells.

Not checked here: hold on the shift paths, which are timed only after the clock tree, and the
``scan_en`` tree. The floorplan target check also fails ``keepout`` on both ``gplace.odb``
databases (474 cells in the slice, 631 in the top), with or without the chains, because
global placement does not keep cells out of the macro halos. On the placed databases
keepout passes.
