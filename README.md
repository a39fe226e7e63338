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

<img src="runs/gurla_rfi_routed.png" width="720" alt="Base outline at 2.93:1 routed, run R20 after its ECO, met5 straps hidden">

Base outline at 2.93:1, routed and taken through the timing ECO in run R20
(4,776 router violations left), met5 straps hidden. The thin revision's
picture, runs/gurla_rfi_thin_routed.png, is from run R21.

## Status

**Not signed off.** Neither revision passes sign-off. R20, the first layout
of the repaired RTL, routed the base, and the `signoff` command ends in
SIGNOFF OPEN for it (21 checks passed; routing, antenna, drc, lvs, slack,
clocks and electrical open). Every check that fails stands in
signoff/pending with its figure and cause. R21 routed the thin revision
on the repaired RTL, and the command ends in SIGNOFF OPEN for it too (22
checks passed; the same seven open). **Release
1.0** is declared on commit e754675 and its run R13 (Run record: make
signoff of both revisions from a clean checkout (R13)), on the RTL before
the repairs, and is not signed off.

The base's figures come from run R20 (Run record: the repaired RTL laid
out and signed off (R20)), a clean clone of 96c4522 with the testbench of
the new release figure and build/ linked to an empty folder, which took
81dc706 after its base global-route stage stopped on the router's wrapped
edge usage. The thin revision's figures come from run R21 (Run record: the
thin revision routed on the repaired RTL (R21)), `make gds-thin` and the
thin sign-off in a clean clone of f2a2bce. The flow at the current commit
builds the base as R20 did: it differs in files that build no database
(the testbench and its tests, the model and its cases, `make reset-skew`,
the bad-input case of `make xcheck-bad`, documents and records), in the
thin revision's settings, in the global-route stage's antenna repair,
which now runs only with the timing repair (the base's case, its steps
unchanged), in the parsing of density screens, of which none is set, and
in the block's timing models, now written without the ports' driving cell
(the views of R20 and R21 count its delay into every arc).
runs/signoff.csv holds R20's base and R21's thin figures.

In R20 the base router ended its eleven passes at 1,173 violations (R19
670), and the timing ECO's reroute took that to 4,966 after its functional
round and 4,776 after its shift round (R19 490). Functional setup at ss is
-2.178 ns after the ECO (R19 -0.158) and shift setup -3.179 ns (R19
-1.297); the base meets hold everywhere. Every macro now counts the full 4 mW, so
the workload's power is 98.43 mW and the IR drop 0.42%.

## Targets and results

The base table comes from run R20 (the repaired RTL, commit 96c4522 with
81dc706) and from the runs that its last
column names. The thin table comes from run R21 (commit f2a2bce).

Base revision `gurla_rfi` (43%):

