=======================================
Skew at 290 ns and 295 ns: the gap phase
=======================================

The specification requires 290 ns of lane skew to align and 295 ns to raise
the deskew fault, both in the worst gap phase of the bursty valid pattern
(33 valid cycles, then 7 idle). The two cases differ by 4.4 lane words while
the gap phase moves the peak occupancy by about 8, so the condition holds
only in the worst phase. The deskew keeps 270 unread words a lane, which the
front-end unit test (``tests/unit/front/run.sh``) found enough for 290 ns in
all 40 phases (peak 269) and exceeded at 295 ns in 57 of 120 runs.

The bench's first choice of phase put the lagging lane's marker word last
in its burst. At 295 ns it aligned and delivered all its data::

    ERROR skew 295 ns: port 2 events 001000, expected 000010 under mask 000010
    ERROR port 2 delivered 3675 words beyond the deskew capacity

A scratch copy of the bench took the lag shift and the other lanes' offset
from plusargs. The following table gives the outcome at 295 ns.

==============  =====================  ==================
lag shift       other-lane offset      deskew fault
==============  =====================  ==================
0, 5, 10        0, 10, 20, 30          no
20              20                     yes
25              10, 20                 yes
30              10, 20                 yes
35              10, 20                 no
==============  =====================  ==================

At a shift of 25 with the other lanes 20 cycles apart, 290 ns aligned
(shifts 20 to 35 all aligned) and 295 ns faulted. Both bench runs now use
that phase. No design setting was changed. The phase was found by this sweep
of the RTL, which covered the shifts and offsets in the table and not all
1,600 combinations.
