===================
Gurla-RFI run table
===================

Every run that decided something is listed below, failed ones too. WNS and
TNS are functional setup at ss_100C_1v60 in ns, hold is the worst functional
hold slack at ff_n40C_1v95 in ns, all with placement parasitics and ideal
clocks unless the stage is the clock tree. Overflow is the global-route total
on met1 to met4. Area is the placed standard-cell and tap area without the
macros. Runs from H1 on use the netlist with unit names (55,357 cells), and
their overflow is taken with met1 to met4 held back as the record gives. No
run has finished detailed routing to zero violations. The DRC column of R1 is the detailed
router's own violation count at the iteration where the session ended, not a
sign-off DRC count. The DRC column of R2 and R3 is the router's count after
its second and third pass, where those runs were stopped. Runs J, K, J4 and J4t
report setup and hold after the repair on the global routes, the others
before it. R4's DRC column is the router's count after pass 9, where it was
stopped. R5 reports the sign-off command's extracted timing at ss and ff,
its DRC column is the router's count at its end, and its area is the
command's cell area without fill, decap and taps.

=====  ========  ======================  ===============  ======  ======  ======  ========  =======  =========  ======================
Run    Outline   Netlist                 Stage reached    WNS     TNS     Hold    Overflow  DRC      Area mm2   Record
=====  ========  ======================  ===============  ======  ======  ======  ========  =======  =========  ======================
S1     none      width 16/14/12          synthesis        n/a     n/a     n/a     n/a       n/a      0.536 (1)  synthesis_width.rst
P1     43%       ``map``, width 16       detail place     0.000   0.000   0.051   49,234    n/a      0.813      place_base.rst
P2     43%       ``&nf``, width 12       detail place     -4.338  -1538   0.051   18,968    n/a      0.643      place_base.rst
P3     43%       ``&nf``, width 12       detail place     -0.011  -0.011  0.051   18,906    n/a      n/a        place_base.rst
P3t    47%       ``&nf``, width 12       detail place     -0.271  -0.271  0.051   49,123    n/a      n/a        place_thin.rst
C1     43%       P4 placement            global route     0.000   0.000   0.050   27,722    n/a      0.677      cts_trial.rst
P4     43%       ring node change        detail place     0.000   0.000   0.051   20,548    n/a      n/a        place_base.rst
P5     43%       ring node change        detail place     0.000   0.000   0.042   50,376    n/a      0.728      place_base.rst
P5t    47%       ring node change        detail place     0.000   0.000   0.046   95,849    n/a      0.728      place_thin.rst
F1     43%       P5, density 0.50        detail place     0.000   0.000   0.044   66,138    n/a      n/a        place_base.rst
F2     43%       F1, wider gaps          detail place     0.000   0.000   0.042   75,899    n/a      n/a        place_base.rst
H1     43%       unit names kept         detail place     0.000   0.000   0.051   33,928    n/a      n/a        place_congestion.rst
H4     43%       clustered fanout trees  detail place     0.000   0.000   0.051   19,332    n/a      n/a        place_congestion.rst
H7     43%       density caps            detail place     0.000   0.000   0.051   14,696    n/a      n/a        place_congestion.rst
M3     43%       ties by the SRAMs       detail place     0.000   0.000   0.051   3,151     n/a      n/a        place_congestion.rst
H16    43%       density 0.50            detail place     0.000   0.000   0.051   755       n/a      n/a        place_congestion.rst
T2     43%       end channels, 14 um     global route     -0.077  -0.077  -0.181  749       n/a      n/a        place_congestion.rst
R1     43%       T2                      detailed route   n/a     n/a     n/a     749       17,917   n/a        route_base.rst
C      43%       T2, no density caps     global route     -2.951  -20.66  -0.373  5,516     n/a      n/a        route_density.rst
E      43%       T2, not routability-    global route     -0.144  -0.144  -0.039  883       n/a      n/a        route_density.rst
                 driven
