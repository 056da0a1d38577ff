====================================
Toucan-FCT Interface Specification
====================================

1. Design
=========

Toucan-FCT receives four 128GFC clients on RS(528,514) FEC lanes and delivers
each of them in tributary slots of a 512-bit ODUC5 framer word. The top level,
``fct_top``, holds four instances of the partition ``fct_port``, one per
client. This specification gives what is seen at the ports of both levels and
at the APB registers, fully enough to verify each from its ports.

Bit 0 of each bus is its least significant bit and, on the line, its
earliest bit. An edge is a rising edge of ``core_clk`` unless another clock
is named. A signal sampled at edge e is the value that the registers capture
at that edge, and a register updated at edge e shows its new value after it.
Names in capitals are constants of the package ``fct_pkg`` (section 10).

2. Line format
==============

2.1 Lanes
---------

Each client has four lanes. Lane k of port p carries its words on
``client<p>_data[32k+31:32k]``, qualified by ``client<p>_valid[k]``. A lane is
a bit stream, and each valid word carries its next 32 bits with bit 0 first.
A word with its valid low carries nothing. At line rate each lane is valid
in 33 of every 40 cycles, and the four lanes' valid patterns are independent.
The stream on a lane may start at any bit offset. Physical lane k carries FEC
lane k, and lanes are never reordered.

2.2 Symbols and codewords
-------------------------

A symbol is 10 bits, bit 0 first, over GF(2^10) with the primitive polynomial
x^10 + x^3 + 1 (alpha = 0x002). Bit i of a symbol is the coefficient of
alpha^i. A codeword is 528 symbols c_0 to c_527 in transmission order, where
c_j is the coefficient of x^(527-j). It is systematic, with the message in
c_0 to c_513 and the parity in c_514 to c_527, and its generator is
g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^13). The syndromes are
S_i = r(alpha^i) for i = 0 to 13, and up to seven symbol errors are corrected.

Symbol j of a codeword goes to lane (j mod 4) as that lane's symbol (j div 4).
Each lane therefore carries 132 symbols (1,320 bits) of each codeword, and
codewords follow each other on a lane without gaps.

The message carries 5,140 bits, and message bit 10j + b is bit b of c_j. A
normal codeword carries 20 blocks of 257 bits, block i being message bits
257i to 257i + 256.

2.3 Alignment markers
---------------------

Every K-th codeword is a marker codeword, where K is the port's marker
spacing (reset 4096, supported 13 to 65535). The first codeword read after
alignment is a marker codeword. In a marker codeword the first 1,285 message
bits are the marker group and blocks 5 to 19 are its 15 data blocks. The
marker codeword is encoded like any other, so the markers are covered by its
parity.

The marker group is set so that the first 32 symbols of lane k in the
codeword (320 bits) are the marker AM_k, 64 bits with bit 0 first, followed
by 256 zero bits. Message bits 1,280 to 1,284 are zero. The markers are given
in the following table, with bit 63 on the left and byte 0 (bits 7:0) sent
first. The marker period on a lane is K x 1,320 bits.

=======  =======================  ===============================
Marker   Value                    Bytes in line order
=======  =======================  ===============================
AM_0     0x00DE973E_002168C1      C1 68 21 00 3E 97 DE 00
AM_1     0x00718E62_008E719D      9D 71 8E 00 62 8E 71 00
AM_2     0x0017B4A6_00E84B59      59 4B E8 00 A6 B4 17 00
AM_3     0x00846AB2_007B954D      4D 95 7B 00 B2 6A 84 00
=======  =======================  ===============================

2.4 Blocks and control words
----------------------------

A 257b block has its header h in bit 0 and its payload in bits 1 to 256. It
carries four 64-bit words, each either data or a control word. A word is
written (is_control, value[63:0]), and a control word's value is
{content[55:0], type[7:0]}.

When h = 1 the block holds four data words, word i in payload bits 64i + 1 to
64i + 64. When h = 0, bits 1 to 4 are a mask m[3:0] (bit 1 is m[0]), and m[i]
is 1 when word i is a control word. The words then follow in order. A data
word takes 64 bits. The first control word (lowest i with m[i] = 1) takes 60
bits, its 4-bit type code and then its 56-bit content. Every other control
word takes 64 bits, its 8-bit type byte and then its content. All fields are
placed least significant bit first, and 4 + 60 + 3 x 64 = 256.

The control types are listed in the following table.

=====  ====  ====  ======================================================
Type   Byte  Code  Meaning
=====  ====  ====  ======================================================
FILL   0x1E  0x1   idle between frames (content 0 when inserted, any value
                   accepted)
SOF    0x78  0x2   start of frame, content opaque
EOF    0x87  0x3   end of frame, content opaque
OS     0x4B  0x4   other ordered set, content opaque, may occur between
                   frames
ERROR  0x55  0x5   error word, written for uncorrectable codewords
=====  ====  ====  ======================================================

The code of a first control word stands for the type byte in the same row,
and a word's value always holds the type byte. An unknown code or type byte
is decoded as ERROR with its content kept. A block with h = 0 and m = 0 is
decoded as four ERROR words with content 0.

The frame state is set by SOF and cleared by EOF. OS, ERROR, FILL and data
words leave it as it is, and it is clear at the start of the stream and after
each restart (section 4.5). A word is between frames when the frame state
before it is clear.

3. Ports of fct_top
===================

The ports of the top level are listed in the following table, with the
clock on which each is timed and the die edge that holds it.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ref_clk``
     - in
     - 1
     - clock
     - 156.25 MHz reference for the PLL, top edge
   * - ``pclk``
     - in
     - 1
     - clock
     - APB clock, 100 MHz, asynchronous to the core, top edge
   * - ``presetn``
     - in
     - 1
     - async
     - APB domain reset, active low, asserted asynchronously
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core and reference domain reset, active low, asserted asynchronously
   * - ``test_clk``
     - in
     - 1
     - clock
     - scan shift clock, 100 MHz, used in shift mode only
   * - ``client<p>_data``
     - in
     - 128
     - core
     - four lane words of port p (p = 0 to 3), lane k at [32k+31:32k], ports
       0 and 1 on the left edge and 2 and 3 on the right
   * - ``client<p>_valid``
     - in
     - 4
     - core
     - word valid of each lane of port p
   * - ``frm_fs``
     - in
     - 1
     - core
     - this framer word starts a frame
   * - ``frm_pld``
     - in
     - 1
     - core
     - this framer word carries payload
   * - ``frm_data``
     - out
     - 512
     - core
     - framer word, quarter q at [128q+127:128q]
   * - ``frm_dv``
     - out
     - 4
     - core
     - quarter q carries client data (0 for stuff, replacement, unowned slots
       and non-payload words)
   * - ``frm_count``
     - out
     - 64
     - core
     - data count C of port p for the current frame at [16p+13:16p], with
       [16p+15:16p+14] at 0
   * - ``frm_count_valid``
     - out
     - 1
     - core
     - one-cycle pulse with the first output word of each frame
   * - ``core_clk_out``
     - out
     - 1
     - clock
     - core clock for the framer and gearboxes, taken from the clock root and
       never used to time data
   * - ``paddr``
     - in
     - 12
     - pclk
     - APB byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB controls
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data, 0 for writes and refused reads
   * - ``pready``
     - out
     - 1
     - pclk
     - 1 in the access phase, 0 while the APB domain is in reset (section
       7.3)
   * - ``pslverr``
     - out
     - 1
     - pclk
     - error response (section 7.3)
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable and the clock gates' test enable, 0 in func
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``test_clk`` for all domains, 0 in func
   * - ``scan_in``
     - in
     - 8
     - test
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - test
     - chain outputs

