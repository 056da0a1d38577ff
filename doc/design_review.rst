==========================
Toucan-FCT Design Review
==========================

1. Scope
========

The plan of Toucan-FCT, which is the Toucan-FCT Specification with its
floorplan and clocking, was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. Each fault
below was shown with a concrete failing case. The plan was then corrected,
and the fixes are part of the specification and the interface specification.

A fault is rated high when it corrupts or loses traffic or makes sign-off
impossible, and medium when it fails a target or a corner case. The last
column names the testbench run, unit test, sign-off check or project script
that covers the case. This document records no results, which are kept with
the run records.

2. First review
===============

The faults of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Lane lock removed the alignment markers. The 1,285-bit marker group
       opens the message of each marker codeword and is covered by its
       parity, so removing ten words per lane frames every later codeword 128
       symbols late, or loses 15 blocks per marker period.
     - high
     - Lane lock only locks and marks the marker start, with a match that
       tolerates bit errors. The whole codeword is decoded and the marker
       group is dropped after correction, leaving 15 data blocks.
     - ``+test=errors`` at short marker spacing, with errors in marker
       symbols and every block checked against the reference model,
       and ``tests/unit/front`` and ``tests/unit/back``
   * - DR-2
     - Fill was deleted without a condition. The elastic store (8,192 bits,
       6.7% of a frame) overflows about 80 cycles after an idle client starts
       sending and underflows as fast when it stops, and a per-frame count
       cannot follow.
     - high
     - Fill between frames is deleted only above the store's high mark and
       inserted only below its low mark. Lock loss, a deskew fault or an
       underflow sends the replacement signal and latches an event.
     - ``+test=load_step``, ``+test=lock_loss``, assertions on the store
       pointers, and ``tests/unit/back``
   * - DR-3
     - A calendar that gives one port two quarters of one framer word, as a
       run of 21 consecutive slots does, needs two words per cycle from a
       port that delivers one.
     - high
     - No port may own two slots of one group of four. The slot order is
       specified, and the register file refuses and flags a calendar that
       breaks the rule.
     - ``+test=calendar`` with a legal and a refused calendar and a
       scoreboard on every quarter, and ``tests/unit/top``
   * - DR-4
     - Splitting 257b blocks into 64-bit words and storing 128 bits per entry
       lost the block header and control mask, so frame delimiters and
       ordered sets could not be told from data downstream.
     - high
     - After fill deletion the words are re-encoded as 257b blocks, packed
       into the store and counted in the data count.
     - ``+test=workload`` scoreboard, which demaps the framer output and
       compares control word positions and types with the reference model,
       and ``tests/unit/back``
   * - DR-5
     - Under a 40 um bump pitch the 28 x 22 um PLL has at most one site above
       it, so its second rail would have to cross the core mesh. At 6 mW, 2%
       allows only 1.6 ohm from pad to pin.
     - high
     - The PLL is centred between a neighbouring VDD and VSS site, which carry
       the PLL rails. The core mesh hole covers the PLL, its halo and both
       pads, and each PLL rail has at least three parallel M9 straps.
     - Sign-off grid, ir and lvs on the top with sources at the PLL pads, and the
       floorplan check (both pads inside the hole, no core strap in it)
   * - DR-6
     - At 1.7 to 2.7 W/mm2 and a 40 um alternating bump array the top's drop
       is about 1.8 to 2.9% against a planned 2%, while a partition's own drop
       is near 0.2% against a planned 1%.
     - high
     - Each rail's bumps lie on a 40 um lattice, the two lattices offset by
       half a pitch. The split is 0.5% in the partition and 2.5% at the top,
       and the PLL rails' 2% is checked by the project's own script.
     - Sign-off ir on both levels with sources at the pads, also early on the
       floorplan, and the PLL rail drop script, which must be seen to fail once
       on a bad input
   * - DR-7
     - The reinterleaved stream gives 128 bits per cycle and codewords start
       at 32-bit offsets, while the arrays take 10N bits. At N = 13 three
       codewords in four share a word with the next.
     - medium
     - A gearbox aligned to each codeword start feeds N symbols per cycle.
       Above N = 12 the arrays wait for the stream. The accepted range of N
       is unchanged.
     - ``tests/unit/rs`` with back-to-back codewords at all four start
       offsets, and the throughput figure of ``+test=workload`` at the built N
   * - DR-8
     - At 290 ns of skew, with the lagging lane idle right after its marker,
       the leading lane holds about 265 words, more than the 256 and four
       staging words planned. A test marker spacing under 13 codewords can
       also pair the wrong markers without a fault.
     - medium
     - Staging adds at least 12 words and the fault is raised at the true
       capacity. Markers pair only when their apparent skew is under half the
       spacing, and test spacings are at least 13 codewords.
     - ``+test=skew`` (290 ns on port 2 must align, and 295 ns on port 3
       must fault in the phase that the run applies) and ``tests/unit/front``
   * - DR-9
     - An APB reset alone cleared the register file while the core ran, and
       the next apply of one port's change pushed reset values to every
       port. A core reset alone left readback showing a calendar that no
       longer ran.
     - medium
     - Configuration is applied one register group at a time, and the
       running values have separate read addresses. After a core reset the
       core reloads every group before it accepts lane data and answers core
       register accesses with an error until then.
     - ``+test=resets``: an APB reset alone with a one-port write and apply
       in the first cycle after, then a core reset alone with a read and a
       traffic check in the first cycle after
   * - DR-10
     - At 25,000 cells of 0.15 um2 the planned partition was already at 48.5%
       before the 8 to 24% growth from scan to routing and the SRAMs' hold
       buffers.
     - medium
     - The partition is sized for its routed area, about 1.2 times the
       synthesized area, at about 112 x 116 um, and the die follows. Utilization
       is measured on the routed database.
     - The utilization script in CI on the placed partition and in the full
       run on the routed one
   * - DR-11
     - A forwarded clock named ``frm_clk`` fell under the framer port budget,
       and because it leaves the root ahead of the register tree it failed
       output hold by the insertion delay.
     - medium
     - The clock leaves as ``core_clk_out``, outside the framer budget, and no
       data is timed against it.
     - Sign-off timing on the top, port budgets and output hold on the framer
       bus
   * - DR-12
     - The cell-count limit is twice each level's estimate, so a design far
       beyond its estimate still passes the size check.
     - medium
     - Not adopted. The limit is twice the estimate on purpose, because
       synthesis settings alone move the count by half. The design is held
       near its estimate by the sizing parameter and the utilization target.
     - Cell counts recorded at each synthesis and the utilization script
   * - DR-13
     - The PLL divider followed the APB registers bit by bit into the
       reference domain. An APB reset alone retuned the PLL, which dropped
       lock and reset the core. A core reset that waits for lock could relock
       twice or loop, and bits retimed apart can show a ratio never written
       (34 to 33 through 32 or 35).
     - medium
     - The divider is loaded into a reference-domain register, all bits at
       once, on a synchronized apply. It resets to 34/5 on ``core_rst_n``
       only and is touched neither by ``presetn`` nor by the core's wait for
       lock. The specification states what each reset does to the PLL.
     - ``+test=pll`` with a non-default divider, then an APB reset alone and
       a core reset alone in mid-traffic, and the divider as a qualified entry of
       sign-off crossings

