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

![Placed top: west head, spine and eight slices](runs/2026-12-20-top-place.png)

## Targets and results

The design is **not signed off**. The slice's whole sign-off run is open on one
check; the top has been placed but not yet routed. The table below gives the
targets of the requirements against the figures measured so far; the run that
made each figure is named, and every figure comes from commit `5b252aa` or
earlier, as its run record states.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.4 fragments a cycle | 2.636 | bench `+test=throughput` |
| ALU result latency | 3 cycles | 3, asserted on every transfer | bench, every run |
| Bypassed load latency | 5 cycles without contention | 5, asserted on every idle-slice transfer | bench, every run |
| Clock, slice | 1.0 GHz at SS and FF, every mode | setup +43.2 ps (SS), hold +4.0 ps (FF) | `runs/2026-12-20-slice-signoff.rst` |
| Clock, top | 1.0 GHz at SS and FF, every mode | setup +92.6 ps at SS, func, placed | `runs/2026-12-20-top-place.rst` |
| Slice size | about 22,000 cells | 16,458 routed (96 tracker entries) | `runs/2026-12-20-slice-route.rst` |
| Top size | about 18,000 cells (plan 28,000) | 36,962 placed | `runs/2026-12-20-top-place.rst` |
| Total size | about 194,000 placed cells | about 168,600 (slices routed, top placed) | `runs/2026-12-20-tracker-size.rst` |
| Tracker entries | 32 to 96 | 96 | `runs/2026-12-20-tracker-size.rst` |
| Slice outline | 2:1 at 56% starting utilization | 118.2 x 58.9 um core at 56.2% | `runs/2026-12-20-slice-place-96.rst` |
| Channels between slices | at most 10 um | 4.05 um | `runs/2026-12-20-top-floorplan.rst` |
| SLVT share | at most 32% of cells | slice 0.7% routed; top's own cells 27.1% placed | `runs/2026-12-20-slice-checks.rst`, `runs/2026-12-20-top-place.rst` |
| Static IR drop | 3% a rail at 1.25x power (0.6% slice, 1.8% top) | slice 0.41% (estimate: macro power); top not run | `runs/2026-12-20-slice-signoff.rst` |
| Scan | 136 chains within 2%, lockup latches | slice: 16 chains of 258 or 259, shift passes; top: not stitched | `runs/2026-12-20-slice-checks.rst` |
| MBIST | March C- on all 72 macros through the TAP | every macro passes, a planted fault fails its bit (RTL and placed netlists) | bench `+test=mbist_fault`, `make mbist-top` |
| Sign-off | SIGNOFF PASS at both levels | slice OPEN (gate simulation); top not run | `runs/2026-12-20-slice-signoff.rst` |

The IR figure and the power behind it rest on the macro power estimate of 1.2 mW
a macro and on the macro's typical-only timing view, scaled for SS and FF; they
are estimates.

## Closed and open

Closed: the specification and interface, the review table, the reference model
and testbench (eleven runs, all passing on the RTL), the RTL of both levels at
full size, constraints for every mode, the slice through routing, GDS and a
whole sign-off run, and the top through placement.

Open, each with its figure in `signoff/pending`: the top's scan stitching, clock
tree, routing, power grid to the bumps and sign-off; the mutant bar (24 of 30
caught); flat timing across the hierarchy. The total cell count is below the
requirements' estimate at every accepted tracker size.

## Using it

The test command, which CI runs, is `.ci/run`: the sign-off command's lock,
design, bench, coverage and mutant checks, the slice's flow through global
placement with equivalence and floorplan checks, the four-state reset run and
the top's early sign-off. It ends with a line `N passed, N failed`.

`make final-slice`, `make views-slice`, `make place-top` and the other targets
in `flow/*/rules.mk` rebuild every result from the committed files into
`build/`. `make signoff-slice` runs the whole sign-off of the slice.

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`. Open tools draw the pictures and merge the GDS.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers and the outcome of meeting requests.
- `doc/testplan.rst`: the testbench's runs and checks.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table (`runs.csv`), sign-off figures (`signoff.csv`) and a
  record of each run that decided something.
