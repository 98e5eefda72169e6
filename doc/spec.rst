=========================
Bracket-PHV specification
=========================

Design
======

Bracket-PHV (``phv_file``) is the packet header vector file of one
match-action processor in a 3.2 Tb/s switch. The switch hands every packet to
one of its 64 processors, which runs the whole program on that packet, so one
file keeps up to 64 packets in flight, one per context. A context holds a
2,048-bit header and 128 bits of metadata.

Headers come in from the distributor on the west edge as four 512-bit beats
with a 32-bit metadata sideband, and they leave the same way toward the
deparser on the east edge. While a packet is held, the match unit on the north
edge reads 256-bit keys out of its context (extractions) and writes action
results back into it (updates). The memory crossbar's 384-bit request bus also
passes through the block from north to south, in two register stages that we
place and own.

The contexts are kept in sixteen ``fakeregfile_128x64`` banks (128 words of 64
bits, one read and one write port, bit-masked writes) and two
``fakeregfile_64x64`` macros for the metadata. We do not add ports. Instead, a
small arbiter at every bank shares its two ports between arrival, departure,
extraction and update. Sixteen key profiles, one per match table, sit in flops
and are loaded over a request/acknowledge register port on its own 200 MHz
clock.

The block is one flat level on ASAP7 and is closed at 1.125 GHz (888.8 ps) at
the slow corner (SS, 0.63 V, 100 C). It is planned at about 61,000 cells and
18 macros, and it is designed to take one packet every 12 cycles with eight
lookups, which is 93.75 Mpps.

.. list-table:: Modules
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``phv_file``
     - top level with parameter ``EXTRACT_WINDOW``, wiring only
   * - ``phv_arrival``
     - header-in beat buffer (two beats), beat counter, per-bank write
       requests
   * - ``phv_departure``
     - departure queue, read-slot requests, four-beat buffer and output
       register
   * - ``phv_issue``
     - extraction issue register (stage A), scoreboard, read-port grant
   * - ``phv_profiles``
     - sixteen profiles of sixteen field selects and the staging register
   * - ``phv_update``
     - update register and lane broadcast
   * - ``phv_bank_slice`` (16)
     - bank arbiter, write merge for its four slots, address and read
       registers
   * - ``phv_meta_slice`` (2)
     - the same for a metadata macro
   * - ``phv_key_xbar``
     - sixteen ``EXTRACT_WINDOW``-to-1 field multiplexers and the key
       register
   * - ``phv_contexts``
     - context states, allocation, STATUS and ERROR
   * - ``phv_reg_port``
     - ``reg_clk`` front end and the handshake crossing
   * - ``phv_passthrough``
     - the two pass-through stages
   * - ``phv_lane_merge``
     - the update lane match and byte priority of one macro word, registered
       beside the macro, used by both slice types
   * - ``phv_ram_128x64``, ``phv_ram_64x64``, ``phv_clock_gate``, ``phv_sync``
     - wrappers for the macros, the ICG cell and the two-flop synchronizer

The RTL was frozen at commit 808defc. A later change needs a reason from a
report, a review or a failing test, given in its commit message. One change
has been made since: at commit 4c99243 each slice registers its update byte
picks, because the update-to-write stage missed after placement (design
review row 16).


Storage map
===========

A half of a context is 1,024 bits, or sixteen 64-bit chunks. Half ``h`` is
header bits ``1024h+1023 : 1024h``, and chunk ``c`` is bits ``64c+63 : 64c`` of
its half. Chunk ``c`` of half ``h`` of context ``x`` is kept in bank ``c`` at
the 7-bit address ``{x, h}``, with the context in the upper six bits. Every
bank therefore holds one chunk of each half of every context.

Beat ``b`` (0 to 3) of a header carries header bits ``512b+511 : 512b``, which
is half ``b/2``, chunks ``8(b%2)`` to ``8(b%2)+7``. So ``hdr_in_data[64k+63:64k]``
of beat ``b`` is written into bank ``8(b%2)+k``, and each beat fills exactly
eight banks.

The metadata is held in two macros at address ``x``. Macro ``m`` holds metadata
bits ``64m+63 : 64m``. The sideband of beat ``b`` is metadata bits
``32b+31 : 32b``, so it goes into macro ``b/2`` at bits ``32(b%2)+31 : 32(b%2)``.

As an example, here is where chunk 9 of half 1 of context 5 lives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Header bits
     - 1663:1600
   * - Bank and address
     - bank 9, address ``{5, 1}`` = 11
   * - Arrives in
     - beat 3, ``hdr_in_data[127:64]``
   * - Window slots
     - 36 to 39 of half 1
   * - Departure read
     - read slot P (beats 0 and 3), together with banks 8 to 15 at ``{5, 1}``


Extract window
==============

A slot is a 16-bit field. The window of an access is the 64 slots of one half
followed by the 8 metadata slots, 72 slots in all. Slot ``s`` below 64 is in
bank ``s/4`` at word bits ``16(s%4)+15 : 16(s%4)``, which is header bits
``1024h+16s+15 : 1024h+16s``. Slot ``64+m`` is metadata bits ``16m+15 : 16m``,
in macro ``m/4``. Extractions and updates each name one half, and both reach
the metadata from either half.

