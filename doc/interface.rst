.. ==========================================================================
.. interface.rst : ports, formats and behaviour at the ports
.. ==========================================================================

=========================================
Eskilstuna-DRP interface specification
=========================================

Eskilstuna-DRP is one cluster of a network adapter's offload array. The
cluster top, ``drp_cluster``, receives a 256-bit packet stream from the
adapter fabric, dispatches whole packets to eight copies of the hardened
tile ``drp_tile`` over 64-bit links, and merges the tiles' results back into
one 256-bit stream in packet order. Configuration travels in-band on the same
stream. Byte ``k`` of a word is ``data[8k+7:8k]``, and byte 0 is first in
stream order.

1 Tile
======

1.1 Ports
---------

All tile ports are synchronous to ``clk``. The table lists them by interface.

================  =====  =====  ==============================================
Port              Dir    Bits   Function
================  =====  =====  ==============================================
``clk``           in     1      core clock, 850 MHz
``rst_n``         in     1      synchronous reset, active low
``clk_en``        in     1      enable of the tile's root clock gate
``busy``          out    1      the tile needs its clock (section 1.9)
``cfg_error``     out    1      sticky configuration error (section 1.6)
``in_valid``      in     1      input word valid
``in_ready``      out    1      input word accepted
``in_data``       in     64     input word
``in_keep``       in     8      byte enables of the input word
``in_last``       in     1      last word of a packet
``in_cfg``        in     1      word belongs to a configuration packet
``out_valid``     out    1      output word valid
``out_ready``     in     1      output word accepted
``out_data``      out    64     output word
``out_keep``      out    8      byte enables of the output word
``out_last``      out    1      last word of a result
``out_error``     out    1      result closed with an error (only with last)
``scan_en``       in     1      scan shift enable, test enable of clock gates
``scan_in``       in     4      scan chain inputs
``scan_out``      out    4      scan chain outputs
================  =====  =====  ==============================================

A transfer on either link takes place on a rising edge of ``clk`` at which
valid, ready and ``clk_en`` are all high. While ``clk_en`` is low the tile's
registers hold, so its outputs keep their last values and no transfer counts.
``in_keep`` is contiguous from byte 0. Every word of a packet but the last has
all eight bits set. ``in_cfg`` is constant over a packet.

1.2 Array and word pipeline
---------------------------

The tile is an array of three rows of four elements. Element ``e`` sits in row
``e / 4`` and column ``e % 4``. Columns 0 to 2 are byte processing elements
(PE) and column 3 is the row's memory element (ME), so elements 3, 7 and 11
are MEs.

A word moves through the rows as a bundle of ``valid``, ``data[63:0]``,
``keep[7:0]``, ``last``, ``index[3:0]`` and ``ret``. Each row takes its input
bundle, applies the edits of its elements in one cycle and registers the
result. Row 1 takes row 0's register and row 2 takes row 1's. Row 0 takes the
return register when that holds a valid word, otherwise the word that the
input link feeds in that cycle (section 1.4), otherwise an invalid bundle.
Row 2's register goes to the output buffer when its ``valid`` is set and
``ret`` is clear, and to the return register when both are set. A word taken
from the return register leaves row 0 with ``ret`` clear, so a word passes the
rows at most twice.

``index`` is the word's position in its packet, counted from 0 and saturating
at 15. A word fed from the link gets ``ret`` from the ``loop`` bit of the
executing context. ``keep``, ``last`` and ``index`` never change in the array.

Every valid word that is fed leaves the tile exactly once, in feed order, with
its own ``keep`` and ``last``. The ``valid`` bit of every row, and the carry
and flag registers of every element, are clocked in every cycle and cleared
when there is no word or the element is masked. The data registers hold their
value.

1.3 Processing element
----------------------

Within one row, the three PEs see the same input word ``W`` and the row's
second word ``S``, and each produces an edited copy of ``W`` with a byte mask.
Byte ``k`` of the row's output is PE 2's byte where its mask bit ``k`` is set,
else PE 1's, else PE 0's, else ``W``'s.

A PE applies its edit when the word is valid, its mask bit in the executing
context is set, and either ``all`` is set or ``index`` equals the word's
index. The edit first replaces the bytes of ``W`` selected by ``s_mask`` with
the same bytes of ``S``, then, if ``alu_merge`` is set, replaces byte
``d_byte`` with the ALU result. The PE's byte mask is ``s_mask``, plus bit
``d_byte`` when ``alu_merge`` is set. Where the edit is not applied the mask
is zero.

The PE configuration word is the following. Unused bits are ignored.

=========  =============  ====================================================
Bits       Field          Meaning
=========  =============  ====================================================
[3:0]      ``op``         ALU operation (table below)
[6:4]      ``a_byte``     byte of ``W`` taken as operand A
[7]        ``a_src``      0 byte ``a_byte`` of ``W``, 1 the PE's accumulator
[9:8]      ``b_src``      0 operand register ``b_reg``, 1 byte ``b_byte`` of
                          ``S``, 2 byte ``b_byte`` of ``W``, 3 constant 0
[11:10]    ``b_reg``      operand register read as B
[14:12]    ``b_byte``     byte read as B
[17:15]    ``d_byte``     byte that receives the ALU result
[18]       ``alu_merge``  merge the ALU result into byte ``d_byte``
[26:19]    ``s_mask``     bytes of ``S`` merged into the word
[27]       ``s_src``      0 ``S`` is the row's ME read word, 1 ``S`` is the
                          operand registers, byte ``k`` = register ``k % 4``
