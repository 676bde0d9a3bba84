Workload power and energy
=========================

Release 1.3 is to spend at least 10% less energy on the workload run than
release 1.2. We judge it by sign-off's power check: the bench's
``workload`` run on the final netlists, TT, extracted parasitics, the
SRAMs' full-load figures added, and each slice charged with its own run's
power. This record gives where the power went before any change and what
each step recovered.

Base
----

Run ``base-13`` is release 1.2's design rebuilt by this flow, with the
missing ``act_tlast`` change in the RTL (commit ``ab98a73``). Its slice
layout equals release 1.2's. The top's layout differs, because the changed
parser moved synthesis, and its sign-off failed on setup (-50.5 ps, an
``act_tvalid`` path into the parser), on slew at one parser net and on the
record. Its power check passed, and its figures are the base.

.. list-table::
   :header-rows: 1

   * - sign-off figure, mW
     - slice
     - top (4 slices included)
   * - internal
     - 18.604
     - 27.414
   * - switching
     - 4.744
     - 9.304
   * - leakage
     - 0.578
     - 0.582
   * - clock
     - 1.673
     - 12.334
   * - sequential
     - 4.472
     - 5.804
   * - combinational
     - 4.975
     - 5.757
   * - macro
     - 18.806
     - 145.108
   * - ``power_mw``
     - 29.926
     - 169.003
   * - ``workload_ns``
     - 15,636.37
     - 15,636.37
   * - ``workload_energy_nj``
     - 467.931
     - 2,642.599

The goal is therefore 2,378.34 nJ at most. The top's internal, switching
and leakage figures are its own cells and SRAMs, and its macro figure holds
the four slices' 119.7 mW and the top SRAMs.

By unit
~~~~~~~

``make power-units`` assigns every instance of sign-off's per-instance
table to a unit: flops by name, other cells by the registers that their
output reaches, and clock, hold, repair and spare cells by their names. The
engine's 169.003 mW splits as below (the SRAM rows include the full-load
figures, 36.0 mW in all).

.. list-table::
   :header-rows: 1

   * - unit
     - mW
     - share
   * - line-buffer SRAMs (16)
     - 75.22
     - 44.5%
   * - lanes (4 slices)
     - 22.40
     - 13.3%
   * - staging SRAMs (2)
     - 13.09
     - 7.7%
   * - descriptor SRAMs (2)
     - 12.32
     - 7.3%
   * - top clock chain padding
     - 7.62
     - 4.5%
   * - slice clock trees (4)
     - 6.55
     - 3.9%
   * - repair buffers (top 3.83, slices 2.84)
     - 6.67
     - 3.9%
   * - window (4 slices)
     - 4.83
     - 2.9%
   * - top clock tree buffers and taps
     - 4.68
     - 2.8%
   * - crossbar (4 slices)
     - 3.65
     - 2.2%
   * - gather
     - 2.81
     - 1.7%
   * - line-buffer control, port registers, emit control, weight store
       (4 slices)
     - 3.32
     - 2.0%
   * - distributor
     - 1.46
     - 0.9%
   * - fabric stages
     - 1.46
     - 0.9%
   * - hold cells (top 0.25, slices 0.73)
     - 0.98
     - 0.6%
   * - scheduler, sequencer, ring, parser, reset synchronizers
     - 1.39
     - 0.8%
   * - clock gates, ports, spares
     - 0.56
     - 0.3%

Clock gating and idle edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-clocks`` traces each flop's clock to a gate or to the free
tree and reads the edges that reach it and the changes of its output from
sign-off's activity. An edge at which the output does not change is an edge
whose D equalled Q.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - behind a gate
     - edges with D equal to Q
   * - slice lanes
     - 1,072
     - 100%
     - 64.0%
   * - slice window
     - 461
     - 100%
     - 55.4%
   * - slice crossbar
     - 256
     - 100%
     - 54.0%
   * - slice weight store
     - 1,845
     - 100%
     - 58.4%
   * - slice port registers, line-buffer and emit control
     - 220
     - 0%
     - 84.3%
   * - top scheduler
     - 750
     - 62.4%
     - 99.5%
   * - top gather
     - 1,607
     - 85.1%
     - 76.4%
   * - top distributor
     - 622
     - 98.9%
     - 61.2%
   * - top sequencer, ring, parser
     - 654
     - 3.7%
     - 97.3%
   * - fabric stages
     - 1,028
     - 0%
     - 100%

The slices gate 93.7% of their flops and the gates are open in 93% of the
cycles, while the engine computes. The edges with D equal to Q there are
the data's. The fabric is idle in the workload but must be clocked, and the
ungated top flops outside it draw about 1 mW.

The SRAMs are another matter. Their Liberty views put 2.7 pJ on every
clock edge whether or not ``ce_in`` is high, and every SRAM is clocked in
every cycle.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - ``ce_in`` duty
     - clock pin power each
   * - descriptor (2)
     - 1.5%
     - 3.03 mW
   * - staging (2)
     - 93.1%
     - 3.04 mW
   * - line buffers, banks 0 and 3 (8)
     - 87.2%
     - 3.03 mW
   * - line buffers, banks 1 and 2 (8)
     - 93.1%
     - 3.03 mW

The duty is a share of time, which we take as the share of cycles, so the
edges without an access are estimates.

Leakage
~~~~~~~

