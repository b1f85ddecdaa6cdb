# Bonito-HCF

Bonito-HCF is the hyperon cascade finder of a fixed-target heavy-ion online reconstruction processor, built as a
hard macro in IHP SG13G2 for 140 MHz. Each copy takes one sector event from the upstream track fitter, pairs every
proton with every negative pion in two pipelined closest-approach lanes, keeps the pairs whose invariant mass falls
in the Lambda window, builds a line for each Lambda, and pairs those lines with the pions again to find Xi-minus
decays. Results leave on a 112-bit credit-controlled chain that passes through all eight copies of a row, and the
registers sit behind an AXI4-Lite port on a half-rate clock. The macro holds about 100,000 cells and six SRAMs on a
core of 2,081.76 x 2,600.64 um.

![Routed layout of run r27](doc/images/routed_r27.png)

*Final layout of run r27 (flow of commit c99939a, `make build/bonito_hcf/6_final.png`): the SRAM column in the
north-west, the two lanes in the band below it, the chain strip along the south edge, and the TopMetal1
supply straps running north to south.*

**Not signed off.** The RTL is frozen at commit e9a371e. The latest macros are runs r26 and r27: `make` from an
empty build folder through detailed route at commit 5470470 (every stage at eight threads), then the ECO, final
and GDS stages of commit 7d34db9 (r26) and of a checkout whose flow equals commit c99939a (r27, so `make gds`
at c99939a gives its databases). The ECO stage now routes every net in full in its first round, which keeps the
wide-rule clock nets whole: r26's sign-off routing, LVS and parasitics checks found no open net, where r25b had
35, and r27's whole sign-off run ended in SIGNOFF OPEN with 27 groups passed and only slack and the DRC `tool:`
row open. The clock distribution meets all three clock targets on r27's routed and extracted ECO database (2.518 ns
of insertion, 0.562 ns of skew). Setup is still missed: -0.304 ns in r27's sign-off run (-0.181 ns in r26's), because
each ECO round's repairs, timed without wires on their new nets, lose their gain once routed, and the rounds
buffer nets for the antenna diodes on them, which deepens the clock gates' enable trees. Figures in this page come from r26 and r27 unless a row names another run; the hand-off views, the
correlation and the two-copy top's run are built from r27's final database. The run records
are in `runs/`, with the table of all runs in `runs/README.rst`.

## Targets and results

