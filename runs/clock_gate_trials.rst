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

5. Decision
===========

``CLOCK_GATED_SLEW`` 0.20 and ``CLOCK_RING_LAG`` 0.5 are the committed
settings from 7c91be9 on, and the sign-off run R16 starts from that commit.
Not settled by these trials: the gates' test enables and the ring gates'
enables from ``ring_in_valid`` (the remaining shift misses), the clock-pin
slew at the far leaf drivers, and whether the global-route figures hold
after detailed routing.
