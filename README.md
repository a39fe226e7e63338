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

![Base outline at 2.93:1, run R6a routed (134 router violations, no ECO), met5 straps hidden (runs/signoff_r6.rst)](runs/gurla_rfi_r6a_routed.png)

**Status: not signed off.** The base outline is 2.93:1 (die 3224.1 x
1101.6 um, 3,551,633 um2) at 43%. The last routed database that went
through a full `signoff` run is still R6a (runs/signoff_r6.rst): SIGNOFF
FAIL, 22 checks passed, open routing (134 router violations), antenna (753
nets), DRC, LVS, slack (func setup -9.354 ns at ss), clocks and electrical.
Its timing misses came from estimates that saw under half of the extracted
wire capacitance. The flow now estimates wires with values fitted to that
extraction (flow/rc.tcl), moves each SRAM's clock gate beside it, balances
the clock tree across its gates, and repairs antennas and timing on the
global routes; on the global routes setup reads -1.6 to -1.9 ns at ss with
hold met (runs/route_closure.rst). Global routing reached zero overflow only
with 5% of met1 held back, which slowed detailed routing 2.5 times (R8,
stopped); the database with 10% held back has 544 overflowing gcells after
its repairs, and its detailed route converged slower than R6's at every
pass and was stopped in its tenth pass with 19,591 violations (R9).
Shift-mode setup misses by about 2.5 ns at ss at the scan enable. The timing
ECO repaired R7's route from -9.23 to -3.08 ns with hold met, but has not
run on a database of the current flow. The thin revision's global route
overflows in 1,779 gcells. `make signoff` has not
run as one command from a clean checkout, and release 1.0 is not declared.
Figures come from commit fa396e7 and the records it names; the RTL is
frozen at 52f4aa3.

## RTL freeze

The RTL is frozen at commit 52f4aa3, the last commit that changed rtl/. The
runs of both outlines called for no RTL change. Synthesis now maps register
arrays element by element, so every register of the RTL pairs with one of
the netlist (run record of the RTL comparison), and the gate-level
simulation passed every testbench run on the netlist of the floorplan. From
here on an RTL change needs a reason from a report, a review or a failing
test. The outline figures, by the utilization definition of doc/plan.rst
section 7.1, are:

| Figure | Base revision (43%) | Thin revision (47%) |
|---|---|---|
| Standard-cell area entering the floorplan | 633,977 um2 | 633,977 um2 |
| Utilization | 42.99% | 46.87% |
| Core | 3213.1 x 1079.8 um | 3213.1 x 1041.8 um |
| Die | 3224.1 x 1101.6 um (2.93:1) | 3224.1 x 1063.5 um (3.03:1) |
| die_area_um2 | 3,551,633 (limit 3,580,000) | 3,428,860 (goal of the thin configuration) |

## Targets and results

The base's figures below come from run R6a (commit d35e8ed), the last
routed database to reach sign-off, and from the later runs that the last
column names.

| Target (the specification's) | Result | Run |
|---|---|---|
| Latency exactly 1,040 clocks for every sample | 1,040, asserted for every sample of every run | testbench, all runs |
| Both polarizations on every clock | 1.000 samples per clock per polarization | testbench, workload |
| Next pulse accepted 1,300 clocks after the last | 1,300 (1,299 is refused) | testbench, workload and spacing |
| About 40,000 cells | 55,502 cells at `FIT_WIDTH` 12 (planned size corrected) | runs/synthesis_width.rst, runs/rtl_check.rst |
| Starting utilization 43%, about 3:1 | 42.99%, die 3224.1 x 1101.6 um (2.93:1) | doc/plan.rst 7.1, runs/place_outline.rst |
| 75 MHz at ss_100C_1v60 with 400 ps uncertainty and 5% OCV | -9.354 ns at ss routed without ECO (R6a, old estimate); -1.912 ns on R9's global routes; -3.075 ns after the ECO on R7's route | runs/signoff_r6.rst, runs/route_closure.rst, runs/eco_trial.rst |
| Hold at ss and ff with 50 ps uncertainty | -0.719 ns at ss, -0.211 ns at ff routed without ECO (R6a); met on R9's global routes and after the ECO on R7's route | runs/signoff_r6.rst, runs/route_closure.rst, runs/eco_trial.rst |
| Scan shift at 20 MHz | -3.648 ns at ss routed without ECO (R6a); -2.573 ns at ss after the shift repair of R9's placement, at the scan enable; the scan shift simulation passes on R7 | runs/signoff_r6.rst, runs/route_closure.rst |
| Thin revision at 47% | 46.87%, die 3224.1 x 1063.5 um; 1,779 overflowing gcells before repair | runs/place_thin.rst, runs/route_closure.rst |
| Signals on met1 to met4, met5 for supply only | held by the router's layer setting and the CI check | make ci-flow |
| Port budgets (5.3, 6.0, 7.0, 45 ns) | constrained and checked (`constrained` passes) | runs/signoff_base.rst (R5) |
| Power from the workload | 79.96 mW at tt_025C_1v80, each macro counted at 4 mW or more | runs/signoff_r6.rst (R6a) |
| Static IR drop at most 3% per rail | passes, fed at the met5 strap ends alone | runs/signoff_r6.rst (R6a) |
| Routing, DRC, LVS, antennas | R6a: 134 router violations, 15 shorts between nets, 82 DRC markers in 4 rules, 14 LVS shorts, 753 antenna nets; R9 stopped at 19,591 router violations after pass 9, 54 antenna nets on its global routes | runs/route_base.rst, runs/signoff_r6.rst, runs/route_closure.rst |

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/interface.rst, the unit chapters), review
  table (doc/design_review.rst), in which every finding names the run that
  covers it or says that none does, and integration notes
  (doc/integration.rst) with the pin table, clocks, resets, supply and views.