A key has sixteen fields. Field ``f`` (``key_data[16f+15:16f]``) is the slot
chosen by select byte ``f`` of the table's profile. Bits 6:0 of a select are a
window index ``j``. Bit 7 is stored and read back, and only bit 7 of field 0
means anything: it picks the window side when the window is narrower than 72.

The parameter ``EXTRACT_WINDOW`` (``W``, legal values 48, 56, 64 and 72) is the
number of slots that one field can reach, and it sets the width of each of the
256 key-crossbar multiplexers. With ``N = (W-8)/4`` banks in the window, the
index maps as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Index ``j``
     - Side 0
     - Side 1
   * - ``j < W-8``
     - half slot ``j`` (banks 0 to N-1)
     - half slot ``64-(W-8)+j`` (banks 16-N to 15)
   * - ``W-8 <= j < W``
     - metadata slot ``j-(W-8)``
     - metadata slot ``j-(W-8)``
   * - ``j >= W``
     - zero
     - zero

At 72 this is simply half slot ``j`` for ``j`` below 64, metadata slot
``j-64`` up to 71, and zero above. At 48 a field reaches banks 0 to 9 or banks
6 to 15, so a key with fields at both ends of a half needs a second extraction
through another table. Each bank has only two spare read slots per packet
(section Throughput), so below 72 the rate of one packet every 12 cycles holds
only for programs whose keys fit their windows.

The first synthesis (hierarchical, slow corner, before scan) gave the counts
below. Every legal window is above the planned 50,000 cells, so the rule of
taking the count nearest 50,000 sets ``EXTRACT_WINDOW`` to 48, and the planned
size of the block becomes about 61,000 cells. The crossbar is central, so the
window moves about 6,200 cells, against the 4,000 that were estimated.

.. list-table:: First synthesis count
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``EXTRACT_WINDOW``
     - Cells
     - Flops
     - Standard cell area (um2)
   * - 72
     - 67,099
     - 9,456
     - 8,366
   * - 56
     - 62,989
     - 9,457
     - 7,926
   * - 48
     - 60,872
     - 9,457
     - 7,744


Interfaces
==========

Every port, register, handshake and latency is given in *Bracket-PHV ports and
registers*. The groups are summarised here.

.. list-table::
   :header-rows: 1
   :widths: 18 12 50 20

   * - Group
     - Edge
     - Ports
     - Budget (func)
   * - Header in
     - west
     - ``hdr_in_valid``, ``hdr_in_ready``, ``hdr_in_sop``, ``hdr_in_data``,
       ``hdr_in_meta``
     - 485 ps
   * - Header out
     - east
     - ``hdr_out_valid``, ``hdr_out_ready``, ``hdr_out_sop``,
       ``hdr_out_data``, ``hdr_out_meta``
     - 445 ps
   * - Packet start
     - north
     - ``pkt_valid``, ``pkt_ctx``
     - 355 ps
   * - Extraction
     - north
     - ``ext_valid``, ``ext_ready``, ``ext_ctx``, ``ext_half``, ``ext_table``
     - 355 ps
   * - Key
     - north
     - ``key_valid``, ``key_ctx``, ``key_table``, ``key_data``
     - 355 ps
   * - Update
     - north
     - ``upd_valid``, ``upd_ready``, ``upd_ctx``, ``upd_half``, ``upd_last``,
       ``upd_slot``, ``upd_be``, ``upd_data``
     - 355 ps
   * - Pass-through
     - north in, south out
     - ``pt_in_valid``, ``pt_in_data``, ``pt_out_valid``, ``pt_out_data``
     - 400 ps
   * - Register port
     - south
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - 2 ns on ``reg_clk``
   * - Clocks and resets
     - south
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     -
   * - Test
     - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 4 ns in shift

Every ready and valid output comes from a flop, and no input reaches an output
through logic alone. Keys and packet starts have no ready, because the match
unit takes one every cycle.


Pipeline
========

We count edges and cycles as follows. Edge ``e`` is rising edge number ``e`` of
``clk``, and cycle ``c`` lies between edges ``c`` and ``c+1``. A request whose
valid and ready are both high in cycle ``c`` is accepted at edge ``c+1``, and
``c`` is its request cycle.

Extractions and updates run at fixed latencies. An extraction accepted at edge
``a`` reads every bank at edge ``a+2``, and an update accepted at edge ``u``
writes at edge ``u+1``. The table follows an extraction and an update of the
same context, both requested in cycle 9 and accepted at edge 10.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Cycle
     - Extraction (accepted at edge 10)
     - Update (accepted at edge 10)
   * - 9
     - request cycle
     - request cycle, lane match in every slice
   * - 10
     - stage A (issue register), read-port grant
     - update register and the slices' byte picks loaded at edge 10
   * - 11
     - stage B, in which the slice address registers drive every read port
     - masked write at edge 11
   * - 12
     - SRAM read at edge 12 (16 banks at ``{ctx, half}``, both metadata
       macros at ``ctx``), and the table's selects are read from the profile
     -
   * - 13
     - read registers and selects loaded at edge 13, and slots travel to the
       key crossbar
     -
   * - 14
     - key register loaded at edge 14, ``key_valid`` high for this cycle
     -

