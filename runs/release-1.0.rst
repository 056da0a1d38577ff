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
