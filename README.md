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

![Routed top: west head, spine and eight slices](runs/2026-12-20-top-closure.png)

## Targets and results

The design is **not signed off**. The slice `wb_slice` gives SIGNOFF PASS.
The top `nemunas_wb` is routed with setup and hold met in every mode at SS and FF.
Its whole sign-off run at commit `ab19d5f` passed 19 checks, slack among
them, and was stopped after two hours, because the timing audit behind the
clocks, sdc, constrained and exceptions checks takes about 4.5 s a port on
the routed top, some 13 hours a mode for its 10,703 ports. The drop, two
pins over the slew limit and flat timing still miss; each miss stands in
`signoff/pending` with its figure.

The table gives the targets of the requirements against the figures
measured, and names the run that made each figure. The figures come from
commits up to `5a8688d`, as each run record states.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.4 fragments a cycle | 2.636 | bench `+test=throughput` |
| ALU result latency | 3 cycles | 3, asserted on every transfer | bench, every run |
| Bypassed load latency | 5 cycles without contention | 5, asserted on every idle-slice transfer | bench, every run |
| Clock, slice | 1.0 GHz, every mode, SS and FF | setup +42.6 ps (SS), hold +3.7 ps (FF) | `runs/2026-12-20-slice-signoff.rst` |
| Clock, top | 1.0 GHz, every mode, SS and FF | setup +34.5 ps (output, SS), hold +1.8 ps (FF), every mode; sign-off slack check passes | `runs/2026-12-20-top-signoff-closed.rst` |
| Flat timing | every mode, SS and FF | setup -16.5 ps at SS on `hold_alu[0]`, hold -1.5 ps at FF on a scan input; shift setup passes | `runs/2026-12-20-top-signoff-closed.rst` |
| Slice size | about 22,000 cells | 16,549 routed (96 tracker entries) | `runs/2026-12-20-slice-signoff.rst` |
| Top size | about 18,000 cells (plan 28,000) | 72,852 routed, 8,670 of them hold buffers | `runs/2026-12-20-top-closure.rst` |
| Total size | about 194,000 placed cells | 205,244 routed | `runs/2026-12-20-top-closure.rst` |
| Tracker entries | 32 to 96 | 96 | `runs/2026-12-20-tracker-size.rst` |
| Slice outline | 2:1 at 56% starting utilization | 118.2 x 58.9 um core at 56.2% | `runs/2026-12-20-slice-place-96.rst` |
| Channels between slices | at most 10 um | 4.05 um | `runs/2026-12-20-top-floorplan.rst` |
| Routing layers | slice to M6, top to M7, M8 and M9 power | slice as required; top signals on M2 to M7 by its router, with 0 violations there; sign-off's routing check of the top not run | `runs/2026-12-20-slice-signoff.rst`, `runs/2026-12-20-top-signoff-closed.rst` |
| SLVT share | at most 32% of cells | whole die 11.1%; slice 0.3%; the top's own cells 27.1% | `make vt-top CHECK_TOP_STAGE=6_final` |
| Static IR drop (estimate) | 0.6% slice, 1.8% top | slice 0.41%; top VDD 3.50%, VSS 4.01% | `runs/2026-12-20-slice-signoff.rst`, `runs/2026-12-20-top-signoff-closed.rst` |
| Scan | 136 chains within 2%, lockup latches | 136 chains of 283 to 291 (1.4%), 128 lockup latches, shift passes on the routed netlists | `make scan-top CHECK_TOP_STAGE=6_final` |
| MBIST | March C- on all 72 macros from the TAP | every macro passes on the routed netlists; planted faults fail their bits | `make mbist-top CHECK_TOP_STAGE=6_final` |
| Sign-off | SIGNOFF PASS at both levels | slice PASS; top not signed off: 19 checks pass, 4 do not finish (tool), drop and slew fail | `runs/2026-12-20-slice-signoff.rst`, `runs/2026-12-20-top-signoff-closed.rst` |

Power and IR figures rest on the macro power estimate of 1.2 mW a macro, and
every timing figure through a macro on its typical-only view, scaled for SS
and FF; they are estimates.

## Closed and open

Closed: the specification and interface with the review table; the reference
model and the testbench (eleven runs, all passing on the RTL, 98.8% of lines
and 97.9% of branches, 28 of 30 mutants); the RTL of both levels at full size,
frozen at `e2d6f13`; constraints for every mode; the slice from synthesis to a
signed-off GDS and its hand-off views; the top from synthesis through scan,
clock tree, routing, one ECO a mode and a GDS merged with the slices', with
setup and hold met in every mode; the project's own scan, MBIST, reset and
threshold checks on the routed netlists.

Open, each in `signoff/pending` with its figure: the top's static drop
(VDD 3.50% and VSS 4.01% against 1.8%, worst along the spine's south edge and
in the west head, where the nearest M6 strap of a net lies up to 11 um away);
two pins 2.7 ps over the slew limit, on drivers that the threshold swaps
made slower and that the flow's own extraction does not see; and flat
timing, which misses by 16.5 ps of setup and 1.5 ps of hold on port paths
when the port budgets count from the mean of every register. Sign-off's
clocks, sdc, constrained and exceptions checks of the routed top do not
finish: their timing audit takes about 4.5 s a port, some 13 hours a mode
for the top's 10,703 ports. The early run on the synthesized netlist passes
sdc, constrained and exceptions; nothing stands in for clocks. The repair on
the global routes is sensitive to small changes upstream: three trial fixes
made it take back its whole work (`runs/2026-12-20-top-closure.rst`).

## Using it

The test command, which CI runs, is `.ci/run`: the sign-off command's lock,
design, bench, coverage and mutant checks, the slice's flow through global
placement with equivalence and floorplan checks, the four-state reset run and
the top's early sign-off. It ends with a line `N passed, N failed`.

`make final-slice`, `make views-slice`, `make place-top` and the other targets
in `flow/*/rules.mk` rebuild every result from the committed files into
`build/`. `make signoff` builds both levels from a clean checkout to GDS,
runs the sign-off command on the slice and then on the top, and then the
project's own scan, MBIST, threshold, reset and flat-timing checks; it fails
if any of them fails. `make signoff-slice` and `make signoff-top` run one
level's sign-off alone.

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
