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

![Routed top of release 1.2: west head, spine and eight slices](runs/2026-12-21-release-1.2.png)

## Targets and results

Release 1.2 is commit `a2fb9e8`: `make signoff` ran once from a clean clone
of it and ended with `signoff: every step passed`
(`runs/2026-12-21-release-1.2.rst`, release notes in `doc/release-1.2.rst`).
The top's sign-off in that run recorded its figures into `runs/signoff.csv`
rather than comparing them, since the new layout moves them; the file was
committed from the run (`4a2c7cf`). Release 1.2 keeps
the RTL, the constraints and the slice of releases 1.0 (`e5e7943`) and 1.1
(`2dec6cf`), and changes the top's layout flow: setup repair ahead of
routing sizes the spine's repeaters for the wire that the routes take, and
the routed top holds 73,882 cells against 88,047
(`runs/2026-12-21-top-setup-estimate.rst`).
The design is **not signed off as a whole**. The slice `wb_slice` gives
SIGNOFF PASS (29 checks). The top `nemunas_wb` gives SIGNOFF PARTIAL with
25 checks passed and none failed (its record check wrote the figures
rather than comparing them), among them slack
(99 of 99 items: setup 0 ps, hold +1.9 ps in every mode at SS, TT and FF),
electrical (worst slew 0.207 ns against 0.32 ns), ir (1.49% on VDD, 1.32% on
VSS, against 1.8%), power (219.8 mW on the workload, against 240.4 mW in
release 1.1), routing, drc, lvs and levels. Four checks
are left out, each in `signoff/pending` as a limit of the sign-off command
itself, with stand-ins of the project's own:

- clocks, sdc, constrained and exceptions: the command's timing audit of the
  routed top takes seventy to eighty-six minutes a mode and a run of the whole
  configuration audits two modes at a time, some seven hours. On the
  release 1.2 layout, `make -j5 audit-top` (each mode alone, side by side)
  passes clocks in every mode and every item that one mode decides, and
  fails only the items that judge across modes, by construction; `make
  early-final-top` (all modes at once, ideal clocks) passes sdc, constrained
  and exceptions; `make clocks-top` passes in every mode at SS, TT and FF.

