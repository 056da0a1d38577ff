==========================
Toucan-FCT Specification
==========================

1. Design
=========

Toucan-FCT recovers four 128GFC clients from their RS(528,514) FEC lanes and
maps each of them into an ODUflex carried in 5G tributary slots of an ODUC5
framer. It sits in a storage-over-OTN muxponder between the PMA gearboxes of
the client side and the line framer, and the chip carries two of these
subsystems for eight client ports.

Each client is handled by one hardened partition, ``fct_port``, which is
instantiated four times (``u_port0`` to ``u_port3``) around the top-level
spine, ``fct_top``. A partition locks the four FEC lanes of its client,
removes their skew, decodes each codeword, deletes or inserts fill between
frames, and maps the 257b block stream into an elastic store read by the
spine. The spine holds the PLL, the clock and reset generation, the APB
register file, and the tributary slot mapper that fills the 512-bit framer
word. The design is built in ASAP7 at 1.0625 GHz.

The ports, formats and registers are specified in the Toucan-FCT Interface
Specification. This document gives the structure, the sizes and margins with
their derivation, the clocking, the floorplan and the power plan.

1.1 Targets
-----------

The design is held to the targets in the following table.

===================================  =========================================
Target                               Value
===================================  =========================================
Core clock                           1.0625 GHz (941 ps)
Setup corner                         SS, 0.63 V, 100 C, 5% OCV
Hold corner                          FF, 0.77 V, 0 C, 5% OCV
Clock uncertainty                    30 ps setup, 8 ps hold
Throughput                           112.2 Gb/s line rate on each port
Partition utilization                48%
SLVT share of cells                  at most 32% at each level
Static IR drop, VDD and VSS          3% (0.5% partition, 2.5% top)
Static IR drop, VDD_PLL and VSS_PLL  2%
Reference clock transition at PLL    25 ps
Partition output to framer pin       4 cycles at most (3 built)
Client lane input delay              470 ps
Framer bus input and output delay    380 ps
APB input and output delay           5.0 ns
===================================  =========================================

2. Data path
============

A partition handles one client in the pipeline order of the following table.
Each unit is one module and is built at full size.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Function
     - Memories
   * - ``fct_lane_lock`` (x4)
     - Finds the bit alignment of a lane, locks on its alignment marker with a
       match that tolerates bit errors, and marks the word that holds the
       marker start. The marker stays in the stream. Loses lock on bad
       markers or when the lane's words stop.
     - none
   * - ``fct_deskew``
     - Writes each lane into its own buffer and reads all lanes in lockstep
       from their paired markers.
     - four 128x64 two-port
   * - ``fct_reinterleave``
     - Restores codeword symbol order from the four lanes and forms beats of
       12 symbols, 44 per codeword.
     - none
   * - ``fct_symbol_gearbox``
     - Regroups the beats into N symbols per cycle, aligned to each codeword
       start.
     - none
   * - ``fct_rs_syndrome``
     - Computes the 14 syndromes at N symbols per cycle.
     - none
   * - ``fct_rs_keyeq``
     - Inversionless Berlekamp-Massey for the error locator and evaluator.
     - none
   * - ``fct_rs_chien``
     - Chien search at N positions per cycle and Forney magnitudes, giving a
       list of at most seven errors.
     - none
   * - ``fct_rs_correct``
     - Holds codewords in flight, applies the error list on read and flags
       uncorrectable codewords.
     - two 128x64 two-port, side by side
   * - ``fct_block_decode``
     - Drops parity and the marker group, splits blocks into 64-bit words,
       deletes or inserts fill between frames and re-encodes 257b blocks.
     - none
   * - ``fct_gmp_mapper``
     - Packs blocks into the elastic store, computes the per-frame data
       count, and answers requests from the spine.
     - two 64x64 two-port, side by side
   * - ``fct_port_regs``
     - Registers configuration in and status out.
     - none

The alignment marker group fills the first 1,285 message bits of each marker
codeword and is covered by its parity. The markers therefore stay in the
stream through deskew and decoding, and the group is dropped only after
correction. A marker codeword carries 15 data blocks and every other codeword
carries 20.

The spine contains one pipeline stage per port (``fct_stream_pipe``), the
tributary slot mapper (``fct_ts_mapper``), the APB register file
(``fct_apb_regs``), the core-domain configuration copies (``fct_core_config``),
the PLL control (``fct_pll_ctrl``), the clock and reset generation
(``fct_clock_reset``) and the PLL itself (``fct_pll``, instance ``u_pll``).

3. Rates and sizes
==================

3.1 Line and payload rates
--------------------------

The rates of the following table follow from the line format. A lane word is
32 bits, and at line rate a lane is valid in 33 of every 40 cycles.

===============================  ==================  ==================================
Quantity                         Value               Basis
===============================  ==================  ==================================
Lane rate                        28.05 Gb/s          32 b x 1.0625 GHz x 33/40
Line rate                        112.2 Gb/s          4 lanes
Codeword period                  47.06 ns            5,280 b / 112.2 Gb/s
Codeword period in cycles        50                  5,280 b / (128 b x 33/40)
Beats per cycle                  0.88                44 beats per 50 cycles
Blocks per codeword              20                  514 x 10 b / 257 b
257b payload rate                109.2 Gb/s          112.2 x 5,140 / 5,280
Payload rate at K = 4096         109.2 Gb/s          less 5 of every 20K blocks
Payload rate at K = 13           107.1 Gb/s          shortest test spacing
Store write rate                 0.803 words/cycle   109.2 Gb/s / 128 b / 1.0625 GHz
===============================  ==================  ==================================

3.2 Codeword timing and symbols per cycle
-----------------------------------------

The syndrome and Chien arrays take N symbols per cycle, where N is the
package constant ``SYMBOLS_PER_CYCLE``. A codeword then takes ceil(528/N)
cycles in each array. The line delivers one codeword every 50 cycles, which
is 10.56 symbols per cycle, so N must be at least 11. The reinterleaved stream
delivers at most one 12-symbol beat per cycle, so above N = 12 the arrays
finish a codeword before the stream has filled it and wait for it.

The following table gives the timing for the accepted values of N.

====  ===========  ==========  ===============  ===========  ==================
N     Array width  Cycles per  Symbols in the   Margin to    Cycles per codeword
      (bits)       codeword    last beat        50 cycles    fed back to back
====  ===========  ==========  ===============  ===========  ==================
11    110          48          11               2            48
12    120          44          12               6            44
13    130          41          8                9            44
14    140          38          10               12           44
15    150          36          3                14           44
16    160          33          16               17           44
====  ===========  ==========  ===============  ===========  ==================

The design is built with N = 12. The first synthesis at the planned N = 13
gave about twice the partition's cell estimate, and N = 12 is the accepted
value that comes nearest it: a codeword is then exactly 44 beats of 12
symbols, the gearbox ahead of the arrays is a register pass-through, and the
decoder alone drops from about 21,600 to 17,600 cells. Any value in the table
meets the line rate.

The syndrome accumulator is a one-cycle loop, a constant multiply by
alpha^(iN) and an XOR for each syndrome S_i. The weighted sum of the N new
symbols is formed in pipeline stages ahead of the loop.

3.3 Deskew buffer
-----------------

