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

<img src="runs/gurla_rfi_routed.png" width="720" alt="Base outline at 2.93:1 routed, run R14b after its ECO, met5 straps hidden">

Base outline at 2.93:1, routed in run R14 and taken through the ECO in its
continuation R14b (611 router violations left), met5 straps hidden
(runs/signoff_r14.rst). The thin revision's picture,
runs/gurla_rfi_thin_routed.png, is from run R14.

**Release 1.0, not signed off.** Release 1.0 rests on commit e754675 and its
run R13: `make signoff SIGNOFF_ARGS=--record` in a clean clone of that
commit, with build/ linked to an empty folder, run once as one command and
not touched. It built both revisions side by side from synthesis through
routing, the timing ECO, fill, GDS, the full sign-off, the views and the pin
comparison of the two outlines in 4 h 6 min, and ended in `make signoff:
done` (runs/signoff_r13.rst). Neither revision is signed off: the sign-off
command ends in SIGNOFF OPEN for both, with 21 checks passed for the base
and 22 for the thin revision, and routing, antenna, DRC, LVS, slack, clocks
and electrical open for both (signoff/pending now holds these rows with
the later figures of R14b and R14). The base's misses stand after the
routing and sign-off attempts R5 to R14b (runs/index.rst); R13 repeated
R12's base results to the last digit from a clean checkout of a later
commit. The thin revision's misses stand after its routed attempts T13,
T13r, R13 and R14 and the placement and global-route trials before them; its router does not converge within its
budget of six passes (23,880 violations; eleven passes in trial T13 left
9,702 in 232 minutes), and its ECO on that unfinished route makes the route
and its timing worse.

**Since release 1.0.** Commit 102caee changes the flow: the clock tree's
sink buffers become `clkbuf_8` and the scan enable runs on a spine along
the centre channel, both judged at the global-route stage
(runs/clock_scan_trials.rst). Run R14 is `make signoff
SIGNOFF_ARGS=--record` in a clean clone of 102caee; it ended FAILED after 3 h
13 min, because the base's ECO stopped on OpenROAD's DRT-1231 at a pin
outside the reset leaves. Commit da6a100 lets the ECO clear such a pin's
net and start its router again; R14b is the base continued from R14's route
with that ECO (its ECO outputs built in a copy with the same inputs and
taken in by their content hash), then the base's part of `make signoff`
with `--record`. The thin revision went through in R14 itself. Against R13
the base's shift miss falls from -3.666 to -2.102 ns at ss (met at tt), its
router violations from 899 to 763 after the route (84 minutes, within the
budget) and from 1,326 to 611 after the ECO, its DRC markers from 311 to 204
and the port skew passes; the functional miss stays at -1.408 ns and the
clock-pin slew gets worse (190.5 ps against 171.4). The thin revision's
functional miss falls from -28.6 to -9.3 ns at ss, its route still does not
converge (runs/signoff_r14.rst). Neither revision is signed off. The tables
below come from R14b (base) and R14 (thin); `make signoff` has not yet run
from a clean checkout of da6a100 or later.

Both revisions' last router violations gather where the centre channel is
densest after placement (B13's and T13's counts by region): the flow adds 21% of cell area after
global placement (fanout trees and repair buffers, the clock tree, hold
delays, diodes), the clock tree moves all 186 clock gates and packs
`u_tracker`'s gated trees at the channel's west end, and after the tree the
thin revision's channel stands at 80% or more in 24 of its 64 bins of
100 um (runs/cell_growth.rst). Two changes judged on R12's databases at
the clock-tree and global-route stages (smaller clock buffers; the narrow
macro gaps opened to the placer) were not adopted; `clkbuf_8` as the clock
tree's sink buffer alone halved the functional setup miss on the global
routes (trial CB1g, -1.295 ns against -2.593) without changing the density.
With the scan enable spine as well (trial SP1) the global-route stage ends
with functional setup at -1.392 ns (TNS -1.7) and shift setup on the
global routes at -2.094 ns against R13's -3.615; both are in the flow from
102caee on. The RTL is frozen at 52f4aa3.

## Targets and results

The base's table comes from run R14b (R14's route of commit 102caee with
the ECO of da6a100), the thin revision's from run R14 (commit 102caee), both
in runs/signoff_r14.rst, and from the runs that their last column names.
Release 1.0's figures (run R13, commit e754675) are in runs/signoff_r13.rst.

Base revision `gurla_rfi` (43%):

