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

<img src="runs/gurla_rfi_routed.png" width="720" alt="Base outline at 2.93:1 routed, run R13 after its ECO, met5 straps hidden">

Base outline at 2.93:1, routed in run R13 after its ECO (1,326 router
violations left), met5 straps hidden (runs/signoff_r13.rst). The thin
revision's picture is runs/gurla_rfi_thin_routed.png.

**Release 1.0, not signed off.** Release 1.0 rests on commit e754675 and its
run R13: `make signoff SIGNOFF_ARGS=--record` in a clean clone of that
commit, with build/ linked to an empty folder, run once as one command and
not touched. It built both revisions side by side from synthesis through
routing, the timing ECO, fill, GDS, the full sign-off, the views and the pin
comparison of the two outlines in 4 h 6 min, and ended in `make signoff:
done` (runs/signoff_r13.rst). Neither revision is signed off: the sign-off
command ends in SIGNOFF OPEN for both, with 21 checks passed for the base
and 22 for the thin revision, and routing, antenna, DRC, LVS, slack, clocks
and electrical open for both, each a row in signoff/pending with its R13
figure. The base's misses stand after the routing and sign-off attempts R5
to R13 (runs/index.rst); R13 repeated R12's base results to the last digit
from a clean checkout of a later commit. The thin revision's misses stand
after its routed attempts T13, T13r and R13 and the placement and
global-route trials before them; its router does not converge within its
budget of six passes (23,880 violations; eleven passes in trial T13 left
9,702 in 232 minutes), and its ECO on that unfinished route makes the route
and its timing worse. Commits after e754675 up to 8de98f7 change records,
documents and the analysis target `make density-map` only. Commit 102caee
changes the flow: the clock tree's sink buffers become `clkbuf_8` and the
scan enable runs on a spine along the centre channel, judged at the
global-route stage (runs/clock_scan_trials.rst). From that commit on,
`make signoff` no longer builds R13's results; the figures below are R13's
until a full run of the new flow is recorded.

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
global routes at -2.094 ns against R13's -3.615. The RTL is frozen at
52f4aa3.

## Targets and results

Both tables come from run R13 (commit e754675, runs/signoff_r13.rst) and
from the runs that their last column names.

Base revision `gurla_rfi` (43%):