[31:28]    ``index``      word index that the edit applies to
[32]       ``all``        edit every valid word
[33]       ``reg_write``  write the ALU result to operand register ``w_reg``
[35:34]    ``w_reg``      operand register written
[37:36]    ``flag_sel``   flag event: 0 result zero, 1 carry out, 2 edit
                          applied, 3 edit applied to a word with ``last``.
                          Events count only in cycles in which the PE
                          applies its edit.
[41:38]    ``count``      the flag fires on this event number (0 counts as 1)
=========  =============  ====================================================

The ALU operations are these. Results are eight bits, and the carry out is
zero except where the table gives it. ``Cin`` is the registered carry of the
PE in the same column one row above, which belongs to the same word, and is
zero in row 0.

======  ========  =============================================
``op``  Name      Result
======  ========  =============================================
0       PASSA     A
1       ADD       A + B, carry out is bit 8 of the sum
2       ADC       A + B + Cin, carry out is bit 8 of the sum
3       SUB       A - B, carry out is set when A < B
4       AND       A and B
5       OR        A or B
6       XOR       A xor B
7       NOTA      not A
8       SHL       A shifted left by B[2:0]
9       SHR       A shifted right by B[2:0], zeros in
10      MIN       the smaller of A and B, unsigned
11      MAX       the larger of A and B, unsigned
12      PASSB     B
13-15   PASSA     A
======  ========  =============================================

When a PE applies its edit, its accumulator takes the ALU result, operand
register ``w_reg`` takes it if ``reg_write`` is set, and its carry register
takes the carry out. Otherwise the carry register is cleared and the
accumulator and operand registers hold.

1.4 Memory element
------------------

Each ME holds a bank of eight 64-bit words with byte write enables. Its read
word is the row's ``S``. The read word of an ME masked in the executing
context is undefined, so a program must not take ``S`` from it. An access is
a cycle in which the ME's mask bit is set, the row's input word is valid, and
``all`` is set or ``index`` equals the word's index. In an access with
``write`` set, the row's input word is written under its ``keep`` bits. The
read word is the bank word at the read address before any write of that
cycle. The ME configuration word is the following.

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
[2:0]      ``mode``        address mode (table below)
[5:3]      ``base``        base address
[8:6]      ``stride``      step of mode STRIDE
[9]        ``write``       write the row's input word in each access
[10]       ``all``         every valid word is an access
[14:11]    ``index``       word index that an access needs
[16:15]    ``flag_sel``    flag event: 0 address wrapped, 1 FIFO or LIFO empty
                           after the access, 2 word written, 3 access to a
                           word with ``last``. Events count only in cycles
                           in which the ME has an access. Address wrapped
                           occurs in STRIDE mode alone.
[20:17]    ``count``       the flag fires on this event number (0 counts as 1)
=========  ==============  ===================================================

The address modes are these.

====  ========  ===========================================================
Mode  Name      Read and write address
====  ========  ===========================================================
0     FIXED     ``base``
1     INDEX     ``(base + index) % 8``, with the word's own index
2     STRIDE    a pointer, loaded with ``base`` on entry to the context and
                advanced by ``stride`` (mod 8) after each access, where
                wrapped means that the addition passed 7
3     FIFO      read at the head, and an access pops the head, or with
                ``write`` pushes at the tail (a push to a full bank and a pop
                from an empty one change nothing)
4     LIFO      read at the top, and an access pops, or with ``write`` pushes
5     RANDOM    bits [2:0] of the ME's 16-bit LFSR, which steps every cycle
                in which the ME's mask bit is set
6-7   FIXED     as 0
====  ========  ===========================================================

FIFO and LIFO keep separate pointers and counts. The LIFO pushes at word
count and reads word (count - 1) mod 8.

The LFSR uses the polynomial x^16 + x^14 + x^13 + x^11 + 1, shifting left with
the feedback into bit 0, and is loaded with ``16'hACE1 xor e`` for element
``e`` by reset and by a start command. FIFO and LIFO pointers and counts are
cleared by reset and by a start command.

1.5 Contexts and the state-transition controller
------------------------------------------------

Each element holds ``CONTEXTS`` configuration words (12 in this design, with
6 to 12 allowed) and the state-transition controller (STC) holds one control
word for each context. Context numbers are four bits wide. The control word
is the following.

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
[4:0]      ``flag_sel``    0 to 11 element flag, 12 ``in_avail``,
                           13 ``out_free``, 14 ``in_and_out``,
                           15 ``in_last_taken``, 16 always set, 17 to 31
                           never set
[8:5]      ``next_set``    next context when the flag is set
[12:9]     ``next_clear``  next context when the flag is clear
[24:13]    ``mask``        bit ``e`` enables element ``e``
[25]       ``feed``        the input link may feed row 0
[26]       ``loop``        fed words get ``ret`` set (a second pass)
[27]       ``wait``        an input-wait context
[28]       ``start``       a packet-start context
=========  ==============  ===================================================

The STC decides one context each cycle. The successor of the context ``C``
that executes in cycle ``T`` is taken from ``C``'s control word with the
flag value as registered at the end of cycle ``T - 2``. A flag raised by the
context executing in cycle ``T`` therefore decides the context of cycle ``T
+ 3``, and the contexts of ``T + 1`` and ``T + 2`` are already chosen, so a
program has two delay slots after every flag. The first context of a program
is the entry context of its start command. Its first successor is taken with
the flags registered at the end of the cycle in which the command acts, and
its second with those of the cycle after.