The framer ports are on the notch's top edge. ``core_clk_out`` carries the
PLL's clock in func and ``test_clk`` in shift. The APB follows the AMBA 3 APB
protocol without ``pstrb`` or ``pprot``.

4. Client processing
====================

4.1 Lane lock
-------------

A lane that is not locked hunts for the first 32 bits of its marker AM_k with
an exact match at all 32 bit offsets. The match spans the present and the
previous word, so the hunt starts with the second valid word received after a
reset or an enable. At the position where the next marker
is due, K x 1,320 bits after the last, the full 64-bit AM_k is compared. The
marker is good when at most 3 bits differ and bad otherwise. The lane locks
after ``lock_good`` good markers in a row, counting the hunt hit, and a value
of 0 or 1 locks on the hunt hit itself. ``sts_lane_lock[k]`` shows the lock
of lane k.

Marker positions are counted in received words, so a marker is judged only
when the words that hold it arrive. A lane therefore also watches the time
since its last valid word. Each partition has one free-running tick every
``TIMEOUT_TICK`` (64) cycles, shared by its four lanes, whose phase is set
when the port leaves reset or is enabled. A lane that has found its marker
counts the ticks since its last valid word. A valid word clears the count,
and a tick in the cycle of a valid word is not counted. The lane times out
at the fourth counted tick, unless a valid word arrives in that cycle, so
the timeout comes 193 to 256 cycles after the lane's last valid word. For a
lane that has found its marker this gives the following rules at the ports.

* A lane never times out while at most 192 consecutive edges sample no
  valid word between two valid ones.
* A lane always times out when 256 consecutive edges sample no valid word.
* When the lane is locked, ``sts_lane_lock[k]`` falls and event [0] is set
  at the edge 195 to 258 edges after the one that sampled its last valid
  word.

At line rate a lane's longest gap is 7 cycles, in the bursty pattern. A
hunting lane counts no ticks, so a lane that stays silent times out once
and sets event [0] once.

A locked lane loses lock in either of the following cases. It then sets
event [0], clears ``sts_lane_lock[k]`` and hunts again.

* ``lock_bad`` bad markers in a row (0 is taken as 1). The loss comes with
  the judgement of the last of them, so at the reset values (K = 4096,
  ``lock_bad`` = 4) a lane whose markers stop matching loses lock with its
  fourth bad marker, three marker periods (614,400 cycles at line rate)
  after the first.
* A timeout.

A lane that has found its marker but is not yet locked returns to the hunt
on a bad marker or a timeout, without an event. After a timeout the hunt
starts with the second valid word received, as after a reset, so the word
received before the silence never takes part in a match.

4.2 Deskew
----------

Each valid word of a locked lane is written into that lane's buffer from the
word that holds its pairing marker on. A marker is used for pairing only when
its lane was already locked as it arrived, so neither the marker found by the
hunt nor the marker that completes the lock is used, and the first marker
paired is the one after lock. The skew of two lanes is the difference between
the arrival times of their markers' first bits. Markers are paired across
lanes only when their apparent skew, counted on the lane whose marker came
first, is less than half the marker spacing (K x 660 bits). When all four
lanes have a paired marker they are read in lockstep from their marker words,
and ``sts_aligned`` is set. Alignment therefore takes up to
max(``lock_good``, 1) + 1 marker periods after the lanes start, plus the
skew and a few cycles, because the hunt hit comes within one marker period
and a ``lock_good`` of 0 locks on the hunt hit as 1 does.

A lane buffer holds 270 unread words. A word that arrives while its lane
holds 270 unread words is refused and raises the deskew fault, which sets
event [1]. A read in the same cycle makes no room for it. A lane that fills
up while markers are being paired raises the fault only if the group of
markers then completes. A group that reaches half the marker spacing first
is dropped without an event, and pairing starts again on later markers.

The deskew must give the outcomes of the following table. The bursty valid
pattern is 33 valid cycles followed by 7 idle cycles. No corrupted word is
delivered in any case.

======  =====================  ===================  ==========================
Skew    Valid pattern          Gap phase            Outcome
======  =====================  ===================  ==========================
290 ns  bursty or spread       every phase          aligns, no event
295 ns  bursty or spread       every phase          aligns or deskew fault
======  =====================  ===================  ==========================

The stream leaves the deskew in whole codewords and stops at a codeword
boundary, where ``sts_aligned`` falls, except where the following table cuts
it inside a codeword. The deskew holds each lane's marker word until lane
lock has judged that marker, so a marker codeword is never read ahead of the
judgement. The last codeword delivered depends on the cause of the stop, as
given in the following table. The lanes are then paired again on later
markers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cause
     - Last codeword delivered
   * - Lane lock lost on bad markers (event [0])
     - The one before the marker codeword whose marker made the lane lose
       lock
   * - Lane lock lost on a timeout (event [0])
     - The stream is cut at once, inside a codeword. The RS decoder restarts
       and drops the codewords it holds, which the client, no longer ok,
       would not carry.
   * - Deskew fault while reading (event [1])
     - The one in progress when the fault is raised
   * - Deskew fault while the read waits on a stopped lane (event [1])
     - None after the fault, because the codeword in progress lacks the
       stopped lane's words. The stream is cut inside it at the lane's
       timeout, or ends after it when the lane's words return first.
   * - Marker missing where the lockstep read expects a marker codeword
     - The one before that marker codeword, and no event is set
   * - ``cfg_enable`` or the port reset going low
     - The stream is cut at once, inside a codeword

While the lanes are read in lockstep, a lane whose words stop holds up the
read once its unread words are used, and the other lanes go on writing until
it times out. A stop here is a silence that lasts until the timeout (section
4.1). Lane j leads the stopped lane by n words when, at the stopped lane's
last valid word, lane j has written n more words into its buffer since their
paired markers (0.877 words per ns of skew). The events of a stop are given in
the following table. A testbench must accept either outcome where the table
leaves it free.

=====  ======================================================================
Event  Outcome of a stop of a locked lane during the lockstep read
=====  ======================================================================
[0]    Always, at the timeout (section 4.1).
[1]    Never while every other lane leads the stopped one by at most 56
       words (64 ns). Always when a lane leads it by 113 words (129 ns) or
       more. Free between these, where it depends on the valid patterns and
       the phase of the timeout tick.
