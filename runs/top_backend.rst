Top clock tree, routing and sign-off
====================================

These runs took ``dwc_top`` from its placement through the clock tree,
routing and GDS to a whole sign-off run, with the routed slice's views
(``BUILD=build/backend2``). Setup is at SS and hold at SS and FF with 5% OCV.
Figures after routing are on the flow's own extraction, and the flat figures
come from ``make clock-report`` and ``make flat-timing`` on the routed top
with the slice's sign-off netlist and SPEF.

Clock tree
----------

The first tree put a trunk of 9 buffers ahead of the tree builder's own tree.
The builder's tree below the trunk was about 330 ps deep, because it balanced
the gated branches and the fabric strip corners from one root, so only about
160 ps was common to every sink, and the slices' flops sat about 40 ps ahead
of the top's in the flat design (derated skew 125 ps).

The tree is now built from taps in its own stage (``flow/dwc_top/6_cts.tcl``):

- a junction buffer in the spine at (215, 110) um, on the clock port's net;
- one tap for every 55 um grid cell of registers in each band (strips,
  halves, centre channel), and one for every clock gate, each fed from the
  junction by a chain of buffers that keeps to rows;
- below each of the seven gates whose registers spread over more than 60 um,
  a buffer and taps of its own by grid cell, balanced among themselves first;
- one buffer amid the four slice clock pins with equal arms;
- a buffer beside each of the four SRAM clock pins with its own chain.

The tree builder grows a tree below each tap (``-clk_nets``), and the chains
are then padded until every tap reaches the slowest one, the slices 170 ps
earlier and the SRAMs 90 ps earlier. A trunk would carry the rest to 470 ps,
but the slowest tap already reached 508 ps on the estimate, so none was
added. Two gates take their enables from stream inputs and stay near that
logic, the result gate in the east column and the beat gate in the middle of
the west channel. With the beat gate beside the junction, its enable missed
setup by 180 ps.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - target
     - after the tree (estimate)
     - routed, flat
   * - top registers
     - 470 ps
     - 492.7 to 526.7 ps, mean 513.3
     - 429 to 487 ps, mean 463 (both levels)
   * - fabric flops, nominal
     - 455 to 485 ps
     -
     - 460.9 to 476.2 ps
   * - slice clock ports
     - 300 ps, equal
     - 335.8 to 336.9 ps
     - 296.2 to 297.1 ps, 0.9 ps apart
   * - top SRAM clocks ahead of the flops
     - 60 to 120 ps
     - 93.9 to 97.0 ps
     - 85.7 to 94.6 ps
   * - common delay (junction output)
     - at least 250 ps
     - 133 ps
     -
   * - skew, nominal
     - at most 100 ps
     -
     - 57.2 ps
   * - skew, derated, shared path credited
     - at most 100 ps
     -
     - 112.0 ps
   * - largest insertion, derated
     - at most 595 ps
     -
     - 529.5 ps

The slice ports were built to 300 ps, not the plan's 270 ps, because a slice
flop sits about 167 ps after its port in the flat design. The derated skew
misses because only the junction is common: the chains carry 330 to 380 ps
each, at about 18 ps a buffer, and 872 chain buffers were needed. A trunk of
about 120 ps would need the branches 120 ps faster, which the chains of
BUFx12f at 60 um could not give. The fabric flops also miss the derated
window (423.2 to 516.1 ps against 430 to 510 ps).

Hold buffers
------------

Almost every input port takes hold buffers. Its minimum delay of 0 counts
from the mean register arrival taken early, while the capturing flop is taken
late, and no clock reconvergence credit applies to the reference pin, so each
input bit needs about a tenth of the insertion delay plus 10 ps of
uncertainty and the hold time, about 60 ps at SS::

  u_gather.g_queue[1].data[248]$_DFF_P_/CLK      519.1   (reference, early)
  u_fabric.stage1_data[243]$_DFF_P_/CLK          609.6   (capture, late)
  slack (VIOLATED)                              -103.1

The top has about 1,300 input bits, the activation stream, the fabric bus and
the scan inputs, each a short wire straight to its flop. Hold repair now uses
the kit's delay cells (HB1 to HB4) with a margin of 4 ps, which took the share
after the tree from 12.6% to 11.4%. Global routing then read hold about 25 ps
worse (-8.6 ps at SS, -11.4 ps at FF), and repair there added 5,579 cells, so
the routed top has 10,556 hold cells, 752.4 um2 or 18.4% of its 4,100 um2 of
cells. The whole engine stays at 8.0%. The cause is in the constraints rather
than in the tree: the input minimum delays would need the derate spread of
the clock (about 0.1 times the insertion) to be credited, or be given as a
positive figure.

