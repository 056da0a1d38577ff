===============================
Mutants on the first full bench
===============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. The first run, on the
bench that first passed all eleven runs, missed both bars on the top and the
full draw on the partition. The bench then got checks taken from the
interface specification for what the survivors change at the ports: exact
lane lock and event state around single and repeated bad markers, a partial
lock loss, a stalled lane that must raise the deskew fault while reading,
exact counters past 16 uncorrectable codewords, status after a core reset,
applied-copy pslverr right after an apply, bursty lanes in one phase, and a
shift-mode window in which the core clock output follows the test clock.

The following table gives the results before and after.

=============  ============  ===============  ===============
Level          Draw          first run        strengthened
=============  ============  ===============  ===============
fct_top        all           25 of 30         28 of 30
fct_top        control       9 of 20          16 of 20
fct_port       all           24 of 30         24 of 30
fct_port       control       passed           passed
=============  ============  ===============  ===============

The bench's simulation time went from 26.8 s to 31.3 s in all. Four top
survivors were judged unobservable at the ports: an SRAM write clock
inverted (the write lands half a cycle later with the same data, and no
address is read in the cycle it is written), a status register whose reset
is covered by the lane lock's own reset within two cycles, a data count
select whose reset value loads zero anyway, and a queue clear that the held
packing stage makes redundant. The partition's full draw then stayed open in
the pending list.

Partition survivors
-------------------

A twelfth run, ``+test=steering``, and a change to ``+test=errors`` then
caught four of the partition's six survivors:

* the key equation's zero-discrepancy test (bit 3): every third correctable
  pattern of ``errors`` now has magnitudes that sum to a single bit, cycling
  through all ten bits, so the first discrepancy is a single bit;
* fill group fitting: port 2 has 19 slots and always deletes fill, and one gap
  word in four is an ordered set, so runs of three fill words meet ordered
  sets and a wrong fit deletes one, which the bench sees as a lost word;
* one bit of the marker byte-error count: every marker on lane 2 after start
  has three bit errors in one lane symbol, and with a bad-marker limit of two
  the mutant drops lock;
* bit 4 of the store's high mark in the middle mark: port 3 owns no slots, its
  store stays full and refuses every block, and the four-frame sum of its data
  count must equal 2040 plus four times a quarter of the fill less the middle
  mark, at marks 16/48 and 40/52.

The following table gives the results on the current RTL, from sign-off's
mutant check on each level.

=============  ============  ===============
Level          Draw          caught
=============  ============  ===============
fct_port       all           28 of 30
fct_port       control       16 of 20
fct_top        all           28 of 30
fct_top        control       16 of 20
=============  ============  ===============

The two partition survivors left were judged equivalent at the ports, which
sign-off does not prove. A stuck codeword start in the codeword buffer never
matters because a codeword's status arrives a fixed 76 cycles after its last
beat while codewords are at least 44 cycles apart and a read lasts exactly 44
cycles, so a read always starts in the cycle its status arrives; the status
hold flag is then never set (line 157 of the codeword buffer is never taken
in coverage), which may make that flag redundant logic. A deskew marker held
after its pop only raises a false marker head about 512 words after a marker,
which the reinterleaver never reads at a codeword start. Twelve runs take
30.0 s, against 26.9 s for eleven.

Coverage, measured by sign-off on the same bench, is 98.76% of lines and
98.25% of branches on the partition and 99.06% and 98.38% on the top. The
uncovered lines are count saturation in the mapper (16,384 words in a
frame), Chien index sums of 24 or more (not reached at 12 symbols a cycle),
the reinterleaver's wait for a full codeword buffer (never at line rate), the
codeword buffer's status hold above, and two register file branches behind a
clock gate that only ``scan_en`` opens. A copy of the configuration with both
coverage bars at 99% was seen to fail.

Lane loss and start-up
----------------------

