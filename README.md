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

<img src="runs/gurla_rfi_routed.png" width="720" alt="Base outline at 2.93:1 routed, run R16 after its ECO, met5 straps hidden">

Base outline at 2.93:1, routed and taken through the ECO in run R16 (605
router violations left), met5 straps hidden (runs/signoff_r16.rst). The
thin revision's picture, runs/gurla_rfi_thin_routed.png, is from run R16
too.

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
the later figures of R16). The base's misses stand after the
routing and sign-off attempts R5 to R16 (runs/index.rst); R13 repeated
R12's base results to the last digit from a clean checkout of a later
commit. The thin revision's misses stand after its routed attempts T13,
T13r, R13, R14 and R16 and the placement and global-route trials before
them; its router does not converge within its budget of six passes
(23,880 violations in R13, 19,500 in R16; eleven passes in trial T13 left
9,702 in 232 minutes), and its ECO on that unfinished route makes the
route worse.

**Since release 1.0.** Run R16 is `make signoff SIGNOFF_ARGS=--record` in
a clean clone of commit 7c91be9, run once as one command and not touched:
it built both revisions side by side through both sign-offs, both
revisions' views and the pin comparison in 2 h 37 min and ended in `make
signoff: done` (runs/signoff_r16.rst). Its flow has, over release 1.0's,
`clkbuf_8` sink buffers and the scan enable spine along the centre channel
(102caee, runs/clock_scan_trials.rst), the ECO's restart when its router
stops on DRT-1231 (da6a100; R14, the first run of 102caee, had stopped
there, runs/signoff_r14.rst), and the buffers under the clock gates sized
to their load with ring_clk's insertion brought near clk's (7c91be9,
runs/clock_gate_trials.rst). Neither revision is signed off: both end in
SIGNOFF OPEN (21 checks passed for the base, 22 for the thin revision).
Against R13, the base's functional miss falls from -1.377 to -1.045 ns at
ss, its shift miss from -3.666 to -1.907 ns (met at tt), DRC from 311 to
155 markers, LVS shorts from 76 to 40 and router violations after the ECO
from 1,326 to 605; the clock-pin slew is worse (203.4 ps, 48 pins, against
171.4 ps, 51). The thin revision's functional setup is met at tt for the
first time (-7.926 ns at ss against -28.643), its router leaves 19,500
violations after its six passes (R13: 23,880) and its route still does not
converge. The tables below come from R16.

**After R16: run R17.** Four flow changes were committed after R16
started, each judged at the global-route stage first
(runs/clock_gate_trials.rst, sections 5 and 6): `repair_design` after the
clock tree for the clock gates' enable nets (`CLOCK_REPAIR_DESIGN`), the
gates' scan-enable taps on a line of repeaters of their own
(`SCAN_GATE_SPINE`), delay cells in front of clock gates whose clock comes
more than 0.5 ns before their clock's mean (`CLOCK_GATE_LIFT`), and
extraction without the date in the SPEF header, so that a repeated
extraction no longer changes the ECO stage's stamp. Run R17 is `make
signoff SIGNOFF_ARGS=--record` of the present flow (commit 13a24b4) from a
clean checkout (runs/signoff_r17.rst). Its base: SIGNOFF OPEN with the same
21 checks passed; shift setup -1.303 ns at ss against R16's -1.907, now at
an east-end register's scan enable rather than a clock gate's; 670 router
violations after the route (R16 938) and 587 after the ECO (605), DRC 138
markers (155); but functional setup -3.630 ns at ss against -1.045,
because the ECO's router took one net of `u_tracker` from 224 to 2,079 um
of wire after the ECO had resized and moved its driver (the route had
stood at -0.488 ns before the ECO); LVS shorts 52 (40), antenna nets 151
(137), clock-pin slew 190.9 ps at 61 pins (203.4 ps at 48). Its thin
revision: SIGNOFF OPEN with 22 passed; shift -1.790 ns at ss (R16
-2.778), 18,998 router violations after its six passes (19,500), but
functional setup -15.173 ns at ss and -1.215 ns at tt (-7.926 and met),
on an unfinished route whose long nets the ECO does not mend. R17 ran in
2 h 30 min and ended in `make signoff: done`. The
tables, signoff/pending and runs/signoff.csv still come from R16 (commit
7c91be9) and have not been redone from R17, whose figures stand here and
in its record.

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
102caee on. Of the clock buffers in the west 600 um after the tree, 455
`clkbuf_16` (11,384 um2) sat in the trees under u_tracker's and u_ring's
clock gates; sized to their load (7c91be9) they leave the west 600 um at
63.9% after the global-route stage against 65.4% (trial GR1). In R16, all
573 located routing faults of the base lie west of x = 500 um. The RTL is
frozen at 52f4aa3.

## Targets and results

Both tables come from run R16 (commit 7c91be9, runs/signoff_r16.rst) and
from the runs that their last column names. Release 1.0's figures (run R13,
commit e754675) are in runs/signoff_r13.rst.

Base revision `gurla_rfi` (43%):

| Target (the specification's) | Result | Run |
|---|---|---|
| Latency exactly 1,040 clocks for every sample | 1,040, asserted for every sample of every run | testbench, all runs |
| Both polarizations on every clock | 1.000 samples per clock per polarization | testbench, workload |
| Next pulse accepted 1,300 clocks after the last | 1,300 (1,299 is refused) | testbench, workload and spacing |
| About 40,000 cells | 55,494 cells at `FIT_WIDTH` 12 (planned size corrected) | runs/synthesis_width.rst, R16 |
| Starting utilization 43%, about 3:1 | 42.99%, die 3224.1 x 1101.6 um (2.93:1) | doc/plan.rst 7.1, runs/place_outline.rst |
| 75 MHz at ss_100C_1v60 with 400 ps uncertainty and 5% OCV | -1.045 ns at ss after the ECO (262 endpoints); met at tt | R16 |
| Hold at ss and ff with 50 ps uncertainty | met at ss, tt and ff in both modes after the ECO | R16 |
| Scan shift at 20 MHz | -1.907 ns at ss after the ECO, `scan_en` to a clock gate's test enable (4,038 endpoints); met at tt | R16 |
| Signals on met1 to met4, met5 for supply only | held by the router's layer setting and the CI check | make ci-flow |
| Port budgets (5.3, 6.0, 7.0, 45 ns) | constrained and checked (`constrained` passes) | R16 |
| Power from the workload | 83.79 mW at tt_025C_1v80, each macro counted at 4 mW or more | R16 |
| Static IR drop at most 3% per rail | passes (6.53 mV, 0.36%), fed at the met5 strap ends alone | R16 |
| Routing, DRC, LVS, antennas | 938 router violations after the route, 605 after the ECO (573 routing faults, all west of x = 500 um, and 152 shorts in sign-off), 155 DRC markers, 40 LVS shorts, no wire at the SRAMs' inner met1, 137 antenna nets | R16 |
| Clock trees | clock-pin slew 203.4 ps at tt against 150 (48 pins); port skew passes (0.393 ns against 0.5); `make clock-report` passes | R16 |

Thin revision `gurla_rfi_thin` (47%), built from the base's scan-inserted
netlist:

| Target (the specification's) | Result | Run |
|---|---|---|
| Function as the base | `frozen` passes (logic and pin order of the base's scan-inserted netlist kept), `equiv` and `gatesim` pass | R16 |
| Starting utilization 47% | 46.87%, die 3224.1 x 1063.5 um (3.03:1), die area 3,428,937 um2 (goal at most 3,428,938) | doc/plan.rst 7.1, R16 |
| Pins as the base's | `make pin-compare` passes on both final databases (161 pins, nothing moved on the north, west and east edges, the south pins in order and position) and refuses a moved pin | R13, R14, R16 |
| 75 MHz at ss_100C_1v60 | -7.926 ns at ss after the ECO (563 endpoints), on the unfinished route; met at tt | R16 |
| Hold at ss and ff | met at ss, tt and ff in both modes | R16 |
| Scan shift at 20 MHz | -2.778 ns at ss, `scan_en` to a clock gate's test enable; met at tt | R16 |
| Power and IR | 83.77 mW; 6.81 mV (0.38%), passes | R16 |
| Routing, DRC, LVS, antennas | 19,500 router violations after six passes, 39,671 after the ECO (24,012 routing faults and 10,721 shorts in sign-off), 7,872 DRC markers, 583 LVS shorts and 7,957 wires at the SRAMs' inner met1, 204 antenna nets | R16 |
| Clock trees | clock-pin slew 239.8 ps at tt (173 pins over 150), port skew 0.755 ns in func (5 registers over 0.5) | R16 |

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
- Zero overflow at the start of detailed routing for the base: the south
  row 350 um from the west end (runs/west_end.rst), confirmed from clean
  checkouts in R11, R12, R13 and R16.
- `make signoff` from a clean checkout as one command for both revisions:
  R13 (commit e754675, 4 h 6 min, runs/signoff_r13.rst), R16 (commit
  7c91be9, 2 h 37 min, runs/signoff_r16.rst) and R17 (commit 13a24b4, 2 h
  30 min, runs/signoff_r17.rst) went from synthesis to both
  sign-offs, both revisions' views and the pin comparison of their final
  databases without a stop, and runs/signoff.csv holds both revisions'
  figures from R16. `make clock-report`, `make scan-sim` and `make xcheck`
  pass on them and refuse their bad inputs. The base's results repeat from
  clean checkouts to the last digit (R12 and R13), and the stages up to the
  global route repeat the trials' figures at four and at seven threads
  (SP1 and R14, GR1 and GT1 and R16). R14 (102caee) did not end as one
  command: its base stopped in the ECO on DRT-1231 (runs/signoff_r14.rst),
  which da6a100 handles; R16 did not meet it.
- Hold at ss, tt and ff in both modes after the ECO (R12, R13, R14b, R16;
  for the thin revision too in R13, R14 and R16), the clock report (`make
  clock-report` passes on R16), the port skew of the base (0.393 ns
  against 0.5 in R16), the thin revision's functional setup at tt (R16),
  and no wire at the SRAMs' inner met1 in the base's LVS (R12, R13, R14b,
  R16).
- The thin revision as a late change (flow/thin.mk, flow/thin/): the base's
  scan-inserted netlist and chain order, an outline 14 rows shorter at the
  south edge, pins and met5 straps kept from the north-west corner.
  `make pin-compare` passes on the final databases of both revisions in
  R13, R14 and R16 (161 pins, nothing moved on the three kept edges, the
  south pins in order and position) and refuses a moved pin (`make
  pin-compare-bad`); `make views-thin` wrote the thin revision's views in
  R13 and R16 (not for hand-off: the route is unfinished). The thin
  revision's `frozen`, `equiv`, `gatesim`, `rtl`, `power`, `ir` and
  `goals` checks pass (R13, R14, R16).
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

- Routing is not clean. R16 started the base's detailed routing at zero
  overflow and ended its eleven passes with 938 violations in 68 minutes at
  seven threads (R14: 763 in 84); its ECO took that to 605, and the
  sign-off finds 573 routing faults, all west of x = 500 um, and 152
  shorts, 155 DRC markers in 7 rules and 40 LVS shorts, VPWR with signal
  nets among them (runs/signoff_r16.rst). The centre channel's west end is
  the densest region after the clock tree (runs/cell_growth.rst); in R16's
  route 32 nets run more than twice their pin box plus 200 um, 52 mm
  beyond their boxes in all, the six longest of them in the west end. The gate on overflow is 100 gcells, not 0
  (`ROUTE_MAX_OVERFLOW`). The route stage repairs antennas on its guides,
  but 137 nets break the rule on the router's wires, and the antenna round
  after the router runs only at 200 violations or fewer, so it did not run.
  Run to 25 passes on R12's route (trial B13, 183 minutes) the router left
  97 violations, 59 of them in one 100 um square at the channel's west end;
  the antenna round after the router, in a session of its own
  (flow/route_antennas.tcl), took B13's antenna nets from 146 to 15 but the
  router's violations from 97 to 695 (section 8 of runs/thin_route.rst).
- The timing ECO: in R16 its first round planned 85 changes for a -0.972 ns
  functional miss and ended at -1.016 ns on its own extraction, so it did
  not improve the miss; its second round took shift from -1.867 to -1.870
  ns. Since da6a100 the ECO clears the net of a pin on which its router
  stops with DRT-1231 and starts again; R16 did not meet the stop. The
  cause of DRT-1231 on a restarted router (R14) is OpenROAD's and is not
  known.
- Setup: -1.045 ns at ss in the operating mode (262 endpoints, inside
  `u_tracker`), met at tt; 188 pins over the 1.5 ns slew limit and 4 over
  their capacitance at ss, and an SRAM read-data pin
  (`u_fit.u_model.u_sram/dout0[26]`) over its 27.56 fF at ss, tt and ff
  (R16).
- Shift-mode setup misses by 1.907 ns at ss (4,038 endpoints) and is met at
  tt (R16; R14b -2.102, R13 -3.666). ring_clk's insertion now follows
  clk's, so the ring registers' scan enables no longer miss; the worst path
  ends at the test enable of the clock gate `u_fit.u_project._10585_`,
  which clocks 384 registers through a tree 1.4 ns deep and so takes its
  own clock about 2 ns before clk's mean, from which the SDC counts the 45
  ns input delay (runs/clock_gate_trials.rst). The gate lift and the gates'
  own spine after R16 took the miss after the scan repair from -1.679 to
  -0.764 ns, but moved clk's mean later and enlarged the total miss on a
  fresh global route; they have not run to sign-off. A budget per capture
  clock was refused by the sign-off's crossing check
  (runs/route_closure.rst, section 5).
- The clock trees: 48 clock pins over the 150 ps slew bar at tt (203.4 ps,
  R16; R14b 61 at 190.5 ps, R13 51 at 171.4 ps); clk skew 2.14 ns at ss.
  The pins over the bar hang on a few leaf drivers 100 to 430 um from their
  registers. Moving such drivers (trial LP1) or splitting their leaf nets
  (trials LS1, LR1, LR2: 66 pins to 2 or 3 on the clock-tree estimate)
  made the global-route stage's timing worse, so both are settings, off
  (`CLOCK_LEAF_PULL`, `CLOCK_LEAF_SPLIT`). The global-route stage's last
  incremental reroute leaves single nets several times too long in the
  congested west (seen in four trials), so its functional WNS is a noisy
  trial figure. The skew trim of runs/clock_tree.rst is a setting, off.
- The thin revision: its global-route stage leaves the timing repair to
  the ECO (`GLOBAL_ROUTE_REPAIR_THIN` 0), since repairing on its first
  route's detoured clock estimate made the placement unroutable (R12,
  trials thgr2 and thgr3). In R16 it reached the router at 80 overflowing
  gcells (R14: 12), and its six passes (the budget `ROUTE_ITERATIONS_THIN`,
  79 minutes) left 19,500 violations (R14: 23,837); in trial T13 eleven
  passes left 9,702 in 232 minutes, 84% of them west of x = 500 um in the
  centre channel (runs/thin_route.rst). Its ECO's router passes took the
  route to 39,671 violations; setup after the ECO is -7.926 ns at ss and
  met at tt (R14: -9.284 and -1.213), shift -2.778 ns at ss; the clock-pin
  slew is 239.8 ps at tt (173 pins) and the port skew 0.755 ns (5
  registers) (runs/signoff_r16.rst). After the clock tree 22 to 24 of the
  thin channel's 64 bins stand at 80% or more (runs/cell_growth.rst,
  runs/clock_scan_trials.rst). `make check-floorplan` fails its centre
  region at 64.6% and its north macros' grid.
- Release 1.0 is declared on commit e754675 (run R13) and is not signed
  off: neither revision passes sign-off. Each miss stands in
  signoff/pending with its figure from R16 and its cause. The flow changes
  committed after R16 started ran in R17, which improved shift setup in
  both revisions but ended with a worse functional miss (an ECO detour in
  the base, long unrepaired nets in the thin revision).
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
