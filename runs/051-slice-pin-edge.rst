051: slice timed and characterized at a 150 ps input edge
==========================================================

Flat timing of runs 045 and 048 found a 931 ps edge at a slice input pin, which the slice's
timing view neither limited nor modelled: the view's input checks were scalars written at an
ideal edge, and nothing in the top held the spine nets to any edge. The slice's SDC now gives
every input but the clock a 150 ps edge (derived from the spine's repeater spacing in *Tannate-ACL
slice budgets*, section Budgets), its views are written at that edge, and each view carries it
as the ``max_transition`` of every signal input, so that the top's repair and sign-off hold the
spine to it. The slice was built again from scan insertion with the scripts of commit 0145d04
and the hold ECO stage of commit f90d9ab (38 minutes).

The slice closed as before (setup +6.5 ps at SS, hold +14.8 ps at FF, 17,200 cells), and
``signoff run signoff/acl_slice.toml --record`` failed two checks::

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 1 pins over; worst return_data_t15[2]$_DFF_P_/SI 0.3217 ns (at most 0.32)
   FAIL  sdc          26 of 29 items passed
         fail driver/func: lk_interval[0], lk_interval[10], lk_interval[11] and 84 more:
              no set_driving_cell for both edges, min and max
   SIGNOFF FAIL acl_slice (not signed off): 26 passed; failed: electrical, sdc

Sign-off wants a driving cell on every input, and ``set_input_transition`` gives none. The
slice's SDC now drives each input from a BUFx2 with 19 fF of wire beside the pin, which makes
147 ps rising at SS (BUFx2's SS table: 86.6 ps at 11.5 fF and 167.9 ps at 23.0 fF), and keeps
the bare 150 ps edge for writing the views. The scan input of ``return_data_t15[2]`` read
321.7 ps after extraction, 12% above the 288 ps to which repair had taken it, so repair now
keeps 20% margin to the slew limit at both levels (commit 6da2564). Run 053 builds the slice
with both.

The first build of this run also showed that the hold ECO stage, new in this run, wrote its
database after extracting parasitics in the same session. Extraction drops the router's
patches, so two M2 patches were missing and sign-off's LVS failed on them
(``fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS``). The
stage now reads parasitics extracted in a session of its own; the run above is the second
build, whose LVS passed.