Timing is in mode `func` at the slow corner (1.08 V, 125 C) with extracted parasitics, 5% OCV and 0.21 ns of setup
uncertainty, unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup WNS | 7.14 ns (140 MHz), at least 0 ns | -0.304 ns on 13 endpoints (2.296 ns in all), worst at a pair-queue clock gate enable behind a weak a21oi_2 and a chain of eight ECO fanout buffers (missed); r26: -0.181 ns; r25b: -0.068 ns | r27, whole sign-off run |
| Hold WNS, every mode and corner | at least 0 ns, 50 ps uncertainty | -0.0016 ns at fast from the port scan_in[2] to a scan input, in `func` and `shift` (missed); r26: -0.008 ns | r27, whole sign-off run |
| AXI clock | 14.28 ns, synchronous half-rate of `clk`, no asynchronous clock | timed with `clk` as single-cycle paths; the only crossings are the two reset synchronizers | r24 and r25b, whole sign-off runs |
| Scan shift mode | 40 ns (25 MHz), setup and hold met | setup +25.03 ns at slow, hold as in the hold row | r24, whole sign-off run |
| Port budgets | track 3.6 ns, chain 2.5 ns, AXI 6.4 ns, in and out | met inside the slack rows above | r24 and r25b, whole sign-off runs |
| Slew, capacitance and fanout | the kit's limits, fanout 8 | none over its limit; r26: 2 SRAM address pins at 0.619 ns against 0.595 ns | r27, whole sign-off run |
| Pin edges and abutment | chain in west, chain out east, each pair in the same layer and offset; track south; AXI, clocks and scan north | 114 of 114 chain pin pairs match on Metal3, and the two copies of the test top abut pin to pin | r24 views and test top |
| Outline | rectangle, height 1.25 times width, 56% utilization, die at most 5,514,100 um2 | core 2,081.76 x 2,600.64 um, die 5,514,009 um2, 2,434,087 um2 of standard cells (50.1% above synthesis; r24: 2,593,059, 59.9%) | outline frozen at commit 59ffd9b; r27, `make area-classes` |
| Routing layers | signals on Metal1 to Metal5, supply up to TopMetal1, TopMetal2 left to the chip | met; no open net and no router marker | r27, whole sign-off run (and r26) |
| Clock insertion delay / skew / SRAM advance | at most 2.7 ns / 0.6 ns / 0.3 ns | 2.518 ns / 0.562 ns / 0.197 ns (met); r26: 2.527 / 0.571 / 0.188 ns; r25b: 2.488 / 0.627 / 0.190 ns, through 35 open nets | r27, `make check-clock` on the ECO database with its extraction |
| Static IR drop inside the macro | at most 2% a rail | passed (the ir check, fed where the test top's TopMetal2 straps cross the TopMetal1 pins); r24: 0.22% on each rail | r25b and r27, whole sign-off runs |
| Static IR drop of the chip's grid | at most 1% a rail (3% in all with the macro's share) | 0.11% on VDD and 0.10% on VSS in the test top's TopMetal2 grid; the run on r24's views passed with both copies drawing no power, so it does not count their load | r13 views, the test top's sign-off ir check |
| Chain pass-through, no local result waiting (`bench_max_chain_cycles`) | at most 3 cycles | 3 | r24, r25b and r27, whole sign-off runs |
| Event period, reference event (`bench_event_cycles`) | at most 5,600 cycles | 5,260 | r24, r25b and r27, whole sign-off runs |
| Lane count (`LANES`) | 2 or 3, the one nearer the planned size | 2 | r01, commit 30c383a |
| Size | 100,000 planned cells | 102,377 after synthesis | r24, r25b and r27, whole sign-off runs |
| Full scan and clock gating | every flop on a chain, eight chains, no chain across clocks, every chain ending on a reset flop | 16,654 of 16,654 flops on 8 chains (86 on chain 7 on `aclk`), 1,787 clock gates after the split | r24, `make scan-shift` |
| Scan shift through every chain | each chain shifts its pattern | passed | r27, `make scan-shift` |
| No control output unknown after reset (four-state simulation) | every control output known, after each reset alone and both together | passed on the RTL and the routed netlist | r27, `make reset-x` |
| Antennas | no net over the kit's ratio | none; r26: one net at a ratio of 233 | r27, whole sign-off run |
| DRC, the kit's main and extra rules | no marker | 1,040 NW.b1 markers, all inside the SRAM outlines where the check strips the SRAMs' taps (a `tool:` row; `make check-wells` finds no well marker on the GDS); no other marker (r25b's Min. area markers at the open nets are gone) | r27, whole sign-off run; `make check-wells` on r27's GDS |
| LVS | clean | passed, no open net; r25b: 35 opens | r27, whole sign-off run (and r26) |
| Equivalence, crossings, gate-level simulation | pass | passed | r25b and r27, whole sign-off runs |
| Line and branch coverage | at least 90% | 99.0% lines, 96.8% branches | r24 and r25b, whole sign-off runs |
| Mutants caught, all modules / control | at least 85% / 70% | 93% / 95% (r24: 93% / 90%); every survivor of r24's draw is argued in `runs/mutant_survivors.rst` | r25b, whole sign-off run |
| Timing models | Liberty at slow, typical and fast, with the macro's clock latency | written at all three corners, one session each | r27 views (`make views`) |
| Chain-path slack, views against flat timing of the two-copy top | within 0.214 ns at each corner | +0.044 ns at slow, +0.029 ns at typical, +0.017 ns at fast (setup; hold within 0.003 ns) | r27 views, `make correlate` |
| Whole sign-off run of the macro | SIGNOFF PASS | SIGNOFF OPEN: 27 groups passed; slack and drc open, both on the pending list (setup, hold, and the NW.b1 `tool:` row); r25b: SIGNOFF FAIL, 24 passed | r27 (stage inputs equal to commit c99939a) |
| Sign-off run of the two-copy top | SIGNOFF PASS | every group but drc: 25 passed; sdc (a `tool:` row), levels (the macro is OPEN) and lvs (10 of 11 items; the macro inside is not clean) open | r27 views, `--only` runs |

## What is closed and what is open

Closed:

- The specification, the interface (ports and register map), the design review table and the integration notes,
  in `doc/`.
- The C reference model and event generator (`model/`), with the cases in `tests/cases/`.
- The whole RTL at full size (`rtl/`), frozen at commit e9a371e, and the self-checking testbench (`tb/`), whose runs
  pass on the RTL and on the routed netlist, with every register of the map covered by the AXI run.
- Constraints for `func` and `shift` and the flow's own constraints (`constraints/`), synthesis, and the project's
  own floorplan, power grid, placement, scan, port buffer, clock tree, routing, ECO and final stages (`flow/`), to
  the GDS from an empty build folder.
- The frozen outline, equivalence, crossings, the power grid and the macro's static drop, and routing and LVS
  with no open net (r26).
- The designed clock distribution: insertion 2.518 ns, skew 0.562 ns and every SRAM at most 0.197 ns ahead of
  its channel registers on r27's routed and extracted ECO database (`make check-clock`).
- The four-state reset check with each reset alone and both together, and the scan shift through every chain, on
  r27's routed netlist; the floorplan, well and supply-source checks on r27.
- The hand-off view scripts (`make views`), the two-copy test top, flat timing and the correlation script.

Open (each stands in `signoff/pending` with its figure):

- Setup at slow: -0.304 ns in r27's sign-off run, -0.181 ns in r26's. Each ECO round meets setup by resizing on
  the old extraction and loses it once its own routes are extracted; neither routing every net in full each
  round (r26) nor routing only the touched nets after the first round (r27, three rounds) made it converge. The
  rounds' `repair_design` buffers nets for the antenna diodes on them (40 nets of r27 are over a fanout of 8
  only with the diodes counted, which sign-off does not count), and r27's worst path runs through a chain of
  eight such buffers to a clock gate enable. Details and the next step in `runs/r26_full_route_eco.rst`.