R2     43%       E                       detailed route   n/a     n/a     n/a     883       80,642   n/a        route_base.rst
H      43%       E, caps loosened        global route     -4.265  -84.63  -0.224  287       n/a      n/a        route_density.rst
J      43%       E, caps loosened more   global route     0.000   0.000   -0.022  200       n/a      n/a        route_density.rst
K      43%       J, pin-edge cap         global route     -0.192  -0.192  -0.076  323       n/a      n/a        route_density.rst
R3     43%       J                       detailed route   n/a     n/a     n/a     200       59,856   n/a        route_base.rst
R4     43%       J, 24 passes            detailed route   n/a     n/a     n/a     200       5,959    n/a        route_base.rst
R5     43%       J, 8 passes             sign-off         -7.243  -3379   -0.175  200       6,779    0.707      signoff_base.rst
J4     43%       J, four threads         global route     0.000   0.000   -0.022  200       n/a      n/a        place_thin.rst
J4t    47%       J4's scan netlist       global route     -0.307  -0.307  -0.016  4,734     n/a      n/a        place_thin.rst
O1     43%       3.0:1, J's caps         global route     -0.246  n/a     -0.038  4,350     n/a      n/a        place_outline.rst
O2     43%       2.9:1, no caps          global route     0.000   n/a     0.000   1,036     n/a      n/a        place_outline.rst
O5     43%       2.93:1, density 0.58    global route     -3.677  n/a     -0.048  3,592     n/a      n/a        place_outline.rst
O10    43%       O8, wide gap west       global route     -1.554  n/a     -0.095  278       n/a      n/a        place_outline.rst
O16    43%       strip 27 um, 0.62       global route     0.000   n/a     -0.112  68        n/a      n/a        place_outline.rst
O17    43%       O16, named arrays       global route     -1.019  n/a     0.000   129       n/a      n/a        place_outline.rst
R6     43%       O17                     detailed route   -1.019  n/a     0.000   129       134 (2)  n/a        route_base.rst
R6a    43%       R6, no antenna round    sign-off         -9.354  -2748   -0.211  129       134      n/a        signoff_r6.rst
R7     43%       R6, 11 passes           sign-off         -9.265  -2739   -0.210  129       1,094    n/a        signoff_r6.rst
T19    43%       O17, fitted wire RC     global route     -0.624  n/a     -0.150  626       n/a      n/a        route_closure.rst
T21    43%       T19, gates by SRAMs     global route     -0.672  -3.580  -0.023  39        n/a      n/a        route_closure.rst
G8     43%       T23, 80 iterations      global route     -3.255  -876.4  -0.216  0         n/a      n/a        route_closure.rst
G11    43%       G8, incremental         global route     -5.999  -196.6  -0.094  10 (3)    n/a      n/a        route_closure.rst
R8     43%       G11, second repair      detailed route   -1.625  -44.78  0.000   21 (3)    99,895   n/a        route_closure.rst
G13    43%       T23, 10% on met1        global route     -1.912  -305.5  0.000   544 (3)   n/a      n/a        route_closure.rst
R9     43%       G13, 12 passes          detailed route   -1.912  -305.5  0.000   544 (3)   19,591   n/a        route_closure.rst
R10    43%       T23, R6's adjustments   sign-off         -1.937  -248.1  -0.765  1443 (4)  6,377    0.773      signoff_r10.rst
E10    43%       R10, ECO repair         ECO              -1.198  -139.7  0.000   n/a       7,707    n/a        eco_trial.rst
Q1     43%       G13, trim with chains   clock tree       -0.240  -0.240  0.041   n/a       n/a      n/a        clock_tree.rst
Q2     43%       G13, skew trim          global route     -2.216  -144.3  -0.447  2169 (3)  n/a      n/a        clock_tree.rst
W1     43%       T23, south row at 350   global route     -2.593  -319.3  -0.240  1         n/a      n/a        west_end.rst
W2     43%       T23, south row at 300   global route     n/a     n/a     n/a     83 (5)    n/a      n/a        west_end.rst
R11a   43%       W1, clean checkout      sign-off         -8.606  -232.9  -0.126  0 (4)     939      0.766      signoff_r11.rst
R11b   43%       R11a, ECO repair        sign-off         -4.735  -134.0  0.015   0 (4)     3,815    0.768      signoff_r11.rst
E11    43%       R11, ECO with slew      ECO              -2.366  -124.4  0.000   n/a       1,376    n/a        eco_trial.rst
thgr   47%       R11 thin placement      global route     -13.82  -2449   -1.734  28 (6)    n/a      n/a        signoff_r12.rst
c34    47%       thgr, clocks met3-met4  global route     -7.702  -3145   -0.717  456 (6)   n/a      n/a        signoff_r12.rst
cn30   47%       thgr, 30% critical      global route     -10.07  -4088   -1.068  13 (6)    n/a      n/a        signoff_r12.rst
nr     47%       thgr, clocks alone      global route     n/a     n/a     n/a     n/a (6)   n/a      n/a        signoff_r12.rst
thgr2  47%       thgr, full reroute      global route     n/a     n/a     n/a     4898 (6)  n/a      n/a        signoff_r12.rst
thgr3  47%       thgr, 30% critical      global route     n/a     n/a     n/a     4450 (6)  n/a      n/a        signoff_r12.rst
R12    43%       W1, clean checkout      sign-off         -1.377  -42.02  0.026   0 (4)     1,326    0.771      signoff_r12.rst
T13    47%       R12 thin, no GR repair  detailed route   -8.324  -1812   -0.684  13 (7)    9,702    n/a        thin_route.rst
B13    43%       R12, 25 router passes   detailed route   n/a     n/a     n/a     0 (4)     97 (7)   n/a        thin_route.rst
T13r   47%       T13, no ECO repair      sign-off         -13.99  -1776   -0.071  13 (7)    9,702    0.756      thin_route.rst
CB1    43%       R12, clkbuf_8 sinks     clock tree       0.000   0.000   0.041   n/a (8)   n/a      n/a        cell_growth.rst
CB2    43%       R12, clkbuf_8 tree      clock tree       -0.046  -0.046  0.042   n/a (8)   n/a      n/a        cell_growth.rst
CB3    43%       R12, clkbuf_4 sinks     clock tree       -0.005  -0.005  0.032   n/a (8)   n/a      n/a        cell_growth.rst
CB1g   43%       CB1 to global route     global route     -1.295  -31.95  -0.055  1 (8)     n/a      n/a        cell_growth.rst
GD1    43%       R12, gaps at 50%        global route     -4.026  -751.4  -0.427  0 (8)     n/a      n/a        cell_growth.rst
GD1t   47%       GD1's scan netlist      global route     -9.053  -1695   -2.409  2271 (8)  n/a      n/a        cell_growth.rst
R13    43%       R12, clean checkout     sign-off         -1.377  -42.02  0.026   0 (9)     1,326    0.771      signoff_r13.rst
R13t   47%       R13's scan netlist      sign-off         -28.64  -1893   0.021   13 (9)    46,921   0.762      signoff_r13.rst
SP1    43%       R13, spine, clkbuf_8    global route     -1.392  -1.699  -0.016  0 (10)    n/a      n/a        clock_scan_trials.rst
SP1t   47%       R13, spine, clkbuf_8    global route     -19.69  -2304   -0.956  112 (10)  n/a      n/a        clock_scan_trials.rst
CB1t   47%       R13, clkbuf_8 sinks     global route     -14.38  -1834   -0.632  107 (10)  n/a      n/a        clock_scan_trials.rst
LP1    43%       R13, leaf drivers       global route     -4.014  -254.1  -0.174  14 (10)   n/a      n/a        clock_scan_trials.rst
R14a   43%       R14, ECO not repairing  sign-off         -2.003  -275.6  0.017   0 (11)    763      0.765      signoff_r14.rst
R14b   43%       R14, ECO fix da6a100    sign-off         -1.408  -116.0  0.029   0 (11)    611      0.766      signoff_r14.rst
R14t   47%       R14's scan netlist      sign-off         -9.284  -2416   0.006   12 (11)   43,996   0.757      signoff_r14.rst
R15    43%       ef5ef8d, clean clone    global route     -1.392  -1.699  -0.016  0 (12)    n/a      n/a        clock_gate_trials.rst
GS1    43%       R15, gate tree sizes    global route     -0.005  -0.005  0.000   0 (12)    n/a      n/a        clock_gate_trials.rst
RA1    43%       R15, ring_clk delay     global route     -1.420  -57.38  0.000   0 (12)    n/a      n/a        clock_gate_trials.rst
LS1    43%       R15, leaf split         global route     -9.713  -21.68  0.000   0 (12)    n/a      n/a        clock_gate_trials.rst
GR1    43%       R15, GS1 and RA1        global route     -0.334  -0.334  -0.075  0 (12)    n/a      n/a        clock_gate_trials.rst
GT1    47%       R14t, GS1 and RA1       global route     -11.75  -1859   -0.612  33 (12)   n/a      n/a        clock_gate_trials.rst
RD1    43%       GR1, repair after tree  global route     -0.161  -0.731  0.000   0 (12)    n/a      n/a        clock_gate_trials.rst
RD1t   47%       GT1, repair after tree  global route     -14.55  -3194   -0.974  33 (12)   n/a      n/a        clock_gate_trials.rst
XS1    43%       GR1, gate enable spine  global route     -7.210  -7.394  0.000   0 (12)    n/a      n/a        clock_gate_trials.rst
XR1    43%       RD1 and XS1             global route     -0.113  -0.259  -0.093  0 (12)    n/a      n/a        clock_gate_trials.rst
XR1t   47%       RD1t and XS1            global route     -13.77  -2073   -0.860  30 (12)   n/a      n/a        clock_gate_trials.rst
GL1    43%       XR1, gates lifted 1.0   global route     -13.37  -13.43  0.000   0 (12)    n/a      n/a        clock_gate_trials.rst
GL2    43%       XR1, gates lifted 0.5   global route     -0.160  -0.319  0.000   0 (12)    n/a      n/a        clock_gate_trials.rst
LR1    43%       XR1, leaf split         global route     -1.543  -6.873  -0.025  2 (12)    n/a      n/a        clock_gate_trials.rst
LR2    43%       GL2, split, no SRAMs    global route     -5.975  -345.5  0.000   1 (12)    n/a      n/a        clock_gate_trials.rst
GL2t   47%       XR1t, gates lifted 0.5  global route     -14.19  -3685   -0.693  31 (12)   n/a      n/a        clock_gate_trials.rst
GL3    43%       GL2, lift before ring   global route     -11.87  -117.1  0.000   0 (12)    n/a      n/a        clock_gate_trials.rst
GL3t   47%       GL2t, lift before ring  global route     -14.19  -3685   -0.693  31 (12)   n/a      n/a        clock_gate_trials.rst
R16    43%       7c91be9, clean clone    sign-off         -1.045  -73.05  0.025   0 (13)    605      0.756      signoff_r16.rst
R16t   47%       R16's scan netlist      sign-off         -7.926  -1270   0.013   80 (13)   39,671   0.749      signoff_r16.rst
R17    43%       13a24b4, clean clone    sign-off         -3.630  -751.6  n/r     0 (14)    587      n/r        signoff_r17.rst
R17t   47%       R17's scan netlist      sign-off         -15.17  -3303   n/r     63 (14)   35,980   n/r        signoff_r17.rst
EG1    43%       R17 route, pin-box      ECO              -0.138  -1.052  n/r     n/a (15)  490      n/r        eco_guides.rst
EG2    43%       EG1, all detours again  ECO (stopped)    n/a     n/a     n/r     n/a (15)  1,994    n/r        eco_guides.rst
R18    43%       4a30946, clean clone    ECO (stopped)    n/a     n/a     n/r     0 (15)    719      n/r        eco_guides.rst
EG3    43%       R19 route, touched      ECO (stopped)    n/a     n/a     n/r     n/a (15)  1,421    n/r        eco_guides.rst
R19    43%       4a30946, clean clone    sign-off         -0.158  -1.150  0.026   0 (16)    490      0.757      signoff_r19.rst
R20    43%       96c4522, clean clone    sign-off         -2.178  -279.3  0.030   0 (17)    4,776    0.757      signoff_r20.rst
R20t   47%       R20's scan netlist      route stage      n/a     n/a     n/a     658 (17)  n/a      n/a        signoff_r20.rst
T1     47%       R20t, no diodes at GR   route stage      n/a     n/a     n/a     343 (18)  n/a      n/a        signoff_r21.rst
T2     47%       T1, density screen      global route     n/a     n/a     n/a     1,488     n/a      n/a        signoff_r21.rst
T3     47%       T1, antenna margin 0    route stage      n/a     n/a     n/a     151 (18)  n/a      n/a        signoff_r21.rst
R21t   47%       f2a2bce, clean clone    sign-off         -2.941  -507.6  -0.087  151 (18)  50,024   0.747      signoff_r21.rst
=====  ========  ======================  ===============  ======  ======  ======  ========  =======  =========  ======================