Each lane has one 128x64 two-port SRAM with two lane words per entry, which
holds 256 words or 292 ns at 28.05 Gb/s. The requirement is 290 ns of skew,
which is 254.2 lane words. The leading lane must also hold the words that
arrive while the read start waits on the lagging lane, whose marker word is
held until lane lock has judged the marker, and in the worst gap phase the
lagging lane's 7 idle cycles fall into that wait. The registers on both sides
of the SRAM are therefore counted in the capacity, as in the following table.

==================================================  ==========
Storage                                             Lane words
==================================================  ==========
SRAM, 128 entries of two words                      256
Read queue, six entries of two words                12
SRAM output, one entry of two words                 2
Write register                                      1
Kept for a read issued in the cycle of a write      -1
Capacity, unread words                              270
==================================================  ==========

A word that arrives while its lane holds 270 unread words is refused and
raises the deskew fault, so the fault is raised at the true capacity and
never by corrupting data. A read in the same cycle makes no room for it.

The front-end unit test (``tests/unit/front/run.sh``) applies the skew to
each of lanes 1 to 3 in all 40 gap phases of the bursty pattern (33 valid
cycles, then 7 idle), with the results of the following table.

=======  ===========  ======  ==============================================
Skew     Skew (bits)  Runs    Result
=======  ===========  ======  ==============================================
290 ns   8,135        120     aligned in every run, at most 269 of the 270
                              words held
295 ns   8,275        120     deskew fault in 57 runs, all in the worst gap
                              phases
=======  ===========  ======  ==============================================

The further 5 ns add 4.4 words, which take the worst phases of this test
past the capacity but not the others. At the ports the outcome also depends
on the other lanes' valid patterns and on which markers are paired, so at
295 ns a port may align or raise the fault in any phase (Interface
Specification, section 4.2). With the evenly spread pattern the lanes hold
fewer words, and no fault is expected below about 300 ns.

Markers are paired across lanes only when their apparent skew is less than
half the marker spacing, K x 660 bits. A larger skew would pair a marker with
the previous or next marker of another lane. At K = 13 the bound is 8,580
bits (306 ns), above every skew that the tests apply, so test spacings are at
least 13 codewords.

The hunt matches the marker across the present and the previous lane word,
so it starts with the second valid word received after a reset or an enable,
and a word left over from before cannot give a hit.

Lane lock does not tag the marker found by its hunt, and the deskew pairs only
markers of a lane that was locked before they arrived. The first marker paired
is thus the one after lock, and alignment takes up to
max(``lock_good``, 1) + 1 marker periods plus the skew, since a
``lock_good`` of 0 locks on the hunt hit as 1 does. The front-end unit test
measures 10 cycles from the last lane word that a reinterleaved beat needs
to the beat when the lanes arrive aligned, and 16 to 20 cycles with the
bursty pattern. The first beat of a marker codeword leaves one cycle later,
because its marker check is registered.

3.4 Codeword buffer
-------------------

The codeword buffer is two 128x64 two-port SRAMs side by side, 128 entries of
128 bits. Each entry holds one beat of 12 symbols and its flags, so a codeword
takes 44 entries and the buffer holds 2.9 codewords. A beat is written on
arrival and read when the error list of its codeword is ready. The entries in
use peak just before the first beat of a codeword is read.

The decoder as built reads a codeword a fixed 76 cycles after its last beat
is accepted (84 at N = 11), and the read of the next codeword cannot start
sooner. The entries in use are therefore at most the 44 of the codeword being
read plus those written during its 76 cycles, so at most 120 (121 at N = 11)
whatever the gaps in the input. The RS unit tests (``tests/unit/rs``) measured
the following peaks.

=========================================  ===================
Input pattern                              Peak entries in use
=========================================  ===================
back to back, a beat every cycle           120 (121 at N = 11)
line rate, 35 of 40 cycles                 113 (115 at N = 11)
random bursts                              116 to 121
=========================================  ===================

The key equation takes two cycles an iteration and is busy 35 cycles per
codeword, so it accepts a new syndrome set within the 44 cycles of a
codeword at N >= 12. A codeword's error magnitudes may still be arriving when
its read starts, and each lands before its own beat is read (the smallest
margin in the unit tests was 4 cycles, checked by assertions).

The 8 entries left at the worst peak are the buffer's margin. An overflow
holds the input off and is reported as an event; it never occurred in any
unit test and must never occur at line rate.

3.5 Elastic store and data count
--------------------------------

The elastic store is two 64x64 two-port SRAMs side by side, 64 entries of 128
bits (8,192 bits). It is written with the 257b block stream at 0.803 words per
cycle and read by the spine's requests. An ODUflex frame is 4 x 3,824 bytes
(122,368 bits), so the store holds 6.7% of a frame, and an empty store
receives 64 entries in about 80 cycles. It cannot absorb a frame of
difference between writes and reads.

The per-frame data count is therefore computed from the words that the
client offered in the previous frame, and fill is deleted or inserted only to
steer the store. A refused block counts as offered, and so does each deleted
fill group (two words), while each inserted group is taken off. The count then
follows the client's rate. A count of stored words alone follows its own
output while the store is full, and a count taken after deletion holds the
store at the high mark, where one codeword burst of 40 words overflows it. The
marks are 16 entries (low) and 48 entries (high), leaving 16 entries of
headroom on each side, about eight blocks. Fill is deleted or inserted in
groups of four 64-bit words, which is one 257b block or about two entries, so
that every other word keeps its position within its block. Each block is
decided when the next one arrives, with the fill registered then. At most one
group starting in each block is deleted. At most one group is inserted per
codeword, and none in the 20 data blocks after the block that holds the
previous one, so insertion adds at most one block in 21. Deletion is made
only above 40 entries (``DELETE_CEILING``) and insertion only below 24
(``INSERT_FLOOR``), as well as beyond their marks, so that between 24 and
40 entries the count alone steers the fill.

The count used in a frame is computed at the start of the frame before it,
from the frame before that. The words offered between two frame starts also
carry the phase of the input at both ends: the codeword bursts of 40 words in
about 44 cycles, the 7 idle cycles in every 40 of a bursty lane, and the
marker codewords, which carry 10 words fewer and come once or twice in every
frame at K = 13 and in about one frame in three at K = 64. Counted at a
single pair of edges, the words of one frame differed from those of the frame
that their count served by up to about 25, against 16 entries of headroom
above the reset mid point. The count therefore takes the frame's words as
their mean over 128 positions of the frame's two ends, and the fill as its
mean over the same 128 edges (Interface Specification, section 6.3). The
128 edges span about two and a half codeword periods and three periods of
the bursty pattern, and both means come from running sums, with no
division. The count is ready 131 edges after the frame start and the spine
takes it at 144, so frames must be at least 160 cycles long.

The fill term is a quarter of the mean fill's distance from the mid point M
of the marks, and the count is rounded to nearest, so the term is -8 to +8
words at the reset M of 32. Because the count used in a frame was computed
one frame earlier, the store level follows S(f+1) = S(f) - (S(f-1) - M)/4,
whose roots (magnitude 0.5) settle a full store within about five frames.
At an ODUC5 frame of 1.163 us the port writes about 992 words per frame, so
one word per frame already steers about 1,000 ppm, well beyond the usual
client tolerance of 100 ppm.