3. Second review
================

A second review of the corrected plan held the three faults of the
following table. Their fixes are built into the design.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - After a core reset the core reloaded from the register file, which can
       hold values never applied. A calendar that was refused would then run
       and give a port two quarters of one framer word.
     - high
     - Each group has a committed copy in the ``pclk`` domain, updated only
       by an accepted apply and reset by ``presetn``. The core reloads from
       the committed copies.
     - ``+test=calendar``, which applies a refused calendar, leaves it in the
       register file and resets the core, then requires the last accepted
       calendar, and the spine unit test case "calendar refusal, then core
       reset"
   * - DR-15
     - A reset asserted asynchronously reaches registers with a synchronous
       reset at any point in the cycle. An apply loading a group in that
       cycle can leave part of the group loaded and part reset.
     - medium
     - Each reset synchronizer is followed by two plain flip-flops on the
       same clock, so assertion is synchronous as well and is timed.
     - Static timing: each domain's reset now leaves a plain flip-flop, so its
       assertion is an ordinary timed path, and sign-off's early
       ``constrained`` check passes on both levels. Sign-off's crossings check
       holds the raw resets to the synchronizer chains once the layout exists.
       No simulation shows this case, because in RTL simulation every bit
       clears on the same edge.
   * - DR-16
     - Reads of a configuration address returned the core's applied copy. A
       read-modify-write after an unapplied write then wrote back the running
       value and lost the setting.
     - medium
     - Reads of a configuration address return the register file, and the
       applied copy has separate read-only addresses.
     - ``tests/unit/top`` with a read-modify-write of two fields before an
       apply, and ``+test=resets`` comparing register file and applied-copy
       reads after the reset

