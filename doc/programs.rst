.. ==========================================================================
.. programs.rst : tile programming model and reference programs
.. ==========================================================================

=====================================
Eskilstuna-DRP tile programs
=====================================

A tile program is a set of contexts, each a control word in the
state-transition controller and one configuration word in every element that
its mask enables. The words and their timing are given in the interface
specification, section 1. The project has two reference programs. The header
rewrite is the sustained workload, and the stress program is the full-load
power workload. Both are generated from ``model/drp_model/programs.py``, and
the tile testbench runs both.

1 Programming model
===================

1.1 Context pipeline and delay slots
------------------------------------

The controller decides one context every cycle, but a decision uses the flags
as registered two cycles earlier. A flag raised by the context that executes
in cycle ``T`` therefore chooses the context of cycle ``T + 3``, and the
contexts of ``T + 1`` and ``T + 2`` are already chosen when it is raised. The
following table traces one decision.

=========  ==================================================================
Cycle      Controller
=========  ==================================================================
``T``      the flag's event occurs, and the flag is registered at the end
           of the cycle
``T + 1``  first delay slot executes, and the controller reads the flag and
           chooses the context of ``T + 3``
``T + 2``  second delay slot executes, and the chosen context is fetched
``T + 3``  the chosen context executes
=========  ==================================================================

A loop that leaves on its own flag therefore runs two iterations past the
event. Element flags can fire on a programmed event count, so a loop is
written to raise its flag two iterations early where that matters. The
testbench run ``+test=delay`` checks this with a loop whose flag counts three
fed words, and five words are edited by the loop context.

A decision that leaves the in-use set is the exception. The tile halts and
sets ``cfg_error`` at the end of cycle ``T + 1``, in which the decision is
made, so the first delay slot executes and the second, already fetched, does
not. No word is fed after that cycle, and the words in the rows leave
unedited. The testbench run ``+test=halt`` checks this with stream contexts
that leave on element flags of every row, and with feeding contexts at the
outside context numbers that would mark any word they touched.

1.2 Waiting, framing and the end of a packet
--------------------------------------------

Between packets a program waits in a context with ``wait`` set that chooses
itself until ``in_and_out`` (or ``in_avail``) is set. Such a context lets
``busy`` fall, so the cluster can stop the tile's clock. The wait context
also has ``start`` set, which ends the feed block that follows every word with
``last``. The delay slots after the last word can therefore never take words
of the next packet.

Edits are placed by word index rather than by cycle. A PE edits every word
(``all``) or only the word whose index matches its own ``index`` field, so one
stream context serves a whole packet, and gaps in the input pass through the
rows as invalid words.

The stream context must stay in control until the last word has left row 2.
Two end conditions are safe.

- An element flag on the last word. The rewrite program uses PE 5 with flag
  event 3 (edit applied to a word with ``last``) and count 1. The flag is a
  pulse of one cycle, and it is raised as the last word leaves row 1, so the
  stream context executes three more cycles.
- ``in_last_taken``, but only when another context separates the start
  context from the stream context. ``in_last_taken`` is cleared at the end of
  the cycle in which the start context executes, unless that context feeds
  a word with ``last``, and the two contexts after it are chosen before
  that. When the wait context chooses the stream context directly and the
  next packet is already queued, the stream context reads the old value and
  leaves after one cycle. The test programs place a one-cycle gap context
  between the wait and stream contexts for this reason.
  The gap context need not feed, and in the test programs it does not, so
  the stream context edits every word of the packet.

A program must feed every word of every data packet. A context that waits
without ``feed`` while a packet is queued blocks the tile.

1.3 Words that pass twice
-------------------------

A word fed by a context with ``loop`` set passes the rows a second time
through the return register, which has priority over the input link. A
context without ``loop`` does not feed while a word with ``ret`` is in the
rows, so words leave in feed order when looping and plain contexts follow one
another, at the cost of a few cycles without a feed. The last words of a
packet make part of their second pass under the context that follows the
stream context. The testbench run ``+test=mask`` checks that such a word,
passing under a wait context with every element masked, leaves exactly once
and unedited.