A block completes two store words, or three for one block in 128, and is
taken only when the fill, with the write and the read already registered at
the store's pins, leaves room for all of them. The mapper queues two blocks
besides the one it packs, which covers the extra block of an insertion
arriving between two regular blocks. A block discarded in a start-up counts
the words that it would complete, two, or three for every 128th, so the
counts of the start-up frames follow the client. Counted as two words each,
the discarded blocks of one frame came out about four words short.

The marks are software settings. Legal marks have the low mark below the
high mark and M from 24 to 36 (Interface Specification, section 6.3). Within
a frame the fill moves away from its level at the frame start, upward while
the words without payload at the row starts pass and with each codeword
burst, and downward by ten words in a marker codeword. A sweep of the
reference model (``python3 model/sweep_store.py``) over rises at 11 phases of
the frame, each with 21 and 24 slots, ODUC5 frames and a client without
deletable fill (one to three words between frames) gave the fills of the
following table, taken inside the frames from the fourth carried frame on,
with the highest fill of the run in parentheses. No run set event [2] or
[3].

=============  ==================  ==================  ==================
Marks (M)      K = 13              K = 64              K = 4096
=============  ==================  ==================  ==================
8/40 (24)      4 to 48 (55)        9 to 42 (54)        11 to 39 (50)
16/48 (32)     12 to 53 (55)       17 to 49 (57)       18 to 43 (52)
20/52 (36)     16 to 55 (58)       20 to 53 (58)       22 to 46 (52)
9/63 (36)      15 to 55 (56)       19 to 53 (57)       22 to 46 (50)
35/37 (36)     18 to 55 (58)       22 to 54 (58)       22 to 46 (52)
=============  ==================  ==================  ==================

The upper limit of 36 keeps room for a three-word block above the highest
fill, and the lower limit of 24 keeps a marker codeword's missing words
clear of an empty store. The fill dips within every frame, by a marker
codeword's missing words and between the row starts, and the count repays a
marker's words two frames later. Fill inserted at such a dip would make the
same words up a second time, so with a low mark next to M the store would
be lifted by the dips' depth. Insertion is therefore made only below 24
entries, the lowest legal M, or below a lower low mark. The count steers
the mean fill of its 128 edges to M, and the fill at the frame start itself
sits about 6 entries lower. The model delivers a codeword every 50 cycles
with each block at the beat that completes it, and has no lane idle cycles,
no block queue and no pipeline ahead of the store, so the design's own
figures come from the testbench.

Its store headroom run (``make store-headroom``) gives every port ODUC5
frames with the words without payload at the four row starts, 21 slots,
lanes in the bursty pattern at their own phases and a client without
deletable fill, and starts each port four times at random phases of the
frame, each start carried for six frames. The marks of 34 and 38 and of 35
and 37 put the low mark next to the highest legal M, at K = 13 and, where a
marker codeword falls in some frames and not in others, at K = 40 and 64.
The marks of 23 and 25 keep the store near a low mark below the floor, so
that fill is inserted often. Two more cases run
at K = 13 with the reset marks: a port with 20 slots, fewer opportunities
than words, whose client has gaps of 8 to 60 words that deletion can take,
carried for 24 frames a start, and a client whose codewords are all
uncorrectable. The scoreboard checks every client word from the first
carried block of each start, and a run fails on event [2] or [3]. The
following table gives the results, with the fill read by a snapshot 0 to 10
cycles after F3 and F4.

===============================  =========  =========  ===========  ===========
Case                             Starts     Event [3]  Fill at F3   Fill at F4
===============================  =========  =========  ===========  ===========
K = 13, marks 16/48              128        none       16 to 42     18 to 45
K = 13, marks 8/40               128        none       16 to 42     18 to 45
K = 13, marks 34/38              64         none       16 to 42     22 to 45
K = 13, marks 23/25              64         none       16 to 42     22 to 45
K = 64, marks 9/63               128        none       21 to 40     14 to 39
K = 64, marks 35/37              128        none       21 to 40     19 to 41
K = 40, marks 35/37              128        none       22 to 40     16 to 43
K = 13, 20 slots, deletable      128        none       16 to 40     19 to 43
K = 13, uncorrectable            64         none       18 to 40     20 to 46
===============================  =========  =========  ===========  ===========

The count used in a frame is computed at the start of the frame before, from
the words offered in the frame before that. Left to itself, the frame in
which the client becomes ok and the next one would carry none of its data,
while the store fills in about 80 cycles, so the store would overflow at
every start with frames of real length (an ODUC5 frame lasts 1,235 or 1,236
cycles). The same lag breaks a restart of the stream while the client is
ok. The count then still asks for the client's full rate, so an emptied
store is read as fast as it is written, runs empty again at once and
restarts on every request.

Both cases therefore go through one start-up. At a rise of the client's ok,
and at a request that finds the store empty while the port carries, the mapper
holds the store empty and discards the blocks that reach it, which count as
the words that they would complete, and set no event. Requests are answered
with the replacement word meanwhile and set no event, so a restart cannot
repeat. The decoder delivers its first blocks about 155 cycles after the
client's ok rises, so F1 is the first frame start once a block has reached
the mapper, F2 is the next, and L = F2 - F1. The counts computed up to F1
cover at most part of a frame of blocks and are forced to 0, so the frame
from F2 carries nothing. The count computed at F2 covers the whole frame from
F1 and becomes the first carried count, without the fill correction, because
the store is held empty. The store takes blocks again from ``START_LEAD`` =
40 cycles before the expected frame start F3 = F2 + L. At 0.803 words per
cycle it then holds about 32 entries, half of it and the reset mid point,
when the first carried frame starts at F3, and the requests of that frame
take the client's rate. The first block that reaches the mapper at or after
F2 + L - 40 is the first carried block, and every later block is carried.
Requests take the same edge, one cycle after the blocks in the mapper's
pipeline, through a second copy of its start-up flag. A start-up discards the
client's data for two to three frames after its first block, up to about
3,800 cycles of ODUC5 frames. The start-up does not follow the marks, and
the counts of the later frames steer the fill to M. The model places the
store at 30 to 42 entries when F3 starts at K = 13 and 4096, and at 20 to 42
at K = 64, where a marker codeword falls in the lead. The mapper's unit test
(``tests/unit/back``) presents blocks on alternate edges around F2 + L - 40
from both parities and checks by the data read back that the block at that
edge is the first one stored and the one an edge earlier is discarded.

Because F1 waits for a block, the count at F2 covers a whole frame of
blocks at any phase of the rise against the frame. A rise up to 155 cycles
ahead of a frame start would otherwise leave up to about 125 words out of
that count, which the client's next frame would add to the store. A sweep of
the reference model (``python3 model/sweep_store.py --leads``) over rises 0
to 200 cycles ahead of a frame start, one cycle apart, with 21 and 24 slots,
decoder latencies of 115 and 140 cycles and ODUC5 frames with the long frame
at each of its five places, set no event in 4,020 starts and placed the
store at 30 to 42 entries at F3 and at 26 to 40 entries at F4, the start of
the second carried frame.

