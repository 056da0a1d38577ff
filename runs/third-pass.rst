============
Third pass
============

Both levels were built again by ``make signoff`` from an empty build folder,
with the frozen RTL of commit f51c014 (each register-file read enable written
once, for the RTL check of design review DR-26) and one flow change: slew
repair before routing aims 15% under the 150 ps limit (``SLEW_MARGIN`` in the
partition's settings). The partition's threshold swap now ends
``fct_port_final``, and ``signoff run`` was started with ``--record`` on both
levels. The run started at commit ba7ab33. The slew margin (commit a4eb6a6)
was in place before the partition's floorplan stage, and the top's bump list
for the new die (commit bffd0fe, the same list that this run's floorplan
wrote) before the top's sign-off. Eight flow threads, on a machine shared
with CI runs during the partition's placement and routing.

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

Top stages
----------

The top was built on the views of this partition, one corner per session.
The following table gives each stage's figures from the flow's summaries.
Setup is at SS and hold at FF. The setup endpoints at 0.0 ps are the
partition lockups, which borrow from their open phase.

=================  ========  ==========  ==============================================
Stage              Time      Setup WNS   Other
=================  ========  ==========  ==============================================
synthesis          2 min     n/a         24,422 cells, 4,635 flops
placement          16 min    n/a         scan stitched behind the RTL lockups
clock tree         13 min    n/a         1,916 hold buffers
shift hold repair  1 min     n/a         525 hold buffers, shift hold -28.3 -> +14.8 ps
global route       8.9 min   0.0 ps      no overflow, 76 slew and 60 hold buffers
=================  ========  ==========  ==============================================

Global routing used under a fifth of M2 and M3 and almost nothing above M6::

    M2   14.30%   M3   16.47%   M4   10.86%   M5   2.83%   M6   2.79%   M7   0.01%

Top clock tree
--------------

``make clock-report`` read both routed netlists with sign-off's SS and FF
extraction and gives the arrival of ``core_clk`` from the PLL's ``clk_out``
at the port registers of each group in the functional mode (ps)::

    group     regs   SS min  SS max  SS mean  SS skew   FF min  FF max  FF mean  FF skew
    u_port0    447    465.0   530.5    517.9     65.5    275.9   321.6    312.6     45.7
    u_port1    447    466.5   532.0    519.4     65.5    277.3   323.0    314.0     45.7
    u_port2    447    469.6   535.1    522.5     65.5    277.8   323.6    314.6     45.7
    u_port3    447    469.7   535.2    522.6     65.5    277.9   323.7    314.7     45.7
    spine     1875    202.2   566.2    494.9    364.0    121.7   329.5    297.7    207.9

The partitions' mean lies 23.0 to 27.8 ps after the spine's at SS and 14.9
to 16.9 ps after it at FF, against 3.6 to 9.3 ps and 7.2 to 10.2 ps in the
second pass. As there, both ends of the spine's spread are the scan lockup
latches.

Scan and reset
--------------

The top's scan flush passes through all eight chains, of 5,655 to 5,665
flops, in 5,921 shift cycles (``make scan-sim-fct_top``, 7 minutes). The
four-state reset simulation of the whole top (``make reset-sim``) ends with
no unknown control output and no failure over 26 frames.

Flat timing
-----------

``make flat-timing`` read both routed netlists with sign-off's SS and FF
extraction of each level, four sessions side by side (15 minutes). Its worst
slacks are given below (ns)::

    mode   corner  setup flat  hold flat  violating setup/hold
    func   SS           0.000      0.023  0/0
    func   FF           0.041      0.004  0/0
    shift  SS           0.122      0.023  0/0
    shift  FF           0.455     -0.000  0/2

The functional setup slack of 0.000 is that of the lockups, which borrow.
Two hold endpoints miss in the shift mode at FF, by 0.19 and 0.15 ps. Both
are the lane-lock ``word_valid`` register of lane 0 in ``u_port2`` and
``u_port3``, reached from the ``client2_valid[0]`` and ``client3_valid[0]``
inputs with ``test_clk`` at both ends::

    u_port2/u_front/g_lane[0].u_lane_lock/word_valid$_DFF_P_/D  442.40  442.22  -0.19 (VIOLATED)
    u_port3/u_front/g_lane[0].u_lane_lock/word_valid$_DFF_P_/D  442.50  442.34  -0.15 (VIOLATED)

Sign-off's slack check of the top, which times the partitions by their
Liberty views, passes these paths. The flat path runs through the input's
hold buffer in the partition (``u_port2/hold13476``, 47.7 ps) and is captured
through the partition's own clock tree. Where the 0.2 ps between the two
analyses comes from has not been traced. The miss is listed in the pending
list. A hold buffer on
these two inputs at the top (``make fct_top_eco``) was not run in this pass.

Top sign-off
------------

``signoff run signoff/fct_top.toml --record -j 12`` was started on this layout
on 2026-12-21 at 17:42, with the partitions timed by their Liberty views. By
the time these files were committed, 26 checks had passed and drc was still
running, so the run has no verdict and wrote no figures to
``runs/signoff.csv``. The following table gives each check's result.

============  =======  ======================================================
Check         Result   Figures
============  =======  ======================================================
lock          pass
placement     pass
size          pass
design        pass
structure     pass
parasitics    pass
electrical    pass     19 of 19
slack         pass     setup met at SS and FF in both modes, 0.0 ps only at
                       the lockups, which borrow; hold +3.7 ps at FF and
                       +23.3 ps at SS in both modes
corners       pass
crossings     pass     15 of 15
grid          pass
bench         pass     17 of 17
gatesim       pass
macros        pass
clocks        pass
constrained   pass
exceptions    pass
sdc           pass
equiv         pass
power         pass
coverage      pass
routing       pass
rtl           pass     6 of 6
ir            pass     VDD 10.9 mV (1.56%), VSS 11.0 mV (1.57%) against 2.5%
mutants       pass
lvs           pass
drc           running  70 windows finished after 20 minutes, every one
                       with M4.W.3 markers
============  =======  ======================================================

The finished windows show that the tool still reports rule M4.W.3 where
the partition grid's supply vias meet the M4 pins of the register files
nested in the partitions, as in the second pass. That row stays in the
pending list as the tool's. ``scripts/nested_macro_markers.py`` needs the
finished run's marker list and was not run on this layout. The top's ``levels``
and ``record`` checks come after drc and were not reached.

The project's own checks on the same layout give the following figures.

=====================================  =============================================
Check                                  Result
=====================================  =============================================
PLL rails (``make targets-fct_top``)   0.78% ``VDD_PLL``, 0.84% ``VSS_PLL`` against 2%
SLVT share                             13.2% top (31,031 cells), 22.3% partition
Output latency                         3 stages for every partition
Channels, lane strips                  6.432 um, 6.480 um
Scan flush, top and partition          pass, 5,921 and 1,528 shift cycles
Reset simulation                       pass, no unknown control output
Flat timing                            2 hold misses of 0.2 ps at FF in the shift
                                       mode, see above
Clock report                           partition means 23.0 to 27.8 ps after the
                                       spine's at SS
=====================================  =============================================

Not run on this layout: the ``ref_clk`` transition at the PLL, which was
read with OpenSTA by hand in the second pass and has no script yet, and the
top's LEF abstract and Liberty views, which have no target yet.
