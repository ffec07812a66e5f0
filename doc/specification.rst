Tannate-ACL specification
=========================

Tannate-ACL is the ingress ACL classifier of the switch. In each cycle of its 1.125 GHz clock it can take one
104-bit packet key with a 12-bit tag, and 18 cycles later it returns the number of the first of up to 960 range
rules that the key matches. There is no ready signal, and no key is held back. The switch has eight of these stages,
two in each ingress pipe.

The block is built in ASAP7 as a top level (``acl_top``) and four copies of one hardened slice (``acl_slice``). For
each of the four key fields, the top finds the interval between sorted boundaries that the field value falls in and
sends the four interval numbers to the slices. Each slice reads the rule bitmap of each interval, corrects it, ANDs
the four fields and encodes the first set bit. The top then takes the lowest slice that matched. Software loads the
rule tables over APB3, and a scrubber repairs upset bits in the background. Both use the cycle without a key that
the parser leaves in every 32.

What can be seen at the ports and registers is specified in *Tannate-ACL interface*. This page explains how the
design meets it and derives its main sizes and margins.

Classification
--------------

The key holds four fields, which are the source and destination IPv4 addresses, the source port, and the protocol
with the destination port (*Tannate-ACL interface*, section "Key fields"). For each field, software chooses up to
255 sorted boundaries. They cut the field's range into 256 intervals, and the interval of a value is the number of
boundaries that are less than or equal to it. A rule is a range in each field and covers a run of intervals in each
field. It matches a key when it covers the key's interval in all four fields.

Search tree
~~~~~~~~~~~

A binary search over 255 boundaries takes eight dependent compare steps. We use a four-way tree with four levels
instead. A node holds three boundaries, the value is compared with all three at once, and the number of them that
are less than or equal to the value (0 to 3) picks the child. Levels 1 and 2 hold 15 boundaries per field in flops,
and all 15 are compared in one cycle. Level 3 (16 nodes) and level 4 (64 nodes) each sit in one ``fakeram7_64x256``
macro per field, addressed by the path taken so far. The level-4 word also carries the summary bits of its four
intervals.

Software lays the sorted boundaries B0 to B254 into the tree as in the table below. The child numbers c1 to c4 then
spell out the interval in base 4, 64 c1 + 16 c2 + 4 c3 + c4. Unused boundaries are set to the field's largest value
and sort to the end.

.. list-table:: Placement of the sorted boundaries
   :header-rows: 1

   * - Level
     - Nodes
     - Boundaries of node n
     - Stored in
   * - 1
     - 1
     - B63, B127, B191
     - boundary registers 0 to 2
   * - 2
     - 4
     - B(64n + 15), B(64n + 31), B(64n + 47)
     - boundary registers 3n + 3 to 3n + 5
   * - 3
     - 16
     - B(16n + 3), B(16n + 7), B(16n + 11)
     - level-3 macro, address n
   * - 4
     - 64
     - B(4n), B(4n + 1), B(4n + 2)
     - level-4 macro, address n

As an example, take field 2 (the source port) with its boundaries 256 apart, Bj = 256 (j + 1), and the value 38,500.
The boundaries 256 to 38,400 are less than or equal to it, which is 150 of them, and the value lies in interval 150.
The search finds the same interval in four steps.

.. list-table:: Source port 38,500 in the search tree
   :header-rows: 1

   * - Level
     - Node
     - Boundaries
     - Child
   * - 1
     - 0
     - 16,384, 32,768, 49,152
     - 2
   * - 2
     - 2
     - 36,864, 40,960, 45,056
     - 1
   * - 3
     - 9
     - 37,888, 38,912, 39,936
     - 1
   * - 4
     - 37
     - 38,144, 38,400, 38,656
     - 2

The interval is 64 x 2 + 16 x 1 + 4 x 1 + 2 = 150. In the pipeline below, the first two levels are resolved together
at T1, which also registers the level-3 address 9 (4 c1 + c2). The level-3 word at address 9 is read at T2 and T3
and corrected at T4, and T5 registers the level-4 address 37 (16 c1 + 4 c2 + c3). The corrected level-4 word is
ready at T8. At T9 the top forms interval 150 and takes the summary bits of child 2 of word 37, which are bits 112
to 119. Each slice then reads address 150 of its field-2 bitmap macros.

Rules and summary bits
~~~~~~~~~~~~~~~~~~~~~~