The testbench repeats this sweep on the RTL (``make frame-sweep``). Its
start-up run holds each client's lanes silent until a start chosen so that
the client rises the given number of cycles ahead of a frame start. Its
framer gives ODUC5 frames of 1,235 and 1,236 cycles, one long frame in five
spread by a remainder, each with the 1,190 payload words of section 3.6. The
RTL delivers its first block 155 cycles after the rise, 22 cycles sooner than
the model at a decoder latency of 115 cycles, so phase p of the model is
phase p - 22 of the RTL. The model's extremes then fall at 30 cycles
(highest fill at F3), 5 (lowest at F3), 11 (lowest at F4) and 94 (highest at
F4), and the sign-off start-up run places one port at each. The sweep runs
every phase from 0 to 200 three times, with the 1,236-cycle frame from F1 to
F2, from F2 to F3 or in neither, which gives 1,809 starts at 21 and 24 slots,
and runs the case of K = 13 at eleven phases with 21 and 24 slots. One port
of each start-up run has 18 slots, fewer opportunities than words, and sets
event [3] as it must, so it is left out of the figures. With the fill read
by a snapshot 0 to 10 cycles after the frame start, the sweep gave the
results of the following table.

=====================  ==============================
Quantity               1,809 starts
=====================  ==============================
Fill at F3             24 to 41 entries
Fill at F4             20 to 37 entries
Event [3]              none
Other events           none
K = 13 runs (44)       no event [3]
=====================  ==============================

Insertions are spaced because, without the spacing, a start-up whose writes
begin below the low mark can insert fill in the last block of one codeword
and in the first block of the next. After the gap between the codewords four
or five blocks then reach the mapper on consecutive edges, more than the two
queued blocks and the one being packed can take. The model has no queue and
does not show it.

The frame length is counted in one 14-bit counter of the mapper, up from F1
and then down from F2 to the start of the writes, so frames must be at most
16,383 cycles long, against the 160 that the data count's window and the
spine's sample need at least. The write start is placed from the length of
the frame from F1 to F2, so a frame from F2 to F3 that is d cycles longer
makes the lead 40 + d cycles and adds about 0.8d entries at F3. The
interface allows consecutive frames to differ by 8 cycles, which moves the
store at F3 by at most 6.4 entries. ODUC5 frames differ by one cycle.

3.6 Tributary slots
-------------------

The framer word is 512 bits at 1.0625 GHz and is divided into four 128-bit
quarters, each carrying one of 100 tributary slots in turn. A slot therefore
carries 512 b x 1.0625 GHz x f / 100 = 5.44 f Gb/s, where f is the share of
framer words that carry payload. For an ODUC5, f is the OPUC5 payload rate,
5 x 104.82 Gb/s, over the 544 Gb/s of the interface, which is 0.963. A slot
then carries 5.24 Gb/s and a port needs 109.2 / 5.24 = 20.8, that is 21
slots. The 21 slots carry 110.1 Gb/s, a margin of 0.8%, and suffice while
f >= 0.956. Four ports take 84 of the 100 slots.

The same holds per frame. An ODUC5 frame has 1,190 payload words, so the slots
of groups 0 to 14 occur 48 times and those of groups 15 to 24 occur 47 times.
The calendar gives a port at most one slot per group, so 21 slots include at
least 11 of groups 0 to 14 and give at least 11 x 48 + 10 x 47 = 998
opportunities per frame, against about 992 words written.

The mapper takes a new calendar only at a frame start, so the opportunities
counted in one frame always come from one calendar and give a valid P for
the next frame. A port whose owned slots are unchanged keeps its P and is not
interrupted. A port whose slots changed has no valid P and carries only stuff
for one frame while its new P is counted. Its 64-entry store holds far less
than the 992 words written in a frame, so a client that is sending frames at
that time loses data once. The comparison of old and new slots is registered
at the frame start word, ahead of the data count loop.

A port needs no more opportunities per frame than its client offers words,
and extra slots do not change its rate. The mapper clips C to P and spreads
the C data opportunities over the P opportunities of the frame, so with 24
slots (about 1,140 opportunities) a client of 992 words per frame takes
about six opportunities in seven, and its requests still follow the data
count. With fewer opportunities than the client's words, the clipped count
reads less than is written. Fill deletion then holds the store at the high
mark, or at 40 entries when the high mark is higher, while the client's gaps
allow it, and beyond that blocks are dropped whole with the overflow event,
so the stream keeps its block alignment. A pause of the reads at a row start
during a codeword burst lifts a held store by about 15 entries, which from a
level of 48 leaves no room for a three-word block, so the ceiling of 40
keeps 24 entries for it.
Neither case needs a change in the slot mapper, since the count, not the
number of slots, sets the requests. The restarts that such a port suffered
came from the partition's empty-store rule (section 3.5).

3.7 Spine latency
-----------------

The framer's justification control needs at most four cycles from a
partition's output register to the framer pin. The spine uses three register
stages for each port (pipeline, slot mux, output register), one cycle inside
the limit. The upper pair, which lies farther from the notch, uses the same
three stages, so the framer sees one fixed latency.

The interface fixes the latency from a sampled frame start to the framer
word at 10 cycles (``FRAMER_LATENCY``) and from a sampled request to the
partition's data at 4 cycles (``ODU_LATENCY``). A split that meets both is
given in the following table, counted in rising edges of ``core_clk`` after
the edge e that samples ``frm_fs`` and ``frm_pld``. Only the totals are fixed
by the interface.

=======  =========================================================
Edge     Register loaded
=======  =========================================================
e        framer timing input registers
e + 1    slot and data count decision
e + 2    request register, driving ``odu_req``
e + 3    partition samples ``odu_req``
e + 7    partition output register (``odu_data``)
e + 8    spine pipeline register
e + 9    slot mux register
e + 10   output register, driving ``frm_data`` and ``frm_dv``
=======  =========================================================

3.8 Lane lock and loss of lock
------------------------------

Lane lock judges each marker at the position where it is due, counted in
received words, and marks the marker word whether it matches or not. A lane
whose markers stop matching while its words go on arriving (a slipped bit,
a swapped or garbled lane) therefore meets a bad marker at every due
position and loses lock with the ``lock_bad``-th of them. The front-end unit
test shows this with every marker garbled from the tenth on at the reset
value ``lock_bad`` = 4, which loses lock once and does not lock again. At
the reset marker spacing the loss comes three marker periods after the first
bad marker, 614,400 cycles at line rate, and the codewords read meanwhile
are decoded as any others, mostly as uncorrectable.

A lane whose words stop arriving is never judged, because the position of
its next marker is never reached. The lockstep read of the deskew then waits
for the lane's next word and the port reports a client that is ok while
nothing is delivered. Each lane therefore times out when it has received no
valid word for four ticks of a free-running 64-cycle counter, which is
shared by the four lanes of a partition. The timeout comes 193 to 256
cycles after the last valid word. A tick in the cycle of a valid word is not
counted, and a valid word in the cycle of the fourth tick prevents the
timeout, which makes 192 and 256 cycles exact bounds. A hunting lane counts
no ticks, so a silent lane times out once. The longest legal gap is 7
cycles, in the bursty pattern of 33 valid cycles and 7 idle, so the margin
is more than 27 times that gap. The tick counter takes six flip-flops and
each lane two more for its tick count.