| Target (the specification's) | Result | Run |
|---|---|---|
| Latency exactly 1,040 clocks for every sample | 1,040, asserted for every sample of every run | testbench, all runs |
| Both polarizations on every clock | 1.000 samples per clock per polarization | testbench, workload |
| Next pulse accepted 1,300 clocks after the last | 1,300 (1,299 is refused) | testbench, workload and spacing |
| About 40,000 cells | 55,494 cells at `FIT_WIDTH` 12 (planned size corrected) | runs/synthesis_width.rst, R13 |
| Starting utilization 43%, about 3:1 | 42.99%, die 3224.1 x 1101.6 um (2.93:1) | doc/plan.rst 7.1, runs/place_outline.rst |
| 75 MHz at ss_100C_1v60 with 400 ps uncertainty and 5% OCV | -1.377 ns at ss after the ECO (193 endpoints) | R13 |
| Hold at ss and ff with 50 ps uncertainty | met at ss, tt and ff in both modes after the ECO | R13 |
| Scan shift at 20 MHz | -3.666 ns at ss and -0.216 ns at tt after the ECO, at the scan enable (8,327 endpoints at ss) | R13 |
| Signals on met1 to met4, met5 for supply only | held by the router's layer setting and the CI check | make ci-flow |
| Port budgets (5.3, 6.0, 7.0, 45 ns) | constrained and checked (`constrained` passes) | R13 |
| Power from the workload | 85.28 mW at tt_025C_1v80, each macro counted at 4 mW or more | R13 |
| Static IR drop at most 3% per rail | passes (6.68 mV, 0.37%), fed at the met5 strap ends alone | R13 |
| Routing, DRC, LVS, antennas | 899 router violations after the route, 1,326 after the ECO (1,267 routing faults in sign-off), 311 DRC markers, 76 LVS shorts, no wire at the SRAMs' inner met1, 141 antenna nets | R13 |
| Clock trees | clock-pin slew 171.4 ps at tt against 150 (51 pins), port skew 0.525 ns in func against 0.5 (one register); `make clock-report` passes | R13 |

Thin revision `gurla_rfi_thin` (47%), built from the base's scan-inserted
netlist:

| Target (the specification's) | Result | Run |
|---|---|---|
| Function as the base | `frozen` passes (logic and pin order of the base's scan-inserted netlist kept), `equiv` and `gatesim` pass | R13 |
| Starting utilization 47% | 46.87%, die 3224.1 x 1063.5 um (3.03:1), die area 3,428,937 um2 (goal at most 3,428,938) | doc/plan.rst 7.1, R13 |
| Pins as the base's | `make pin-compare` passes on both final databases (161 pins, nothing moved on the north, west and east edges, the south pins in order and position) and refuses a moved pin | R13 |
| 75 MHz at ss_100C_1v60 | -28.643 ns at ss and -6.260 ns at tt after the ECO (a gate driving 0.69 pF of detoured wire on the unfinished route) | R13 |
| Hold at ss and ff | met at ss, tt and ff in both modes | R13 |
| Scan shift at 20 MHz | -4.853 ns at ss and -0.733 ns at tt, at the scan enable | R13 |
| Power and IR | 84.81 mW; 7.005 mV (0.39%), passes | R13 |
| Routing, DRC, LVS, antennas | 23,880 router violations after six passes, 46,921 after the ECO (26,245 routing faults in sign-off), 10,027 DRC markers, 618 LVS shorts and wires at the SRAMs' inner met1, 345 antenna nets | R13 |
| Clock trees | clock-pin slew 303.7 ps at tt (127 pins over 150), port skew 0.667 ns in func (33 registers over 0.5) | R13 |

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
  clean checkouts to the last digit (R12 and R13).
- Hold at ss, tt and ff in both modes after the ECO (R12, R13; for the
  thin revision too in R13), the clock report (`make clock-report` passes on
  R13, worst clock-pin slew 0.485 ns at ss), and no wire at the SRAMs' inner
  met1 in the base's LVS (R12, R13).
- The thin revision as a late change (flow/thin.mk, flow/thin/): the base's
  scan-inserted netlist and chain order, an outline 14 rows shorter at the
  south edge, pins and met5 straps kept from the north-west corner.
  `make pin-compare` passes on the final databases of both revisions in
  R13 (161 pins, nothing moved on the three kept edges, the south pins in
  order and position) and refuses a moved pin (`make pin-compare-bad`);
  `make views-thin` wrote the thin revision's views in R13 (not for
  hand-off: the route is unfinished). The thin revision's `frozen`, `equiv`,
  `gatesim`, `rtl`, `power`, `ir` and `goals` checks pass (R13).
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

- Routing is not clean. R12 and R13 started detailed routing at zero
  overflow and ended their eleven passes with 899 violations in 100 minutes
  at seven threads, over the budget of about 90; the ECO's router passes
  raised that to 1,326, and the sign-off finds 1,267 routing faults, 311 DRC
  markers in 8 rules and 76 LVS shorts, VPWR with VGND among them
  (runs/signoff_r13.rst, runs/signoff_r12.rst). The centre channel stands
  at 46 to 91% after the clock tree, over the plan's 60% at placement plus
  the 13 to 16 points that it allows for growth in the hottest bins
  (runs/cell_growth.rst). The gate on overflow is 100 gcells, not 0
  (`ROUTE_MAX_OVERFLOW`). The route stage repairs antennas on its guides,
  but 141 nets break the rule on the router's wires, and the antenna round
  after the router runs only at 200 violations or fewer, so it did not run.
  Run to 25 passes (trial B13, 183 minutes) the router left 97 violations,
  59 of them in one 100 um square at the channel's west end, where the
  cells stand at 80% after the clock tree packed `u_tracker`'s gates and
  their clkbuf_16 leaf buffers there (56% after global placement); 146
  nets still broke the antenna rule, and the antenna round then crashed
  inside OpenROAD's `repair_antennas` in the route session. That round now
  runs in a session of its own (flow/route_antennas.tcl) that clears the
  reset leaves' wires first; on B13's database it took the antenna nets
  from 146 to 15 but the router's violations from 97 to 695 (section 8 of
  runs/thin_route.rst).
- The timing ECO (runs/signoff_r12.rst, section 3) met hold and took
  functional setup at ss from -2.267 to -1.332 ns and shift setup from
  -4.056 to -3.620 ns on its extraction, but its router passes leave more
  violations than the route had. A router restarted on a routed database
  stopped on DRT-1231 at reset pins (R11), so the replay reroutes every
  reset leaf; the cause is not known.
- Setup: -1.377 ns at ss in the operating mode (193 endpoints, inside
  `u_tracker`); 223 pins over the 1.5 ns slew limit and 9 over their
  capacitance at ss, the worst on nets with antenna diodes.
- Shift-mode setup misses by 3.666 ns at ss and 0.216 ns at tt at the scan
  enable (8,327 endpoints at ss), worse than R11b's 2.840 ns; the worst path
  ends at a ring-clock register, whose clock arrives about 3.3 ns before
  clk's mean. The 45 ns input delay leaves about 4 ns for a distribution
  across the 3.2 mm die. A budget per capture clock was refused by the
  sign-off's crossing check (runs/route_closure.rst, section 5). A spine
  along the centre channel (`SCAN_SPINE_STEP`, off; runs/scan_enable.rst)
  halved the miss at the scan repair on the 220 um south row, but made
  functional setup worse on the first global route, and its global-route
  stage stopped on GRT-0229.
- The clock trees: 51 clock pins over the 150 ps slew bar at tt (171.4 ps),
  one port register over the 0.5 ns port skew in func (0.525 ns), clk skew
  2.02 ns at ss. The global-route stage still repairs on clock nets that its
  congestion iterations detoured; only the route stage routes them again.
  The skew trim of runs/clock_tree.rst is a setting, off.
- The thin revision: its global-route stage leaves the timing repair to
  the ECO (`GLOBAL_ROUTE_REPAIR_THIN` 0), since repairing on its first
  route's detoured clock estimate made the placement unroutable (R12,
  trials thgr2 and thgr3). In R13 it reached the router at 13 overflowing
  gcells, and its six passes (the budget `ROUTE_ITERATIONS_THIN`, 113
  minutes) left 23,880 violations; in trial T13 eleven passes left 9,702 in
  232 minutes, 84% of them west of x = 500 um in the centre channel
  (runs/thin_route.rst). The ECO then repaired on the guide estimate and its
  router passes took the route to 46,921 violations, with setup at -28.6 ns
  at ss from one gate driving 0.69 pF of detoured wire (runs/signoff_r13.rst).
  After the clock tree 24 of the thin channel's 64 bins stand at 80% or
  more (runs/cell_growth.rst). `make check-floorplan` fails its centre
  region at 64.6% and its north macros' grid.
- Release 1.0 is declared on commit e754675 (run R13) and is not signed
  off: neither revision passes sign-off, and each miss stands in
  signoff/pending with its R13 figure and cause.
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