| Target (the specification's) | Result | Run |
|---|---|---|
| Latency exactly 1,040 clocks for every sample | 1,040, asserted for every sample of every run | testbench, all runs |
| Both polarizations on every clock | 1.000 samples per clock per polarization | testbench, workload |
| Next pulse accepted 1,300 clocks after the last | 1,300 (1,299 is refused) | testbench, workload and spacing |
| About 40,000 cells | 55,415 cells at `FIT_WIDTH` 12 (planned size corrected) | Run record: first synthesis and the fit word width; R20 |
| Starting utilization 43%, about 3:1 | 42.95%, die 3224.1 x 1101.6 um (2.93:1) | Design Specification 7.1, R20 |
| 75 MHz at ss_100C_1v60 with 400 ps uncertainty and 5% OCV | -2.178 ns at ss after the ECO (326 endpoints, TNS -279.3 ns); met at tt | R20 |
| Hold at ss and ff with 50 ps uncertainty | met at ss, tt and ff in both modes after the ECO (worst 0.030 ns, at ff) | R20 |
| Scan shift at 20 MHz | -3.179 ns at ss after the ECO, `scan_en` to `u_canceller.data[39]_reg/SCE` (9,827 endpoints); met at tt | R20 |
| Signals on met1 to met4, met5 for supply only | held by the router's layer setting, the CI check and the routing check (`top_layer` passes) | make ci-flow, R20 |
| Port budgets (5.3, 6.0, 7.0, 45 ns) | constrained and checked (`constrained` passes) | R20 |
| Power from the workload | 98.43 mW at tt_025C_1v80, every macro counted at its own power plus 4 mW | R20 |
| Static IR drop at most 3% per rail | passes (7.64 mV, 0.42%), fed at the met5 strap ends alone | R20 |
| Routing, DRC, LVS, antennas | 1,173 router violations after the route, 4,776 after the ECO; the routing check finds 4,414 faults, 4,375 of them west of x = 500 um, and 1,492 shorts; 282 antenna nets; 860 DRC markers in 10 rules (m1.2 384, m2.2 372); 49 LVS shorts, VPWR with VGND among them | R20 |
| Clock trees | clock-pin slew 166.6 ps at tt against 150 (19 pins); port skew 0.519 ns against 0.5 in func at ss (5 registers), 1.060 against 1.5 in shift; `make clock-report` passes (13,762 clock-tree pins within the SDC's limit at ss and ff in both modes) and refuses its bad input | R20 |
| Reset release at one edge for both sample-domain nets | `crossings` passes (one synchronizer for `rst_n`); `make reset-skew` passes with the synchronizer's copy of `rst_n` an edge late or early, and refuses a copy of the RTL whose nets release an edge apart | R20, make reset-skew |

Thin revision `gurla_rfi_thin` (47%), built from the base's scan-inserted
netlist:

| Target (the specification's) | Result | Run |
|---|---|---|
| Starting utilization 47% | 47.14%, die 3224.1 x 1060.8 um (3.04:1), die area 3,420,168 um2 (goal at most 3,428,938) | Design Specification 7.1, R21 |
| Routed and signed off | SIGNOFF OPEN, 22 checks passed; open: routing, antenna, drc, lvs, slack, clocks, electrical | R21 |
| Function as the base, pins as the base's | `frozen`, `equiv`, `gatesim` and `rtl` pass; `make pin-compare` passes against R20's base (161 pins) and refuses a moved pin | R21 |
| 75 MHz at ss_100C_1v60 | -2.941 ns at ss after the ECO (485 endpoints, the base's `u_tracker` path); met at tt | R21 |
| Scan shift at 20 MHz | -3.210 ns at ss (7,873 endpoints, `scan_en` to `u_canceller.data[76]_reg/SCE`); met at tt | R21 |
| Hold at ss and ff | misses by 0.087 ns in shift at ss (66 endpoints at ring registers' scan enable), by 0.034 ns at tt (into `u_capture.u_cap_h.u_sram/din0[0]`) and by 0.001 ns in shift at ff | R21 |
| Routing, DRC, LVS, antennas | 23,351 router violations after six passes, 50,024 after the ECO; 26,108 routing faults and 14,586 shorts; 413 antenna nets; 8,951 DRC markers in 19 rules; 525 LVS shorts and 2,689 faults at the SRAMs' inner met1 | R21 |
| Clock trees | clock-pin slew 195.6 ps at tt (97 pins); port skew 0.736 ns in func at ss (43 registers) and 1.603 ns in shift (bar 1.5) | R21 |
| Power and IR | 98.82 mW with every macro at the full 4 mW; IR drop 7.84 mV (0.44%) | R21 |

## Closed and open

Closed:

- Specification (Gurla-RFI Design Specification, Gurla-RFI Interface
  Specification and the unit chapters), the review table (Gurla-RFI Design
  Review), in which every finding names the run that covers it or says
  that none does, and the integration notes (Gurla-RFI Integration Notes)
  with the pin table, clocks, resets, supply and views.
- Bit-exact reference model (model/) that generates the testbench cases.
- Complete RTL at full size, eight macros included, with the four repairs
  after R19 (section RTL freeze).
- Self-checking testbench of twelve runs, passing in about 4.5 s, with
  coverage over 90% and the mutant bars met; coverage runs in CI. The run
  template_reset asserts `rst_n` in every clock of a template write. Every
  run checks the event link's beat spacing; wrap abandons a fit by
  TIME_SET in each step of its schedule; backpressure changes FLOOR_SHIFT
  with noise alone; saturated ends in test_mode. `make reset-skew` (in CI)
  releases `rst_n` with the synchronizer's copy an edge off. Each of these
  tests failed on the RTL before the repairs.
- Flow from synthesis to GDS driven by make: the base outline at 2.93:1,
  keep-outs at the SRAM pin edges sized by their pin counts, scan chains
  through lanes, the scan enable spine along the centre channel with the
  clock gates on a line of their own, repair on the global routes,
  detailed routing, a timing ECO in two rounds (operating mode, then
  shift) that routes nets with a moved pin on guides over their pin box, fill, extraction,
  final timing per mode and corner, GDS, block views (`make views`: GDS,
  LEF, netlist, pin file, SPEF and timing model per corner, each corner in
  a session of its own and without the ports' driving cell, SDC per mode)
  and `make signoff`.
- Routing diagnosis (`make diagnose`, `make overflow-sites` and `make
  density-map`); the first two refuse their bad inputs.
- Zero overflow at the start of detailed routing for the base, from clean
  checkouts in R11, R12, R13, R16, R17, R19 and R20.
- `make signoff` from a clean checkout as one command for both revisions:
  R13 (e754675, 4 h 6 min), R16 (7c91be9, 2 h 37 min) and R17 (13a24b4,
  2 h 30 min) ended in `make signoff: done`. The base's results repeat
  from clean checkouts to the last digit (R12 and R13; R17, R18 and R19
  through the route, R19 on another machine). `make clock-report`, `make
  scan-sim` and `make xcheck` pass and refuse their bad inputs (R20 for
  the base, xcheck's bad input after 4b483af).
- Hold at ss, tt and ff in both modes after the ECO for the base (R19,
  R20). The thin revision met it in R16 and R17 on the RTL before the
  repairs and misses it in R21 (open below).
- The thin revision as a late change (flow/thin.mk, flow/thin/): the base's
  scan-inserted netlist and chain order, an outline 15 rows shorter at the
  south edge, pins and met5 straps kept from the north-west corner. `make
  pin-compare` passes on both revisions' final databases in R13, R14, R16
  and R17, and in R21 against R20's base (161 pins, nothing moved on the
  three kept edges, the south pins in order and position), and refuses a
  moved pin (`make pin-compare-bad`). The thin revision's `frozen`,
  `equiv`, `gatesim`, `rtl`, `crossings`, `power`, `ir` and `goals` checks
  pass on the repaired RTL (R21).
- The RTL comparison (`rtl`) passes: every register of the RTL pairs with
  one of the netlist, and `equiv` and `gatesim` pass (R20). The crossing
  check passes with the one reset synchronizer (R20).

Open (each is a row in signoff/pending):

- Routing is not clean. R20 started the base's detailed routing at zero
  overflow and ended its eleven passes with 1,173 violations (R19 670) in
  117 minutes at seven threads, against the 90-minute budget. The timing
  ECO's reroute of 170 nets changed 1,714 other nets and took the router
  to 4,966, then 4,776; the routing check finds 4,414 faults, 4,375 of them
  west of x = 500 um where the centre channel is densest, and 1,492 shorts.
  The GDS has 860 DRC markers in 10 rules (m1.2 384, m2.2 372, m3.2 52)
  and LVS finds 49 shorts, VPWR with VGND among them, from the unfinished
  route. 282 nets break the antenna rule, and the antenna round after the router
  runs only at 200 violations or fewer. The gate on overflow is 100 gcells,
  not 0 (`ROUTE_MAX_OVERFLOW`). The ECO put 77 of its 235 cells into one
  bin of 250 x 110 um at the west end of the centre channel, 79.5% full,
  which already held 620 of the route's violations and afterwards held
  3,263 (Run record: the thin revision routed on the repaired RTL (R21),
  section 6). No placement change for that stretch has been run.
- The timing ECO's guides over a pin box can reach over macros: in R19 it
  routed `net3019` across the template SRAM (25 routing faults and 4 LVS
  faults). The flow does not leave macros out of those guides yet (Run
  record: guides and detours of the timing ECO's router (EG1 to EG3)).
- Setup: -2.178 ns at ss in the operating mode after the ECO (326
  endpoints, TNS -279.3, inside `u_tracker`, the same path as in R19), met
  at tt; 227 pins over the 1.5 ns slew limit at ss (worst at the scan enable
  taps `net54_tap1_*`) and 3 over their capacitance, the SRAM read-data pins
  `u_fit.u_model.u_sram/dout0[25]` (122.7 fF) and
  `u_fit.u_template.u_sram/dout0[28]` (71.7 fF) against 27.56 fF.
- Shift-mode setup misses by 3.179 ns at ss (9,827 endpoints; R19 1.297)
  and is met at tt, on the path from `scan_en` along the spine to
  `u_canceller.data[39]_reg/SCE`; the shift round of the ECO could not
  improve it. The clock side of this miss is described in Run record:
  estimates, global route and route R8, section 5.
- The clock trees: 19 clock pins over the 150 ps slew bar at tt (166.6 ps)
  and port skew 0.519 ns against 0.5 at 5 clk port registers in func at ss
  (R20).
- The thin revision (R21): six router passes leave 23,351 violations and
  its ECO 50,024, with 26,108 routing faults, 8,951 DRC markers, 525 LVS
  shorts and 413 antenna nets; setup misses by 2.941 ns (func) and 3.210 ns
  (shift) at ss, hold by up to 0.087 ns, port skew and clock-pin slew are
  over their bars. Its route stage starts detailed routing at 151
  overflowing gcells, in the west end of the centre channel, under a gate
  of its own (`ROUTE_MAX_OVERFLOW_THIN`, 200). `make check-floorplan`
  fails its centre region at 64.6% and its north macros' grid (R11's
  placement).
- Time: one `make signoff` of both revisions takes more than six hours
  on this machine. In R20 the base alone took from 18:22 to 23:12
  to its GDS, and in R21 the thin revision took from 01:01 to 04:49 to its
  sign-off. R20 and R21 are therefore two runs, not one `make signoff`.
- Release 1.0 is declared on commit e754675 (run R13), on the RTL before
  the repairs, and is not signed off.
- Review finding T1 (Gurla-RFI Design Review, section 3): the asynchronous
  assertion of the sample-domain reset against the SRAM-facing registers on
  `rst_sram_n`. No reset-domain crossing analysis of their fan-in was run.
- The bench runs only `FIT_WIDTH` 12, because sign-off takes no parameter
  override, so the repairs were not simulated at 16. The reset release
  with skew is a bench of its own (`make reset-skew`), since the sign-off
  bench may not reach inside the design.
- The reference model still frees a FIFO place two clocks after a record's
  second beat, where the Interface Specification, section 7.2, now says one
  clock; no run reaches the difference.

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

The RTL was frozen at commit 52f4aa3 for runs R6 to R19. Four repairs
changed it after R19: the event link keeps one beat every two clocks after
a stalled beat (63ab5ef), the fit engine's angle check ignores a vectoring
run abandoned by TIME_SET (a032939, simulation only), a change of
FLOOR_SHIFT makes its block incomplete and an epoch is scaled by its own
shift (1dcc19c), and one synchronizer decides the release of both
sample-domain reset nets (7a82fd8), which moves the first sample after a
reset from edge E + 2 to E + 4. Each has a test that fails on the RTL of
9a52cc0 (8b119d9). R20 is the first layout of the repaired RTL. Every
register of the RTL pairs with one of the netlist (Run record: RTL
comparison of the netlist). The outline figures of R20, by the utilization
definition of the Design Specification, section 7.1, are:

| Figure | Base revision (43%) | Thin revision (47%) |
|---|---|---|
| Standard-cell area entering the floorplan | 633,448 um2 | 633,357 um2 |
| Utilization | 42.95% | 47.14% |
| Core | 3213.1 x 1079.8 um | 3213.1 x 1039.0 um |
| Die | 3224.1 x 1101.6 um (2.93:1) | 3224.1 x 1060.8 um (3.04:1) |
| die_area_um2 | 3,551,713 (limit 3,580,000) | 3,420,168 (goal of the thin configuration: at most 3,428,938) |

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
`make reset-skew` with its bad-input case, the flow through global placement
with its own checks (`make ci-flow`), the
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
start above `ROUTE_MAX_OVERFLOW`, the thin revision's above
`ROUTE_MAX_OVERFLOW_THIN`, and the thin revision's stops after
`ROUTE_ITERATIONS_THIN` passes and its ECO's after `ECO_ROUTE_ITERATIONS_THIN`),
`make eco` (timing
ECO on the routed database), `make final` (fill, extraction, final timing),
`make gds`, `make views`, `make picture-routed`, `make clock-report`, `make reset-skew` and `make
reset-skew-bad` (the reset release with the synchronizer's copy of `rst_n`
an edge off, which the sign-off bench cannot force),
`make signoff` (both revisions built side by side once the base has its
global placement, then the full `signoff` run of each and the project's own
scripts; `SIGNOFF_ARGS=--record` renews runs/signoff.csv), `make bench`
(tb/run_bench.sh) and `make signoff-ci`. The flow
and the router run on seven threads, fixed in flow/config.mk, because
results depend on the thread count. The cases in tests/cases
are regenerated by `python3 model/make_cases.py`. build/ should be a link to a
folder outside the checkout; a fresh checkout builds into a plain folder.