1.4 Link flags in decisions
---------------------------

``in_avail`` counts the data words in the input buffer beyond one for each
of the two contexts already chosen that feed. A context chosen on
``in_avail`` therefore always finds its word. ``out_free`` asks for room in
the output buffer for the words in flight, one word for each of the two
chosen contexts that feed, and one more, so a feeding context chosen on it
always finds room. Its exact value depends on the depth of the output
buffer, which a program must not rely on. The testbench run ``+test=flags``
checks ``in_avail``, ``in_and_out`` and ``in_last_taken`` after chains of
feeding and non-feeding contexts, and every element flag through the context
that it chooses two delay slots later.

2 Header-rewrite program
========================

2.1 Edits
---------

The program rewrites an Ethernet frame that carries IPv4, as a router does on
forwarding. Bytes are numbered from the start of the frame. The edits are the
following.

=================  ========  ===================================================
Field              Bytes     Edit
=================  ========  ===================================================
Destination MAC    0 to 5    replaced by the next hop's address
Source MAC         6 to 11   replaced by the port's own address
IPv4 TTL           22        decremented
Header checksum    24, 25    incremented by 0x0100 with end-around carry
=================  ========  ===================================================

The checksum update is the incremental update of "Computation of the Internet
Checksum via Incremental Update" (RFC 1624), section 3, for a TTL decrement,
without its special case for a result of negative zero. The carry runs down
one column of PEs: row 0 adds 1 to byte 24, row 1 adds the carry to byte 25,
and row 2 adds that carry back into byte 24.

2.2 Context table
-----------------

The program uses two contexts, so it fits every value of ``CONTEXTS`` from 6
to 12 and its rate does not depend on it. The control words are these.

=========  ==========  ========  ==========  =================  ====  ====  =====  ==============
Context    flag_sel    next_set  next_clear  mask (elements)    feed  wait  start  Control word
=========  ==========  ========  ==========  =================  ====  ====  =====  ==============
0 wait     14          1         0           none               0     1     1      ``0x1800002E``
1 stream   5 (PE 5)    0         1           0-6, 10            1     0     0      ``0x028FE205``
=========  ==========  ========  ==========  =================  ====  ====  =====  ==============

2.3 Element configuration
-------------------------

Only context 1 enables elements. Their configuration words are the following,
with every field not named at 0.

=========  ===  =====================================  ================================  ==================
Element    Row  Edit                                   Fields                            Word
=========  ===  =====================================  ================================  ==================
PE 0       0    frame bytes 0 to 7 from bank word 0    index 0, s_mask 0xFF              ``0x0007F80000``
PE 1       0    frame bytes 8 to 11 from bank word 1   index 1, s_mask 0x0F              ``0x0010780000``
PE 2       0    byte 24 + 1, carry out                 index 3, ADD, a_byte 0,           ``0x0030040001``
                                                       b_reg 0, d_byte 0, alu_merge
ME 3       0    supplies bank word ``index``           INDEX, base 0, all                ``0x0000000401``
PE 4       1    TTL - 1                                index 2, SUB, a_byte 6, b_reg 0,  ``0x0020070063``
                                                       d_byte 6, alu_merge
PE 5       1    none, flag on the last word            all, flag_sel 3, count 1          ``0x7100000000``
PE 6       1    byte 25 + carry                        index 3, ADC, a_byte 1, b zero,   ``0x0030048312``
                                                       d_byte 1, alu_merge
PE 10      2    byte 24 + carry                        index 3, ADC, a_byte 0, b zero,   ``0x0030040302``
                                                       d_byte 0, alu_merge
=========  ===  =====================================  ================================  ==================