The key therefore comes five cycles after the request cycle, which is the
specification's limit, and keys leave in the order of acceptance. Because
writes land one edge before reads, an extraction sees exactly the updates
accepted at or before its own acceptance edge and none accepted later. In the
table the extraction sees the update without any hold, and both ports keep
accepting. An update is visible to an extraction accepted at the same edge, well
inside the specification's four cycles.

The one hazard is an update accepted one edge after an extraction of its
context, since it would write at the extraction's read edge. The scoreboard
finds it in the update's request cycle, when the update is being accepted and
the extraction is in stage A with the same context. Only the context is
compared, not the half or the residency. The match is registered into
``stall``, and in the stall cycle the following happens.

* The update stays in the update register, each slice keeps its byte picks,
  and the update writes one edge late.
* ``ext_ready`` and ``upd_ready`` are both low, so nothing is accepted at the
  next edge.
* An extraction of the same context that was accepted together with the
  update is held in stage A for one more cycle, so it reads after the update is
  written and sees it. Its key comes six cycles after its request. An
  extraction of another context proceeds normally.
* When an extraction is held, both readies stay low for one more cycle, so
  nothing is accepted at the two edges after the stall cycle. Without this, an
  update and an extraction of the same context sent together in the cycle after
  the stall would meet the held extraction in stage A and stall again, and the
  pattern could repeat for as long as the match unit keeps it up.

In the example below, E1 and E2 are extractions and U an update, all of
context 5.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 25 15

   * - Cycle
     - E1
     - U
     - E2
     - Readies
   * - 9
     - request
     -
     -
     - high
   * - 10
     - stage A
     - request, lane match, same context as E1
     - request
     - high
   * - 11
     - stage B
     - stall, byte picks kept, no write at edge 12
     - stage A, held
     - low
   * - 12
     - read at edge 12
     - byte picks kept
     - stage A
     - low
   * - 13
     - read registers
     - written at edge 13
     - stage B
     - high
   * - 14
     - key
     -
     - read at edge 14
     - high
   * - 16
     -
     -
     - key
     - high

The update register, the slices' byte picks and stage A load in every cycle
in which their ready is high, whether a request comes or not, and their valid
bits are registered apart. Their clock-gate enables are then ``upd_ready`` and
``ext_ready`` flops. An enable of ``upd_valid && upd_ready`` came straight from
the pin after the 355 ps input budget, and the gate's clock arrives about
146 ps ahead of its registers, so the ECO stage's setup repair stopped at
-10.3 ps there. A stalled update and a held extraction keep their registers,
because both readies are low in the stall and hold cycles.

The match unit must never send an update for a context in the cycle right
after an extraction of that context was accepted. This is an obligation on the
match unit that the requirements do not state, and the five-cycle key latency
holds only for traffic that keeps it. A program that sends the update of one
lookup together with the next lookup's extraction keeps it, but a match unit
that runs two independent tables on one context can break it (an extraction of
table 2 accepted, then the update of table 1 one edge later). If the rule is
broken, the outcome is still exact (ordering holds and the data is right), but
the ports lose one cycle, or two when an extraction is held, and the held
extraction's key takes six cycles. No error bit is set. While the
second extraction reads the macros, no design can give every key in five
cycles here with exact ordering: the update must be written after the first
extraction reads and before the second one reads, and the two reads are one
edge apart. The scoreboard check and the hold decision each fit in one cycle.

The second extraction could instead skip the macro where it reads the same
word as the first, and take the first one's word from the slice's read register
merged with the update's bytes. We worked the cases through as follows, with
E1 in stage A, and U and E2 accepted together, all of one context.

