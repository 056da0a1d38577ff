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
