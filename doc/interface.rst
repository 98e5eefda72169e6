===============================
Bracket-PHV ports and registers
===============================

This is what the file shows at its ports and registers. How it is built is in
*Bracket-PHV specification*, and the bit mapping of headers, banks and window
slots is in its sections Storage map and Extract window.

We count cycles as the specification does in its section Pipeline. Edge ``e``
is rising edge number ``e`` of ``clk``, and cycle ``c`` lies between edges
``c`` and ``c+1``. A request whose valid and ready are both high in cycle ``c``
is accepted at edge ``c+1``, and ``c`` is its request cycle.


Ports
=====

The budget is the part of the cycle taken outside the block (input or output
delay) in the functional mode, with the port driven by a ``BUFx4_ASAP7_75t_R``
and loaded with 4 fF. Every output comes from a flop.

Header in (west edge)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``hdr_in_valid``
     - in
     - 1
     - clk
     - 485 ps
     - a beat is offered
   * - ``hdr_in_ready``
     - out
     - 1
     - clk
     - 485 ps
     - the file can take a beat
   * - ``hdr_in_sop``
     - in
     - 1
     - clk
     - 485 ps
     - the beat is beat 0 of a header
   * - ``hdr_in_data``
     - in
     - 512
     - clk
     - 485 ps
     - header bits ``512b+511 : 512b`` of beat ``b``
   * - ``hdr_in_meta``
     - in
     - 32
     - clk
     - 485 ps
     - metadata bits ``32b+31 : 32b`` of beat ``b``

Header out (east edge)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``hdr_out_valid``
     - out
     - 1
     - clk
     - 445 ps
     - a beat is offered
   * - ``hdr_out_ready``
     - in
     - 1
     - clk
     - 445 ps
     - the deparser can take a beat
   * - ``hdr_out_sop``
     - out
     - 1
     - clk
     - 445 ps
     - the beat is beat 0 of a header
   * - ``hdr_out_data``
     - out
     - 512
     - clk
     - 445 ps
     - header bits ``512b+511 : 512b`` of beat ``b``
   * - ``hdr_out_meta``
     - out
     - 32
     - clk
     - 445 ps
     - metadata bits ``32b+31 : 32b`` of beat ``b``

Match unit (north edge)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``pkt_valid``
     - out
     - 1
     - clk
     - 355 ps
     - high for one cycle when a context becomes resident
   * - ``pkt_ctx``
     - out
     - 6
     - clk
     - 355 ps
     - that context
   * - ``ext_valid``
     - in
     - 1
     - clk
     - 355 ps
     - an extraction is requested
   * - ``ext_ready``
     - out
     - 1
     - clk
     - 355 ps
     - the file can take an extraction
   * - ``ext_ctx``
     - in
     - 6
     - clk
     - 355 ps
     - context
   * - ``ext_half``
     - in
     - 1
     - clk
     - 355 ps
     - half of the header
   * - ``ext_table``
     - in
     - 4
     - clk
     - 355 ps
     - table, whose profile selects the fields
   * - ``key_valid``
     - out
     - 1
     - clk
     - 355 ps
     - high for one cycle per accepted extraction
   * - ``key_ctx``
     - out
     - 6
     - clk
     - 355 ps
     - the extraction's context
   * - ``key_table``
     - out
     - 4
     - clk
     - 355 ps
     - the extraction's table
   * - ``key_data``
     - out
     - 256
     - clk
     - 355 ps
     - field ``f`` in bits ``16f+15 : 16f``
   * - ``upd_valid``
     - in
     - 1
     - clk
     - 355 ps
     - an update is offered
   * - ``upd_ready``
     - out
     - 1
     - clk
     - 355 ps
     - the file can take an update
   * - ``upd_ctx``
     - in
     - 6
     - clk
     - 355 ps
     - context
   * - ``upd_half``
     - in
     - 1
     - clk
     - 355 ps
     - half whose slots 0 to 63 the lanes address
   * - ``upd_last``
     - in
     - 1
     - clk
     - 355 ps
     - last update of the packet's program
   * - ``upd_slot``
     - in
     - 56
     - clk
     - 355 ps
     - window slot of lane ``i`` in bits ``7i+6 : 7i``
   * - ``upd_be``
     - in
     - 16
     - clk
     - 355 ps
     - byte enables of lane ``i`` in bits ``2i+1 : 2i``
   * - ``upd_data``
     - in
     - 128
     - clk
     - 355 ps
     - data of lane ``i`` in bits ``16i+15 : 16i``

