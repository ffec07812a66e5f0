Design review
=============

The plan was reviewed by reading, against the requirements, before any design work, and only faults that could be
shown with a concrete case were kept. Each was fixed in the plan that *Tannate-ACL specification* describes, and a
second review of the fixed plan added three cases, S1 to S3. The last column names the bench run or run record that
covers each case, or says that it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With no keys, every cycle is a slot. A scrub reads address 18, and its write-back in the next slot reaches
       the macro a cycle before the corrected word exists, writing whatever the staging register held. That word is
       a valid codeword, and the corruption is never flagged.
     - serious
     - The write-back slot is issued only after every read status has returned, and only memories that found a
       single error write. APB data enters staging only while no operation is outstanding.
     - ``test=scrub`` passes
   * - R2
     - A clear under traffic that zeroes level-3 node 0 first sends a value of interval 6 down child 3 into interval
       12, whose summary and bitmap words are still loaded. The key hits a rule that neither the old nor the empty
       table would give.
     - serious
     - A clear first writes the 64 level-4 addresses of each field, after which all summary bits are zero and
       lookups miss.
     - ``test=clear`` passes
   * - R3
     - The kit's 256x128 model ORs a write into the stored word and its 64x256 model is an empty stub. March C-
       then fails on every bitmap macro, a clear changes nothing, and a bit upset from 0 to 1 can never be scrubbed.
     - serious
     - Overwrite models of both macros behind the SRAM wrappers, named as the macro models at both levels.
     - ``test=bist`` passes: all 40 macros pass, and zero written over ones reads back as zero
   * - R4
     - Bit 31 of field 1's level-1 boundary 0x0A000000 flips. Keys from 10.0.0.0 up to 138.0.0.0 take the wrong
       child, read valid words of the wrong subtree and leave misclassified with ``res_error`` low for up to 60
       cycles. A double upset is never repaired or reported.
     - serious
     - Each boundary register is checked in each cycle, and an error is ORed into the key's error bit at T1. A
       double error is counted, logged and raised on ``irq``. S1 made the check a full one.
     - ``test=boundary`` passes
   * - R5
     - ``presetn`` pulses while read A waits for a slot. Both ends of the handshake clear, but A stays in the
       sequencer. Read B is accepted and gets A's data, and each later read is one behind.
     - serious
     - The APB reset, synchronized into ``clk``, cancels an APB operation not yet in a slot and discards the return
       of one already in a slot. The APB side refuses commands until the core reports idle.
     - ``test=apb_reset`` passes
   * - R6
     - East of the search region all east-west wires of the top run in the 12 um spine. With a maintenance bus of
       48 wires each way for each slice, they come to 506 against about 328 usable M4 and M6 tracks.
     - serious
     - One maintenance bus each way, broadcast east with a select for each slice and merged west in the spine
       flops, and a budget of about 250 wires at any cross-section.
     - top placement, runs 005 and 009, and the routed top, run 048: global route without overflow and
       detailed routing without a violation
   * - R7
     - At three words per slice, local rule 359 needs 9 bits but ``rs_index[7:0]`` reports 103, and
       ``lk_word_en[1:0]`` has no enable for word 2.
     - minor
     - All slice port widths follow ``WORDS_PER_SLICE``. One word per slice would also need a new outline.
     - Verilator lint of the slice at 1, 2 and 3 words passes. At one word the scrubber's position field
       cannot name the top's level-4 macros, which stays open
   * - R8
     - ``scan_en`` was listed as static with the mode pins, yet each capture pattern needs it to fall and rise.
     - minor
     - Only ``test_mode`` and ``mbist_mode`` are static, and they change only while both resets are asserted.
     - The scan simulation follows its shift test with one capture edge at ``scan_en`` low and ``test_mode``
       high, and 1,384 flops of the routed slice and 5,767 flops of the routed top with its slices
       capture what the RTL gives them (release runs 058 and 060). It checks only the pipeline, pin and clock-gated
       flops listed in *Tannate-ACL test note*, section Scan chains, and without delays
   * - R9
     - A macro clock advance of 40 ps set at the slow corner shrinks to about 19 ps at the fast corner. That leaves
       about 6 ps of hold margin on each of a search macro's 264 inputs before OCV and flat-timing losses.
     - minor
     - The advance is set to meet hold at the fast corner, and one hold buffer per macro input is budgeted where it
       falls short.
     - hold at FF in the top's flat timing. The top's search macros take no advance and rely on hold
       repair, since 40 ps of advance cost 171 ps of setup on their write data (run 042). Flat
       timing missed hold at FF by 2.7 ps on ``mt_data[29]`` into two slices in run 054, none at
       a search macro input; with the slices' hold checks taken 1.3 times as long in the hold ECO
       it passes at +1.0 ps at FF in release run 058. Flat hold at SS missed there by 4.4 ps on
       slice return paths, since the slice view gives its late clock-to-output arc; with the
       slices' arcs taken at 0.84 in the hold ECO, flat timing of release run 060 passes hold in
       every mode (+11.5 ps at SS, +8.4 ps at FF). Closed
   * - R10
     - The top holds some 6,000 flops, and ten chains come to about 600 each, and the 10% balance would push some
       past the limit of 600.
     - minor
     - Twelve chains in the top, 44 scan ports in all.
     - chain length report of the scan stitching: twelve top chains of 578 to 579 flops and eight
       slice chains of 311 to 312. The scan shift simulation of the routed netlists found the
       stitcher's lengths at both levels (release runs 058 and 060)
   * - R11
     - With one feed point per bump, the top's static IR drop reads 1.5 to 2.2% against its share of 1.5%.
     - minor
     - Each bump is fed as points spread under its 16 um pad, and the README states the assumption.
     - the top's IR check with three feed points under each pad: 4.21% VDD and 3.23% VSS with the
       first grid (run 048), 1.15% VDD and 1.13% VSS with the grid sized from the current budget in
       *Tannate-ACL specification*, section Power grid (run 054), and 1.08% VDD and 1.10% VSS in
       release runs 058 and 060. With the slice's 0.20% and 0.27% the drop stays under 1.37% on
       either rail. Closed
   * - S1
     - Two bits flip in one boundary register. Its overall parity still checks, and a parity-only check passes it,
       and keys compared against the wrong boundary leave with ``res_error`` low.
     - serious
     - The full syndrome and the parity of all 60 registers are checked in each cycle.
     - ``test=boundary`` passes (double error written with ``WRITE_RAW``)
   * - S2
     - The 355 ps result budget is referred to the ``clk`` pin, but the clock reaches the result flops only after
       crossing the strip to the east edge, and that delay was left out of the time counted for the output path.
     - serious
     - The result flops are clocked from an early tap of the clock trunk that is not balanced to the slices. The
       spare 19th cycle stays reserved.
     - Not built as stated. Sign-off counts port budgets from the mean clock arrival at the
       registers and holds the port registers close to that mean, so the result flops are
       balanced to the mean with the rest of the tree (run 046). In run 054 the result flops came
       58.9 ps before the mean at SS, beyond the 44.4 ps port skew limit, because the spine
       trunk's wire slows less from FF to SS than the buffers do. With the spine balanced 14 ps
       later (run 057) they sit 22.7 ps from the mean at SS and 39.4 ps at FF in release run 058,
       and 21.5 and 40.0 ps in release run 060, where the result ports meet their 355 ps budget
       (+304.1 ps at SS) in ``signoff``. Release run 063 missed the limit at FF (50.5 ps), and with
       the result leaves padded to the key registers the result flops sit 29.9 ps ahead of the mean
       at SS and 31.8 ps after it at FF in release run 065 (+307.0 ps on the budget at SS), and 41.6 ps
       ahead of it at SS and 22.8 ps after it at FF in release run 073 (+349.9 ps), and 31.8 ps ahead of
       it at SS and 26.7 ps after it at FF in release run 074. Closed
   * - S3
     - The shift constraints held ``scan_en`` at 1, and in ``func`` the APB registers and the core are
       asynchronous. Capture paths between APB registers and core flops were therefore timed in no mode.
     - minor
     - The shift constraints set no constant on ``scan_en`` and time shift and capture together, with no
       asynchronous exception between APB registers and core.
     - the shift-mode constraints leave ``scan_en`` free, and ``signoff`` timed shift mode on the routed top.
       Hold missed by 17.2 ps at SS on an APB input in run 048. In release run 060 shift passes setup
       and hold at SS and FF (hold +22.7 and +8.4 ps), and flat timing in ``shift`` passes setup
       and hold (+223.9 ps, +8.4 ps). Closed
