001: first synthesis of both levels
===================================

Both levels were synthesized on their own with ``make synth``: ``acl_slice`` alone, and
``acl_top`` with ``acl_slice`` and the search macros as black boxes. Mapping used the SS
Liberty, LVT logic, RVT flops and clock gates, no adder extraction, the ABC delay script with a
680 ps target, and ``DFFHQx4`` in the dont-use list so that every flop maps to ``DFFHQNx1``.

Yosys reported::

   === acl_slice ===   12705 cells   1910.1 um2 (without the 8 bitmap macros)
        2492   DFFHQNx1_ASAP7_75t_R      12   ICGx1_ASAP7_75t_R
   === acl_top ===     37083 cells   5423.5 um2 (without slices and search macros)
        7043   DFFHQNx1_ASAP7_75t_R       8   DFFASRHQNx1_ASAP7_75t_R
          86   ICGx1_ASAP7_75t_R

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Limit
     - Synthesized cells
     - Flops
     - Area (um2)
   * - ``acl_slice``
     - 24,000
     - 48,000
     - 12,705
     - 2,492
     - 1,910
   * - ``acl_top``
     - 17,000
     - 34,000
     - 37,083
     - 7,051
     - 5,424

The slice is about half its estimate, and the whole design comes to 4 x 12,705 + 37,083 =
87,900 cells against the 113,000 planned. The top is over its limit of 34,000 before any
buffer is added by placement. A synthesis that kept the hierarchy put 29,300 of its cells in
the four search fields, about 7,300 a field: 5,000 in the boundary registers with their
per-cycle syndrome check (15 registers, each with its own check-bit encoder of 53 cells), 1,200
in the level-3 and level-4 decoders and 2,000 in the field's compare and address logic. The
maintenance block takes 5,400 and the control block 2,700.

The 8 ``DFFASRHQNx1`` are the reset synchronizers, which have no scan twin and stay off the
chains; the scan stage swapped the other 7,043 top flops and all 2,492 slice flops for ``SDFHx1``.
Yosys's ``clockgate`` put 48 top flops behind 8 inferred gates, whose SE the scan stage joined to
``scan_en``. The other 78 top gates and the slice's 12 come from the RTL.

Not yet judged: the cell count of the top against its limit needs an RTL decision (the
architecture checks only the parity of each boundary register every cycle, which would save
most of the 60 encoders).