| Target (the specification's) | Result | Run |
|---|---|---|
| Latency exactly 1,040 clocks for every sample | 1,040, asserted for every sample of every run | testbench, all runs |
| Both polarizations on every clock | 1.000 samples per clock per polarization | testbench, workload |
| Next pulse accepted 1,300 clocks after the last | 1,300 (1,299 is refused) | testbench, workload and spacing |
| About 40,000 cells | 55,494 cells at `FIT_WIDTH` 12 (planned size corrected) | runs/synthesis_width.rst, R14b |
| Starting utilization 43%, about 3:1 | 42.99%, die 3224.1 x 1101.6 um (2.93:1) | doc/plan.rst 7.1, runs/place_outline.rst |
| 75 MHz at ss_100C_1v60 with 400 ps uncertainty and 5% OCV | -1.408 ns at ss after the ECO (324 endpoints) | R14b |
| Hold at ss and ff with 50 ps uncertainty | met at ss, tt and ff in both modes after the ECO | R14b |
| Scan shift at 20 MHz | -2.102 ns at ss after the ECO, at the scan enable (4,995 endpoints); met at tt | R14b |
| Signals on met1 to met4, met5 for supply only | held by the router's layer setting and the CI check | make ci-flow |
| Port budgets (5.3, 6.0, 7.0, 45 ns) | constrained and checked (`constrained` passes) | R14b |
| Power from the workload | 84.00 mW at tt_025C_1v80, each macro counted at 4 mW or more | R14b |
| Static IR drop at most 3% per rail | passes (6.54 mV, 0.36%), fed at the met5 strap ends alone | R14b |
| Routing, DRC, LVS, antennas | 763 router violations after the route, 611 after the ECO (594 routing faults and 148 shorts in sign-off), 204 DRC markers, 52 LVS shorts, no wire at the SRAMs' inner met1, 125 antenna nets | R14b |
| Clock trees | clock-pin slew 190.5 ps at tt against 150 (61 pins); port skew passes (0.358 ns against 0.5); `make clock-report` passes | R14b |

Thin revision `gurla_rfi_thin` (47%), built from the base's scan-inserted
netlist:

| Target (the specification's) | Result | Run |
|---|---|---|
| Function as the base | `frozen` passes (logic and pin order of the base's scan-inserted netlist kept), `equiv` and `gatesim` pass | R14 |
| Starting utilization 47% | 46.87%, die 3224.1 x 1063.5 um (3.03:1), die area 3,428,937 um2 (goal at most 3,428,938) | doc/plan.rst 7.1, R14 |
| Pins as the base's | `make pin-compare` passes on both final databases (161 pins, nothing moved on the north, west and east edges, the south pins in order and position) and refuses a moved pin | R13, R14 |
| 75 MHz at ss_100C_1v60 | -9.284 ns at ss and -1.213 ns at tt after the ECO, on the unfinished route | R14 |
| Hold at ss and ff | met at ss, tt and ff in both modes | R14 |
| Scan shift at 20 MHz | -2.615 ns at ss at the scan enable; met at tt | R14 |
| Power and IR | 83.88 mW; 6.94 mV (0.39%), passes | R14 |
| Routing, DRC, LVS, antennas | 23,837 router violations after six passes, 43,996 after the ECO (24,538 routing faults and 12,156 shorts in sign-off), 10,049 DRC markers, 636 LVS shorts and wires at the SRAMs' inner met1, 326 antenna nets | R14 |
| Clock trees | clock-pin slew 227.0 ps at tt (156 pins over 150), port skew 0.714 ns in func (3 registers over 0.5) | R14 |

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
  per layer and router violations by region, wire by net class, pictures;
  `make overflow-sites` counts overflow and router violations over each
  macro and by bin, with the cell density beside the macros;
  `make density-map` gives the cell density by 100 um bin and the cell area
  by class on any database (runs/cell_growth.rst).
- Zero overflow at the start of detailed routing: the south row 350 um from
  the west end (runs/west_end.rst), confirmed from clean checkouts in R11,
  R12 and R13.
- `make signoff` from a clean checkout as one command for both revisions:
  R13 went from synthesis to both sign-offs, both revisions' views and the
  pin comparison of their final databases without a stop in 4 h 6 min
  (runs/signoff_r13.rst), and runs/signoff.csv holds both revisions'
  figures from it. `make clock-report`, `make scan-sim` and `make xcheck`
  pass on it and refuse their bad inputs. The base's results repeat from
  clean checkouts to the last digit (R12 and R13), and the stages up to the
  global route repeat trial SP1's figures at four and at seven threads
  (R14). R14 of the next flow (102caee) did not end as one command: its
  base stopped in the ECO (runs/signoff_r14.rst).
- Hold at ss, tt and ff in both modes after the ECO (R12, R13, R14b; for
  the thin revision too in R13 and R14), the clock report (`make
  clock-report` passes on R14b, worst clock-pin slew 0.415 ns at ss), the
  port skew of the base (0.358 ns against 0.5 in R14b), and no wire at the
  SRAMs' inner met1 in the base's LVS (R12, R13, R14b).
- The thin revision as a late change (flow/thin.mk, flow/thin/): the base's
  scan-inserted netlist and chain order, an outline 14 rows shorter at the
  south edge, pins and met5 straps kept from the north-west corner.
  `make pin-compare` passes on the final databases of both revisions in
  R13 (161 pins, nothing moved on the three kept edges, the south pins in
  order and position) and refuses a moved pin (`make pin-compare-bad`);
  `make views-thin` wrote the thin revision's views in R13 (not for
  hand-off: the route is unfinished). The thin revision's `frozen`, `equiv`,
  `gatesim`, `rtl`, `power`, `ir` and `goals` checks pass (R13, R14).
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

- Routing is not clean. R14 started detailed routing at zero overflow and
  ended its eleven passes with 763 violations in 84 minutes at seven
  threads (R13: 899 in 100); the ECO of R14b took that to 611, and the
  sign-off finds 594 routing faults and 148 shorts, 204 DRC markers in 7
  rules and 52 LVS shorts, VGND with signal nets among them
  (runs/signoff_r14.rst). The centre channel stands at 46 to 91% after the
  clock tree, over the plan's 60% at placement plus the 13 to 16 points that
  it allows for growth in the hottest bins (runs/cell_growth.rst). The gate
  on overflow is 100 gcells, not 0 (`ROUTE_MAX_OVERFLOW`). The route stage
  repairs antennas on its guides, but 125 nets break the rule on the
  router's wires, and the antenna round after the router runs only at 200
  violations or fewer, so it did not run. Run to 25 passes on R12's route
  (trial B13, 183 minutes) the router left 97 violations, 59 of them in one
  100 um square at the channel's west end, where the cells stand at 80%
  after the clock tree packed `u_tracker`'s gates and gated-tree buffers
  there (56% after global placement); the antenna round after the router,
  in a session of its own (flow/route_antennas.tcl), took B13's antenna nets
  from 146 to 15 but the router's violations from 97 to 695 (section 8 of
  runs/thin_route.rst).
- The timing ECO: in R14 the base's ECO stopped on DRT-1231 at
  `u_fit._959_/A1`, a pin outside the reset leaves whose wires the replay
  clears for that reason. Since da6a100 the ECO clears the named pin's net
  and starts its router again; in R14b it met hold, took functional setup
  at ss from -1.934 to -1.400 ns on its extraction and the route from 763 to
  611 violations. That fix has not run in a `make signoff` from a clean
  checkout. The cause of DRT-1231 on a restarted router is OpenROAD's and is
  not known.
- Setup: -1.408 ns at ss in the operating mode (324 endpoints, from
  `u_ring.u_sample` configuration registers into `u_tracker`); 158 pins
  over the 1.5 ns slew limit and 4 over their capacitance at ss (R14b).
- Shift-mode setup misses by 2.102 ns at ss at the scan enable (4,995
  endpoints) and is met at tt (R14b; R13: -3.666 and -0.216). The spine
  along the centre channel (`SCAN_SPINE_STEP` 800 from 102caee on) brings
  the enable to every stripe, but the clock gates' clocks arrive about
  2.6 ns before the registers' mean, from which the SDC counts the 45 ns
  input delay, and the spine reaches the east end's gates in about 3.4 ns
  (runs/clock_scan_trials.rst). A budget per capture clock was refused by
  the sign-off's crossing check (runs/route_closure.rst, section 5).
- The clock trees: 61 clock pins over the 150 ps slew bar at tt (190.5 ps,
  R14b; R13 51 pins at 171.4 ps), since the `clkbuf_8` sink buffers drive
  their leaf nets with a slower edge; clk skew 2.19 ns at ss. Moving far
  leaf drivers beside their registers took the pins over the bar from 63 to
  20 on the clock-tree estimate, but made the global-route stage's hold
  repair far larger (trial LP1), so it is a setting, off
  (`CLOCK_LEAF_PULL`). The global-route stage still repairs on clock nets
  that its congestion iterations detoured; only the route stage routes
  them again. The skew trim of runs/clock_tree.rst is a setting, off.
- The thin revision: its global-route stage leaves the timing repair to
  the ECO (`GLOBAL_ROUTE_REPAIR_THIN` 0), since repairing on its first
  route's detoured clock estimate made the placement unroutable (R12,
  trials thgr2 and thgr3). In R14 it reached the router at 12 overflowing
  gcells, and its six passes (the budget `ROUTE_ITERATIONS_THIN`, 105
  minutes) left 23,837 violations; in trial T13 eleven passes left 9,702 in
  232 minutes, 84% of them west of x = 500 um in the centre channel
  (runs/thin_route.rst). Its ECO's router passes took the route to 43,996
  violations, and setup after the ECO is -9.284 ns at ss and -1.213 ns at tt
  (R13: -28.6 and -6.3), shift -2.615 ns at ss; the clock-pin slew is
  227.0 ps at tt (156 pins) and the port skew 0.714 ns (3 registers)
  (runs/signoff_r14.rst). After the clock tree 22 to 24 of the thin
  channel's 64 bins stand at 80% or more (runs/cell_growth.rst,
  runs/clock_scan_trials.rst). `make check-floorplan` fails its centre
  region at 64.6% and its north macros' grid.
- Release 1.0 is declared on commit e754675 (run R13) and is not signed
  off: neither revision passes sign-off. Each miss stands in
  signoff/pending with its figure from R14b (base) or R14 (thin) and its
  cause; `make signoff` of the present flow has not run as one command from
  a clean checkout to its end.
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