Rule r lives in slice r / 240, word (r mod 240) / 120 and bit r mod 120. Rule 845, for example, is bit 5 of word 1
in slice 3. For each field and word, a slice holds one ``fakeram_256x128`` macro that stores a 120-bit bitmap for
each interval, addressed by the interval. If rule 845 allows source ports 38,400 to 40,959, then with the boundaries
of the example bit 5 is set at addresses 150 to 159 of slice 3's macro for field 2, word 1, and clear at all other
addresses. A field that the rule does not care about has the bit set at all 256 addresses.

A slice reads the four bitmaps of the key's intervals and ANDs them bit by bit, and a leading-one encoder gives the
lowest set bit. The top takes the lowest slice that matched. The lowest rule number therefore wins, and software
gives the rules of highest priority the lowest numbers.

Reading all eight bitmap words in each slice for each key would cost power for words that cannot match. Summary bits
avoid those reads. There is one summary bit for each field, interval, slice and word, which is 8 bits an interval at
two words per slice, and it is stored in the level-4 word beside the boundaries. Software keeps it at 1 whenever
that bitmap word has any rule bit set for that interval. At T9 the top ANDs the summary bits of the four intervals
into eight word enables, one for each slice and word. A slice reads a word only when its enable is set, and a word
that was not read counts as all zeros. A summary bit of 1 over an empty word only costs power, but a summary bit of
0 over a word with rule bits hides those rules. In the example, if no rule in slice 0 allows source port 38,500, the
field-2 summary bits of slice 0 for interval 150 are 0, and slice 0 reads neither word for the key, whatever the
other fields hold.

Pipeline
--------

Keys arrive with ``key_valid`` and no ready, and the block accepts one in each cycle. The latency from the edge that
samples a key to the edge that presents its result is 18 cycles, against a limit of 19. The spare cycle is kept in
reserve for the spine (see `Clock tree`_).

.. list-table:: Lookup pipeline
   :header-rows: 1

   * - Edge
     - Place
     - Registered at this edge
   * - T0
     - top, west edge
     - key, tag and valid, next to their pins
   * - T1
     - top, search
     - each field compared with its 15 flop boundaries, the boundary check ORed into the key's error bit, and the
       level-3 address
   * - T2
     - top, search
     - level-3 address sampled by the macro
   * - T3
     - top, search
     - level-3 codeword, taken from the macro pins
   * - T4
     - top, search
     - level-3 word corrected, with its uncorrectable flag ORed into the error bit
   * - T5
     - top, search
     - three level-3 boundaries compared, and the level-4 address
   * - T6
     - top, search
     - level-4 address sampled by the macro
   * - T7
     - top, search
     - level-4 codeword, taken from the macro pins
   * - T8
     - top, search
     - level-4 word corrected
   * - T9
     - top, search
     - three level-4 boundaries compared, the interval formed, and the summary bits of the four fields ANDed into
       eight word enables
   * - T10
     - spine
     - intervals, word enables and valid in the first transport stage
   * - T11
     - slice pins
     - the lookup, registered at the slice's input pins
   * - T12
     - slice
     - interval and chip enable sampled by the bitmap macros
   * - T13
     - slice
     - 1,024 read bits, taken from the macro pins
   * - T14
     - slice
     - each word corrected, and words that were not read forced to zero
   * - T15
     - slice
     - four-field AND and the first encoder stage
   * - T16
     - slice pins
     - slice hit, local rule index and error bit, at the slice's output pins
   * - T17
     - spine
     - slice results on their way to the east end
   * - T18
     - top, east edge
     - lowest matching slice chosen, and the result registered next to its pins

The tag, a copy of the valid bit and the top's part of the error bit travel with the key in the top's flops along
the spine to the east edge, outside the slices.

Read data capture
~~~~~~~~~~~~~~~~~

Each macro read is captured at the edge after the macro samples its address, by flops that take the data straight
from the macro's output pins with nothing but wire in between. There are three reasons for this. The macro's
clock-to-output takes 240 ps of the 888.8 ps cycle, and a 128-bit SEC-DED correction behind it would not fit in the
rest. Our macro models give defined read data only in the cycle after a read (see `Memories`_), so the data has to
be taken at that edge. And the capture flops are also the BIST compare point, which keeps BIST registers off the
read path.

Test and maintenance logic reaches the macros only through multiplexers in front of their input pins, and scan
replaces flops in place. No test logic adds a cycle to a lookup.

Maintenance slots
~~~~~~~~~~~~~~~~~