Note that the two contexts after a ``start`` context are chosen before it
executes, so they still see ``in_last_taken`` from the packet before. A
streaming context that exits on ``in_last_taken`` must therefore not follow a
``start`` context directly. The programs in the programming model place one
context between them.

An element flag is set at the end of a cycle in which its event occurs and the
element's event counter reaches ``count``. The counter counts events of the
executing context and is cleared on entry to a different context. The link
flags are these. Each is computed so that it still holds when an action
decided on it executes.

=================  ===========================================================
Flag               Set when
=================  ===========================================================
``in_avail``       the input buffer holds at least one data word beyond one
                   for each of the two contexts already chosen whose ``feed``
                   is set
``out_free``       the output buffer has room for every word in the rows and
                   the return register, one word for each of the two
                   contexts already chosen whose ``feed`` is set, and one
                   more
``in_and_out``     both of the above
``in_last_taken``  a word with ``last`` has been fed, and neither a context
                   with ``start`` has executed nor a command has acted
                   since
=================  ===========================================================

In a cycle whose executing context has ``feed`` set, the link feeds one data
word into row 0 when the input buffer holds one, the return register is
empty, the output buffer has room for it and every word in flight, and
feeding is not blocked. A context without ``loop`` also waits while a word
with ``ret`` is in the rows, so a later word never overtakes a looping one.
Feeding is blocked from the cycle after a word with ``last`` is fed until a
context with ``start`` executes, which may itself feed, or a START or HALT
command acts, so the delay slots after ``last`` never take words of the
next packet. When a start context feeds a word with ``last``,
``in_last_taken`` is set and feeding is blocked from the next cycle.

The element's configuration register is loaded in the cycle in which a
context is fetched, under that context's mask. Its datapath is clocked under
the executing context's mask.

1.6 Configuration
-----------------

Each word of a configuration packet (``in_cfg`` = 1) is one record. The
loader takes one record a cycle from the head of the input buffer. The
records are the following.

=======  =============  ======================================================
[63:60]  Record         Fields
=======  =============  ======================================================
0x0      NOP            none
0x1      ELEMENT        [59:56] context, [55:52] element, [47:0] configuration
                        word
0x2      CONTROL        [59:56] context, [28:0] control word
0x3      BANK           [55:52] element (an ME), [50:48] word address,
                        [32] half (0: bytes 0 to 3, 1: bytes 4 to 7),
                        [31:0] data
0x4      OPREG          [55:52] element (a PE), [49:48] register, [7:0] value
0x8      START          [59:56] entry context, [15:0] in-use set
0x9      HALT           none
others   none           discarded with ``cfg_error``
=======  =============  ======================================================

Bits outside a record's fields are ignored, so a HALT with any bits below
its kind is still a HALT.

A tile is either halted or running. Reset leaves it halted with an empty
in-use set. The rules on records are these.

- ELEMENT and CONTROL records for a context in the in-use set, or for a
  context of ``CONTEXTS`` or more, are discarded and set ``cfg_error``. So are
  an ELEMENT record for an element of 12 or more, a BANK record for an element
  that is not an ME, and an OPREG record for an element that is not a PE.
- BANK and OPREG records are accepted only while the tile is halted. While it
  runs they are discarded and set ``cfg_error``.
- START and HALT are commands. A command waits until every data word fed
  before it has left the output link and no result is open (section 1.7),
  then acts. Each command clears ``cfg_error`` as it acts.
- HALT stops the program and empties the in-use set.
- START replaces the running program. It discards the chosen contexts of the
  old program, sets the in-use set, and makes the entry context execute two
  cycles later. A START whose entry context is not in its set, or whose set
  names a context of ``CONTEXTS`` or more, halts the tile as HALT does,
  emptying the in-use set, and sets ``cfg_error``.
- A transition to a context outside the in-use set halts the tile as HALT
  does, emptying the in-use set, and sets ``cfg_error`` at the end of the
  cycle in which the STC decides it. The context executing in that cycle
  completes, so of the two delay slots after the flag that chose the
  transition only the first executes. The context already fetched does not
  execute, no further word is fed, and the words in the rows leave unedited.
- Records are discarded, never held, so a bad record cannot block the link.
  The guard compares each record with the in-use set as registered, never with
  a decision of the same cycle.

1.7 Results
-----------

The tile returns exactly one result for each data packet. Normally a result
is the packet's own words, edited, and ends with the word that carries
``last``. ``out_last`` and ``out_keep`` are the word's ``last`` and ``keep``,
and ``out_error`` is 0.

A result is open from its first word until its last word leaves. Two cases
end one otherwise.

- A halted tile consumes every word of a data packet and answers it with one
  word: ``out_data`` 0, ``out_keep`` 0, ``out_last`` 1, ``out_error`` 1.
- When the tile halts while a data packet is partly fed, the rest of that
  packet is consumed and discarded, and once the words in flight have left,
  the result is closed by one word as above.

A program must feed every word of every data packet. A program that waits in
a context without ``feed`` while a packet is queued blocks its tile and,
through the rotation, the cluster, until a reset.

1.8 Reset
---------

``rst_n`` is registered next to its pin on the ungated clock, in a few
parallel registers that all load the pin, and these reset the tile, so the
tile's reset follows the pin by one cycle. The tile is in reset in every
cycle after an edge at which they hold 0. In reset the root clock gate and
every element gate are forced on, ``in_ready``, ``out_valid`` and ``busy``
are 0, and the tile accepts no transfer. From the second rising edge after
``rst_n`` rises the tile is halted, with empty buffers, ``cfg_error`` 0 and
an empty in-use set, and ``in_ready`` is 1, so the first word can be taken
at the third edge. Context stores, control words, banks and operand
registers keep their contents through reset, so a START resumes a program.
Reset clears the PE accumulators to 0.