4. Findings during design
=========================

The faults of the following table were found while the RTL was built and
run in the top-level testbench and at gate level. DR-19 and DR-20 were
first left open as limitations and were then fixed in a change to the
architecture, which had its own review (section 5).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-17
     - A calendar applied while frames ran reached the slot mapper at once.
       Every port then carried stuff for the rest of that frame and the
       whole next one, so a change of one port's slots lost data on every
       live client.
     - high
     - The mapper takes the applied calendar only at a frame start word and
       compares each port's owned slots with those of the frame that ends.
       Only a port whose slots changed carries stuff, for one frame.
     - ``tests/unit/top/run_tests.sh``, spine unit test case "calendar
       change of one port", which changes the slots of port 1 and back and
       counts the all-stuff frames of each port
   * - DR-18
     - At 295 ns of skew the deskew fault that the plan requires is raised
       only in the worst gap phases of the bursty pattern. In the other
       phases the lanes hold fewer words and the port aligns, so a 295 ns
       test at an arbitrary phase need not see the fault.
     - medium
     - No design change. At 295 ns a port may align or raise the deskew
       fault in any phase (Interface Specification, section 4.2), while
       290 ns must align in every phase with 270 words per lane.
     - ``tests/unit/front/run.sh``, 295 ns on lanes 1 to 3 in all 40 gap
       phases with the fault required in the worst ones. ``+test=skew_295``
       applies a phase in which the port aligns and stays listed as a miss
       in the testbench's pending list
   * - DR-19
     - With frames of real length the elastic store overflows when a client
       starts. The frame in which the client becomes ok and the next carry
       none of its data, because the count used in a frame is computed at
       the start of the frame before, while the store fills in about 80
       cycles.
     - medium
     - A start-up sequence. The store is held empty and the blocks offered
       meanwhile count as offered. The count is 0 up to the first frame
       start after the first block arrives (F1), and the count at the next
       one (F2) covers that whole frame. Writes start 40 cycles before the
       frame that carries it, so that the store holds about 32 entries when
       its reads begin. A normal start sets no event.
     - ``+test=startup`` (frames of 1,236 cycles with 21, 24 and 18 slots:
       no event at start-up and no lost block from the first carried one),
       mapper cases of ``tests/unit/back`` on the counts at F1 and F2 and the
       first stored block at both edge parities, and ``make mutants-new``
       (write hold and start lead)
   * - DR-20
     - A lane whose words stop arriving altogether never loses lock, because
       lane lock judges markers only at positions counted in received words
       and has no timeout. The port keeps reporting the lane as locked.
     - medium
     - A timeout on a 64-cycle tick shared by the four lanes. A lane that
       receives no word for four ticks (193 to 256 cycles) loses lock, sets
       event [0] and restarts its hunt. The client falls, the deskew,
       reinterleave and decoder restart, and the client is carried again
       through the start-up of DR-19 without a port restart. Bad markers
       keep the ``lock_bad`` rule, which acted as specified.
     - ``+test=lane_stop`` (a lane silent for 256 cycles loses lock, one
       silent for 192 keeps it, three bad markers at ``lock_bad`` 3, then
       every port carried again from its first carried block),
       ``tests/unit/front`` (every lane stopped, 192- and 256-cycle pauses
       at nine tick phases, bad markers at ``lock_bad`` 4) and
       ``make mutants-new`` (timeout length, event and lock drop)
   * - DR-21
     - The data count counted the words stored in the elastic store. With the
       store full it followed its own output and climbed one word a frame,
       and once fill deletion ran it followed the client less the deleted
       fill, which held the store at the high mark. One codeword burst of 40
       words then overflowed it in steady state, and single blocks were lost
       on ports that were never disturbed.
     - high
     - The count takes the words offered by the client: words written, two
       for each refused block and two for each deleted fill group, less two
       for each inserted group. The fill correction is a quarter of the
       distance from the middle mark. The store then settles between 28 and
       48 entries.
     - ``+test=workload`` and every other run of the top-level testbench,
       which fail on a lost block, and ``tests/unit/back/run_tests.sh``, whose
       mapper cases check the count rule with refused blocks and fill groups
   * - DR-22
     - Disabling a port cuts the lane stream inside a codeword, while the RS
       decoder kept its partial codeword. When the port was enabled again
       the decoder was out of frame with the stream.
     - medium
     - The decoder restarts with the port enable.
     - ``+test=registers``, which disables and enables a port in traffic and
       trips the decoder's framing assertion without the fix
   * - DR-23
     - A write to PORT_EVENTS cleared all six events of the port, because the
       partition had one clear input. Clearing the store events after
       start-up also cleared a lane lock loss that software had not read.
     - medium
     - PORT_EVENTS is write-one-to-clear per bit, with a six-bit clear into
       each partition.
     - ``+test=lock_loss``, which clears the store events and expects the
       lock loss to stay, and the spine and port register unit tests
   * - DR-24
     - After a store underflow while the client is ok, the mapper carries on
       with the next word, which may lie in the middle of a block. A deskew
       fault in ``+test=skew_290`` drops the client for one cycle, the
       codeword still in the decoder then refills the emptied store, and the
       store runs empty again. Sign-off's gate-level runs from random starts
       hit this at two of three starts, since the start state moves the
       traffic's phase.
     - medium
     - A request that finds the store empty restarts the stream at a block
       boundary, as a rise of the client's ok does, and drops the blocks in
       flight. The first client word after a replacement word always begins
       a block. The restart now enters the start-up of DR-19, so that a port
       whose requests come at or above its write rate settles (section 5).
     - ``+test=skew_290`` in RTL simulation from random starts (seeds 1 to
       12) and from all ones, whose scoreboard requires a block start after
       every replacement quarter. With the restart removed, seeds 1, 3 and 5
       fail on port 2. Sign-off's gate-level check passes every run on the
       synthesized netlist
   * - DR-25
     - Lane lock's hunt compares the pattern across the present and the
       previous word, and the previous word has no reset, so the first valid
       word after reset or enable can find a marker in a stale or random
       word. From a random start, two lanes of a port locked three cycles
       after enable and lost lock later.
     - medium
     - A flag, cleared by reset and set by the first valid word, gates the
       hunt, so the hunt starts with the second word received after reset
       or enable.
     - ``+test=skew_290`` in RTL simulation from random starts (seeds 1 to
       12) and from all ones. With the flag removed, seed 5 reports a lane
       lock loss on port 2. Sign-off's gate-level check passes every run on
       the synthesized netlist
   * - DR-26
     - Sign-off cannot pair 463 registers of the partition's netlist with
       the RTL. Synthesis takes the block decoder's ``lane_insert_lane``, a
       register without reset loaded only with constants, for a state
       machine and recodes it one-hot, and folds the Chien stage's
       ``read_position`` into its table lookup. The function is unchanged.
     - medium
     - The block decoder registers the three lane comparisons in place of
       the lane number, and the Chien stage registers the table output in
       place of its index. The mapper wrote ``read_enable`` and
       ``answer[0]`` from the same signal, and the corrector
       ``read_enable_q`` and ``valid_p[1]``, so synthesis kept one flop of
       each pair and 507 registers and four register-file read enables
       could not be paired. Each read enable is now an assign from the kept
       register.
     - Sign-off's rtl check on the partition's synthesis of the frozen RTL
       pairs every register and macro input (9 of 31,906 compare points on
       20,000 random cycles); a 400,000-cycle comparison of the rewritten
       decoder against the previous one matched
   * - DR-27
     - The partitions' assertions are disabled by their synchronous reset,
       which is itself unknown until the spine's reset synchronizers clear
       it. From a random start the deskew's assertion on its full flag
       (``fct_deskew.sv``, line 472) fires in the first nanoseconds, which
       stops every gate-level run of the top.
     - medium
     - Each module with assertions disables them until its reset has been
       seen low once, through a register with an initial value of 0 that the
       reset sets. The RTL's function is not affected.
     - All twelve runs of the top-level testbench in RTL simulation from
       three random starts and from all ones. Before the fix an assertion of
       the deskew or of the port registers fired at 1 ns from every start

