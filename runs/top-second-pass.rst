==================
Top second pass
==================

The top was built again from synthesis to GDS on views of the second pass's
routed partition (``runs/partition-second-pass.rst``, before its ECO), with
the partition-boundary lockups in the RTL (commit e82ba55), the denser mesh
over the partitions and the clock tree kept on the spine's registers (commit
0c04731). The final report's hook then renamed 14 nets that shared a buffer's
name (commit e885866).

Stages
------

The following table gives each stage's figures from the flow's summaries.
Setup is at SS and hold at FF. The 24 setup endpoints at 0.0 ps are the
partition lockups, which borrow from their open phase.

=================  ========  ==========  ==============================================
Stage              Time      Setup WNS   Other
=================  ========  ==========  ==============================================
synthesis          1 min     n/a         24,422 cells, 4,635 flops, 32 RTL lockups
placement          8 min     n/a         scan stitched behind the RTL lockups
clock tree         7.1 min   0.0 ps      1,838 hold cells, hold +14.8 ps
shift hold repair  1 min     n/a         514 hold cells, shift hold -39.1 -> +15.0 ps
global route       4.1 min   0.0 ps      no overflow, 36 slew and 98 hold buffers
detailed route     34 min    n/a         0 violations
final report       4.4 min   0.0 ps      hold +7.8 ps, no slew miss
=================  ========  ==========  ==============================================

Global routing used under a fifth of M2 and M3 and almost nothing above M6::

    M2   14.26%   M3   16.27%   M4   10.64%   M5   3.22%   M6   3.83%   M7   0.04%

At the tree the partitions' registers sat 11.3 ps ahead of the spine's at SS
and 6.1 ps at FF. The spine's own clock arrivals in the final report are
shown below (ps)::

    spine registers              slow     546.1   212.5   578.5   366.0
    partition core_clk pins      slow     166.2   163.5   168.1     4.6
    spine registers              fast     285.6   110.7   311.2   200.5
    partition core_clk pins      fast      84.2    82.8    85.1     2.3

The project's target scripts on ``6_final.odb`` give 30,895 cells with an
SLVT share of 13.3%, three register stages from every partition's output to
the framer pins, channels of 6.456 um and lane strips of 5.940 um.

Net names
---------

The tree hooks name their buffers and the nets those drive alike
(``clock_far_0`` to ``clock_far_10``, ``lockup_clock_u_port1`` to ``_3``).
Verilator rejects such a netlist, so the top's scan flush did not build. The
final report's hook now gives those nets a ``_net`` suffix, and the final
report and GDS were written again from the routed database.

Clock tree
----------

``make clock-report`` read both routed netlists with sign-off's SS and FF
extraction and gives the arrival of ``core_clk`` from the PLL's ``clk_out``
at the port registers of each group in the functional mode (ps)::

    group     regs   SS min  SS max  SS mean  SS skew   FF min  FF max  FF mean  FF skew
    u_port0    448    467.2   522.0    512.3     54.8    282.1   321.9    313.5     39.8
    u_port1    448    469.1   523.9    514.2     54.8    283.8   323.6    315.2     39.8
    u_port2    448    472.8   527.6    517.9     54.8    285.0   324.8    316.4     39.8
    u_port3    448    473.0   527.8    518.1     54.8    285.2   324.9    316.5     39.8
    spine     1875    206.2   593.2    508.8    387.0    125.5   333.5    306.3    208.1

The partitions' mean lies 3.6 to 9.3 ps after the spine's at SS and 7.2 to
10.2 ps after it at FF. Both ends of the spine's spread are the 32 scan
lockup latches, and its other 1,843 port registers lie between 484.1 and
540.5 ps at SS and between 292.9 and 333.5 ps at FF. The report does not
give the arrival at the ``core_clk_out`` pin.

Sign-off
--------

``signoff run signoff/fct_top.toml`` was run whole on this layout on
2026-12-21, with the partitions timed by their Liberty views. The following
table gives each check's result.

============  =======  ======================================================
Check         Result   Figures
============  =======  ======================================================
lock          pass
placement     pass
size          pass
structure     pass     48 latches listed
design        pass
crossings     pass
parasitics    pass
electrical    FAIL *   worst slew 141.0 ps at SS against 150 ps
slack         FAIL *   setup +26.7 ps func and +141.9 ps shift at SS, 0.0 ps
                       at the 24 lockups, which borrow, hold +7.8 ps func
                       and +7.4 ps shift at FF