(1) Standard-cell area of the synthesized netlist before scan, at width 12.

(2) In row R6, the router's count after its last pass (24); its first
antenna round was stopped, and its WNS and hold are those of O17 on the
global routes. R6a and R7 report the sign-off command's extracted timing
without ECO.

(3) From the gcell grid of the database after the repairs' incremental
reroutes. R8's and R9's DRC columns are the router's counts after passes 2
and 9, where they were stopped; their WNS, TNS and hold are those of their
global routes.

C1 reports setup and hold after the clock tree and its repair; after global
routing its functional setup at ss was -1.435 ns with routing estimates. T2
reports setup and hold on the global routes after the tree, its repair and
the shift-mode repair; its hold at ff is -0.181 ns with routing estimates.

(4) From the route stage's full global route of the repaired design, which
the detailed router followed. R10 reports the sign-off command's extracted
timing without ECO, its DRC column is the router's count after its last
pass (10), and its area is the command's cell area. E10 reports the ECO
stage's own extraction and timing on a copy of R10's route.

Q1 reports setup and hold after the clock tree and its repair. Q2 reports
them on the global routes after their repairs, where its hold at ss was
-0.530 ns. Q2's tree is behind the setting CLOCK_TRIM, which is off.

(5) After the first route; the stage stopped in its setup repair on
GRT-0229.