* The update must write late only in a macro that E1 reads at U's address: a
  metadata macro always, a header bank only when E1 and U name the same half.
  In the other banks U writes on time, or E2 (of U's half) would meet the late
  write with E1's word of the other half in the read register.
* E2 takes the merge in every macro where U writes late and E2 reads E1's
  address, and reads the macro normally elsewhere.
* U has written by the time E1's word is in the read register, so U must stay
  in the update register and the byte picks for one more cycle to supply its
  bytes. ``upd_ready`` would be low for two cycles, ``ext_ready`` not at all.
* E1 must have read the macros (a resident context), or the read register
  holds nothing to merge, so residency joins the stall compare.

The merge is a 2-to-1 choice on every one of the 1,152 read-register bits, at
least 151 um² in ``AO22x1`` cells, and it loads the update's byte-select nets,
which feed the tightest stage. A trial synthesis of the choice alone, without
its control, added 347 um² and about 4,070 cells. It is not built, because of
its area, and the rule above stands.

The merge can also be made at the key, which is only 256 bits wide. The
second extraction then reads on time, the update writes one edge later
still, and in the lookup cycle the update's eight lane slots are compared
with the sixteen field selects, so that the picked lane bytes are registered
and replace the field bytes as the key register loads. It needs 128 compares
of 7 bits, a byte priority over the lanes for each of 32 field bytes, 288
flops for the picked bytes and 72 more to keep the lane slots and enables,
and the stall cycle stays, with ``upd_ready`` low for one cycle more. A trial
synthesis (``make synth`` on commit 1d10070 with the merge in a module of its
own) measured 850 um² for the merge, and 890 um² and 7,715 cells for the
block, against about 270 um² left in the outline. With the merge in the
crossbar's own module, the mapper folded the byte keep into every crossbar
AND term (3,524 more ``AO32x1`` cells, +800 um²). It is not built either.

No bank ever reads and writes one address at one edge. Our models of the two
macros assert this in every testbench run.


Bank port arbitration
=====================

Read ports are granted for all 18 macros together. An extraction in stage A
whose request cycle found its context resident, and which is not held, takes
every read port, and in any other cycle the departure side may take them. An
extraction of a context that is not resident reads nothing, so its cycle is
free for departure.

Write ports are granted bank by bank. The update stage writes a bank only when
one of its lanes hits one of that bank's four slots, and the arrival side may
write the bank in any cycle in which the update stage does not write it.

Two overrides keep arrival and departure moving when the match unit sends
requests every cycle.

* When a departure read has been refused for 2 cycles in a row and an
  extraction is accepted at the end of the second, ``ext_ready`` is registered
  low for one cycle. Stage A is empty one cycle later, and the departure takes
  that slot. The threshold is short because a match unit that offers an
  extraction in every cycle would otherwise leave the departure one slot in
  nine, which measured 12.7 cycles per packet.
* When an arrival write has been refused for 8 cycles in a row and an update
  is accepted at the end of the eighth, ``upd_ready`` is registered low for one
  cycle. The update stage is empty one cycle later, and the arrival writes
  then.

An override never takes a cycle owed to an accepted request, and it yields to
a held extraction or update. A waiting departure read is therefore served
within 4 cycles and a waiting arrival write within 10. At the planned load each port has two
spare cycles in every 12, so the overrides should rarely fire.

Each override needs the accepted request, because without one the next cycle
is free anyway. For the arrival, updates accepted at edges ``w`` to ``w+7``
refuse a write in cycles ``w`` to ``w+7``, and when none is accepted at edge
``w+8`` no update writes in cycle ``w+8``, so the write goes in without the
override. For the departure, the planned load is the case that showed it. A match
unit that offers extractions in exactly two cycles of three leaves the read
ports free in every third cycle, so a departure read waits at most two cycles.
When the override fired on the second refusal alone, it dropped ``ext_ready``
in the very cycle whose free slot the departure was about to take, and the
extraction slot two cycles later went unused or to the next header. That cost
the match unit one offer in every packet, and since eight extractions at two
in three take exactly 12 cycles, the rate fell to 12.43 cycles per packet
(measured then over a window that reached into the drain). With the extraction
required, the paced testbench run measures 12.00 cycles per packet over whole
waves of completions, with ``ext_ready`` high in every cycle, which is the
pacing's own bound. The pipeline model (section Ordering models) checks
both rules with the same bounds.


Throughput
==========

A packet every 12 cycles at 1.125 GHz is 93.75 Mpps. The budget per packet is
below, with eight lookups and eight updates.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Resource
     - Use per packet
     - Of 12 cycles
   * - Read port of every bank and metadata macro
     - 8 extraction reads + 2 departure read slots
     - 10
   * - Write port of every bank
     - up to 8 updates + 2 arrival beats
     - 10
   * - Write port of every metadata macro
     - up to 8 updates + 2 arrival beats
     - 10
   * - Extraction port, update port
     - 8 requests each
     - 8
   * - Header in, header out
     - 4 beats each
     - 4

Every extraction reads all 18 macros, and every bank is written by two of the
four arrival beats (one per half). The workload run of the testbench measures
the rate as ``FIGURE cycles_per_packet``, the steady-state cycles between
departures. Until that run is in, 12 is a planned figure. The rate assumes a
match unit that offers a refused extraction again in its next cycle.


Contexts and ownership
======================

The file owns its contexts. Each one is in one of four states.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - State
     - Entered
     - Left
   * - FREE
     - after reset, or in the cycle after the edge of its last departure read
     - when a start beat (``hdr_in_sop``) is accepted for it
   * - ARRIVING
     - at that start beat (the lowest-numbered FREE context is taken)
     - when every bank word and both metadata words of the context are
       written
   * - RESIDENT
     - in that cycle, when ``pkt_valid`` is high with ``pkt_ctx``
     - at the edge where an update with ``upd_last`` is accepted for it
   * - DEPARTING
     - queued for departure once that last update is written
     - after its last departure read

A context is resident from the cycle of its ``pkt_valid`` until the edge at
which its ``upd_last`` is accepted, and extractions and updates are legal only
for resident contexts. A request is checked in its request cycle, against the
state before that cycle's own ``upd_last`` takes effect. An extraction accepted
at the same edge as the context's ``upd_last`` is therefore legal and sees the
final update. A request in the same cycle as ``pkt_valid`` is also legal.

An extraction for a context that is not resident sets ERROR bit 0 and reads no
bank, but it still gives a key in its turn, with ``key_data`` unspecified. An
update for a context that is not resident sets ERROR bit 1 and is dropped
entirely (no write, and its ``upd_last`` is ignored). An update with every
byte enable low is still an update, and its ``upd_last`` ends the program.

When all 64 contexts are in use, ``hdr_in_ready`` stays low while the arrival
side waits for a start beat.


Arrival
=======

The arrival side counts beats per header. A beat with ``hdr_in_sop`` is beat 0,
and beats 1 to 3 follow without it. While the arrival side waits for a start
(after reset or after beat 3), a beat without ``hdr_in_sop`` is accepted and
dropped. A beat with ``hdr_in_sop`` in the middle of a header restarts the
header in the same context, so the partial header is abandoned and no context
is lost.

Beats go into a two-beat buffer. The entry that the next beat will fill
loads ``hdr_in_data`` and ``hdr_in_meta`` in every cycle in which
``hdr_in_ready`` is high, whether a beat comes or not, and the buffer moves on
to the other entry only when a beat is taken. The entry's clock-gate enable
is then a flop output. In the first clock-tree run, an enable taken from
``hdr_in_valid`` missed setup by 85 ps, because the gates sit near the root
of their 600-flop subtrees and are clocked about 230 ps ahead of the flops
that the input budget is counted from. From there, each beat is written into its 8
banks (full 64-bit words) and into its metadata macro (a 32-bit masked write),
bank by bank as the write ports are free. Every macro takes arrival writes in
beat order: when both buffered beats need one bank, the older beat writes it
first. Beats leave the buffer in order. When beat 3 leaves, which is after
every write of beats 0 to 3 is done, the completion is registered, and
``pkt_valid`` is high for one cycle two edges after the last arrival write.

Both rules came from the message model (section Ordering models). Without the
first, a restart beat 0 written ahead of the abandoned beat 0 of the same
context was overwritten by it. Without the second, beat 3 could finish before
beat 2 (they use different banks), and the context was announced with a stale
beat 2 still to be written. ``hdr_in_ready`` is low
during a core reset, while the buffer is full, and while the side waits for a
start with no context free.


Departure
=========

Contexts leave in the order in which their last updates were written. The
head of the departure queue is read in two read slots, each reading all 16
banks and both metadata macros.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Slot
     - Banks 0 to 7
     - Banks 8 to 15
   * - P
     - ``{x, 0}``, beat 0
     - ``{x, 1}``, beat 3
   * - Q
     - ``{x, 1}``, beat 2
     - ``{x, 0}``, beat 1

The metadata macros are read at ``x`` both times. The two beats of a slot use
disjoint banks, so one read of every macro gives two beats. A slot is
requested in a cycle with no resident, unheld extraction in stage A, it is
registered in the slices like an extraction read, and its data reaches the
departure buffer two edges after the read. Slot P is read before slot Q, and a
slot is used only when the buffer has room for both of its beats.

The buffer holds four beats and feeds an output register, so a whole header is
read in any two free read slots. Beats leave in the order 0, 1, 2, 3 with
``hdr_out_sop`` on beat 0, and the metadata of beat ``b`` is bits
``32b+31 : 32b``. The context is FREE in the cycle after the edge of its second
read.


Profiles and the register port
==============================

A profile is sixteen select bytes, held as four 32-bit words. Words 0 to 2 are
written into one staging register shared by all tables, and writing word 3 of
table ``t`` copies the word and the three staged words into table ``t`` in one
core cycle. An extraction uses the profile present two cycles after its
acceptance, so every key is built from one profile entirely, either the old or
the new. Reads return the table, never the staging register. Neither the
tables nor the staging register has a reset, and both keep their contents
through either reset.

The register port runs on ``reg_clk`` (200 MHz, asynchronous to ``clk``) with a
four-phase handshake. The crossing is built as follows.

* The request is a level flop on ``reg_clk``, carried into ``clk`` by
  ``phv_sync`` (two flops).
* Address, write flag and write data sit in a ``reg_clk`` holding register with
  no reset. It is stable while the request level is high, so the core side
  samples it once it sees the level (a qualified crossing).
* The core side takes the address into a ``clk`` register at the access
  edge, reads the profile word or status register from there at the next
  edge, and then answers with a done level, carried into ``reg_clk`` by
  ``phv_sync``. Read data is held in a ``clk`` register that is stable while
  done is high. The profile read multiplexer is thus timed as an ordinary
  core path, and it can be placed with the profiles rather than with the
  register port.
* ``reg_ack`` falls only after the core side has also let go of done, so a new
  request may follow as soon as ``reg_ack`` is low.

The two qualified data paths must settle within one period of the receiving
clock. They are constrained with a data-path maximum delay, and the two level
synchronizers are the only clock-domain crossings.


Pass-through
============

The request bus of the memory crossbar is registered twice and leaves exactly
two cycles after it enters. Its valid flops load every cycle, and its data
flops load only when their valid input is high, so ``pt_out_data`` holds the
last valid word. The stages have no reset and keep passing through a core
reset.


Resets
======

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Each is synchronized into its domain by ``phv_sync`` and used synchronously,
because the ASAP7 scan flops have no asynchronous reset. Either must be held
low for at least 4 cycles of its own clock.

The core's port flops (the three readies and ``hdr_out_valid``, ``pkt_valid``
and ``key_valid``) take the synchronizer output. The rest of the core takes
it through ``phv_core_reset``, whose flop makes the reset fall one edge later
and rise at the same edge. The readies are therefore low in the cycle before
the first edge at which the core is reset. When both took the reset at one
edge, a request offered in the cycle before that edge was accepted and then
lost.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - During the reset
     - After it ends
   * - ``rst_n``
     - ``hdr_in_ready``, ``hdr_out_valid``, ``pkt_valid``, ``ext_ready``,
       ``key_valid`` and ``upd_ready`` are low. All contexts become FREE, the
       departure queue is emptied, arrival waits for a start beat, ERROR is
       cleared and STATUS reads 64. Every extraction, update and departure
       read in flight is dropped, so no key leaves after the reset for an
       extraction accepted before it. Profiles, staging register and
       pass-through are untouched.
     - Readies rise within 4 ``clk`` cycles of ``rst_n`` rising, and the
       first request accepted then is served normally. A register access that
       met the reset completes now, with the staged words intact.
   * - ``reg_rst_n``
     - ``reg_ack`` is low and the ``reg_clk`` side abandons its handshake. The
       core side finishes or ignores what it has already seen, so a profile
       write is applied whole or not at all. Profiles are unchanged otherwise.
     - A new request is served once the core side is idle.

