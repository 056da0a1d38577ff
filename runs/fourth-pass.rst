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
to 70.0 MB. The threshold swap had changed no cell, and its own GDS, 91.0 MB, was
copied back,
and the swap ECOs of both levels now keep their own objects folder (commit
4324787). In a single run from an empty folder the GDS step runs once and is
not affected.

Partition sign-off
------------------

``signoff run signoff/fct_port.toml -j 6 --record`` then ran whole on the
routed partition with the restored GDS, on 2026-12-22 from 04:07 to 04:56,
at a machine load of 10 to 26, and ended::

    SIGNOFF OPEN fct_port (not signed off): 26 passed; open: goals; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one open item is the die area (``fail die_area_um2: 22776 (at most
22700)``), which ``signoff/pending`` lists with its cause. drc and lvs pass on
the restored GDS. The run wrote its 13 main figures to ``runs/signoff.csv``.
The following table compares the main figures with the third pass.

======================  ==================  ==================
Figure                  Third pass          Fourth pass
======================  ==================  ==================
Partition               151.74 x 157.14 um  149.04 x 152.82 um
Utilization, routed     45.3%               47.8%
Setup, SS               +43.1 ps            +44.3 ps
Hold, FF, both modes    +6.8 ps             +6.2 ps
IR drop, VDD / VSS      0.36% / 0.30%       0.32% / 0.32%
Clock latency, SS       356 ps              358 ps
Clock skew              71.7 ps             104.2 ps
Port register skew      47.1 ps             61.5 ps
Power                   88.9 mW             86.9 mW
Mutants                 28 of 30, 16 of 20  28 of 30, 17 of 20
Coverage, lines         98.76%              98.67%
Coverage, branches      98.26%              97.79%
Gate-level simulation   all 24 runs pass    all 24 runs pass
======================  ==================  ==================

The project's target scripts on the same database give 47.8% routed
utilization (exactly 48% would be 148.81 x 152.58 um) and 22.2% SLVT cells
(13,635 of 61,514), both passing. The bench's twelve runs took 47 s in the
first sign-off run of this partition, at a load near 20, against the 40 s
that sign-off notes as the limit for fast gate-level and mutant runs.

Top stages
----------

The top was built on the views of this partition. Synthesis gave 24,422
cells, the floorplan a die of 440.208 x 314.280 um (138,348 um2) with
5.022 um edge strips and a 6.432 um channel, and the clock tree 1,760 hold
buffers, with 544 more from the shift-mode repair. Global routing had no
overflow and the only zero-slack setup endpoints are the partition lockups,
which borrow::

    M2   15.65%   M3   17.97%   M4   11.17%   M5   2.62%   M6   2.92%   M7   0.00%

The run was stopped there at 04:45, after the top's global route had written
its database, to free the machine for CI and the partition's sign-off. The
top's detailed routing, its hold swap, its sign-off and the project's checks
on both levels are not yet run for this pass.

Top routed and signed off, in part
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was started again at 05:34 on the
same build folder, in a checkout of commit f46fa22 (flow unchanged since
d7034fc). The partition's final files and its sign-off were found current
(SIGNOFF OPEN with the die-area goal alone open, all figures as above). The
top's flow went on from its global route, at a machine load near 20:

- ``fct_top_final``: 7,355 s. Detailed routing ended with 0 violations after
  its sixth iteration. The final report gives setup 0.0 ps at SS (the
  partition lockups, which borrow) and hold +5.7 ps at FF. The flat hold
  swap of ``fct_top_eco`` swapped 4 input buffers; the shift-mode hold at FF
  was +2.75 ps after it.
- Beside the top's sign-off: scan flush of both levels, the four-state reset
  simulation (no unknown, no failure), the partition's target scripts (SLVT
  22.2%) and the top's views all passed.
- ``signoff run signoff/fct_top.toml``: every group up to lvs passed except
  electrical, with ten pins over the 150 ps slew limit at SS in both modes,
  all in the APB register file::

      fail slew/func/SS: 10 pins over 150 ps (worst u_apb_regs/_10512_/A2 179.1 ps)
      fail slew/shift/SS: 10 pins over 150 ps (worst u_apb_regs/_10512_/A2 179.1 ps)

  Each is driven by one placement buffer (``BUFx2_ASAP7_75t_L``, for example
  ``place6529``, ``place6516``, ``place6471``, ``place6514`` and
  ``place6454``) with one load at the end of a long wire. The flow had
  repaired slew to 120 ps (``SLEW_MARGIN`` 20) on global-route estimates, so
  the extraction read these nets at least a third above the estimate.

The session ended before the top's sign-off completed, and the machine was
then replaced, so this build folder, its reports and its pictures are lost;
the lines above were read off its reports during the run. The fix (commit
17932cd) has the top's repair aim 35% under the limit and adds to the top's
final ECO the slew swap that the partition already has. Its effect is
recorded with release 1.0 (``release-1.0.rst``), which rebuilds both levels
from an empty build folder.