[2]    When a request finds the store empty while the port is carrying
       (section 6.2), which can happen only before ``sts_client_ok`` first
       falls. Whether it happens depends on the store and the lead.
=====  ======================================================================

A stop of the lagging lane with the store near its mid point normally sets
event [2], because the codewords read before the stop supply the store for
only about 120 cycles. Event [2] can stay clear when the stopped lane led
the others, when the store was fuller, and when a deskew fault cleared
``sts_client_ok`` first.

4.3 Decoding
------------

All codewords are decoded, marker codewords included, and up to seven symbol
errors are corrected. A codeword is uncorrectable when the error locator's
degree exceeds 7, when the number of roots found differs from the degree, or
when a root lies outside positions 0 to 527. With eight or more errors the
result is that of a bounded-distance decoder, mostly uncorrectable and
rarely a miscorrection, and the reference model decodes the same way.

Each data block of an uncorrectable codeword is delivered as four ERROR
control words with content 0, so the block count of the stream is kept. Its
marker group is dropped as for any marker codeword. The counters change as in
the following table, each in one step two cycles after the decoder completes
the codeword, and each wraps at 2^32.

============================  ==============================================
Counter                       Change per codeword
============================  ==============================================
``sts_cw_corrected``          +1 when the codeword is correctable and one or
                              more symbols were corrected
``sts_symbols_corrected``     +n for n symbols corrected, +0 for an
                              uncorrectable codeword
``sts_cw_uncorrectable``      +1 when uncorrectable, which also sets event [4]
============================  ==============================================

4.4 Blocks and fill
-------------------

After decoding, the parity and the marker group are dropped and each block is
split into its four words. Fill is then deleted or inserted against the
elastic store's fill, in entries, and the marks ``store_low`` and
``store_high``. Each block is decided when the next block arrives, with the
fill registered at that time, so a block is held until the next one comes.

* Deletion, when the fill is above ``store_high`` or above
  ``DELETE_CEILING`` (40), whichever is lower. The blocks are scanned in
  order, and in each block the first group of four consecutive FILL words
  between frames that starts in the block is deleted. The group may end in
  the next block. At most one group starts in a block, and a word already
  deleted cannot start a group.
* Insertion, when the fill is below ``store_low`` or below ``INSERT_FLOOR``
  (24), whichever is lower. Four FILL words with
  content 0 are inserted right after the last FILL word between frames of the
  block, only when no word of the block is deleted, and at most once per
  codeword. The allowance is renewed by the first block that each codeword
  delivers (block 5 of a marker codeword), and an unused allowance is not
  added to the next. No insertion is made in the 20 data blocks that the
  codewords deliver after the block that holds the previous insertion.
* When a block qualifies for both, only the deletion is made.

All other words are delivered in order and keep their position modulo 4, so an
ordered set keeps its place within its block. FILL words that are kept keep
their content. The words are then re-encoded as 257b blocks by the rules of
section 2.4.

4.5 Client state and events
---------------------------

``sts_client_ok`` is the AND of the port's enable, all four lane locks, the
deskew's aligned state and the absence of a deskew fault, registered together
with ``sts_lane_lock`` and ``sts_aligned``. While it is 0 the block decoder is
held in reset, the elastic store is held empty and requests are answered with
the replacement signal. When it rises, the block decoder starts with the frame
state clear and the mapper begins its start-up (section 6.5), after which the
store stream starts at a block boundary.

A deskew fault sets event [1] and clears ``sts_client_ok`` at the same
edge, for one cycle and without a change of lock. ``sts_client_ok`` rises
again at the next edge while the lanes stay locked and aligned, so each
fault begins a start-up, and it falls again when the deskew stops (section
4.2). While the read waits on a stopped lane, the deskew stops only at the
lane's timeout, so ``sts_client_ok`` can fall once for each fault before it
falls with the lock.

A lane loss takes the port through the following steps, with no port
restart and no software action.

1. The lane loses lock (section 4.1). ``sts_lane_lock[k]`` and
   ``sts_client_ok`` fall at the same edge, at which event [0] is set. After
   a lane stop ``sts_client_ok`` can also have fallen earlier, for one cycle
   at each deskew fault.
2. Requests are answered with the replacement signal without event (section
   6.2), and no block decoded after the fall reaches the store.
3. The deskew stops at a codeword boundary, or at once after a timeout
   (section 4.2), and ``sts_aligned`` falls.
4. The lane hunts, locks after ``lock_good`` good markers and is paired on
   the marker after lock, so the lanes align again within
   max(``lock_good``, 1) + 1 marker periods of the lane's words returning,
   plus the skew (section 4.2).
5. ``sts_client_ok`` rises, and the client is carried again from the first
   carried frame of the start-up (section 6.5).

The sticky events of ``sts_events`` are given in the following table. An
event stays set until its bit of ``cfg_event_clear`` or a core reset. When an
event is set in the cycle in which its clear arrives, it stays set.

=====  ==========================  ================================================
Bit    Event                       Set when
=====  ==========================  ================================================
0      lane lock lost              a locked lane loses lock, on bad markers or
                                   on a timeout (section 4.1)
1      deskew fault                a write would overwrite an unread word
2      store underflow             a request finds the store empty while the
                                   client is ok and the port is carrying
                                   (section 6.2)
3      store overflow              a block is dropped for lack of room
4      uncorrectable codeword      a codeword cannot be corrected
5      codeword buffer overflow    a beat arrives with the buffer full (never at
                                   line rate)
=====  ==========================  ================================================

5. Framer interface
===================

5.1 Timing
----------

``frm_fs`` and ``frm_pld`` are sampled at edge e, and the framer word for that
position appears on ``frm_data`` and ``frm_dv`` at edge e +
``FRAMER_LATENCY`` (10). A word with ``frm_pld`` low gives ``frm_data`` = 0
and ``frm_dv`` = 0. ``frm_fs`` is a one-cycle pulse on the first word of each
frame, and a frame lasts until the next pulse. Frames must be 160 to 16,383
cycles long, which the partitions' data count and start-up timing need, and
consecutive frames may differ in length by at most 8 cycles. An ODUC5 frame
lasts 1.1626 us, which is 1,235.2 cycles, so its frames last 1,235 or 1,236
cycles.

A difference in length moves the store's fill at the first carried frame of a
start-up by about 0.8 entries per cycle of difference (section 6.5), so by at
most about 6.4 entries. In later frames it moves the store by about 0.8 words
per cycle of difference, and the fill term of the data count takes that back
(section 6.3).

5.2 Slot order
--------------

Within a frame the payload words are numbered k = 0, 1, 2 and so on from the
``frm_fs`` word, which is payload word 0 when ``frm_pld`` is also 1 there.
Quarter q of payload word k carries tributary slot (4k + q) mod 100.

5.3 Calendar
------------

The calendar has 100 entries, one per slot, each an enable and a 2-bit port.
Slot s is owned by port p when its entry is enabled and names p. In each
group of slots 4g to 4g + 3 (g = 0 to 24), which are the four quarters of one
framer word, no port may own two slots. The register file refuses an apply of
a calendar that breaks this rule (section 7.4).

