=============================================
Store headroom at short marker spacings
=============================================

A run of the testbench at the shortest marker spacing with the framer's
real frame timing found that the elastic store overflowed after start-ups
(design review DR-38). This record covers the cause, the change to the data
count and to deletion, the runs that judged it, and the new layout.

Case
----

The input is that of ``make store-headroom``: ODUC5 frames of 1,235 and
1,236 cycles with the 45 or 46 words without payload at the four row
starts, 21 slots a port (1,002 opportunities a frame), lanes at line rate in
the bursty pattern (33 valid cycles, then 7 idle) at their own phases, a
client without deletable fill (one to three FILL words between frames),
PORT_LOCK at 1 and 4, and four start-ups a port at random phases of the
frame, each carried for six frames. The bench's earlier framer spread the
words without payload evenly over the frame, and with it the same runs did
not overflow, which is why ``+test=headroom`` never showed the fault.

Cause
-----

The count used in a frame was computed at the start of the frame before it,
from the words offered between the two frame starts before that, with a
quarter of the fill's distance from the mid point at that one edge. The
words between two edges carry the phase of the codeword bursts, of the
lanes' idle cycles and of the marker codewords at both ends. At K = 13 a
count differed from the words of the frame that it served by up to about
25, and at F4 and F5 the two counts made from the start-up frames were also
about four words short, because a discarded block counted two words where a
carried one writes 257/128. The fill term took back a quarter of the error a
frame later, while the fill moved by about 20 entries within each frame.

A second case, a port with 20 slots whose client has deletable fill (gaps
of 8 to 60 words), held its store at the high mark of 48 by deletion. A row
start's pause in the reads during a codeword burst lifted the fill to 63,
and the next three-word block found no room.

Fix
---

Commit 53888c0 makes the count the mean of the frame's words over 128
positions of its two ends, plus a quarter of the mean fill's distance from
the mid point over the same 128 edges, rounded to nearest; every 128th
discarded block counts three words; the count is ready 131 edges after the
frame start, and the spine samples it at 144 (``COUNT_SAMPLE``), so frames
must be at least 160 cycles long. Commit dee19ba starts deletion above the
high mark or above 40 entries (``DELETE_CEILING``), whichever is lower. The
20-block insertion spacing of the earlier ECO is part of the RTL from
53888c0 on, so the ECO's patch, scripts and configurations are no longer
built; they run at commit 0681ba1.

Before and after
----------------

``make store-headroom`` (40 runs, 640 start-ups), on the RTL before the
count change and with both changes (dee19ba; the same figures with the bench of 45e0b51 at commit f90f4da):

==============================  =======  =====================  =====================
Case                            Starts   Before: event [3]      After: event [3]
==============================  =======  =====================  =====================
K = 13, marks 16/48             128      45 (91 blocks)         none
K = 13, marks 8/40              128      13 (25 blocks)         none
K = 64, marks 9/63              128      44 (86 blocks)         none
K = 13, 20 slots, deletable     128      5 (5 blocks)           none
K = 13, uncorrectable           64       17                     none
K = 13, marks 34/38             64       49 (158 blocks)        none
==============================  =======  =====================  =====================

With the count change alone (53888c0), the 20-slot case still dropped a
block in 5 of 128 start-ups; with the deletion ceiling at 40 or at 44 none
of 64 dropped one, and 40 was taken for its margin.

The reference model (``python3 model/sweep_store.py``, 22 start-ups a case)
set event [3] under the old rule in 2, 5, 13, 12 and 16 runs at K = 13 and
in 2, 3, 3, 3 and 16 at K = 64, for marks 8/40, 16/48, 20/52, 9/63 and
35/37, and in none at K = 4096. Under the new rule it set none in 330
start-ups, and its sweep of rises 0 to 200 cycles ahead of a frame start
set none in 4,020. ``make frame-sweep`` passed all 614 runs at commit ded9208 (fill 24 to 41 at
F3 and 20 to 37 at F4, no event [3], none in 44 runs at K = 13). ``make unit-test`` passed with the count and deletion rules in the
mapper's and the block decoder's unit tests, each seen to fail on a
mutated copy.

Layout
------

