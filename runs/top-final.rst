=====================================
Top after its hold swap, and sign-off
=====================================

The top of the third pass (``third-pass.rst``) was taken on from its routed
database, with the routed partition of that pass and the frozen RTL of commit
f51c014. Three things were added, from commit 05e7af9 on: a threshold-swap
ECO that closes the flat hold misses, a script for the reference clock's
transition at the PLL, and the top's hand-off views. Then sign-off ran whole
on the top with ``--record``, on 12 cores, on 2026-12-21 from 19:42 to 20:40,
and the project's own checks followed.

Hold swap
---------

``make fct_top_eco`` is now the last step of ``fct_top_final``. It times
both levels flat (``scripts/top_hold_swap.sh``, with the flow's own final
netlists and extraction). The fast corner runs in both modes side by side,
and each hold endpoint under 2 ps gets the first spine cell on its data path
swapped to the next slower flavour of the same cell. The merged list is then
timed at SS in both modes, where setup must not get worse. The list found in
the shift mode was::

    u_port2/u_front/g_lane[0].u_lane_lock/word_valid  -0.19 ps  input413  BUFx2_ASAP7_75t_L -> _R
    u_port3/u_front/g_lane[0].u_lane_lock/word_valid  -0.15 ps  input545  BUFx2_ASAP7_75t_L -> _R
    u_port1/u_front/g_lane[0].u_lane_lock/word_valid  +0.38 ps  input281  BUFx2_ASAP7_75t_L -> _R
    u_port0/u_front/g_lane[0].u_lane_lock/word_valid  +1.89 ps  input149  BUFx2_ASAP7_75t_L -> _R

The functional mode had no endpoint under 2 ps (worst +3.73 ps). The four
cells are the top's input buffers of ``client0_valid[0]`` to
``client3_valid[0]``. ``flow/fct_top/eco_swap.tcl`` swapped their masters
in the routed database, and the GDS was written again. The wires stayed as
they were. The whole stage took 15 minutes. Its stamp holds the checksums of
both levels' final databases and of its scripts, so a second ``make
fct_top_final`` does nothing.

Top sign-off
------------

``signoff run signoff/fct_top.toml -j 12 --record`` ended::

    SIGNOFF OPEN fct_top (not signed off): 28 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, faults, record

It wrote its 14 main figures to ``runs/signoff.csv``. The following table
gives its figures, with the partitions timed by their Liberty views.

============  =======  ======================================================
Check         Result   Figures
============  =======  ======================================================
slack         pass     setup met at SS and TT in the functional mode, 0.0 ps
                       only at the lockups, which borrow; +39.9 ps at FF;
                       shift setup +129.7 ps at SS; hold +3.7 ps at FF and
                       +23.3 ps at SS in both modes
electrical    pass     worst slew 140.5 ps at SS (limit 150 ps), ``u_pll/ref_clk``
                       8.4 ps at TT (limit 25 ps), fanout 32 of 32
clocks        pass     port skew of ``core_clk`` 13.2 ps at SS (limit 47.1 ps),
                       clock slew 31.9 ps at TT (limit 60 ps)
ir            pass     VDD 10.9 mV (1.56%), VSS 11.0 mV (1.57%),
                       ``VDD_PLL`` 0.78%, ``VSS_PLL`` 0.84%, against 2.5%
power         pass     377.1 mW at TT on the workload run, 367.7 mW of it in
                       the four partitions and the PLL
coverage      pass     99.06% of lines, 98.40% of branches
mutants       pass     28 of 30, control 17 of 20
bench         pass     12 runs, ``client_gbps`` 112.2
gatesim       pass     24 of 24, synthesized and final netlists
levels        pass     the partition's sign-off says PASS
lvs, equiv    pass
rtl           pass     6 of 6
drc           open     2,519 markers of M4.W.3 on 304 of 1,518 windows,
                       the tool's row in ``signoff/pending``
============  =======  ======================================================

The other checks, lock, placement, size, structure, design, parasitics,
corners, crossings, grid, macros, constrained, exceptions, sdc, routing and
goals, passed as well. The drc check reports 3,398 s of the run's 58 minutes.

The drc markers are those of the second and third passes. Every one of the
2,519 lies over a register file inside a partition
(``scripts/nested_macro_markers.py`` in ``make targets-fct_top``), where the
partition grid's supply vias land on the file's M4 pins. Sign-off's drc of
the top takes only the PLL as a black box with LEF pins, and the register
files have no layout. Before this run, a trial run of drc alone gave the
register files their LEF in the top's ``[[macro]]`` entries. The first 40 of
its window layouts were the same, shape for shape, as those of the third
pass, so that trial was stopped and the entries were not kept. The
partition's own drc, which adds those pins, passes.

Flat timing
-----------

``make flat-timing`` then read both routed netlists with sign-off's SS and FF
extraction of each level. Four sessions ran, two at a time, in 21 minutes on
a shared machine. ``scripts/flat_compare.py`` sets them beside the top's
sign-off (ns)::

    mode   corner  setup flat  setup top    diff  hold flat  hold top    diff  violating
    func   SS           0.000      0.000   0.000      0.023     0.023  -0.000        0/0
    func   FF           0.041      0.040   0.001      0.004     0.004   0.000        0/0
    shift  SS           0.122      0.130  -0.008      0.023     0.023  -0.000        0/0
    shift  FF           0.455      0.457  -0.002      0.002     0.004  -0.002        0/0

No endpoint violates in either mode or corner. The worst flat hold in the
shift mode at FF is now +2.06 ps, at the same ``u_port2`` lane-lock register
that missed by 0.19 ps before the swap.

Project checks
--------------

The project's own checks on the final top give the following figures.

=====================================  =============================================
Check                                  Result
=====================================  =============================================
``ref_clk`` transition at ``u_pll``    11.2 ps rising, 12.7 ps falling at SS against
                                       25 ps (``scripts/ref_clk_transition.tcl`` on
                                       sign-off's SS extraction)
PLL rails                              0.78% ``VDD_PLL``, 0.84% ``VSS_PLL`` against 2%
SLVT share                             13.2% top, 22.3% partition, against 32%
Output latency                         3 stages for every partition, against 4
Channels, lane strips                  6.432 um, 6.480 um
DRC markers off the register files     0 of 2,519
Partition utilization                  45.3% routed, against 48%
Scan flush                             pass on both levels, 5,921 and 1,528 shift
                                       cycles
Reset simulation                       pass, no unknown control output
Clock report                           partition means 23.0 to 27.8 ps after the
                                       spine's at SS, as in the third pass
Hand-off views                         ``fct_top.lef`` and a Liberty view for each
                                       corner (``make fct_top_views``)
=====================================  =============================================

Every check in this table was run on the final top, after the swap. The
clock report gives the same figures as in the third pass, since the swap
touches no clock net.

The top's Liberty views carry arcs for the APB and reference clock ports
only. The client and framer ports are timed against ``core_clk``, which
starts at the PLL inside the block, so ``write_timing_model`` gives them pin
capacitance and no arc. Their budgets against ``core_clk_out`` stand in the
integration notes.