A timeout leaves the lockstep read inside a codeword, with the stopped lane
unable to finish it. The deskew, the reinterleave and the RS decoder
therefore restart at once, as on a disable of the port, while the other
lanes keep their lock. The client is no longer ok from the same edge as the
lock, so no block decoded after the loss reaches the store, and the
codewords that the decoder drops would not have been carried.

While the read waits for the timeout the other lanes go on writing. A lane
that led the stopped one by n words holds n unread words once the stopped
lane's last word has been read, and it receives 158 to 214 more in the 193
to 256 cycles up to the timeout at line rate. The deskew fault needs 271
words against the buffer of 270, so it is never raised for n up to 56
(64 ns of skew) and always for n from 113 (129 ns), and in between it
depends on the valid patterns and the tick phase. The front-end testbench,
with a probe of the unread words added, stopped the lagging lane 1,392
times at leads of 42 to 144 words, in both valid patterns and at eight tick
phases. The fault came from a lead of 65 words on, and in every run from
111 words on.

A deskew fault clears the client's ok for one cycle only. While the read
waits on the stopped lane the deskew stays aligned, so the client's ok
rises again at the next edge and the mapper begins a start-up that the
timeout then cuts. In 707 of the 761 runs with a fault, the client's ok
rose again before the timeout.

The store is supplied by the codewords already read for up to about 120
cycles after the stop (76 cycles to the read of the last whole codeword and
44 to read it), and then runs empty at the request rate, in about 40 cycles
from its mid point. A port that carries its client therefore normally meets
an empty store before the timeout and sets event [2] as well. It does not
when the stopped lane led the others, because the read first goes on
through that lane's unread words, when the store is fuller, or when a
deskew fault has already cleared the client's ok, which holds the store
empty from then on. The interface therefore leaves event [2] of a stop
free. A timeout that came first would have to end within about 120 cycles,
and the design keeps the wider margin of 193 cycles over every legal gap
instead.

The front-end unit test stops each lane in both valid patterns, and pauses
a lane for exactly 192 and 256 cycles at nine phases of the tick. Every
192-cycle pause keeps the lock, every 256-cycle pause and every stop times
out, and the timeouts came 193 to 249 cycles after the last word.

Recovery needs no restart of the port. The lane hunts again from its second
valid word, locks after ``lock_good`` good markers, and the deskew pairs the
marker after lock, so the port aligns again within max(``lock_good``, 1) + 1
marker periods after the lane's words return. The mapper's start-up then
brings the client back (section 3.5).

4. Configuration and status
===========================

The APB register file is in the ``pclk`` domain and holds what software
writes. Each register group (one per port, the slot calendar, and the PLL
divider) also has a committed copy in the ``pclk`` domain. A committed copy is
updated only by an accepted apply and is reset only by ``presetn``. The core
keeps an applied copy of the port and calendar groups, and the reference
domain keeps the divider register. They load only from committed copies.

An apply moves its groups across the clock boundary as a qualified crossing.
The committed copy is written in the cycle the apply is accepted and stays
unchanged until the apply completes. The request is a toggle, synchronized
into the destination domain, where the named groups are loaded in one cycle
and the toggle is returned as the acknowledgement. One crossing serves the
port and calendar groups in the core and another the PLL group in the
reference domain. The sending side of each crossing is reset by
``core_rst_n``, synchronized into the ``pclk`` domain by its own reset
synchronizer, and never by ``presetn``, because a toggle cleared by an APB
reset alone would look like a new apply to the core. A crossing counts as
busy while its sending side is in reset. An APB reset clears the committed
copies only while their crossing is idle, so that a group being loaded never
changes under it and an apply in flight still lands.

After a core reset the ``pclk`` side requests a reload of every port and
calendar group through the same crossing, so the reload is a qualified
crossing as well. core_ready rises at the edge at which the reload is
loaded, and it is the reset of the partitions, their stream pipelines and
the slot mapper, which therefore start on the reloaded configuration.

Status is read the same way through a third crossing. A snapshot request
makes the core copy the status of all ports into snapshot registers in one
cycle, and those registers are read from the ``pclk`` domain only while no
snapshot is in flight. Reads of a configuration address return the register
file, and the applied copies have separate read-only addresses.

5. Clocks and modes
===================

The clocks are listed in the following table.

================  ========================  ========  ================================
Clock             Source                    Period    Registers clocked
================  ========================  ========  ================================
``core_clk``      ``u_pll/clk_out`` (top),  941 ps    data path, mapper, core copies
                  port ``core_clk``
                  (partition)
``ref_clk``       top-edge pin, 156.25 MHz  6.4 ns    PLL divider register
``pclk``          top-edge pin              10 ns     register file, committed copies
``test_clk``      top-edge pin              10 ns     every domain in ``shift``
================  ========================  ========  ================================

The PLL multiplies ``ref_clk`` by 34/5 to 1062.5 MHz, and ``core_clk`` is
constrained at 941 ps. ``pclk`` and ``ref_clk`` are asynchronous to
``core_clk`` and to each other. Signals cross between them only through the
``fct_sync`` and ``fct_reset_sync`` wrappers and through qualified crossings
whose data are held stable while their synchronized qualifier is in flight.

Two modes are constrained. In ``func`` the scan controls are held at 0. In
``shift`` the spine's clock muxes (``fct_clock_mux``) select ``test_clk`` for
all domains on ``scan_mode``, and ``scan_en`` is 1. Setup uncertainty is 30
ps, which includes the PLL's jitter, and hold uncertainty is 8 ps. Setup is
checked at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5% OCV
derates and a further 10% on the SRAM views, which exist only for the
typical corner.

The core clock root is the mux at the centre of the spine. ``core_clk_out``
takes the clock from the root to the notch edge, and the chip distributes it
to the framer and the gearboxes with their trees balanced to this subsystem's
mean register arrival. The port budgets are counted from that arrival, and
no data is timed against ``core_clk_out``.

Clock gates are instantiated through ``fct_clock_gate`` on ICG cells with
the test enable on ``scan_en``.

6. Resets
=========

There are two reset pins, ``core_rst_n`` and ``presetn``, and three domains.
Each domain has one ``fct_reset_sync`` in the spine, and a fourth gives the
APB side of the crossings a reset from ``core_rst_n`` alone (section 4). It asserts
asynchronously into two flip-flops with an asynchronous clear and is followed
by two plain flip-flops on the same clock, so the domain sees both assertion
and release on a clock edge. Assertion reaches the domain within four edges
and release within five. The reset synchronizers hold the only flip-flops
with an asynchronous reset and are kept off the scan chains, and all other
registers use a synchronous active-low reset so that each can be an ASAP7
scan flop, which has no reset pin.

The following table gives what each reset does when it is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Domain
     - Reset by
     - Effect
   * - core
     - ``core_rst_n`` or loss of PLL lock, lock being ignored in scan mode
     - Data path, mapper, applied copies, counters and events return to reset
       values. Lane inputs are ignored and the framer outputs are idle. After
       release and lock the core reloads from the committed copies and then
       reports ready. The APB side is untouched, and a loss of lock also
       leaves the divider register as it is.
   * - reference
     - ``core_rst_n`` only
     - The divider register returns to 34/5. A non-default divider is lost,
       so the PLL may relock and hold the core in reset meanwhile. Lock loss
       and ``presetn`` do not reset it, so an APB reset cannot retune the PLL
       and a core reset cannot loop on lock.
   * - APB
     - ``presetn`` only
     - Register file, committed copies and events return to reset values,
       the committed copies once their crossing is idle. The core keeps running on its applied copy, and a later apply
       changes only the group applied.

