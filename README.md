# Bonito-HCF

Bonito-HCF is the hyperon cascade finder of a fixed-target heavy-ion online reconstruction processor,
built as a hard macro in IHP SG13G2 for 140 MHz. Each copy takes one sector event from the upstream track
fitter, pairs every proton with every negative pion in two pipelined closest-approach lanes, keeps the
pairs whose invariant mass falls in the Lambda window, builds a line for each Lambda, and pairs those lines
with the pions again to find Xi-minus decays. Results leave on a 112-bit credit-controlled chain that
passes through all eight copies of a row. Registers sit behind an AXI4-Lite port on a half-rate clock.

![Routed layout](doc/images/routed_r21c.png)

*Final layout of run r21c (flow of commit 6b1773f to detailed route, ECO stage of commit 0f1b586), 2,081.76 x
2,600.64 um core. SRAMs in the north-west column, TopMetal1 supply pins running north to south, the two lanes in
the band below the column, 60 um lower than in r13 (`doc/images/routed.png`, run r13, commit 46f9b15).*

**Status: not signed off. RTL frozen at commit e9a371e.** The block has been routed to GDS four times (r07,
r10, r13, r21), and r21c is r21's route through the newer ECO stage. Run r13 (flow of commit 46f9b15) is the first full pass with the ECO stage, rebuilt from synthesis.
Its whole `signoff run` (sign-off configuration of commit 364ba58) ended in SIGNOFF OPEN: every failure is on
the pending list. It passes function, coverage, mutants, equivalence, crossings, the grid, IR drop, power,
routing, LVS and gate-level simulation. Open are setup (-3.02 ns at slow, 114 endpoints), hold (-0.032 ns at
fast, one SRAM address), slews and read-data loads, port register skew and clock slew on ten pins, 11 antenna
nets, and DRC. DRC passes its main and extra rule sets and fails only on the NW.b1 markers inside the kit's
SRAMs, which the check strips of their taps, as in r10, so that item is a `tool:` row and the project's own
well-rule check stands in (no marker on the r13 GDS).

Run r18 corrected the flow's wire estimate from global route on (Metal5 fitted to the extraction, sign-off's
corner scales), so that global route now reads about the miss that sign-off reads; the ECO stage reads
sign-off's scaled extraction and repairs antennas again after its own route, which on the r13 detailed route
left no antenna net and -0.013 ns of hold. That ECO database, taken through the final stage and the GDS (r13b),
had a whole `signoff run` of its own (commit 8750e5b, `runs/r13/signoff_r13b_excerpt.txt`): antennas now pass,
hold is -0.013 ns on three SRAM address pins, slews and loads are fewer (45 and 22 pins at slow), setup is
unchanged (-3.04 ns), and the NW.b1 `tool:` row reads the same 1,040 markers. Its verdict was SIGNOFF FAIL only
because the antenna row on the pending list was stale, and that row is removed.

Run r21 (`runs/r21_corrected_placement.rst`, flow of commit 6b1773f, from the r13 power grid) gives placement and
the tree stage the corrected wire estimate as well, hangs both lanes 60 um under the SRAM column at 50% density,
brackets only the legalization after the global-route repairs in an incremental route, and repairs in up to two
ECO rounds. A `signoff run --only` of its timing and layout groups (`runs/r21/signoff_timing_excerpt.txt`) read
setup -0.180 ns at slow on 26 endpoints, against -3.037 ns on 113 for r13b, with hold, port skew and clock slew
met, 8 slews and 3 loads over their limits, and ten of the ECO stage's new clock-buffer nets only partly routed.