When ``key_valid`` is low at T0, the maintenance sequencer in the top may claim that cycle. Its operation then
travels down the pipeline in place of the missing key and reaches each memory at the stage where a key would have
read it. Because it takes the place of a key, a lookup sees each word wholly before or wholly after a write. The
sequencer runs one operation at a time, APB commands first and then scrub steps. The outcomes where requests meet
are listed in *Tannate-ACL interface*, section "Maintenance slots and ordering".

One maintenance bus runs east along the spine in the pipeline flops and is broadcast to all slices with a select for
each. One return bus runs west and is merged in the spine flops, since only one slice answers a read and a scrub
status needs only two bits a slice. Write data is loaded in 32-bit beats into the slice's 128-bit staging register
ahead of the slot, and a read returns through a 32-bit path.

Memories
--------

The design has 40 macros from the ASAP7 kit.

.. list-table:: SRAM macros
   :header-rows: 1

   * - Macro
     - Count
     - Size
     - Holds
   * - ``fakeram7_64x256``
     - 8, in the top
     - 33.25 x 46.8 um
     - the level-3 and the level-4 nodes of each field, as 104-bit and 137-bit codewords in the low bits
   * - ``fakeram_256x128``
     - 8 in each slice, 32 in all
     - 16.72 x 84.0 um
     - one field and word of one slice, a 128-bit codeword for each interval

All pins of both macros are on the left edge in M4. The macros are placed in R0 or MY only, with their pins facing a
logic channel. Lookups use 16 of the 64 level-3 addresses, while BIST and clear use all 64. The unused upper bits of
the 64x256 macros are written as zero and left unread.

The kit's Verilog model of ``fakeram_256x128`` ORs the write data into the stored word. A write can then set bits
but not clear them. With it a clear changes nothing, March C- fails, and a bit upset from 0 to 1 cannot be scrubbed.
The kit's ``fakeram7_64x256`` model is an empty stub, and the search would read nothing from it. We therefore model
both macros ourselves. In our models a write replaces the word, and read data is undefined after a cycle that was
not a plain read. A design that relied on held read data therefore fails in simulation. They sit behind the SRAM
wrappers (``acl_sram_256x128`` and ``acl_sram_64x256``), and the sign-off configuration of both levels names them as
the macro models.

Error protection and scrubbing
------------------------------

The rule tables are loaded once and then read in each cycle for a long time, much like the configuration memory of
an FPGA. A single-event upset, a bit flipped by an energetic particle, stays until the word is written again, and it
changes the classification of each key that reads it (*Completion and Testing of a TMR Computing Testbed and
Recommendations for a Flight-Ready Follow-On Design*, chapter I, section B.1, "Single Event Upset (SEU)", and *An
FPGA-based Radiation Tolerant SmallSat Computer System*, section 2, "Radiation Effects on Space Computers"). Both
documents describe protecting configuration memory by checking it in the background and writing it again (the thesis
in chapter VII, section B.3.b, "Xilinx FPGA", and the SmallSat paper in section 3, "Prior Work", and in section 5,
"Software"). We do the same with SEC-DED codes. They also let each lookup correct a single error in line, and they
let the scrubber repair a word without a stored good copy.

Each memory word and boundary register is stored as an extended Hamming codeword, laid out as in *Tannate-ACL
interface*, section "Error protection". A lookup corrects a single error in each word it reads. A double error in
any word it reads sets ``res_error`` on its result, and the other result bits are then not to be trusted.

Background scrub
~~~~~~~~~~~~~~~~

While ``SCRUB_EN`` is set, each scrub step reads one address of one macro position in all four slices and in the top
in one slot. A memory that finds a single error keeps the corrected codeword in its staging register. Once every
read status has come back, about 18 cycles after the read, a second slot writes the corrected word back in the
memories that found a single error. The write-back cannot go earlier, because the corrected word does not exist
until the read has passed the correction stage. No other operation starts between the read and the write-back. Since
APB write data stays in the ``pclk`` domain until a command starts, nothing else can reach the staging registers
during a step. Corrected and uncorrectable errors are counted, and the first uncorrectable location is logged.

A pass covers 8 positions at 256 addresses, or 2,048 steps. With keys in 31 of 32 cycles, a step without a
write-back takes one slot of 32 cycles, and a pass takes about 65,500 cycles or 58 us. A word escapes correction
only if two upsets hit it within that time.

Boundary registers
~~~~~~~~~~~~~~~~~~

The 60 level-1 and level-2 boundaries are compared as stored, because a correction in front of the T1 comparators
would not fit in the cycle. Instead the full syndrome and the overall parity of each register are checked in each
cycle, and any error is ORed into the error bit of the key compared at T1. A key that meets an upset boundary
therefore leaves with ``res_error`` set, even while a single error waits for repair.

