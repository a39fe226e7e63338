# Gurla-RFI

Gurla-RFI removes air-route radar pulses from one 75 MS/s subband of a
dual-polarization L-band radio-telescope receiver. Every sample passes through
a 1,040-clock delay line. A detector finds a pulse, a fit engine estimates a
chirped model of it from a 256-sample window of each polarization, and a
canceller subtracts the fitted model from the delayed samples before they
leave for the channelizer. Each pulse also produces a 64-bit event record, and
the block is configured over a byte-wide register ring on its own clock. The
block is one flat level, `gurla_rfi`, on sky130hd with eight SRAM macros. Its
late revision `gurla_rfi_thin` loses a strip at the south edge.

![Base outline after the clock trees, run T2 (runs/place_congestion.rst)](runs/gurla_rfi_placement.png)

**Status: not signed off.** The RTL, testbench and flow reach detailed
routing of the base outline. Placement at a density of 0.65, the clock trees,
the shift-mode repair and a repair on the global routes leave 200 overflowing
global-route cells with setup met at ss and -0.022 ns of hold at ff, and
detailed routing of that database (run R4, at most 24 passes) is running. No
routed database, GDS or full sign-off run exists yet. Every figure below
comes from the runs at commit daafa59 and the settings committed after it,
recorded in runs/ (RTL at 52f4aa3).

## RTL freeze

The RTL is frozen at commit 52f4aa3, the last commit that changed rtl/. The
runs of the base outline (placement, clock trees, global and detailed
routing, the scan shift simulation, and the logic and gate-level checks of
`signoff` on the netlist of the global-route stage) called for no RTL
change. The registers that the RTL comparison could not pair were packed or
merged by synthesis (runs/rtl_check.rst), and the gate-level simulation
passed every testbench run on both netlists. From here on an RTL change needs
a reason from a report, a review or a failing test. The outline figures at
freeze, by the utilization definition of doc/plan.rst section 7.1, are:

| Figure | Base revision (43%) | Thin revision (47%) |
|---|---|---|
| Standard-cell area entering the floorplan | 633,407 um2 | 633,407 um2 |
| Utilization | 42.95% | 46.91% |
| Core | 3051.6 x 1137.0 um | 3051.6 x 1096.2 um |
| Die | 3062.7 x 1158.7 um | 3062.7 x 1117.9 um |
| die_area_um2 | 3,548,789 | 3,423,831 |

## Targets and results

| Target (the specification's) | Result | Run |
|---|---|---|
| Latency exactly 1,040 clocks for every sample | 1,040, asserted for every sample of every run | testbench, all runs |
| Both polarizations on every clock | 1.000 samples per clock per polarization | testbench, workload |
| Next pulse accepted 1,300 clocks after the last | 1,300 (1,299 is refused) | testbench, workload and spacing |
| About 40,000 cells | 55,357 cells at `FIT_WIDTH` 12 with unit names kept (planned size corrected) | runs/synthesis_width.rst, runs/place_congestion.rst |
| 75 MHz at ss_100C_1v60 with 400 ps uncertainty and 5% OCV | met on the global routes after their repair (-0.781 ns before it) | runs/route_density.rst (J) |
| Hold at ss and ff with 50 ps uncertainty | met at ss, -0.022 ns at ff on the global routes after their repair | runs/route_density.rst (J) |
| Scan shift at 20 MHz | met after the tree and the shift-mode repair (placement parasitics) | runs/route_density.rst (J) |
| Starting utilization 43%, about 3:1 | 42.95%, die 3062.7 x 1158.7 um (2.6:1) | doc/plan.rst, section 7.1 |
| Thin revision at 47% | 46.91%, die 3062.7 x 1117.9 um (floorplan only) | doc/plan.rst, section 7.1 |
| Signals on met1 to met4, met5 for supply only | flow setting and CI check; not yet routed | make ci-flow |
| Port budgets (5.3, 6.0, 7.0, 45 ns) | constrained and held by the early check; not measured after routing | signoff --early |
| Static IR drop at most 3% per rail | not measured | none |
| Routing, DRC, LVS, antennas | detailed routing running with 200 global-route overflow; 59,856 router violations after pass 2 | runs/route_base.rst (R4) |

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/interface.rst, the unit chapters), review
  table (doc/design_review.rst) and integration notes (doc/integration.rst).