The table gives the targets of the requirements against the figures
measured, and names the run that made each figure. Every layout and sign-off
figure comes from the release run on commit `a2fb9e8`
(`runs/2026-12-21-release-1.2.rst`) unless the row names another; the
slice's figures are those of releases 1.0 and 1.1 (same final DEF).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.4 fragments a cycle | 2.636 | bench `+test=throughput`; sign-off goals |
| ALU result latency | 3 cycles | 3, asserted on every transfer | bench, every run |
| Bypassed load latency | 5 cycles without contention | 5, asserted on every idle-slice transfer | bench, every run |
| Clock, slice | 1.0 GHz, every mode, SS and FF | setup +42.6 ps (SS), hold +3.7 ps (FF) | slice sign-off, release run |
| Clock, top | 1.0 GHz, every mode, SS and FF | sign-off slack passes, 99 of 99 items, every mode at SS, TT and FF: setup 0 ps (SS), output setup +62.7 ps (SS), hold +1.9 ps (FF) | top sign-off, release run |
| Flat timing | every mode, SS and FF | passes in all five modes: setup -0.0 ps (SS), hold +1.9 ps (FF) | `make flat-top`, release run |
| Slice size | about 22,000 cells | 16,549 routed (96 tracker entries) | slice sign-off, release run |
| Top size | about 18,000 cells (plan 28,000) | 73,882 routed: 36,284 setup repair buffers, 10,706 port buffers, 8,710 hold buffers, 3,779 design repair buffers (counted by name in the release's final DEF) | release run's final DEF; by kind in `runs/2026-12-21-top-setup-estimate.rst` |
| Total size | about 194,000 placed cells | 206,274 routed | `make vt-top`, release run |
| Tracker entries | 32 to 96 | 96 | `runs/2026-12-20-tracker-size.rst` |
| Slice outline | 2:1 at 56% starting utilization, at most 7,345 um2 | 120.366 x 61.020 um (7,344.7 um2), core at 56.2% | slice sign-off (goals), release run |
| Top outline | at most 109,010 um2 | 535.464 x 203.580 um (109,009.8 um2) | top sign-off (goals), release run |
| Channels between slices | at most 10 um | 4.05 um | `make check-top`, release run |
| Routing layers | slice to M6, top to M7, M8 and M9 power | sign-off's routing check passes at both levels: 0 violations, 0 opens, 0 shorts, no signal above M7 at the top | release run |
| SLVT share | at most 32% of cells | whole die 9.7%; slice 0.2%; the top's own cells 26.8% | `make vt-slice`, `make vt-top`, release run |
| Static IR drop (estimate) | 0.6% slice, 1.8% top | slice VDD 0.30%, VSS 0.41%; top VDD 1.49%, VSS 1.32% (sign-off); the project's own solver 1.53% and 1.41% (`make ir-top`) | slice and top sign-off, `make ir-top`, release run |
| IR drop, requirement (estimate) | 3% a rail at 1.25 times the workload's power | slice and top added, times 1.25: VDD 2.24%, VSS 2.16% on sign-off's figures | release run |
| Scan | 136 chains within 2%, lockup latches | 136 chains of 283 to 291 bits (1.4%), 128 lockup latches; shift passes on the routed netlists, and planted swapped, open and shortened chains are found | `make scan-top`, `make scan-faults`, release run |
| MBIST | March C- on all 72 macros from the TAP | every macro passes on the routed netlists; a fault planted in one macro of each slice reads as its own bit through the TAP | `make mbist-top`, release run |
| Sign-off | SIGNOFF PASS at both levels | slice PASS (29 checks); top SIGNOFF PARTIAL (25 passed, none failed, record written rather than compared; the four timing audits left out as the command's limits, with stand-ins) | release run |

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
with the slices', with setup and hold met in every mode in sign-off's slack
check and in flat timing; the top's power grid, built from the current of its
regions, within 1.8% on both rails in sign-off's check (1.49% and 1.32%),
once the slice's abstract gives its supply straps in pieces; the spine's
repeaters sized ahead of routing for the wire that the routes take, which
brought the first global route from -366.1 ps to -167.1 ps and the top
from 88,047 cells to 73,882; the slew and capacitance of every pin, the
trees that the modes hold constant included
(the ECO upsizes their drivers, sign-off's electrical check passes); the
repeated layout steps of both levels folded into `flow/lib` (final DEFs
unchanged); the scan chain and MBIST descriptions for test (`doc/test.rst`,
`doc/mbist.rst`, generated tables under `doc/`), with planted faults caught;
the hand-off views (`make handoff`) and their checks (`make handoff-check`);
the integration notes (`doc/integration.rst`); releases 1.0, 1.1 and 1.2
from clean clones (`doc/release-1.0.rst`, `doc/release-1.1.rst`,
`doc/release-1.2.rst`).

Open, each in `signoff/pending` with its figure where sign-off judges it:

- Sign-off's clocks, sdc, constrained and exceptions checks of the top: a
  run of the whole configuration takes some seven hours; `make -j5
  audit-top`, `make early-final-top` and `make clocks-top` stand in, and
  were run again on the release 1.2 layout
  (`runs/2026-12-21-release-1.0.rst`, `runs/2026-12-21-release-1.2.rst`).
- The first global route still lands 167.1 ps below the tree stage
  (total -37,677.5 ps), against -366.1 ps (total -173,129.6 ps) before
  setup repair took the routes' wire into account; the placement reads
  -143.8 ps on those wires. The repair on the global routes ends at
  -40.6 ps and the ECOs close the rest. A layer plan that kept the long
  nets off M2 and M3 made it worse, and the earlier attempts on the
  estimate's values and the drop bands left it where it was
  (`runs/2026-12-21-top-setup-estimate.rst`,
  `runs/2026-12-21-top-gap-trials.rst`, `runs/2026-12-20-top-correlation.rst`).
- The top's size: 73,882 cells against a plan of 28,000, most of them
  repeaters in the spine (36,284 setup repair buffers) and hold buffers in
  the west head (8,710). The hold cells come from the 1,641 return-stream
  inputs, each feeding two skid entries that need 30 to 50 ps at FF against
  the mean arrival, of which the 5% derates on two whole clock paths make
  about 25 ps; the flow's timer gives a port's budget no credit for the
  tree it shares with the capturing register, so only a shorter tree would
  cut them, and one was not built. Padding each input once at its fork
  saved 3,589 hold cells on the new flow but cost 6,652 setup repair
  buffers, and was not landed (`runs/2026-12-21-top-setup-estimate.rst`,
  `runs/2026-12-21-top-hold-cells.rst`).
- The flow's setup margin on the final layout is 0 ps in its own timing;
  sign-off's slack check passes with 0 ps.

## Using it

The test command, which CI runs, is `.ci/run`: the sign-off command's lock,
design, bench, coverage and mutant checks, the slice's flow through global
placement with equivalence and floorplan checks, the four-state reset run and
the top's early sign-off. It ends with a line `N passed, N failed`.
CI passed in a fresh clone with an empty home and an empty environment at
commit `a2fb9e8` (5 passed, 0 failed, in 12 minutes); the commits after it
change records and documents only.

`make final-slice`, `make final-top` and the other targets in
`flow/*/rules.mk` rebuild every result from the committed files into
`build/`. `make signoff` builds both levels to GDS, runs the sign-off command
on the slice and on the top (every check but clocks, sdc, constrained and
exceptions), and then the project's own checks: the top's drop with the
slices' current spread over their pins (`make ir-top`), scan shift and
planted scan faults, MBIST, threshold mix, four-state reset, flat timing,
the floorplan checks and the top's clock tree check (`make clocks-top`). It
fails if any of them fails; from a clean clone it took 1 h 39 min,
1 h 59 min and 1 h 51 min on this machine. After a change that moves the
top's sign-off figures, `make signoff TOP_SIGNOFF_CHECKS='project,function,logic,layout,decks,corners,parasitics,slack,electrical --record'`
has the top's run write them to `runs/signoff.csv` instead of comparing,
as release 1.2's run did. `make -j5 audit-top` runs the four left-out checks with each
mode alone, side by side (some eighty minutes), and `make early-final-top`
runs sdc, constrained and exceptions in every mode at once on the routed
netlist with ideal clocks (some twenty-five minutes); the whole
configuration's run of them is `signoff run signoff/nemunas_wb.toml --only
clocks,sdc,constrained,exceptions`. `make handoff` collects the views of
both levels under `build/handoff`, and `make handoff-check` compares the
top's against its layout and sign-off's port slacks.

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`. Open tools draw the pictures and merge the GDS.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and
  the power grid's derivation.
- `doc/interface.rst`: ports, registers and the outcome of meeting requests.
- `doc/integration.rst`: what chip integration takes, with the known limits.
- `doc/release-1.2.rst`, `doc/release-1.1.rst`, `doc/release-1.0.rst`:
  release notes, what is signed off and what is not.
- `doc/test.rst`, `doc/mbist.rst`: scan test setup and MBIST for test.
- `doc/testplan.rst`: the testbench's runs and checks.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table (`runs.csv`), sign-off figures (`signoff.csv`) and a
  record of each run that decided something.