W1 and W2 report setup and hold on the global routes after their repairs,
built from synthesis on with the south row's west end moved. R11a and R11b
report the sign-off command's extracted timing, without and with the ECO's
repair; their DRC column is the router's count after the last pass of the
route (R11a) and of the ECO (R11b), and their area is the command's cell
area.

(6) The thin revision's trials on R11's thin placement report setup at ss
and hold at ff before repair on the first global route. Trial nr routed
the 71 detoured clock nets alone, after which the router's memory held only
those nets, so its figures are left out. Trial thgr2 ran the whole stage:
its overflow is that of the full reroute after the first repair, and the
stage then stopped on GRT-0228. Trial thgr3's overflow is that of the
incremental reroute after its first repair. R12 reports the sign-off command's
extracted timing after the ECO; its DRC column is the router's count after
the ECO's last pass, and its area is the command's cell area.

(7) T13 reports setup at ss and hold at ff on the route stage's guides of
the thin revision, after its antenna repair and before the clock nets were
routed again; the global-route stage did not repair. Its overflow is that
of the route stage's full reroute with the diodes in place, and its DRC
column the router's count after pass 10. B13 is R12's route stage with 25
router passes; its DRC column is the router's count after pass 24. T13r
reports the sign-off command's extracted timing on T13's route with the
ECO reporting only, and its area is the command's cell area.

