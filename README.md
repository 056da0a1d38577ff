# Toucan-FCT

Toucan-FCT is the 128GFC client transcoder of a storage-over-OTN muxponder.
It recovers four 128GFC clients from their RS(528,514) FEC lanes, removes
lane skew, corrects up to seven symbol errors per codeword, edits fill between
frames and maps each client by GMP into 5G tributary slots of a 512-bit ODUC5
framer interface. It is built in ASAP7 at 1.0625 GHz (941 ps) as four
hardened `fct_port` partitions around an `fct_top` spine that holds the PLL
(a black box with its own supply), the APB register file and the slot mapper.

![Routed top: four partitions around the spine, the PLL at top centre in its keep-out, the notch for the line framer at the bottom](runs/fct_top_final.png)

**Status: not signed off.** The RTL is frozen at commit f51c014. Both
levels were built from it to GDS by `make signoff` from an empty build
folder, in a third pass (`runs/third-pass.rst`). The partition `fct_port`
gives **SIGNOFF PASS** (28 checks passed). The top then had a threshold-swap
ECO for flat hold (`runs/top-final.rst`). Its whole sign-off ends **SIGNOFF
OPEN**: 28 checks passed, the partition's levels check among them, and drc
is open on one rule. That rule, M4.W.3, is the only row in `signoff/pending`.
It is a `tool:` row: every one of its 2,519 markers lies over a register
file nested in a partition, whose pins the tool's drc of the top leaves out.
Flat timing of both levels meets setup and hold in both modes at SS and FF.

## Targets and results

