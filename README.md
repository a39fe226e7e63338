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

<img src="runs/gurla_rfi_routed.png" width="720" alt="Base outline at 2.93:1 routed, run R19 after its ECO, met5 straps hidden">

Base outline at 2.93:1, routed and taken through the timing ECO in run R19
(490 router violations left), met5 straps hidden. The thin
revision's picture, runs/gurla_rfi_thin_routed.png, is from run R16.

## Status

**Not signed off.** Neither revision passes sign-off: the `signoff`
command ends in SIGNOFF OPEN for both in their latest runs (R19 for the
base, R17 for the thin revision), and every check that fails stands in
signoff/pending with its figure and cause. **Release 1.0** is declared
on commit e754675 and its run R13 (Run record: make signoff of both
revisions from a clean checkout (R13)) and is not signed off.

The latest figures come from run R19, `make signoff SIGNOFF_ARGS=--record`
in a clean clone of commit 4a30946 with build/ linked to an empty folder
(Run record: make signoff from a clean checkout on a slower machine
(R19)). R19 ran on a replacement machine whose detailed router took about
2.3 times the earlier minutes per pass, so the thin revision's part was
stopped by hand during its route, and the thin revision's latest figures
are those of run R17 (commit 13a24b4, Run record: make signoff of both
revisions from a clean checkout (R17)). The base's part of R19 ran from
synthesis through its sign-off untouched. runs/signoff.csv holds the
base's figures from R19 and the thin revision's from R16, since R17's
record was written only in its own checkout.

In R19 the base's functional setup at ss is -0.158 ns after the ECO (16
endpoints, TNS -1.15 ns), against -3.630 ns in R17, because the ECO's
rerouted nets whose pins moved now take guides over their own pin box
(4a30946) instead of the incremental global router's, which had taken one
`u_tracker` net from 224 to 2,079 um. The router leaves 490 violations
after the ECO (R17 587), shift setup misses by 1.297 ns at ss at the scan
enable spine's far taps, and the clock-pin slew is 191 ps at 61 pins
against 150 ps. The flow at the current commit differs from 4a30946 only in
the ECO's report of detoured nets (e1b1030), which changes no database.

## Targets and results

The base table comes from run R19 (commit 4a30946), the thin table from
run R17 (commit 13a24b4), and from the runs that their last columns name.

Base revision `gurla_rfi` (43%):

