============
Third pass
============

Both levels were built again by ``make signoff`` from an empty build folder,
with the frozen RTL of commit f51c014 (each register-file read enable written
once, for the RTL check of design review DR-26) and one flow change: slew
repair before routing aims 15% under the 150 ps limit (``SLEW_MARGIN`` in the
partition's settings). The partition's threshold swap now ends
``fct_port_final``, and ``signoff run`` was started with ``--record`` on both
levels. Eight flow threads on a machine shared, during placement and routing
of the partition, with two CI runs.

Partition stages
----------------

The following table gives each stage's figures from the flow's reports, with
setup at SS and hold at FF.

=================  ========  ==========  ==============================================
Stage              Time      Setup WNS   Other
=================  ========  ==========  ==============================================
synthesis          5 min     n/a         54,089 cells, 10,171 flops
placement          24 min    n/a         41.2% utilization, 21 slew buffers
clock tree         7.5 min   n/a         1,312 hold buffers
global route       12.4 min  +30.4 ps    no overflow, 126 slew and 131 hold buffers
detailed route     123 min   n/a         0 violations after the last pass
final report       8.2 min   +48.5 ps    hold +6.8 ps, no slew miss
=================  ========  ==========  ==============================================

Global routing used under half of M2 and M3, as in the earlier passes::

    M2   43.28%   M3   46.26%   M4   19.39%   M5   19.29%   M6   3.42%

With the margin, placement found 11 nets over the tighter target and global
routing 55, against none at the limit itself, and the final report shows no
pin over 150 ps (worst slack +5.4 ps). The build of the same RTL without the
margin had ended its final report with slew misses on three nets, two of
which the threshold swap mended and one, at ``scan_out[5]`` (165.6 ps), whose
driver has no faster flavour. With nothing over the limit, the swap found no
net to change in this pass. Detailed routing took 123 minutes against 60 in
the second pass, most of it while the CI runs shared the machine.

Routed, the partition holds 61,427 cells of 9,336.4 um2 in a core of
23,181.9 um2 less 2,586.2 um2 of register files and halos, which is 45.3%
against the 48% ceiling (``scripts/utilization.py`` on ``6_final.odb``).

Partition sign-off
------------------

``signoff run signoff/fct_port.toml --record`` ran whole on this layout on
2026-12-21 and ended::

    SIGNOFF PASS fct_port: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

It wrote the run's 13 main figures to ``runs/signoff.csv``. The following
table compares the main figures with the second pass.

======================  ==================  ==================
Figure                  Second pass         Third pass
======================  ==================  ==================
Setup, SS               +35.2 ps            +43.1 ps
Hold, FF, both modes    +3.4 ps             +6.8 ps
Worst slew, SS          188.3 ps (7 over)   144.6 ps at scan_out[4]
IR drop, VDD / VSS      0.32% / 0.33%       0.36% / 0.30%
Clock latency, SS       355 ps              356 ps
Clock skew              91.4 ps             71.7 ps
Power                   88.7 mW             88.9 mW
Gate-level simulation   all 24 runs pass    all 24 runs pass
RTL check               507 registers       pass, 7 of 7
Mutants                 28 of 30, 16 of 20  28 of 30, 16 of 20
Coverage, lines         98.79%              98.76%
Coverage, branches      98.31%              98.26%
======================  ==================  ==================

The worst setup path runs from the ``lane_valid[3]`` input to its lane-lock
register, and the worst hold path, at +6.8 ps, from a lane-lock register to
the scan input of the gearbox's output register. Paths that touch the
register files remain estimates, because their timing views are typical only.
The skew at the partition's 447 port registers is 36.0 ps at SS, against
sign-off's 47.1 ps.

The project's own scripts on the same database give 22.3% SLVT cells
(13,677 of 61,427) and 45.3% routed utilization. At exactly 48% the core would
be 145.84 x 151.10 um and the partition 148.00 x 153.26 um
(``scripts/utilization.py``). The scan flush passes through all eight
chains of 1,271 or 1,272 flops in 1,528 shift cycles.