5. Review of the start-up and loss-of-lock change
=================================================

The fixes of DR-19 and DR-20, and the case of Interface Specification
section 6.4 in which requests come at or above the write rate, are one change
to the architecture. It was reviewed as the plan was, by one reviewer who had
no part in it and was given only the requirements and the changed sections
of the two specifications. The review found the faults of the following
table. The empty-store restart now enters the same start-up, and the review
found that rule sound, as it did the rates, the steering loop and the
recovery after a timeout.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-28
     - The first carried count missed the decoder's latency. With F1 taken
       as the first frame start after the client's ok rises, a rise just
       before a frame start leaves the count at F2 short by about 120
       cycles of blocks (100 words at the rise on the frame start), and the
       store overflows in the first carried frame, in about one start in
       fifteen.
     - high
     - F1 is the first frame start at or after the first block of the
       start-up reaches the mapper, so the count at F2 covers a whole frame
       of blocks.
     - Mapper cases of ``tests/unit/back`` (F1 waits for a block), and
       ``+test=startup`` with the clients rising at the model's extreme
       phases (30, 5, 11 and 94 cycles ahead of a frame start). ``make
       frame-sweep`` runs the start-up on the RTL at every rise from 0 to
       200 cycles ahead of a frame start with each place of the 1,236-cycle
       frame (1,809 starts); it found DR-37.
   * - DR-29
     - The specification stated the events of a lane stop as certain. They
       depend on skew: a leading lane that stops leaves the store full when
       the client falls, so event [2] is not set, and a lagging lane with a
       lead of 57 to 112 words on another may or may not raise a deskew
       fault before the timeout.
     - low
     - The outcome of a lane stop is given as conditions (Interface
       Specification, section 4.2): event [0] always, event [1] never up to
       a lead of 56 words and always from 113, event [2] only when the store
       runs empty before the client falls.
     - ``+test=lane_stop`` checks event [0] and the recovery. The lead band
       of 57 to 112 words was measured on the front-end unit test with a
       probe (1,392 stops), which is not part of the repository.
   * - DR-30
     - The range of the fill correction and the start-up fill held only for
       the reset store marks. The marks are free 6-bit fields, and a mid
       point of 44 overflows the store at start-up.
     - low
     - The legal marks are low below high with a mid point of 24 to 36,
       and the correction is a quarter of the fill's distance from the
       mid point (Interface Specification, section 6.3). The register
       file does not check the marks, which is listed among the
       limitations.
     - Not covered by a test. The model was run at mid points of 36, 40 and
       44.
   * - DR-31
     - The specification required frames of equal length, which an ODUC5
       interface at 1.0625 GHz cannot give (frames of 1,235 and 1,236
       cycles).
     - low
     - Consecutive frames may differ by up to 8 cycles, which moves the
       store fill at the first carried frame by at most about 6 entries.
     - The testbench's framer gives ODUC5 frames of 1,235 and 1,236
       cycles, one in five long, in ``+test=workload`` and
       ``+test=startup``, and ``make frame-sweep`` places the long frame
       from F1 to F2, from F2 to F3 or in neither (DR-33).
   * - DR-32
     - Four rules could not be checked exactly: the end of a start-up had
       two definitions, the timeout's tie at a tick edge was not given, the
       alignment time read ``lock_good`` + 1 marker periods for a
       ``lock_good`` of 0, and blocks were said to drop at the high mark.
     - low
     - The edge S alone ends a start-up, a word in the cycle of the fourth
       tick prevents the timeout, alignment takes max(``lock_good``, 1) + 1
       marker periods, and blocks drop only at a full store or queue.
     - ``tests/unit/front`` (192- and 256-cycle pauses at nine tick phases)


