==========
Sixth pass
==========

The sixth pass checked three corrections to release 1.0 before the next
release: hand-off views that carry the SDC's derates, PLL lock constraints
that the timer applies, and the framer's real frame timing in the
testbench. It is not a release. The partition was built by ``make
fct_port_final`` from a clean clone of 15d8402 (release 1.0's flow) with an
empty build folder, from 15:45Z on 2026-12-23. The clone was then moved to
cad62d6, and ``make signoff`` built the top on it from 17:31Z, with the
partition up to date. The top's views and the hand-off were made again at
3e02819, after the faults found below.

Partition
---------

The partition's flow and RTL are those of release 1.0 and the thread count
is fixed, so it came out figure for figure as release 1.0's: 61,865 cells,
48.16% routed, no detailed-route violation, and sign-off PASS with setup
+57.0 ps at SS and hold +10.9 ps at FF. Detailed routing took 61 minutes on
this machine, against 110 minutes in release 1.0.

Views without derates
---------------------

An STA session on the clocked partition (placement parasitics) wrote one
view with the SDC's 5% derates and one without, and timed ``core_rst_n``
into the reset register itself::

    with derates     setup slack 992.74 ps, hold slack -186.82 ps
    without derates  setup slack 1024.29 ps, hold slack -157.42 ps
    both views       setup_rising fall -83.28987, hold_rising rise 157.42053

Both views are identical and equal the timing without derates, so
``write_timing_model`` leaves out every derate, of the data path and of the
clock path. The setup arc was 31.6 ps and the hold arc 29.4 ps optimistic.
Each clock-to-output table holds one figure, and the partition's earliest
path to ``odu_valid`` at a given load is 13% shorter than its latest, while
the reading level's derates spread them by 10%.

``flow/common/view_arcs.tcl`` now writes every setup and hold arc again from
the session's derated timing, and every clock-to-output entry as the latest
derated path over the late factor, at each load and halfway between, for an
early factor of 0.85 that the top's SDC gives the partition's views. Two
faults were found on the way. Each output pin's table is read at the outside
load plus the pin's capacitance, the partition's own wire of up to 7.7 fF,
so the entries are timed with that much less outside; without it the tables
were up to 6.3 ps optimistic. Straight lines between table loads fell up to
0.8 ps short of the curve, so the entries are raised at the halfway loads.

``scripts/view_compare.py`` times every arc pin of a view from or to its
clock's edge, once flat with the view's own SDC and once in a wrapper around
the view. On the clocked partition::

    view of release 1.0's method  view-compare: FAIL: 640 arcs of the views are optimistic against flat timing
    rewritten view                view-compare: PASS: no arc of the views is optimistic against flat timing

On the routed partition the view writer reported::

    fct_port_slow.lib: 374 setup and hold arcs derated, largest increase 147.7 ps
    fct_port_slow.lib: 266 clock-to-output arcs derated for factors 0.850 and 1.050; early factor allowed 0.885
    fct_port_fast.lib: 266 clock-to-output arcs derated for factors 0.850 and 1.050; early factor allowed 0.891

and the comparison passed at all three corners with the flow's extraction
and with sign-off's.

Top
---

``fct_top_final`` took 6,374 s. It timed the partitions by the new views.

=================  ============================================================
Stage              Figures
=================  ============================================================
clock tree         1,891 hold buffers, 784 more in the shift mode
global route       no overflow (M2 15.80%, M3 17.56%), 105 hold buffers;
                   setup 0.0 ps (the lockups), hold +15.0 ps
detailed route     47 minutes, no violation
final              setup 0.0 ps at SS (the lockups), hold +5.3 ps at FF
final ECO          no swap in any of the four flat sessions
=================  ============================================================

The final ECO's flat sessions found nothing to repair, so the top's flow
closes without the flat swap::

    1 func FF: Before: setup 26.61 ps, hold 5.35 ps
    1 shift FF: Before: setup 493.72 ps, hold 5.35 ps
    2 shift SS: Before: setup 183.73 ps, hold 17.01 ps
    2 func SS: Before: setup 0.00 ps, hold 17.01 ps

The top's flow reads hold +5.3 ps at FF on the views and flat timing reads
+5.35 ps. Release 1.0's views read +10.2 ps where flat timing read +3.1 ps.

``signoff run signoff/fct_top.toml -j 12`` (2,322 s) gave SIGNOFF FAIL: 27
passed, open drc (the M4.W.3 ``tool:`` row, 3,700 markers, all over the
register files of the partitions by ``make targets-fct_top``), failed record. The record fails
because the run was made without ``--record`` and two figures of
``runs/signoff.csv``, from release 1.0, changed with the SDC: exceptions 21
against 25 and excepted endpoints 1,198 against 1,208. Setup 0.0 ps (the
lockups), hold +5.3 ps, IR 1.35% and 1.40%, PLL 0.39%, power 362.0 mW, port
register skew 20.8 ps, worst slew 143.4 ps at ``prdata[16]``. Flat timing
met both modes at SS and FF with no violating endpoint (setup 0.000 ps at
the lockups, hold +5 ps at FF).

No stage of the top warned STA-1554, and every stage's flow checks passed.

Faults of the top's views
-------------------------

The first ``fct_top_views`` failed in the view writer, which stops on any
arc it cannot read::

    fct_top_slow.lib: 82 of 85 setup and hold groups could be read

The top's APB pins have arcs to both ``pclk`` and ``ref_clk``, and some
checks have a rising edge only. Three further faults followed and were fixed
in turn: the SDC's budgets name a reference register, and sign-off's SDC
library refuses to replace such a delay with one against another clock, so
the top's view SDC leaves the port delays out; the reset ports run under a
maximum delay of their own, which has no capturing clock, so those three arc
edges keep the model's figure and the writer lists them; and the forwarded
clock ``core_clk_out`` has arcs to itself, which are left as written and not
compared. The views were then written (3e02819)::

    fct_top_slow.lib: 85 setup and hold arcs derated, largest increase 64.7 ps
    fct_top_slow.lib: 3 arc edges under a maximum delay kept as written
    fct_top_slow.lib: 34 clock-to-output arcs derated for factors 0.850 and 1.050; early factor allowed 0.902

The comparison of both levels' views at all three corners, on the routed
databases with sign-off's extraction (``scripts/view_compare.py`` at
585be50 on the files of the hand-off folder, 4 min 38 s on six sessions),
passed. Its table has 222 rows, of which a few follow. A positive
difference is the view's margin over flat timing::

    fct_port_slow.lib  slow  core_rst_n      setup (core_clk)                 25.8   25.8  -0.0
    fct_port_slow.lib  slow  odu_data (128)  clock to output, min (core_clk)  365.8  391.8  +26.0
    fct_port_fast.lib  fast  lane_data (128) hold (core_clk)                  105.6  105.6  -0.0
    fct_top_slow.lib   slow  paddr (10)      setup (pclk)                     374.3  374.3  -0.0
    fct_top_slow.lib   slow  prdata (32)     clock to output, min (pclk)      505.5  545.4  +39.9
    view-compare: PASS: no arc of the views is optimistic against flat timing

