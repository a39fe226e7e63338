=====================================================================
Run record: clock gate trees and ring clock alignment
=====================================================================

1. Why
======

Run R14b (Run record: make signoff of both revisions from a clean checkout
(R14)) left the base at -1.408 ns
functional setup at ss, -2.102 ns shift setup at ss, and 594 routing faults,
all but one of them in the west 500 um of the die. Two causes were read on
R14b's databases before this record's trials:

- Cells in the west. The density map (``make density-map``, 50 um bins) of
  the west 600 um of the die goes from 57.8% after detail placement to
  63.3% after the clock tree and 65.4% after the global-route stage. Of the
  15,561 um2 of clock buffers there after the tree, 11,384 um2 are 455
  ``clkbuf_16`` (25.02 um2 each), most of them four or five to each clock
  gate of u_tracker and u_ring:
  the tree builder builds the tree under a gate from its root buffer and
  the largest buffer of its list, for 25 to 42 registers (tool lines, clock
  net ``_43210_``: ``Total number of sinks: 32``, ``Path depth 2 - 2``).
- The shift miss. The worst shift path of R14b runs from ``scan_en`` to
  ``u_ring.u_node.slot_en[7]_reg/SCE``. ``scan_en`` is on clk's port budget,
  whose reference is clk's mean register arrival (5.654 ns at ss in the
  path), and the ring register's clock arrives at 2.014 ns: the budget left
  for the scan enable tree is 0.44 ns, and the tree takes 2.44 ns. The
  clocks ``clk`` and ``ring_clk`` cross only through paths under
  ``set_max_delay -ignore_clock_latency``, and ring_clk's own ports count
  from ring_clk's mean arrival, so ring_clk's insertion delay can move
  without moving another check.

2. Trials
=========

Each trial ran in a copy of the checkout with the change of its row (the
code of commit 7c91be9 with the settings given), from the detail placement
of runs R14b and R15 (the same database, byte for byte), through ``make
global-route`` at four threads, at low priority beside run R15. R15 is
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ef5ef8d, started
at 16:16 and stopped by hand at 16:53, during its detailed routing, so that
the sign-off run could start from the commit with these changes (section 5);
its stages up to the global route, at the committed seven threads, give
the reference column and repeat R14b's figures (cells 762,427 um2, setup
-1.392 ns); these stages gave the same figures at four and seven threads in
trial SP1 and run R14 (Run record: clock tree buffers and scan enable
spine).

======  ============================================================  ========
Trial   Change                                                        Revision
======  ============================================================  ========
GS1     ``CLOCK_GATED_SLEW`` 0.20: each buffer under a clock          base
        gate takes the smallest size of the list at which            
        the pins that it drives see at most 0.20 ns at ss            
RA1     ``CLOCK_RING_LAG`` 0.5: delay cells after ring_clk's          base
        root buffer bring its mean arrival at ss to 0.5 ns           
        before clk's                                                 
GR1     both                                                          base
GT1     both                                                          thin
LS1     ``CLOCK_LEAF_SPLIT`` 250: a leaf net whose clock pins         base
        span more than 250 um is split, a buffer to a group          
======  ============================================================  ========

Shift setup on the global routes was measured with
``runs/scripts/shift_on_global_routes.tcl``, the clock-pin slew at tt with
``runs/scripts/clock_pin_slew.tcl`` (both trial measurements outside the
flow), and the density with ``make density-map`` (100 um bins).

3. Tool lines
=============

.. code-block:: text

   GS1  gated tree buffers made smaller: 678 of 875 buffers, 9092 um2
   GT1  gated tree buffers made smaller: 675 of 873 buffers, 9185 um2
   RA1  ring_clk alignment round 1: clk mean 5.132 ns, ring_clk mean 2.188 ns at ss, 2.444 ns to add
   RA1  ring_clk alignment round 2: clk mean 5.132 ns, ring_clk mean 4.919 ns at ss, -0.287 ns to add
   RA1  ring_clk alignment cells: 3
   GR1  ring_clk alignment round 2: clk mean 5.139 ns, ring_clk mean 4.944 ns at ss, -0.305 ns to add
   GT1  ring_clk alignment round 2: clk mean 5.252 ns, ring_clk mean 5.071 ns at ss, -0.319 ns to add

The delay cells' delays in the table of flow/cts.tcl are lower than their
delays at ring_clk's root, so the three cells land 0.2 to 0.3 ns past the
target; ring_clk still arrives before clk, and hold is met after the scan
repair in every trial.

4. Figures
==========

Base, ns at ss unless stated:

.. code-block:: text

                                          R15 (ref.)   GS1          RA1          GR1          LS1
   setup after the clock-tree repair      +0.101       -0.103       +0.101       -0.103       -0.161
   ring_clk arrival (tree stage)          2.147-2.414  2.192-2.414  5.043-5.310  5.087-5.310  2.147-2.550
   shift setup after the scan repair      -1.621       -1.735       -1.532       -1.679       n/r
     its TNS                              -2,547       -3,184       -1,088       -1,576       n/r
   global-route overflow before / after   0 / 0        0 / 0        0 / 0        0 / 0        0 / 0
   func setup after the stage's repair    -1.392       -0.005       -1.420       -0.334       -9.713
     its TNS                              -1.699       -0.005       -57.381      -0.334       -21.675
   hold ss / ff after the repair          0 / -0.016   0 / 0        0 / 0        0 / -0.075   0 / 0
   cells um2                              762,427      751,642      n/r          752,540      n/r
   clock buffers um2                      45,316       36,197       n/r          36,200       n/r
   hold delay cells um2                   17,687       n/r          n/r          16,303       n/r
   west 600 um density                    65.4%        63.6%        n/r          63.9%        n/r
   shift setup, fresh global route        -2.094       -2.179       n/r          -1.895       n/r
     its TNS                              -3,780.5     -4,530.7     n/r          -2,229.5     n/r
   clock pins over 150 ps at tt, tree     66           66           n/r          66           n/r
     on the global routes                 155          147          n/r          173          n/r

(n/r: not read.) The clock-pin slew on the clock-tree estimate is the same
66 pins and 196.6 ps in R15, GS1 and GR1: the sizing keeps every pin that
it touches under its limit, and the pins over the bar hang on buffers that
it leaves as they are (``wire1249``, ``wire1250``, ``clkbuf_3_3_0__11825_``
and others, 100 to 430 um from their registers). On the global routes the
count moves with the router's detours of clock nets (worst pins 869 to
1,083 ps), which the route stage routes again.

The worst shift paths on GR1's fresh global route end at a clock gate's
test enable (``scan_en`` to ``u_fit.u_project._10585_/SCE``, -1.89 ns) and,
in ring_clk's group, at ``ring_in_valid`` to the clock gate
``u_ring.u_node._1976_`` (-0.78 ns), no longer at the ring registers' scan
enables. Both gates take their clock 1 to 2.7 ns before their clock's mean
register arrival, which the port budgets count from.