The match unit is in the processor's core domain and shares ``rst_n``. The
distributor and the deparser do not, which is why both header buses mark their
first beats. After a core reset the arrival side drops beats up to the next
``hdr_in_sop``, and the deparser drops a partial header when it sees
``hdr_out_sop``.


Clocking
========

``clk`` has one balanced tree. The macros' clock pins (``rclk`` and ``wclk``,
both on ``clk``) are taken off the clock net while the tree is built, so that
the tree builder does not give them a macro tree of their own. Each macro then
gets one ``BUFx12`` beside its clock pins, fed from the register tree's buffer
nearest the registers' mean arrival, which clocks it one buffer and wire after
the registers. From there a macro is moved to an earlier tap by what its
inputs need for hold at the fast corner, but never by more than its setup
slack less a 40 ps reserve for repair. An early macro clock comes straight off
the update-to-write stage (section Timing budgets), so where that stage has no
slack, hold at the macro inputs is met with delay cells. The tree is estimated
on M5 and routed on M4 to M7 with the default rule, because the incremental
global route once stopped (GRT-0183) on a trunk net with a non-default rule.
``reg_clk`` has its own small tree for the register-port front end.

The tree's top nets cross the bank row, where the global router meets its
worst congestion, and in a full route it detoured them (a 95 um trunk became
about 330 um of wire, and skew at global route reached 938 ps). We therefore
route the clock nets alone first and keep that route: the repair at global
route times the full route with the clock nets' parasitics from their own
route, and the detailed router follows their guides from it (runs grt-11 and
grt-12, about 220 ps of setup skew at global route against 216 ps estimated
after the tree).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``phv_clock_gate``. They
cover the profile tables (one gate per table), the staging register, the
arrival and departure beat buffers, the slices' read registers, the key
register and the pass-through data stages. ``test_mode`` drives the
test-enable pin of every gate, so the gates are transparent in test.