The machine was new, with an empty ``/var/cache``. A clean clone of 2aa86bf
(RTL of dee19ba) with an empty build folder ran ``make fct_port_final`` from
17:01:08Z and ``make fct_top_final`` after it, eight threads. The clone was
then moved forward to the commits of the testbench, the bump list and the
pending rows, none of which changes an input of the flows, and each step of
``make signoff`` was run from it by hand, since the flows were already built.
A first run of the partition stopped at 16:55Z, routed but not finished,
when the deletion ceiling changed the block decoder; nothing of it is kept.

=====================  ========  ==============================================================
Step                   Time      Result
=====================  ========  ==============================================================
fct_port_final         4,982 s   63,358 cells, 48.15% routed in 150.12 x 153.90 um, 0 violations after the fifth detailed-route iteration
fct_top_final          5,165 s   die 443.232 x 316.440 um; no swap in any of the four flat sessions
signoff-fct_port       1,192 s   SIGNOFF FAIL on the die area goal alone (23,103 um2 against 22,700), 26 passed; setup +58.4 ps, hold +6.6 ps
signoff-fct_top        1,974 s   SIGNOFF FAIL: electrical (prdata[16] 153.6 ps at SS against 150), goals (140,256 um2 against 138,900), levels (the partition's FAIL), drc open on the M4.W.3 tool row (3,444 markers)
=====================  ========  ==============================================================

The partition's synthesis has 55,709 cells against release 1.0's 54,448,
from the count's window sums, its four-step pipeline and the discard phase.
At the 48% utilization target its outline grows from 148.50 x 152.82 um, and
the die around four partitions with it. Both die area goals were set at 48%
of the frozen RTL's cells, so they now stand in ``signoff/pending`` beside
the utilization target that the hand-off sheet gives.

The top's slew swap had listed ``prdata[16]`` as over the limit and changed
nothing, because it looked for drivers only among the pins over the limit,
and the port's driver (a BUFx3 in RVT) stays under it at its own pin. The
swap now reads the output ports too.

The top's final ECO then ran again (530 s): the flat sessions again found
nothing to swap, and the slew swap took ``place3867`` from BUFx3 in RVT to
SLVT, after which no pin or port was over the limit. The second sign-off
and the checks after it:

=====================  ========  ==============================================================
Step                   Time      Result
=====================  ========  ==============================================================
signoff-fct_port       2,437 s   SIGNOFF OPEN on the die area goal alone (three cores, beside the top's flow)
fct_top_final (ECO)    530 s     one slew swap, no flat swap
signoff-fct_top        1,890 s   SIGNOFF OPEN, 25 passed: goals (140,256 um2), levels (the partition's OPEN), drc on the M4.W.3 tool row (3,444 markers); setup 0.0 ps at the lockups, +67.9 ps at FF, hold +8.1 ps at FF, IR 1.41%, power 368.9 mW
fct_top_views          478 s     passed
scan-sim-fct_top       321 s     passed (scan-sim-fct_port 81 s, before)
flat-timing            846 s     no violating endpoint: func SS 0.000 (lockups), func FF setup +64 ps, hold +7 ps at FF in both modes, shift SS setup +215 ps
clock-report           268 s     partition registers 7.8 to 12.4 ps ahead of the spine's mean at SS
targets-fct_top        33 s      all passed: SLVT 13.7%, 3 stages to the framer, PLL rails 0.39% and 0.42%, reference clock 11.1 and 12.7 ps, no drc marker off the register files
=====================  ========  ==============================================================

``reset-sim`` (8 s) and ``targets-fct_port`` (SLVT 20.7%, utilization
48.15%) passed after the partition's flow. The partition's sign-off was run
a third time with ``--record`` (1,516 s, SIGNOFF OPEN on the die area goal
alone), since the clone's record file was lost when the clone was moved
forward. ``make handoff`` then wrote 29 views in 583 s, and its view
comparison passed at every corner (no arc of either level's views
optimistic against flat timing; 78 arc pins of the top at the fast corner).

Not run: ``make signoff`` as one command from a clean checkout at one commit
(the steps above are its steps, run by hand on the built flows), and the
model's sweep of the deletion ceiling, which its clients without deletable
fill do not reach.

CI dry run from a clean clone of ded9208 with an empty HOME, beside the
partition's third sign-off: 17 passed, 0 failed, 783 s. The one before it, at
faf69bb, failed the bump list check alone (741 s), because
the bump list had not been generated again from the larger die.
