031: top chains within 600 flops
================================

Run 030 stitched the top's 7,368 scan flops into 12 chains of 614, over the limit of 600
flops a chain (``FAIL chains/length``). The flops that did not need to be there were the
maintenance operation bus of the T2 to T9 stages: only bit 0 of its 32-bit data (the BIST value)
is used below T1, while a ``LOAD`` beat touches no memory and needs no slot position. Commit
4ba2a3d sends ``LOAD`` beats from the T1 operation flops straight to the spine's east stage,
decodes the boundary write strobes from the T2 operation flops, and drops the return flags that
the T9 stage can form. Design and all bench runs passed before the flow ran.

Both levels were then rebuilt from an empty build folder with ``make top-place``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
   * - Top scan flops
     - 7,368
     - 6,946
   * - Top chains
     - 12 x 614
     - 10 x 579, 2 x 578
   * - Top cells placed
     - not recorded
     - 38,380
   * - Top worst slack, SS, ideal clocks
     - +7.3 ps
     - +10.1 ps
   * - Top SLVT cells
     - 65
     - 162 (0.4%)
   * - Slice worst slack
     - +36.2 ps
     - +36.2 ps

``make check-floorplan-acl_top`` on the placed top::

   PASS channels: widest 10.80 um of 4 (limit 12 um)
   PASS chains/length: longest 579 flops, limit 600
   PASS chains/balance: lengths 578 to 579, within 10% wanted
   PASS chains/slices: 32 slice chains through the spine, 0 misrouted
   floorplan targets: all met

The margin to the limit is 21 flops a chain, so a later RTL change that adds more than about
250 flops to the top needs a 13th chain.
