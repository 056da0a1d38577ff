=====================
Insertion spacing ECO
=====================

The frame sweep found a fault of the frozen RTL (design review DR-37): at
start-up the block decoder can insert fill in the last block of one codeword
and again in the first block of the next, and the mapper's two-block queue
overflows. This record covers its fix as a functional ECO on the release 1.0
databases, and the rebuild of those databases that it started from. It is
a validation run, not a release.

Release 1.0 rebuilt
-------------------

The machine was new, with no build folder. ``make signoff`` was started at
21:50:17Z on 2026-12-23 in a clean clone of 650965a with an empty build
folder. Its partition and top came out as release 1.0's and the sixth
pass's. The chain was stopped at 00:05Z, once the top was built, to leave
the cores to the ECO's runs, so the release 1.0 top's sign-off and the
checks after it were not run here.

=====================  ========  ==============================================================
Step                   Time      Result
=====================  ========  ==============================================================
fct_port_final         3,637 s   61,865 cells, 48.16% routed, no detailed-route violation
signoff-fct_port       1,017 s   SIGNOFF PASS, 28 passed (signoff 1.6d), setup +57.0 ps, hold +10.9 ps
fct_top_final          4,381 s   no swap in any of the four flat sessions (func FF setup 26.61 ps, hold 5.35 ps)
=====================  ========  ==============================================================

The machine is faster than the one of release 1.0: the partition took 61
minutes against 143.

Fix
---

A trace of the failing start-up (port 0, rise 23 cycles ahead of a frame
start, long frame from F2 to F3) showed two insertions two decisions apart
as the port left its start-up, with blocks reaching the mapper on five
consecutive edges::

    t=5779  ins=1  queue 00
    t=5780  blk    queue 00
    t=5781  blk    queue 01  ins=1
    t=5782  blk    queue 10
    t=5783  blk    queue 11
    t=5784  blk    queue 11  queue_drop=1

``eco/dr37_insertion_spacing.patch`` adds a 5-bit count to the block
decoder that is loaded with 20 (one codeword of delivered blocks) by each
insertion and runs down on each delivered block, and clears ``below_low``
while it is not zero or an insertion was just made. ``make
frame-sweep-eco`` then passed all 614 runs: no event [3] in 1,809 start-ups,
fill 24 to 40 at F3 and 16 to 45 at F4 (24 to 41 and 16 to 46 before), and
none in 44 runs at K = 13.

ECO on the routed partition
---------------------------

``eco/dr37_cells.v`` gives the 26 added cells (five SDFHx1 for the count,
which form a chain segment ahead of ``below_low``, and 21 gates), taking
their inputs from the QN pins of release 1.0 flops. A random simulation of
those cells against the patch's statements (20,000 cycles with resets and
insertions, Icarus with the kit's cell models) agreed, and failed at once
with one XNOR replaced by an XOR. ``flow/fct_port/eco_dr37.tcl`` adds them
to the routed database, places them with every other cell locked, destroys
the wires of the 33 nets whose pins changed and routes incrementally;
``eco_dr37_finish.tcl`` fills, writes the chain report (chain 6 grows from
1,276 to 1,281 flops) and the results.

Three runs were made. The first routed clean but stopped on a Tcl error in
its last steps, and nothing was kept, so the script was split in two
stages with the routed database saved between them. The second went through,
and its sign-off failed the parasitics check on six nets::

    fail SS: 6 of 61679 loaded nets have no or partial parasitics (unrouted
    or open?): eco_dr37_step, eco_dr37_inserted, eco_dr37_toggle_1, ...
    [WARNING STA-1652] .../SS.spef line 283288, pin eco_dr37_step:34 not found.

Each of those nets had the name of its driving cell, and the SPEF reader took
the net's nodes for pins of the cell. The nets now take a ``_net`` suffix.

The third run went through. Detailed routing took 27 minutes (787
violations after the first pass, 0 after the fourth), and the flow's own
extraction gave setup +56.67 ps and hold +11.22 ps. The 26 cells sit within
5 um of ``below_low``.

Partition sign-off
------------------

``signoff run signoff/fct_port_eco.toml -j 14 --record`` gave SIGNOFF PASS
with 29 checks passed. Its frozen check against the release 1.0 database
kept ports, pins, pin order, outline and placement; equivalence compared the
ECO netlist with the patched RTL's synthesis, register by register, and
passed.

==============================  ================  ================
Figure                          Release 1.0       ECO
==============================  ================  ================
Placed cells                    61,865            61,891
Utilization (targets script)    48.16%            48.18%
Setup slack at SS               +57.0 ps          +56.7 ps
Hold slack at FF                +10.9 ps          +10.8 ps
Static IR drop                  0.28%             0.28%
Power                           87.49 mW          87.49 mW
Mutants, all and control        28/30, 17/20      28/30, 17/20
Lines and branches covered      98.67%, 97.79%    98.67%, 97.81%
==============================  ================  ================

The frozen check's figures were 26 cells added, none removed, resized or
moved, and 380 nets rerouted. The scan flush passed through 8 chains in
1,537 shift cycles, the reset simulation on the patched RTL passed, and the
partition's target scripts gave 48.18% utilization and a 22.1% SLVT share.