A check of the overall parity alone would be cheaper. But two flips in one register keep its parity, and such a
check would pass a double error silently. The thesis cited above makes the same point about parity in chapter VII,
section B.3.c, "Memory". For example, if level-1 boundary 0 of field 1 holds 0x0A000000 and bits 31 and 30 flip, it
reads 0xCA000000. The parity still checks, but the syndrome does not. Keys from 10.0.0.0 up to 202.0.0.0 now take
the wrong child, and the full check makes them leave with ``res_error`` set. The full check of all 60 registers
costs about 6,500 two-input XOR gates in the top, some 4,600 more than parity alone (an estimate, to be confirmed by
the first synthesis).

A checker also visits the 60 registers in turn, one a cycle, and writes back a register with a single error in
corrected form. How long such an error can still flag keys is given in *Tannate-ACL interface*, section
"Error protection". The checker counts a double error on each visit and raises ``irq`` if it is enabled, and
software then writes the register again.

Scan shift leaves the boundary registers holding shifted data, and BIST leaves the memories at zero. The tables are
loaded again after either.

Memory BIST
-----------

With ``mbist_mode`` high, one controller in the top runs March C- on all 40 macros at once at the functional clock
of 1.125 GHz, which tests the macros at speed. It steps the addresses from 0 to 255 for each element and broadcasts
one operation a cycle over the maintenance bus. The ten operations per address give 2,560 cycles plus the pipeline
depth, well inside the 4,000-cycle limit. The 64-word search macros take part only while the address is below 64,
and each of them still sees a complete March sequence over its addresses. Writes bypass the SEC-DED encoders, and
the check bits are tested like the data bits.

Each slice compares the read data at its capture flops and keeps a fail flag and the first failing address for each
of its eight macros. The top does the same for its eight. Software starts BIST and reads each macro's result over
APB (*Tannate-ACL interface*, section "Memory BIST"). All memories hold zeros afterwards, which are valid codewords,
and the tables must be loaded again.

Clocks, resets and modes
------------------------

``clk`` runs at 888.8 ps in the functional and memory-BIST modes and at 10 ns in scan shift, and it clocks
everything but the APB registers. ``pclk`` runs at 10 ns, asynchronous to ``clk``, and clocks the APB registers and
their side of each crossing. APB commands cross into ``clk`` by a toggle handshake through two-flop synchronizers,
with the data held stable until the acknowledge returns. Status and read data come back the same way, and interrupt
events cross as toggles. Synchronizers, clock gates and clock multiplexers sit behind wrappers.

Each reset is asserted asynchronously and released through its own synchronizer in each clock domain. There are four
synchronizers in all, for the core reset and the APB reset in each of the two domains. Because ASAP7 has no scan
flop with an asynchronous reset, the other flops have a synchronous reset or none. The core reset reaches the spine
and the slices through pipeline flops, which is why the slice's ``rst_n`` is synchronous. A reset can fall at any
phase of a clock, so every flop that decides an operation, a command step, a crossing event or a result takes it
from a flop of its own clock and sees it at the same edge. The control unit takes both resets in ``clk`` through one
flop each, the APB registers take the core reset through one ``pclk`` flop, and the result flops take the core reset
through one flop at the east edge. Only the APB outputs, ``READY`` and the refusal of a command follow a reset the
moment it asserts. The refusal is taken by one flop at the setup edge, which also drives ``apb_pslverr``, and
everything a ``CMD`` write does at its access edge follows that flop, so a fall in the access phase cannot leave
the write half taken. In ``test_mode``, where the resets come straight from the pins, they no longer force the APB
outputs low. Either reset clears both ends of each handshake, and a
transfer in flight is completed or dropped as a whole. The sequencer acknowledges a command only once its last slot
operation has left the pipeline, because until then the core reset can still drop that operation. Neither reset
changes the tables. The minimum length of each reset, and what each does alone, are given in *Tannate-ACL interface*, section
"Resets".

The three modes (``func``, ``shift`` and ``mbist``) are defined in *Tannate-ACL interface*, section "Modes". In
``test_mode`` a clock multiplexer clocks the APB registers from ``clk``, the reset synchronizers are bypassed, and
the clock gates are held open while ``scan_en`` is high.