1.9 Clocking and ``busy``
-------------------------

The tile's clock passes one root gate next to the ``clk`` pin, enabled by
``clk_en`` or by reset. Below it, each element has a gate opened by its mask
bit or by reset, and each bank word has a write gate. Every gate's test
enable is ``scan_en``.

``busy`` is 0 exactly when the tile is halted or its three chosen contexts
are one wait context that chooses itself on the current flags, and the input
and output buffers are empty, no word is in the rows or the return register,
and the loader is idle. It is registered from the tile's next state, so it
rises on the edge that takes a word.

2 Cluster
=========

2.1 Ports
---------

The table lists the cluster's ports with the clock that times each.

================  =====  =====  ==========  ==================================
Port              Dir    Bits   Clock       Function
================  =====  =====  ==========  ==================================
``clk``           in     1                  core clock, 850 MHz
``fab_clk``       in     1                  fabric clock, 500 MHz, unrelated
``rst_n``         in     1      async       core reset, active low
``fab_rst_n``     in     1      async       fabric reset, active low
``rx_valid``      in     1      fab_clk     input beat valid
``rx_ready``      out    1      fab_clk     input beat accepted
``rx_data``       in     256    fab_clk     input beat
``rx_keep``       in     32     fab_clk     byte enables
``rx_last``       in     1      fab_clk     last beat of a packet
``tx_valid``      out    1      fab_clk     output beat valid
``tx_ready``      in     1      fab_clk     output beat accepted
``tx_data``       out    256    fab_clk     output beat
``tx_keep``       out    32     fab_clk     byte enables
``tx_last``       out    1      fab_clk     last beat of a result
``tx_error``      out    1      fab_clk     result ends in error (with last)
``cfg_error``     out    8      clk         each tile's ``cfg_error``
``scan_en``       in     1                  scan shift enable
``scan_in``       in     12                 scan chain inputs
``scan_out``      out    12                 scan chain outputs
================  =====  =====  ==========  ==================================

Word ``j`` of a beat is ``data[64j+63:64j]`` with keep bits ``[8j+7:8j]``.
Every beat of a packet but the last has all keep bits set. The last beat's
keep bits are contiguous from byte 0.

2.2 Packets
-----------

Every ``rx`` packet starts with a descriptor in word 0 of its first beat,
whose fields are these.

========  ===========  ========================================================
Bits      Field        Meaning
========  ===========  ========================================================
[63:60]   ``kind``     0 data, 1 configuration, others discarded
[47:40]   ``tiles``    the tiles that take a configuration packet
[15:0]    ``length``   payload bytes, carried and not checked
others    reserved     ignored
========  ===========  ========================================================

The words after the descriptor are the payload. A data packet goes whole to
one tile, in the rotation 0, 1, ..., 7, 0. A configuration packet goes to
every tile named in ``tiles`` and leaves the rotation where it is. A packet of
another kind, or a configuration packet with no tile named, is discarded and
gets no result. A tile receives the payload words alone, with ``in_last`` on
the last, and ``in_cfg`` set for a configuration packet. A packet with no
payload reaches its tile as one word with ``in_keep`` 0 and ``in_data`` 0,
which the loader of a configuration packet reads as a NOP record.

2.3 Results
-----------

Each data packet gives exactly one result at ``tx``, in the order of the
packets at ``rx``. A result is its tile's result words packed four to a beat
in order, word ``j`` in lane ``j % 4`` of beat ``j / 4``. A word with
``keep`` 0 still takes a lane. Lanes after the last word have keep 0.
``tx_last`` marks the result's last beat, and ``tx_error`` on that beat is the
last word's ``out_error``. ``tx_valid`` may drop inside a result, and a
result longer than its tile's egress queue streams with gaps.

2.4 Resets
----------

Neither reset pin acts asynchronously. No scan flop of the kit has an
asynchronous clear, so each pin is sampled as data by a two-stage
synchronizer on the clock of its own domain, and both its assertion and its
release take effect two to three cycles of that clock after the pin changes.
A reset therefore acts only while its clock runs. The fabric side also
samples ``rst_n``, on both ``fab_clk`` edges. Each domain passes its own
reset to the other by a request and acknowledge pair, so a pulse on either
pin resets both sides of both FIFOs. A legal pulse, at power-on and after
it, spans at least 8 rising edges of its own clock (more than 8.2 ns on
``rst_n`` and 14 ns on ``fab_rst_n``), the figure of the power-on rule in
section 2.4.1. Each side then still holds on its pin sample when a request
or acknowledge that the other side raised for an older sequence reaches it,
whereas a shorter pulse can leave the two sides one sequence apart.
``fab_clk`` must keep a duty cycle between 45% and 55%, because the fabric
side also samples ``rst_n`` on the falling edge. The FIFO pointers of both
sides are cleared only after the fabric side has stopped reading ``tx`` and
accepting ``rx``, and neither side leaves reset before both are cleared. The
steps and bounds below are those of the cluster from release 1.2 on, and
section 2.4.3 gives those of release 1.1.

