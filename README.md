# Nemunas-WB

Nemunas-WB is the load-return writeback stage and register-bank arbiter of one
GPU streaming multiprocessor, in ASAP7 at 1.0 GHz. It takes load fragments from
three return streams (scratchpad, L1 hit, L1 fill), steers each to the slice
that owns its register bank, extends sub-word loads, stages them in a 64-entry
buffer and writes them into the bank in cycles that ALU results leave free. Each
slice tracks both halves of every destination register and returns releases to
the sub-core schedulers. The top, `nemunas_wb`, holds the router, a TAP with
at-speed MBIST control and eight copies of one hardened partition, `wb_slice`
(72 SRAM macros in all), with full scan.

![Routed top: west head, spine and eight slices](runs/2026-12-20-top-signoff-final.png)

## Targets and results

The design is **not signed off**. The slice `wb_slice` gives SIGNOFF PASS
(28 checks) on the final tree. The top `nemunas_wb` meets setup and hold in
every mode, in the flow's own timing and in flat timing with the slices'
netlists linked in. Its sign-off run of every check but the four timing
audits gives SIGNOFF PARTIAL with 23 checks passed, slack among them in
every mode at SS, TT and FF (99 of 99 items: setup 0 ps, hold +2.9 ps),
routing, drc and lvs. The static drop misses, 2.49% on VDD and 2.43% on
VSS against 1.8%, now that each slice's own power enters the top's
analysis, and one pin of the `scan_en` tree is over the slew limit
(0.363 ns against 0.32 ns); both stand open in `signoff/pending`.
The separate run of the four timing audits (clocks, sdc, constrained,
exceptions) audits the five modes one after another, some six hours, and
was stopped after two and a half without a verdict; their stand-ins pass.

