Tannate-ACL interface
=====================

Tannate-ACL takes one packet key per ``clk`` cycle and returns, 18 cycles later, the number of the first of up to
960 range rules that the key matches. Software loads the rule tables over APB3 and can read back every stored
word. This page gives everything that can be seen at the ports of ``acl_top`` and at its registers, and the
boundary of the hardened slice ``acl_slice``. Numbers are decimal unless written in hexadecimal (``0x``).

Ports
-----

.. list-table:: ``acl_top`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888.8 ps in function and memory BIST, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - a key is offered in this cycle
   * - ``key_data``
     - in
     - 104
     - ``clk``
     - the key, fields as in the table below
   * - ``key_tag``
     - in
     - 12
     - ``clk``
     - returned unchanged with the result
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is presented
   * - ``res_hit``
     - out
     - 1
     - ``clk``
     - some rule matched
   * - ``res_index``
     - out
     - 11
     - ``clk``
     - number of the first matching rule; bit 10 is constant zero with 960 rules
   * - ``res_tag``
     - out
     - 12
     - ``clk``
     - the key's tag
   * - ``res_error``
     - out
     - 1
     - ``clk``
     - an uncorrectable error was met by this lookup; the other result bits are then not to be trusted
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - always high: every access completes in its access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - a command or data write was refused
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high level
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; changes only while both resets are asserted
   * - ``mbist_mode``
     - in
     - 1
     - static
     - memory BIST; changes only while both resets are asserted
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, free while ``test_mode`` is high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44
     - ``clk``
     - scan chains; 0 to 11 are the top's, 12 + 8s to 19 + 8s those of slice s

All inputs are sampled and all outputs driven on the rising edge of their clock.

Lookups
-------

Key fields
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - ``key_data`` bits
     - Width
   * - 0, source IPv4 address
     - 103:72
     - 32
   * - 1, destination IPv4 address
     - 71:40
     - 32
   * - 2, source port
     - 39:24
     - 16
   * - 3, protocol and destination port
     - 23:0
     - 24

Timing
~~~~~~

A key is taken at every rising edge of ``clk`` at which ``key_valid`` is high. There is no ready, and no key is
ever refused while the core is out of reset and ``mbist_mode`` is low. The result of a key taken at edge n is
presented at edge n + 18: ``res_valid`` is high and ``res_hit``, ``res_index``, ``res_tag`` and ``res_error``
belong to that key. The latency never changes. In a cycle without a result ``res_valid`` is low and
``res_hit``, ``res_index``, ``res_tag`` and ``res_error`` are all zero.

Classification
~~~~~~~~~~~~~~

Each field value v is placed in one of 256 intervals by a four-level search tree. A node holds three boundaries
b0, b1 and b2, and its child number is the count of those boundaries that are less than or equal to v (0 to 3),
compared as unsigned numbers. Level 1 is one node, level 2 has 4 nodes, level 3 has 16 and level 4 has 64.
With c1 to c4 the child numbers taken at levels 1 to 4:

* the level-2 node is c1,
* the level-3 node is 4 c1 + c2,
* the level-4 node is 16 c1 + 4 c2 + c3,
* the interval is 64 c1 + 16 c2 + 4 c3 + c4.

Software lays 255 sorted boundaries B0 to B254 into the tree so that the interval is the number of boundaries that
are less than or equal to v. The level-1 node holds B63, B127 and B191, level-2 node m holds B(64m + 15),
B(64m + 31) and B(64m + 47), level-3 node n holds B(16n + 3), B(16n + 7) and B(16n + 11), and level-4 node q holds
B(4q), B(4q + 1) and B(4q + 2). The hardware does not check the order, and a tree that is not sorted gives whatever
the walk above gives. Unused boundaries are set to the field's largest value.

A rule r (0 to 959) lives in slice s = r / 240, word w = (r mod 240) / 120 and bit b = r mod 120. For each field
and interval, each slice holds a 120-bit bitmap per word. Rule r matches a key when bit b of word w is set in slice
s's bitmap of the key's interval in every one of the four fields.

Each level-4 word also holds summary bits: for each of its four intervals, one bit for each slice and word. The
bitmap word (s, w) of the four intervals is read only when the summary bit (s, w) is set in all four fields. A word
that is not read counts as all zeros. Software must keep field f's summary bit (s, w) of an interval at 1 whenever
field f's bitmap word (s, w) of that interval has a rule bit set. A summary bit of 1 over an empty word is always
safe.

The result is the lowest r that matches. ``res_hit`` is 1 and ``res_index`` is r, or ``res_hit`` is 0 and
``res_index`` is 0 when no rule matches.

Memory words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Where
     - Addresses
     - Data bits
     - Codeword
   * - bitmap
     - each slice, field f, word w
     - 256, the interval
     - 120, bit b is rule 240 s + 120 w + b
     - 128
   * - level 3
     - top, field f
     - 64, the level-3 node (lookups use 0 to 15)
     - 96, boundary k in bits 32k + 31 to 32k
     - 104
   * - level 4
     - top, field f
     - 64, the level-4 node
     - 128, boundaries in bits 95 to 0, summary bit (c, s, w) in bit 96 + 8c + 2s + w
     - 137
   * - boundary register
     - top, field f, index 0 to 14
     - 15
     - the field's width (32, 32, 16 or 24)
     - 39, 39, 22 or 30

Boundary register 0 to 2 are the level-1 node's b0 to b2, and register 3 + 3m + k is boundary k of level-2
node m. Memory boundaries of the narrow fields 2 and 3 are compared on the field's low bits, and their upper bits
must be written as zero.

Error protection
~~~~~~~~~~~~~~~~

Every word and boundary register is stored as an extended Hamming codeword {p, c, d}: the data d in the low bits,
then the Hamming check bits c, then one overall parity bit p at the top. Data bit j takes Hamming position
q(j), the (j+1)-th integer from 3 upwards that is not a power of two (3, 5, 6, 7, 9, ...). Check bit i is the XOR of
the data bits whose position has bit i set, and p is the XOR of every data and check bit. With k data bits
there are as many check bits as the smallest r with 2^r >= k + r + 1, so 7 for 120 and 96 bits, 8 for 128 bits,
6 for 32 bits and 5 for 16 and 24 bits. The all-zero word is a valid codeword.

On every read the syndrome (the stored check bits XOR those computed from the stored data) and the parity of the
whole word are evaluated. A parity error with a syndrome of zero, of a power of two or of some q(j) is a single
error and is corrected. Any other non-zero syndrome is uncorrectable.

A lookup corrects single errors in every memory word it reads and flags ``res_error`` for any uncorrectable word
it reads. The boundary registers are checked in full every cycle: a key compared while any of the 60 boundary
registers holds a non-zero syndrome or parity error leaves with ``res_error`` set, because flop boundaries are
compared as stored. ``res_error`` is also set when a level-3 or level-4 word that the lookup read is
uncorrectable; the interval found is then arbitrary.

A checker visits the 60 boundary registers in turn, one a cycle, so each register is visited once in 60 cycles.
It writes a register with a single error back corrected and counts it as corrected, and a single error flags no
key taken more than 64 cycles after the slot that wrote it. It counts a register with an uncorrectable error each
time it visits it. A maintenance write to a boundary register in the same cycle wins over the checker's repair.
Only the scrubber and the checker count and log errors.

Registers
---------

All registers are 32 bits wide and sit in the ``pclk`` domain. Reserved bits read as zero. A read of an unmapped
address returns zero, and a write to an unmapped or read-only address is ignored, both without error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41434C01
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x03C07842
     - [3:0] words per slice (2), [7:4] slices (4), [15:8] rules per word (120), [26:16] rules (960)
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [0] ``SCRUB_EN``, background scrub on
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``READY``, [2] ``BIST_DONE``, [3] ``BIST_FAIL``
   * - 0x010
     - ``CMD``
     - WO
     -
     - a write starts a command, see below; reads return zero
   * - 0x014
     - ``RSTATUS``
     - RO
     - 0
     - [0] the last ``READ`` corrected a single error, [1] it found an uncorrectable one
   * - 0x020 to 0x030
     - ``WDATA0`` to ``WDATA4``
     - RW
     - 0
     - write data, bits 32i + 31 to 32i of the word in ``WDATAi``
   * - 0x040 to 0x050
     - ``RDATA0`` to ``RDATA4``
     - RO
     - 0
     - read data of the last ``READ``, ``BIST_RESULT`` or ``ERROR_READ``; words that it does not fill read zero
   * - 0x060
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``UE``, [1] ``CE``, [2] ``DONE``
   * - 0x064
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables for the bits of ``IRQ_STATUS``

``READY`` is high when both resets have ended and the core has reported that no operation is left from before
them. ``BUSY`` is high from an accepted ``CMD`` write until the command has finished and its results are in
``RDATA`` and ``RSTATUS``. A command that writes (``WRITE``, ``WRITE_RAW``, ``CLEAR``) finishes only after its last
slot operation has reached every memory (the sequencer waits 24 ``clk`` cycles after issuing it), so ``DONE``
always means that the command took effect.

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. ``UE`` is set when the scrubber or the boundary
checker finds an uncorrectable error, ``CE`` when either corrects one, and ``DONE`` when ``BUSY`` falls. Events
from the core reach ``IRQ_STATUS`` within about 10 ``pclk`` cycles. Several events close together may set a bit
only once.

Commands
~~~~~~~~

.. list-table:: ``CMD`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - ``OP``
     - 1 ``WRITE``, 2 ``WRITE_RAW``, 3 ``READ``, 4 ``CLEAR``, 5 ``BIST_START``, 6 ``BIST_RESULT``, 7 ``ERROR_READ``
   * - 5:4
     - ``KIND``
     - 0 bitmap, 1 level 3, 2 level 4, 3 boundary register
   * - 7:6
     - ``FIELD``
     - field
   * - 9:8
     - ``SLICE``
     - slice, for bitmaps
   * - 11:10
     - ``WORD``
     - word, for bitmaps
   * - 19:12
     - ``ADDR``
     - address, or boundary register index
   * - 20
     - ``CLR``
     - ``ERROR_READ`` clears the counters and the log

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Action
   * - ``WRITE``
     - writes the data bits from ``WDATA`` (120, 96, 128 or the field's width, from bit 0) to one word or
       boundary register, with check bits computed
   * - ``WRITE_RAW``
     - writes the whole codeword from ``WDATA`` as given, to inject errors
   * - ``READ``
     - copies the stored codeword, uncorrected, to ``RDATA`` (from bit 0, upper bits zero), and its check to
       ``RSTATUS``
   * - ``CLEAR``
     - writes the zero codeword to every address of every memory and to every boundary register
   * - ``BIST_START``
     - runs March C- on all 40 macros; refused unless ``mbist_mode`` is high
   * - ``BIST_RESULT``
     - for the macro named by ``KIND`` (0 bitmap, 1 level 3, 2 level 4), ``FIELD``, ``SLICE`` and ``WORD``:
       ``RDATA0`` [8] failed, [7:0] first failing address
   * - ``ERROR_READ``
     - ``RDATA0`` = {``UE`` count, ``CE`` count}, 16 bits each and saturating; ``RDATA1`` = the first
       uncorrectable location: [31] valid, and ``KIND``, ``FIELD``, ``SLICE``, ``WORD`` and ``ADDR`` in the
       bits of ``CMD``. ``SLICE`` and ``WORD`` are zero for a location in the top. With ``CLR``, ``RDATA`` holds
       the counts and the log from before the clearing

A write to ``CMD`` is refused with ``apb_pslverr`` when ``BUSY`` is high, when ``READY`` is low, when ``OP`` is
not one of the seven, when ``BIST_START`` is given with ``mbist_mode`` low, or when the target does not exist
(a bitmap ``WORD`` of 2 or more, a boundary index of 15 or more, a level-3 or level-4 address of 64 or more, or
``BIST_RESULT`` with ``KIND`` 3). Fields that the command does not use, and bits 31 to 21, are ignored. A write to
``WDATA`` is refused while ``BUSY`` is high. A refused write changes nothing.

Maintenance slots and ordering
------------------------------

Commands that touch a memory (``WRITE``, ``WRITE_RAW``, ``READ``, ``CLEAR``) and scrub steps run in
maintenance slots. A slot is a cycle in which ``key_valid`` is low. The operation then takes the place of the
missing key in the pipeline and reaches every memory at the stage where that key would have read it. In
``mbist_mode`` keys are ignored and every cycle is a slot.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - a lookup and a write to the same word or boundary register
     - keys taken before the slot read the old word, keys after it the new one, at every memory; a change that
       spans several words is not atomic, and software orders its writes so that each step is a valid table
   * - a scrub and an APB command
     - one operation runs at a time. A scrub step (read, status return, write-back) finishes before a waiting
       command starts, and a command finishes before the next scrub step. A scrub step begins at the slot of its
       read, so a command that arrives while the scrubber still waits for that slot goes first. ``WDATA`` is held
       in the ``pclk`` domain, so a scrub never changes it
   * - a command while one is pending
     - refused with ``apb_pslverr``
   * - a command whose setup edge comes while ``rst_n`` is low, or before ``READY`` after either reset
     - refused with ``apb_pslverr``. While ``presetn`` is low, every access is ignored (see Resets)
   * - ``CLEAR`` under traffic
     - it zeroes the level-4 words first, one address of all four fields in each slot from 0 to 63, so that every
       summary bit is zero. From then on every lookup misses. Each result during a clear is the old table's or a
       miss
   * - the parser leaves no slot
     - commands and scrubbing wait, ``BUSY`` stays high, and lookups are never delayed. ``ERROR_READ`` and
       ``BIST_RESULT`` need no slot
   * - the checker and a boundary write in one cycle
     - the write wins

Background scrub
~~~~~~~~~~~~~~~~

While ``SCRUB_EN`` is set, the scrubber runs one step whenever no command is waiting. A step reads one address
of one position in every slice and in the top at once. Positions 0 to 7 are the slices' bitmap macros (field
p / 2, word p mod 2) and, in the top, the level-3 macro of field p (p below 4, addresses below 16) or the level-4
macro of field p - 4 (p of 4 or more, addresses below 64). Steps run through positions 0 to 7 at address 0,
then at address 1, and so on to 255, and then start again. Once every read status has returned, a second slot
writes back the corrected codeword in each memory that found a single error. Each correction adds one to the
``CE`` count, and each uncorrectable word one to the ``UE`` count. The first uncorrectable location since the
last clearing is logged, the lowest slice first, then the top's memories, then the boundary registers.