(8) CB1 to CB3 report setup at ss and hold at ff after the clock-tree
stage's repair, with placement parasitics, on copies of R12's detail
placement. CB1g reports setup at ss and hold at ff after the repair on the
global routes, and the overflow after it. GD1 and GD1t report setup at ss
and hold at ff before the repair
on their first global route, and its overflow; both were stopped before
their stage ended (Run record: cell growth after placement and density,
section 5).

(9) R13 is make signoff of both revisions in one clean checkout of e754675;
both rows report the sign-off command's extracted timing after the ECO,
their DRC column is the router's count after the ECO's last pass, and their
area is the command's cell area. R13's overflow is that of the route
stage's full global route of the repaired design, R13t's that of the route
stage's reroute with the diodes in place (Run record: make signoff of both
revisions from a clean checkout (R13)).

(10) SP1, SP1t, CB1t and LP1 report setup at ss and hold at ff at the end
of the global-route stage, on copies of R13's databases: the base after its
repair on the global routes, the thin revision (not repaired there) after
its antenna repair. The overflow is the stage's last (Run record: clock
tree buffers and scan enable spine).

(11) R14 is make signoff of both revisions in one clean checkout of
102caee; its base stopped in the ECO (DRT-1231). R14a continues its base
from the route with the ECO reporting only, R14b with the ECO of commit
da6a100 (trial e14). The rows report the sign-off command's extracted
timing, their DRC column is the router's count at the end (after the
route for R14a, after the ECO for R14b and R14t), and their area is the
command's cell area. The overflow is that of the route stage's full
global route of the repaired design (base) or of its reroute with the
diodes in place (thin) (Run record: make signoff of both revisions from a
clean checkout (R14)).

