===========
Release 1.0
===========

Release 1.0 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone,
with an empty build folder (``build`` a link to ``/var/cache/release/build``),
and nothing else on the machine but the CI dry run of the same commit in its
first 20 minutes. Eight flow threads; sign-off with 6 threads for the
partition and 12 for the top.

First attempt, at f71fe5a
-------------------------

A clean clone of commit f71fe5a was started at 05:59:18Z on 2026-12-22, beside
the fourth pass's top sign-off in another build folder. At about 07:55 the
kernel stopped the partition's detailed routing (openroad at 22.5 GB) for want
of memory, with the other sign-off also running on the 47 GB machine; the
chain was stopped at 08:20. Nothing of it is kept. A partition's detailed
routing needs about 22 GB and must not run beside the top's sign-off, so the
release runs alone.

Second attempt, at 17932cd
--------------------------

Started at 12:01:06Z on 2026-12-22 on a new machine, from commit 17932cd
(the top's slew fix).

Partition
~~~~~~~~~

``fct_port_final`` took 8,560 s, alone on the machine (load 5 to 8). The
partition came out identical to the fourth pass's, figure for figure, as its
flow and RTL are unchanged since and the thread count is fixed.

=================  ======  ==========================================================
Stage              Time    Figures
=================  ======  ==========================================================
synthesis          4 min   10,211 flops
floorplan          4 min   149.04 x 152.82 um, core 146.88 x 150.66 um
placement          20 min  16 slew buffers
clock tree         8 min   1,507 hold buffers
global route       11 min  no overflow, 97 slew and 136 hold buffers
detailed route     87 min  0 violations after the fifth iteration (15,847 at the first)
final and ECO      9 min   setup +44.29 ps at SS, hold +6.18 ps at FF, no slew swap
=================  ======  ==========================================================

Global routing used the layers as before::

    M2   45.21%   M3   47.18%   M4   20.04%   M5   20.05%   M6   4.21%

``scripts/utilization.py`` on the routed database::

    cells 61514  cell area 9347.2 um2  core 22128.9 um2  macros and halos 2586.2 um2
    utilization 47.8%

``signoff run signoff/fct_port.toml -j 6 --record`` ran beside the top's
flow (1,782 s) and gave the fourth pass's verdict and figures exactly::

    SIGNOFF OPEN fct_port (not signed off): 26 passed; open: goals; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record
        fail die_area_um2: 22776 (at most 22700)

Setup +44.3 ps at SS, hold +6.2 ps at FF in both modes, IR 0.32% on VDD and
VSS, power 86.9 mW, clock latency 358 ps at SS, port register skew 35.6 ps
at SS in the functional mode (at most 47.05 ps), coverage 98.67% of lines
and 97.79% of branches, 28 of 30 and 17 of 20 mutants killed.

Top
~~~

``fct_top_final`` failed after 7,927 s. Its flow ran to the routed database
with no fault: global routing without overflow (M2 15.77%, M3 17.98%),
detailed routing to 0 violations, and the final report timed on the
partition's Liberty views::

    6_final setup WNS 0.0 ps, TNS 0.0 ps (slow); hold WNS 6.7 ps, TNS 0.0 ps (fast)

The raised slew margin had the resizer add 1,636 buffers in 482 nets at
placement. The final ECO stopped in its first step, the flat sessions of
``scripts/top_hold_swap.sh``, which time both levels flat on the flow's own
extraction and fail when setup is negative at SS::

    func FF: Before: setup 11.45 ps, hold 6.18 ps
    shift SS: Before: setup 128.45 ps, hold 20.15 ps
    top_hold_swap: func SS failed:
    FLAT-ERROR: setup in func SS fell from -7.30 to -7.30 ps

The one failing endpoint is the partition's reset register, reached from
the spine's ``core_ready``. The path runs through eight spine buffers of the
net's fan-out tree (about 490 ps) and the partition's two hold buffers on
its ``rst_n`` input (255 ps), and the capturing register is clocked 50 ps
before the launching one::

    Startpoint: u_core_config/core_ready$_SDFFE_PN0P_
    Endpoint: u_port0/rst_n$_DFF_P_
       1    0.7   33.6  131.3 1244.7 v u_port0/hold13016/Y (HB4xp67_ASAP7_75t_R)
       1    2.0   55.5  123.2 1401.0 v u_port0/hold13017/Y (HB4xp67_ASAP7_75t_R)
                                -7.3   slack (VIOLATED)

The fourth pass's flat sessions met setup at SS on the same partition, and
the only change to the top since is the slew margin of commit 17932cd, so
the deeper buffer trees that the margin gave are the likely cause. The top
flow does not see the miss because it times the partition by its Liberty
view, whose arcs carry the partition's mean clock latency rather than that
of the reset register. The slew swap of the final ECO, which follows the
flat sessions, was not reached, so the fix of the APB slew misses is
untested.

With ``fct_top_final`` failed, ``signoff-fct_top`` and ``fct_top_views``
each started the top's ECO again, side by side in one swap folder, and both
failed; ``scripts/signoff_all.sh`` now fails such steps unrun. The top was
not signed off, and flat timing, the clock report, the top's target scripts
and the hand-off folder have no result from this run.

=====================  ====================================================
Step                   Result
=====================  ====================================================
fct_port_final         pass, 8,560 s
fct_top_final          fail, 7,927 s (flat setup -7.30 ps, func SS)
signoff-fct_port       SIGNOFF OPEN, die-area goal alone open
signoff-fct_top        fail, not reached
scan-sim-fct_port      pass (99 s)
scan-sim-fct_top       pass on the top's routed database before its ECO (315 s)
reset-sim              pass, no unknown, no failure (12 s)
targets-fct_port       pass, SLVT 22.2%
fct_top_views          fail, not reached
flat-timing            fail: no top sign-off report to compare (1,142 s)
clock-report           pass, on the top before its ECO (253 s)
targets-fct_top        fail: no sign-off drc or SS extraction of the top
handoff                fail: 7 inputs missing, no views written
=====================  ====================================================

The chain ended at 17:12:50Z after 5 h 11 min 44 s, with 7 steps passed and
6 failed. Release 1.0 is not made.

The chain's flat timing, although it failed for want of the top's sign-off
report, wrote its own figures, which agree with the ECO's sessions. Only the
functional mode at SS misses, at one endpoint, and only on the path into
``u_port0``; the paths into the other three partitions keep +30 to +34 ps::

    FLAT func SS -0.007 -0.007 0.020 0.000
    VIOLATING func SS 1 0
    CROSS func SS u_port0 into -0.007 0.073
    CROSS func SS u_port1 into 0.034 0.076

Third attempt, at 689e14b
-------------------------

Started at 01:26:34Z on 2026-12-23 from commit 689e14b, in a clean clone
with an empty build folder (``build`` a link to ``/var/cache/release/build``).
The commit takes the partition's outline at the grid step nearest 48%
(commit 59596e7) and the top's bump feed points regenerated for the new die.
A first clone of 59596e7, started at 01:08:00Z, was stopped after 18 minutes
in the partition's synthesis and floorplan, when the CI dry run of the same
commit failed its power-sources check on the old feed points; nothing of it
is kept. The CI dry run of 689e14b ran beside the first 16 minutes of this
attempt.

The outline
~~~~~~~~~~~

The fifth pass routed the partition at 47.83% in 149.04 x 152.82 um
(22,776 um2), one 0.54 um step wider than the goal's 22,700 um2 allows. The
floorplan script took the smallest outline whose utilization is at or under
48%, so the routed share could land most of a step under the target. It now
takes the next smaller outline where that comes nearer 48%, and the project's
utilization check holds the routed figure within 0.3 points of 48% instead
of taking 48% as a ceiling. For the same synthesis the script gives::

    partition               148.50 x 152.82 um, core 146.34 x 150.66 um
    macros with halos           2585.0 um2
    utilization at routing        48.0 %

and the top's floorplan script a die of 439.992 x 314.280 um (138,280.7 um2)
with 5.508 um lane strips and the 6.432 um channel.

Partition
~~~~~~~~~

``fct_port_final`` took 10,589 s (01:26 to 04:23), alone on the machine but
for the CI dry run in its first 16 minutes.

=================  ======  ==========================================================
Stage              Time    Figures
=================  ======  ==========================================================
synthesis          6 min   54,448 cells, 7,637.3 um2
floorplan          3 min   148.50 x 152.82 um, core 146.34 x 150.66 um
placement          26 min  25 slew buffers in 10 nets; 43.82% placed
clock tree         7 min   4,235 hold buffers at 3,843 endpoints
global route       13 min  no overflow; 78 slew buffers in 38 nets, 184 hold buffers;
                           worst setup slack +5.2 ps (``client_ok`` into the
                           mapper's pending-block clock gate)
detailed route     110 min 0 violations after the eighth iteration (16,723 at the
                           first, 1,961 at the second)
final and ECO      11 min  setup +57.03 ps at SS, hold +11.22 ps at FF, no slew swap
=================  ======  ==========================================================

Global routing at the smaller outline::

    M2   45.81%   M3   48.56%   M4   20.34%   M5   20.78%   M6   4.07%

against 45.21% and 47.18% on M2 and M3 at 149.04 um. The congestion map
(``runs/fct_port_congestion.png``) has its densest routing in the east half,
between the codeword buffer and the elastic store, as before, and no
overflowed tile. ``scripts/utilization.py`` on the routed database::

    cells 61865  cell area 9372.5 um2  core 22047.6 um2  macros and halos 2586.2 um2
    utilization 48.16%

``signoff run signoff/fct_port.toml -j 6 --record`` ran beside the top's
flow (2,164 s, 04:23 to 04:59)::

    SIGNOFF PASS fct_port: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
        PASS  goals        2 of 2 items passed
        die_area_um2: 22694 (at most 22700)

Setup +57.0 ps at SS (``u_mapper/last_offset`` into a queue clock gate),
hold +10.9 ps at FF in both modes, IR 0.279% on VDD and 0.279% on VSS
(at most 0.5%), power 86.8 mW on the workload at TT, mean register clock
latency 334.5 ps at SS, port register skew 23.6 ps at SS in the functional
mode (at most 47.05 ps), clock slew 50.8 ps at TT (at most 60 ps), coverage
98.67% of lines and 97.79% of branches, 28 of 30 and 17 of 20 mutants
caught, bench 112.2 Gb/s.

Top
~~~

``fct_top_final`` took 9,302 s (04:23 to 06:58), beside the partition's
sign-off for its first 36 minutes.

=================  ======  ==========================================================
Stage              Time    Figures
=================  ======  ==========================================================
synthesis, views,  30 min  24,422 cells; die 439.992 x 314.280 um, 5.508 um lane
floorplan,                 strips, 6.432 um channel; 1,483 slew buffers in 419 nets,
placement                  284 cells resized
clock tree         16 min  setup repair to the 20 ps margin: 28 endpoints under it,
                           156 cells resized (134 to a faster flavour), 70 buffers;
                           1,800 hold buffers, 584 more in the shift mode
global route       11 min  no overflow; 336 slew buffers in 215 nets, 106 hold
                           buffers; setup 0.0 ps (the lockups), hold +15.0 ps
detailed route     72 min  0 violations at the end (8,266 after the first pass)
fill, final        14 min  setup 0.0 ps at SS (the lockups), hold +10.2 ps at FF
report, GDS
final ECO          12 min  no swap
=================  ======  ==========================================================

Global routing used the layers as before::

    M2   15.91%   M3   17.60%   M4   10.79%   M5   2.78%   M6   2.57%

The final ECO's flat sessions (``scripts/top_hold_swap.sh``) timed both
levels flat on the flow's extraction and found nothing to repair, so the
routed database is the flow's own::

    1 func FF: Before: setup 27.49 ps, hold 10.20 ps
    1 shift FF: Before: setup 479.45 ps, hold 3.11 ps
    2 func SS: Before: setup 0.00 ps, hold 22.69 ps
      Setup round 1: 21 setup endpoints under 2 ps
      g_lockup[1].u_lockup/scan_out[2]$_DLATCH_N_/D (0.00 ps): no spine cell to swap for setup
    2 shift SS: Before: setup 164.95 ps, hold 22.17 ps
    [INFO FLW-0937] ECO swap: 0 cells swapped

The 21 endpoints at SS are the partition-boundary scan lockups, which
borrow and so end at 0.0 ps; no path into a partition misses setup flat on
this layout, where the fifth pass had one at -8.76 ps. The slew swap on the
extracted top also found nothing to swap.

``signoff run signoff/fct_top.toml -j 12 --record`` ran from 06:58 to 07:50
(3,115 s in its drc), beside the scan flushes, the reset simulation, the
partition's target scripts and the top's hand-off views::

    OPEN  drc          3 of 4 items passed, 3115 s
        fail rule/M4.W.3: 3350 of 'M4 vertical width may not be an even
        integer multiple of its minimum width' at (7.07, 245.02) in fct_top,
        ... [open: tool: sign-...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN fct_top (not signed off): 27 passed; open: drc; not
    applicable: lock, frozen, antenna, rebuilt, faults, record

The drc item is the ``tool:`` row of ``signoff/pending``; levels now passes,
since the partition is signed off, and both die-area goals are met
(138,281 um2 against 138,900 um2). Setup 0.0 ps at SS in the functional mode
(the borrowing lockups), +27.5 ps at FF and +889 ps at SS in the shift mode;
hold +10.2 ps at FF functional, +3.1 ps at FF shift and +22.2 ps at SS;
IR 1.35% on VDD and 1.40% on VSS (at most 2.5%), 0.39% on VDD_PLL and 0.42%
on VSS_PLL; power 361.9 mW on the workload at TT; port register skew
24.3 ps at SS (at most 47.05 ps); clock slew 54.5 ps at TT; coverage 98.98%
of lines and 98.04% of branches; 27 of 30 and 17 of 20 mutants caught;
31,747 placed cells.

Checks and hand-off
~~~~~~~~~~~~~~~~~~~

=====================  ====================================================
Step                   Result
=====================  ====================================================
fct_port_final         pass, 10,589 s
fct_top_final          pass, 9,302 s
signoff-fct_port       pass, SIGNOFF PASS (2,164 s)
signoff-fct_top        pass as a step, SIGNOFF OPEN on the drc tool row
                       alone (3,157 s)
scan-sim-fct_port      pass, 8 chains, 1,533 shift cycles (128 s)
scan-sim-fct_top       pass, 8 chains, 5,939 shift cycles (404 s)
reset-sim              pass, no unknown, no failure, 26 frames (18 s)
targets-fct_port       pass, utilization 48.16%, SLVT 22.1% (8 s)
fct_top_views          pass, LEF and three Liberty views (195 s)
flat-timing            pass, no violating endpoint in either mode at SS
                       or FF (1,163 s)
clock-report           pass (290 s)
targets-fct_top        pass, SLVT 13.5%, 3 output stages, channels
                       6.432 um, strips 5.508 um, PLL rails 0.39% and
                       0.42%, ``ref_clk`` 11.2 and 12.7 ps, 3,350 of 3,350
                       markers over the register files (36 s)
handoff                pass, 28 views and their manifest (312 s)
=====================  ====================================================

Flat timing with sign-off's extraction of both levels, worst setup, then
hold, in ns::

    FLAT func SS 0.000 0.000 0.023 0.000
    FLAT func FF 0.027 0.000 0.010 0.000
    FLAT shift SS 0.165 0.000 0.022 0.000
    FLAT shift FF 0.479 0.000 0.003 0.000
    CROSS func SS u_port0 into 0.045 0.076

The hand-off folder ``build/handoff`` holds ``fct_top.gds`` (142 MB, the
four partitions merged in; 24 ``fakeregfile_128x64``, 8
``fakeregfile_64x64`` and ``fct_pll`` left as empty cells, listed in
``fct_top_empty_cells.txt``), ``fct_top.lef``, ``fct_top_{slow,typical,
fast}.lib``, ``fct_top.v`` and ``fct_port.v``, SPEF of both levels at the
three corners, ``fct_top.func.sdc`` and ``fct_top.shift.sdc`` resolved,
``fct_pll.lef``, ``fct_pll_{ss,tt,ff}.lib``, ``fct_pll.sv`` and its model,
the partition's LEF and Liberty views and its budgets as
``fct_port.func.sdc`` and ``fct_port.shift.sdc``, with ``manifest.txt``.

The chain ended at 08:15:53Z after 6 h 49 min 19 s, with 13 steps passed
and 0 failed. Release 1.0 is made at commit 689e14b: ``fct_port`` SIGNOFF
PASS, ``fct_top`` SIGNOFF OPEN on the ``tool:`` row of M4.W.3 alone.