Memory BIST
-----------

With ``mbist_mode`` high, ``BIST_START`` runs March C- on all 40 macros at once: write 0 upwards; read 0 and write
1 upwards; read 1 and write 0 upwards; read 0 and write 1 downwards; read 1 and write 0 downwards; read 0. Each
element steps through addresses 0 to 255, one operation a cycle, and the 64-word search macros take part while
the address is below 64. The test covers the bits that the design uses (128, 104 and 137). Writes bypass the
encoders. The command finishes, and ``BIST_DONE`` rises, within 2,800 ``clk`` cycles of its start. ``BIST_FAIL``
is set if any macro failed. Every memory then holds zeros, and the tables must be loaded again. ``BIST_DONE`` and
``BIST_FAIL`` clear when ``BIST_START`` is accepted.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in each clock domain. Neither
changes the contents of a memory or a boundary register. Each must stay low for at least 120 ns with both clocks
running, which covers the synchronizers, the pipelined core reset and both ends of every clock crossing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - every key in flight is dropped, with no result, from the second rising edge of ``clk`` after ``rst_n`` falls
       (the third when the fall comes too close to the first edge to be taken there). ``res_valid`` is low from
       that edge, and a result that leaves before it is whole. Keys are ignored while ``rst_n`` is low. The sequencer,
       scrubber, checker, BIST controller, counters and log return to idle and zero, and both ends of every
       crossing are cleared, so a command that has not finished is dropped: ``BUSY`` falls with ``RDATA`` unchanged
       and ``DONE`` is not set. A write whose slot came before the fall may still have reached the memories, so
       software reads the word back or writes it again. APB registers keep their values, and ``READY`` is low until the core is idle again.
       A ``CMD`` write is decided at its setup edge. It is refused with ``apb_pslverr`` when ``rst_n`` fell
       before that edge, and changes nothing. When ``rst_n`` falls after the setup edge, in the access phase or
       later, ``apb_pslverr`` stays low and the reset drops the command: ``BUSY`` falls, ``DONE`` is not set,
       ``RSTATUS`` and ``RDATA`` keep their values, and a ``BIST_START`` leaves ``BIST_DONE`` and ``BIST_FAIL``
       at 0. A fall within a few ps of the setup edge gives one of these two endings, whole
   * - ``presetn`` alone
     - the APB registers return to their reset values and ``irq`` falls. A command not yet in a slot is cancelled.
       One already in a slot completes in the memories, and its result is discarded. Lookups and scrub steps
       under way go on undisturbed; scrubbing then stops because ``SCRUB_EN`` is zero. ``READY`` stays low
       until the core reports idle
   * - both
     - as both rows above

