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

![Base outline routed to pass 8, run R5 (runs/route_base.rst), met5 straps hidden](runs/gurla_rfi_routed.png)

**Status: not signed off.** The base outline has been taken through
placement, scan, the clock trees, routing, fill and GDS, and a full
`signoff` run has judged it in both modes at every corner: SIGNOFF OPEN,
with 22 checks passed and 8 open (runs/signoff_base.rst). Detailed routing
is not finished: the routed database (run R5) ends after pass 8 of the
router with 6,779 violations, so routing, antennas, DRC, LVS, timing, slew
and clock checks fail on its detours,
and each miss stands in signoff/pending. The logic, gate-level, coverage,
mutant, constraint, placement, grid, power and IR checks pass. Figures come
from the runs at commits daafa59 to 0739994, recorded in runs/ (RTL at
52f4aa3, frozen).

## RTL freeze

The RTL is frozen at commit 52f4aa3, the last commit that changed rtl/. The
runs of the base outline (placement, clock trees, global and detailed
routing, the scan shift simulation, and the logic and gate-level checks of
`signoff` on the netlist of the global-route stage) called for no RTL
change. The registers that the RTL comparison could not pair were packed or
merged by synthesis, which now maps register arrays so that every register
pairs (run record of the RTL comparison), and the gate-level simulation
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
| 75 MHz at ss_100C_1v60 with 400 ps uncertainty and 5% OCV | -7.243 ns on the unfinished route (met on the global routes after their repair) | runs/signoff_base.rst (R5), runs/route_density.rst (J) |
| Hold at ss and ff with 50 ps uncertainty | -0.602 ns at ss, -0.175 ns at ff on the unfinished route | runs/signoff_base.rst (R5) |
| Scan shift at 20 MHz | -4.486 ns at ss on the unfinished route; the scan shift simulation passes on its netlist | runs/signoff_base.rst (R5) |
| Starting utilization 43%, about 3:1 | 42.95%, die 3062.7 x 1158.7 um (2.6:1) | doc/plan.rst, section 7.1 |
| Thin revision at 47% | 46.91%, die 3062.7 x 1117.9 um; 4,734 overflowing global-route cells against the base's 200 at four threads | runs/place_thin.rst |
| Signals on met1 to met4, met5 for supply only | held by the router's layer setting and the CI check | make ci-flow, runs/signoff_base.rst |
| Port budgets (5.3, 6.0, 7.0, 45 ns) | constrained and checked (`constrained` passes); timed with the slack above | runs/signoff_base.rst (R5) |
| Power from the workload | 81.5 mW at tt_025C_1v80, each macro counted at 4 mW or more | runs/signoff_base.rst (R5) |
| Static IR drop at most 3% per rail | VPWR 0.38%, VGND 0.32%, fed at the met5 strap ends alone | runs/signoff_base.rst (R5) |
| Routing, DRC, LVS, antennas | 6,779 router violations after pass 8, 1,629 DRC markers in 10 rules, 147 LVS shorts, 994 antenna nets | runs/route_base.rst, runs/signoff_base.rst (R5) |

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/interface.rst, the unit chapters), review
  table (doc/design_review.rst) and integration notes (doc/integration.rst).
- Bit-exact reference model (model/) that generates the testbench cases.
- Complete RTL at full size, eight macros included.
- Self-checking testbench of twelve runs, passing in about 2 s, with coverage
  over 90% and the mutant bars met. Coverage runs in CI. The newest run,
  template_reset, has not yet been through the gate-level simulation.
- Flow from synthesis to GDS driven by make: clock trees, shift-mode
  repair, repair on the global routes, detailed routing, a timing ECO
  stage, fill, extraction, final timing per mode and corner, GDS, block
  views (`make views`, run on R5) and `make signoff`. Synthesis keeps each
  unit's name on its cells.
- Scan shift simulation of the routed netlist through all eight chains
  (`make scan-sim`), the four-state reset check in Icarus (`make xcheck`)
  and the clock report (`make clock-report`), each refusing its bad input.
- The first full sign-off run of the routed base, recorded in
  runs/signoff_base.rst, with power from the workload and static IR per
  rail within the limit.
- RTL freeze, above.

Open (each is a row in signoff/pending):

- Detailed routing is not finished. Global routing after the tree and its
  repair leaves 200 overflowing cells, so detailed routing starts under a
  limit of 250 rather than at zero, and the router's count falls to about
  6,000 in nine passes and slowly after that (runs/route_base.rst). The
  signed-off database of run R5 stops after pass 8, so routing, antennas,
  LVS, DRC, setup, hold, slew, capacitance, clock slew and port skew fail on
  its detours, and `make clock-report` fails on clock-pin slew. No ECO was
  run on it. The next pass needs a placement with more room where the
  cells crowd, so that global routing can hold back more of met1.
- The comparison with the RTL passes on the netlist of the changed
  synthesis (55,502 cells, 633,977 um2 of standard cells, the same outline).
  The back end has not been run on that netlist, and the routed database of
  run R5 still holds the earlier one, on which the comparison fails (run
  record of the RTL comparison, section 1).
- The thin revision starts from the base's scan-inserted netlist and chain
  order, and keeps its pins and met5 straps where the base has them from the
  north-west corner (`make pin-compare` passes on the placed and globally
  routed databases). Its global route overflows in 4,734 cells against the
  base's 200 at the same settings, so it has not been routed.
- Two mutant survivors are left without a test, because no test at the ports
  can reach them (the bars are met):
  - `u_ring.u_sample.u_sync_stream.stage2` without its reset
    (rtl/rfi_sync.sv). The stage can then hand a request from before `rst_n`
    to the receiver once more after the release, and the word held in the
    crossing is executed again. Its handshake was cut by the reset, and the
    Interface Specification lets such a word be repeated after a reset of the
    sample domain (sections 8.1 and 10), so every output stays as specified.
  - The settle counter's condition inverted (rtl/rfi_ring_sample.sv), which
    ends the 32-clock settle one clock after the SLOT_EN word. Words reach
    the sample domain about six ring clocks (45 clocks) apart, so no template
    word can execute within the settle time, and a trigger accepted in it
    holds its slot through FIT_BUSY. The difference shows only in a STATUS
    readback word assembled in those 32 clocks, and a ring read cannot choose
    which readback word it returns.
- No test sees a template word that `rst_n` sends to a wrong address (review
  finding S2). After `rst_n` every slot needs a full in-order reload before
  its template is used, so the store's content from before the reset never
  reaches a port. The run template_reset asserts `rst_n` in every clock of a
  template write and checks the outcome at the ports. A copy of the RTL whose
  template address register is cleared by `rst_n` also passes it.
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

Other targets: `make synth`, `make place`, `make reports`, the thin revision's
`-thin` stages up to `make gds-thin`, `make pin-compare`, `make pin-compare-bad`,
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