6. Findings in the hand-off of release 1.0
==========================================

Release 1.0 was read as a chip integrator reads a hand-off, against the
Hand-off and Verification and sign-off sections of the requirements. The
faults of the following table were found. DR-37 was found by the new frame
sweep of DR-33.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-33
     - The testbench drove frames of 1,236 cycles only, and each client
       rose at whatever phase its lanes gave, so neither the 1,235-cycle
       frames of an ODUC5 framer nor the rise phases of DR-28 reached the
       RTL, and the store headroom case at K = 13 was run on the model
       alone.
     - medium
     - The framer gives one 1,236-cycle frame in five, spread by a
       remainder, and the bench places each client's rise against the
       frame start. The sign-off start-up run places the four clients at
       the model's extreme phases, and the full sweep and the K = 13 case
       run outside sign-off.
     - ``+test=startup``, ``+test=workload``, ``make frame-sweep``
       (1,809 starts and 44 at K = 13), seen to fail on a wrong frame
       ratio.
   * - DR-34
     - ``write_timing_model`` times every arc of a view without the SDC's
       timing derates, and a level that reads the view derates no check.
       On the partition after its clock tree, the setup arc of
       ``core_rst_n`` read -83.3 ps in the view against -51.7 ps in flat
       timing with the 5% derates, its hold arc 157.4 ps against 186.8 ps,
       and 640 of the view's arcs at SS were optimistic. Each
       clock-to-output table held one figure, while the partition's
       earliest path to an output is up to 16% shorter than its latest,
       so no single figure under the top's 5% factors covers both. The top
       flow therefore missed hold and setup paths into and out of the
       partitions that only flat timing found.
     - high
     - After ``write_timing_model``, ``flow/common/view_arcs.tcl`` writes
       every setup and hold arc again from the same session's derated
       timing, and every clock-to-output entry as the latest derated path
       over the reading level's late factor, at each load of the table and
       halfway. The top's SDC gives the partition's views an early factor
       of 0.85, which covers their earliest paths, and the integration
       notes give the same factor for the top's own views. An entry that
       the factor would not cover is brought down to the earliest path.
     - ``scripts/view_compare.py`` in ``make handoff``: every arc of both
       levels' views at each corner against flat timing of the same
       databases with sign-off's extraction, failing on an optimistic arc.
   * - DR-35
     - Both modes of the top's SDC set a 941 ps maximum delay and a hold
       false path from ``u_pll/lock``. The PLL's Liberty view gives
       ``lock`` no arc, as the lock is asynchronous, so the pin starts no
       path and the timer dropped both lines with STA-1554 at every stage,
       while CI passed.
     - low
     - Both lines are removed. The lock holds the core reset synchronizer
       in reset and enters the APB domain through a synchronizer, and both
       take it at any time, so the path needs no bound. The flow checks
       fail on an exception from or to a pin that starts or ends no path
       (STA-1551 and STA-1554), in CI on both modes of the top.
     - ``flow/common/flow_checks.tcl`` in CI, seen to fail on the SDCs of
       release 1.0.
   * - DR-36
     - The integration notes took their clock, pin, register and view
       figures from three different layouts (the third pass's top, the
       fifth pass's partition and release 1.0), so no figure set described
       the handed-off layout.
     - medium
     - Every figure of the integration notes and of the README's table is
       taken from one release run, and the history is kept in ``runs/``.
     - The release record names the run of every figure.
   * - DR-37
     - Found by ``make frame-sweep`` (DR-33): in 13 of 1,809 start-ups with
       ODUC5 frames the mapper's queue overflowed and set event [3], with
       client words lost in 4, against Interface Specification section
       6.5. The writes begin below the low mark, so the block decoder
       inserts fill in the last block of one codeword and again in the
       first block of the next, and after the gap between the codewords
       four or five blocks reach the mapper on consecutive edges, more than
       its two queued blocks and the one being packed can take. The model
       has no queue and does not show it.
     - high
     - A 5-bit count in the block decoder allows no insertion in the 20
       data blocks that the codewords deliver after the block that holds
       the previous insertion, so the last block of one codeword and the
       first of the next never both get one.
     - ``make frame-sweep`` (1,809 start-ups and 44 runs at K = 13), the
       insertion spacing check of the testbench in ``make
       store-headroom``, and the sign-off start-up run
       ``+test=startup +phase=23 +long_frame=2``. The spacing mutants of
       ``make mutants-new`` are each caught.


7. Findings at short marker spacings
====================================

The data count was reviewed again at the shortest marker spacing that the
interface supports, with ODUC5 frames, a client without deletable fill and
repeated start-ups at random phases of the frame. The fault of the
following table was found. The fix changes the data count rule and the
spine's sampling of the count (Interface Specification, sections 5.4 and
6.3).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-38
     - At K = 13 with the reset marks, 21 slots and four start-ups a port,
       blocks were dropped with event [3] in about a quarter of the
       start-ups, and also at marks of 8 and 40 and, at K = 64, of 9 and
       63. The count used in a frame is computed one frame before it from
       the frame before that, and the words between two frame starts carry
       the phase of the codeword bursts, the lanes' idle cycles and the
       marker codewords at each end, so a count differed from the next
       frame's words by up to about 25. A block discarded in a start-up
       counted two words against the 257/128 that it writes when carried,
       so both counts made from the start-up frames came out about four
       words short. The fill term, a quarter of the fill's distance from
       the mid point at one edge, took back too little of either.
     - high
     - The count takes the frame's words as their mean over 128 positions
       of the frame's two ends and the fill as its mean over the same 128
       edges, and rounds to nearest. Every 128th discarded block counts
       three words. The spine samples the count 144 edges after the frame
       start, so frames must be at least 160 cycles long.
     - ``make store-headroom`` (K = 13 and 64, the three pairs of marks,
       four start-ups a port at random phases, a port with 20 slots and
       deletable fill, and a client of uncorrectable codewords), ``make
       frame-sweep``, ``tests/unit/back`` for the count rule


