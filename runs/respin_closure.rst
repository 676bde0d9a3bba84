Respin closure
==============

The energy levers of release 1.3 (plan, Energy) changed the RTL of both
levels and the top's clock chains, so both levels were placed again from
synthesis. This record follows the runs from the first lever run to the
layout that ``release-8`` rebuilt. Power figures are sign-off's, summed by
``make power-units``. Timing figures are the flow's final stage unless
sign-off is named. Every run is in ``runs/runs.csv``.

SRAM clock gates
----------------

The first layout with the SRAM gates left each gate where placement put
it, beside its enable logic. The kit's ICGx2 then drove the SRAM's 25 fF
clock pin with 160 ps of slew at SS, and the early chain could bring the
slice's SRAM clocks no earlier than the flops' (199 to 218 ps against a
mean of 186 ps)::

    clock: u_line_buffer.g_bank\[0\].u_sram.u_ram/clk at 217.9 ps, -10.1 ps ahead of the registers
    clock: u_line_buffer.g_bank\[0\].u_sram.u_ram/clk lies outside the window of 60 to 120 ps

The flow now takes each SRAM's own gate off the tree in place of the SRAM,
moves it beside the SRAM's clock pin and resizes it to ICGx8DC, which
drives the pin as the pin buffer did. The slice's SRAMs then lead by 63
to 69 ps (``clock-1``) and by 65 to 70 ps in ``final-3``. A trial that hung
the gates straight on the slice's clock port (``slice-lead-1``) brought them
to 73 to 81 ps but made every flop 55 ps later, so it was dropped.

Chain padding
-------------

``clock-1`` padded the top's chains with BUFx2 and took the engine from
169.003 to 152.452 mW with the SRAM gates. Its clock report failed twice:

.. list-table::
   :header-rows: 1

   * - figure, SS derated
     - ``base-13``
     - ``clock-1``
     - ``final-3``
   * - core flop skew, common path credited
     - 93.6 ps
     - 104.3 ps
     - 97.4 ps
   * - fabric flops
     - 435.1 to 505.4 ps
     - 414.5 to 504.5 ps
     - 435.9 to 504.5 ps
   * - top hold cells, share of its cell area
     - 9.4%
     - 10.6%
     - 9.3%

The weak padding stages each drive a share of the path, and the routed
wires read faster than the placement estimate, so taps landed up to 35 ps
early, where the landing cannot move them. Trimming the last padding stage
to HB1xp67 (``clock-2``), clustering the padding at each tap
(``clock-3``, whose parser cluster landed 50 ps late after legalization)
and keeping BUFx12f below the gates (``clock-4``, ``clock-5``) each left a
tap 24 to 35 ps early. The mixed chains also ran apart between SS and FF:
in ``datapath-1`` a queue register of the gather was clocked 57 ps after
the register feeding it at FF, which the hold repair paid for. The clock
cells also had less area, so the same hold cells weighed more.

The released tree pads with BUFx12, as the fabric taps always have, which
spends about two thirds of BUFx12f's energy a ps and lands as well. The
taps below a gate and the beat gate keep BUFx12f. The padding's share fell
from 7.62 to 6.42 mW instead of the 3.7 mW of BUFx2.

Slice timing and area
---------------------

With the gates the slice's placement moved, and the lane and weight store
arithmetic came out 28 ps worse at placement. ``datapath-1`` met setup at
the slice's own sign-off by 0.7 ps, but the top's check of the slice's
period in its timing model failed by 7.0 ps. Repair settings were then
tried on the same netlist:

.. list-table::
   :header-rows: 1

   * - run
     - SLVT sizing limit
     - setup, flow
     - utilization
   * - ``slice-3``
     - 5x leakage
     - 0.0 ps
     - 53.4%
   * - ``slice-5``
     - 6x
     - -9.2 ps
     - 53.4%
   * - ``slice-4``
     - 7x
     - +43.4 ps
     - 52.9%
   * - ``slice-2``
     - 8x
     - +23.9 ps
     - 52.8%
   * - ``slice-6``
     - 7x, hold to 14 ps before routing
     - +44.1 ps
     - 53.3%

The response to the limit is not monotonic, because each limit places the
slice anew. ``slice-6`` keeps ``slice-4``'s placement and repairs hold
with 4 ps more margin, which also widens the flat hold margin, and meets
setup by 50.4 ps and hold by 12.3 ps at sign-off.

Channel mouth
-------------

With ``slice-6``'s views the top (``final-1``) routed 140 nets of the
channel mouth up to 230 um round by the north strip, and the routed repair
left it 40.5 ps short, on nets such as this one::

    u_parser.u_cursor.slot[1] QN: 227.0 um routed (M7 93.5, M3 101.3) for a 20 um pin box
    u_parser.m1_plus_one[3]$_DFF_P_/D  -40.5 (VIOLATED)

Routing those nets again alone (``final-2``) left 1,343 router markers,
because the mouth had no room for them. The fence in the west column then
took the activation port buffers (``final-4``) and, in ``final-3``, also
every logic cell whose loads all lie in it:

.. list-table::
   :header-rows: 1

   * - run
     - mouth cells, placed and final
     - setup after detailed route
     - setup, final
     - hold, FF
     - hold cells
   * - ``final-1``
     - 923, not counted
     - -131.0 ps
     - -40.5 ps
     - +7.4 ps
     - 9.6%
   * - ``final-4``
     - 665, 783
     - -22.5 ps
     - +15.0 ps
     - +10.1 ps
     - 9.4%
   * - ``final-3``
     - 499, 673
     - +29.4 ps
     - +13.1 ps
     - +6.4 ps
     - 9.3%

``final-3`` routes without a timing-relevant detour and was taken into
the flow. On its layout the top's own sign-off passed every timing,
electrical, clock and layout check it ran, flat timing met setup by
13.4 ps and hold by 5.0 ps, and all 22 clock report figures passed. The
engine drew 151.273 mW on the workload, 89.5% of ``base-13``.

Release runs
------------

``release-7``, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``c6d761e``, rebuilt ``slice-6`` and ``final-3`` cell for cell
and gave SIGNOFF PASS at both levels, the top with its energy goal
(2,365.366 nJ). Two of the project's checks stopped::

    FAIL scan: no simulation model for ICGx8DC_ASAP7_75t_L (u_line_buffer.g_bank[0].u_sram.u_clock_gate.u_icg)
    FAIL scan: no simulation model for ICGx8DC_ASAP7_75t_L (u_gather.g_bank[0].u_stage.u_clock_gate.u_icg)

The scan shift simulation had a model for the bench's ICGx2 alone, and the
flow resizes the SRAM gates after placement, so CI's shift of the placed
slice never met the larger cell. With a model of ICGx8DC beside it both
levels shifted every chain on ``release-7``'s final netlists, and
``release-8`` is the same run from a clean checkout of that fix
(``e82e4fb``).

Not checked
-----------

- ``final-4``'s sign-off and clock report were not run.
- The trials ``clock-2`` to ``clock-5`` and ``slice-2`` to ``slice-5`` were
  judged on the flow's own reports only.
