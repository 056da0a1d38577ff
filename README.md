# Toucan-FCT

Toucan-FCT is the 128GFC client transcoder of a storage-over-OTN muxponder.
It recovers four 128GFC clients from their RS(528,514) FEC lanes, removes
lane skew, corrects up to seven symbol errors per codeword, edits fill between
frames and maps each client by GMP into 5G tributary slots of a 512-bit ODUC5
framer interface. It is built in ASAP7 at 1.0625 GHz (941 ps) as four
hardened `fct_port` partitions around an `fct_top` spine that holds the PLL
(a black box with its own supply), the APB register file and the slot mapper.

![Routed top: four partitions around the spine, the PLL at top centre in its keep-out, the notch for the line framer at the bottom](runs/fct_top_final.png)

**Status: not signed off.** Both levels are routed to GDS, the top on views
of the routed partition, and `signoff` has run on both. Every check that
failed is listed in `signoff/pending` with its figure; the largest open
items are gate-level simulation, the RTL check and IR on the partition.
The RTL is not frozen: the fixes for design review DR-24 to DR-27 wait for
the next pass.

## Targets and results

The following table gives each target of the hand-off sheet against the
latest measured figure, with the run that gave it (records in `runs/`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | fct_port +65.0 ps, fct_top +343.5 ps on the partition's views (sign-off, routed); flat across both levels -1 ps on one path into `u_port2` (`make flat-timing`, flow extraction) | partition-route, top-route; ea6d064, 87f8245 |
| Hold at FF (and SS) in every mode | >= 0 | fct_port func +6.9 ps, shift -28.1 ps on 22 scan_en paths; fct_top func -8.3 ps (12 paths), shift -10.7 ps (open) | partition-route, top-route |
| Line rate carried without loss | 112.2 Gb/s per port | 112.20 Gb/s (`FIGURE client_gbps`, sign-off bench, 12 runs) | mutants; 6833303 |
| Partition utilization | 48% at most, routed | 45.2% routed (`scripts/utilization.py`); 48% would give a 147.96 x 153.36 um partition and a 436.3 x 311.6 um die | partition-route |
| SLVT share | <= 32% each level | fct_port 22.7%, fct_top 13.2% (routed, `make targets-*`) | partition-route, top-route |
| Partition cells | about 25,000 (estimate) | 54,050 synthesized, 61,386 routed at N = 12 | port-sizing, partition-route |
| Top cells | about 13,000 (estimate) | 30,966 routed (4 x 61,386 in the partitions) | top-route |
| Static IR, VDD/VSS | 3% (0.5% partition + 2.5% top) | fct_port 1.53% VDD, 1.40% VSS; fct_top 4.17% VDD, 3.42% VSS, fed from the bump sites (both open) | partition-route |
| Static IR, PLL rails | 2% | VDD_PLL 0.91%, VSS_PLL 0.86% (`scripts/pll_rail_drop.py` on sign-off's voltage map) | top-route |
| Reference clock transition at PLL | 25 ps | 11.2 ps rising, 12.7 ps falling at SS (sign-off extraction); sign-off's electrical check passes the pin | top-route |
| Partition output to framer pin | <= 4 cycles | 3 register stages for every partition (`make targets-fct_top`, routed top) | top-route |
| Client lane input delay | 470 ps | in the SDC, held by sign-off's sdc check | partition-route |
| Framer bus in and out | 380 ps | in the SDC, held by sign-off's sdc check | top-route |
| APB in and out | 5.0 ns | in the SDC, held by sign-off's sdc check | top-route |
| Mutants | 26 of 30, 14 of 20 | fct_port 28 of 30 and 16 of 20; fct_top 28 of 30 and 16 of 20 | mutants |
| Coverage, lines and branches | 90% | fct_port 98.76% and 98.25%; fct_top 99.06% and 98.38% | mutants |

## Tools

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout and Python 3.11. The model's tests run under
`unittest`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset simulation, sign-off lock, design, bench, mutants and coverage on both levels, the partition flow through placement and its scan flush, the top's floorplan, sign-off early runs on both levels, the floorplan checks, the bump list check and the self-test of the target scripts |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the scan flush, the reset simulation, flat timing, the clock report and the target scripts (`scripts/signoff_all.sh`) |
| `make fct_port_final`, `make fct_top_final` | a level's flow to GDS in `build/LEVEL` |
| `make fct_port_eco` | the scripted ECO on the routed partition (not part of `fct_port_final` yet) |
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
- Design review DR-24 to DR-27: the stream carries on mid-block after a store
  underflow, lane lock hunts across an unreset word, synthesis recodes two
  registers so that the RTL check cannot pair them, and the partitions'
  assertions fire from random starts. Each fix was tried on a copy of the RTL
  (`runs/partition-route.rst`) and waits for the next pass, with RTL freeze.
- The register files' clock buffers miss the slew limit, and the scripted ECO
  that replaces them (`make fct_port_eco`) re-routed the whole block and was
  stopped; the next run is to build them as BUFx12.
- `scan_en` has no input delay in the flow's constraints, so shift hold on
  its paths was not repaired; the top's tree leaves exceed the clock slew
  limit; IR needs more straps on the partition grid and a denser M8/M9
  mesh over the partitions at the top.
- The lockup latches are added after synthesis, so equivalence and the RTL
  check see 24 rewired partition scan inputs; they are to move into the RTL.
- The partition is about twice its cell estimate (61,386 routed cells against
  about 25,000), so the die is 452.1 x 322.9 um instead of the plan's
  334 x 239 um; at exactly 48% utilization the partition would be
  147.96 x 153.36 um and the die 436.3 x 311.6 um.
- A lane that stops sending never loses lock (DR-20), and the elastic store
  overflows during client start-up (DR-19).