Run r21c took r21's detailed route through the ECO stage of commit 0f1b586, which opens its incremental route
before its clock buffers, resizes for setup on the extraction and strengthens the drivers of the slews and loads
that `repair_design` leaves. Its second round was stopped for time, and the first round's database, which the
stage had routed again in full after an antenna round broke a net, went to the final stage and the GDS. Its
whole `signoff run` (configuration of commit dacdab4, `runs/r21c/signoff_whole_excerpt.txt`) ended in
SIGNOFF FAIL, with 23 groups passed. It passes function, coverage, mutants, equivalence, crossings, the grid, IR drop, power,
LVS, clocks and gate-level simulation. Routing and parasitics failed only because their pending rows, written for
r21's open clock-buffer nets, were stale, and record because its figures were r13's. Both rows are removed and
the figures recorded. Open are setup (-0.207 ns at slow on 8 endpoints,
0.90 ns in all, in the register block's counters), hold (-0.024 ns at fast on one chain port register), 3 slews
at slow, 41 antenna nets, which the full route left because the stage then ran no antenna repair (it does now,
commit 7bf8988), and DRC, whose only markers are the 1,040 NW.b1 markers inside the SRAMs of the `tool:`
row, as in r10, r13 and r13b.

The two-copy test top was built to GDS on the r13 views, and its whole `signoff run` (configuration of commit
92796b5) reached a verdict: SIGNOFF FAIL, with 25 groups passed. Record failed only because its pending row was
stale once the run recorded the pair's figures (the row is now removed), and drc, lvs, sdc and levels are open.
The largest part of the kit's extra DRC rules, which run on the pair's flat GDS whatever its size, was ended by
the out-of-memory killer at 20 GB: three parts at a time need more than the machine's 47 GB, and two at a time
take longer than a session. The five other parts and the main rules report no marker that the run counts. LVS
and levels wait for a whole block run without failures; the sdc item is a `tool:` row for a top without
registers. Setup and hold at the pair's ports are met.

## Targets and results

Each figure names its run and commit; the runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Event period, reference event, two lanes (`bench_event_cycles`) | at most 5,600 cycles | 5,260 | bench `test=workload`, commit e9a371e (sign-off bench of r10) |
| Chain pass-through, no local result waiting (`bench_max_chain_cycles`) | at most 3 cycles | 3 | bench `test=chain`, commit e9a371e |
| Lane count (`LANES`) | 2 or 3, nearer the planned size | 2 | r01, commit 30c383a |
| Cells after synthesis, two lanes | planned 33,000 (corrected to about 100,000); sign-off allows 99,000 without buffers and ties | 103,662 (97,274 without buffers and ties) | r01 |
| Cells after synthesis, three lanes | | 133,597 (125,799) | r01 |
| Placed setup WNS / TNS, `func`, slow corner, 5% OCV, 0.21 ns uncertainty | within 5% of the period (-0.36 ns) | -0.063 ns / -0.21 ns on the sized outline; -0.232 ns / -1.58 ns on the frozen outline; -0.20 ns / -0.22 ns in r13 | r09 (CI), commit 10e75ee; r11 (CI), commit 59ffd9b; r13, commit 46f9b15 |
| Placed utilization | 56% planned | 49.43% (r09); 48.27% on the frozen outline (r11); 48% (r13) | r09, r11, r13 |
| Core aspect (height / width) | 1.25 | 1.2493 (2,081.76 x 2,600.64 um, frozen) | commit 59ffd9b |
| Standard-cell area after routing | fixes the outline at 56% | 2,560,435 um2 in r10, which froze the outline; 2,580,360 um2 in r13; 2,593,770 um2 (56.7%) in r21c | r10, r13 and r21c sign-off |
| Clock insertion delay / skew, slow corner, tree stage | at most 2.7 ns / 0.6 ns | 3.848 ns / 0.622 ns in r21 (missed); r13: 3.900 ns / 0.941 ns; r10: 3.373 ns / 0.542 ns | r21 and r13, tree stage logs |
| Clock insertion delay / skew, slow corner, routed and extracted | at most 2.7 ns / 0.6 ns | 4.170 ns / 1.298 ns in r21c (missed); r21: 4.195 ns / 1.335 ns; r13: 4.196 ns / 1.420 ns; r10: 4.731 ns / 2.256 ns | r21c, own clock check on the ECO database; r21 and r13 on the detailed-routed database |
| Routed setup WNS, `func`, slow corner, extracted | 0 ns | -0.207 ns, 8 endpoints, 0.90 ns in all (missed); r21 partial run: -0.180 ns, 26 endpoints, 2.37 ns; r13b: -3.037 ns, 113 endpoints (r10: -5.034 ns) | r21c whole sign-off run, ECO of commit 0f1b586; r21 `signoff run --only`, commit 6b1773f; r13b sign-off |
| Routed hold WNS, all modes and corners | 0 ns | -0.024 ns at fast, one endpoint, in `func` and `shift` (missed; the ECO's second round was stopped); met in r21 (partial run); r13b: -0.013 ns, three endpoints (r10: -0.712 ns) | r21c whole sign-off run; r21 `signoff run --only`; r13b sign-off |
| Setup WNS at global route with the corrected wire estimate, slow corner | 0 ns | -1.049 ns at the stage's end with the estimate from placement on and the lanes lower at 50% (r21); -3.229 ns after repair on the r13 tree (r18) | r21, flow of commit 6b1773f; r18 |
| Global-route overflow / router violations / antenna nets / open nets | 0 / 0 / 0 / 0 | r21c: 0 / 0 / 41 antenna nets (the ECO's full route, without antenna repair after it) / 0; r21 (partial run): 0 / 0 / 0 / 10; r13b: 0 / 0 / 0 / 0 | r21c whole sign-off run; r21 `signoff run --only`; r13b sign-off |
| Static IR drop, inside the macro | at most 2% a rail | passed | r21c whole sign-off run (r13 the same) |
| LVS of the GDS | clean | passed | r21c whole sign-off run (r13 the same) |
| DRC of the GDS, the kit's main and extra rules | clean | 1,040 NW.b1 markers, all inside the SRAM outlines (tool row); others clean | r21c whole sign-off run (r10, r13 and r13b the same) |
| DRC of `bonito_pair`, the kit's full deck run hierarchically (stand-in for the `tool:` row) | no marker outside the kit's layouts | passed: none outside the kit's SRAM layouts (2,048 off-grid pin edges inside them, not counted) | the runner command of `make check-drc-deep` on the r13 pair, started by hand |
| Well rules of the kit's deck on the streamed GDS with the SRAM layouts | no marker | none | own check `make check-wells` on r13 (and r10) |
| Gate-level simulation of the routed netlist | all runs pass | passed (sign-off's runs) | r21c whole sign-off run (r13 the same) |
| Chain slack, views against flat timing of `bonito_pair` | within 0.214 ns | +0.022 ns setup and -0.001 ns hold at slow, at most 0.012 ns at typical and fast | own correlation script (`make correlate`) on the r13 views |
| Port slack of `bonito_pair` on the views, all modes and corners | 0 ns | met | r13 views, whole `signoff run` of the pair, commit 92796b5 |
| Whole sign-off run of `bonito_pair` | SIGNOFF PASS | SIGNOFF FAIL: 25 groups passed; record failed on a stale pending row; drc (a deck part ended for want of memory), lvs, sdc (`tool:`) and levels open | r13 views, commit 92796b5 (`runs/r13/signoff_pair_whole_excerpt.txt`) |
| Mutants caught, all modules / control | 85% / 70% | passed | r21c whole sign-off run (r13 the same), and CI |
| Mutants caught by the two-copy bench, all modules / control | 85% / 70% | passed; 27 of 30 (90%) / 18 of 20 in the default draw, 28 of 30 / 19 of 20 with `--seed 7` | `signoff run --only`, commit 364ba58 |
| Line and branch coverage | 90% | passed | r21c whole sign-off run (r13 the same) |

## What is closed and what is open

Closed:
- *Bonito-HCF specification*, *Bonito-HCF interface* (ports and register map), *Bonito-HCF design review*
  (the review table) and *Bonito-HCF integration notes* (clock pins, resets, abutment, power, views and the
  two-copy test top), all in `doc/`.
- C reference model and event generator (`model/`), with the cases in `tests/cases/`.
- The whole RTL at full size (`rtl/`), frozen at commit e9a371e, and the self-checking testbench (`tb/`),
  whose runs pass on the RTL together with the mutant and coverage checks of `signoff`, in CI.
- Constraints for the `func` and `shift` modes (`constraints/`), synthesis with ORFS, and the project's own
  floorplan, power-grid, placement, scan, port-buffer, clock-tree, routing, ECO and final stages (`flow/`), with
  the GDS from `make gds`. Placement met the -0.36 ns goal in CI (runs r09 and r11) and in r13 with the platform's wire figures; with
  the corrected estimate of the current flow it reads -0.44 ns (r21), a goal that is not met. The ECO stage
  ran as part of the flow in r13 and routed its changes to no violation.
- The outline, frozen from the routed area of r10 (2,081.76 x 2,600.64 um).
- The two-copy test top `bonito_pair` (RTL, testbench, flow to GDS on routed views, sign-off configuration),
  the view scripts (`make views`, with the macro's CDL netlists), flat timing and the correlation script, and
  the pair's first whole sign-off run to a verdict.
- The project's own checks: four-state reset simulation (`make reset-x`), scan shift through every traced
  chain (`make scan-shift`), clock insertion and skew (`make check-clock`), floorplan and scan targets
  (`make check-floorplan`), and the kit's well rules on the streamed GDS (`make check-wells`), which stands
  in for the sign-off DRC's markers inside the SRAMs, and the kit's full deck run hierarchically on the
  two-copy top (`make check-drc-deep`), which stands in for the pair's sign-off DRC. Each was seen to fail on a
  bad input.

Open (each is listed with its figure in `signoff/pending`):
- Timing of the routed block. The last whole run (r21c) misses setup by 0.207 ns on 8 endpoints (the register
  block's 32-bit counters, 0.90 ns in all) and hold by 0.024 ns at one chain port register, and has 3 slews over
  their limit at slow. Its first ECO round ended with a full route, which left 41 antenna nets because the stage
  then ran no antenna repair; the stage now repairs antennas after that fallback too, and takes another round
  while antenna nets remain (commit 7bf8988), which has not been through sign-off. r13b, before the corrected
  placement estimate, missed setup by 3.04 ns on 113 endpoints in lane 0.
- Clock insertion delay (3.85 ns at r21's tree stage and 4.17 ns routed in r21c, against the own target of
  2.7 ns) and routed skew (1.30 ns in r21c, against 0.6 ns). The tree builder pads every gate subtree to the
  result buffer's deepest gates (run r22); splitting every clock gate into copies of eight took the tree stage to
  3.66 ns and 0.54 ns in a trial that is not adopted yet.
- DRC of the block reads NW.b1 markers inside the kit's SRAMs, which the check strips of their taps (a `tool:`
  row). The same well rules on the pair's GDS, where the block's layout holds the SRAMs, read no NW.b1 marker.
  Because of the block's failure, the pair's LVS cannot take the block as clean.
- The pair's DRC did not run to the end, a `tool:` row. The check runs the kit's extra rule sets flat over both
  copies, because it counts only the pair's own cells against the 10,000 above which `extra_rules = false` may
  leave them out (a run with it set still started them, and was stopped). Three parts at a time held 46.7 GB of
  the 47 GB machine when the largest part was ended (r13 record, fourth whole run), and at two at a time they
  run as one deck, longer than a session. The back-end rules mark 12,288 Metal1 pin edges off the 5 nm grid, all
  on the kit's SRAM pin shapes inside each copy, which the run did not count because its deck run ended in
  error. The project's stand-in, `make check-drc-deep`, runs the kit's full deck hierarchically with the kit's
  own runner: on the r13 pair it ran to the end in 3 hours 20 minutes and passed, its only markers being the same
  off-grid pin edges inside the kit's SRAM layouts (1,024 in each SRAM master), which it does not count. The pair's LVS and levels wait for a block run without failures; given the macro's CDL
  netlist instead, the LVS check flattens the macro into a 4.6 GB GDS that Magic had not read after 26 minutes.
- The hand-off views, the two-copy test top and its figures are r13's; they have not been rebuilt from r21c.
- The locked size limit states 66,000 planned cells against the specification's corrected 100,000 (see
  *Bonito-HCF specification*, Sizing).

Known weaknesses, not yet fixed:
- Flip-flops without a reset take a tie cell each on their reset pin (15,491 tie cells).
- Timing-driven global placement is off. It stopped in the resizer (RSZ-2008) before r06 and gave a worse WNS
  (-1.27 ns) in a trial on the r05 netlist. With OpenROAD 26Q2 it runs, but in r17 it left the tree stage 0.7 ns
  worse than r13, and it needs the flow's bar on the smallest buffers before global placement and lane fences at
  least 12 um from the core's side edges to legalize.
- Placement results move by up to 0.3 ns of WNS between runs at four and eight threads; the flow pins eight.
  The detailed router of r10 and r13 ran at ten threads (`make droute THREADS=10`), and the ECO stage of r13
  at twelve (`make eco THREADS=12`).
- The pair's bench leaves three of its 30 drawn mutants and two of its 20 control mutants alive in the
  default draw, and two and one with `--seed 7`. None changes a result. Two only delay internal steps, which
  no port shows at a fixed cycle: the loader's first write after a bank release comes in cycle n + 2 instead
  of n + 1, and a proton-read grant in the Xi pass makes the pion stream wait for the next group's Lambda
  lines (124 cycles more over `test=vertex`). The others change no port in any legal stimulus. The west
  copy's credit-return register and the scheduler's builder-read pipeline lose their resets, but the shared
  reset holds the credit count while the register clears, and the pipeline empties within four of the eight
  reset cycles. The Lambda store's SRAM read enable held high during a write, and its one-hot select loaded
  in every cycle, change only values that the output register never takes. A drained flag that ignores the
  reads in flight is covered by the flag's other terms, because the last pion slot of a pass always has the
  one before it in the slot, the skid buffer or the delay line. The builder's pion index, reloaded while it
  works, reloads the same FIFO entry.
- Five mutants of the block survive. Four change no port in any bench run: the Lambda store's output register reload, the
  acknowledge toggle's reset by aresetn alone, the divider operand load and the builder's ty clear. The fifth,
  in the pair queue's fill rule, moves only the cycle at which records leave, for which the specification
  sets no bound.
- The four-state reset simulation applies both resets together only. On the stitched netlist, scan_out is
  unknown after reset where a chain ends on a flop without reset, so `make reset-x` fails on the r13 routed
  netlist (`scan_out=xxx01xxx` in all 200 cycles). The scan shift and floorplan checks pass on r13.
- Icarus cannot read the register block's array parameters, so the four-state check reads the RTL through
  Yosys (elaborated, not optimized), which is more pessimistic about unknowns than RTL simulation.
- The RTL's simulation checks wait for each unit's reset. If the three core-reset delay registers start as
  0, 1, 1, the core sees a short reset first, and a check could fire in the short run after it.
- `make lint` reports latch warnings from the testbench's clock-gate model, and one SYNCASYNCNET warning.
- The final database carries no extraction, so `make signoff` reads the own clock check on it from an
  estimate; the routed clock figures above come from the detailed-routed database and its extraction.
- The figures of r13b come from placement and tree stages that estimated wires with the platform's figures,
  which give Metal5 less than half its extracted capacitance and every corner the nominal one. The flow now
  takes the corrected figures from placement on (r21).
- The ECO stage repairs setup by resizing alone, judged on the old extraction, and cannot buffer for it. Its
  routes can break antenna rules again (11 nets in r13, most of them at its own hold buffers); it runs up to two
  rounds of antenna repair after its detailed route. Its repairs are estimated on the old extraction, and their
  new routes miss again: on the r13 detailed route the first round left -0.301 ns of hold at fast, 45 slew and
  19 load violations on its own extraction (r13c), so the stage repairs in up to two rounds, each from the last
  one's extraction.
- When a detailed route of the ECO stage ends in error, the stage routes every signal net again, which takes
  about as long as the detailed-route stage. In r21c the second antenna round broke the connectivity of the
  `aresetn` port net (DRT-0206), and the whole design was routed again.
- `repair_design` cannot follow the ECO stage's setup resizing in the same round: on r21's route it stopped with
  RSZ-0074, because the resized pins had left their nets' global routes. The stage's own step that strengthens
  the drivers of the remaining slews and loads stands in for it after the resizing.
- The ECO stage buffers register clock pins whose slew at slow exceeds 0.18 ns. In r21 that put a buffer before
  23 of the west chain port registers, which the tree stage hangs on a short branch of their own, so their
  clock arrives later by that buffer's delay.
- Setup repair at global route lost most of what it gained with r13's placement, because the repaired and
  legalized cells were routed again round the crowded band under the SRAM column (r18: -0.804 ns on the repair's
  own estimate, -3.831 ns after the incremental route). With r21's placement it keeps it (-0.981 ns, then
  -1.049 ns), but the worst endpoints are still in lane 0.
- Lane 0 is placed below the SRAM column, where the SRAMs' data buses cross on Metal5 (60 um lower since r21).
  In r13 its nets detoured there (one 150 um connection of the worst path is routed over about 790 um, as its global-route guides
  already show), and the detailed router could not route a resizing ECO there (r14).

## Tools

The build needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, the IHP SG13G2 kit under `$PDK_ROOT`, gcc and
python3.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model cases, `signoff` function checks, and the flow through placement with the floorplan check and the early sign-off run |
| `make sim TEST=workload` | One bench run in Verilator (`TEST` is any run of the bench) |
| `make cases-check` | Reruns the model on every committed case |
| `make -C model cases` | Regenerates the cases |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make scan`, `make cts`, `make route`, `make droute`, `make eco`, `make final`, `make gds` | Flow stages, each saving its database under `build/bonito_hcf/` |
| `make views`, `make pair`, `make correlate` | Hand-off views, the two-copy test top, flat timing and the correlation |
| `make check-drc-deep` | The kit's full DRC deck on the two-copy top's GDS, run hierarchically by the kit's own runner (the stand-in for the pair's sign-off DRC) |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the own checks |
| `make ci-flow` | Placement checks and the early sign-off run on the placed database |
| `make synth-lanes3` | The three-lane synthesis of the sizing rule |

`build/` holds every result and is never committed. Run records are in `runs/`.
