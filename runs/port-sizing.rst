==================================================
Partition sizing: SYMBOLS_PER_CYCLE 13 against 12
==================================================

The first full synthesis of ``fct_port`` used the planned N = 13 and gave
61,021 cells (8,459 um2), more than twice the 25,000-cell estimate. The RS
decoder took 28,206 of them, with 4,332 in the 12-to-13 symbol gearbox. The
unit counts of the decoder at other N came from yosys runs of the decoder
alone (``tests/unit/rs``, mapped to ASAP7 RVT SS).

The following table compares the decoder alone.

====  =============  =========  ==========
N     decoder cells  gearbox    cycles/cw
====  =============  =========  ==========
11    20,482         3,397      48
12    17,577         0          44
13    21,605         3,525      41 (44 by the stream)
16    22,065         2,743      33 (44 by the stream)
====  =============  =========  ==========

At N = 12 a codeword is exactly 44 beats of 12 symbols, so the gearbox is a
register pass-through, and 44 cycles a codeword stays inside the 50 that the
line rate allows. N was set to 12, the accepted value that comes nearest the
estimate. The partition flow then gave the following figures (ORFS, eight
threads, SS with 5% OCV, 30 ps setup uncertainty, ideal clocks).

=========================  ===========  ===========
Figure                     N = 13       N = 12
=========================  ===========  ===========
synthesized cells          58,631       54,155
synthesized area (um2)     8,185        7,591
flops                      10,703       10,167
placed setup WNS (ps)      +218.8       +229.8
placed TNS (ps)            0            0
hold WNS at FF (ps)        -20.4        -19.6 (before repair)
SLVT share, synthesis      31.0%        30.9%
=========================  ===========  ===========

The N = 13 column is from the run before the RTL's last mapper fixes, the
N = 12 column from the run on the RTL of commit 7527edd. Lines from the
reports::

    level fct_port   54155   7591.2   6xfakeregfile_128x64 2xfakeregfile_64x64
    flops 10167  clock gates 101  SLVT 30.9%  LVT 24.1%  RVT 45.0%
    placed setup WNS 229.8 ps, TNS 0.0 ps (slow); hold WNS -19.6 ps before repair

The partition is still about twice the estimate. The locked size bar allows
75,000 cells, so the count is within it, but the outline grows with it: the
floorplan script sizes the partition at 146.3 x 151.7 um for 48% at routing
(151.7 x 156.6 um at N = 13), against the plan's first estimate of
112 x 116 um, and the die becomes 437.0 x 312.1 um. No cell was removed to reach a size.
