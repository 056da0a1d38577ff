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

Top
---

The top's database is release 1.0's, copied unchanged into
``build/fct_top_eco``. The partition's views were written again from the ECO
database, and the top's GDS was merged again with the ECO partition's.
``signoff run signoff/fct_top_eco.toml -j 14 --record`` gave SIGNOFF OPEN,
29 checks passed and drc open on its ``tool:`` row alone::

    fail rule/M4.W.3: 3700 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' ... [open: tool: ...]
    PASS  frozen       9 of 9 items passed
    PASS  levels       1 of 1 items passed

signoff 1.6d thus still leaves the register files nested in the partitions
without their LEF pins, and ``scripts/nested_macro_markers.py`` found every
marker over one of them. A first run of the frozen check from the release's
database stopped with ``frozen.start is the final layout itself``, since the
copy is identical, so the frozen table starts from the release's DEF, on
which all nine kept aspects pass with no cell added, moved or rerouted.

==============================  ================  ================
Figure                          Sixth pass        ECO
==============================  ================  ================
Setup slack at SS               0.0 ps            0.0 ps (lockups)
Hold slack at FF                +5.3 ps           +5.3 ps
Static IR drop, VDD and VSS     1.35%, 1.40%      1.36%, 1.41%
Power                           362.0 mW          364.4 mW
==============================  ================  ================

Flat timing of the ECO partition inside the top, with both ECO sign-off
extractions (``make flat-timing-eco``), met in both modes at SS and FF with
no violating endpoint: functional 0.000 ns at SS (the lockups) and hold
+0.005 ns at FF, shift +0.184 ns at SS. Its comparison step ran first beside
the top's sign-off and failed for want of that run's report; it passed once
the report was written. The scan flush of the top passed through 8 chains in
5,956 shift cycles, the clock report gave the partitions' port registers
17.8 to 22.4 ps after the spine's, and the top's target scripts all passed
(SLVT 14.1%, PLL rails 0.39% and 0.42%, no drc marker off a register file,
reference clock transition 11.2 and 12.7 ps).

Hand-off, mutants and CI
------------------------

``make handoff-eco`` wrote the 29 views of the ECO layout and their manifest
in 383 s, and its view comparison passed at all three corners: no arc of
either level's views was optimistic against flat timing of the same
databases (453 arc pins of the partition, 78 of the top, 6 checks a corner on
the top's reset ports under their own maximum delay not compared).

``make mutants-eco`` at 832822b caught 12 of its 13 hand-written mutants and
failed, as listed in ``signoff/pending``: ``spacing_every_cycle``, which runs
the count down on every cycle, passed every run.

The CI dry run at 2ee327c, from a clean clone with an empty HOME, passed
20 steps with none failed in 9 min 13 s, beside the hand-off above. It now
runs the function checks of both ECO levels.

Not run
-------

The new ``make signoff`` chain, which builds release 1.0 and the ECO in one
run, was not run as a whole: this record's steps were started by hand in the
same order. The release 1.0 top's own sign-off was not run on this machine.
The integration notes still give the figures of release 1.0
and the sixth pass, and wait for release 1.1.
