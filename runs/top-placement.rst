===================
Top-level placement
===================

The top was synthesized with each ``fct_port`` as a black box and placed on
views of the placed partition (LEF with M1 to M6 blocked over the footprint,
Liberty written one corner a session from an SDC without a driving cell on the
clock port). The die is the notched outline itself, which OpenROAD accepted
as an eight-point die and core, so no blockage over the notch was needed.

The following table gives the outline that follows from the partition.

=====================  =======================================
Item                   Figure (um)
=====================  =======================================
die                    436.968 x 312.120 (1.400 : 1)
notch                  x 152.928 to 284.040, 78.030 high
partition              146.340 x 151.740, channel 6.432
lane strip             6.588
PLL                    (204.480, 280.800) to (232.480, 302.800)
PLL pads               VDD_PLL (208.480, 301.800), VSS_PLL (228.480, 281.800)
=====================  =======================================

Lines from the last run's reports, on the partition of N = 12::

    level fct_top   24287   3180.7   1xfct_pll 4xfct_port
    flops 4603  clock gates 26  SLVT 21.8%  LVT 20.9%  RVT 57.3%
    placed setup WNS 199.8 ps, TNS 0.0 ps (slow); hold WNS 15.3 ps before repair
    top floorplan of 3_place.odb: 5695 checks passed, 0 failed

An earlier run on the N = 13 partition gave WNS +171.3 ps and hold +11.3 ps.
The worst top path is in the slot mapper (``group_pointer`` to
``ahead_count``, 12 levels). Slack is on the top's own paths with ideal
clocks; paths inside the partitions and the flat timing across both levels
are not in these figures. The top's sign-off early run (lock, sdc,
constrained, exceptions) passes on the synthesized netlist. Clock tree,
routing, the grid and IR checks, and the PLL rail drop are not run.