A reset of either domain drops every packet in flight in the core domain,
resets every tile (so each is halted with its stores kept), and sets both
rotations back to tile 0. ``rx_ready`` and ``tx_valid`` come straight from
registers, so no path runs from a reset pin to a port. The fabric side holds
at the third rising ``fab_clk`` edge after ``fab_rst_n`` falls. After
``rst_n`` falls it holds at the second rising edge if the pin falls while
``fab_clk`` is high, through the falling-edge sample, and at the third
otherwise. ``rx_ready`` falls at that edge, which comes 2 to 3 ``fab_clk``
cycles after the assertion of ``fab_rst_n`` and 1.45 to 2.55 cycles after
that of ``rst_n`` at the limits of the duty cycle, so within three
``fab_clk`` cycles of either pin's assertion. From that edge ``rx_ready``
stays 0 until the sequence after the last pulse has ended. A rise that ends
an earlier sequence can still come at an edge before it. A beat accepted
after ``rst_n`` falls belongs to a packet in flight, and that packet is
discarded through its ``rx_last``. ``fab_rst_n`` is asserted only with the
fabric's own reset of both ends of the link. The fabric must neither send
on ``rx`` nor take from ``tx`` while ``fab_rst_n`` is low. A legal pulse
spans at least 8 rising edges, so this also covers a fall that the first
synchronizer stage takes one edge late.

The fabric side keeps two bits that only ``fab_rst_n`` clears.

- Inside an ``rx`` packet. After a core reset, the rest of an interrupted
  ``rx`` packet, up to its ``rx_last``, is accepted and discarded.
- Inside a ``tx`` result. After a core reset, a result already started on
  ``tx`` is closed, once ``tx_ready`` allows, by one beat with ``tx_last`` 1,
  ``tx_error`` 1, ``tx_keep`` 0 and ``tx_data`` 0.

A beat presented on ``tx`` is never withdrawn. Up to the edge at which the
fabric side holds after a core reset (the edge at which ``rx_ready``
falls), it may still load and present beats of the open result that the
core side wrote into the ``tx`` FIFO before its reset took effect (up to
three ``clk`` cycles after ``rst_n`` falls). They are correct beats of that
result, and the closing beat follows them. Nothing else is sent at ``tx``
until new results arrive. Each tile's ``rst_n`` is the core reset,
registered in its dispatch node.

A reset sequence passes through the steps of the next table. A step that
follows an event of the other domain, or a pin, waits for a two-stage
synchronizer, so it takes two to three cycles of its own clock, depending on
where the event falls between that clock's edges. A step that follows
several events waits for the latest. While a side's pin sample is asserted,
that side is held in its hold state from any state, with its request raised
(and on the fabric side its acknowledge dropped). The sequence of a
``fab_rst_n`` pulse starts at step 0. That of an ``rst_n`` pulse starts at
step 1, and the fabric side takes step 0 on its own samples of the pin
before the core request reaches it.

=====  ================================================  ========================================
Step   Event                                             Cycles
=====  ================================================  ========================================
0      fabric side holds, raises its request and drops   2 to 3 ``fab_clk`` after ``fab_rst_n`` is
       ``rx_ready`` (``FAB_HOLD``)                       asserted, 1.45 to 2.55 ``fab_clk`` after
                                                         ``rst_n`` is asserted
1      core side holds and raises its request            2 to 3 ``clk`` after ``rst_n`` is
       (``CORE_HOLD``)                                   asserted, or after step 0
2      fabric side acknowledges and clears its           2 to 3 ``fab_clk`` after step 1, 3 to 4
       pointers (``FAB_ACK``)                            ``fab_clk`` after ``rst_n`` is released,
                                                         2 to 3 ``fab_clk`` after ``fab_rst_n``
                                                         is released
3      core side clears its pointers (``CORE_CLEAR``)    2 to 3 ``clk`` after step 2
4      core side drops its request and leaves reset      1 ``clk`` after step 3
       (``CORE_DONE``)
5      fabric side leaves reset and drops its            2 to 3 ``fab_clk`` after step 4
       acknowledge (``FAB_RUN``)
6      core side raises ``core_up`` (``CORE_RUN``)       2 to 3 ``clk`` after step 5
7      ``rx_ready`` rises                                2 to 3 ``fab_clk`` after step 6
=====  ================================================  ========================================

Step 2 waits for two rising ``fab_clk`` edges that both see ``rst_n``
released, so it comes exactly at the fourth rising edge after the release
of ``rst_n``, and at the third after that of ``fab_rst_n``, when that is
later than its other conditions. For a legal pulse the release is always
the latest of them. After its pin's release the core side
takes step 3 only on an acknowledge that rises after it has seen the
acknowledge low, so an acknowledge left high by an older sequence cannot
clear it. Step 4 follows step 3 by exactly one ``clk`` cycle, and the core
side's clear is asserted in that cycle and in the cycle before step 3.
Every other step is a bound with one cycle of uncertainty. Its lower end is
reached when the event comes just before an edge of the receiving clock,
and its upper end when it comes just after one. Edges that coincide count
as the upper end. Cycles from a pin count from the edge at which its change
reaches the first synchronizer stage, which the constraints place at most
1.0 ns after the pin. A change that reaches the stage within its setup time
of an edge counts as coinciding with that edge.

The sums of the steps give the bounds in the next table, for one pulse that
finds both sides out of reset. They run from the pin's assertion or release
to the rising ``fab_clk`` edge at which ``rx_ready`` rises. The earliest
rise is the later of the two earliest figures, and the latest rise is the
later of the two latest figures. A legal pulse is released more than 7
cycles of its clock after its assertion, so the figures from the release
are always the later ones. The times are those of the stated clocks.

=============  ===================  ===================  ====================  ===================
Pin            Earliest from        Earliest from        Latest from           Latest from
               assertion            release              assertion             release