Pass-through (north in, south out)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``pt_in_valid``
     - in
     - 1
     - clk
     - 400 ps
     - request bus word valid
   * - ``pt_in_data``
     - in
     - 384
     - clk
     - 400 ps
     - request bus word
   * - ``pt_out_valid``
     - out
     - 1
     - clk
     - 400 ps
     - ``pt_in_valid`` two cycles later
   * - ``pt_out_data``
     - out
     - 384
     - clk
     - 400 ps
     - the last valid word, two cycles later

Register port (south edge)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - 2 ns
     - access requested (level)
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 2 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - 2 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - 2 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 2 ns
     - access done (level)
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 2 ns
     - read data, valid while ``reg_ack`` is high after a read

Clocks, resets and test (south edge)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.125 GHz (888.8 ps), 100 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - clk
     - async
     - core reset, active low, synchronized inside
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register-port clock, 200 MHz, asynchronous to ``clk`` and at most a
       third of its frequency, 100 MHz in shift
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - async
     - register-port reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - both
     - 4 ns
     - shift enable of the scan flops, low in func
   * - ``test_mode``
     - in
     - 1
     - both
     - 4 ns
     - makes every clock gate transparent, low in func
   * - ``scan_in``
     - in
     - 16
     - both
     - 4 ns
     - one input per chain
   * - ``scan_out``
     - out
     - 16
     - both
     - 4 ns
     - one output per chain

The test budgets apply in the shift mode. In the functional mode the test
ports are static.


Transfers
=========

``hdr_in``, ``hdr_out``, ``ext`` and ``upd`` are valid/ready interfaces. A
transfer takes place in every cycle in which valid and ready are both high.
Ready never depends on valid in the same cycle, because it comes from a flop.
The file does not need an input's valid to stay high until it is accepted,
but it keeps ``hdr_out_valid`` and the beat stable until ``hdr_out_ready``
takes it.

``key_valid`` and ``pkt_valid`` have no ready. Each is high for exactly one
cycle per event, and the match unit must take it then.


Extractions and keys
====================

An extraction accepted at edge ``a`` gives its key in cycle ``a+4``, five
cycles after its request cycle, with ``key_ctx`` and ``key_table`` as
requested. Keys leave in the order of acceptance, one per accepted extraction.
The only longer latency is six cycles, after the scoreboard stall described
under Ordering.

.. list-table:: Extraction requested in cycle 9
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8

   * - Signal
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - ``ext_valid``
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``ext_ready``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``key_valid``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1

Field ``f`` of the key is the window slot chosen by select byte ``f`` of table
``ext_table``, mapped as in the specification's section Extract window. A field
whose index is at or above ``EXTRACT_WINDOW`` is zero. The profile used is the
one held in cycle ``a+2``, read once for all sixteen fields.


Updates
=======

An update accepted at edge ``u`` is written at edge ``u+1``. Its eight lanes
are applied as follows.

* Lane ``i`` carries data ``upd_data[16i+15:16i]``, slot ``upd_slot[7i+6:7i]``
  and byte enables ``upd_be[2i+1:2i]``. ``upd_be[2i]`` writes bits 7:0 of the
  slot and ``upd_be[2i+1]`` bits 15:8.
* A slot below 64 is in half ``upd_half``. A slot from 64 to 71 is metadata,
  written at the context whatever ``upd_half`` is. A slot from 72 to 127 makes
  the lane do nothing.
* Only enabled bytes are written, and every other bit of the context keeps its
  value.
* When two lanes enable the same byte of the same slot, the higher-numbered
  lane wins. Lanes on different bytes of one slot are both written.
* Update slots are full window slots and do not depend on
  ``EXTRACT_WINDOW``.

An update with every byte enable low writes nothing but is still an update,
and its ``upd_last`` still ends the program.


