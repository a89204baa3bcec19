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

![Routed top: west head, spine and eight slices](runs/2026-12-20-top-route.png)

## Targets and results

The design is **not signed off**. The slice `wb_slice` gives SIGNOFF PASS. The
top `nemunas_wb` is routed, and its whole sign-off run fails on setup in the
north port strip, the slew of `test_mode`, hold in the test modes and IR drop;
each miss stands in `signoff/pending` with its figure. That run had not given
its verdict after about two hours, when its timing audits (routing, clocks,
sdc, constrained, exceptions) were still running, so those checks of the
routed top are not yet reported.
The table gives the targets of the requirements against the figures measured;
the run that made each figure is named. The figures come from commits up to
`effaaea`, as each run record states.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.4 fragments a cycle | 2.636 | bench `+test=throughput` |
| ALU result latency | 3 cycles | 3, asserted on every transfer | bench, every run |
| Bypassed load latency | 5 cycles without contention | 5, asserted on every idle-slice transfer | bench, every run |
| Clock, slice | 1.0 GHz, every mode, SS and FF | setup +43.2 ps (SS), hold +4.0 ps (FF) | `runs/2026-12-20-slice-signoff.rst` |
| Clock, top | 1.0 GHz, every mode, SS and FF | setup -333.0 ps at SS (north port strip), hold -69.3 ps in shift at FF | `runs/2026-12-20-top-signoff.rst` |
| Flat timing | every mode, SS and FF | setup -351.6 ps at SS in capture; shift passes | `runs/2026-12-20-top-route.rst` |
| Slice size | about 22,000 cells | 16,458 routed (96 tracker entries) | `runs/2026-12-20-slice-route.rst` |
| Top size | about 18,000 cells (plan 28,000) | 81,488 routed, 19,038 of them hold buffers | `runs/2026-12-20-top-route.rst` |
| Total size | about 194,000 placed cells | 213,152 routed | `runs/2026-12-20-tracker-size.rst`, `make vt-top` |
| Tracker entries | 32 to 96 | 96 | `runs/2026-12-20-tracker-size.rst` |
| Slice outline | 2:1 at 56% starting utilization | 118.2 x 58.9 um core at 56.2% | `runs/2026-12-20-slice-place-96.rst` |
| Channels between slices | at most 10 um | 4.05 um | `runs/2026-12-20-top-floorplan.rst` |
| Routing layers | slice to M6, top to M7, M8 and M9 power | slice as required; top signals on M2 to M7 by its router, not yet judged by sign-off | `runs/2026-12-20-slice-signoff.rst`, `runs/2026-12-20-top-route.rst` |
| SLVT share | at most 32% of cells | whole die 12.4%; slice 0.2%; the top's own cells 32.1% | `make vt-top CHECK_TOP_STAGE=6_final` |
| Static IR drop (estimate) | 0.6% slice, 1.8% top | slice 0.41%; top 19.8% VDD, 10.7% VSS | `runs/2026-12-20-slice-signoff.rst`, `runs/2026-12-20-top-signoff.rst` |
| Scan | 136 chains within 2%, lockup latches | 136 chains of 283 to 291 (1.39%), 128 lockup latches, shift passes on the routed netlists | `runs/2026-12-20-top-scan.rst` |
| MBIST | March C- on all 72 macros from the TAP | every macro passes on the routed netlists; planted faults fail their bits | `make mbist-top CHECK_TOP_STAGE=6_final` |
| Sign-off | SIGNOFF PASS at both levels | slice PASS; top FAIL | `runs/2026-12-20-slice-signoff.rst`, `runs/2026-12-20-top-signoff.rst` |

Power and IR figures rest on the macro power estimate of 1.2 mW a macro, and
every timing figure through a macro on its typical-only view, scaled for SS
and FF; they are estimates.

## Closed and open

Closed: the specification and interface with the review table; the reference
model and the testbench (eleven runs, all passing on the RTL, 98.8% of lines
and 97.9% of branches, 28 of 30 mutants); the RTL of both levels at full size,
frozen at `e2d6f13`; constraints for every mode; the slice from synthesis to a
signed-off GDS and its hand-off views; the top through scan, clock tree,
routing and a GDS merged with the slices'; the project's own scan, MBIST,
reset, threshold and flat-timing checks.

Open, each in `signoff/pending` with its figure: the top's setup and
capacitance in the north port strip over slice 3, the slew of `test_mode`,
hold in shift and capture after routing, the top's IR drop (its port strips
and the spine edge reach the mesh through too few M6 straps), the SLVT share
of the top's own cells, and flat timing. The top's hold buffers (19,038) come
from input ports whose registers see the clock later than the mean arrival
that the port budgets count from.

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