=============  ===================  ===================  ====================  ===================
``rst_n``      7 ``clk`` +          5 ``clk`` +          10 ``clk`` +          7 ``clk`` +
               6 ``fab_clk``        7 ``fab_clk``        9 ``fab_clk``         10 ``fab_clk``
               (20.23 ns)           (19.88 ns)           (29.76 ns)            (28.23 ns)
``fab_rst_n``  7 ``clk`` +          5 ``clk`` +          10 ``clk`` +          7 ``clk`` +
               8 ``fab_clk``        6 ``fab_clk``        12 ``fab_clk``        9 ``fab_clk``
               (24.23 ns)           (17.88 ns)           (35.76 ns)            (26.23 ns)
=============  ===================  ===================  ====================  ===================

These figures are bounds for every phase of the two clocks. At fixed periods
the phases of successive crossings are tied, so the steps need not all reach
their limits in one sequence, and a rise may come well inside the bounds.
The figures hold at the stated frequencies, at which the fabric side holds
on its own samples of ``rst_n`` (after 2.55 ``fab_clk`` cycles at most)
before the core request can reach it (after 2 ``clk`` + 2 ``fab_clk``
cycles at least). Any other ratio of the clocks needs the sums checked
again. The next table gives the latest step 5 of a sequence from the pulse
that started it. Steps 6 and 7 then take 2 to 3 cycles of each clock.

=============  ==============================  ==============================
Pin            Latest step 5 from assertion    Latest step 5 from release
=============  ==============================  ==============================
``rst_n``      7 ``clk`` + 6 ``fab_clk``       4 ``clk`` + 7 ``fab_clk``
               (20.23 ns)                      (18.70 ns)
``fab_rst_n``  7 ``clk`` + 9 ``fab_clk``       4 ``clk`` + 6 ``fab_clk``
               (26.23 ns)                      (16.70 ns)
=============  ==============================  ==============================

A pulse that arrives while a sequence runs takes its own side back to its
hold state, and the sequence runs again from there.

- An ``rst_n`` pulse takes the core side to ``CORE_HOLD`` 2 to 3 ``clk``
  after its assertion, from any state. The fabric side leaves ``FAB_RUN`` at
  its next hold edge or stays in ``FAB_HOLD``. In ``FAB_ACK`` it keeps its
  acknowledge until its samples show ``rst_n`` released and then returns to
  ``FAB_HOLD``. It acknowledges again only at the fourth rising ``fab_clk``
  edge after the release, and the core side clears again only on that
  acknowledge.
- A ``fab_rst_n`` pulse takes the fabric side to ``FAB_HOLD`` at the third
  rising ``fab_clk`` edge after its assertion, from any state and with its
  acknowledge dropped, and keeps it there until the third after the
  release. The core side returns to ``CORE_HOLD`` on the fabric side's
  request, through ``CORE_CLEAR`` and ``CORE_DONE`` if it has already taken
  an acknowledge. It is back in ``CORE_HOLD`` within 2 ``fab_clk`` + 5
  ``clk`` cycles (9.88 ns) of the assertion, before a legal pulse is
  released, so the fabric side's next acknowledge answers the new request.

Both sides therefore clear after the release of the last pulse, and the
last sequence runs the steps of the table from the releases. For two or
more legal pulses, ``rx_ready`` stays 0 from the edge at which the fabric
side holds on the first until the last sequence ends. It rises no earlier
than the earliest figure of each pulse from its release, and no later than
the latest of the pulses' latest figures from their releases.

A pulse shorter than 8 edges is outside the rule, and the cluster then
guarantees neither the order of the clears nor the bounds above. Such a
pulse can be released before the other side's answers to an older sequence
have passed its side's synchronizers, and that side then takes a stale
request or acknowledge as an answer to the new pulse. An ``rst_n`` pulse
that arrives as the fabric side acknowledges is an example. The fabric side
can raise that acknowledge up to 1.55 ``fab_clk`` cycles after the
assertion, at its last rising edge before it holds, and the core side acts
on it up to 3 ``clk`` cycles later (6.63 ns in all). A legal pulse keeps
the core side's pin sample asserted until at least 9 ``clk`` cycles (10.58
ns) after the assertion, so the core side still holds then and waits for
the acknowledge to drop. If a shorter pulse's sample has been released by
then, the core side has already seen the acknowledge low through its
synchronizer, takes the arriving acknowledge as a new one and clears on it.
The two sides then run one sequence apart, and ``rx_ready`` can rise while
the core side is still in ``CORE_CLEAR``. A short ``fab_rst_n`` pulse can
in the same way let the fabric side acknowledge a request that the core
side raised for the older sequence. The handshake of release 1.1 has the
same limit.

2.4.1 Power-on
~~~~~~~~~~~~~~

The registers of the handshake and its synchronizers have no reset, so they
start from any value. The chip's power-on reset must meet the following
rule.

- ``clk`` and ``fab_clk`` both run from power-on.
- ``rst_n`` and ``fab_rst_n`` are both low from power-on, and each stays low
  for at least 8 rising edges of its own clock (more than 8.2 ns on
  ``rst_n`` and 14 ns on ``fab_rst_n``).
- The pins may then be released in either order.