For example, port p owning slot 4g + p for g = 0 to 20, with slots 84 to 99
disabled, is legal and gives each port 21 slots. Port 0 owning slots 0 to 20
is refused.

A calendar applied while frames run is loaded into the core at once and
shown in CAL_r_APPLIED, but the mapper uses it only from the next ``frm_fs``
word, that word included. The core loads it at an edge between the end of the
APPLY access and the clearing of STATUS.apply_busy, so a ``frm_fs`` that falls
in that interval can start the frame with either calendar. A port that owns
the same slots in both calendars carries data without a gap. A port whose
owned slots changed carries stuff for one frame (section 5.4).

5.4 Data count and mapping
--------------------------

An opportunity of port p is a quarter of a payload word whose slot port p
owns. For frame f, the mapper takes P as the number of opportunities of port
p in frame f - 1, and C as the count ``odu_count`` sampled from port p 144
cycles after the ``odu_fs`` of frame f - 1, clipped to P. The mapper keeps an
accumulator, set to 0 at the start of the frame. At the i-th opportunity
(i = 0 to P - 1) it adds C, and when the sum reaches P or more it subtracts P
and the opportunity carries data. Otherwise it carries stuff. A port with
P = 0 carries stuff at every opportunity of the frame. The rule goes on past
the P-th opportunity when a frame is longer than the one before it. While
frames keep their length, a frame thus has exactly C data opportunities of
the port. P is counted in 14 bits, so a port may have at
most 16,383 opportunities in a frame.

For a data opportunity the mapper requests one word from the port, places
``odu_data`` in the quarter and sets ``frm_dv[q]`` to ``odu_valid``. A stuff
opportunity, an unowned slot and a disabled slot carry 0 with ``frm_dv[q]``
= 0. The quarters of a port with ``frm_dv[q]`` = 1, taken in order, carry
its store stream (section 6.4).

P of a port is known only for a frame that follows a whole frame in which
the port owned the same slots. Every opportunity of every port carries stuff,
and C is taken as 0, before the first ``frm_fs`` after the core becomes ready
and in the first frame after it. At a later ``frm_fs``, a port whose owned
slots in the calendar applied at that word differ from those of the frame
that ends carries stuff at every opportunity of the new frame, and its C is
taken as 0. The opportunities of that frame are its P for the next frame,
from which it follows its data count again. Note that a port with traffic
receives no requests during such a frame, so its store can overflow.

5.5 Frame count
---------------

``frm_count_valid`` pulses with the output word of each ``frm_fs``, and
``frm_count`` then shows the C of each port for that frame. It holds its
value until the next pulse. While frames keep their length, the number of
data opportunities of port p in the frame equals ``frm_count[16p+13:16p]``.

6. Ports of fct_port
====================

6.1 Ports
---------

The ports of the partition are listed in the following table. All ports are
on ``core_clk`` except the clock itself, and the scan ports in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock (``test_clk`` in shift)
   * - ``core_rst_n``
     - in
     - 1
     - synchronous active-low reset, already synchronized in the spine and
       registered once at the partition boundary
   * - ``lane_data``
     - in
     - 128
     - lane words, lane k at [32k+31:32k]
   * - ``lane_valid``
     - in
     - 4
     - word valid per lane
   * - ``odu_fs``
     - in
     - 1
     - one-cycle frame start pulse, once per frame
   * - ``odu_req``
     - in
     - 1
     - request for one 128-bit word
   * - ``odu_data``
     - out
     - 128
     - word answering a request, from a register
   * - ``odu_valid``
     - out
     - 1
     - 1 for client data, 0 for the replacement signal
   * - ``odu_count``
     - out
     - 14
     - data count Cn for the next frame, from a register
   * - ``cfg_enable``
     - in
     - 1
     - port enabled (reset 0)
   * - ``cfg_marker_spacing``
     - in
     - 16
     - K, codewords from one marker codeword to the next (reset 4096)
   * - ``cfg_lock_good``
     - in
     - 4
     - good markers in a row to lock a lane (reset 2)
   * - ``cfg_lock_bad``
     - in
     - 4
     - bad markers in a row to lose lane lock (reset 4)
   * - ``cfg_store_low``
     - in
     - 6
     - elastic store low mark in entries (reset 16)
   * - ``cfg_store_high``
     - in
     - 6
     - elastic store high mark in entries (reset 48)
   * - ``cfg_event_clear``
     - in
     - 6
     - one-cycle pulse per bit that clears those bits of ``sts_events``
   * - ``sts_lane_lock``
     - out
     - 4
     - lane locked
   * - ``sts_aligned``
     - out
     - 1
     - deskew aligned and reading
   * - ``sts_client_ok``
     - out
     - 1
     - lanes locked and aligned, client recovered (section 4.5)
   * - ``sts_events``
     - out
     - 6
     - sticky events (section 4.5)
   * - ``sts_cw_corrected``
     - out
     - 32
     - codewords with corrected symbols
   * - ``sts_cw_uncorrectable``
     - out
     - 32
     - uncorrectable codewords
   * - ``sts_symbols_corrected``
     - out
     - 32
     - corrected symbols
   * - ``sts_store_fill``
     - out
     - 7
     - elastic store fill in entries, 0 to 64
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls, 0 in func
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, stitched after placement

The ``cfg_*`` inputs other than ``cfg_event_clear`` change only when the
spine loads an apply, and each change takes effect in the cycle it arrives.
While ``cfg_enable`` is 0 the lanes are ignored and the data path is held in
its reset state, so the store is empty and requests are answered with the
replacement signal. Clearing ``cfg_enable`` cuts the stream at once, inside a
codeword. The counters and events keep their values, and clearing
``cfg_enable`` sets no event. A change of marker spacing or lock counts while
lanes are locked can make them lose lock, or leave a marker missing where the
lockstep read expects one (section 4.2).

The partition registers ``core_rst_n`` once, so its logic enters and leaves
reset one edge after ``core_rst_n`` is sampled. While it is in reset,
``odu_data`` is ``REPLACEMENT_WORD`` and ``odu_valid`` and ``odu_count`` are
0. When ``core_rst_n`` is first sampled high at edge x, requests are taken
from edge x + 1, and lane words of an enabled port from edge x + 3, because
the enable is registered as well.

6.2 Requests
------------

A request sampled at edge e is answered on ``odu_data`` and ``odu_valid`` at
edge e + ``ODU_LATENCY`` (4). At most one request is made per cycle, and the
outputs hold their value at edges that answer no request. A request is
judged with the value that ``sts_client_ok`` takes at its sampling edge. The
port is starting for requests sampled from the edge at which a start-up
begins up to the edge before edge S of that start-up (section 6.5), and
carrying for requests sampled at edge S or later, up to the next start-up,
while the client is ok. A start-up ends only at edge S, for requests and
blocks alike, unless a fall of ``sts_client_ok`` cuts it. The answer is
given in the following table.