Routing
-------

Global routing had no overflow on M2 to M7. Three runs stopped with GRT-0232
at the west end of the centre channel, near (37.6, 116.3) um, where the
activation bus enters the channel. In each, the electrical repair on global
routes had buffered 9,665 nets over the slices for sharper edges (11,508
buffers), which no limit asks for::

  [INFO RSZ-9972] Found 8997 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 11508 buffers in 9665 nets.
  [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 275% near (34.2, 100.3) um.

The top's route stage leaves that repair out. The first detailed route then
ended with 1,809 markers: 1,774 width-table markers on the M4 and M5 pins,
which were drawn twice the layer width, and 35 spacing markers between the
1.6 um M8 and M9 straps, which stood 0.8 um apart where the spacing table asks
1 um. With the pins at the layer width and the straps 1 um apart, detailed
routing ended with no markers.

The ECO on the routed top was tried once and dropped. Its port buffers took
1,464 buffers and 6,889 nets to route again, left 213 router markers and 99
shorts, and the extraction stopped (RCX-0577). The top's ECO stage now only
carries the routed layout forward.

The flow's overflow count read a congestion report left by an earlier run
whenever global routing wrote none, so two runs printed 585 and 1,056 of
overflow where there was none. The top's route stage removes the old report
first.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
     - hold cells, share
     - overflow, markers
   * - placement
     - +62.4 / 0 ps
     -
     -
     -
   * - clock tree, before repair
     - -82.3 / -233 ps
     - -97.6 / -67.1 ps
     -
     -
   * - clock tree
     - -51.1 / -51 ps
     - +16.2 / +4.2 ps
     - 4,951, 11.4%
     -
   * - global route, before repair
     - -18.9 / -31 ps
     - -8.6 / -11.4 ps
     -
     - 0
   * - global route
     - -2.5 / -2.5 ps
     - +18.3 / +6.1 ps
     - 10,556, 18.4%
     - 0
   * - detailed route and final
     - -4.3 / -9.8 ps
     - +10.6 / -0.8 ps
     - 10,556, 18.4%
     - 0, 0

Utilization on the final database is 65.0%. Flat timing across both levels
(``runs/excerpts/dwc_top_flat_timing.txt``) reads setup -4.6 ps at SS over 6
endpoints (``u_parser.live_beat[0]``, ``u_gather.res_tkeep[31]``) and hold
-1.3 ps at FF on ``u_ring.u_node.byte_data[0][2]`` in both modes. The worst
path after the tree runs from ``act_tdata[12]`` into ``u_parser.act_tready``
through the OR of the weight bytes.

Sign-off
--------

One whole run (``signoff run signoff/dwc_top.toml -D build=build/backend2
--out build/backend2/so_top -j 4``) was started on the routed layout. The
levels check reads the slice's whole run under
``build/backend2/signoff/dwc_slice``, whose verdict is PASS. The groups
that finished, in ``runs/excerpts/dwc_top_signoff_1.txt``::

  FAIL  structure    constant_output: res_tuser[0] to res_tuser[3]
  FAIL  crossings    unlisted/func: 925 crossings with no [[crossing]] entry
  FAIL  gatesim      0 of 24: fill_not_on_read_bank in u_slice1, seed 3, synthesized netlist
  FAIL  electrical   port_buffers: 71 ports meet logic with no buffer
  FAIL  slack        setup/func/SS -5.0 ps (res_tready to u_gather.res_tkeep[31]),
                     hold/func/FF and hold/shift/FF -1.6 ps (ring_in_data[2])
  FAIL  ir           drop/VDD 2.85 %, drop/VSS 2.80 % (at most 2), inside u_slice2

Lock, size, design, equivalence, RTL, grid, bench, placement, coverage,
parasitics, corners, power, LVS, clocks, exceptions, constraints, SDC, macros
and routing passed. DRC checks 207 windows of the die and had done 38 in 24
minutes, so the run was stopped after 37 minutes (12.6 GB at most). DRC,
levels, mutants, record and goals did not report, and the run has no
verdict.

The IR drop lies inside a slice, which the top reaches only through its M7
straps onto the slice's M6 pins. The bump sources sit on the M9 straps, five
points under each 16 um pad.

Open points
-----------

- The common part of the tree is 133 ps, not 250 ps, and the derated flat
  skew is 112 ps.
- Hold cells are 18.4% of the top's cell area, from the input minimum delays.
- No ECO ran on the routed top, so ports that meet logic have no buffer.
- The clock report's slice port window (265 to 275 ps) follows the plan, not
  the 300 ps built here.