The lane timeout and the mapper's start-up (Interface Specification, sections
4.1, 4.5 and 6.5) got two runs of their own. Sign-off takes twelve runs at
most, so ``skew_290`` and ``skew_295`` became ``+test=skew`` (290 ns on port
2, 295 ns on port 3) and ``apb_reset`` and ``core_reset`` became
``+test=resets``, with every check kept. The new runs are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``lane_stop``
     - Frames of 640 cycles, K = 13, ``lock_good`` 2 and ``lock_bad`` 3.
       Port 3 lane 1 loses its words for 256 cycles and must lose lock with
       event [0] and no event [1], [3] or [4], its other lanes locked. Port 0
       lane 3 pauses for a gap of 192 cycles and must keep its lock, with no
       event but [2]. Event [2] of both is left free by the Interface
       Specification, section 4.2. Port 1 pauses all lanes for 185 cycles
       after a frame start, so its store runs empty, and it must report
       event [2] alone and start up again. Port 2
       has markers 8 bits wrong on lane 0 and must stay locked over two of
       them, lose lock on the third, hunt, lock and pair on the next three
       clean markers. Every port must be carried again and lose no block
       after its first carried one, port 2 within four frames of its pairing.
       Ports 2 and 3 must be carried from a codeword after their lanes paired
       again.
   * - ``startup``
     - ODUC5 frames (1,236 cycles, 1,190 of them payload). Ports 0 (24
       slots), 2 and 3 (21 slots) must start without any event and lose no
       block from the first carried one. Port 1 has 18 slots and gaps of
       three FILL words, so it must report event [3] alone, with count C
       equal to its opportunities, no replacement word, and every delivered
       block a whole client block in order. The run ends with a gap of at
       most 188 cycles on every lane of every port, which must keep lock, and
       a silence of 256 cycles, which must lose it.

Every run now also holds a port to replacement words from its first
replacement word until its first carried frame, which is the first frame with
a count after a frame without one. That frame's count must be the client's
words of one frame within 48, and it must carry no replacement word. A gap
inside a delivered block fails, and bring-up requires that a normal start
sets no event and loses no block.

Before and after the fix
~~~~~~~~~~~~~~~~~~~~~~~~

Both runs were run against the RTL before the fix (``ab94ed0``) and after it
(``330abb4``). Before the fix both stopped at start-up, every port with lines
such as the following.

::

   ERROR 3501.8 ns cycle 3719: port 0: first carried frame has C = 278, the client offers about 970 words a frame
   ERROR 3783.2 ns cycle 4018: port 0: 1873 words lost before word 4549, the first sent at cycle 2002 in codeword 40

With the start-up checks relaxed in a scratch copy of the bench, and the error
limit raised, the lane checks failed as well:

::

   ERROR 8218.4 ns cycle 8730: 256 cycles without a word on lane 1: port 3 state 0000003f, lanes 1101, aligned 0 and client ok 0 expected
   ERROR 8238.4 ns cycle 8751: 256 cycles without a word on lane 1: port 3 events 000100, expected 000101 under mask 111111
   ERROR 9047.2 ns cycle 9611: port 0: 85 data quarters in a frame, frm_count announced 502

The results of each check are given in the following table.

======================================  ==============================  ============
Check                                   Before the fix                  After
======================================  ==============================  ============
Lock lost after 256 silent cycles       kept, state 0x3F, event [2]     pass
Gap of 192 cycles, lock kept            pass                            pass
Third bad marker loses lock             pass                            pass
No event at a normal start-up           event [3] on every port         pass
First carried count at client's rate    C = 264 to 356, not 502 or 970  pass
No block lost after the first carried   up to 1,873 words lost          pass
Store run empty, one start-up           restart at every request,       pass
                                        549 replacement words in
                                        steady state
No event after each recovery            event [3], and more on port 3   pass
18 slots: overflow, whole blocks        pass                            pass
Every lane loses lock at 256 cycles     no lane lost lock               pass
======================================  ==============================  ============

Hand-written mutants
~~~~~~~~~~~~~~~~~~~~

``make mutants-new`` applies each patch of ``tests/mutants`` to a copy of the
RTL in ``build/mutants``, builds the top bench and runs ``lane_stop`` and
``startup``. It fails unless the unmutated copy passes and every mutant is
caught. On the bench of commit ``9e178e7`` all nine were caught, as given in
the following table. ``timeout_no_event`` and ``timeout_long``, whose checks
commit ``f0e4ee2`` relaxed for event [2], were caught again on that commit
with the same first failures.