- Bit-exact reference model (model/) that generates the testbench cases.
- Complete RTL at full size, eight macros included.
- Self-checking testbench of eleven runs, passing in about 2 s, with coverage
  over 90% and the mutant bars met. Coverage runs in CI.
- Flow from synthesis through the clock trees, the shift-mode repair and
  global routing, with the stages for detailed routing, fill, extraction,
  final timing per mode and corner, GDS, block views (`make views`) and
  `make signoff` written. Synthesis keeps each unit's name on its cells.
- Scan shift simulation of the placed netlist through all eight chains
  (`make scan-sim`, runs/scan_sim.rst), the four-state reset check in Icarus
  (`make xcheck`), each refusing its bad input.

Open (each is a row in signoff/pending):

- Global routing after the tree and its repair overflows in 200 cells,
  most of them in the gcell row of the south macros' port-0 pins, so
  detailed routing starts under a limit of 250 rather than at zero. No
  routed database, GDS, extraction, power, IR, DRC or LVS exists yet, and the
  full sign-off run of the routed block has not been made.
- The sign-off check that compares the netlist with the RTL fails on
  registers that synthesis packed into memory words or merged, 355 of them
  after the registers that synthesis moved were listed
  (runs/rtl_check.rst).
- Antenna repair on the global routes stops while cells overflow (GRT-0232),
  so antennas are left to the rounds after detailed routing.
- The clock report (`make clock-report`, with its bad input in
  `make clock-report-bad`) is written and has not run, since it reads the
  final database. The pin comparison between the revisions is not written.
- The thin revision has not been placed with the current floorplan, does not
  yet reuse the base revision's scan-inserted netlist and chain order, and its
  met5 straps leave the chip's track.
- Two mutant survivors, argued unreachable from the ports and left without a
  test: a reset-less synchronizer stage in the stream receiver and the slot
  settle counter (the bars are met).
- The global router stopped with GRT-0229 (an edge usage of 65,535) in four
  routability-driven experiments. Routability-driven placement is now off.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off; only SIGNOFF PASS is signed off. It also uses Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout (with the installed
flow's `def2stream.py` and `generate_klayout_tech.py` under `$FLOW_HOME` for
the GDS) and Python 3 with NumPy, and the sky130A PDK with its SRAM macros
under `$PDK_ROOT`.

## Use

The test command, which CI runs:

```
bash .ci/run
```

It runs `signoff run signoff/gurla_rfi.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its own checks (`make ci-flow`), the
early sign-off check on the placed database, and the floorplan check with its
bad-input case.

Other targets: `make synth`, `make place`, `make reports`, `make place-thin`,
`make picture`, `make cts`, `make scan-repair`, `make global-route` (repair
on the global routes; it stops above `ROUTE_MAX_OVERFLOW`), `make route`
(detailed routing, at most `ROUTE_ITERATIONS` passes), `make eco` (timing
ECO on the routed database), `make final` (fill, extraction, final timing),
`make gds`, `make views`, `make picture-routed`, `make clock-report`,
`make signoff` (the full `signoff` run and the project's own scripts;
`SIGNOFF_ARGS=--record` renews runs/signoff.csv), `make bench`
(tb/run_bench.sh) and `make signoff-ci`. The flow
runs on seven threads and detailed routing on fourteen, fixed in
flow/config.mk, because results depend on the thread count. The cases in tests/cases
are regenerated by `python3 model/make_cases.py`. build/ should be a link to a
folder outside the checkout; a fresh checkout builds into a plain folder.
