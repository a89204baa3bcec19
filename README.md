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

![Routed top of commit 0ed9008: west head, spine and eight slices](runs/2026-12-21-top-hold-forks.png)

## Targets and results

The latest layout is that of commit `0ed9008`. Its top flow puts the hold
delay of each return-stream input once at the input's fork, has hold repair
behind the clock tree pad only the ends that miss, and has the repair on
the global routes size cells without adding buffers; the routed top holds
70,113 cells against release 1.2's 73,882, with 5,154 hold cells against
8,710 (`runs/2026-12-21-top-hold-forks.rst`). The RTL, the constraints and
the slice are those of releases 1.0 to 1.2 (the slice's final DEF is the
same).

Both levels are signed off at that commit. Its sign-off ran in a clean
working copy of it (`runs/2026-12-21-top-audit-retry.rst`, run B): the
slice gives SIGNOFF PASS (29 checks), and the top's whole configuration,
every check in one run, gives SIGNOFF PASS (29 checks passed, clocks, sdc,
constrained and exceptions among them; frozen, antenna, rebuilt, faults
and record had nothing to judge) in three hours. The run had `--record`,
so its record check wrote the top's figures into `runs/signoff.csv`
instead of comparing them; the file was committed from it, and the
commits after `0ed9008` change the sign-off target, the pending list,
records and documents, and tidy one flow script whose rebuilt final DEF is
byte-identical (`056beaa`). The project's own checks pass on the routed
netlists of that layout (flat timing, scan, MBIST, reset, threshold mix,
floorplan, the top's clock tree and drop), and one fails: the hand-off
check of the top's timing model at SS (see Open). The top draws 219.8 mW
on the workload (an estimate): the slices 155.8 mW, the top's own cells
64.0 mW.

The four timing audits of the top (clocks, sdc, constrained and
exceptions), which earlier stood in `signoff/pending` since a run of the
whole configuration was taken to need some seven hours, passed in such a
run on release 1.2's layout (commit `f6ab12e`, same final DEF as
`a2fb9e8`): it ended in 3 h 25 min, and failed only its record check,
since four of the figures that it compares had never been written (run A
of the same record). The pending list is empty, and `make signoff` runs
the top's whole configuration.

Release 1.2 (`a2fb9e8`) is the last release made by `make signoff` from a
clean clone (`runs/2026-12-21-release-1.2.rst`, `doc/release-1.2.rst`).