- Bit-exact reference model (model/) that generates the testbench cases.
- Complete RTL at full size, eight macros included.
- Self-checking testbench of twelve runs, passing in about 2 s, with coverage
  over 90% and the mutant bars met. Coverage runs in CI. The run
  template_reset asserts `rst_n` in every clock of a template write.
- Flow from synthesis to GDS driven by make, with the base outline at
  2.93:1, keep-outs at the SRAM pin edges sized by their pin counts, scan
  chains through lanes, the clock gates' scan enable on a branch of its own,
  repair on the global routes, detailed routing, a timing ECO in two rounds
  (operating mode, then shift), fill, extraction, final timing per mode and
  corner, GDS, block views (`make views`: GDS, LEF, netlist, pin file, SPEF
  and timing model per corner, SDC per mode) and `make signoff`.
- The routing diagnosis (`make diagnose`, runs/diagnosis_base.rst): overflow
  per layer and router violations by region, wire by net class, pictures.
- The thin revision as a late change (flow/thin.mk, flow/thin/): the base's
  scan-inserted netlist and chain order, an outline 14 rows shorter at the
  south edge, pins and met5 straps kept from the north-west corner.
  `make pin-compare` passes on the globally routed databases of both and
  refuses a moved pin (`make pin-compare-bad`).
- Scan shift simulation through all eight chains (`make scan-sim`), the
  four-state reset check in Icarus (`make xcheck`), the clock report
  (`make clock-report`) and the pin comparison, each refusing its bad input.
- The RTL comparison (`rtl`) passes on the new netlist, on the floorplan
  database.
- Wire estimates before extraction fitted to the sign-off extraction
  (flow/rc.tcl), each gated SRAM's clock gate beside its clock pin, level
  balancing in the clock tree, antenna repair and a second repair on the
  global routes (runs/route_closure.rst).

Open (each is a row in signoff/pending):

- Routing is not clean. R6 (129 overflowing gcells) ended its 25 passes
  with 134 violations, and its first antenna round after detailed routing
  went to 57,824 violations. Antennas are now repaired on the global routes
  (5,496 diodes in R8, 54 nets left). Zero overflow came only with 5% of
  met1 and met2 held back (G8), and R8's detailed router then met 72,000
  met1 shorts in its first pass and took 13 minutes a pass, so it was
  stopped. R9 started from 544 overflowing gcells with 10% held back and
  stood at 19,591 violations after pass 9, which took 41 minutes, so it was
  stopped too (runs/route_closure.rst). No routed database of the current
  flow exists. The 90-minute budget for detailed routing is not met.
- The timing ECO now plans its repair on a copy of the routed database
  without detailed wires, where OpenROAD's repair runs, and replays the
  changes on the routed database with odb calls. On R7's route it took
  functional setup at ss from -9.232 to -3.075 ns and met hold at both
  corners in both modes, while the router's count rose from 1,094 to 5,535
  after three passes (runs/eco_trial.rst). It has not run on a database
  that `make signoff` builds; R9 ran with the earlier, report-only stage.
- Shift-mode setup misses by about 2.5 ns at ss at the scan enable pins of
  about 10,500 scan flops and at the clock gates' test enables. The scan
  enable's tree from the west edge takes about 5 ns at the fitted wire RC,
  where the 45 ns input delay leaves about 4, and the registers behind
  clock gates take their clock up to 1.8 ns before the mean arrival that
  the budget counts from. A repeater trunk to the tree's root made it worse
  in both forms tried (runs/route_closure.rst, section 8).
- `make signoff` has not run as one command from a clean checkout. Its
  parts ran one by one on R5 in an earlier session.
- The thin revision's global route overflows in 1,779 gcells before its
  repair, so it has not been routed, and its views, its sign-off run and
  the pin comparison of final databases have not run.
- The scan-enable and reset distribution is a clustered tree with the clock
  gates on a branch of their own, not the spine along the centre channel
  that the closure plan asks for. They take 264 mm and 115 mm of the global
  route's 4,654 mm (diagnosis of R6).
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
  reaches a port. The run template_reset checks the outcome at the ports. A
  copy of the RTL whose template address register is cleared by `rst_n` also
  passes it.
- Unit fences (exclusive regions for the input-side units and the tracker)
  stopped the global placer's top level from converging, which set the
  regions' target densities to -0.02 and -0.03 (GPL-0302). They stay an
  option, off (runs/place_outline.rst).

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
early sign-off check on the placed database, the floorplan check with its
bad-input case, and the thin revision's global placement with its early
sign-off check.

Other targets: `make synth`, `make place`, `make reports`, the thin revision's
`-thin` stages up to `make views-thin`, `make pin-compare`, `make pin-compare-bad`,
`make diagnose` and `make diagnose-bad` (routing diagnosis of `BUILD`),
`make picture`, `make cts`, `make scan-repair`, `make global-route` (repair
on the global routes), `make route` (a full global route again, then
detailed routing of at most `ROUTE_ITERATIONS` passes; it refuses to start
above `ROUTE_MAX_OVERFLOW`), `make eco` (timing
ECO on the routed database), `make final` (fill, extraction, final timing),
`make gds`, `make views`, `make picture-routed`, `make clock-report`,
`make signoff` (the full `signoff` run and the project's own scripts;
`SIGNOFF_ARGS=--record` renews runs/signoff.csv), `make bench`
(tb/run_bench.sh) and `make signoff-ci`. The flow
runs on seven threads and detailed routing on fourteen, fixed in
flow/config.mk, because results depend on the thread count. The cases in tests/cases
are regenerated by `python3 model/make_cases.py`. build/ should be a link to a
folder outside the checkout; a fresh checkout builds into a plain folder.