Each mode has a constraints file. In ``func`` and ``mbist``, ``clk`` and ``pclk`` are asynchronous clock groups, and
the crossings are checked by the clock-domain-crossing check instead of by timing. Scan capture runs with
``test_mode`` at 1 and ``scan_en`` at 0 on the same 10 ns ``clk`` as shift. The ``shift`` constraints therefore set
``test_mode`` to 1 but put no constant on ``scan_en``, and one timing run covers the shift paths and the capture
paths together. In this mode the APB registers run from ``clk``, and the paths between them and the core are
ordinary single-clock paths with no asynchronous exception. ``test_mode`` and ``mbist_mode`` are constants in each
mode, since they change only while both resets are asserted.

Scan
----

All flops except those of the reset synchronizers are on scan chains. A chain holds at most 600 flops, and the
chains of each instance are balanced within 10%, which means the shortest is at least 90% of the longest.

.. list-table:: Scan chains
   :header-rows: 1

   * - Instance
     - Chains
     - Flops
     - Flops per chain, first estimate
   * - ``acl_top``
     - 12
     - about 6,000
     - about 500
   * - each slice
     - 8
     - about 2,640
     - about 330

Scan shifts at 100 MHz, and a 600-flop chain loads in 6 us. The slice chains run to the west-edge ports through the
spine as plain wires, and each chain stays within one instance. The port of each chain is given in *Tannate-ACL
interface*, section "Ports". OpenROAD's scan replacement does not work on ASAP7, and an odb script of the flow swaps
the flops for ``SDFH`` cells and stitches the chains by location. ``SDFH`` has only an inverted output, and a chain
inverts at each flop. The scan shift simulation and the test patterns allow for this. The chain lengths are fixed by
the scan insertion after the first synthesis.

Partitions and floorplan
------------------------

The block fills a strip between two match-action stages, one to the north and one to the south, about 770 um long
and 192 um high. An east-west spine no wider than 12 um runs along its middle. West of the slices lies the search
region, and the four slices sit on the spine in two mirrored pairs with a gap of at most 12 um between the pairs.
The north slice of each pair is placed in R0 and the south one in MX, which puts the pins of both on the spine edge.
Keys, APB, clocks, resets and test ports enter on the west edge, results leave on the east edge, and the north and
south edges carry no signals.

.. list-table:: Floorplan regions
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - search
     - about 190 um long, full height
     - the eight search macros in a north row (fields 0 and 1) and a south row (fields 2 and 3), comparators,
       boundary registers, APB, sequencer and BIST controller
   * - slice
     - about 280 x 90 um
     - eight bitmap macros in one row flush with the outer edge, logic channels between them, pin flops and encoder
       along the spine edge
   * - spine
     - at most 12 um wide
     - transport flops, maintenance buses, tag line and scan wires
   * - result
     - about 15 um long
     - slice merge and result flops at the east edge

Within a slice, the macros of fields 0 and 1 face each other across one channel and those of fields 2 and 3 across
the next, first for word 0 and then for word 1. The first AND of two fields is done in the channel, and the encoder
sits at the middle of the spine edge beside the slice pins.

The spine's 12 um hold 250 M4 tracks and 187 M6 tracks, about 330 of them usable once power and pin access are
allowed for. We budget at most about 250 east-west wires at any cross-section. That budget is the reason for the
single maintenance bus each way.

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

Clock tree
----------

``clk`` enters on the west edge at the spine and runs east on a buffered trunk in the spine. Taps feed the search
region, the spine flops and each slice's clock pin at the middle of its spine edge. The top balances each slice pin
against the slice's own insertion delay, which its timing view gives.

The result flops at the east edge are fed from an early tap of the trunk that is not balanced to the slices. The 355
ps output delay of the result is referred to the ``clk`` pin by chip integration, and any time that the clock spends
on its way east is lost to the output path (see `Timing budgets`_). The early tap takes that time from the T17 to
T18 path in the spine instead. The spare 19th cycle stays in reserve for the case where that path then fails, and it
would then become a second spine stage. The clock latency reached at the result flops will be given by the flat
timing run.

The macro clock pins are clocked ahead of the logic around them. The macros need 50 ps of hold, 55 ps derated, on
each input, which is some 140 inputs on a bitmap macro and 264 on a search macro. An early macro clock meets that
without buffer chains and gives the read path the same time back. The advance shrinks with cell delay. It is set to
meet hold at the fast corner, where it is about 40 ps, and it is about 80 ps at the slow corner. One hold buffer per
macro input is budgeted where it falls short.

Flops and clock buffers use RVT cells. LVT and SLVT cells go only on critical paths, and SLVT is held to 32% of the
cells.

Power grid
----------

Each slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps and an M8
and M9 mesh, and it joins the slices from M7. The macros have their supply pins on M4 and are crossed by M5 straps.