Ordering
========

An extraction sees exactly the updates accepted at or before its own
acceptance edge, and none accepted later. An extraction and an update of one
context accepted at the same edge need no hold, and the key contains the
update.

.. list-table:: Extraction and update of context 5, both requested in cycle 9
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8

   * - Signal
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - ``ext_valid``, ``ext_ready``
     - 1, 1
     - 0, 1
     - 0, 1
     - 0, 1
     - 0, 1
     - 0, 1
   * - ``upd_valid``, ``upd_ready``
     - 1, 1
     - 0, 1
     - 0, 1
     - 0, 1
     - 0, 1
     - 0, 1
   * - ``key_valid``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1 (with the update)

The match unit must not send an update for a context in the cycle right after
an extraction of that context was accepted (with the extraction accepted at
edge ``a``, no update of its context in request cycle ``a``). If it does, the
file still orders everything exactly, at the cost of a stall. An update whose
request cycle finds an extraction of the same context in the issue stage
causes it, whatever the halves and whether or not either context is resident.
Its effects are these.

* ``ext_ready`` and ``upd_ready`` are low in the next cycle, so no request is
  accepted at the edge after the update's.
* The earlier extraction does not see the update, which is written one edge
  later than usual.
* An extraction of the same context accepted at the same edge as the update
  is held. It sees the update, and its key comes six cycles after its
  request. Both readies then stay low for a second cycle, so no request is
  accepted at the two edges after the update's. An extraction of another
  context accepted at that edge is not delayed, and the readies are low for
  one cycle only.
* No error bit is set.

.. list-table:: E1 (context 5) requested in cycle 9; U and E2 (context 5) in cycle 10
   :header-rows: 1
   :widths: 22 7 7 7 7 7 7 7 7

   * - Signal
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - ``ext_valid``
     - 1 (E1)
     - 1 (E2)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``upd_valid``
     - 0
     - 1 (U)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``ext_ready``, ``upd_ready``
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
   * - ``key_valid``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1 (E1)
     - 0
     - 1 (E2)

E1's key does not contain U, and E2's key does.


Packets, residency and errors
=============================

A context is resident from the cycle in which ``pkt_valid`` is high with its
number until the edge at which an update with ``upd_last`` is accepted for it.
A request in the same cycle as ``pkt_valid`` is legal. Requests are checked in
their request cycle, against the state before that cycle's own ``upd_last``
takes effect.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - Extraction for a resident context
     - normal key
   * - Extraction for a context that is arriving, departing or free
     - ERROR bit 0 is set, no bank is read, and a key still comes in its turn
       with ``key_valid``, ``key_ctx`` and ``key_table`` as usual and
       ``key_data`` unspecified
   * - Update for a resident context
     - written
   * - Update for a context that is arriving, departing or free
     - ERROR bit 1 is set and the update is dropped entirely, including its
       ``upd_last``

After its last update the context is queued for departure. A context that
has departed and been allocated again is resident again from its next
``pkt_valid``, and requests for it are then legal. New contexts are
allocated lowest-numbered first.

A departing context becomes FREE, counted in STATUS and open to allocation, in
the cycle after its last departure read. That cycle comes after its last
update is written and before its beat 1 is offered on ``hdr_out``, and a start
beat accepted before it is given another context.


Header in and header out
========================

A header is four beats, the first with ``hdr_in_sop``. A beat without
``hdr_in_sop`` while the file waits for a start (after reset or after beat 3)
is accepted and dropped. A beat with ``hdr_in_sop`` in the middle of a header
restarts the header in the same context. ``hdr_in_ready`` is low during a core
reset, while the two-beat arrival buffer is full, and while the file waits for
a start with all 64 contexts in use.

``pkt_valid`` for a header comes 3 to 21 cycles after its beat 3 is accepted.
Buffered beats are written when updates leave the write ports free, and each
arrival write is served within 10 cycles (Where requests meet). Beats 2 and 3
both write metadata macro 1, so beat 3's write there can wait 10 cycles more
after beat 2's.