The exact behaviour at the ports during and after each reset is given in the
Toucan-FCT Interface Specification, section 8.

7. Scan
=======

Scan is full, with eight chains. Chain k enters at ``scan_in[k]`` on the top
edge, passes through chain k of ``u_port0``, ``u_port1``, ``u_port2`` and
``u_port3`` in turn, then through a segment of the top, and leaves at
``scan_out[k]``. Each partition's chain output is followed by a lockup latch
on ``core_clk``, because the partitions and the spine have separate clock
trees. These latches are part of the RTL (``fct_scan_lockup``). The
flow's scan insertion does not work on ASAP7, so flip-flops are swapped to
scan flops and stitched by the project's own odb script after placement. The
chain lengths are balanced within each level once the first synthesis gives
the register count.

Clock gates, SRAMs and synchronizers are instantiated through wrappers
(``fct_clock_gate``, ``fct_sram_tp_128x64``, ``fct_sram_tp_64x64``,
``fct_sync``, ``fct_reset_sync``, ``fct_clock_mux``). The reset
synchronizers stay off the chains. The SRAMs are not scanned, but the
registers at their pins are.

8. Floorplan
============

8.1 Outline
-----------

The die is a rectangle about 1.4 times as wide as it is tall, with a notch at
the bottom centre 0.3 W wide and 0.25 H high for the line framer. The spine is
exactly as wide as the notch. Each partition column is 0.35 W less a strip of
at least 5 um along the die edge for the lane input buffers. A partition is
(H - c - 2m)/2 high, where m is the top's core margin of 1.104 um above and
below the partitions (1.08 um rounded up to the 48 nm pin tracks), and the
channel c between stacked partitions is at most 12 um and is planned at 6 um.

The partition is sized for its routed cell area, which is about 1.2 times the
synthesized area once scan, the clock tree, repair and the SRAMs' hold
buffers are in. The following table gives the sizes. They are first
estimates from the estimated count of 25,000 cells and are redone from the
first synthesis.

==============================================  ======================================
Quantity                                        Estimate
==============================================  ======================================
Standard cells per partition, routed            25,000 at 0.19 um2, 4,700 um2
Free area at 48% utilization                    9,800 um2
Macros with 1 um halos                          2,840 um2 (six 8.36 x 33.6 um,
                                                two 8.36 x 28.0 um)
Core area needed                                12,640 um2
Partition                                       112 x 116.5 um (13,050 um2)
Die, W x H                                      334 x 239 um
Notch                                           100 x 60 um
Spine, outside the notch                        17,900 um2
==============================================  ======================================

The die follows from the partition as W = 2 x (112 + 5) + 100 = 334 um and
H = 2 x 116.5 + 6 = 239 um. The partition's core is its outline less a 1.08
um margin (four rows) on each side. Snapped up to the 0.54 um outline grid,
the smallest outline whose core holds the 12,640 um2 is 112.32 x 117.18 um,
in a die of 335 x 239.3 um, at 47.8% utilization. The floorplan script
derives these sizes again from each synthesis.

The first synthesis at N = 12 gave 54,155 cells and 7,591 um2 for the
partition, about twice the estimate. The sizes built are those of the
following table, from the floorplan of release 1.0
(``runs/release-1.0.rst``). They come from the same rules with the
synthesized area and the routed growth of 1.224 that was measured at global
routing of the 48% outline (``runs/outline-48.rst``).

==============================================  ======================================
Quantity                                        Built (release 1.0)
==============================================  ======================================
Synthesized standard-cell area                  7,637.3 um2 (54,448 cells)
Routed estimate (1.224 x)                       9,348.1 um2
Free area at 48% utilization                    19,475.1 um2
Macros with 1 um halos, inside the core         2,585.0 um2
Core area needed                                22,060.1 um2
Partition                                       148.50 x 152.82 um (22,693.8 um2)
Partition core                                  146.34 x 150.66 um (22,047.6 um2)
Die, W x H                                      439.992 x 314.280 um
Notch                                           131.976 x 78.570 um
Spine, outside the notch                        31,108.1 um2
Channel between stacked partitions              6.432 um
Lane strip                                      5.508 um
==============================================  ======================================

The partition's floorplan script finds the lowest die height H at which a
partition 0.35 x 1.4 H - 5 um wide and (H - 6 - 2 x 1.104)/2 high, both
snapped up to the 0.54 um grid, holds the routed estimate at 48% or less of
its core less the macros and halos. That height is 313.265 um, where the width
steps from 148.50 to 149.04 um. The 149.04 um outline gives 47.83% at
routing (9,348.1 um2 over 22,128.9 - 2,585.0 um2) and the 148.50 um outline
48.03% (9,348.1 um2 over 22,047.6 - 2,585.0 um2). The script takes the
outline nearer 48%, so that the routed share lies within half a grid step
(about 0.1 points) of it, and the project's utilization check holds the
routed figure within 0.3 points of 48%. The halos are counted
inside the core only, because every stack stands on the core's south edge and
the two outer stacks also on its west and east edges.

The top's floorplan script builds the die from the partition's abstract. Its
height is H = 1.104 + 2 x 152.82 + 6.432 + 1.104 = 314.280 um, a multiple of
the 0.54 um row pair, with the upper pair's top edge on a pin track, which
sets the channel at 6.432 um. Its width is the larger of 1.4 H = 439.992 um
and (148.50 + 5)/0.35 = 438.571 um, snapped up to 0.108 um, which gives
W = 439.992 um (1.400 : 1, 138,280.7 um2 in the bounding box). The spine
starts at 0.35 W = 153.997 um, snapped to the 0.054 um site at 154.008 um, so
each lane strip is 154.008 - 148.50 = 5.508 um wide and the notch is
131.976 um (0.300 W) by 0.25 H = 78.570 um.

The partition's area of 22,694 um2 is inside the goal of 22,700 um2. In
release 1.0 the partition was at 43.82% after placement and at 48.16%
routed (9,372.5 um2 over 22,047.6 - 2,586.2 um2), as the routed cells came
out 0.3% above the estimate (``runs/release-1.0.rst``).

Utilization is the standard-cell area of the routed database, fill and decap
excluded, over the core area less the macros and their halos. It is measured
by the project's own script, which also reports it after placement. If a tool
cannot read a notched outline, the die stays a rectangle with placement and
routing blockages on all layers over the notch, and the limitation is
recorded with the run.

8.2 Partitions
--------------

The partitions are placed as in the following table. The upper pair is
mirrored about the channel, so the inner-edge pins of each partition lie near
the die's mid-height and its clock pin near the centre.

===========  ===========  =============  ========================
Instance     Position     Orientation    Client pins
===========  ===========  =============  ========================
``u_port0``  lower left   R0             ``client0_*``, left edge
``u_port1``  upper left   MX             ``client1_*``, left edge
``u_port2``  lower right  MY             ``client2_*``, right edge
``u_port3``  upper right  R180           ``client3_*``, right edge
===========  ===========  =============  ========================

