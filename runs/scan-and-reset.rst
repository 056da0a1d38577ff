==================================
Scan shift and reset simulations
==================================

Two simulations stand beside sign-off, which neither traces scan chains nor
looks for unknown values after reset.

Scan shift
----------

``make scan-sim-fct_port`` and ``make scan-sim-fct_top`` write the netlist of a
level's latest database, build it in Verilator with cell models read from the
platform's Liberty, hold ``scan_mode`` and ``scan_en`` high and shift a
different pseudo-random sequence into every ``scan_in``. Each ``scan_out`` must
return it after exactly the chain's length in cycles, inverted when the length
is odd (every SDFH stage inverts, the lockup latches add no cycle). At the top
the expected length is four times the partition's chain plus the top's own
segment.

The following table gives the results on the routed partition (``6_final``,
run of commit ea6d064) and on the routed top with it (commit 87f8245).

=====  ================  ==========  ===========  ==========  ======
Chain  Partition length  Polarity    Top length   Polarity    Result
=====  ================  ==========  ===========  ==========  ======
0      1270              direct      5652         direct      pass
1      1271              inverting   5659         inverting   pass
2      1270              direct      5653         inverting   pass
3      1271              inverting   5657         inverting   pass
4      1271              inverting   5656         direct      pass
5      1270              direct      5652         direct      pass
6      1271              inverting   5659         inverting   pass
7      1271              inverting   5659         inverting   pass
=====  ================  ==========  ===========  ==========  ======

The partition run takes about two minutes and the top about seven, nearly
all of it the Verilator build. With ``SCAN_BREAK=3`` the SI pin of element 636 of chain 3 is tied low
in a copy of the netlist, and chain 3 then failed with 144 of 256 bits wrong
while the other seven passed; the top failed the same way with chain 5
broken. Expected lengths one off, a missing report and a report newer than
its database also fail. The simulation has no delays, so it says nothing
about shift timing, which sign-off's shift mode covers.

Four-state reset
----------------

``make reset-sim`` runs the whole top in Icarus with every input at a known
value, both resets held for 400 ns and released together, and checks every
top output and 27 spine signals for X or Z from 200 ns into reset to 3.5 us.
It passed with no unknown value (``RESULT unknown=0 failures=0 frames=26``,
core ready at 462 ns, 12 s). Run without the reset release it found 20,888
unknown samples, and with ``frm_fs`` or ``psel`` held at X it found the
framer and APB outputs unknown; each of those runs exited 1.

The register file's committed copies stay unknown through a joint power-on
reset until about 47 ns after release, since their clear waits for the
crossing to go idle. They are known before the core reloads from them, so no
output shows it.
