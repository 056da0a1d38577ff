=============================================
Insertion floor at the narrowest marks
=============================================

A run of the testbench at the legal marks 35 and 37, whose mid point of 36
is the highest the interface allows, found that the elastic store still
overflowed after start-ups at K = 40 and 64 (design review DR-39). This
record covers the cause, the change to insertion, the runs that judged it,
and the new layout.

Case
----

The input is that of ``make store-headroom`` with the marks 35 and 37:
ODUC5 frames of 1,235 and 1,236 cycles with the words without payload at
the four row starts, 21 slots a port, lanes at line rate in the bursty
pattern at their own phases, a client without deletable fill, and four
start-ups a port at random phases of the frame, each carried for six
frames. Blocks were dropped with event [3] in the second or third carried
frame after a start-up.

Cause
-----

Within a frame the fill dips by a marker codeword's ten missing words and
between the row starts, and the data count repays a marker's words two
frames later. With the low mark one entry below the mid point, insertion
filled each dip at once, so the count's later repayment lifted the store by
the dip's depth. A start-up that placed the store below the low mark was
made up twice in the same way, by insertion and by the count's fill term.
From a frame start at 43 to 55 entries, the pause of the reads at a row
start then left no room for a three-word block. At K = 40 and 64 a marker
codeword falls in some frames and not in others, so the dips and their
repayments did not cancel from frame to frame.

Fix
---

Commit d2fbe06 makes the block decoder insert only below the low mark or
below 24 entries (``INSERT_FLOOR``, the lowest legal mid point), whichever
is lower, as it deletes only above the high mark or above 40 entries. Between
24 and 40 entries the count alone steers the fill. The model follows the
same rule.

Before and after
----------------

``make store-headroom`` on the RTL of 42e62fd (before) and of d2fbe06
(after), with the run list of d2fbe06, 8 seeds each at K = 64 and K = 40:

==============================  =======  =====================  ==========
Case                            Starts   Before: event [3]      After
==============================  =======  =====================  ==========
K = 64, marks 35/37             128      7 (7 blocks, 5 runs)   none
K = 40, marks 35/37             128      2 (2 blocks, 2 runs)   none
K = 13, marks 34/38             64       none (424 insertions)  none (100)
Five other cases                576      none                   none
==============================  =======  =====================  ==========

With the final run list (6664f5a, 60 runs and 960 start-ups, adding the
marks 23/25 at K = 13, where 269 insertions were made, closest 21 blocks
apart) no run set event [2] or [3]. The reference model
(``python3 model/sweep_store.py``) reached 60 and 61 entries at the marks
35/37 at K = 13 and 64 before, and 58 and 58 after, with no event in 330
start-ups. ``make frame-sweep`` at the RTL of d2fbe06 passed all 614 runs
(fill 24 to 41 at F3 and 20 to 37 at F4, no event [3] in 44 runs at
K = 13).

The block decoder's unit test checks the floor (``block_decode_low35`` and
``block_decode_low24``). On a copy of the RTL without the floor,
``block_decode_low35`` fails on the first inserted block that the model
does not expect, and the two runs whose low mark is at or below 24 pass.
The model's ``test_insertion_floor`` fails with the floor set to 99.

At d2fbe06 CI failed ``model-test`` alone (16 passed, 1 failed, 13 min 22 s
from a clean clone with an empty HOME): a test of deletion winning over
insertion put the fill at 30, above the floor. It puts it at 20 from
d11e14b on.

``make mutants-new`` at 6664f5a caught 14 of 14, with
``insert_floor_removed`` caught by the store headroom run at K = 64 and the
marks 35/37, and ``spacing_every_cycle`` by the run at the marks 23/25. With
the run list of d2fbe06, which lacked the 23/25 run, ``spacing_every_cycle``
passed every run, since the marks 34/38 no longer insert often. The model's
sweep of rises 0 to 200 cycles ahead of a frame start (``--leads``) set no
event in 4,020 start-ups, with fill 30 to 42 at F3 and 26 to 40 at F4, as
before the change.

Layout
------

A clean clone of d2fbe06 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` from 01:18Z, eight threads for the flows, beside
the store headroom, frame sweep, mutant and CI runs of this record for its
first hour. The partition's synthesis came out at 7,736.5 um2 (55,477
cells), so its outline at 48% is 149.58 x 153.36 um and the die 441.72 x
315.36 um; the bump list of d2fbe06 was generated for that outline.

=====================  ========  ==============================================================
Step                   Time      Result
=====================  ========  ==============================================================
reset-sim              12 s      passed
fct_port_final         5,568 s   62,816 cells, 48.19% routed; the slew swap took one BUFx2 from LVT to SLVT
signoff-fct_port       1,249 s   SIGNOFF PASS, 27 passed; setup +18.4 ps, hold +4.0 ps, IR 0.31%, 88.5 mW, mutants 28 of 30 and 16 of 20, coverage 98.71% and 97.86%
fct_top_final          5,539 s   die 441.72 x 315.36 um, 31,657 cells; no swap in the flat sessions or the slew swap
fct_top_views          398 s     passed
scan-sim-fct_port      85 s      passed
scan-sim-fct_top       259 s     passed
targets-fct_port       6 s       passed: utilization 48.19%, SLVT 20.2%
signoff-fct_top        1,719 s   SIGNOFF OPEN, 27 passed, open on the M4.W.3 tool row of drc alone (3,408 markers); setup 0.0 ps at the lockups, hold +5.8 ps at FF, IR 1.47% (VSS), 0.39% and 0.42% on the PLL rails, 368.3 mW, mutants 27 of 30 and 18 of 20, coverage 99.01% and 98.09%
clock-report           183 s     passed: the partitions' mean arrival 28.0 to 32.7 ps after the spine's at SS
targets-fct_top        28 s      passed: SLVT 13.6%, 3 stages to the framer, PLL rails 0.39% and 0.42%, reference clock 11.1 and 12.7 ps, all 3,408 drc markers over the register files
flat-timing            752 s     no violating endpoint: func 0.000 at the lockups at SS and FF, hold +15 ps at SS and +6 ps at FF in both modes, shift setup +162 ps at SS
handoff                632 s     29 views; view comparison passed at every corner (453 arc pins of the partition, 78 of the top)
=====================  ========  ==============================================================

``make signoff`` ended at 05:15Z with 13 steps passed and 0 failed; the
top's sign-off step passes as a step with its verdict OPEN.

Both die area goals, now 23,200 and 140,300 um2, are met (22,940 and
139,300 um2), so their pending rows are gone. The partition's setup slack
fell from +58.4 ps in the layout of 2aa86bf to +18.4 ps, on a path from
the mapper's packing step to a store write register; the RTL of that path
is unchanged, so the difference comes from placement.

CI dry runs from a clean clone with an empty HOME: 17 passed, 0 failed in
17 min 37 s at 2e35e0a (niced, beside the partition's detailed routing) and
in 10 min 44 s at 89965de with nothing else running.

Not run: the store headroom run on the gate-level netlist, and a testbench
report of the highest fill of each run; the figures of the highest fill
above come from the model.
