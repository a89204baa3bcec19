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

![Routed top of release 1.3 (layout of commit 0ed9008): west head, spine and eight slices](runs/2026-12-21-top-hold-forks.png)

## Targets and results

Release 1.3 is tagged `v1.3` (*Nemunas-WB Release 1.3*, `doc/release-1.3.rst`).
Its figures come from one `make signoff` run from a clean clone of commit
`6a5ea96`, with an empty build folder, from 2026-12-21 23:10 to 2026-12-22
01:50 UTC (the release run, `runs/2026-12-21-release-1.3.rst`); the commits after
`6a5ea96` to the tag change documents and records only, and those after the
tag add work toward releases 1.4 and 1.5 (see Open) without changing the
release's build. Both levels give SIGNOFF PASS,
the top in one run of its whole configuration with its record check
comparing every figure with `runs/signoff.csv`, and every project check and
hand-off check passes. The table gives the targets of the requirements
against that run's figures.

| Target | Specification | Release run | Check |
|---|---|---|---|
| Sustained throughput | at least 2.4 fragments a cycle | 2.636 over 2,000 cycles after 400 (seed 1): three full streams; banks uniform, at most 32 registers outstanding a bank; each register's second half queued and taken as any stream's next fragment at even odds; ALU results on a random half of each bank's cycles | bench `+test=throughput`; sign-off goals |
| ALU result latency | 3 cycles | 3, asserted on every transfer | bench, every run |
| Bypassed load latency | 5 cycles without contention | 5, asserted on every idle-slice transfer | bench, every run |
| Clock, slice | 1.0 GHz, every mode, SS and FF | setup +42.6 ps (SS), hold +3.7 ps (FF) | slice sign-off |
| Clock, top | 1.0 GHz, every mode, SS and FF | every mode at SS, TT and FF (99 of 99 items): setup 0 ps (SS), hold +1.6 ps (FF) | top sign-off |
| Flat timing | every mode, SS and FF | all five modes on the kit-rule extraction of both levels: setup -0.0 ps (SS), hold +1.7 ps (FF) | `make flat-top` |
| Slice size | about 22,000 cells | 16,549 routed (96 tracker entries) | slice sign-off |
| Top size | about 18,000 cells (plan 28,000) | 70,113 routed (by kind in `runs/2026-12-21-top-hold-forks.rst`) | final DEF |
| Total size | about 194,000 placed cells | 202,505 routed | `make vt-top` |
| Tracker entries | 32 to 96 | 96 | RTL parameter (`runs/2026-12-20-tracker-size.rst`) |
| Slice outline | 2:1 at 56% starting utilization, at most 7,345 um2 | 120.366 x 61.020 um (7,344.7 um2), core at 56.2% | slice sign-off (goals) |
| Top outline | at most 109,010 um2 | 535.464 x 203.580 um (109,009.8 um2) | top sign-off (goals) |
| Channels between slices | at most 10 um | 4.05 um | `make check-top` |
| Routing layers | slice to M6, top to M7, M8 and M9 power | routing passes at both levels, 0 router violations; no signal wire on M8 or M9 at the top | both sign-offs |
| SLVT share | at most 32% of cells | whole die 9.8%; slice 0.2%; the top's own cells 27.8% | `make vt-slice`, `make vt-top` |
| Static IR drop (estimate) | 0.6% slice, 1.8% top | slice VDD 0.30%, VSS 0.41%; top VDD 1.46%, VSS 1.275%; the project's own solver 1.44% and 1.37% | both sign-offs, `make ir-top` |
| IR drop, requirement (estimate) | 3% a rail at 1.25 times the workload's power | slice and top added, times 1.25: VDD 2.20%, VSS 2.10% | both sign-offs |
| Power (estimate) | no target | top 219.8 mW on the workload at TT, slice 19.48 mW | both sign-offs |
| Scan | 136 chains within 2%, lockup latches | 136 chains of 283 to 291 bits (1.4%), 128 lockup latches; shift passes on the routed netlists, and planted swapped, open and shortened chains are found | `make scan-top`, `make scan-faults` |
| MBIST | March C- on all 72 macros from the TAP | every macro passes on the routed netlists; a fault planted in one macro of each slice reads as its own bit through the TAP | `make mbist-top` |
| Hand-off views | agree with sign-off | timing models within the registers' spread of sign-off's port slacks at SS, TT and FF; hand-off SDCs time every port as the project's | `make handoff-check`, `make handoff-sdc-check` |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (29 checks); top SIGNOFF PASS (30 checks, record compared) | both sign-offs |

Power and IR figures rest on the macro power estimate of 1.2 mW a macro, and
every timing figure through a macro on its typical-only view, scaled for SS
and FF; they are estimates. How the top reached this layout is in `runs/`
(each record names its run) and in the release notes.

## Closed and open