While ``presetn`` is low, APB accesses are ignored: ``apb_prdata`` and ``apb_pslverr`` are zero and
``apb_pready`` is high. In ``test_mode`` the resets do not force ``apb_prdata``, ``apb_pslverr`` and ``irq`` low. Counting from the first rising edge of the clock after a reset rises, a key taken at edge
1 or 2 is ignored, one at edge 3 may be, and keys from edge 4 on are classified. An APB access whose setup phase
is at ``pclk`` edge 1 or 2 after ``presetn`` rises is ignored as during the reset, one at edge 3 may be, and from
edge 4 on it is served.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 888.8 ps, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - free
     - 0
     - ``clk`` 10 ns; the APB registers run on ``clk``
   * - ``mbist``
     - 0
     - 0
     - 1
     - as ``func``; keys are ignored and give no result

In ``test_mode`` the APB registers are clocked from ``clk`` through a clock multiplexer, the reset synchronizers
are bypassed, and every clock gate is held open while ``scan_en`` is high. Capture runs with ``test_mode`` high
and ``scan_en`` low, also on the 10 ns ``clk``. Scan chains hold at most 600 flops each. Because the scan flops
have only an inverted output, each chain inverts at every flop. After scan or BIST the tables must be loaded again.

Slice boundary
--------------