The table gives the targets of the requirements against the figures
measured, and names the run that made each figure. Every layout and
sign-off figure comes from the sign-off of commit `0ed9008` in a clean
working copy (run B, and the project's own checks in the same copy,
`runs/2026-12-21-top-hold-forks.rst`, section 5) unless the row names
another; the slice's figures are those of releases 1.0 to 1.2 and of its
run there (same final DEF).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.4 fragments a cycle | 2.636 | bench `+test=throughput`; sign-off goals |
| ALU result latency | 3 cycles | 3, asserted on every transfer | bench, every run |
| Bypassed load latency | 5 cycles without contention | 5, asserted on every idle-slice transfer | bench, every run |
| Clock, slice | 1.0 GHz, every mode, SS and FF | setup +42.6 ps (SS), hold +3.7 ps (FF) | slice sign-off |
| Clock, top | 1.0 GHz, every mode, SS and FF | sign-off slack passes, 99 of 99 items, every mode at SS, TT and FF: setup 0 ps (SS), hold +1.6 ps (FF) | top sign-off, run B |
| Flat timing | every mode, SS and FF | passes in all five modes: setup -0.0 ps (SS), hold +1.6 ps (FF) | `make flat-top` |
| Slice size | about 22,000 cells | 16,549 routed (96 tracker entries) | slice sign-off |
| Top size | about 18,000 cells (plan 28,000) | 70,113 routed: 36,182 setup repair buffers, 10,706 port buffers, 2,381 delay cells at the input forks and 2,773 hold buffers, 3,823 design repair buffers (counted by name in the final DEF) | final DEF of `0ed9008`; by kind in `runs/2026-12-21-top-hold-forks.rst` |
| Total size | about 194,000 placed cells | 202,505 routed | `make vt-top` |
| Tracker entries | 32 to 96 | 96 | `runs/2026-12-20-tracker-size.rst` |
| Slice outline | 2:1 at 56% starting utilization, at most 7,345 um2 | 120.366 x 61.020 um (7,344.7 um2), core at 56.2% | slice sign-off (goals) |
| Top outline | at most 109,010 um2 | 535.464 x 203.580 um (109,009.8 um2) | top sign-off (goals), run B |
| Channels between slices | at most 10 um | 4.05 um | `make check-top` |
| Routing layers | slice to M6, top to M7, M8 and M9 power | sign-off's routing check passes at both levels: 0 violations, 0 opens, 0 shorts, no signal above M7 at the top | slice sign-off; run B |
| SLVT share | at most 32% of cells | whole die 9.8%; slice 0.2%; the top's own cells 27.8% | `make vt-slice`, `make vt-top` |
| Static IR drop (estimate) | 0.6% slice, 1.8% top | slice VDD 0.30%, VSS 0.41%; top VDD 1.46%, VSS 1.27% (sign-off); the project's own solver 1.44% and 1.37% (`make ir-top`) | slice sign-off, run B, `make ir-top` |
| IR drop, requirement (estimate) | 3% a rail at 1.25 times the workload's power | slice and top added, times 1.25: VDD 2.20%, VSS 2.10% on sign-off's figures | slice sign-off and run B |
| Scan | 136 chains within 2%, lockup latches | 136 chains of 283 to 291 bits (1.4%), 128 lockup latches; shift passes on the routed netlists, and planted swapped, open and shortened chains are found | `make scan-top`, `make scan-faults` |
| MBIST | March C- on all 72 macros from the TAP | every macro passes on the routed netlists; a fault planted in one macro of each slice reads as its own bit through the TAP | `make mbist-top` |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (29 checks); top SIGNOFF PASS (29 checks, clocks, sdc, constrained and exceptions among them; record written rather than compared) | slice sign-off; run B |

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
check and in flat timing; the top's timing audits (clocks, sdc, constrained
and exceptions) in a run of the whole configuration; the top's power grid,
built from the current of its regions, within 1.8% on both rails in
sign-off's check, once the slice's abstract gives its supply straps in
pieces; the spine's repeaters sized ahead of routing for the wire that the
routes take, which brought the first global route from -366.1 ps to
-167.1 ps and the top from 88,047 cells to 73,882; the return-stream
inputs' hold delay put once at each fork, with the repair on the global
routes sizing cells only, which took the top to 70,113 cells and the
global-route stage's end from -40.6 ps to -22.9 ps; the slew and
capacitance of every pin, the trees that the modes hold constant included
(the ECO upsizes their drivers, sign-off's electrical check passes); the
repeated layout steps of both levels folded into `flow/lib` (final DEFs
unchanged); the scan chain and MBIST descriptions for test (`doc/test.rst`,
`doc/mbist.rst`, generated tables under `doc/`, now from the layout of
`0ed9008`), with planted faults caught; the hand-off views (`make
handoff`) and their checks (`make handoff-check`); the integration notes
(`doc/integration.rst`); releases 1.0, 1.1 and 1.2 from clean clones
(`doc/release-1.0.rst`, `doc/release-1.1.rst`, `doc/release-1.2.rst`).

Open (the pending list is empty; these are the project's own misses and
limits):

- The hand-off check of the top's timing model fails at SS on the layout
  of `0ed9008`: `scan_out[84]` and `scan_out[79]` differ from sign-off by
  27.0 to 29.2 ps more than the other ports, against the check's
  tolerance of 26.7 ps (the registers' spread of clock arrival); sign-off
  gives them 140.6 to 446.4 ps of slack, and TT and FF pass. Release 1.2's
  views passed (worst +21.8 ps at SS). An SS model written from sign-off's
  own extraction passed the same comparison, so the miss is the flow's
  extraction of those long nets; the views are still written from it
  (`runs/2026-12-21-top-hold-forks.rst`, section 5).
- The first global route lands 163.2 ps below the tree stage (total
  -4,933.0 ps); the repair on the global routes takes it to -22.9 ps and
  the ECOs close the rest. A layer plan that kept the long nets off M2 and
  M3 made it worse, and the earlier attempts on the estimate's values and
  the drop bands left it where it was (`runs/2026-12-21-top-setup-estimate.rst`,
  `runs/2026-12-21-top-gap-trials.rst`, `runs/2026-12-20-top-correlation.rst`).
- The top's size: 70,113 cells against a plan of 28,000, most of them
  repeaters in the spine (36,182 setup repair buffers) and hold cells in
  the west head (5,154). Each return-stream input needs 30 to 50 ps of
  hold at FF against the mean arrival, of which the 5% derates on two
  whole clock paths make about 25 ps; the flow's timer gives a port's
  budget no credit for the tree it shares with the capturing register, so
  a clock structure with a later common point would not cut them, and a
  shorter tree, which would, was not built
  (`runs/2026-12-21-top-hold-cells.rst`).
- The flow's setup margin on the final layout is 0 ps in its own timing;
  sign-off's slack check passes with 0 ps.

## Using it

The test command, which CI runs, is `.ci/run`: the sign-off command's lock,
design, bench, coverage and mutant checks, the slice's flow through global
placement with equivalence and floorplan checks, the four-state reset run and
the top's early sign-off. It ends with a line `N passed, N failed`.
CI passed in a fresh clone with an empty home and an empty environment at
commit `3aac297` (5 passed, 0 failed, in 9 minutes); the commits after it
change records and documents, and tidy one layout script of the top,
which CI does not run (`056beaa`, same final DEF).

`make final-slice`, `make final-top` and the other targets in
`flow/*/rules.mk` rebuild every result from the committed files into
`build/`. `make signoff` builds both levels to GDS, runs the sign-off command
on the slice and then the top's whole configuration in one run, and then
the project's own checks: the top's drop with the slices' current spread
over their pins (`make ir-top`), scan shift and planted scan faults, MBIST,
threshold mix, four-state reset, flat timing, the floorplan checks and the
top's clock tree check (`make clocks-top`). It fails if any of them fails.
On this machine the layout of both levels took about ten minutes, the
slice's sign-off nine and the top's whole configuration 3 h 25 min (run A),
so the whole target takes some four hours. After a change that moves the
top's sign-off figures, `make signoff TOP_SIGNOFF_ARGS=--record` has the
top's run write them to `runs/signoff.csv` instead of comparing. While
working, `make -j5 audit-top` runs the four timing audits with each mode
alone, side by side (some eighty minutes), and `make early-final-top` runs
sdc, constrained and exceptions in every mode at once on the routed
netlist with ideal clocks (some twenty-five minutes). `make handoff`
collects the views of both levels under `build/handoff`, and `make
handoff-check` compares the top's against its layout and sign-off's port
slacks.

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