8. Findings at the narrowest marks
==================================

The store headroom was reviewed again at the legal marks whose mid point is
the highest, 36, with the low mark next to it, at the marker spacings where a
marker codeword falls in some frames and not in others. The fault of the
following table was found. The fix bounds insertion as deletion was bounded
(Interface Specification, sections 4.4 and 6.3).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-39
     - At the marks 35 and 37, K = 64 and K = 40, 21 slots and four
       start-ups a port, blocks were dropped with event [3] in the second
       or third carried frame, in 7 of 128 and 2 of 128 start-ups. Within a
       frame the fill dips by a marker codeword's ten missing words and
       between the row starts, and the data count repays a marker's words
       two frames later. Insertion below a low mark next to the mid point
       made up the same dips at once, so the store was lifted by their
       depth, and a start-up that placed the store below the low mark was
       made up by insertion and again by the count's fill term. The row
       starts then took the fill to 64 entries.
     - high
     - Insertion is made only below the low mark or ``INSERT_FLOOR`` (24,
       the lowest legal mid point), whichever is lower, so that between 24
       and 40 entries the count alone steers the fill.
     - ``make store-headroom`` (K = 64 and K = 40 at the marks 35 and 37,
       128 start-ups each), ``tests/unit/back`` (``block_decode_low35``,
       ``block_decode_low24``), the mutant ``insert_floor_removed`` of
       ``make mutants-new``
