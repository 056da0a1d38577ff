=================
Top route and GDS
=================

The top went from synthesis to GDS on views of the routed partition (commit
87f8245's flow), with its own scan stitching through the four partitions,
a clock tree from the centre mux and the partition GDS merged into its own.

Stages
------

The following table gives each stage's figures from the flow's reports;
setup is at SS and hold at FF with 5% OCV.

=================  ========  ==========  ===============================================
Stage              Time      Setup WNS   Other
=================  ========  ==========  ===============================================
placement          8 min     n/a         scan swapped and stitched, 30,964 cells
clock tree         5.9 min   -30.4 ps    hold -22.0 ps, 94 hold misses before repair
global route       4.8 min   0.0 ps      no overflow, hold +14.8 ps
detailed route     36 min    n/a         0 violations
final report       4.4 min   +1.5 ps     13 hold misses, 4 slew misses
=================  ========  ==========  ===============================================

After the tree the setup misses were on the scan paths from the lockup
latches into the next partition's ``scan_in``, which the partition's timing
view times at the core clock in the functional mode. Global routing used
under a fifth of any layer::

    M2   13.95%   M3   18.46%   M4   10.91%   M5   2.60%   M6   3.00%   M7   0.00%

The tree puts the partitions' clock pins ahead of the spine's registers by
the partitions' own insertion delay. At global route the pins were reached at
178.0 ps and the spine's registers at 537.2 ps on average at SS, against a
mean register latency of 363.5 ps behind the partition's clock pin in its
slow view, so the partitions' registers sat about 4 ps ahead of the spine's.

The final report failed once on ODB-1111: OpenROAD reserves obstructions over
the notch and refuses to delete them, while the report deletes every
obstruction before it writes the DEF. Those are now passed over.

The top's own cells are 30,966, 13.2% of them SLVT, and every partition's
stream reaches the framer pins through three register stages
(``make targets-fct_top``). The lower and upper partitions are 6.432 um
apart and 6.480 um from the die edge.

The reference clock reaches the PLL's ``ref_clk`` pin with a transition of
11.2 ps rising and 12.7 ps falling at SS, on sign-off's SS extraction of the
routed top (OpenSTA, ``get_property slew_max_rise`` and ``slew_max_fall`` on
``u_pll/ref_clk``), against the 25 ps limit that the PLL's Liberty also
holds. Sign-off's electrical check passes that pin at every corner.

Sign-off's IR check, fed at the bump sites of ``signoff/fct_top.power.toml``,
found 4.17% on VDD at ``u_port0`` and 3.42% on VSS at ``u_port3`` against
2.5%. The PLL's own rails passed; from sign-off's voltage files,
``scripts/pll_rail_drop.py`` reads 6.38 mV (0.91%) on ``VDD_PLL`` and
6.04 mV (0.86%) on ``VSS_PLL`` against 2%.