2.4 Bank words and operand registers
------------------------------------

The new addresses are preloaded into ME 3 while the tile is halted. The
values below are those of the testbench, for the addresses
0A:1B:2C:3D:4E:5F (next hop) and 02:AA:BB:CC:DD:EE (own port).

=====================  ==========================  =========================
Storage                Content                     Value
=====================  ==========================  =========================
ME 3, word 0           frame bytes 0 to 7          ``0xAA025F4E3D2C1B0A``
ME 3, word 1           frame bytes 8 to 11         ``0x00000000EEDDCCBB``
PE 2, register 0       addend of the checksum      1
PE 4, register 0       subtrahend of the TTL       1
=====================  ==========================  =========================

2.5 Rate
--------

The stream context feeds one word a cycle while words are queued. After the
last word it executes three more cycles, and the wait context executes at
least one, so a tile takes a queued packet of ``n`` words in ``n + 4`` cycles.
A 64-byte frame reaches its tile as eight words, which gives 12 cycles. At line
rate the cluster receives one such frame, with its descriptor three 256-bit
beats, every three fabric cycles, so each of the eight tiles gets one every 24
fabric cycles, or 40.8 core cycles. Frames of 65 and 110 bytes take 13 and 18
cycles.

The testbench run ``+test=rewrite`` offers one 64-byte frame every 40.8 cycles
and counts the words taken over a window of 200 frames. The measured rates are
the following.

==========  ==============================================  ================
CONTEXTS    Run                                             line_rate_pct
==========  ==============================================  ================
6           ``tests/run_contexts.sh``, ``+test=rewrite``    100.0
8           ``tests/run_contexts.sh``, ``+test=rewrite``    100.0
12          sign-off bench, ``+test=rewrite``               100.0
==========  ==============================================  ================

3 Stress program
================

3.1 Context table
-----------------

The stress program changes context every cycle. Four contexts follow one
another on the constant flag, each enables all twelve elements, and each has
``feed`` and ``start`` set, so packets stream without a block between them.
No context waits, so ``busy`` stays high while the program runs. The control
words are these.

=========  ==========  ========  ==========  ==========  ====  =====  ==============
Context    flag_sel    next_set  next_clear  mask        feed  start  Control word
=========  ==========  ========  ==========  ==========  ====  =====  ==============
0          16          1         0           all         1     1      ``0x13FFE030``
1          16          2         1           all         1     1      ``0x13FFE250``
2          16          3         2           all         1     1      ``0x13FFE470``
3          16          0         3           all         1     1      ``0x13FFE610``
=========  ==========  ========  ==========  ==========  ====  =====  ==============

3.2 Memory elements
-------------------

The banks are preloaded with random words. Most accesses read at the LFSR's
address, so the second word of every row changes every cycle. The address
modes are the following.

=======  ===============  ===============  ===============  ===============
ME       Context 0        Context 1        Context 2        Context 3
=======  ===============  ===============  ===============  ===============
ME 3     RANDOM           STRIDE, write    RANDOM           INDEX, write
ME 7     FIFO, push       RANDOM           FIFO, pop        RANDOM
ME 11    RANDOM           RANDOM, write    STRIDE           RANDOM
=======  ===============  ===============  ===============  ===============

3.3 Processing elements
-----------------------

In every context each PE applies one of ADD, ADC, SUB, XOR, AND, OR, SHL, SHR,
MIN and MAX to every word, merges a random set of bytes of the second word and
its ALU result, and writes about half of its results to an operand register.
The choices come from a fixed seed in ``model/drp_model/programs.py``. No PE
edits byte 7, so the testbench compares byte 7 of every result word, its
``keep`` and ``last``, and the length of every result, while the other bytes
depend on the cycle in which each word was fed.

The testbench run ``+test=stress`` offers one 57- to 72-byte packet every
40.8 cycles, which is the tile's share of full load, and is the power
workload of the tile.