In partition coordinates the lanes enter on the west (outer) edge. The
stream, request, configuration, status, scan, clock and reset pins are on the
east edge, in a window from 6 um above the notch's height up to the north
edge, which faces the channel. In the fourth pass this window runs from
y 84.316 to 152.820 um, with the notch's height taken as 0.25 of the die
height that the partition's script assumes (78.316 um). The lane pins on the
west edge start 2 um above the western deskew stack's halo, at y 71.280 um.
The clock pin is at the north end of the window, at y 151.404 um.

The 6.432 um channel is a plain routing channel. The 5.508 um edge strips
hold one input buffer per lane bit. Their rows are only 3.402 um long beside
a partition, so the top's tap cell step must be checked to give each of them
a tap.

Inside a partition the SRAMs stand in stacks of two on the south core edge in
data-flow order. The two deskew stacks face each other across the lane lock
and deskew logic, the codeword stack faces the syndrome region, and the
elastic store stack faces the block decoder. A channel between facing pin
edges is at least 14 um wide and holds their drivers and capture registers,
or is narrower and holds no cells. The XOR arrays of the syndrome, key
equation and Chien units lie above the stacks, with the codeword stack
between the syndrome and correction logic. The read data and address of
each SRAM are registered next to its pins.

8.3 Spine
---------

The PLL is placed at the top centre with its pins on its south edge, an 8 um
halo free of cells and M1 to M7 blocked over the macro. It is centred in the
die's width on the 48 nm pin track and placed as high as its keep-out allows
inside the core, at (206.016, 282.960) in release 1.0, and the bump
lattice is anchored on it (sections 9 and 10). The APB register file and the
PLL control sit beside the PLL. The clock mux and root are at the centre,
between the four partition clock pins, which lie 66.0 um away on either side.
The mapper and the framer output registers, 581 flip-flops, are placed just
above the notch's top edge beside the lower pair's outputs, and the upper
pair's streams come down through their pipeline stage.

8.4 Pins and layers
-------------------

The pin counts of each edge are given in the following table against its
length and routing layers.

==========================  ======  ==========  ===========  ==============================
Edge                        Pins    Length      Pitch        Layers (track pitch)
==========================  ======  ==========  ===========  ==============================
Partition east window       322     68.5 um     213 nm       M4 (48 nm)
Partition west window       132     81.5 um     618 nm       M4 (48 nm)
Notch top (framer)          584     132.1 um    226 nm       M5 (48 nm)
Top edge, within the spine  104     88.1 um     847 nm       M5 (48 nm)
Left or right die edge      264     314.3 um    1,190 nm     M4 (48 nm)
==========================  ======  ==========  ===========  ==============================

The lengths are those of the fourth pass's floorplan, and the top edge's is
the spine less the PLL's 44 um keep-out. The partition's east window has room
for a pin about every 4.4 M4 tracks, and the notch edge about every 4.7 M5
tracks. The top's floorplan script places the notch and top-edge pins on M5,
two tracks (96 nm) apart, from the notch's centre and from the PLL's keep-out
outwards, so the framer bus takes the middle 56.0 um of the notch edge. The
top-edge pins are APB, ``ref_clk``, ``pclk``, ``presetn``, ``test_clk``,
``core_rst_n`` and scan, on both sides of the PLL's keep-out. ``core_clk_out``
is on the notch's top edge. Partitions route on M1 to M6 and the top on M1 to
M7. M8 and M9 carry power only.

9. Power grid and IR drop
=========================

Each partition has M1 and M2 rails, M5 straps of 0.120 um across them and
M6 straps of 0.288 um that are its supply pins, each pair of straps at a
5.4 um pitch. Each register file draws its current through its own M4 rails,
and with the 5.4 um straps alone the partition's drop was three times its
share. M5 straps of 0.216 um at a 1.08 um pitch therefore cover every register
file and join its M4 pins to M6. A row that ends at a register file's halo is
fed from one side only, so that row end gets an M5 strap pair of its own
unless a regular pair lies within 1 um.

The top adds rails in the spine and the edge strips, the same M5 and M6
straps, and M7 straps of 0.544 um that join the partitions' M6 pins. Over a
partition the M7 pairs are at a 5.4 um pitch, laid out about its centre line
so that every orientation sees the same pattern, and over the spine at
10.8 um. M8 straps of 1.4 um run evenly over the core, one VDD and one VSS
strap every 5 um. Three M9 straps of 2.0 um lie under each pad, at -6, 0
and +6 um from its centre.

The bump map is an assumption that chip integration must confirm. The pads are
16 um, each rail's sites lie on a 40 um square lattice, and the VDD and VSS
lattices are offset by half a pitch in both directions, so neighbouring VDD
and VSS sites are 28.3 um apart. Each rail's M8 straps lie a quarter pitch off
its own pad centres, so every pad lies over three of them where the core
reaches under it. Sign-off feeds each rail where its own M8 straps cross its
own M9 straps under a pad, up to nine points for each pad, and not over all
top straps. The feed points are listed in the Toucan-FCT Chip Integration,
section 2.3.

The static drop is divided between the levels as in the following table,
because the two levels' drops add along the path from bump to cell.

=======================  ==========  ==========  ====================================
Rail                     Partition   Top         Checked by
=======================  ==========  ==========  ====================================
VDD, VSS                 0.5%        2.5%        sign-off ir at each level
VDD_PLL, VSS_PLL         none        2%          project's PLL rail script
=======================  ==========  ==========  ====================================

The top's sign-off limit is 2.5% for all nets, so the 2% on the PLL rails
is checked by the project's own script from sign-off's voltage map. For IR
the macro power is taken as 2.5 mW for each 128x64 and 1.5 mW for each
64x64 register file, and the PLL draws the 6 mW that its Liberty view gives
as leakage, all estimates.

10. PLL
=======

The PLL (cell ``fct_pll``, instance ``u_pll``) is a black box of 28 x 22 um
with all pins on its south edge. The project writes its LEF, Liberty and
Verilog stub. It samples its divider configuration on the reference clock,
with 150 ps setup and 40 ps hold, and its lock output is asynchronous.

Its keep-out is an 8 um halo free of cells, 44 x 38 um in all, with M1 to M7
blocked over the macro. It has its own ``VDD_PLL`` and ``VSS_PLL`` pins on
M8, at core voltage, drawing 6 mW, not strapped to the core grid. At 0.7 V
the PLL draws 8.6 mA, so 2% (14 mV) allows 1.6 ohm from pad to pin on each
rail.

A 28 x 22 um macro under a 40 um lattice can have at most one site of a rail
above it. The PLL is therefore centred between one VDD site and a
neighbouring VSS site, and those two sites carry ``VDD_PLL`` and
``VSS_PLL``. Each pad centre then lies 10 um from the PLL's centre in x and
in y, and each pad reaches at most 18 um from it, inside the keep-out's half
sizes of 22 and 19 um. The core mesh has a hole over the PLL, its halo and
both pads, which no core strap enters, and each PLL rail reaches its pins on
at least three parallel M9 straps.

The reference clock must reach the PLL with a transition of at most 25 ps.
Its route from the top-edge pin passes around the blocked macro to the south
edge and is rebuffered next to the PLL's pin. The Liberty view holds the same
limit.

