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

![Placed base outline, macros and rows](runs/gurla_rfi_placement.png)

**Status: not signed off.** The RTL, testbench and flow reach detailed
placement with timing met in both modes. The placement does not route yet:
global routing overflows at both outlines. Every figure below comes from the
runs at commit aca69f2 (RTL at f61505e), recorded in runs/.

## Targets and results

| Target (the specification's) | Result | Run |
|---|---|---|
| Latency exactly 1,040 clocks for every sample | 1,040, asserted for every sample of every run | testbench, all runs |
| Both polarizations on every clock | 1.000 samples per clock per polarization | testbench, workload |
| Next pulse accepted 1,300 clocks after the last | 1,300 (1,299 is refused) | testbench, workload and spacing |
| About 40,000 cells | 53,757 cells at `FIT_WIDTH` 12 (planned size corrected) | runs/synthesis_width.rst |
| 75 MHz at ss_100C_1v60 with 400 ps uncertainty and 5% OCV | func +0.474 ns, shift +0.656 ns, placed, ideal clocks | runs/place_base.rst (P5) |
| Hold at ss and ff with 50 ps uncertainty | +0.272 ns at ss, +0.042 ns at ff, placed, ideal clocks | runs/place_base.rst (P5) |
| Starting utilization 43%, about 3:1 | 42.94%, die 3034.2 x 1153.3 um (2.6:1) | runs/place_base.rst |
| Thin revision at 47% | 47.01%, die 3034.2 x 1112.5 um, overflow 95,849 | runs/place_thin.rst |
| Signals on met1 to met4, met5 for supply only | flow setting and CI check; not yet routed | make ci-flow |
| Port budgets (5.3, 6.0, 7.0, 45 ns) | constrained and held by the early check; not measured after a tree | signoff --early |
| Static IR drop at most 3% per rail | not measured | none |
| Routing, DRC, LVS, antennas | not reached | none |

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/interface.rst, the unit chapters), review
  table (doc/design_review.rst) and integration notes (doc/integration.rst).
- Bit-exact reference model (model/) that generates the testbench cases.
- Complete RTL at full size, eight macros included.
- Self-checking testbench of eleven runs, passing in about 2 s, with coverage
  over 90% and the mutant bars met.
- Flow from synthesis through detailed placement at both outlines, with
  timing met in both modes at ss and ff, plus clock tree and global route
  stages that have run once as a trial.
- Scan shift simulation of the placed netlist through all eight chains, with
  a capture on each clock alone and a functional start after test mode
  (`make scan-sim`, runs/scan_sim.rst), and the four-state reset check in
  Icarus (`make xcheck`); each refuses its bad input.

Open (each is a row in signoff/pending):

- Global routing overflows (50,376 at 43%, 95,849 at 47%), so no detailed
  routing, GDS, extraction, power, IR, DRC or LVS exists yet. The floorplan
  needs wider gaps at the west end and at the sample-bus crossing
  (runs/place_base.rst).
- The project's own scripts for clock-pin slew and for the pin comparison
  between the revisions are not written yet.
- The thin revision does not yet reuse the base revision's scan-inserted
  netlist and chain order, and its met5 straps leave the chip's track.
- Two mutant survivors, argued unreachable from the ports and left without a
  test: a reset-less synchronizer stage in the stream receiver and the slot
  settle counter (the bars are met).
- The floorplan: units are not yet held to the regions of the plan, and two
  trial changes of density and gap width made the overflow worse
  (runs/place_base.rst).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off; only SIGNOFF PASS is signed off. It also uses Yosys with
`read_slang`, OpenROAD, Verilator, KLayout and Python 3 with NumPy, and the
sky130A PDK with its SRAM macros under `$PDK_ROOT`.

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
`make picture`, `make cts`, `make route` (global route; it stops on overflow),
`make bench` (tb/run_bench.sh) and `make signoff-ci`. The cases in tests/cases
are regenerated by `python3 model/make_cases.py`. build/ should be a link to a
folder outside the checkout; a fresh checkout builds into a plain folder.