``make power-leakage`` reads the final netlists with the SS libraries
(0.63 V, 100 C) and no activity. The SRAMs have one corner only, so their
leakage is the same at both.

.. list-table::
   :header-rows: 1

   * - flavour
     - slice SS
     - slice TT
     - top SS
     - top TT
   * - LVT
     - 0.221
     - 0.028
     - 0.297
     - 0.040
   * - SLVT
     - 0.161
     - 0.035
     - 0.115
     - 0.027
   * - SRAMs
     - 0.516
     - 0.516
     - 0.516
     - 0.516

There is no RVT cell. The engine leaks 4.51 mW at SS against 2.89 mW at
TT, which is what the goal judges, and 2.06 mW of the TT figure is the line
buffers. The cells' own 0.3 mW at TT is all that an RVT swap could work on.

Slices
~~~~~~

Sign-off charges every slice with ``u_slice0``'s run. ``make
slice-toggles`` counts the toggles of each slice in the top's workload run
(RTL toggle coverage):

.. list-table::
   :header-rows: 1

   * - slice
     - toggles
     - against slice 0
   * - ``u_slice0``
     - 55,329,447
     - 1
   * - ``u_slice1``
     - 54,549,655
     - 0.986
   * - ``u_slice2``
     - 56,087,160
     - 1.014
   * - ``u_slice3``
     - 55,105,435
     - 0.996

Every submodule lies within 3.5% of slice 0's count, so charging four
copies of slice 0 neither flatters nor penalizes the engine.

Steps
-----

Each step was one class of lever, on a layout of both levels from
synthesis. After each, the clock report, flat hold and the shares were read
again.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - engine, mW
     - against ``base-13``
     - clock report, flat hold, shares
   * - ``base-13``
     - none
     - 169.003
     - 100%
     - 22 of 22, flat setup -52.1 ps, hold cells 9.4%
   * - ``clock-1``
     - clock network: a gate in each SRAM wrapper, BUFx2 chain padding
     - 152.452
     - 90.2%
     - derated skew 104.3 ps and fabric 414.5 ps failed, hold cells 10.6%
   * - ``datapath-1``
     - staging bypass on ``clock-2``'s tree
     - 147.345
     - 87.2%
     - hold cells 10.0%, the slices' period in their model -7.0 ps
   * - ``final-3``
     - BUFx12 padding, slice repair settings, the parser's fence
     - 151.273
     - 89.5%
     - 22 of 22, flat hold +5.0 ps, hold cells 9.3%

The SRAM gates took the descriptor SRAMs from 12.32 to 6.35 mW, their
full-load figures and leakage, and the line buffers from 75.22 to
70.43 mW. The bypass took the staging SRAMs from 13.09 to 6.26 mW, since
no beat of the workload touches them, for 0.46 mW more in the gather,
whose holding register now takes every beat. BUFx2 padding would have
saved another 2.7 mW over BUFx12, but it broke the clock report and the
hold share (``runs/respin_closure.rst``). The leakage lever was not run,
because the cells leak 0.3 mW at TT in all, and neither was sizing, which
had no area to spare at the top once its hold cells were counted.

Before and after
~~~~~~~~~~~~~~~~

The engine by unit in ``base-13`` and ``final-3``, whose layout
``release-8`` rebuilt:

.. list-table::
   :header-rows: 1

   * - unit
     - ``base-13``, mW
     - ``final-3``, mW
     - change
   * - line-buffer SRAMs (16)
     - 75.22
     - 70.43
     - -4.79
   * - staging SRAMs (2)
     - 13.09
     - 6.26
     - -6.83
   * - descriptor SRAMs (2)
     - 12.32
     - 6.35
     - -5.97
   * - top clock chain padding
     - 7.62
     - 6.42
     - -1.20
   * - lanes (4 slices)
     - 22.40
     - 23.67
     - +1.27
   * - slice clock trees, gates (4)
     - 6.69
     - 6.02
     - -0.67
   * - top clock tree buffers, taps, gates
     - 4.71
     - 5.20
     - +0.49
   * - repair and hold cells, both levels
     - 7.65
     - 6.98
     - -0.67
   * - gather
     - 2.81
     - 3.26
     - +0.45
   * - all other units
     - 16.49
     - 16.68
     - +0.19
   * - engine
     - 169.00
     - 151.27
     - -17.73

The slice was placed and repaired anew with the gates, and its new repair
settings (``runs/respin_closure.rst``) took 1.85 mW of repair buffers out
of the four slices and put 1.27 mW more into the lanes and 0.48 mW into
hold cells. The slice's own sign-off reads 28.568 mW against 29.926 mW.

Leakage after the respin, from ``make power-leakage`` on ``release-8``'s
layout:

.. list-table::
   :header-rows: 1

   * - flavour
     - slice SS
     - slice TT
     - top SS
     - top TT
   * - LVT
     - 0.203
     - 0.025
     - 0.319
     - 0.043
   * - SLVT
     - 0.211
     - 0.048
     - 0.138
     - 0.033
   * - SRAMs
     - 0.516
     - 0.516
     - 0.516
     - 0.516

The engine leaks 4.69 mW at SS against 4.51 mW before, and 2.95 mW at TT
against 2.89 mW. The rise is the slice's SLVT, 23.8% of its cells against
14.1%, which the repair now sizes into for timing. The goal judges TT, so
the respin spends 0.06 mW of leakage there.