- Hold -0.0016 ns at fast from the port scan_in[2] in r27 (r26: -0.008 ns on two SRAM data inputs, with two
  SRAM address slews and one antenna net, none of which r27 reads).
- The macro's DRC reads NW.b1 markers inside the kit's SRAMs, which the check strips of their taps (a `tool:`
  row, with `make check-wells` standing in, which passed on r27's GDS; read again in r27's whole run: the same
  1,040 markers and no other).
- The test top's DRC needs more memory than the machine has (a `tool:` row, with `make check-drc-deep` standing
  in, which passed on the r13 pair and was not rerun since), its LVS and levels wait for a macro run without
  failures, and its port budgets are a `tool:` row for a top without registers (read again on r27's views:
  chain_in_data [2.016, 4.516] ns). Its last sign-off run was on r27's views, without drc.
- The release run (`make signoff` from a clean checkout, `signoff run --release`, tag v1.0) waits for a macro
  run without failures.
- Known weaknesses: one tie cell on the reset pin of each of the 15,887 flops without a reset (122,000 um2); the
  ECO leaves buffers whose loads the repairs took (14 in r25b, driving nothing). Older weaknesses are listed with
  the run history in `runs/README.rst`.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (installed) | The project's sign-off. Only SIGNOFF PASS is signed off. |
| OpenROAD-flow-scripts with OpenROAD 26Q2 | Synthesis through the flow, and every physical stage, view and check script |
| Yosys 0.69 with read_slang | Synthesis, and the RTL elaboration for the four-state check |
| Verilator 5 | The testbench and lint |
| Icarus Verilog 13 | The four-state reset check and the scan shift simulation |
| OpenSTA (`sta`) | Flat timing of the two-copy top |
| KLayout 0.30 | GDS streaming, the well check and the deep DRC of the test top |
| ImageMagick (`convert`) | Reducing the layout pictures |
| gcc, python3, tclsh | The reference model, the scripts and the correlation |
| IHP SG13G2 under `$PDK_ROOT` | Cells, SRAMs, rule decks and extraction rules |

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model cases, the sign-off function checks, and the flow through placement with its checks and the early sign-off run |
| `make sim TEST=workload` | One bench run in Verilator (`TEST` is any run of the bench) |
| `make lint` | Lint of the RTL |
| `make cases-check` | Reruns the model on every committed case |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make scan`, `make cts`, `make route`, `make droute`, `make eco`, `make final`, `make gds` | Flow stages, each saving its database under `build/bonito_hcf/` and rerun when its inputs' content changes |
| `make ci-flow` | The placement checks and the early sign-off run on the placed database |
| `make views` | The hand-off views in `build/views` (`VIEW_DB` and `VIEWS_DIR` choose the database and the folder) |
| `make pair`, `make flat-timing`, `make correlate` | The two-copy test top, its flat timing and the correlation with the views |
| `make check-clock`, `make scan-shift`, `make reset-x`, `make check-floorplan`, `make check-wells`, `make check-drc-deep`, `make check-supply-sources` | The project's own checks |
| `make area-classes`, `make supply-sources` | The cell area by class, and the static-drop sources written from the final database |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the own checks |
| `make synth-lanes3` | The three-lane synthesis of the sizing rule |

The hand-off views, all built by `make views` into `build/views`:

| View | File |
|---|---|
| Layout | `bonito_hcf.gds` |
| Abstract, with Metal1 to Metal5 obstructed and the TopMetal1 supply pins | `bonito_hcf.lef` |
| Timing models with the clock latency, one session a corner | `bonito_hcf.slow.lib`, `bonito_hcf.typical.lib`, `bonito_hcf.fast.lib` |
| Clock latency of each corner | `bonito_hcf.<corner>.latency.tcl` |
| Parasitics | `bonito_hcf.slow.spef`, `bonito_hcf.typical.spef`, `bonito_hcf.fast.spef` |
| Netlist | `bonito_hcf.v` |
| Transistor-level netlists for LVS | `bonito_hcf.cdl`, `bonito_hcf.blackbox.cdl` |
| Constraints of each mode | `bonito_hcf.func.sdc`, `bonito_hcf.shift.sdc` |

*Bonito-HCF integration notes* (`doc/integration.rst`) tells how to read each of them. `build/` holds every
result and is never committed.