Headers leave in the order in which their last updates were written. The beats
come in the order 0, 1, 2, 3 with ``hdr_out_sop`` on beat 0, and each carries
the header and metadata bits of that beat as they arrived, changed by the
updates. The time from the last update to the first beat out is not fixed,
because departure reads wait for free read slots. A header is due to leave once
its last update is written, every header ahead of it has left and
``hdr_out_ready`` is high. While it is due, ``hdr_out_valid`` is low for at most
8 cycles before its beat 0 and at most 6 cycles between two of its beats. The
8 cycles come from a beat 0 read that waits the full 4 cycles of a departure
read, and the 6 from beat 1's read, which can only be asked for once the
header ahead has left the beat buffer.


Pass-through
============

``pt_out_valid`` in cycle ``c+2`` equals ``pt_in_valid`` in cycle ``c``, in
every cycle and also through a core reset. When ``pt_in_valid`` is high in
cycle ``c``, ``pt_out_data`` in cycle ``c+2`` equals ``pt_in_data`` in cycle
``c``. Otherwise ``pt_out_data`` keeps the last valid word. The stages have no
reset, so after power-up ``pt_out_valid`` is unknown for two cycles and
``pt_out_data`` until the first valid word has passed.


Register port
=============

The port uses a four-phase handshake on ``reg_clk``.

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and keeps them stable while ``reg_req`` is high.
2. The file raises ``reg_ack`` when the access is done. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The file drops ``reg_ack`` once its core side has also let go. A new request
   may follow as soon as ``reg_ack`` is low.

The latency is not fixed, because the clocks are asynchronous. From the
structure it is about three ``reg_clk`` periods plus four ``clk`` periods
from ``reg_req`` to ``reg_ack`` (an estimate), and a testbench must wait for
``reg_ack``.


Registers
=========

Registers are 32 bits wide and addressed by word.

.. list-table::
   :header-rows: 1
   :widths: 12 12 9 17 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 to 0x3F
     - PROFILE
     - RW
     - none
     - Address ``4t+w`` is word ``w`` of table ``t``. Byte ``k`` (bits
       ``8k+7 : 8k``) is the select of field ``4w+k``. In a select, bits 6:0
       are the window index and bit 7 is the window side (meaningful in field
       0 only, when ``EXTRACT_WINDOW`` is below 72).
   * - 0x40
     - STATUS
     - RO
     - 0x0000_0040
     - Bits 6:0 are the number of FREE contexts (0 to 64). Bits 31:7 are 0.
   * - 0x41
     - ERROR
     - RW1C
     - 0x0000_0000
     - Bit 0 is set by an extraction for a context that is not resident, bit
       1 by an update for a context that is not resident. An error sets its
       bit at the edge after the request is accepted. Writing 1 clears a
       bit. Bits 31:2 are 0.
   * - 0x42 to 0xFF
     -
     - RO
     - 0x0000_0000
     - Read as 0. Writes are ignored.

Reset values are those after a core reset. The register-port reset changes
no register. Writes to STATUS are ignored, and every access, including one to
an unused address, is acknowledged.

A profile is loaded in four writes. Words 0 to 2 (``w < 3``) go into one
staging register that all tables share, whatever ``t`` is. Writing word 3 of
table ``t`` copies ``{reg_wdata, staged word 2, staged word 1, staged word 0}``
into table ``t`` in one core cycle. So a table is loaded by writing words 0, 1,
2 and then 3 of that table, and any staging write in between is copied too.
Reading a PROFILE word returns the table, never the staging register. The
tables and the staging register have no reset, keep their contents through
either reset, and are unknown after power-up until written.