Thin revision (GT1 against run R14's thin revision, the same flow as R15):

.. code-block:: text

                                          R14 thin     GT1
   setup after the clock-tree repair      -0.123       -0.105
   shift setup after the scan repair      -2.097       -1.355
     its TNS                              -4,259.9     -759.9
   global-route overflow before / after   13 / 112     6 / 33
   func setup, global routes (no repair)  -19.692      -11.753
   hold ss, global routes (no repair)     -1.982       -1.216
   cells um2                              749,598      741,252
   clock buffers um2                      44,615       35,429
   west 600 um density                    71.5%        69.7%
   shift setup, fresh global route        -4.476       -3.066
     its TNS                              -18,050.7    -8,113.9
   clock pins over 150 ps at tt, routes   206          292

LS1 (leaf split) added 79 buffers; the global-route stage began its repair
at -5.173 ns functional setup and ended at -9.713 ns, so the split stays
off.

5. Trials after R16 started: the clock gates' enables and test enables
======================================================================

Two more changes were judged the same way, with the code of the commit
that adds them, while run R16 ran, with the
settings of 7c91be9 (GS1 and RA1) in every row; they are not in R16's
flow.

- ``CLOCK_REPAIR_DESIGN``: ``repair_design`` after the clock tree. The tree
  builder moves the clock gates and leaves their enable logic behind; R15's
  clock-tree report lists 259 pins over the 1.5 ns slew limit at ss, up to
  3.56 ns at the enables of u_ring's gates.
- ``SCAN_GATE_SPINE``: the clock gates' scan-enable taps on a second line
  of repeaters beside the spine, which carries nothing else. In R14b's worst
  clk path in shift the scan enable reached ``u_fit.u_project._10585_/SCE``
  3.39 ns after the port, through three spine repeaters that each drive 0.31
  to 0.35 pF of the register taps' load (0.73 to 0.76 ns each).

======  ====================================================  ========
Trial   Change (over GR1, or GT1 for the thin revision)       Revision
======  ====================================================  ========
RD1     ``CLOCK_REPAIR_DESIGN`` 1, from the clock tree        base
RD1t    ``CLOCK_REPAIR_DESIGN`` 1, from the clock tree        thin
XS1     ``SCAN_GATE_SPINE`` 1, from the detail placement      base
XR1     both, from XS1's detail placement                     base
XR1t    both, from R14's thin global placement                thin
======  ====================================================  ========

Tool lines: ``scan enable spine: 8 repeaters, 48 taps, 1202 buffers in
all`` (XS1; R16: ``4 repeaters, 48 taps, 1198 buffers``); ``[INFO RSZ-0034]
Found 57 slew violations.``, ``[INFO RSZ-0036] Found 12 capacitance
violations.``, ``[INFO RSZ-0038] Inserted 23 buffers in 64 nets.`` (RD1,
XR1; thin 67, 24 and 34 in 90 nets).

.. code-block:: text

   base                                   GR1          RD1          XS1          XR1
   shift setup after the scan repair      -1.679       -1.679       -1.323       -1.323
     its TNS                              -1,576       -1,576       -1,180       -1,179
   global-route overflow before / after   0 / 0        0 / 0        0 / 0        0 / 0
   func setup after the stage's repair    -0.334       -0.161       -7.210       -0.113
     its TNS                              -0.334       -0.731       -7.394       -0.259
   hold ss / ff after the repair          0 / -0.075   0 / 0        0 / 0        0 / -0.093
   cells um2                              752,540      753,129      n/r          751,129
   hold delay cells um2                   16,303       16,754       n/r          15,107
   west 600 um density                    63.9%        63.8%        n/r          63.5%
   shift setup, fresh global route        -1.895       -1.780       n/r          -1.561
     its TNS                              -2,229.5     -1,842.8     n/r          -1,751.3
   worst ring_clk shift path, fresh GR    -0.78        -0.34        n/r          -0.37

   thin                                   GT1          RD1t         XR1t
   shift setup after the scan repair      -1.355       -1.355       -1.003
     its TNS                              -759.9       -761.9       -465.6
   global-route overflow before / after   6 / 33       10 / 33      26 / 30
   func setup, global routes (no repair)  -11.753      -14.547      -13.765
   hold ss, global routes (no repair)     -1.216       -2.118       -1.772
   cells um2                              741,252      741,380      741,158
   shift setup, fresh global route        -3.066       -3.121       -2.618
     its TNS                              -8,113.9     -7,096.9     -6,202.5
   worst ring_clk shift path, fresh GR    n/r          -0.87        -0.88

XS1's global-route stage ended on one path: ``u_tracker.unit_kind[1]_reg``
to the clock gate ``u_tracker._3781_``, whose enable driver
(``u_tracker._2730_``, ``nor2_2``) drove 0.52 pF with 8.83 ns of slew, a
net that the clock tree's gate move had left long and that the stage's
repair did not mend. With ``repair_design`` after the tree (XR1) the
stage ends at -0.113 ns. In the thin revision the unrepaired global-route
figures move both ways between trials, as they did in earlier runs, and
are read as noise; XR1t's shift figures after the scan repair are the
best of the thin trials, its first global route overflows in 26 gcells
against 6.

6. Trials after R16 started: early gates and the leaf split again
=================================================================

With the settings of f0b8f87 (GS1, RA1, RD1 and XS1 in every row) and
from XR1's detail placement, at four threads:

- ``CLOCK_GATE_LIFT``: delay cells (the skew trim's cells) in front of a
  clock gate whose clock pin comes more than the setting before its
  clock's mean register arrival at ss, as far as its registers' latest
  arrival stays within the clock's latest. GR1's worst gate,
  ``u_fit.u_project._10585_``, took its clock at 3.105 ns against clk's
  mean 5.111 ns, with 384 registers at 4.454 to 4.560 ns below it.
- ``CLOCK_LEAF_SPLIT`` 250 again, after two fixes: the placement parasitics
  are estimated again before the split (the first try, after the gate-tree
  sizing, stopped the legalizer with ``[ERROR EST-0104] inconsistent
  parasitics state``), and in LR2 a net that clocks an SRAM is left whole.

Tool lines: ``clock gates lifted: 4, delay cells: 4`` (GL1: four gates at
3.1 to 3.6 ns); ``clock gates lifted: 23, delay cells: 25`` (GL2: 12 of
u_fit, 9 of u_canceller, one each of u_detector and u_tracker); ``leaf
buffers: 79`` (LR1), ``75`` (LR2).

.. code-block:: text

   base                                   XR1          GL1          GL2          LR1          LR2
   CLOCK_GATE_LIFT                        -            1.0          0.5          -            0.5
   CLOCK_LEAF_SPLIT                       -            -            -            250          250
   clk arrival at ss (tree stage)         4.454-6.591  4.792-6.591  4.792-6.591  4.454-6.591  4.858-6.591
   ring_clk arrival at ss (tree stage)    5.087-5.310  5.087-5.310  5.087-5.310  5.087-5.535  5.087-5.526
   clock pins over 150 ps, tree estimate  66           66           66           2            3
   shift setup after the scan repair      -1.323       -0.748       -0.764       -1.294       -0.764
     its TNS                              -1,179       -687         -693         -1,079       -693
   global-route overflow before / after   0 / 0        0 / 0        0 / 0        0 / 2        0 / 1
   func setup after the stage's repair    -0.113       -13.368      -0.160       -1.543       -5.975
     its TNS                              -0.259       -13.431      -0.319       -6.873       -345.5
   hold ss / ff after the repair          0 / -0.093   0 / 0        0 / 0        0 / -0.025   0 / 0
   shift setup, fresh global route        -1.561       n/r          -1.201       n/r          n/r
     its TNS                              -1,751.3     n/r          -2,011.0     n/r          n/r
   cells um2                              751,129      n/r          752,125      n/r          n/r

Worst functional paths at the end of the stage: GL1 ``u_tracker._2765_``
(``nor2_1``) driving 0.58 pF with 16.3 ns of slew into the enable of the
clock gate ``u_tracker._3790_``, a gate that the lift did not touch; LR1
the read data of ``u_fit.u_template``'s SRAM into ``dout0_q[0]_reg``, whose
clock net the split had given a buffer (hence LR2's fix); LR2
``u_canceller._6569_`` (``dlymetal6s4s_1``) driving 0.50 pF with 7.2 ns of
slew in a data path. These single long nets, like XS1's, come out of the
stage's last reroute in the congested west end and centre channel and are
left for the ECO; they make the stage's WNS a noisy figure, so the
comparison reads TNS and the shift figures as well. GL2 is the one lift
setting with a clean global-route stage; the leaf split's gain in
clock-pin slew is real on the tree estimate, but two of its three
global-route stages ended with such a net and the first with an SRAM read
path, so it stays off until it is judged after detailed routing.

Thin revision, and the order of the lift and the ring alignment
---------------------------------------------------------------

GL2t is GL2's flow on XR1t's thin detail placement. GL3 and GL3t repeat
GL2 and GL2t with the lift moved before the ring alignment (so that the
alignment counts from clk's mean after the lift); the alignment took the
same three cells in both orders, ``ring_clk alignment round 2: clk mean
5.344 ns, ring_clk mean 5.085 ns at ss`` (GL3t).

.. code-block:: text

                                          XR1t         GL2t / GL3t     GL2          GL3
   clock gates lifted (cells)             -            33 (35)         23 (25)      23 (25)
   shift setup after the scan repair      -1.003       -0.894          -0.764       -0.764
     its TNS                              -465.6       -1,122.0        -693         -694
   global-route overflow before / after   26 / 30      18 / 31         0 / 0        0 / 0
   func setup at the stage's end          -13.765      -14.192         -0.160       -11.871
     its TNS                              -2,073       -3,685          -0.319       -117.1
   hold ss at the stage's end             -1.772       -1.533          0.000        0.000
   shift setup, fresh global route        -2.618       -2.651          -1.201       -1.376
     its TNS                              -6,202.5     -12,669.3       -2,011.0     -2,724.3
   hold delay cells um2                   n/r          13,034          15,170       15,825

GL2t and GL3t gave the same figures. GL3 differs from GL2 in the
placement that the reordered insertions leave, and its stage ended on a
u_tracker clock gate's enable net again (``u_tracker._3232_``, ``nor2_1``,
0.51 pF, 14.4 ns of slew into ``u_tracker._3793_/GATE``), with 1 ns misses
on u_tracker's ``slot_high`` registers beside it. The lift improves the
worst shift path at the scan repair in every trial, but it moves clk's
mean arrival later (5.139 to 5.198 ns in the base, 5.252 to 5.344 in the
thin revision), against which every register's scan enable is timed, so
the total shift miss on a fresh global route grows (base -1,751 to
-2,011 and -2,724; thin -6,203 to -12,669). The worst shift paths now end
at the east end's registers (``u_canceller.data[237]_reg``) and, in the
thin revision, at ``u_delay.fill_count[7]_reg`` and the ring registers.

7. Decision
===========

``CLOCK_GATED_SLEW`` 0.20 and ``CLOCK_RING_LAG`` 0.5 are the committed
settings from 7c91be9 on, and the sign-off run R16 starts from that commit.
``CLOCK_REPAIR_DESIGN`` 1, ``SCAN_GATE_SPINE`` 1 and ``CLOCK_GATE_LIFT``
0.5 are committed after R16 started, for the next run, the lift before the
ring alignment; R16 does not have them. The lift is kept for the worst
shift path, which sign-off judges, at the cost of a larger total shift
miss; whether it holds after routing is not known. The global-route
stage's functional WNS is not a sound trial figure on its own: single
nets, most often the enables of u_tracker's clock gates, come out of its
last incremental reroute several times too long (XS1, GL1, LR2, GL3), and
the route stage routes every net again before detailed routing. Not settled by these trials: the scan enable's reach to the east
end's registers (GL2's worst shift path ends at
``u_canceller.data[237]_reg``), the ring ports' budgets in shift,
the clock-pin slew at the far leaf drivers, and whether the global-route
figures hold after detailed routing.