corners       pass
grid          pass
power         pass     376.3 mW
bench         pass
clocks        FAIL *   clock slew within 60 ps at TT
constrained   pass
exceptions    pass
sdc           pass
coverage      pass
macros        pass
lvs           pass
routing       pass
equiv         FAIL *
ir            FAIL *   VDD 1.56%, VSS 1.58% against 2.5%
gatesim       FAIL *
rtl           FAIL *
mutants       pass
drc           FAIL     M4.W.3, 2,512 markers, on 304 of 1,518 windows
============  =======  ======================================================

Each check marked * passed every item but one, the row that it still had in
the pending list. Those rows were written for the first routed top, nothing
fails under them on this layout, and sign-off fails such a row. Once they
were taken out, ``signoff run signoff/fct_top.toml --only
electrical,slack,clocks,equiv,ir,gatesim,rtl`` on the same layout passed all
seven (7 of 7, 2026-12-21).

The DRC failure is of another kind. Rule M4.W.3 (an M4 vertical width must not be an
even multiple of the minimum width) has 2,512 markers, each an edge of
0.096 um, and every one lies inside a partition's footprint, none in the
spine or the lane strips. The first of them are these::

    M4.W.3 440.916 68.448 440.916 68.544
    M4.W.3 441.78 68.448 441.78 68.544
    M4.W.3 441.996 68.448 441.996 68.544

Every marker lies over a register file inside a partition, where the supply
vias of the partition's grid land on the file's M4 pins
(``scripts/nested_macro_markers.py``, 2,512 of 2,512). The register files
have no layout. Sign-off's drc of the partition takes them as their LEF pins,
which join those vias, and passes; its drc of the top takes only the top's own
black box, the PLL, so there the vias' M4 shapes stand alone at 0.096 um,
four times the minimum width. The pending list keeps the row as the tool's,
with the script in ``make targets-fct_top`` standing in. The run's summary
line reads::

    SIGNOFF FAIL fct_top (not signed off): 20 passed; failed: gatesim, equiv,
    rtl, ir, drc, slack, clocks, electrical; open: levels, record

The open row ``levels`` follows from the partition's own sign-off, which is
not PASS, and ``record`` from the missing record of sign-off figures.

The project's own checks on the same layout give the following figures.

=====================================  =============================================
Check                                  Result
=====================================  =============================================
PLL rails (``make targets-fct_top``)   0.78% ``VDD_PLL``, 0.84% ``VSS_PLL`` against 2%
SLVT share                             13.3% top, 21.8% partition, against 32%
Output latency                         3 stages for every partition
Channels, lane strips                  6.456 um, 5.940 um
Scan flush, top                        pass, 8 chains of 5,656 to 5,663 flops,
                                       5,919 shift cycles
Scan flush, partition                  pass, 1,528 shift cycles
Flat timing (``make flat-timing``)     no violating endpoint in either mode at SS
                                       or FF, hold +3 ps at FF in both modes
``ref_clk`` transition at ``u_pll``    11.1 ps rising, 12.7 ps falling at SS,
                                       against 25 ps
=====================================  =============================================

The PLL rails are analysed at 12 mW, twice the PLL's estimate, because
sign-off adds the macro power to the leakage of the PLL's typical view. The
``ref_clk`` transition was read with OpenSTA (``slew_max_rise`` and
``slew_max_fall`` on ``u_pll/ref_clk``) on sign-off's SS extraction. Each top
chain holds four partition segments of 1,271 or 1,272 flops and a spine
segment of 572 to 575, with six lockups, four of them in the RTL
(``g_lockup[p].u_lockup``) and two added by the stitch.

The flat run read both routed netlists with sign-off's SS and FF
extraction of each level. Its worst slacks beside the top's sign-off, which
times the partitions by their Liberty views, are given below (ns)::

    mode   corner  setup flat  setup top   hold flat  hold top
    func   SS           0.000      0.000       0.024     0.024
    func   FF           0.000      0.000       0.003     0.008
    shift  SS           0.148      0.142       0.019     0.024
    shift  FF           0.467      0.463       0.003     0.007

The functional setup slack of 0.000 is that of the lockups, which borrow.
Not run on this layout: the top's LEF abstract and Liberty views, which have
no target yet.
