===========
Fifth pass
===========

Both levels built again on a new machine, in one build folder (``build`` a
link to ``/var/cache/toucan/build``), at commit 691b1c1, to try the fix of
the flat setup miss that stopped release 1.0's second attempt
(``release-1.0.rst``). The RTL is that frozen at 330abb4 and the partition's
flow is unchanged since the fourth pass. Eight flow threads; sign-off with 6
threads for the partition.

The fix
-------

The top's flow timed the partitions by their Liberty views and ended at
0.0 ps of setup at SS (the borrowing lockups), while flat timing of both
levels read -7.3 ps on ``core_ready`` into ``u_port0``'s reset register.
Commit 691b1c1 makes two changes:

- ``SETUP_SLACK_MARGIN = 20`` in the top's flow, so that repair after the
  clock tree and after global routing aims 20 ps over zero on the views.
- The top's final ECO (``scripts/top_hold_swap.sh``) also repairs setup
  misses that only flat timing shows: at SS, a spine cell on the data path
  of each endpoint under 2 ps takes the next faster flavour of the same
  cell, never one swapped for hold; with any such swap, hold is timed again
  at FF (and repaired on other cells) and setup again at SS, where it must
  be met without further swaps.

Partition
---------

``make fct_port_final`` ran from 17:49 to 20:22 (about 9,170 s, with a probe
of the top beside it for its first hour, stopped unfinished as its views came
from the placed partition). The partition came out identical to the fourth
pass and release 1.0's second attempt: setup +44.29 ps at SS, hold +6.18 ps
at FF, 61,514 cells, 47.8% routed utilization.

``make signoff-fct_port`` ran beside the top's flow from 20:23 to 21:03::

    SIGNOFF OPEN fct_port (not signed off): 28 passed; open: goals; not
    applicable: frozen, antenna, rebuilt, levels, faults

with the die-area goal alone open (22,776 um2 against 22,700 um2, the row in
``signoff/pending``) and every figure equal to ``runs/signoff.csv`` (its
record check passed, 15 of 15).

Top
---

=================  ======  ==========================================================
Stage              Time    Figures
=================  ======  ==========================================================
synthesis, views,  28 min  24,422 cells; die 440.208 x 314.280 um, 5.022 um edge
floorplan,                 strips, 6.432 um channel; 1,636 slew buffers in 482 nets
placement
clock tree         20 min  setup repair to the margin: 30 endpoints under it, 179
                           cells resized (140 of them to a faster flavour), 3
                           buffers; 1,820 hold buffers, 592 more in the shift mode
global route       11 min  no overflow; 330 slew buffers in 205 nets, 83 hold
                           buffers; setup 0.0 ps (the lockups), hold +14.9 ps
detailed route     73 min  0 violations at the end (9,128 after the first pass)
fill, final        9 min   setup 0.0 ps at SS (the lockups), hold +5.2 ps at FF
report, GDS
=================  ======  ==========================================================

Global routing used the layers as before::

    M2   15.77%   M3   17.97%   M4   11.19%   M5   2.63%   M6   2.63%   M7   0.00%

At global route, with the views, the path that flat timing failed in
release 1.0 now has 22.9 ps of slack into ``u_port0`` (264.7 to 336.8 ps
into the other partitions)::

    Startpoint: u_core_config/core_ready$_SDFFE_PN0P_
    Endpoint: u_port0 (rising edge-triggered flip-flop clocked by core_clk)
      ... nine spine buffers of the net's fan-out tree ...
                            1166.2   data arrival time
                       94.9 1189.1   library setup time
                              22.9   slack (MET)

The only other endpoints under 25 ps are the 24 lockups (0.0 ps, which
borrow) and the top's ``scan_out`` ports (+20.3 to +22.8 ps).

Final ECO
---------

Flat timing of both levels on the flow's own extraction, before any swap,
read in the four sessions of the ECO's first two steps::

    func  FF: setup  +18.74 ps, hold +5.17 ps
    shift FF: setup +467.27 ps, hold +5.17 ps
    shift SS: setup +128.99 ps, hold +18.14 ps
    func  SS: setup   -8.76 ps, hold +18.14 ps

The same endpoint as in release 1.0 failed, ``u_port0/rst_n$_DFF_P_/D``
from ``u_core_config/core_ready``, by 8.76 ps, though the views gave that
path +22.9 ps at global route: the views are about 30 ps optimistic there,
more than the margin. No hold endpoint was under 2 ps at FF, so no hold
swap was made.

The first run of the setup swap chose cells from the clock network for the
lockups' paths (which borrow, at 0.0 ps, and cannot gain): the root clock
mux ``u_clock_reset/u_core_mux/u_mux`` and the partition clock buffers
``partition_clock_driver11015``, ``partition_clock_left11016`` and
``partition_clock_right11017``, because a path's pins run through the
launching clock's network too. The ECO was stopped in its third step, before
it had changed the database, and the script fixed (commit of
``scripts/flat_hold_swap.tcl`` after 691b1c1): the data cells now start at
the path's startpoint. A session of the fixed script on the same top::

    Before: setup -8.76 ps, hold 18.14 ps
    Setup round 1: 25 setup endpoints under 2 ps
      u_port0/rst_n$_DFF_P_/D (-8.76 ps): u_core_config/_2115_ INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L (setup)
    Setup round 2: 24 setup endpoints under 2 ps
    After: setup 0.00 ps, hold 18.14 ps