Synthesis gives every enable one gate, and several of them clock registers
spread over the whole core (a departure beat entry has 546 registers between
x = 32 and 215 um). The tree builder gave such a gate a tree three or four
buffers deep, so the gate's clock arrived up to 230 ps ahead of its registers
and its enable lost that time. Before the tree is built, every gate whose
registers do not fit in one cluster is copied, one copy for each cluster, with
the same clock, enable and test-enable nets. A cluster holds at most 80
registers within a 50 um square. An ICGx1 gains about 7 ps of slew per fF at
SS, so it drives only the root buffer beside it, and the tree builder gives
each copy a small tree of its own. Each copy is placed at the register nearest
the middle of its cluster. With leaf clusters of 20 registers every gated tree
was two buffers deep, and a gate's clock arrived 22 to 116 ps ahead of its
registers (run cts-10).

The tree builder's H-tree splits a region until it holds 15 of its sinks or
fewer, and the branch net of that region then drives all of them. The leaf
clusters therefore hold at most 8 registers within 50 um, which gives the
register tree 131 leaf buffers and four levels of splitting, so that a branch
net drives at most 9 leaf buffers. With clusters of 20 the tree stopped at two
levels and a branch net drove up to 20 leaf buffers across up to 182 um, at
200 ps of slew (run full-2).

The port budgets count from the registers' mean clock arrival, so every
register with a path from an input or to an output is clocked within 5% of the
period (44.4 ps) of the mean of those registers, at every corner, and no clock
pin sees more than 60 ps of slew at TT. The stock tree misses both, because
most port registers sit behind gates whose registers spread across the core.
After the tree is built, each gate's first tree buffer is placed beside it,
each leaf buffer on its registers, and registers more than 30 um from their
buffer get a copy of it. The port registers are then brought within 20 ps of
the mean arrival of all registers at SS. A late gate is fed from an earlier
buffer of the register tree, an early gate or leaf gets a buffer in front of
it, and a free-running port register moves to a buffer nearer the mean.


Timing budgets
==============