===================================  =====================  ===========  ===============
Condition at the request             ``odu_data``           odu_valid    Event
===================================  =====================  ===========  ===============
carrying, store not empty            next store word        1            none
carrying, store empty                ``REPLACEMENT_WORD``   0            [2], start-up
starting                             ``REPLACEMENT_WORD``   0            none
client not ok or port disabled       ``REPLACEMENT_WORD``   0            none
===================================  =====================  ===========  ===============

``REPLACEMENT_WORD`` is 0x5555...5555 (128 bits). The store is empty for a
request when no entry is stored, a word being written at the store's pins
counting as stored and a read already issued counting as taken. A request
that finds the store empty while the port is carrying sets event [2] and
begins a start-up, so the next requests find the port starting and set no
event.

6.3 Data count
--------------

When ``odu_fs`` is sampled at edge e, the port computes the data count Cn
from the words offered to the store and from the store fill at the 128 edges
e to e + 127. A(x) is the number of words offered at the edges up to and
including edge x, counted as follows.

* Each word written to the store counts one.
* Each block refused for want of room counts two.
* Each block discarded while the port is starting counts two, and every
  128th discarded block of a start-up (the 128th, 256th and so on) counts
  three, as the words that it would complete in the store (section 6.4).
* Each fill group deleted by the block decoder counts two.
* Two are taken off for each fill group inserted.