| Target (the specification's) | Result | Run |
|---|---|---|
| Latency exactly 1,040 clocks for every sample | 1,040, asserted for every sample of every run | testbench, all runs |
| Both polarizations on every clock | 1.000 samples per clock per polarization | testbench, workload |
| Next pulse accepted 1,300 clocks after the last | 1,300 (1,299 is refused) | testbench, workload and spacing |
| About 40,000 cells | 55,494 cells at `FIT_WIDTH` 12 (planned size corrected) | Run record: first synthesis and the fit word width; R19 |
| Starting utilization 43%, about 3:1 | 42.99%, die 3224.1 x 1101.6 um (2.93:1) | Design Specification 7.1 |
| 75 MHz at ss_100C_1v60 with 400 ps uncertainty and 5% OCV | -0.158 ns at ss after the ECO (16 endpoints, TNS -1.15 ns); met at tt | R19 |
| Hold at ss and ff with 50 ps uncertainty | met at ss, tt and ff in both modes after the ECO (worst 0.026 ns, at ff) | R19 |
| Scan shift at 20 MHz | -1.297 ns at ss after the ECO, `scan_en` to a register's scan enable in the south row's east half (4,224 endpoints); met at tt | R19 |
| Signals on met1 to met4, met5 for supply only | held by the router's layer setting and the CI check | make ci-flow |
| Port budgets (5.3, 6.0, 7.0, 45 ns) | constrained and checked (`constrained` passes) | R19 |
| Power from the workload | 83.98 mW at tt_025C_1v80, each macro counted at 4 mW or more | R19 |
| Static IR drop at most 3% per rail | passes (6.56 mV, 0.36%), fed at the met5 strap ends alone | R19 |
| Routing, DRC, LVS, antennas | 670 router violations after the route, 490 after the ECO (462 routing faults, all west of x = 500 um, and 81 shorts in sign-off), 115 DRC markers in 6 rules, 35 LVS shorts and 4 faults at the template SRAM's edge from one ECO net over the macro, 148 antenna nets | R19 |
| Clock trees | clock-pin slew 191 ps at tt against 150 (61 pins); port skew passes (0.498 ns against 0.5 in func at ss, 1.105 against 1.5 in shift); `make clock-report` passes (13,753 clock-tree pins within the SDC's limit at ss and ff in both modes, clk skew 1.844 ns at ss) and refuses its bad input | R19 |

Thin revision `gurla_rfi_thin` (47%), built from the base's scan-inserted
netlist:

| Target (the specification's) | Result | Run |
|---|---|---|
| Function as the base | `frozen` passes (logic and pin order of the base's scan-inserted netlist kept), `equiv` and `gatesim` pass | R17 |
| Starting utilization 47% | 46.87%, die 3224.1 x 1063.5 um (3.03:1), die area 3,428,937 um2 (goal at most 3,428,938) | Design Specification 7.1, R17 |
| Pins as the base's | `make pin-compare` passes on both final databases (161 pins, nothing moved on the north, west and east edges, the south pins in order and position) and refuses a moved pin | R13, R16, R17 |
| 75 MHz at ss_100C_1v60 | -15.173 ns at ss after the ECO, on the unfinished route; -1.215 ns at tt | R17 |
| Hold at ss and ff | met at ss, tt and ff in both modes | R17 |
| Scan shift at 20 MHz | -1.790 ns at ss, `scan_en` to an east-end register's scan enable; met at tt | R17 |
| Routing, DRC, LVS, antennas | 18,998 router violations after six passes, 35,980 after the ECO (22,377 routing faults and 9,648 shorts in sign-off), 7,598 DRC markers, 623 LVS shorts and 7,264 faults at the SRAMs' inner met1, 299 antenna nets | R17 |
| Clock trees | clock-pin slew 235.0 ps at tt (156 pins over 150), port skew 0.829 ns in func (14 registers over 0.5) | R17 |
| Power and IR | 83.77 mW; 6.81 mV (0.38%), passes | R16 |

## Closed and open

Closed:

- Specification (Gurla-RFI Design Specification, Gurla-RFI Interface
  Specification and the unit chapters), the review table (Gurla-RFI Design
  Review), in which every finding names the run that covers it or says
  that none does, and the integration notes (Gurla-RFI Integration Notes)
  with the pin table, clocks, resets, supply and views.
- Bit-exact reference model (model/) that generates the testbench cases.
- Complete RTL at full size, eight macros included, frozen at 52f4aa3.
- Self-checking testbench of twelve runs, passing in about 2 s, with
  coverage over 90% and the mutant bars met; coverage runs in CI. The run
  template_reset asserts `rst_n` in every clock of a template write.
- Flow from synthesis to GDS driven by make: the base outline at 2.93:1,
  keep-outs at the SRAM pin edges sized by their pin counts, scan chains
  through lanes, the scan enable spine along the centre channel with the
  clock gates on a line of their own, repair on the global routes,
  detailed routing, a timing ECO in two rounds (operating mode, then
  shift) that routes nets with a moved pin on guides over their pin box, fill, extraction,
  final timing per mode and corner, GDS, block views (`make views`: GDS,
  LEF, netlist, pin file, SPEF and timing model per corner, each corner in
  a session of its own, SDC per mode) and `make signoff`.
- Routing diagnosis (`make diagnose`, `make overflow-sites` and `make
  density-map`); the first two refuse their bad inputs.
- Zero overflow at the start of detailed routing for the base, from clean
  checkouts in R11, R12, R13, R16, R17 and R19.
- `make signoff` from a clean checkout as one command for both revisions:
  R13 (e754675, 4 h 6 min), R16 (7c91be9, 2 h 37 min) and R17 (13a24b4,
  2 h 30 min) ended in `make signoff: done`. The base's results repeat
  from clean checkouts to the last digit (R12 and R13; R17, R18 and R19
  through the route, R19 on another machine). `make clock-report`, `make
  scan-sim` and `make xcheck` pass and refuse their bad inputs (R19 for
  the base).
- Hold at ss, tt and ff in both modes after the ECO, for both revisions
  (R16, R17, and the base in R19).
- The thin revision as a late change (flow/thin.mk, flow/thin/): the base's
  scan-inserted netlist and chain order, an outline 14 rows shorter at the
  south edge, pins and met5 straps kept from the north-west corner. `make
  pin-compare` passes on both revisions' final databases in R13, R14, R16
  and R17 (161 pins, nothing moved on the three kept edges, the south pins
  in order and position) and refuses a moved pin (`make pin-compare-bad`).
  The thin revision's `frozen`, `equiv`, `gatesim`, `rtl`, `power`, `ir`
  and `goals` checks pass (R13, R14, R16, R17).
- The RTL comparison (`rtl`) passes: every register of the RTL pairs with
  one of the netlist.

Open (each is a row in signoff/pending):

- Routing is not clean. R19 started the base's detailed routing at zero
  overflow and ended its eleven passes with 670 violations, the same as
  R17 to the figure, in 138 minutes at seven threads on this machine
  (R17: 60 minutes), against the 90-minute budget. The ECO took that to
  490, and the sign-off finds 462 routing faults, all west of x = 500 um
  where the centre channel is densest (170 in one 100 um square), 81
  shorts, 115 DRC markers in 6 rules (m1.2 84, m2.2 20, npc.2 6), and 35 LVS shorts, VPWR with VGND among them. The gate
  on overflow is 100 gcells, not 0 (`ROUTE_MAX_OVERFLOW`). The route stage
  repairs antennas on its guides, but 148 nets break the rule on the
  router's wires, and the antenna round after the router runs only at 200
  violations or fewer, so it did not run. Run to 25 passes on R12's route
  (trial B13, 183 minutes) the router left 97 violations, 59 of them in one
  100 um square at the channel's west end (Run record: first detailed
  route of the thin revision (T13, B13)).
- The timing ECO's guides over a pin box reach over macros. In R19 the
  ECO rerouted `net3019`, whose pin box spans the 2 kbyte template SRAM,
  across the macro on met3 and met4: all 25 routing faults on those layers
  and 4 LVS faults at the macro's edge are on that net. Routing the
  detoured nets once more after the ECO's route made the router's count
  worse in trials EG2 and EG3 (719 to 1,994 and to 1,421), so the flow
  only reports them (Run record: guides and detours of the timing ECO's
  router (EG1 to EG3)).
- Setup: -0.158 ns at ss in the operating mode (16 endpoints, TNS -1.15,
  inside `u_tracker`), met at tt; 209 pins over the 1.5 ns slew limit and
  7 over their capacitance at ss, and an SRAM read-data pin
  (`u_fit.u_model.u_sram/dout0[26]`) over its 27.56 fF at tt and ff. The
  router gives that pin's net (two pins, 80.5 um of half perimeter) 448 um
  of wire on R19's final database.
- Shift-mode setup misses by 1.297 ns at ss (4,224 endpoints) and is met
  at tt. The worst path runs from `scan_en` through the port buffer and
  three of the spine's `buf_16` repeaters, each about 0.75 ns at about
  0.3 pF of wire and taps on the extracted route, then a tap, a branch
  and a leaf, to the scan enable of `u_canceller.data[108]_reg` in the
  south row's east half (setup time 0.52 ns at ss). That register's clock
  arrives 0.98 ns before the clk pin from which the SDC counts the 45 ns
  input delay (the sign-off's mean-arrival reference), so the path has
  3.1 ns for 4.3 ns of buffers and wire. A budget per capture clock was
  refused by the sign-off's crossing check (Run record: estimates, global
  route and route R8, section 5).
- The clock trees: 61 clock pins over the 150 ps slew bar at tt (191 ps,
  R19, the same as R17). Moving the leaf drivers or splitting their leaf
  nets made the global-route stage's timing worse, so both are settings,
  off (`CLOCK_LEAF_PULL`, `CLOCK_LEAF_SPLIT`) (Run record: clock tree
  buffers and scan enable spine; Run record: clock gate trees and ring
  clock alignment).
- The thin revision: its router does not converge within its budget of six
  passes (R17: 18,998 violations in 73 minutes; trial T13: 9,702 after
  eleven passes in 232 minutes, 84% of them west of x = 500 um), its ECO
  on that unfinished route makes the route worse, and its functional setup
  after the ECO is -15.173 ns at ss and -1.215 ns at tt (R17). `make
  check-floorplan` fails its centre region at 64.6% and its north macros'
  grid. In R19 it was stopped by hand during its second router pass.
- Time: on this machine the detailed router takes about 2.3 times the
  minutes per pass that R17 took, so one `make signoff` of both revisions
  side by side would take about six hours (an estimate from R17's 2 h 30
  min; not run).
- Release 1.0 is declared on commit e754675 (run R13) and is not signed
  off: neither revision passes sign-off. Each miss stands in
  signoff/pending with its latest figure and its cause.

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
  option, off (Run record: outline at 2.93:1 and placement).


## RTL freeze

The RTL is frozen at commit 52f4aa3, the last commit that changed rtl/. The
runs of both outlines called for no RTL change. Synthesis now maps register
arrays element by element, so every register of the RTL pairs with one of
the netlist (Run record: RTL comparison of the netlist), and the gate-level
simulation passed every testbench run on the netlist of the floorplan. From
here on an RTL change needs a reason from a report, a review or a failing
test. The outline figures, by the utilization definition of the Design Specification,
section 7.1, are:

| Figure | Base revision (43%) | Thin revision (47%) |
|---|---|---|
| Standard-cell area entering the floorplan | 633,977 um2 | 633,977 um2 |
| Utilization | 42.99% | 46.87% |
| Core | 3213.1 x 1079.8 um | 3213.1 x 1041.8 um |
| Die | 3224.1 x 1101.6 um (2.93:1) | 3224.1 x 1063.5 um (3.03:1) |
| die_area_um2 | 3,551,713 (limit 3,580,000) | 3,428,937 (goal of the thin configuration: at most 3,428,938) |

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
`make overflow-sites` and `make overflow-sites-bad` (global-route overflow
or, with `OVERFLOW_KIND=route`, the router's violations over each macro and
by bin), `make density-map` (cell density by 100 um bin and cell area by
class on `DENSITY_ODB`, inside `DENSITY_BOX` too when it is set),
`make picture`, `make cts`, `make scan-repair`, `make global-route` (repair
on the global routes), `make route` (a full global route again, antenna repair
on its guides, the detoured clock nets routed again alone, then detailed
routing of at most `ROUTE_ITERATIONS` passes, and the antenna rounds in a
session of their own at `ANTENNA_MAX_VIOLATIONS` or fewer; it refuses to
start above `ROUTE_MAX_OVERFLOW`; the thin revision's stops after
`ROUTE_ITERATIONS_THIN` passes and its ECO's after `ECO_ROUTE_ITERATIONS_THIN`),
`make eco` (timing
ECO on the routed database), `make final` (fill, extraction, final timing),
`make gds`, `make views`, `make picture-routed`, `make clock-report`,
`make signoff` (both revisions built side by side once the base has its
global placement, then the full `signoff` run of each and the project's own
scripts; `SIGNOFF_ARGS=--record` renews runs/signoff.csv), `make bench`
(tb/run_bench.sh) and `make signoff-ci`. The flow
and the router run on seven threads, fixed in flow/config.mk, because
results depend on the thread count. The cases in tests/cases
are regenerated by `python3 model/make_cases.py`. build/ should be a link to a
folder outside the checkout; a fresh checkout builds into a plain folder.