(12) R15 is make signoff of ef5ef8d in a clean checkout, stopped during
its detailed routing so that the sign-off run could start from commit
7c91be9; its row gives its global-route stage, which repeats R14b's. GS1,
RA1, LS1, GR1 and RD1 start from the same detail placement, XS1 from its
global placement, XR1, GL1, GL2, GL3, LR1 and LR2 from XS1's detail
placement, GL2t and GL3t from XR1t's, GT1 and RD1t from R14's
thin detail placement (the same database as R15's thin one), XR1t from
R14's thin global placement; all report setup
at ss and hold at ff at the end of the global-route stage, the base after
its repair, the thin revision (not repaired there) after its antenna
repair, and the stage's last overflow (Run record: clock gate trees and
ring clock alignment).

(13) R16 is make signoff of both revisions in one clean checkout of
7c91be9, ended as one command. The rows report the sign-off command's
extracted timing after the ECO, their DRC column is the router's count
after the ECO, and their area is the command's cell area. The overflow is
the route stage's: its full global route of the repaired design for the
base, and for the thin revision the larger of that route's (80) and the
count after its antenna repair (53) (Run record: make signoff of both
revisions from a clean checkout (R16)).

(14) R17 is make signoff of both revisions in one clean checkout of
13a24b4 (R16's flow with repair_design after the clock tree, the gates'
scan-enable spine, the gate lift and the SPEF date left out), ended as one
command. Columns as in (13); hold and area were not read into the table
(Run record: make signoff of both revisions from a clean checkout (R17)).

(15) EG1 and EG2 are the timing ECO alone (``make eco -o route`` at four
threads) on a copy of R17's route database and its extraction, EG3 at
seven threads on R19's, which is the same route. EG1 reports functional
setup at ss on the ECO's own extraction and the router's count after its
second round; EG2 was stopped after its first round and EG3 in the second
route of its first round, and each reports the router's last count. R18 is make signoff of 4a30946 in a clean
checkout; it repeated R17 to the figure through the route stage (670
router violations, 146 antenna nets) and its base ECO's first round
repeated EG1's (719 router violations), and it was ended during the base
ECO and the thin route by a shutdown of the machine, so it has no
sign-off figures (Run record: guides and detours of the timing ECO's
router (EG1 to EG3)).

(16) R19 is make signoff of 4a30946 in a clean checkout on a slower
machine, with the thin revision's make stopped by hand during its route,
so it has no thin row. The base's columns are as in (13), hold is the
sign-off's worst hold slack over all corners and modes, and its area the
command's cell area (Run record: make signoff from a clean checkout on a
slower machine (R19)).

(17) R20 lays out the RTL after its four repairs, in a clean checkout of
96c4522 that took 81dc706 after its base global-route stage stopped on
GRT-0229. The base's columns are as in (16).  The thin revision stopped at the
route stage's gate with 658 overflowing gcells (Run record: the repaired
RTL laid out and signed off (R20)).

(18) T1 to T3 are trials of the thin revision on R20's databases, R21 is
``make gds-thin`` and the thin revision's sign-off in a clean checkout of
f2a2bce. Overflow is the route stage's gate figure, the larger of its
counts before and after its antenna repair (T1 343 after it, T3 and R21
151 before it). R21t's columns are as in (16), with the worst hold
slack of all modes and corners (Run record: the thin revision routed on
the repaired RTL (R21)).
