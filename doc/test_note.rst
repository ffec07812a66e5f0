Tannate-ACL test note
=====================

This note gives the figures that test engineering needs from the delivered design: the memory
BIST result of each macro, the scan chains, and the timing in each mode. Each figure names the
run that gave it. The design is not signed off; the open items are listed in the README and in
``signoff/pending``.

Memory BIST
-----------

March C- runs on all 40 macros at once in ``mbist`` mode and takes 2,725 cycles from the start
command to done (limit 4,000). The results below come from the bench run ``test=bist`` of the
release run 060 (commit 2af90a7). The run was made on the RTL with the project's SRAM models
(``bench``), and on the routed netlists (``gatesim``) from four start states each: the routed
slice inside the RTL top, and the routed top with its four slices. Each of the nine runs printed
the same results, line by line. The clean run has no fault. The second run plants stuck bits in
ten macros through the bench's fault table, and BIST must report each of them at its lowest
faulty address. A failing macro reads back with bit 8 of BIST_RESULT set and the address in
bits 7:0.

.. list-table:: BIST result of each macro
   :header-rows: 1

   * - Macro
     - Clean run
     - With stuck bits
   * - ``u_slice0.g_field[0].g_word[0].u_bitmap.u_macro``
     - pass
     - fail at 3
   * - ``u_slice0.g_field[0].g_word[1].u_bitmap.u_macro``
     - pass
     - fail at 34
   * - ``u_slice0.g_field[1].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice0.g_field[1].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice0.g_field[2].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice0.g_field[2].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice0.g_field[3].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice0.g_field[3].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[0].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[0].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[1].g_word[0].u_bitmap.u_macro``
     - pass
     - fail at 65
   * - ``u_slice1.g_field[1].g_word[1].u_bitmap.u_macro``
     - pass
     - fail at 96
   * - ``u_slice1.g_field[2].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[2].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[3].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice1.g_field[3].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[0].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[0].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[1].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[1].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[2].g_word[0].u_bitmap.u_macro``
     - pass
     - fail at 127
   * - ``u_slice2.g_field[2].g_word[1].u_bitmap.u_macro``
     - pass
     - fail at 158
   * - ``u_slice2.g_field[3].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice2.g_field[3].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[0].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[0].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[1].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[1].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[2].g_word[0].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[2].g_word[1].u_bitmap.u_macro``
     - pass
     - pass
   * - ``u_slice3.g_field[3].g_word[0].u_bitmap.u_macro``
     - pass
     - fail at 189
   * - ``u_slice3.g_field[3].g_word[1].u_bitmap.u_macro``
     - pass
     - fail at 220
   * - ``u_search.g_field[0].u_field.u_level3.u_macro``
     - pass
     - pass
   * - ``u_search.g_field[0].u_field.u_level4.u_macro``
     - pass
     - pass
   * - ``u_search.g_field[1].u_field.u_level3.u_macro``
     - pass
     - fail at 40
   * - ``u_search.g_field[1].u_field.u_level4.u_macro``
     - pass
     - pass
   * - ``u_search.g_field[2].u_field.u_level3.u_macro``
     - pass
     - pass
   * - ``u_search.g_field[2].u_field.u_level4.u_macro``
     - pass
     - fail at 63
   * - ``u_search.g_field[3].u_field.u_level3.u_macro``
     - pass
     - pass
   * - ``u_search.g_field[3].u_field.u_level4.u_macro``
     - pass
     - pass

Scan chains
-----------

Every flop but the reset synchronizers is on a chain. Chains invert, since the scan flop has
only an inverted output. The lengths below are those that the scan shift simulation flushed a
pattern through.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Netlist
   * - ``acl_slice`` (each of four)
     - 8, ``scan_in[7:0]`` to ``scan_out[7:0]``
     - 311 to 312
     - routed, run 073
   * - ``acl_top`` own
     - 12, ``scan_in[11:0]`` to ``scan_out[11:0]``
     - 579 to 580
     - routed, run 073
   * - ``acl_top`` through the slices
     - 32, ``scan_in[43:12]`` to ``scan_out[43:12]``
     - 311 to 312
     - routed, run 073