Each ``acl_slice`` registers every input at its pins and drives every output from a flop. The top sends a key's
lookup 11 edges after taking it, and the slice's result for it leaves the slice pins 5 edges later.

.. list-table:: ``acl_slice`` ports (W words per slice, 2 as built)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and synchronous reset from the top
   * - ``lk_valid``
     - in
     - 1
     - a lookup
   * - ``lk_interval``
     - in
     - 32
     - interval of field f in bits 8f + 7 to 8f
   * - ``lk_word_en``
     - in
     - W
     - read word w of this slice
   * - ``rs_valid``, ``rs_hit``, ``rs_error``
     - out
     - 1
     - result, some rule matched, an uncorrectable word was read
   * - ``rs_index``
     - out
     - 8
     - lowest matching local rule, 120 w + b
   * - ``mt_valid``, ``mt_op``, ``mt_select``
     - in
     - 1, 4, 1
     - maintenance operation and whether it addresses this slice
   * - ``mt_macro``, ``mt_addr``
     - in
     - 3, 8
     - bitmap macro (2f + w) and address
   * - ``mt_data``, ``mt_beat``
     - in
     - 32, 2
     - a beat of write data, or the expected BIST value in bit 0
   * - ``mt_rvalid``, ``mt_rdata``
     - out
     - 1, 32
     - a returned status or data beat
   * - ``mt_rce``, ``mt_rue``
     - out
     - 1
     - the read of a ``READ`` or scrub found a correctable or an uncorrectable error
   * - ``test_mode``, ``mbist_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains

``rst_n`` is registered at the pin like every other input, so it acts one edge after it is sampled low, and a
lookup or operation sampled at the first edge after it is sampled high is ignored. A lookup that arrives together
with an operation that needs a slot loses the macros to the operation and returns ``rs_valid`` with ``rs_error``
set and no hit. The top never sends the two together.

The operations on ``mt_op`` are those of the ``mt_op_e`` type in the RTL package. Each addresses the slice only
with ``mt_select`` high, and every returned beat leaves the slice pins 5 edges after its operation entered them. The
staging register is shared by loads, reads and scrubs, so the top starts a ``LOAD`` or ``SCRUB_WRITE`` only after
the return of an earlier ``READ``, ``SCRUB_READ`` or ``UNLOAD``.

.. list-table:: Slice maintenance operations
   :header-rows: 1

   * - Operation
     - Slot
     - Action
   * - ``LOAD``
     - no
     - staging bits 32 ``mt_beat`` + 31 to 32 ``mt_beat`` take ``mt_data``
   * - ``WRITE``, ``WRITE_RAW``
     - yes
     - the macro writes staging bits 119 to 0 with check bits, or all 128 staging bits
   * - ``READ``
     - yes
     - staging takes the stored codeword, and one status beat returns ``mt_rce`` and ``mt_rue``
   * - ``UNLOAD``
     - no
     - one data beat returns staging bits 32 ``mt_beat`` + 31 to 32 ``mt_beat``
   * - ``SCRUB_READ``
     - yes
     - as ``READ``, but staging takes the corrected codeword and a write-back is armed only on a single error
   * - ``SCRUB_WRITE``
     - yes
     - an armed write-back writes staging to the macro and is disarmed
   * - ``CLEAR``
     - yes
     - all eight macros write zero at ``mt_addr``
   * - ``BIST_RESET``
     - no
     - the fail flags and first failing addresses clear
   * - ``BIST_WRITE``
     - yes
     - all eight macros write ``mt_data[0]`` into every bit at ``mt_addr``
   * - ``BIST_READ``
     - yes
     - all eight macros read ``mt_addr``; a macro whose word differs from ``mt_data[0]`` in any bit fails, and its
       first failing address is kept
   * - ``BIST_UNLOAD``
     - no
     - one data beat returns [8] failed and [7:0] first failing address of macro ``mt_macro``