The static IR drop limit of 2% per rail is shared between the levels, because their drops add. A slice gets 0.5% and
the top 1.5%, and we design the top for 1.2% so that the sum stays under 2% with margin. Each macro is taken at 3
mW, which is 120 mW for all 40 running together in BIST. The top is fed at bump sites on M9 at a 50 um pitch for
each rail (VDD at x = 30.2 um and VSS at 52.0 um, then every 50 um, in four rows), 15 by 4 sites a rail over the
die, and each bump is modelled as points spread under its 16 um pad. With a single feed point per bump the top's
drop would read 1.5 to 2.2%. The result depends on this assumption, and the README states it.

The grid is sized from the current that it carries. The workload draws about 290 mW at 0.7 V (run 048), which is
414 mA a rail:

.. list-table:: Current budget of the top grid, per rail
   :header-rows: 1

   * - Load
     - Power
     - Current
     - Bumps above it
   * - each slice
     - 55.3 mW
     - 79 mA
     - 10, so 7.9 mA a bump
   * - eight search macros
     - 49.5 mW
     - 71 mA
     - 16 over the search region, with its logic, so 6.2 mA a bump
   * - the top's own logic
     - 19 mW
     - 27 mA
     -

The 1.2% is 8.4 mV. Sign-off's analysis reads a slice as one load and draws its whole current at the slice's centre
line, about 4.6 mA on each of its 17 M6 supply pins a rail. The top grid must therefore carry 79 mA from that one
column up to the mesh, as well as the spread load of its own rows. The resistances that matter are per square 0.38
ohm on M6 and 0.401 ohm on M7 to M9, and 8.2 ohm a cut between M6 and M8. Along a strap, a 0.288 um slice pin has
1.32 ohm/um, a 0.544 um M7 strap 0.74 ohm/um and a 2.0 um M8 or M9 strap 0.20 ohm/um.

.. list-table:: Top grid, per rail
   :header-rows: 1

   * - Layer
     - Straps
     - Sheet resistance of the mesh
   * - M7 over the slices
     - 0.544 um every 2.176 um
     - 1.6 ohm/sq
   * - M7 elsewhere
     - 0.544 um every 10.8 um, leaving the layer to signal routing
     - 7.9 ohm/sq
   * - M8
     - 2.0 um every 6.4 um
     - 1.3 ohm/sq
   * - M9
     - 2.0 um every 12.5 um, on the bump columns
     - 2.5 ohm/sq

M8 and M9 carry only power, so their straps take the layer's widest width (2.0 um on M8) with 1.2 um between the
nets. M9's pitch must divide 25 um, so that each net's straps lie on its bump columns. The top routes no signal
across a slice, so M7 there holds about half its area in supply straps. The core grid stops 0.2 um from a slice.
With the 1 um macro halo that it first kept, the spine rows beside the slices had no via to M5 and drew their
current along 275 um of M1 and M2 rail, which was the worst drop of run 048.

Static drop on the routed top of run 048 with each trial grid, from OpenROAD's analysis with that run's power and
bumps (estimates; the signed-off figure comes from the sign-off run):

.. list-table:: Trial grids on the layout of run 048
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - M7 10.8 um, M8 and M9 1.6 um every 25 um, halo 1 um (run 048)
     - 4.21%
     - 3.23%
     - slice centre lines and the spine rows beside them
   * - M7 5.4 um, 2.176 um over the slices, M8 and M9 2.0 um every 12.5 um
     - 2.72%
     - 1.26%
     - spine rows beside the slices
   * - as above, M8 every 6.4 um
     - 2.46%
     - 1.10%
     - spine rows beside the slices
   * - as above, halo 0.2 um
     - 1.12%
     - 1.10%
     - centre line of the east slices
   * - as above, M7 10.8 um outside the slices (chosen)
     - 1.12%
     - 1.16%
     - centre line of the east slices

Built with the chosen grid, the routed top of run 054 reads 1.15% on VDD and 1.13% on VSS in sign-off, and that of
release runs 058 and 060 1.08% and 1.10%. With the slice's 0.20% and 0.27% the two levels stay under 1.37% on either rail.

Timing budgets
--------------

Setup is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF. The uncertainty is 27 ps for setup
and 8 ps for hold. The SRAM timing views are typical only, so sign-off derates them by 10%. Figures that rest on
them are estimates and are marked so below.

