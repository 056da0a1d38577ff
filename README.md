# Toucan-FCT

Toucan-FCT is the 128GFC client transcoder of a storage-over-OTN muxponder.
It recovers four 128GFC clients from their RS(528,514) FEC lanes, removes
lane skew, corrects up to seven symbol errors per codeword, edits fill between
frames and maps each client by GMP into 5G tributary slots of a 512-bit ODUC5
framer interface. It is built in ASAP7 at 1.0625 GHz (941 ps) as four
hardened `fct_port` partitions around an `fct_top` spine that holds the PLL
(a black box with its own supply), the APB register file and the slot mapper.

![Placed top level: four partitions, the spine with the PLL at top centre, the notch for the line framer](runs/fct_top_place.png)

**Status: not signed off.** Both levels are synthesized, floorplanned and
placed. Clock trees, routing, GDS and the layout sign-off checks are not run
yet, so every layout target below is open.

## Targets and results

The following table gives each target of the hand-off sheet against the
latest measured figure, with the run that gave it (records in `runs/`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | placed: fct_port +229.8 ps, fct_top +199.8 ps (ideal clocks, estimate) | port-sizing, top-placement; 7527edd |
| Hold at FF | >= 0 | placed, before repair: fct_port -19.6 ps, fct_top +15.3 ps | same |
| Line rate carried without loss | 112.2 Gb/s per port | 112.20 Gb/s (`FIGURE client_gbps`, sign-off bench) | store-steering, skew-phase, mutants; 9fcc799 |
| Partition utilization | 48% | placed 39.8%, 47.8% at routing by the 1.2 growth estimate | port-sizing; 7527edd |
| SLVT share | <= 32% each level | fct_port 30.9% synthesized, 24.6% placed; fct_top 21.8% synthesized | port-sizing, top-placement |
| Partition cells | about 25,000 (estimate) | 54,155 at N = 12 (58,631 at N = 13) | port-sizing |
| Top cells | about 13,000 (estimate) | 24,287 | top-placement |
| Static IR, VDD/VSS | 3% (0.5% + 2.5%) | not run | open |
| Static IR, PLL rails | 2% | not run | open |
| Reference clock transition at PLL | 25 ps | not run (no clock tree) | open |
| Partition output to framer pin | <= 4 cycles | 3 register stages, checked by `tests/unit/top` | spine unit test |
| Client lane input delay | 470 ps | in the SDC; sign-off early sdc check passes | early runs |
| Framer bus in and out | 380 ps | in the SDC; sign-off early sdc check passes | early runs |
| APB in and out | 5.0 ns | in the SDC; sign-off early sdc check passes | early runs |

## Tools

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3.11. pytest is not used; the model's tests
run under `unittest`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off lock, design, bench and mutants on both levels, the partition flow through placement, the top's floorplan, sign-off early runs on both levels and the floorplan checks of both levels |
| `make model-test` | reference model self-tests |
| `make unit-test` | unit tests of the RS decoder, front end, back end and spine |
| `make fct_port_place`, `make fct_top_place` | a level's flow through placement in `build/LEVEL` |
| `make fct_port_check`, `make fct_top_check` | floorplan and scan targets on the placed database |
| `make function-fct_top` | `signoff run --only lock,design,bench` on the top |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fct_pkg.sv` holds `SYMBOLS_PER_CYCLE` |
| `tb/` | the self-checking top-level testbench (eleven runs) |
| `model/` | Python reference model and its tests |
| `tests/` | unit tests and generated cases (`tests/cases`, with their generators) |
| `views/` | PLL LEF, Liberty and model; SRAM models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings, hooks and floorplan generators by level |
| `scripts/` | cell counts, utilization and floorplan checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

- Clock trees, routing, GDS, abstracts of the routed partition, and every
  layout, timing and deck check of sign-off.
- Scan insertion (the RTL has the scan ports; the odb script is not written).
- Mutants: the top passes both bars (28 of 30, 16 of 20); the partition's
  full draw catches 24 of 30 against 26 and stands in `signoff/pending`
  (`runs/mutants.rst`). Coverage is not run yet.
- The `[[crossing]]` entries of the top name RTL registers and are not yet
  held to a netlist, since the crossings check needs the layout.
- The RS decoder uses array indexing that Icarus cannot elaborate, so the
  four-state reset simulation runs per unit (`tests/unit/front`,
  `tests/unit/back`, `tests/unit/top`) and not yet on the whole top.
- The partition is about twice its cell estimate, which enlarges the outline
  (see `runs/port-sizing.rst`).
- A lane that stops sending never loses lock (design review DR-20), and the
  elastic store overflows during client start-up (DR-19).