The table gives the targets of the requirements against the figures
measured, and names the run that made each figure. The layout figures come
from the layout of commit `759c96b` (`runs/2026-12-20-top-signoff-final.rst`);
the flow of the current commit rebuilds the same cells and wires with the
top's nets named differently, and sign-off was not run again on that.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.4 fragments a cycle | 2.636 | bench `+test=throughput` |
| ALU result latency | 3 cycles | 3, asserted on every transfer | bench, every run |
| Bypassed load latency | 5 cycles without contention | 5, asserted on every idle-slice transfer | bench, every run |
| Clock, slice | 1.0 GHz, every mode, SS and FF | setup +42.6 ps (SS), hold +3.7 ps (FF) | slice sign-off, `runs/2026-12-20-top-signoff-final.rst` |
| Clock, top | 1.0 GHz, every mode, SS and FF | sign-off slack passes, 99 of 99 items, every mode at SS, TT and FF: setup 0 ps (SS), output setup +56.9 ps (SS), hold +2.9 ps (FF) | `runs/2026-12-20-top-signoff-final.rst` |
| Flat timing | every mode, SS and FF | passes in all five modes: setup -0.0 ps (SS), hold +3.0 ps (FF) | `make flat-top`, `runs/2026-12-20-top-signoff-final.rst` |
| Slice size | about 22,000 cells | 16,549 routed (96 tracker entries) | `runs/2026-12-20-slice-signoff.rst` |
| Top size | about 18,000 cells (plan 28,000) | 88,047 routed: 46,879 setup repair buffers, 10,702 port buffers, 8,449 hold buffers | `runs/2026-12-20-top-correlation.rst` |
| Total size | about 194,000 placed cells | 220,439 routed | `runs/2026-12-20-top-correlation.rst` |
| Tracker entries | 32 to 96 | 96 | `runs/2026-12-20-tracker-size.rst` |
| Slice outline | 2:1 at 56% starting utilization, at most 7,345 um2 | 120.366 x 61.020 um (7,344.7 um2), core at 56.2% | slice sign-off (goals) |
| Top outline | at most 109,010 um2 | 535.464 x 203.580 um (109,009.8 um2) | `runs/2026-12-20-top-floorplan.rst` |
| Channels between slices | at most 10 um | 4.05 um | `runs/2026-12-20-top-floorplan.rst` |
| Routing layers | slice to M6, top to M7, M8 and M9 power | slice as required; top signals on M2 to M7, 0 violations in its router's reports; sign-off's routing check of the top passes, 6 of 6 items | `runs/2026-12-20-top-signoff-final.rst` |
| SLVT share | at most 32% of cells | whole die 11.2%; slice 0.2%; the top's own cells 27.6% | `make vt-top CHECK_TOP_STAGE=6_final` |
| Static IR drop (estimate) | 0.6% slice, 1.8% top | slice VDD 0.30%, VSS 0.41%; top VDD 2.49%, VSS 2.43% with the slices' power (the flow's own solver 1.55% and 1.68%); 1.28% and 1.25% on the top's cells alone (layout A) | `runs/2026-12-20-top-drop.rst`, `runs/2026-12-20-top-signoff-final.rst` |
| IR drop, requirement (estimate) | 3% a rail at 1.25 times the workload's power | slice and top added, times 1.25: VDD 3.49%, VSS 3.55% on sign-off's figures (2.31% and 2.61% on the flow's own solver for the top) | slice and top sign-off |
| Scan | 136 chains within 2%, lockup latches | 136 chains of 283 to 291 bits (1.4%), 128 lockup latches; shift passes on the routed netlists, and planted swapped, open and bypassed chains are found | `make scan-top`, `make scan-faults` |
| MBIST | March C- on all 72 macros from the TAP | every macro passes on the routed netlists; a fault planted in one macro of each slice reads as its own bit through the TAP | `make mbist-top` |
| Sign-off | SIGNOFF PASS at both levels | slice PASS (28 checks); top SIGNOFF PARTIAL (23 passed; drop and one slew pin open; the four timing audits had not reported) | `runs/2026-12-20-top-signoff-final.rst` |

Power and IR figures rest on the macro power estimate of 1.2 mW a macro, and
every timing figure through a macro on its typical-only view, scaled for SS
and FF; they are estimates.

## Closed and open

Closed: the specification and interface with the review table; the reference
model and the testbench (eleven runs, all passing on the RTL; on the slice
100% of lines and branches and 30 of 30 mutants, 30 of 30 on the top too);
the RTL of both levels at full size, frozen at `e2d6f13`; constraints for
every mode; the slice from synthesis to a signed-off GDS; the top from
synthesis through scan, clock tree, routing, one ECO a mode and a GDS merged
with the slices', with setup and hold met in every mode and flat timing met
in every mode; the top's power grid, built from the current of its regions,
with the drop of its own cells within 1.8% on both rails (layout A); the
slew of the MBIST enable's tree;
the repeated layout steps of both levels folded into `flow/lib` (final DEFs
unchanged); the scan chain and MBIST descriptions for test (`doc/test.rst`,
`doc/mbist.rst`, generated tables under `doc/`), with planted faults caught;
the hand-off views (`make handoff`) and their checks (`make handoff-check`);
the integration notes (`doc/integration.rst`).

Open, each in `signoff/pending` with its figure where sign-off judges it:

- The top's static drop with the slices' power: 2.49% on VDD and 2.43% on
  VSS against 1.8%. The grid was derived for the top's own cells (1.28% and
  1.25% on layout A, when the slices drew nothing in the top's analysis).
  With each slice's 19.5 mW, sign-off's worst points lie inside the slices'
  outlines at their centres, while the flow's own solver, with the same
  powers and feed points and the slices' current taken at their M6 pins,
  reads 1.55% and 1.68%; that difference was not settled
  (`runs/2026-12-20-top-drop.rst`).
- Slew: one pin of the `scan_en` tree at 0.363 ns against 0.32 ns, every
  mode at SS. The flow's timing holds `scan_en` constant, so only the
  design repairs at placement and behind the tree see that tree, not the
  repairs on the global routes and in the ECO that resize cells after
  them.
- Sign-off's clocks, sdc, constrained and exceptions checks on the final
  layout: their audit costs 60 to 90 minutes a mode
  (`runs/2026-12-20-top-audit-cost.rst`), and their run had not ended at
  this commit. `make clocks-top` passes in every mode at SS, TT and FF, and
  the early run on the routed database of `f0e09d1` passes sdc, constrained
  and exceptions.
- The first global route still lands far from the estimates (-366.1 ps,
  against +108.0 ps at placement and -5.5 ps behind the tree): the routes
  take about 1.5 times the wire that the estimates give. The repair there
  now keeps its work and the routed top meets timing, but the gap itself is
  measured, not removed (`runs/2026-12-20-top-correlation.rst`).
- The top's size: 88,047 cells against a plan of 28,000, most of them
  repeaters in the spine (46,879 setup repair buffers, 65% of the top's
  own power) and hold buffers in the west head (8,120). A clock structure
  that shares the derated branches and a layer plan for the spine were not
  built.
- The flow's setup margin on the final layout is 0 ps in its own timing;
  sign-off's slack check passes.
- Release 1.0 was not made: `make signoff` has not run from a clean clone.

## Using it

The test command, which CI runs, is `.ci/run`: the sign-off command's lock,
design, bench, coverage and mutant checks, the slice's flow through global
placement with equivalence and floorplan checks, the four-state reset run and
the top's early sign-off. It ends with a line `N passed, N failed`.
CI passed in a fresh clone with an empty home at commit `cc76861`
(5 passed, 0 failed, in 16 minutes).

`make final-slice`, `make final-top` and the other targets in
`flow/*/rules.mk` rebuild every result from the committed files into
`build/`. `make signoff` builds both levels to GDS, runs the sign-off command
on the slice and on the top (every check but clocks, sdc, constrained and
exceptions, whose audit of the routed top takes 60 to 90 minutes a mode; run
them with `signoff run signoff/nemunas_wb.toml --only
clocks,sdc,constrained,exceptions`), and then the project's own checks: scan
shift and planted scan faults, MBIST, threshold mix, four-state reset, flat
timing, the floorplan checks and the top's clock tree check
(`make clocks-top`). It fails if any of them fails. `make handoff` collects
the views of both levels under `build/handoff`.

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`. Open tools draw the pictures and merge the GDS.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and
  the power grid's derivation.
- `doc/interface.rst`: ports, registers and the outcome of meeting requests.
- `doc/integration.rst`: what chip integration takes, with the known limits.
- `doc/test.rst`, `doc/mbist.rst`: scan test setup and MBIST for test.
- `doc/testplan.rst`: the testbench's runs and checks.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table (`runs.csv`), sign-off figures (`signoff.csv`) and a
  record of each run that decided something.
