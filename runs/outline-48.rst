=====================================
Partition and die at 48% utilization
=====================================

The locked limits hold each level's die area as a goal, at most 22,700 um2
for ``fct_port`` and 138,900 um2 for ``fct_top``, which is the outline that
48% utilization gives for the routed cells of the third pass. The third pass
was routed at 45.3%, because the floorplan script sized the partition with a
routed growth of 1.30 over the synthesized cell area where 1.228 was measured
(9,336.4 um2 routed over 7,604.8 um2 synthesized).

Die model
---------

With the measured growth alone, the partition script gave 147.96 x 153.36 um
(22,691 um2), and the top's floorplan script then gave a die of
441.504 x 315.360 um (139,233 um2), over the top's goal. The partition
script placed two partitions and the 6 um channel in the die height, but the
top also puts a core margin of 1.104 um (1.08 um on the pin tracks) above
and below, and its channel came out at 6.456 um. The die was therefore 2.7
um taller than the partition script assumed, and 1.4 times that wider, while
the edge strips grew from 5.0 to 6.588 um to fill the width.

The partition script now takes the top's margin into the die height
(``top_margin`` in ``flow/fct_port/floorplan.toml``, commit c6262c7). For the
same cells it gives a wider and lower partition, 148.50 x 152.82 um, and the
top's script gives 439.992 x 314.280 um with 5.508 um edge strips, inside
both goals.

Trial at global route
---------------------

The RTL of the third pass was built at the 148.50 x 152.82 um outline up to
global routing, with the flow's settings unchanged (commit c6262c7, eight
threads, ``/var/cache/trial48``). The following table gives the figures.

==========================  ===================  =========================
Figure                      Third pass (routed)  Trial (global route)
==========================  ===================  =========================
Partition                   151.74 x 157.14 um   148.50 x 152.82 um
Cells                       61,427               61,228
Cell area                   9,336.4 um2          9,310.4 um2
Utilization                 45.3%                47.8%
Hold buffers, clock tree    1,312                4,035
Setup WNS at SS             +30.4 ps (GRT)       +33.0 ps (GRT)
Overflow                    none                 none
==========================  ===================  =========================

Global routing used a little more of M2 and M3 than at 45.3%, and had no
overflow on any layer::

    M2   45.59%   M3   47.49%   M4   20.80%   M5   20.50%   M6   4.07%

The congestion map (``flow/common/layout_pictures.tcl``, global routing run
again on the stage's database) has its densest routing in the east half,
between the codeword buffer and the elastic store, where the corrector and
the mapper are placed, and no overflowed tile. The growth from synthesis to global routing at this outline was 1.224, which the
floorplan now uses (``routed_growth``).

RTL change
----------

The loss-of-lock and start-up fixes add 40 flip-flops to each port. The
partition's synthesized cell area rose from 7,604.8 to 7,637.3 um2 (+0.43%),
and at 48% the floorplan script then gives 149.04 x 152.82 um (22,776 um2),
one outline step wider than the goal allows, and a die of
440.208 x 314.280 um (138,348 um2). The partition's goal of 22,700 um2 was
set for the frozen RTL before these fixes, so the partition's
``die_area_um2`` is listed as pending with this cause. The top's die stays
inside its goal.

The hold buffers of the clock-tree step varied from 1,312 to 4,035 between
the third pass and the trial, for a cell area that differed by 26 um2, so the
growth from synthesis is not known closer than a few tenths of a percent
before routing.