Closed: the specification, interface and review table; the reference model
and testbench (eleven runs; every mutant detected at each level); the RTL of both
levels, frozen at `e2d6f13`; constraints for every mode; both levels from
synthesis to signed-off GDS; the hand-off folder of both levels with timing
models and SPEF from the kit-rule extraction, which equals sign-off's, and
one plain SDC a mode and corner; the checks of views and SDCs; the scan
and MBIST descriptions for test; the integration notes; releases 1.0 to 1.3.

Open (the sign-off pending list is empty; these are the project's own
limits):

- The slice's timing views, which the top's layout and sign-off read, come
  from the layout tool's extraction: from the kit-rule extraction some arcs
  move by up to 25 ps. Flat timing of the top on the kit-rule extraction of
  both levels passes; a top laid out against such views missed it by
  0.6 ps, so the move waits for a release that lays the top out again
  (`runs/2026-12-21-extraction.rst`, section 4).
- The top's size: 70,113 cells against a plan of 28,000, most of them
  repeaters in the spine and 5,154 hold cells on the return-stream inputs;
  a clock structure with a later common point, which would cut the hold
  cells, was not built (`runs/2026-12-21-top-hold-cells.rst`).
- Release 1.4's spare cells are in trial on branch `spares-trial`: 15
  clusters in the slice (1.34% of its cells) and 59 in the top (1.27%),
  placed after the scan stitch and fixed; scan and MBIST pass, the slice
  gave SIGNOFF PASS on an earlier draw of its sites, and sign-off's slack
  check of the top passes (setup 0 ps, hold +0.8 ps), but flat timing of
  the top misses capture setup from `mbist_en` into slice 4 by 47.5 ps at
  SS, and the top's whole sign-off has not run on it
  (`runs/2026-12-22-spares-trial.rst` on that branch).
- Release 1.5's change of function (IDCODE 0x14E57001; an aging limit of 0
  turns aging off) stands as a patch under `eco/`, which `make eco-src`
  applies to a copy under `build/eco`. Its 14 bench runs pass on the copy
  (`make eco-bench`), the two new runs fail on the frozen RTL (`make
  eco-unpatched`), and the review's findings are in `doc/design_review.rst`;
  coverage, mutants, synthesis and the metal-only ECO on release 1.4's
  routed top have not run (`runs/2026-12-22-eco-function.rst`).
- Timing margin: the flow ends at 0 ps of setup in its own timing, and the
  first global route lands 163.2 ps below the tree stage (the release run's
  layout logs; `runs/2026-12-21-top-hold-forks.rst`).

## Using it

The test command, which CI runs, is `.ci/run`: the sign-off command's lock,
design, bench, coverage and mutant checks, the slice's flow through global
placement with equivalence and floorplan checks, the four-state reset run and
the top's early sign-off. It ends with a line `N passed, N failed`.
CI passed in a fresh clone with an empty home and an empty environment at
the release run's commit `6a5ea96`, at the tag and at commit `68a9dfa`,
which holds the work after the tag (5 passed, 0 failed, in 7 to 8 minutes
each); the commits after `68a9dfa` change documents only.

`make final-slice`, `make final-top` and the other targets in
`flow/*/rules.mk` rebuild every result from the committed files into
`build/`. `make signoff` builds both levels to GDS, runs the sign-off command
on the slice and then the top's whole configuration in one run, then the
project's own checks of the routed netlists (the top's drop with the
slices' current spread over their pins, scan shift and planted scan faults,
MBIST, threshold mix, four-state reset, flat timing, floorplan checks), and
last the hand-off folder of both levels with its checks. It fails if any
step fails; the release run took 2 h 40 min, 2 h 14 min of it the top's
sign-off. After a change that moves the top's sign-off figures, `make signoff TOP_SIGNOFF_ARGS=--record` has the
top's run write them to `runs/signoff.csv` instead of comparing. The
project keeps no copy of a sign-off check beside it: its own clock check,
which stood in for sign-off's clocks check while that could not finish on
the top, was removed once the check ran and passed in the top's whole
configuration.

`make handoff` writes `build/handoff/LEVEL` (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and `sdc/MODE_CORNER.sdc`); `make handoff-check` and
`make handoff-sdc-check` check them, and their `-planted` targets see each
check fail on a planted fault. `doc/integration.rst` says which file to read
in which tool.

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`. Open tools draw the pictures, merge the GDS, extract
the routed levels for the views and time the hand-off SDCs.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and
  the power grid's derivation.
- `doc/interface.rst`: ports, registers and the outcome of meeting requests.
- `doc/integration.rst`: what chip integration takes, with the known limits.
- `doc/release-1.3.rst` and the earlier `doc/release-1.*.rst`: release
  notes, what is signed off and what is not.
- `doc/test.rst`, `doc/mbist.rst`: scan test setup and MBIST for test.
- `doc/testplan.rst`: the testbench's runs and checks.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table (`runs.csv`), sign-off figures (`signoff.csv`) and a
  record of each run that decided something.