A therefore follows the client's rate and not the store's steering. With e'
the edge that sampled the previous ``odu_fs``, the frame's words are W =
A(e) - A(e'), and their mean over 128 positions of the frame's ends is

    Wm = W + (T(e) - T(e')) / 128, where T(x) = sum over j = 0 to 127 of
    (A(x + j) - A(x)).

Fm is the mean of the store fill after edges e to e + 127 (``sts_store_fill``
in the cycles that follow them, 0 to 64), and M = (``store_low`` +
``store_high``) div 2 is the mid point of the marks. Then

    Cn = floor(Wm + (Fm - M)/4 + 1/2), clamped to 0 to 16383,

which in integers is floor((512 W + 4 (T(e) - T(e')) + S - 128 M + 256) /
512), where S is the sum of the 128 fills. When the words offered in the
frame, before the inserted groups are taken off, reach 16384, Cn = 16383.
The mean over the frame's ends takes the codeword bursts, the lanes' idle
cycles and the marker codewords at the two frame starts out of the count,
and the mean fill takes them out of the fill term. The fill term lies
between -M/4 and (64 - M)/4, which is -8 to +8 at the reset marks (M = 32).

The marks must meet ``store_low`` < ``store_high`` with M from 24 to 36,
which gives a fill term from -9 to +10. The register file does not check
them. Whatever the marks, a start-up places about 32 entries in the store at
F3 (section 6.5), and the counts of the later frames steer the fill toward
M. Where deletion and insertion are both due only deletion is made (section
4.4), and with M outside its range the store can overflow or run empty at
line rate.

Deletion and insertion act only above min(``store_high``,
``DELETE_CEILING``) and below min(``store_low``, ``INSERT_FLOOR``) (section
4.4), so between 24 and 40 entries the fill is steered by the count alone.
Within a frame the fill falls by up to about 10 entries when a marker
codeword, which offers 10 words fewer, falls in the frame, and rises at
each of the four row starts, where requests pause while the client's words
go on. The count repays a marker's missing words two frames later, so
fill inserted at such a dip would make the same words up a second time and,
at a low mark near M, lift the store by the dip's depth.

The counts of a start-up differ from this rule (section 6.5). Cn is 0 when
``odu_fs`` is sampled while the client is not ok, and at every frame start
of a start-up up to and including F1, because W then covers at most part
of a frame of the client's blocks. At F2 the fill term is left out and Cn =
floor(Wm + 1/2), because the store is still held empty.

``odu_count`` takes Cn at edge e + 131 and holds it until edge e'' + 131 of
the next ``odu_fs``, sampled at edge e''. The spine samples it 144 edges
after ``odu_fs`` and uses it in the next frame (section 5.4), so the count
computed at the start of a frame is carried in the frame after it.

When the last lane word that carries a bit of a codeword is sampled at edge
x (on ``lane_data``, which the top's ``client<p>_data`` drives without a
register), the store words that the codeword's data blocks complete (section
6.4) are written at edges from x + 102 to x + 168. The first of them is
written by x + 121, and the last at x + 150 or later. This range was
measured at line rate without symbol errors, with bursty and spread valid
patterns and up to 290 ns of skew.

6.4 Store stream
----------------

The store holds the 257b block stream packed into 128-bit words, least
significant bit first, so word bit 0 is the earliest. The stream starts at a
block boundary at the end of every start-up, so the first word written
begins with bit 0 of a block, and the first client word after a replacement
word always begins with bit 0 of a block.

A block completes two store words, or three when it starts at the last bit
of a word, which is one block in 128 after each start-up. A block is taken
only when the fill, plus a write and less a read already registered at the
store's pins, leaves room for every word it completes. Otherwise it is
dropped whole and event [3] is set. The mapper queues two blocks besides the
one it is packing, and a block that arrives with the queue full is dropped
whole in the same way. The stream then lacks that block but still holds whole
blocks, and the next block is packed where the dropped one would have
started.

The requests follow the data count, so a port carries its client without
loss whenever its calendar gives it at least as many opportunities per
frame as the client offers words. Extra slots only spread the data
opportunities (section 5.4). A calendar with fewer opportunities than the
client's words clips the count, and the store fills. Fill deletion starts
above the high mark, or above 40 entries when the high mark is higher
(section 4.4), but can remove only the fill that the client sends. A store
held there by deletion keeps room for the words that arrive while the reads
pause, so deletion itself never drops a block. Blocks are dropped whole, with
event [3], only when a block finds no room in the 64 entries or the queue
full, as above. The stream stays block aligned, and no start-up is made.

6.5 Start-up
------------

A start-up begins at the edge at which ``sts_client_ok`` rises, and at the
edge after a request that finds the store empty while the port is carrying.
A block that reaches the mapper at the edge at which a start-up begins is
dropped without being counted, and the start-up's first block is the next
one.
The first blocks reach the mapper about 155 cycles after ``sts_client_ok``
rises, because the RS decoder holds each codeword until it is corrected.
F1 is therefore the edge that samples the first ``odu_fs`` at or after the
edge at which the first block of the start-up reaches the mapper, and F2
the edge that samples the next ``odu_fs``. Blocks therefore flow through the
whole frame from F1 to F2, whatever the phase of the rise against the frame.
With L = F2 - F1, the frame length in edges, and S = F2 + L -
``START_LEAD`` (40), the following holds from the beginning of the
start-up.

* Every block that reaches the mapper before edge S is discarded whole,
  counts two words in A, or three for every 128th (section 6.3), and sets no
  event. The store stays empty.
* Every request sampled before edge S is answered with the replacement
  signal and sets no event.
* Cn is 0 at every ``odu_fs`` up to and including F1, and Cn =
  floor(Wm + 1/2) at F2 (section 6.3).

From edge S on the port is carrying. The first carried block is the first
block that the block decoder delivers to the mapper at edge S or later. It
and every block after it are written to the store unless the store or the
queue is full (section 6.4). Edge S lies ``START_LEAD`` + (F3 - F2) - L
cycles before the third frame start F3, which is 40 cycles with frames of
equal length and 32 to 48 cycles with frames within the tolerance of section
5.1. At line rate the store gains about 0.8 entries per cycle of that lead,
so it holds about 32 entries, half of it, when F3 is sampled after frames of
equal length. The frame that begins at F3 is the first carried frame. Its
count is the Wm of the whole frame from F1 to F2, so its requests take the
client's rate, and the counts of later frames steer the store toward its
mid point. The frames before F3 carry only the replacement signal for the
port.

A start-up at line rate, with frames and marks as specified (sections 5.1
and 6.3) and enough opportunities in the calendar (section 6.4), therefore
sets neither event [2] nor event [3], at any phase of the rise against the
frame. No request can begin another start-up before edge S, and a start-up
cut by a fall of ``sts_client_ok`` begins again at the next rise. Without
blocks or without ``odu_fs`` the port stays in its start-up.

7. Registers
============

7.1 Map
-------

The registers are 32 bits wide at byte addresses on ``paddr``. They are
listed in the following table, where p is the port (0 to 3) and r is the
calendar register (0 to 12). Addresses marked C are core registers (section
7.3). ``paddr[1:0]`` is ignored, and any other address not listed is
unmapped.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 16 34

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x46435401
     - design identifier
   * - 0x004
     - APPLY
     - WO
     - none
     - bit g applies group g (reads 0)
   * - 0x008
     - STATUS
     - RO
     - see fields
     - lock, readiness and handshakes
   * - 0x00C
     - EVENTS
     - W1C
     - 0x00000000
     - register file events
   * - 0x010
     - SNAPSHOT
     - WO
     - none
     - writing bit 0 as 1 takes a snapshot (reads 0)
   * - 0x100 + 0x40p
     - PORT_CTRL
     - RW
     - 0x00000000
     - [0] enable
   * - 0x104 + 0x40p
     - PORT_MARKER
     - RW
     - 0x00001000
     - [15:0] marker spacing K
   * - 0x108 + 0x40p
     - PORT_LOCK
     - RW
     - 0x00000042
     - [3:0] lock_good, [7:4] lock_bad
   * - 0x10C + 0x40p
     - PORT_STORE
     - RW
     - 0x00003010
     - [5:0] store_low, [13:8] store_high
   * - 0x200 + 0x40p
     - PORT_CTRL_APPLIED
     - RO, C
     - 0x00000000
     - core's applied copy of PORT_CTRL
   * - 0x204 + 0x40p
     - PORT_MARKER_APPLIED
     - RO, C
     - 0x00001000
     - core's applied copy of PORT_MARKER
   * - 0x208 + 0x40p
     - PORT_LOCK_APPLIED
     - RO, C
     - 0x00000042
     - core's applied copy of PORT_LOCK
   * - 0x20C + 0x40p
     - PORT_STORE_APPLIED
     - RO, C
     - 0x00003010
     - core's applied copy of PORT_STORE
   * - 0x300 + 0x40p
     - PORT_STATE
     - RO, C
     - 0x00000000
     - snapshot: [3:0] lane lock, [4] aligned, [5] client ok, [14:8] store
       fill
   * - 0x304 + 0x40p
     - PORT_EVENTS
     - RO/W1C, C
     - 0x00000000
     - snapshot of ``sts_events`` in [5:0]; writing 1 to a bit clears that
       event in the core
   * - 0x308 + 0x40p
     - PORT_CW_CORRECTED
     - RO, C
     - 0x00000000
     - snapshot of ``sts_cw_corrected``
   * - 0x30C + 0x40p
     - PORT_CW_UNCORR
     - RO, C
     - 0x00000000
     - snapshot of ``sts_cw_uncorrectable``
   * - 0x310 + 0x40p
     - PORT_SYMBOLS
     - RO, C
     - 0x00000000
     - snapshot of ``sts_symbols_corrected``
   * - 0x314 + 0x40p
     - PORT_COUNT
     - RO, C
     - 0x00000000
     - snapshot of ``odu_count`` in [13:0]
   * - 0x400 + 4r
     - CAL_r
     - RW
     - 0x00000000
     - calendar slots 8r to 8r + 7
   * - 0x500 + 4r
     - CAL_r_APPLIED
     - RO, C
     - 0x00000000
     - core's applied copy of CAL_r
   * - 0x600
     - PLL_DIV
     - RW
     - 0x00000522
     - [7:0] fb_div, [11:8] ref_div, rated at 34/5 only (section 7.4)
   * - 0x604
     - PLL_DIV_APPLIED
     - RO
     - 0x00000522
     - the reference domain's divider register

Bits not named read 0 and ignore writes. The reset values of the applied
copies and snapshots are those after a core reset and before the reload.

7.2 Fields
----------

The groups moved by APPLY are given in the following table.

===========  ==========  ========================================================
APPLY bit    Group       Registers
===========  ==========  ========================================================
0 to 3       port p      PORT_CTRL, PORT_MARKER, PORT_LOCK, PORT_STORE of port p
4            calendar    CAL_0 to CAL_12
5            PLL         PLL_DIV
===========  ==========  ========================================================

The fields of STATUS and EVENTS are given in the following table. STATUS
reflects the other domains through synchronizers, two to three ``pclk``
cycles late.

=========  =====  ==================  ==================================================
Register   Bit    Name                Meaning
=========  =====  ==================  ==================================================
STATUS     0      pll_lock            the PLL is locked
STATUS     1      core_ready          the core is out of reset and has reloaded
STATUS     2      apply_busy          the core or reference crossing is busy
STATUS     3      snapshot_busy       the status crossing is busy
EVENTS     0      calendar_refused    an apply was refused by the calendar rule
EVENTS     1      apply_dropped       an APPLY was written while an apply was in flight
=========  =====  ==================  ==================================================

A crossing is busy while a request on it is in flight, while
``core_rst_n``, synchronized into the ``pclk`` domain, holds its sending side
in reset, and after a loss of lock as given in section 8.3. ``presetn`` does
not reset the crossings. The core crossing carries applies of groups 0 to 4
and the reload after a core reset, the reference crossing carries applies of
group 5, and the status crossing carries snapshots and event clears.

In CAL_r, slot 8r + i uses bits [4i+3:4i], with [4i+3] the enable and
[4i+1:4i] the port. Bit [4i+2] is unused, reads 0 and ignores writes.
Slots 100 to 103, in CAL_12 [31:16], do not exist and read 0.

7.3 Error responses
-------------------

``pready`` is 1 in the access phase of every transfer while the APB domain
is out of reset. While the domain is in reset ``pready`` is 0, so a transfer
started then waits in its access phase and is decided in the first ``pclk``
cycle after the domain leaves reset (section 8.4). ``pslverr`` is 1, with
``prdata`` = 0 and no effect, for the following accesses and for no other.

* An access to an unmapped address.
* A write to an RO address.
* An access to a C address while STATUS.core_ready is 0.
* A read of an applied copy of the core (0x200 to 0x2FC, 0x500 to 0x530)
  while the core crossing is busy, or of PLL_DIV_APPLIED while the reference
  crossing is busy.
* A read of a snapshot address (0x300 to 0x3FC) while STATUS.snapshot_busy
  is 1.
* A write to SNAPSHOT or to PORT_EVENTS while STATUS.snapshot_busy is 1 or
  STATUS.core_ready is 0.

The last three rules hold off an access while its value can change in another
clock domain. Reads of APPLY and SNAPSHOT return 0 without an error. A
dropped or refused APPLY gives no error and sets an event instead.

7.4 Apply
---------

Reads of a configuration address (RW) return the register file, which is
what software wrote, not the running value. The running value is read at
the applied-copy addresses.

A write to APPLY with one or more of bits [5:0] set is handled as a whole.

* When a crossing it needs is busy (the core crossing for bits 0 to 4, the
  reference crossing for bit 5), the write is dropped and EVENTS[1] is set.
  The request in flight goes on.
* When bit 4 is set and the register file's calendar breaks the rule of
  section 5.3, the write is refused and EVENTS[0] is set. When both hold, both
  events are set.
* Otherwise the write is accepted. Each group named is copied from the
  register file into its committed copy at the end of the access phase, and
  STATUS.apply_busy is set.

A dropped or refused write applies no group.

The core loads each port and calendar group from its committed copy in one
cycle, and the reference domain loads the PLL group the same way. A group is
never seen partly loaded. STATUS.apply_busy clears when all groups of the
write have been loaded and their acknowledgements have returned, which takes
at most 16 ``pclk`` cycles while the destination domain is running.

While STATUS.core_ready is 0 the reload is normally in flight, so an APPLY of
port or calendar groups is then dropped. Software applies them once
core_ready reads 1. An apply that is accepted while core_ready is 0 is not
lost, because its committed copy is what the reload loads.

A committed copy changes only on an accepted apply and on ``presetn``. After
a core reset the core reloads the port and calendar groups from their
committed copies. The PLL group is not reloaded.

Only 34/5 (0x522) is rated. A divider with fb_div or ref_div at 0 does not
lock, and the simulation model locks at any other, at ``ref_clk`` x fb_div /
ref_div. Applying the PLL group with a divider other than the running one
makes the PLL relock, and the core stays in reset until it has locked. The
reference crossing does not depend on lock, so a divider that does not lock
can be replaced by applying the PLL group again.

7.5 Snapshots and event clears
------------------------------

A write to SNAPSHOT with bit 0 set, accepted under the rules of section 7.3,
sets STATUS.snapshot_busy. The core then copies the status of all ports
(``sts_*`` and ``odu_count``) into the snapshot registers in one cycle, and
snapshot_busy clears when the handshake has returned, within 16 ``pclk``
cycles. The snapshot registers keep their values until the next snapshot.

A write to PORT_EVENTS with any of bits [5:0] set sends those bits to that
port as one clear pulse, which clears exactly the events written as 1, and
sets STATUS.snapshot_busy until the clear has been carried out. The
snapshot is not changed by the clear, and a snapshot taken after the clear
shows its effect.

7.6 Start-up
------------

After power-up the registers are set as follows.

1. Release ``core_rst_n`` and ``presetn`` with ``ref_clk`` and ``pclk``
   running.
2. Wait until STATUS.pll_lock and STATUS.core_ready read 1.
3. Write the port and calendar registers.
4. Write APPLY with 0x1F, so that all groups go in one apply.
5. Wait until STATUS.apply_busy reads 0, and check that EVENTS reads 0.
6. Take a snapshot once the clients are ok. Each client is carried from the
   first carried frame of its start-up, which with ODUC5 frames is the
   third or fourth frame start after its client ok rises (section 6.5). A
   normal start sets no event, so PORT_EVENTS of every enabled port reads 0.

8. Resets
=========

8.1 Timing
----------

Each domain enters reset within four edges of its own clock after its reset
is asserted and leaves it within five edges after the reset is released.
Any pulse holds the domain in reset for at least two cycles. The core domain
is reset by ``core_rst_n`` AND (PLL lock OR ``scan_mode``), so it also waits
for PLL lock, except in scan mode, where lock is ignored. The reference
domain has no separate reset and is reset only by ``core_rst_n``, together
with the core, so that neither ``presetn`` nor a loss of lock can retune the
PLL.

8.2 Core and reference (core_rst_n)
-----------------------------------

While ``core_rst_n`` is asserted alone, the following holds.

* ``frm_data``, ``frm_dv``, ``frm_count`` and ``frm_count_valid`` are 0 from
  the fourth edge after assertion until the core is ready again.
* Lane words and framer timing are ignored.
* The applied copies, snapshot registers, counters and events return to
  their reset values. The divider register returns to 34/5 (0x522).
* The sending side of every crossing is held in reset by ``core_rst_n``
  synchronized into the ``pclk`` domain, so STATUS.apply_busy and
  STATUS.snapshot_busy read 1. A request in flight is cancelled.
* Accesses to C addresses answer with ``pslverr``. The register file,
  committed copies and EVENTS keep their values and can be written.

After release and PLL lock, the ``pclk`` side requests the reload of every
port and calendar group from its committed copy. core_ready rises in the core
at the edge at which the reload is loaded. An apply that was cancelled had
already updated its committed copy, so the reload brings its values into the
core. The partitions, their stream pipelines and the slot mapper are held in
reset until core_ready rises, so they start with the reloaded configuration.
From the cycle core_ready rises ``frm_fs`` is followed, and lane words are
used from the fourth edge after the one at which it rises (section 6.1). Each
lane locks again, and the mapper carries stuff in the first frame and
follows the data counts from the second (section 5.4).

The divider is not reloaded. A PLL apply cancelled by the reset, or applied
before it, is lost from the divider register but kept in its committed copy,
and software applies the PLL group again if it needs a divider other than
34/5.

8.3 Core alone (loss of lock)
-----------------------------

When the PLL loses lock, the core domain is reset as in section 8.2, but the
reference domain keeps its divider register and the sending sides of the
crossings are not reset. A request in flight is either served after the core
leaves reset or cancelled. A cancelled snapshot leaves the snapshot
registers at 0. A loss of lock restarts the core's side of the core and
status crossings, so STATUS.apply_busy and STATUS.snapshot_busy can read 1
without a request in flight until a few ``pclk`` cycles after the core has
left reset. When lock returns, the core reloads and becomes ready as in
section 8.2.

8.4 APB alone (presetn)
-----------------------

While the APB domain is in reset, ``pready`` is 0 and no transfer completes.
A transfer started then waits in its access phase and is decided, with its
normal outcome, in the first ``pclk`` cycle after the domain leaves reset.
The register file and EVENTS return to their reset values, and each
committed copy does so once its crossing is idle. The crossings themselves
are not reset, so a request in flight completes and no request is made up.
The core keeps its applied copy, the traffic at the framer is not disturbed,
and the divider register and the PLL lock are not touched. STATUS.pll_lock
reads 0 in the first two ``pclk`` cycles after the APB domain leaves reset,
because its synchronizer is reset with the domain. STATUS.core_ready is not
affected.

After release the register file shows reset values while the core still runs
its applied copy, which is read at the applied-copy addresses. A later apply
changes only the groups it names.

8.5 First transfer after a reset
--------------------------------

A port accepts no transfer while the logic behind it is in reset, and it
serves the first transfer after the reset ends, as given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - First transfer served
   * - APB
     - Every transfer. One that is started while the domain is still in
       reset, which lasts up to five ``pclk`` edges after ``presetn``
       rises, gets wait states (``pready`` = 0) and is decided in the first
       cycle after the domain leaves reset.
   * - APB, C addresses
     - The first access after STATUS.core_ready reads 1.
   * - Framer timing
     - The cycle in which core_ready rises in the core.
   * - Lanes
     - The fourth edge after the edge at which core_ready rises, for an
       enabled port (section 6.1).
   * - ``fct_port`` requests
     - A request sampled at edge e when ``core_rst_n`` was sampled high at
       edge e - 1 (section 6.1).

STATUS.core_ready falls two to three ``pclk`` cycles after the core enters
reset. An access to a C address in that window can complete without
``pslverr`` and with any read value, and a PORT_EVENTS write in it can be
lost.

When ``presetn`` is asserted while the core is waiting for its reload, the
core loads either the committed values or the reset values of all groups,
never a mixture. Software applies every group again after such an overlap.

9. Concurrent requests
======================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - APPLY needing a busy crossing
     - Dropped whole and EVENTS[1] set. The request in flight goes on. The
       calendar check is still made and can also set EVENTS[0].
   * - APPLY with a refused calendar
     - Refused whole, EVENTS[0] set, no group applied, the PLL group
       included.
   * - APPLY of the PLL group while a port or calendar apply is in flight
     - Accepted, because the two crossings are separate. The reverse holds as
       well.
   * - Write to a configuration register and an apply of its group
     - APB transfers are ordered. The apply carries the register file as left
       by all transfers before the APPLY write, and a later write goes with
       the next apply.
   * - APPLY of port or calendar groups while core_ready is 0
     - Normally dropped, because the reload is in flight. An accepted one is
       not lost (section 7.4).
   * - ``core_rst_n`` while a port or calendar apply is in flight
     - The request is cancelled, but the committed copy already holds the new
       values, so the reload brings them into the core.
   * - ``core_rst_n`` while a PLL apply is in flight
     - The request is cancelled and the divider register holds 34/5. The
       committed copy keeps the applied value until the PLL group is applied
       again.
   * - Loss of lock while a request is in flight
     - Served after the core leaves reset, or cancelled (section 8.3).
   * - ``presetn`` while a request is in flight
     - The request completes, and the committed copy is cleared only
       afterwards (section 8.4).
   * - Apply of a group and a snapshot
     - Order is free. The snapshot shows the status of one core cycle, before
       or after the load.
   * - SNAPSHOT or PORT_EVENTS write while the status crossing is busy
     - ``pslverr``, no effect.
   * - PORT_EVENTS write and a later SNAPSHOT
     - Order is kept. The snapshot shows the cleared events.
   * - Event set in the cycle its clear arrives
     - The event stays set.
   * - W1C write to EVENTS
     - Clears the bits written as 1. EVENTS bits are set only by APPLY
       writes, so a set and a clear never meet.
   * - Calendar change while a frame runs
     - Loaded at once and shown in CAL_r_APPLIED. The mapper uses it from the
       next ``frm_fs`` word. Only the ports whose owned slots changed carry
       stuff, for that one frame (section 5.4).
   * - Two calendar changes between frame starts
     - Only the calendar applied at the ``frm_fs`` word is used. A change that
       is undone before that word has no effect.
   * - Calendar change during the all-stuff frame of a port
     - When the port's owned slots change again, it carries stuff in the next
       frame as well. Otherwise it follows its data count from the next frame.
   * - Port group change while traffic runs
     - Takes effect in the cycle it is loaded (section 6.1).
   * - ``odu_req`` while the store is empty
     - ``REPLACEMENT_WORD`` with ``odu_valid`` = 0. Event [2] and a start-up
       when the port is carrying, no event while it is starting or the
       client is not ok (section 6.2).
   * - ``odu_req`` and ``odu_fs`` in one cycle
     - Order is free. Cn counts writes only (section 6.3).
   * - Empty-store request and ``odu_fs`` sampled at one edge
     - That ``odu_fs`` follows the normal rule for its Cn, and F1 comes later
       (section 6.5).
   * - First block of a start-up reaching the mapper and ``odu_fs`` sampled
       at one edge
     - That ``odu_fs`` is F1, and its Cn is 0 (section 6.5).
   * - Block reaching the mapper, or request sampled, at edge S of a
       start-up
     - The block is the first carried one, and the request is served from
       the store (section 6.5).
   * - Store write and read in one cycle
     - Both are done. A word being written at the store's pins counts as
       stored for a request, and room for a block is judged on the fill with
       the write and the read already at the pins (sections 6.2 and 6.4).
   * - Block arriving without room in the store, or with the mapper's
       block queue full
     - Dropped whole, event [3] (section 6.4).
   * - Fill deletion and insertion both due
     - Deletion only (section 4.4).
   * - Lane word arriving at a full lane buffer and a read of that lane in
       the same cycle
     - The word is refused and the deskew fault is raised (section 4.2).
   * - Transfer while the APB domain is in reset
     - Waits with ``pready`` = 0 and is decided in the first cycle after the
       domain leaves reset (section 8.4).

10. Constants
=============

The constants of ``fct_pkg`` that the ports depend on are listed in the
following table.

========================  ==============  ==========================================
Constant                  Value           Use
========================  ==============  ==========================================
``SYMBOLS_PER_CYCLE``     12              RS symbols per cycle, 11 to 16 accepted
``ODU_LATENCY``           4               request to answer at the partition
``FRAMER_LATENCY``        10              framer timing to framer word at the top
``COUNT_SAMPLE``          144             ``odu_fs`` to the spine's count sample
``REPLACEMENT_WORD``      0x55 repeated   replacement signal, 128 bits
``MARKER_MATCH_ERRORS``   3               bit errors accepted in a marker
``SLOTS``                 100             tributary slots
``STORE_ENTRIES``         64              elastic store entries of 128 bits
``TIMEOUT_TICK``          64              cycles between the lane timeout ticks
``TIMEOUT_TICKS``         4               ticks without a valid word to time out
``START_LEAD``            40              cycles from edge S of a start-up to F2 + L
``DELETE_CEILING``        40              fill above which deletion is made at any marks
``INSERT_FLOOR``          24              fill below which insertion is made at any marks
========================  ==============  ==========================================