Under this rule the pin samples take effect by the third rising edge of
each clock. Before the third rising ``fab_clk`` edge after power-on the
ports may show power-up values, and the link partner's rule above (nothing
sent on ``rx`` or taken from ``tx`` while ``fab_rst_n`` is low) keeps any
beat from being taken or sent. From that edge ``rx_ready`` and ``tx_valid``
are 0 until the sequence ends. Both sides then reach their reset state, in
which both are out of reset with both FIFOs cleared and no request or
acknowledge raised. ``rx_ready`` first rises within the release figures of
the bounds table, taken from each pin's release. It rises no earlier than
both 5 ``clk`` + 7 ``fab_clk`` cycles after the release of ``rst_n`` and 5
``clk`` + 6 ``fab_clk`` cycles after that of ``fab_rst_n``. It rises no
later than the later of 7 ``clk`` + 10 ``fab_clk`` cycles (28.23 ns) after
the release of ``rst_n`` and 7 ``clk`` + 9 ``fab_clk`` cycles (26.23 ns)
after that of ``fab_rst_n``.

2.4.2 One pulse after power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first reset that is a single legal pulse on one pin, with the other pin
high, brings the handshake from any power-up state to its reset state.
Transfers and the clear order during that first sequence are not
guaranteed, because the other side runs on power-up values until the
pulse's samples reach it. The first reset after power-on must therefore
meet the rule of section 2.4.1.

2.4.3 Release 1.1
~~~~~~~~~~~~~~~~~

Release 1.1 samples the pins in the same way and has the same ports,
partner rules and limit on pulse length, but its handshake steps differ.
Its pulse rule was stated as one period of the pin's own clock, and pulses
that short can leave its two sides one sequence apart in the same way as
in section 2.4. The core side
clears while its pin may still be held and leaves ``CORE_CLEAR`` at the
pin's release. The fabric side acknowledges while its own pin is held and
waits in ``FAB_ACK`` for the release. A pulse that reaches a running
sequence joins it or is kept pending. Release 1.1 states no power-on rule,
and its first reset after power-up is not promised to clear both FIFOs. Its
steps are given in the next table.

=====  ================================================  ========================================
Step   Event                                             Cycles
=====  ================================================  ========================================
0      fabric side holds, raises its request and drops   2 to 3 ``fab_clk`` after ``fab_rst_n`` is
       ``rx_ready`` (``FAB_HOLD``)                       asserted
1      core side holds and raises its request            2 to 3 ``clk`` after ``rst_n`` is
       (``CORE_HOLD``)                                   asserted, or after step 0
2      fabric side acknowledges (``FAB_ACK``)            2 to 3 ``fab_clk`` after step 1
3      core side clears its pointers (``CORE_CLEAR``)    2 to 3 ``clk`` after step 2
4      core side drops its request (``CORE_DONE``)       1 ``clk`` after step 3, and 2 to 3
                                                         ``clk`` after ``rst_n`` is released
5      fabric side leaves reset and drops its            2 to 3 ``fab_clk`` after step 4, and
       acknowledge                                       after ``fab_rst_n`` is released
6      core side leaves reset (``CORE_RUN``)             2 to 3 ``clk`` after step 5
7      ``rx_ready`` rises                                2 to 3 ``fab_clk`` after step 6
=====  ================================================  ========================================

The sums of these steps give the bounds of the next table for one pulse
that finds both sides out of reset, read as the bounds table above.

=============  ===================  ===================  ====================  ===================
Pin            Earliest from        Earliest from        Latest from           Latest from
               assertion            release              assertion             release
=============  ===================  ===================  ====================  ===================
``rst_n``      7 ``clk`` +          4 ``clk`` +          10 ``clk`` +          6 ``clk`` +
               6 ``fab_clk``        4 ``fab_clk``        9 ``fab_clk``         6 ``fab_clk``
               (20.23 ns)           (12.70 ns)           (29.76 ns)            (19.06 ns)
``fab_rst_n``  7 ``clk`` +          2 ``clk`` +          10 ``clk`` +          3 ``clk`` +
               8 ``fab_clk``        4 ``fab_clk``        12 ``fab_clk``        6 ``fab_clk``
               (24.23 ns)           (10.35 ns)           (35.76 ns)            (15.53 ns)
=============  ===================  ===================  ====================  ===================

In release 1.1 an ``rst_n`` pulse that the core side's synchronizer shows
before step 4, and a ``fab_rst_n`` pulse that the fabric side's shows before
step 5, joins the running sequence and holds that step until the pulse's
release. A later pulse starts its own sequence once the running one has
reached step 5. The core side keeps an ``rst_n`` pulse that it shows after
step 4 pending, and the fabric side restarts after its acknowledge on an
``rst_n`` pulse that it samples while acknowledging. The next table gives
the latest step 4 and step 5 of a release 1.1 sequence, from the pulse that
started it.

=============  ==============================  ==============================
First pin      Latest step 4                   Latest step 5
=============  ==============================  ==============================
``rst_n``      7 ``clk`` + 3 ``fab_clk`` from  7 ``clk`` + 6 ``fab_clk`` from
               assertion, 3 ``clk`` from       assertion, 3 ``clk`` +
               release                         3 ``fab_clk`` from release
``fab_rst_n``  7 ``clk`` + 6 ``fab_clk`` from  7 ``clk`` + 9 ``fab_clk`` from
               assertion                       assertion, 3 ``fab_clk`` from
                                               release
=============  ==============================  ==============================

A second pulse surely starts its own sequence in release 1.1 in either of
two cases.

- It is asserted no earlier than one cycle of its pin's clock before the
  latest step 4 (``rst_n``) or step 5 (``fab_rst_n``) of the first pulse.