===================  ===========================================  ==========================================
Patch                Change                                       First failure in ``lane_stop``
===================  ===========================================  ==========================================
timeout_short        timeout at the third tick                    port 0 loses lock over the 192-cycle gap
timeout_long         timeout at the fifth tick                    port 3 keeps lock after 256 silent cycles
bad_marker_count     loss after lock_bad + 1 bad markers          port 2 locked after the third bad marker
timeout_keeps_lock   timeout leaves the lane locked               port 3 state 0x0F after the silence
timeout_no_event     timeout sets no event [0]                    port 3 events 0x04, 0x05 expected
first_count          count not forced to 0 at F1                  first carried C = 340, about 502 expected
write_hold           store written while starting                 1,739 words lost on port 3 at start-up
start_lead           writes resume 3 cycles before F3             replacement word in steady state
empty_restart        empty-store request starts no start-up       port 1 data before its first carried frame
===================  ===========================================  ==========================================

Sign-off's draw
~~~~~~~~~~~~~~~

The mutant and coverage checks were run with ``signoff run
signoff/fct_top.toml --only design,bench,mutants,coverage -j 4`` and the same
for ``signoff/fct_port.toml``, on commit ``9e178e7``. Commit ``f0e4ee2`` then
relaxed only the event [2] checks of ports 0 and 3 in ``lane_stop``, and the
one drawn mutant that ``lane_stop`` caught fails a check of port 2, so the
draw was not run again. The first top run, on the bench of commit
``d6c863d``, caught 25 of 30. Three survivors stopped the timeout of one lane
of port 0 or 1 or of every lane of port 2, which no run silenced, and one
repeated event clears and snapshots in the core until the next request. The end of ``startup`` and the one-pulse clear in
``lane_stop`` were added for them. The results are given in the following
table.

=============  ============  ===============  ===============
Level          Draw          ``d6c863d``      ``9e178e7``
=============  ============  ===============  ===============
fct_top        all           25 of 30         27 of 30
fct_top        control       15 of 20         17 of 20
fct_port       all           not run          28 of 30
fct_port       control       not run          17 of 20
=============  ============  ===============  ===============

The survivors left are given below, each with the reason it is thought not to
show at the ports. None of them was proved equivalent.

* fct_top, ``queue_drop`` of port 2 with ``!starting`` inverted: the queue is
  never full while the port carries at line rate, so no block is dropped for
  it either way.
* fct_top, the reset of port 0's ``sts_lane_lock`` register, the write clock
  of one deskew SRAM, and the reset value of the data count select: the three
  judged unobservable in the first section.
* fct_top, port 2's room threshold one entry lower with a read at the pins:
  port 2's store is never full with a read at its pins in these runs, and the
  18-slot port of ``startup`` may drop any number of blocks, so one more
  would not be seen there either.
* fct_top, port 2's block decoder accepting a codeword joined in the middle:
  that only happens after a one-cycle fall of client ok, and the start-up
  then discards every block that follows until edge S.
* fct_port, the codeword start held in the codeword buffer and the deskew
  marker held after its pop: the two of the first section.
* fct_port control, the reinterleaver's marker check repeated for one marker,
  the deskew read condition inverted for a complete group, which matters only
  in the cycle that refuses an overflowed group, and the read valid left
  through the deskew's restart, which the reinterleaver ignores in the same
  restart.

Coverage on the same runs is 98.98% of lines and 98.04% of branches on the top,
and 98.67% and 97.79% on the partition. The new lines left uncovered are the
start-up's frame timer below 43 cycles and at its 14-bit limit, which only
frames shorter than 64 or longer than 16,383 cycles reach.

The twelve runs simulate 116 us in all. Sign-off's bench check (``signoff run
signoff/fct_top.toml --only design,bench -j 3``) measured 35.8 s for them on
commit ``9e178e7``, under a machine load of about 10, and 52.2 s on commit
``f0e4ee2``, while other benches and a placement shared the machine. They took
38.2 s and 44.7 s inside the two mutant runs. Default frames are now 256 to
320 cycles, and bring-up waits for 100 words instead of 300, to bring the
bench under 40 s. The figure follows the load of the shared machine, and the
limit is not met under the heavier load.

Not checked: the first carried block is bounded by the frames and the
codewords around it but not identified, because edge S is inside the
partition. The count at F2 is held to the client's rate within 48 words, so
its fill correction (at most 8) is not seen. ``START_LEAD`` is checked only
through the events and replacement words of the first carried frame, and the
timeout only at the 192 and 256 cycle bounds.