The 24 endpoints left under 2 ps are the lockups at 0.0 ps, which borrow,
with no spine cell on their data paths.

The ECO ran whole again with the fixed script from 23:17 to 23:42: no hold
swap at FF in either mode, the one setup swap above at SS, hold timed again at
FF in both modes (+5.17 ps, no endpoint under 2 ps) and setup at SS with the
final list (functional 0.00 ps at the lockups, shift +128.99 ps). The slew
swap on the flow's extraction found no pin over 150 ps, so it swapped
nothing; with the slew margin of 35%, the APB register file's long nets that
sign-off read at up to 179.1 ps in the fourth pass are under the limit on the
flow's own extraction. The final list (``build/fct_top/reports/eco_swaps.txt``)::

    u_core_config/_2115_ INVx2_ASAP7_75t_L setup

The routed top and its global-route congestion map are
``runs/fct_top_layout.png`` and ``runs/fct_top_congestion.png``.

Top sign-off and the project's checks
--------------------------------------

``make signoff-fct_top SIGNOFF_FLAGS=--record`` (13 threads) ran from 23:42
to 00:41, with the drc check 3,520 s of it::

    OPEN  drc          3 of 4 items passed, 3520 s
            fail rule/M4.W.3: 3672 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    OPEN  levels       0 of 1 items passed, 0 s
            fail fct_port: build/signoff/fct_port/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN fct_top (not signed off): 27 passed; open: drc, levels; not
    applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's figures to ``runs/signoff.csv``.

============  =======  ======================================================
Check         Result   Figures
============  =======  ======================================================
slack         pass     setup 0.0 ps at SS and TT in the functional mode (the
                       lockups, which borrow), +17.2 ps at FF; shift setup
                       +149.7 ps at SS; hold +5.2 ps (functional) and +4.5 ps
                       (shift) at FF, +18.1 ps at SS
electrical    pass     no pin over the slew, capacitance or fanout limits in
                       either mode at any corner; ``u_pll/ref_clk`` 12.7 ps
                       at SS (limit 25 ps)
clocks        pass     port skew of ``core_clk`` 39.2 ps (limit 47.1 ps),
                       clock slew 43.4 ps (limit 60 ps)
ir            pass     VDD 1.37%, VSS 1.41% (9.9 mV), ``VDD_PLL`` 0.39%,
                       ``VSS_PLL`` 0.42%, the PLL at its Liberty's 6 mW
power         pass     362.2 mW at TT on the workload run, 353.6 mW of it in
                       the four partitions and the PLL
coverage      pass     98.98% of lines, 98.04% of branches
mutants       pass     27 of 30, control 17 of 20
bench         pass     12 runs, ``client_gbps`` 112.2
routing       pass     0 router violations, 300,832 um of signal wire
drc           open     3,672 markers of M4.W.3, the tool's row in
                       ``signoff/pending``
levels        open     the partition's verdict is OPEN (its die-area goal)
============  =======  ======================================================

Beside it and after it, on the same databases:

=========================  ======  ================================================
Step                       Result  Figures
=========================  ======  ================================================
scan-sim-fct_top           pass    8 chains of 5,676 to 5,683 cells, 5,939 shift
                                   cycles (495 s)
reset-sim                  pass    no unknown, no failure, 26 frames (27 s)
fct_top_views              pass    LEF and Liberty at SS, TT and FF (259 s)
clock-report               pass    partition registers 68.4 ps of skew at SS,
                                   38.8 to 43.6 ps after the spine's mean
flat-timing                pass    see below: all four sessions met; the
                                   comparison failed first, as it ran before
                                   sign-off had written its report, and passed
                                   when ``scripts/flat_compare.py`` ran again
targets-fct_top            pass    SLVT 13.8%, 3 register stages for every
                                   partition, channels 6.432 um, lane strips
                                   5.022 um, PLL rails 0.39% and 0.42%,
                                   ``ref_clk`` 11.1 and 12.7 ps, all 3,672 drc
                                   markers over the partitions' register files
                                   (the first run failed only because sign-off's
                                   drc had not yet written its markers)
handoff                    pass    28 views and their manifest in
                                   ``build/handoff``; the merged GDS leaves
                                   fakeregfile_128x64 (24), fakeregfile_64x64
                                   (8) and fct_pll (1) as named empty cells
                                   (322 s)
=========================  ======  ================================================

Flat timing of both levels on sign-off's extraction (``make flat-timing``),
worst slack in ns::

    mode   corner  setup flat  setup top    diff  hold flat  hold top    diff
    func   SS           0.000      0.000   0.000      0.018     0.018  -0.000
    func   FF           0.019      0.017   0.002      0.005     0.005  -0.000
    shift  SS           0.129      0.150  -0.021      0.018     0.018  -0.000
    shift  FF           0.467      0.476  -0.009      0.005     0.004   0.001

No endpoint violates in any session. Into ``u_port0`` at SS the worst setup
slack is +3 ps (the reset register after the swap), into the other
partitions +31 to +34 ps.

What this pass leaves open: it is not release 1.0, which is one
``make signoff`` from a clean checkout of one commit; the fixes of this pass
(691b1c1 and 9dcca0e) have run here only in stages, with the ECO stopped and
run again once.