If an error sets an ERROR bit at the same edge as a write clears it, the bit
stays set.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Extraction and update of one context accepted at one edge
     - The extraction sees the update. No stall.
   * - Update of a context requested in the cycle right after an extraction
       of that context was accepted
     - Against the protocol rule. Stall as under Ordering, with exact
       ordering and no error bit. Nothing is accepted at the next edge, nor
       at the one after it when an extraction of the same context was
       accepted with the update.
   * - Two update lanes on one byte
     - The higher-numbered lane wins.
   * - Arrival or departure against extraction or update on one bank
     - Never the same address, because extractions and updates of arriving or
       departing contexts touch no bank. An extraction has the read ports
       first and an update the write ports first. A departure read refused
       for 2 cycles pulls ``ext_ready`` low for one cycle if an extraction is
       accepted at the end of the second, and is served within 4 cycles. An
       arrival write refused for 8 cycles pulls ``upd_ready`` low for one
       cycle if an update is accepted at the end of the eighth, and is served
       within 10 cycles. No accepted request is delayed by it.
   * - Profile write against an extraction of that table
     - The table changes at one edge ``p``. An extraction accepted at edge
       ``a`` uses the new profile if ``p <= a+2`` (``p <= a+3`` for an
       extraction held by the scoreboard) and the old one otherwise, never a
       mix. Seen from the ports, an extraction accepted before
       ``reg_req`` rises uses the old profile, one requested after ``reg_ack``
       rises uses the new one, and once a key has used the new profile every
       later key of that table does.
   * - Request for a context that is arriving, departing or free
     - Error, as under Packets, residency and errors.
   * - ``upd_last`` followed by more updates of that context
     - Each later update sets ERROR bit 1 and is dropped, until the context
       is resident again after a new ``pkt_valid``.
   * - Extraction accepted at the same edge as ``upd_last``
     - Legal, and the key contains the final update. An extraction accepted
       at a later edge is an error.
   * - All 64 contexts in use
     - ``hdr_in_ready`` is low while the file waits for a start. A header
       already started is taken to its end. STATUS reads 0.
   * - Error and clear of one ERROR bit at one edge
     - The bit stays set.


Resets
======

Each reset must be held low for at least 4 cycles of its own clock. Either may
be applied alone, at any time.

Core reset (``rst_n``)
----------------------

``rst_n`` goes through a two-flop synchronizer. If ``rst_n`` is first low in
cycle ``f``, ``hdr_in_ready``, ``hdr_out_valid``, ``pkt_valid``,
``ext_ready``, ``key_valid`` and ``upd_ready`` are low from edge ``f+3`` until
the reset ends, and the rest of the core logic is reset at every edge from
``f+4`` on. Both move one edge later when the first synchronizer flop misses
the fall. So no transfer is accepted at an edge at which the core is reset. A
transfer accepted at edge ``f+3`` or earlier is discarded with the rest of the
work in flight, so no key, ``pkt_valid`` or header beat ever comes out for it.
Every context becomes free, headers in flight in either direction are lost,
the arrival side waits for a start beat, ERROR is cleared and STATUS reads 64.
Profiles and the staging register keep their contents. The pass-through keeps
its two-cycle latency throughout.

If ``rst_n`` is first high in cycle ``r``, the core logic leaves reset at edge
``r+3`` and every ready is high from that edge, or from edge ``r+4`` when the
first synchronizer flop misses the rise. A request offered in cycle ``r``
waits for its ready and is then served normally. A register access that met
the core reset is acknowledged after the reset ends, and a word-3 write then
copies the staged words, which are intact.

.. list-table:: Core reset ends with cycle 20 (r = 20); a header starts at once
   :header-rows: 1
   :widths: 20 8 8 8 8 8 8 8

   * - Signal
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
   * - ``rst_n``
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``hdr_in_valid``, ``hdr_in_sop``
     - 0
     - 1
     - 1
     - 1
     - 1
     - until taken
     -
   * - ``hdr_in_ready``
     - 0
     - 0
     - 0
     - 0
     - 0 or 1
     - 1
     - 1

The beat is accepted at edge 24 or 25, and it starts a header in context 0.

Register-port reset (``reg_rst_n``)
-----------------------------------

``reg_rst_n`` is synchronized like ``rst_n``. From the third ``reg_clk`` edge
after it falls until the reset ends, ``reg_ack`` is low, and the ``reg_clk`` side
abandons any handshake in progress. The core side completes or ignores the
access that it has already seen, so a write is applied whole or not at all.
The registers are not changed by the reset itself, and the core ports keep
working.

A request raised in the first cycle after ``reg_rst_n`` rises is served once
the core side is idle. It may take a few ``clk`` cycles longer than usual, but
it is not lost, and ``reg_ack`` for it rises only after the access is done.
