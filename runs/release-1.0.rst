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