The core period is 888.8 ps, and the setup uncertainty of 27 ps leaves
861.8 ps for each stage. The port budgets are the time taken outside the
block, so a first or last stage gets what is left. The macro figures
(clock-to-output 218 ps, setup and hold 50 ps) come from a single typical
Liberty model of the macros, so every figure that rests on them is an estimate
at SS.

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - Stage
     - Arithmetic
     - Left for the block
   * - Header in to arrival buffer
     - 861.8 − 485
     - 376.8 ps
   * - Extraction and update in to issue, update and stall registers
     - 861.8 − 355
     - 506.8 ps
   * - Pass-through in to first stage
     - 861.8 − 400
     - 461.8 ps
   * - Register port in, on ``reg_clk`` (5 ns)
     - 5,000 − 27 − 2,000
     - 2,973 ps
   * - Update in to the slices' byte picks
     - 861.8 − 355
     - 506.8 ps
   * - Update register and byte picks to macro write pins
     - 861.8 − 50 (macro setup)
     - 811.8 ps
   * - Macro read to slice read register
     - 861.8 − 218 (clock-to-output)
     - 643.8 ps
   * - Slice read register to key register
     - 861.8
     - 861.8 ps
   * - Key register to key pins
     - 861.8 − 355
     - 506.8 ps
   * - Departure output register to header-out pins
     - 861.8 − 445
     - 416.8 ps
   * - Second pass-through stage to pins
     - 861.8 − 400
     - 461.8 ps

The update-to-write stage is the tightest. In the first RTL it carried the
lane broadcast from the north centre to the farthest bank (about 150 um), the
lane match, the byte priority and the arrival multiplexer, and it missed by
about 200 ps after placement. Each slice therefore matches the update's slots
and byte enables in the request cycle, straight from the ports, and registers
its byte picks (one bit for each byte and lane) beside its macro. The write
cycle is left with the broadcast of the lane data and the write flag, an
AND-OR byte select and the arrival multiplexer, and the request cycle with the
wire to the farthest slice and the match. The read-register-to-key stage carries about 130 um of wire from
the farthest bank to the north centre and one 72-to-1 multiplexer. Both
figures are estimates until the first placed timing run.

Hold at the macro inputs needs 55 ps (50 ps hold plus 5 ps uncertainty) less
the launching flop's clock-to-output. At most one delay cell per macro input
is needed. That is 2,588 inputs (16 × 144 + 2 × 142) of about 0.073 um²
(``BUFx2``), or 189 um², about 3% of the standard-cell area against the
specification's 10% for hold buffers (an estimate).


Scan
====

Scan is full, in 16 chains of about equal length. We estimate about 9,400
flops, so about 590 per chain. ``scan_out`` is tied low in the RTL, and the
chains are stitched by location after placement. A lockup latch is inserted
wherever a chain passes from one of ``clk`` and ``reg_clk`` to the other.
``scan_en`` is used only by the scan flops added after synthesis.

There are two modes, ``func`` and ``shift``. In shift both clocks run at
100 MHz, ``scan_en`` and ``test_mode`` are high, and the test ports have 4 ns
budgets.


Power grid
==========

The standard cells are fed by rails on M1 and M2. Straps on M5 to M7 are sized
by the IR analysis, and M5 also runs over every macro to reach its M4 supply
pins. An M8 and M9 mesh sits above, and its M9 straps are the block's supply
pins (``VDD``, ``VSS``). Signals route on M1 to M7 only.

The static drop limit is 3% per rail. The IR analysis is run at the typical
corner (0.7 V), so that is 21 mV on ``VDD`` and 21 mV on ``VSS``. At 4 mW per
macro the 18 macros alone draw 72 mW, about 103 mA. The workload run on the
first routed layout (route-4) adds 52 mW in the standard cells, 124 mW in all.
Sign-off adds the power given for a macro to what its Liberty view states, so
it reads the macros from copies of their views without power groups, and each
macro counts 4 mW alone.

With M7 to M9 straps every 21.6 um that layout dropped 31.8 mV (4.5%) on
``VDD``, at clock buffers just under the bank row. A trial analysis of the same
instance power on the tree's database halved the drop with M7, M8 and M9
straps every 10.8 um, and reached about 3% of the slow corner's supply with
M5 and M6 at 5.4 um as well. The grid therefore has M7 to M9 at 10.8 um, and
M5 and M6 stay at 10.8 um to keep their tracks for the crossbar. The
block is one flat level, so the whole 3% is the block's own share at this
level, and no flat timing across a hierarchy is needed.


Floorplan
=========

The core is sized at 46% starting utilization (standard cells with scan flops,
plus macros, over the core area) and an aspect ratio of 1.6:1, wider than tall.

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.46}, \qquad
   W = \sqrt{1.6\,A_\mathrm{core}}, \qquad H = W / 1.6

The macros cover 16 × 8.36 × 33.6 + 2 × 8.36 × 28.0 = 4,962.5 um². The plan's
estimate of 6,000 um² of standard cells gave a core of about 195.3 × 122.0 um.
The floorplan script applies the formula to the synthesized netlist instead:
7,665 um² of cells at the 48-slot window plus 693 um² for the scan flops
(SDFHx1 in place of DFFHQNx1) and the macros give 29,065 um², so the core is
215.3 × 135.0 um, on the placement grid, at 45.7% (run place-2 in the run log).

The 16 banks form one row across the core, a little south of centre so that
the crossbar side has more room. They stand in back-to-back pairs with their
pins facing outward into 6 um channels. Pair ``k`` holds banks ``k`` and
``k+8`` (west to east: 0 and 8, then 1 and 9, up to 7 and 15), so each pair
needs bits ``64k+63:64k`` of every beat, and the arrival bus narrows from the
west edge while the departure bus widens toward the east edge. The row is 8
pairs of 16.72 um plus 9 channels of 6 um, which is 187.8 um of the 215.3 um
width. Banks are turned so that their read-data pins are at the north end (MX
with pins west, R180 with pins east). The two metadata macros form a pair under
the centre of the row, 6 um above the core's south edge, which leaves a channel
of about 10 um between them and the row. With the pair one channel under the
row, the wires between the middle slices and the south half crowded the two
corners where that channel met the pair's sides, and detailed routing left its
last violations there (runs route-3 and route-4). The row spans y = 46.1 to 79.7 um, so the band
north of it is about 57 um high.