The Liberty views give the whole draw as leakage, 5.4 mW at SS, 6.0 mW at TT
and 6.6 mW at FF, so that it reaches static IR analysis. The simulation model
keeps its output edges on the ideal time grid, so its mean period at 34/5 is
941.18 ps. The PLL model check of ``tests/unit/top/run_tests.sh`` requires it
to lie between 940 and 943 ps.

11. Port budgets
================

11.1 Top level
--------------

The top's port budgets are given in the following table. All budgets are
counted from the mean clock arrival at the registers, and the minimum delays
are 0 ps. Each port is driven by a BUFx2 and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Ports
     - Clock
     - Input
     - Output
     - Mode
   * - ``client<p>_data``, ``client<p>_valid``
     - core
     - 470 ps
     - none
     - func
   * - ``frm_fs``, ``frm_pld``
     - core
     - 380 ps
     - none
     - func
   * - ``frm_data``, ``frm_dv``, ``frm_count``, ``frm_count_valid``
     - core
     - none
     - 380 ps
     - func
   * - APB (``paddr`` to ``pslverr``)
     - pclk
     - 5.0 ns
     - 5.0 ns
     - func

11.2 Partition (estimates)
--------------------------

The partition's budgets are derived from the spine's wire delays, are the
same for all four instances and are handed off with the views. They are
closed flat with extracted parasitics of both levels. The figures below are
estimates at SS with the 5% late derate, from the flow's wire estimate, and
are derived again from the first placement.

A spine register is taken as up to 250 um from the partition pin it drives or
captures. Its clock to output into the first wire segment is about 109 ps,
and the repeated wire about 152 ps, which is 274 ps with the derate. On the
output side the same wire, 23 ps of setup and about 50 ps that the wire load
adds to the partition's launching register give 236 ps. The lanes take the
top's 470 ps and one buffer in the edge strip (about 31 ps). The budgets in
the following table round these up.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Partition ports
     - Input
     - Output
     - Mode
     - Basis
   * - ``lane_data``, ``lane_valid``
     - 500 ps
     - none
     - func
     - 470 + 31 ps
   * - ``odu_fs``, ``odu_req``, ``cfg_*``, ``core_rst_n``, ``scan_in``
     - 300 ps
     - none
     - func
     - 274 ps
   * - ``odu_data``, ``odu_valid``, ``odu_count``, ``sts_*``, ``scan_out``
     - none
     - 300 ps
     - func
     - 236 ps
   * - ``scan_en``
     - 2.0 ns
     - none
     - shift
     - 20% of 10 ns
   * - ``scan_in``
     - 6.0 ns
     - none
     - shift
     - 60% of 10 ns
   * - ``scan_out``
     - none
     - 4.0 ns
     - shift
     - 40% of 10 ns

The spine budgets leave 611 ps (65% of the period) inside the partition, and
the lane budget leaves 411 ps, so the lane registers sit at the pins. The
minimum delays are 0 ps, which gives no credit for the spine's wire, so the
partition meets hold at its own boundary. The configuration inputs change
only on an apply but are timed as single-cycle paths, and ``core_rst_n`` is
spread through a buffer tree within the partition's share.

12. Verification and sign-off
=============================

The specification and a Python reference model come before the RTL. The
self-checking testbench drives the top, is written from this specification
and the interface specification, and tests each partition where it stands.
Its runs are selected by plusargs, as in the following table.

=========================  ===========================================================
Run                        Content
=========================  ===========================================================
``+test=workload``         all four clients at line rate with ODUC5 frames, every
                           block checked, prints ``FIGURE client_gbps``
``+test=errors``           seven and eight symbol errors, marker codewords included
``+test=skew``             290 ns of skew in the worst gap phase of the bursty
                           pattern on port 2, which must align, and 295 ns on
                           port 3, in a phase in which the design raises the
                           deskew fault
``+test=load_step``        clients stepped between idle and back-to-back frames
``+test=lock_loss``        lane lock lost for one marker period
``+test=calendar``         legal and refused slot calendars
``+test=resets``           APB reset alone in mid-traffic with an access right
                           after, then core reset alone with an access right
                           after
``+test=pll``              non-default divider, then each reset alone
``+test=registers``        every register's reset value, access and event clear
``+test=steering``         fill deletion on a port with few slots, three-bit marker
                           errors on one lane, exact data count at a full store
``+test=lane_stop``        a lane silent for 256 cycles loses lock and one silent
                           for 192 keeps it, a store run empty, lock lost on the
                           third bad marker, every port carried again
``+test=startup``          ODUC5 frames with 24, 21 and 18 slots, each client
                           rising at one of the model's extreme phases, no event
                           at a normal start and no block lost from the first
                           carried one, overflow in whole blocks at 18
``+test=headroom``         store headroom at K = 13 with ODUC5 frames and clients
                           without deletable fill, outside sign-off
=========================  ===========================================================

``make frame-sweep`` runs ``+test=startup`` with ``+phase`` and ``+long_frame``
at every rise from 0 to 200 cycles ahead of a frame start, and
``+test=headroom`` at eleven phases (section 3.5). It is run outside CI.

The assertions in the RTL are disabled until their reset has been asserted
once, so the random power-up state of a gate-level run cannot fire them.

Unit tests are kept under ``tests/unit/rs``, ``tests/unit/front``,
``tests/unit/back`` and ``tests/unit/top``. Each level runs ``signoff`` in
both modes. The project's own scripts cover partition utilization, the SLVT
share, the PLL rails' drop, the reference clock transition at the PLL, the
four-cycle latency, flat timing across both levels, the scan shift
simulation through each chain, the four-state reset simulation and the
floorplan check.

13. Known limitations
=====================

The design has the open limitations of the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Limitation
     - Effect
     - Handling
   * - Client start-up
     - After each rise of the client's ok, and after each empty-store
       request, two to three frames of the client's data are discarded
       from its first block on, before the first carried frame (section
       3.5).
     - None needed. No event is set and no block after the first carried
       one is lost.
   * - Loss of lock on bad markers
     - A lane whose markers stop matching keeps its lock until the
       ``lock_bad``-th bad marker, three marker periods at the reset values
       (section 3.8). Its codewords are mostly delivered as ERROR words
       meanwhile.
     - Software can lower ``lock_bad`` in PORT_LOCK.
   * - Frame length
     - Frames longer than 16,383 cycles are beyond the start-up's frame
       length counter, and the store can then overflow at start-up.
       Consecutive frames that differ by more than 8 cycles move the store
       at F3 by more than 6.4 entries (section 3.5).
     - Not needed at ODUC5 frames of 1,235 or 1,236 cycles.
   * - Store marks
     - The register file accepts any marks, and marks outside the legal
       range (low below high, mid point 24 to 36) leave the store without
       the headroom of section 3.5. A low mark above 24 and a high mark
       above 40 act on the fill as 24 and 40 (section 3.5).
     - Software writes legal marks in PORT_STORE.
   * - Store headroom at the highest mid point
     - Within a frame the fill moves by up to about 45 entries at K = 13,
       so a mid point at the top of the legal range leaves little room. At
       a mid point of 36 the model's highest fill was 58 of the 64 entries
       at K = 13 and K = 64 (section 3.5).
     - None needed. No start-up of the model's sweep or of the testbench's
       store headroom run (960 start-ups, at K = 13, 40 and 64) set event
       [2] or [3].