Scan shifts at 100 MHz with ``test_mode`` and ``scan_en`` high. A pattern needs 580 shift
cycles to fill the longest chain.

Capture
~~~~~~~

After the shift test, the same simulation applies one capture pattern. It loads every chain,
drops ``scan_en`` for one ``clk`` edge with ``test_mode`` held high, unloads, and compares a
chosen set of flops with the values that the RTL gives them at that edge. Most bits of the
pattern are random. The loaded flops set up a known case: a maintenance LOAD of staging beat 2
in every slice, no read, unload or scrub in flight, and a BIST log clear. At the top, the result
stage holds a valid tag, every slice reports a result, and only slice 2 returns data. Each
checked flop must capture either a constant, and it is loaded with the complement first, or the
value loaded into the flop that drives it in the RTL. The test writes these values down by
register name in ``tests/scan/*.capture``, and they are placed on the chains from the
stitcher's report, so no expected value comes from simulating the netlist.

.. list-table:: Flops checked at the capture edge
   :header-rows: 1

   * - Netlist
     - Flops checked
     - Copies of another flop
     - What they cover
   * - ``acl_slice`` alone, routed, run 073
     - 1,384 of 2,492
     - 284
     - The pin flops against held pins (``rst_n`` low), the T12 to T16 control and address
       pipeline, the 960 rule word flops masked to zero, the result and return pins but ``rs_hit`` and
       ``rs_index``, the BIST log
       through its eight clock gates, and staging beat 2 loading through its gate while the other
       beats hold.
   * - ``acl_top`` with the four slices, routed, run 073
     - 5,767 of 16,921
     - 1,707
     - 5,536 of the slices' 9,968 flops: the slice set above in every slice, and the slice pin
       flops fed from the spine. 231 of the top's own 6,953 flops: the spine's tag pipeline from T10
       to T17, the T10 lookup flops, the T17 slice results and return merge, and the result tag.

Both pass. In CI the slice runs on its placed netlist, and ``make signoff`` runs both levels on
the routed netlists. The failing case ties the D input of ``op_beat_t12[1]`` low in a copy of the
slice netlist. Its shift test passes, and the capture test fails at that flop alone.

This checks the scan connection and the capture path of the chosen flops. It is not a
manufacturing test, and it leaves these gaps:

* Nothing is checked in the search region, control, APB or the top's maintenance logic, where
  synthesis renames or merges registers and the next state needs a model of the block.
* The slices' read word flops, which capture macro outputs, and their encoder tree are not
  checked.
* The logic behind a flop is checked only where it is a copy, a mask or a clock gate enable. A
  flop that must capture 0 would also pass with its D input tied low.
* Copies carry random data from one seed, so a fault on one copied bit is found only when the two
  flops were loaded with different values.
* Only beat 1 of the staging word holds a single-bit error, so a closed gate that opened in beat
  0 or 3 would capture the same zeros and pass.
* The simulation has no delays. Capture timing is part of the ``shift`` mode in the table below,
  and there is no fault coverage figure, because no ATPG has been run.

Timing in each mode
-------------------

Setup and hold slack in ps at SS and FF, with 5% OCV, 27 ps of setup and 8 ps of hold
uncertainty, and the SRAM views derated by 10%, on the layout of release run 075, as release
run 076 signed it off. The levels' figures come
from ``signoff`` on the extracted layout, and the top's are timed with the slice's timing views.
The flat figures come from ``make check-flat-timing``, which reads both routed netlists with
their extracted parasitics. The SRAM views are typical only, so every path through a macro is an
estimate.

.. list-table:: Worst slack in each mode, runs 075 and 076 (ps)
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - ``acl_slice``
     - ``func``
     - +5.0
     - +144.4
     - +24.6
     - +3.8
   * - ``acl_slice``
     - ``shift``
     - +2,393.7
     - +2,996.4
     - +24.6
     - +3.8
   * - ``acl_slice``
     - ``mbist``
     - +5.0
     - +144.4
     - +24.6
     - +3.8
   * - ``acl_top``, with the slice views
     - ``func``
     - +5.0
     - +250.3
     - +9.1
     - +5.1
   * - ``acl_top``, with the slice views
     - ``shift``
     - +1,185.1
     - +2,541.1
     - +9.1
     - +5.1
   * - ``acl_top``, with the slice views
     - ``mbist``
     - +5.0
     - +250.3
     - +9.1
     - +5.1
   * - flat, both levels
     - ``func``
     - +5.0
     - +227.0
     - +9.1
     - +3.8
   * - flat, both levels
     - ``shift``
     - +1,189.3
     - +2,519.7
     - +9.1
     - +3.8
   * - flat, both levels
     - ``mbist``
     - +5.0
     - +227.0
     - +9.1
     - +3.8

Both levels and flat timing pass setup and hold in every mode at SS and FF. The top's hold at FF
is thinnest on the slice inputs (``lk_word_en[0]`` of ``u_slice1``), whose hold checks the slice
views raise to the earliest arrival of the budgets. Hold is otherwise thinnest at FF, +3.8 ps in
the slice and in flat timing, on a scan path between neighbouring flops of the slice. In
``shift`` both resets are timed as scan inputs, with their hold, in these figures.

Testbench runs and mutants
--------------------------

The self-checking testbench of ``acl_top`` has twelve runs, each chosen with ``+test=NAME``.
The result of every key is judged against the reference model 18 edges after the key, so each
run also checks the lookups while it changes the tables.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - sustained traffic at 31 keys in 32 with table writes, reads and scrubs in the free
       slots, and the throughput figure
   * - ``priority``
     - first-match priority over rules, words and slices, the summary gate and the encoders,
       then every codeword position of every bitmap word that lookups read, and a double error
       in each of those words
   * - ``scrub``
     - the scrubber with keys absent, single errors in all 40 macros, and every scrubbed word
       read back, then a step that still waits for its read slot when ``SCRUB_EN`` is cleared,
       which must not run
   * - ``clear``
     - ``CLEAR`` under traffic
   * - ``bist``
     - March C- on all 40 macros, clean, with stuck bits in ten macros and with two stuck bits
       in every macro, and the fail flags cleared by ``rst_n`` and by the next BIST
   * - ``boundary``
     - single and double errors in the boundary registers with their repair, counts, log and
       interrupt, an error across ``rst_n``, and the spacing of UE and CE events at ``irq``
   * - ``memory_errors``
     - every codeword position of the level-3 and level-4 words that the keys read in each
       field, then random single and double errors on key paths, and the scrubber's counts
       and log
   * - ``apb_reset``
     - ``presetn`` at each cycle of a command's life
   * - ``core_reset``
     - ``rst_n`` alone, ``presetn`` alone and both, in mid-traffic and at each cycle of a
       command's life, the result due at the first edge after ``rst_n`` falls, and a
       ``CMD`` write or ``STATUS`` read set up at the first ``pclk`` edge after the fall, at eight
       phases down to 10 ps before that edge, which must be refused or read ``READY`` low, then
       ``rst_n`` 3 to 7 cycles after the only slot of a ``WRITE_RAW`` (35 tries) and after the
       last slot of a ``CLEAR`` (18 tries), at spread phases of both clocks, where ``DONE`` may be
       set only if the word was written
   * - ``registers``
     - the register map, reset values, refusals and interrupts
   * - ``random`` (seed 3)
     - random tables and keys, with random writes and injected errors
   * - ``slots``
     - a lookup and a write to one word around a single slot, a parser that leaves no slot, and
       with ``SCRUB_EN`` set and no slot, ``ERROR_READ`` and ``BIST_RESULT`` finishing without one
       and a ``WRITE`` finishing on the one slot that follows

The decoder sweeps inject single errors with ``WRITE_RAW`` and judge them through lookups
alone. In ``priority`` every field splits at its top bit, interval 255 holds all ones and
interval 191 holds empty words, so a key with one field below its split reads the eight empty
words of that field and misses. Each of the 128 codeword positions is flipped in all 32 empty
words in turn, 4,096 writes in all. A correction that misses the flipped bit, or flips another,
shows as a hit or as ``res_error`` on the key of that field. In ``memory_errors`` level-4 node 47
holds the boundaries 1, 2 and 3, and keys of value 0 to 3 in one field reach its four children,
each of which enables one rule of word (3, 1) alone. Every data bit that a compare uses then
changes some key's result, and all 104 positions of the level-3 word and all 137 of the level-4
word are flipped in each field. The upper bits of the memory boundaries of fields 2 and 3 are
never compared, so a wrong correction there shows only in a scrub write-back, which the sweeps
do not check. The sweeps write without polling ``STATUS``, and each write is offered again for
as long as ``BUSY`` refuses it.

The spacing check in ``boundary`` tests the design of the event crossing, which the interface
specification leaves open. UE and CE events reach ``pclk`` as toggles at least 48 ``clk``
cycles apart. The run makes a UE event every 30 cycles from double errors in two boundary
registers, and then a CE event every 21 cycles from eight scrub steps that each write
back a corrected word. It clears the bit each time ``irq`` shows it and fails if the bit comes
back within 4 ``pclk`` cycles, which is 48 cycles of 0.8888 ns rounded down to whole
``pclk`` cycles.

Mutants were run with ``signoff run signoff/acl_slice.toml --only bench,mutants`` and the same
for ``acl_top`` (signoff 1.6d), on the RTL of commit d454d21, before and after the sweeps, the
two stuck bits in every macro of ``bist`` and the spacing check were added. The slice was run
again once its own bench (see below) was added, and its rows give that run under After.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Survivor after
   * - ``acl_slice``
     - all modules
     - 28 of 30
     - 29 of 30
     - 15
   * - ``acl_slice``
     - control logic
     - 19 of 20
     - 20 of 20
     -
   * - ``acl_top``
     - all modules
     - 28 of 30
     - 30 of 30
     -
   * - ``acl_top``
     - control logic
     - 18 of 20
     - 19 of 20
     - 100

On the RTL of commit b9b18ef, with the bench of that commit, the top's draws gave the same figures
(30 of 30, and 19 of 20 with 2 more proved equivalent), with mutant 100 again the one survivor.
The launch change in the APB block of release 1.3 removed one mutation site ahead of it, and on
that RTL the same draws gave the same figures, with the same mutation as survivor 101.

Mutant 100 (101 from release 1.3 on) of the top inverts ``is_write`` in ``is_write | is_write_raw``, the load enable of
the level-4 holding register, and it is equivalent at the ports of ``acl_top``. With it the
register loads at every level-4 operation except a ``WRITE``. A ``WRITE`` always follows its
own five ``LOAD`` beats, and the last beat, which carries no data bit, leaves the encoding of
the complete data in the register. That is the word which the ``WRITE`` slot would have loaded.
Only a write reads the register, four cycles after its slot. In those four cycles no other
level-4 operation starts, except the first operation of a command right after a scrub
write-back, and that one loads the encoding of the same staging word again. ``scan_en`` opens
the clock gate of the register in both alike.

Mutant 15 of the slice holds bit 2 of the registered operation code at 0 in the decode of
``BIST_READ``, so that code 14 would start a BIST read too. The operations of the slice are
those of ``mt_op_e``, codes 0 to 12, and the top sends no other code. For every operation that
the slice boundary defines, the slice behaves as without the mutant.

Mutant 106 of the slice removes the collision flag of a lookup that arrives together with a
slot operation. *Tannate-ACL interface*, section "Slice boundary", gives that case its result
(``rs_valid`` with ``rs_error`` and no hit), and also says that the top never sends the two
together, so no input of ``acl_top`` reaches it. A bench of ``acl_slice`` on its own,
``tests/slice/acl_slice_collision_tb.sv``, now catches it. The slice's sign-off configuration
lists it as an extra bench, which counts for mutants and coverage but not at a release. The
top's bench alone still catches 29 of 30 and 19 of 20 at the slice.

The slice bench has one run, ``test=collision``. It loads bitmap words through the maintenance
pins and first checks plain lookups (both words, each word alone, no word, a double error in a
word that is read), and a ``READ`` with its ``UNLOAD`` beats. A lookup that comes with an
operation that needs no slot, or with one for another slice, must give its usual result. Then
each of the eight slot operations meets a lookup that would otherwise hit. That lookup must
return ``rs_valid`` with ``rs_error`` and no hit, and the operation must still take effect,
which a later lookup, status beat or data beat shows. Every result and returned beat is judged
at the fifth edge after its input, and ``rs_valid`` and ``mt_rvalid`` must stay low at every
other edge. Expected values come from the interface specification and the SEC-DED encoder of
the top's bench package. The bench does not use ``mbist_mode`` or scan, and resets the slice
only at the start.

With mutant 106 written by hand into a copy of the slice RTL, the run fails at each of the eight
colliding lookups with ``rs_error`` low, and the mutants check reports the same eight failures.

The top's twelve runs now simulate 787 us together, against 542 us before. ``priority`` takes
291 us instead of 164 us and ``memory_errors`` 139 us instead of 27 us. In the sign-off runs
above the twelve runs took 14.9 s together at the top and 17.0 s at the slice, against 13.0 s
and 9.3 s before. The machine was shared with other jobs, so these times vary by run.

The slice bench simulates 310 ``clk`` edges and runs in a few milliseconds. With ``-j 4`` the
slice's mutants check took 514 s with it and 486 s without it, and its bench check, which runs
only the top's bench, 323 s and 266 s, on the same shared machine.

Core reset at a command write
-----------------------------

A zero-delay simulation cannot show where a reset that falls a few ps before a ``pclk`` edge is
taken, so ``make check-reset-race`` simulates the ``pclk`` side of the top (``acl_apb`` and the
two reset synchronizers into ``pclk``) as a gate netlist. Yosys maps it to its own single-bit
gates, flops and the clock gates' latches, and each instance gets a delay of its own. Delay set
0 gives 10 ps to every gate and 40 ps to every flop and latch, and sets 1 to 8 draw 5 to 25 ps
and 30 to 60 ps from the instance name and the set. A behavioural model of the core's end of
the handshake stands behind it.

Each trial finishes a ``READ`` (``RSTATUS`` 01) or, in ``mbist_mode``, a ``BIST_START`` that
fails (``BIST_DONE`` and ``BIST_FAIL`` 1), clears ``IRQ_STATUS``, and then writes a ``READ``, a
``WRITE`` or a ``BIST_START`` to ``CMD`` while ``rst_n`` falls d ps before the setup edge or
the access edge, for d from -60 ps to 400 ps (setup edge) or 200 ps (access edge) in 1 ps
steps. ``rst_n`` stays low for 200 ns. Once ``READY`` is back, ``IRQ_STATUS``, ``RSTATUS``,
``STATUS`` and ``RDATA0`` must show one of the two endings of *Tannate-ACL interface*, section
"Resets", whole, and agree with ``apb_pslverr``. Around the setup edge every command must end
both ways, or the sweep has not crossed the refusal. There are 2,166 trials a set, and the nine
sets run side by side in about 70 s.

On release 1.3's RTL every trial of every set passes. The refusal moves from 121 ps before the
setup edge (set 0) to about 190 ps, and every write whose fall comes at the access edge is
accepted and then dropped. On the ``acl_apb`` of release 1.2 every set fails, 40 to 85 trials
each, all at the access edge: a fall 71 to 80 ps before it in set 0 (to 90 ps for
``BIST_START``) gives ``apb_pslverr`` 1 and still sets ``DONE`` and loads ``RSTATUS`` and
``RDATA0`` from the reset core, or clears ``BIST_FAIL`` or both BIST bits. The failing case of
``make check-reset-race-fails`` puts the raw core reset back into the launch and fails in every
set.

The netlist has no wire delay and no clock skew beyond the clock gates, and its flops have no
setup or hold window. The core model clears its result words in reset, which the sequencer does
not, so that a result copied from a reset core shows in ``RDATA0``. It leaves out slots, scrub,
cancel and drain. ``presetn`` does not fall during a trial, and ``RDATA1`` to ``RDATA4``,
``WDATA`` and the command word are not read back.