.. list-table:: Main budgets
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - clock period
     - 888.8 ps
     - 1.125 GHz
   * - key input delay
     - 400 ps
     - target, referred to the ``clk`` pin
   * - key pin to T0 flop
     - 462 ps less OCV and setup
     - 888.8 - 400 - 27
   * - result output delay
     - 355 ps
     - target, referred to the ``clk`` pin
   * - ``clk`` pin to result port
     - 507 ps less OCV
     - 888.8 - 355 - 27
   * - SRAM clock-to-output
     - 240 ps, estimate
     - typical view plus 10%
   * - SRAM setup
     - 55 ps, estimate
     - typical view plus 10%
   * - SRAM hold
     - 55 ps, estimate
     - 50 ps in the typical view, plus 10%
   * - slice input arrival at the pin
     - 30 to 680 ps
     - derived below
   * - slice output delay
     - 600 ps
     - derived below
   * - APB, ``irq`` and scan ports
     - 5 ns
     - half of the 10 ns period

A key has 888.8 - 400 - 27 = 462 ps, less OCV and the T0 flop's setup, to get from its pin to its flop. That is
enough only for a short wire, and the key flops sit at the west edge next to their pins.

A result has 888.8 - 355 - 27 = 507 ps, less OCV, from the edge at the ``clk`` pin to its port. That time covers the
clock's travel to the T18 flops, their clock-to-output and the wire to the port. The early tap described in `Clock
tree`_ keeps the first of these short.

A macro read launches at the macro's clock, which is advanced by about 80 ps at SS, and the data is valid 240 ps
later. The capture flop in the channel therefore has about 888.8 + 80 - 240 - 27 = 700 ps, less OCV and its setup,
for the wire from the macro pins (an estimate). The tight path is the next one, the 128-bit correction between T13
and T14. A macro input loses the advance instead and has about 888.8 - 80 - 55 - 27 = 727 ps, less OCV and the
launching flop's clock-to-output (an estimate). For hold at FF, a macro input needs at least 55 + 8 - 40 = 23 ps of
path delay plus OCV, which a flop's clock-to-output nearly covers (an estimate). This is the case for
which one hold buffer per input is budgeted.

The slice port budgets follow from the pipeline. A slice registers every input at its pins and drives every output
from a flop. The slice's side of a port path is then one flop and at most a buffer. The spine's side is a spine
flop's clock-to-output and the spine wire for an input, or the spine wire and a spine flop's setup for an output.
The wire is long, since a lookup covers up to about 430 um from the search region to the east pair's pins in its two
transport cycles. The first budgets gave the spine 600 ps of input and output delay and the slice the remaining
888.8 - 27 - 600 = 262 ps. The routed top of release run 060 brought the lookup and maintenance inputs to the east
pair's pins up to 666.3 ps after the slice's registers were clocked at SS, and no earlier than 15.8 ps at FF. The
budgets of release 1.1 follow the routed top: an input reaches its pin 30 to 680 ps after the slice's registers are
clocked (40 ps at the earliest for ``rst_n``), and an output has 600 ps in the top, of which the routed top used
565 ps. The earliest arrival is above what run 060 gave, because a hold buffer fits on the top's branch to the west
pair and not in front of the slice's T11 flops. The slice's scan ports get 6 ns in ``shift``, which is the 5 ns of
the west-edge scan ports plus 1 ns for the spine wire, and ``scan_in`` arrives no earlier than 50 ps. *Tannate-ACL slice budgets*
gives the derivation pin by pin. Sign-off checks the budgets at the slice level, the top's sign-off checks its side
through the slice's timing views, and flat timing checks the whole paths.

Hold margins
~~~~~~~~~~~~

Sign-off holds every path to 8 ps of hold uncertainty with 5% OCV, and that is the margin of the design. The flow
repairs hold three times on its way to the routed layout: after the clock tree on placement parasitics, at global
route on its parasitics (``func`` only), and in the hold ECO stage on extracted parasitics, mode by mode. A stage's
own margin, on top of the 8 ps, covers only the fall of hold slack from that stage's parasitics to the extracted
ones. We measured it on the routed levels of release run 060, at every endpoint within 50 ps of a violation, with the
placement, global-route and extracted parasitics of the same netlist, in each mode that the stage repairs. SS loses
at most a few ps, and FF decides. The table gives the mode that falls most: ``shift`` after the tree, and ``func``,
the only mode repaired there, at global route.

.. list-table:: Fall of hold slack at FF to the extracted parasitics, run 060 (ps)
   :header-rows: 1

   * - Level and parasitics
     - Endpoints
     - 1% fall further
     - 0.1% fall further
     - Worst
     - Stage margin
   * - slice, placement
     - 3,049
     - 5.2
     - 18.9
     - 22.6
     - 6
   * - slice, global route
     - 2,995
     - 4.5
     - 7.1
     - 12.8
     - 5
   * - top, placement
     - 9,970
     - 10.9
     - 17.5
     - 19.7
     - 11
   * - top, global route
     - 9,348
     - 7.8
     - 15.5
     - 23.5
     - 8

Each stage takes the 1% figure, rounded up. The 1% of endpoints that fall further are left to the hold ECO stage,
which times them on extracted parasitics in all three modes and then routes the level once. Its own margin is 6 ps:
4 ps cover flat timing, which read hold paths inside the top 3.6 ps worse than the top's own sign-off did (run 048),
and 2 ps the stage's own route, after which the top's worst hold fell from 4.1 to 2.0 ps (trial 061). A larger
stage margin would buy the
tail with buffers at every endpoint near the margin. In run 060 the shift passes after the tree took 30 ps in the
slice and 25 ps at the top, and so 2,634 hold buffers in each slice and 4,994 at the top, where shift paths can
take delay freely but nothing needed most of them.

At the top the hold ECO's own route can move hold further than those 2 ps. In release run 074 its ``func`` pass read
+6.0 ps on global-route parasitics for the 446 nets that it changed, and the route of the whole level then gave -5.7 ps
extracted, on the spine's nets into the slices. The top therefore repairs hold once more on its routed database, in
rounds. A round extracts the layout, repairs each mode whose worst hold at SS or FF is under 4 ps to the ECO's 6 ps,
and routes only the nets that the repair changed, so every other net keeps the wires that the extraction read. Nets
changed by an earlier mode of the same round are timed on their global routes. Rounds go on, three at most, until no
mode is under 4 ps. A round routes every net again only where the router cannot finish the changed nets alone.

The slice views hold ``scan_in`` and ``scan_en`` constant, as the slice's functional constraints do, so the top sees
no hold check on those pins. In these rounds each of them gets a minimum delay at its earliest budget, counted from
the slice's registers as *Tannate-ACL slice budgets* counts it (the midpoint of the early and late clock at the
slice's ``clk`` pin plus the view's mean insertion delay), and the repair meets it with the same margin. In run 074
``u_slice2/scan_in[7]`` arrived 36.8 ps after the slice's registers against its budget of 50 ps.

An input port whose paths fall further than its level's margin gets a margin of its own in the repair, never a
larger level-wide one. In ``shift`` the APB registers are clocked from ``clk`` through the clock mux, and the paths
from the APB inputs fell by up to 26.7 ps at SS and 18.9 ps at FF in run 060. They take 27 ps in the ``shift``
repair after the tree. The slice's inputs need none, since their minimum arrival is part of the slice budgets.

Area
----

The size estimates are about 24,000 cells per slice and 17,000 for the top's logic, or about 113,000 placed cells in
all. The eight in-line decoders, the T1 comparators and the full boundary check may take the top past 20,000. The
starting utilization of a slice is 54%, where utilization is the synthesized cell area plus the macro area, divided
by the core area. The slice outline follows from it and is fixed at RTL freeze.

.. list-table:: Slice area at two words per slice
   :header-rows: 1

   * - Item
     - Area
   * - 24,000 cells at about 0.1 um2 each (estimate)
     - 2,400 um2
   * - 8 bitmap macros of 16.72 x 84.0 um
     - 11,236 um2
   * - sum
     - 13,636 um2
   * - core at 54%
     - 25,250 um2, about 280 x 90 um

The 84 um macros and a strip of pin flops along the spine edge fix the slice height at 90 um, and the cell count
moves only the width. The die height is two slices and the spine, 2 x 90 + 12 = 192 um. Its length is the search
region, two slices, the gap between the pairs and the result region, 190 + 2 x 280 + 12 + 15, or about 770 um. The
search region holds the eight search macros (12,449 um2) and most of the top's cells in about 36,500 um2.

The sizing parameter ``WORDS_PER_SLICE`` (W) in the RTL package moves the size most. It is planned at 2, which gives
960 rules and 40 macros, and it may be set to 1 or 3 (480 or 1,440 rules) if the first synthesis is far from 113,000
cells. The summary width, the rule numbering, the macro count and the widths of ``rs_index`` and ``lk_word_en``
follow it. At W = 1 the slices would shrink to about half their length and the die to about 2.6 to 1, and that
choice would need a new outline. The choice of W, and the cell counts that it rests on, are recorded in the run
records. The counts of the first synthesis are given in the run records.