The reset ports ``core_rst_n`` and ``presetn`` of the top, whose paths run
under a maximum delay of their own, are not compared (6 checks a corner).
The first comparison on the top stopped at the typical corner, which the
flat sessions did not accept, and then counted ``presetn``'s maximum delay
against the APB period; both were fixed (315d2c0 and 585be50).
``make handoff`` was then run again at 585be50 and passed in 649 s, with
29 views and the comparison's table among them.

PLL lock
--------

Release 1.0's top SDCs, read by the new flow check on CI's top floorplan,
fail it::

    FAIL constraint ignored by the timer: [WARNING STA-1554] old_fct_top.func.sdc line 103, 'u_pll/lock' is not a valid start point.
    FAIL constraint ignored by the timer: [WARNING STA-1554] old_fct_top.func.sdc line 105, 'u_pll/lock' is not a valid start point.

and the shift SDC likewise at lines 72 and 74. The current SDCs pass. A
first version of the check read the SDC inside ``with_output_to_variable``,
which runs its body in a scope of its own and drops its errors, so the SDC
was not read at all and the check failed on every unconstrained endpoint;
it now uses the report redirection directly.

Frame timing
------------

The testbench's framer now gives ODUC5 frames of 1,235 and 1,236 cycles,
one long frame in five. ``make frame-sweep`` (1,809 start-ups on the RTL)
set event [3] in 13 of them, with client words lost in 4, which is design
review DR-37 and is open. The sign-off bench passes at both levels, with
mutants and coverage unchanged from release 1.0 (27 of 30 and 17 of 20,
98.98% and 98.04% at the top; 28 of 30 and 17 of 20, 98.67% and 97.79% at
the partition). The K = 13 headroom case set no event in 44 start-ups.

Not done
--------

The release run at one commit, the integration notes' figures from it, and
the ECO of DR-37.
