===========
Fourth pass
===========

Both levels are being built again with the lane timeout and the start-up of
the elastic store (RTL of commit 330abb4, unchanged since) at the outline
that 48% utilization gives (``outline-48.rst``). The run is ``make signoff``
from an empty build folder, ``/var/cache/closure/build``, in a clean checkout
of commit d7034fc for the partition's flow. The checkout was moved to commit
8bc595b before ``make signoff`` went on from the routed partition, which
brought only the testbench's new runs and the run scripts. Eight flow
threads, on a machine shared with CI dry runs and mutant runs during the
partition's placement and routing (load 10 to 22).

Partition stages
----------------

The following table gives each stage's figures from the flow's reports, with
setup at SS and hold at FF.

=================  ========  ==========  ==============================================
Stage              Time      Setup WNS   Other
=================  ========  ==========  ==============================================
synthesis          3.7 min   n/a         54,448 cells, 10,211 flops, 7,637.3 um2
floorplan          1.3 min   n/a         149.04 x 152.82 um
placement          20 min    n/a         43.6% utilization, 16 slew buffers
clock tree         7.2 min   n/a         1,507 hold buffers
global route       15.5 min  +25.6 ps    no overflow, 97 slew and 136 hold buffers
detailed route     87 min    n/a         0 violations after the last pass
final report       6.6 min   +44.3 ps    hold +6.2 ps, no slew, capacitance or fanout miss
=================  ========  ==========  ==============================================

Global routing used slightly more of M2 and M3 than the third pass at 45.3%,
with no overflow on any layer::

    M2   45.21%   M3   47.18%   M4   20.04%   M5   20.05%   M6   4.21%

The congestion map (``runs/fct_port_congestion.png``) is densest between the
codeword buffer and the elastic store. The threshold swap found no slew miss
to mend. Routed, the partition holds 61,514 cells of 9,347.2 um2 in a core
of 22,128.9 um2 less 2,586.2 um2 of register files and halos, which is 47.8%
against the 48% ceiling (``scripts/utilization.py``). The floorplan's
estimate was 9,348.1 um2.

A GDS without vias
------------------

The first sign-off of this partition failed drc and lvs on its GDS::

    fail gds/wires: 1323904 wires, vias or pins of the database are missing from the GDS
    fail opens: 61322 of 61332 nets open

When ``make signoff`` went on from the routed partition, ``fct_port_final``
ran the flow's GDS step again, which always merges anew. Its layer file
(``objects/klayout.lyt``) had last been written by the threshold swap's own
GDS step, which shares the objects folder but writes to ``eco/results``, so
the file named every LEF relative to that folder. From ``results/`` the
technology LEF was not found, and KLayout dropped every via of the DEF with
warnings only (``Invalid via name: VIA12``). The merged GDS shrank from 91.0
to 70.0 MB. The swap's own GDS, 91.0 MB, is correct and was copied back,
and the swap ECOs of both levels now keep their own objects folder (commit
4324787). In a single run from an empty folder the GDS step runs once and is
not affected.