North of the row are the key crossbar and key register (pins at the north
centre), the update register and lane drivers beside them, the issue logic and
profiles, and the first pass-through stage. The 1,152 read bits cross the
north band from both halves of the row. South of the row are the second
pass-through stage, the register port, the context table and the header
buses, with the arrival buffer at the west edge and the departure buffer at
the east edge. The pass-through bus crosses the row over the macros on M5 and
M7.

Pins are counted per edge from the port table in *Bracket-PHV ports and
registers*.

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Groups (bits)
     - Pins
     - Mean pitch
   * - North
     - pass-through in 385, key 267, update 210, extraction 13, packet start 7
     - 882
     - 0.244 um
   * - West
     - header in 547
     - 547
     - 0.247 um
   * - East
     - header out 547
     - 547
     - 0.247 um
   * - South
     - pass-through out 385, register port 75, test 34, clocks and resets 4
     - 498
     - 0.432 um

North and south pins are on M5 and west and east pins on M4, both with
0.048 um tracks. The north and side edges need a pitch between 4 and 5 tracks,
so pins are placed at 4 tracks (0.192 um). The north pins then take 169.3 um
of 215.3 um, and each side takes 105.0 um of 135.0 um. On the north edge the
pass-through entry (73.9 um) lies west of the key, update and extraction pins,
and the pass-through exit on the south edge is placed at the same x.

Placement holds seven kinds of logic in regions. Each bank pair's slices stay
in their column of the row, from 2 um south to 8 um north of the row, and the
lane match of both slices (the byte picks and the logic in front of them) in an
8 um strip of the same column above that, on the side of the update pins. The
metadata slices stay in a column under their macros. The two
pass-through stages stay in bands along the north and south edges under the
bus pins, sized for half density (about 55 × 5 um each), so that the full
cycle between the stages is left for the 135 um from north to south. The
departure output register, its clock gate and the two gates between
``hdr_out_ready`` and the gate's enable stay in a band at the east edge beside
the ``hdr_out`` pins, 4.3 um wide, so that the enable and the output paths
stay short (run place-8). With the band, the departure control followed it
east, and the request loop from the queue at the south-west corner through
the issue logic back to ``entry_reserved`` crossed the core three times, so
the departure control, its request decode and the issue's two gates from
``depart_request`` to ``depart_grant`` stay in a box beside the metadata
column, level with ``hdr_out_ready``. The key window's side flop drives 640
multiplexers whose inputs come from the read registers at the top of the row,
so it stays with its buffers and multiplexers in strips over the pair columns
just above the row, which leave the channels between pairs open (run
place-9). The global placer holds a group only to the bounding box of its
region, so about a quarter of the window side's cells (356 of 1,283 in
full-2) lie between its strips. The regions serve global placement only and are removed before
legalization, because the detailed placer keeps every cell out of each region
whose group it is not in. It pushed the placement repair's buffers out of the
pair columns into the band just above the row, where the read words cross to
the key crossbar and full-1's detailed route failed, and new tree, hold and
repair buffers up to 38 um away (runs full-2, grt-11). Every
cell keeps two sites free at either side in global placement and one in
legalization, which leaves room for pin access on M2.

The routed layout is repaired once more, in an ECO stage. The routed database
is extracted in a process of its own, so that the ECO process keeps the
router's patches, and the repair reads that extraction for both corners on
top of placement estimates: the unchanged nets keep their extracted
parasitics, and every net that the repair adds or changes is estimated as it
goes, with its wire capacitance scaled by 1.45, the ratio of extracted to
estimated capacitance on eco-6's changed nets. Slew and load come first, then
setup, then hold with delay cells, in two rounds, and after each round only
its new and reshaped cells are legalized, with every other cell locked. A swap
to another Vt of the same cell keeps its place, since only the implant layers
differ. Every signal net then loses its wires and is routed again from a
global route of every net, and the clock nets keep theirs (a route that
kept every unchanged wire converged too slowly, and one that routed the
clock nets again moved the tree: run eco-8). On full-2r's layout the stage
read -35.5 ps on its own extraction after its route against -34.5 ps at
sign-off (run eco-7). On full-5's layout sign-off read -41.9 ps after the
stage against -45.8 ps before it, with hold met at every corner (run eco-9),
and the stage is on by default (``ECO=1``). The B0 stepping runs the same
script with its own constraints and margins (``ECO_SDC`` and the other
settings in ``flow/flow.mk``), and its route keeps every unchanged wire,
since the clock tree is frozen for it.

Ordering models
===============

The ordering of extractions and updates, context ownership and the departure
order are model-checked in two Murphi models, ``phv_pipeline`` (the pipeline
cycle by cycle) and ``phv_messages`` (the request protocol). Their results,
what they leave out and the decisions they forced are given in the document
*Ordering models*.