- It is an ``rst_n`` pulse that follows a first ``rst_n`` pulse of at least
  4 ``clk`` + 3 ``fab_clk`` cycles (10.70 ns) after a high level longer than
  one ``clk`` period. Step 3 then comes before the first release, so step 4
  comes before the core side shows the second pulse.

For two pulses in release 1.1, ``rx_ready`` rises no earlier than each of
the earliest figures that apply: that of the first pulse from its
assertion, that of each pulse from its release, and, for a second pulse that
surely starts its own sequence, that of the second pulse from its
assertion. It rises no later than 10 ``clk`` + 10 ``fab_clk`` cycles
(31.76 ns) after the later of the two pulses' latest step 5, each taken from
the table above as if that pulse had started the sequence. The figures are
for the rise that ends the last sequence, the first rise more than three
``fab_clk`` cycles after the last assertion.

2.5 Clock enables and status
----------------------------

The dispatch node of each tile drives its ``clk_en``. It holds ``clk_en`` high
while the tile's reset is asserted and for four cycles after, while the tile
reports ``busy``, while words wait for it in its ingress queue or link
register, while its ``out_valid`` is high, and for four cycles after any
transfer on either of its links. ``cfg_error[i]`` is tile ``i``'s
``cfg_error``, registered once in the core domain.

2.6 Throughput
--------------

The cluster accepts one ``rx`` beat in every ``fab_clk`` cycle on the header
rewrite workload of 64-byte frames (72-byte packets of three beats), with
``tx_ready`` high. A packet longer than about 72 bytes passes one 64-bit tile
link, so the rate falls for long frames. The sustained rate for each frame
size is given in section 4.2 of the design specification.

3 Where requests meet
=====================

The table gives the outcome wherever two requests can meet on one address,
one register or one port, with the testbench run that shows it. A run is
named by its ``+test`` argument, in the tile testbench or the cluster
testbench. Where the outcome is the design's choice, the order is given as
free and the rule that holds either way is stated.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Meeting
     - Outcome
     - Run
   * - A bank word written and read in the same access
     - The read gives the word from before the write.
     - tile ``datapath``
   * - Two PEs of a row editing the same byte
     - PE 2 over PE 1 over PE 0.
     - tile ``datapath``
   * - An ELEMENT or CONTROL record for a context in the in-use set
     - The record is discarded and sets ``cfg_error``, and the program runs
       on unchanged.
     - tile ``config``
   * - A record right behind a START in one packet
     - The record waits for the START and is judged against the new in-use
       set.
     - tile ``config``
   * - A record behind a waiting command
     - The loader takes records in order, so the record waits behind the
       command.
     - tile ``config``
   * - A START or HALT against data words in flight
     - The command acts once every data word fed before it has left the
       output link and no result is open. Data words behind the command
       belong to the new program, or get error results after a HALT.
     - tile ``config``
   * - A transition out of the in-use set against a packet partly fed
     - Only the first delay slot executes. The words in the rows leave
       unedited, the rest of the packet is consumed, and the result is
       closed by one error word.
     - tile ``halt``
   * - A START or HALT acting in the cycle in which the program decides a
       transition out of its in-use set
     - The command acts and the transition is not taken, so ``cfg_error`` is
       set only by a bad START.
     - none, no tile or cluster run shows it
   * - A data packet and a configuration packet for the same tile
     - The tile sees them in ``rx`` order.
     - cluster ``config``
   * - Two data packets
     - They go to different tiles in rotation.
     - cluster ``rewrite``
   * - Results of two tiles ready together at the merger
     - The merger takes the result of the older packet, and the other waits
       in its tile's egress queue, so results leave in ``rx`` order.
     - cluster ``long``
   * - A configuration packet while a named tile's ingress queue is full
     - The dispatcher waits until every named tile's queue has room.
     - cluster ``config``
   * - A packet with no payload whose ``rx`` bytes after the descriptor are
       not 0
     - The tile receives ``in_data`` 0 with ``in_keep`` 0, so a
       configuration tile reads a NOP and a program sees 0.
     - cluster ``config_empty`` of ECO 1
   * - A core reset against an ``rx`` beat
     - Whether a beat offered as ``rst_n`` falls is accepted is free, up to
       the fall of ``rx_ready`` (section 2.4). An accepted beat belongs to a
       packet in flight, which is discarded through its ``rx_last``. Beats
       of the interrupted packet after the reset are accepted and discarded.
     - cluster ``core_reset``, and ``reset_pulses`` for second pulses
   * - A fabric reset against an ``rx`` beat
     - The fabric sends nothing while ``fab_rst_n`` is low (section 2.4), so
       the two never meet, and it drops the rest of a packet that the reset
       cut.
     - cluster ``fab_reset``, and ``reset_pulses`` for second pulses
   * - A core reset against a ``tx`` beat
     - A beat presented is never withdrawn. The open result is closed by one
       error beat (section 2.4).
     - cluster ``core_reset``
   * - A fabric reset against a ``tx`` beat
     - No closing beat follows.
     - cluster ``fab_reset``
   * - A tile reset against a transfer on the tile's input link
     - A transfer at the edge where ``rst_n`` is first low, or at the next
       edge, where the reset acts, takes place on the ports. Whether
       ``in_ready`` is high there is free. A word taken at either edge is
       lost with the reset, and no word is taken after them until the reset
       ends.
     - tile ``reset``
   * - A tile reset against a transfer on the tile's output link
     - A word that leaves at either of those two edges is the correct next
       word of its result. Words still in the tile are dropped, and
       ``out_valid`` is 0 after them until the reset ends.
     - tile ``reset``