The following table gives each target of the hand-off sheet against the
latest measured figure, with the run that gave it (records in `runs/`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | fct_port +43.1 ps (sign-off, routed); fct_top met, its only zero-slack endpoints being the partition lockups, which borrow (sign-off, on the partition's views); flat across both levels met, the lockups borrowing as at the top (`make flat-timing`, sign-off's extraction of both levels) | third-pass, top-final |
| Hold at FF (and SS) in every mode | >= 0 | fct_port +6.8 ps in both modes; fct_top +3.7 ps at FF and +23.3 ps at SS in both modes (sign-off); flat +4 ps at FF in the functional mode and +2.1 ps in the shift mode, after the top's hold swap | third-pass, top-final |
| Line rate carried without loss | 112.2 Gb/s per port | 112.2 Gb/s (`FIGURE client_gbps`, sign-off bench, 12 runs) | third-pass |
| Partition utilization | 48% at most, routed | 45.3% routed (`scripts/utilization.py`); 48% would give a 148.00 x 153.26 um partition and a 440.7 x 314.8 um die | third-pass |
| SLVT share | <= 32% each level | fct_port 22.3%, fct_top 13.2% (routed, `scripts/slvt_share.py`) | third-pass, top-final |
| Partition cells | about 25,000 (estimate) | 54,089 synthesized, 61,427 routed at N = 12 | third-pass |
| Top cells | about 13,000 (estimate) | 31,031 routed (4 x 61,427 in the partitions) | third-pass |
| Static IR, VDD/VSS | 3% (0.5% partition + 2.5% top) | fct_port 0.36% VDD, 0.30% VSS; fct_top 1.56% VDD, 1.57% VSS, fed from the bump sites (sign-off) | third-pass, top-final |
| Static IR, PLL rails | 2% | VDD_PLL 0.78%, VSS_PLL 0.84% (`scripts/pll_rail_drop.py` on sign-off's voltage map, at 12 mW) | top-final |
| Reference clock transition at PLL | 25 ps | 11.2 ps rising, 12.7 ps falling at SS (`scripts/ref_clk_transition.tcl` on sign-off's SS extraction) | top-final |
| Partition output to framer pin | <= 4 cycles | 3 register stages for every partition (`scripts/output_latency.py`, routed top) | top-final |
| Client lane input delay | 470 ps | in the SDC, held by sign-off's sdc check | third-pass |
| Framer bus in and out | 380 ps | in the SDC, held by sign-off's sdc check | third-pass |
| APB in and out | 5.0 ns | in the SDC, held by sign-off's sdc check | third-pass |
| Mutants | 26 of 30, 14 of 20 | fct_port 28 of 30 and 16 of 20; fct_top 28 of 30 and 17 of 20 | third-pass, top-final |
| Coverage, lines and branches | 90% | fct_port 98.76% and 98.26%; fct_top 99.06% and 98.40% | third-pass, top-final |

## Tools

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout and Python 3.11. The model's tests run under
`unittest`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` gives a clean checkout: model tests, the unit tests, the four-state reset simulation, sign-off lock, design, bench, mutants and coverage on both levels, the partition flow through global placement with its flow checks, floorplan check and scan flush, the top's floorplan on views of that placement with its checks, sign-off early runs on both levels, the bump list check and the self-test of the target scripts. CI's flows build in `build/ci` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the partition's beside the top's flow), then the scan flush, the reset simulation, flat timing, the clock report, the target scripts and the top's hand-off views (`scripts/signoff_all.sh`); with `SIGNOFF_FLAGS=--record` the sign-off runs write `runs/signoff.csv` |
| `make fct_port_final`, `make fct_top_final` | a level's flow to GDS in `build/LEVEL` |
| `make fct_port_eco` | slew repair on the routed partition by threshold swap, no routing; the last step of `fct_port_final`, which does nothing while the final database and the swap script are those it last saw |
| `make fct_top_eco` | hold repair on the routed top by threshold swap, found by timing both levels flat, no routing; the last step of `fct_top_final`, which does nothing while both levels' final databases and the swap scripts are those it last saw |
| `make fct_top_views` | the top's hand-off views: LEF abstract and a Liberty view for each corner, in `build/fct_top/views` |
| `make handoff` | the subsystem's hand-off folder `build/handoff`: merged GDS, LEF, Liberty, netlists, SPEF, resolved SDC, PLL views and partition budgets, with a manifest |
| `make mutants-new` | hand-written mutants of the lane timeout and the start-up, each of which the testbench must catch |
| `make scan-sim-fct_port`, `make scan-sim-fct_top` | scan flush through every chain of a level's latest database |
| `make reset-sim` | four-state reset simulation of the whole top in Icarus |
| `make flat-timing`, `make clock-report` | flat timing of both levels with per-instance parasitics, and insertion delay and skew at the port registers |
| `make targets-fct_port`, `make targets-fct_top`, `make targets-selftest` | the target scripts on the final databases, and their failing demonstrations |
| `make model-test`, `make unit-test` | reference model and unit tests |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fct_pkg.sv` holds `SYMBOLS_PER_CYCLE` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model and its tests |
| `tests/` | unit tests, the reset and scan simulations, generated cases with their generators |
| `views/` | PLL LEF, Liberty and model; SRAM models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks: scan, clock tree, ECO and floorplan generators by level |
| `scripts/` | cell counts, floorplan checks, target scripts, flat timing and clock report |
| `signoff/` | sign-off configurations, locked limits, the bump list and the pending list |
| `doc/` | specification, interface, integration, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

- `signoff/pending` lists every failing item of both levels with its figure.
- Sign-off's drc of the top reports 2,519 M4.W.3 markers, all over the
  register files nested in the partitions: it takes only the top's own black
  box (the PLL) as its LEF pins, so the supply vias on the register files' M4
  pins stand alone. The partition's own drc adds those pins and passes. The
  row is pending as the tool's, and `scripts/nested_macro_markers.py` (in
  `make targets-fct_top`) stands in, failing on any such marker elsewhere.
  It found none on the final top.
- The top's Liberty views carry arcs for the APB and reference clock ports
  only. The client and framer ports are timed against the PLL's clock, which
  starts inside the block, so the views give them pin capacitance alone; their
  budgets against `core_clk_out` are in `doc/integration.rst`.
- The partition is about twice its cell estimate (61,427 routed cells against
  about 25,000), so the die is 452.1 x 322.9 um instead of the plan's
  334 x 239 um. At exactly 48% utilization the partition would be
  148.00 x 153.26 um, and the floorplan script gives a die of 440.7 x 314.8 um
  for an abstract of that size.
- A lane that stops sending never loses lock (DR-20), and the elastic store
  overflows during client start-up (DR-19).
- A request that finds the elastic store empty restarts the stream (Interface
  Specification, section 6.4). A port whose requests come as fast as its
  writes, or faster, would restart on every such request and never carry the
  client. The spine's requests stay below the offered rate, and no test
  drives a port at or above it.
- Sign-off analyses the PLL rails at 12 mW: the locked limits add the PLL's
  6 mW on top of the 6 mW that its Liberty view gives as leakage.
- The top's flat hold in the shift mode at FF is +2.06 ps after the swap,
  just over the swap's own 2 ps margin, at the lane-lock registers of the
  partitions' `client*_valid[0]` inputs; the next endpoints lie at +2.1 to
  +3.8 ps.
- CI took 18 min 58 s from a clean clone at 6d84c09 and 22 min 16 s at
  485a218, against the 20-minute aim, while other place-and-route runs
  shared the 15-core machine (median load averages 19 and 21). The CI before
  it took 36 min 36 s at fb9d240 (load average 9). In the faster run the
  longest step was the top's function checks (1,135 s on six cores), and the
  partition's chain came next: 804 s to its global placement, then 281 s for
  the top's floorplan and the checks on it. Both runs gave 16 passed and
  1 failed. The failure is the top's mutant bar, with 25 of 30 caught against
  26 needed, and three of its five survivors lie in the lane time-out and the
  mapper's start-up.
- CI's partition flow runs in `build/ci` with `flow/fct_port/ci_config.mk`
  and stops at global placement (`3_3_place_gp.odb`). It leaves out the
  timing- and routability-driven passes and the flow's timing metrics, which
  no check at that stage judges. The port buffers get their supplies at that
  stage, because the detailed placement hook that connects them in the full
  flow is not reached. Sign-off's early run, the scan flush and the top's
  partition views read this placement. The chains are stitched before it
  ends, so the flush needs no later stage. The supply trace of the flow
  checks and the keep-out check need cells on rows. On the full flow's global
  placement the trace failed (PSM-0069) and 378 cells lay inside the halos,
  so both read a copy legalized by `flow/fct_port/ci_legalize.tcl`. The
  resizer, detailed placement, clock tree, the chains' regrouping by clock
  leaf and routing are left to `make signoff`. The top's early run reads its
  synthesized netlist before any partition view exists, so paths through the
  partitions are not judged there.
