Hand-off views of the top
=========================

The views were made from the routed top of run ``release-2``. Its final
database, netlist, SPEF and GDS and the slice's views were copied into
``build/views``, and the views script and the check ran there, first
directly and then through ``make views-dwc_top`` and ``make
views-check-dwc_top`` with ``BUILD=build/views`` and ``FLOW_THREADS=2``. The
final database, the GDS and the slice's views were held by ``make -o``, so no
layout stage ran. The views took 30 s and the check 32 s.

Cause
-----

``dwc_top_VIEWS`` was empty, so ``make views-dwc_top`` handed on the GDS,
netlist and SPEF and the final stage's SDC, but no abstract and no timing
model. The chip places the engine in two NPU cores and needs both.

The slice's abstract takes its supply pins from the M6 straps, which its
grid marks as pins. The top's grid has no pins, and the abstract writer then
wrote every shape of VDD and VSS as the pin, M1 to M9 with every via, and
obstructed the whole outline on M8 and M9 as well. That abstract was 6.9 MB,
with 71,832 lines for VDD alone, and left the chip no route over the block.

Fix
---

``flow/stages/top_views.tcl`` makes each view in a session of its own:

- Abstract. The M8 and M9 straps of each supply net become its pins, and
  the straps and the vias up to them leave the session's database, so the
  abstract obstructs M1 to M7 only. The database on disk is not changed.
- Timing models. One corner a session, from the functional constraints
  without ``set_driving_cell``, as ``flow/stages/abstract.tcl`` does for the
  slice. The library comment notes that arcs through the kit's SRAMs rest on
  their typical view and are estimates.
- Constraints. Each mode's SDC is read against the final database with SS
  and FF loaded, as in the final stage, and written out, so the port delays
  name the same reference register as the final SDC and need no helper
  script. The functional file differs from ``9_final.sdc`` only in
  ``scan_en``::

    < set_false_path -setup\
    <     -from [get_ports {scan_en}]
    > set_case_analysis 0 [get_ports {scan_en}]

- SPEF. The flow extracts once with the kit's rules, which hold a single
  corner, so one SPEF is handed on for every corner.

The abstract reads back as follows (``make views-check-dwc_top``)::

    SUPPLY VDD 71 shapes on M8 M9
    SUPPLY VSS 71 shapes on M8 M9
    EDGE west M4 302 pin shapes
    EDGE south M5 656 pin shapes
    EDGE north M5 514 pin shapes
    EDGE east M4 302 pin shapes
    ABSTRACT dwc_top 441.180 x 220.590 um, 1774 signal pins
    PLACED u_block at 10.800 10.800 to 451.980 231.390

.. list-table::
   :header-rows: 1

   * - view
     - before
     - after
   * - LEF
     - none (the writer alone: 6.9 MB, grid shapes M1 to M9 as pins, M1 to
       M9 obstructed)
     - 291 KB, 71 pins a rail on M8 and M9, M1 to M7 obstructed
   * - Liberty
     - none
     - SS, TT and FF, one corner a session, with the SRAM note
   * - SDC
     - the final stage's, with ``scan_en`` left free
     - functional and shift files, ``scan_en`` held by each mode
   * - SPEF
     - one file
     - one file, for every corner

Check
-----

The check compares 16 ports and both clocks at three corners, 108 figures.
All agree within 1.0 ps, the largest being the latest change of
``scan_out[0]`` at SS (735.3 ps from the model, 734.3 ps in the routed top)
and the earliest ``clk`` insertion at SS (336.6 against 337.6 ps). The table
in the DWC engine integration notes, Hand-off views, gives a part of them.

A first comparison, with no derate on the model's side, put the outputs 5%
away from the routed top (``act_tready`` 675.2 against 708.0 ps at SS) while
every setup and hold figure agreed. The model's delay arcs and tree delays
are nominal, and only its check arcs carry the block's derate. The check now
applies the functional constraints' global derate on the model's side, as
the chip will, and the integration notes say so. With ideal clocks the
timer subtracted the model's tree delay (-479.7 ps at SS) from the clock at
its pin, so the check propagates the clocks.

The check was seen to fail on bad views, each in a scratch copy of the
views folder:

.. list-table::
   :header-rows: 1

   * - bad view
     - result
   * - ``dwc_top_tt.lib`` removed
     - ``views: .../dwc_top_tt.lib is missing or empty``, VIEWS CHECK FAIL
   * - ``dwc_top.lef`` cut to 150,000 bytes
     - ``FAIL view: model ss: failed (exit 1)``, the LEF refused
   * - ``dwc_top.gds`` cut to 100,000,000 bytes
     - ``FAIL view: ... bad record length 20 at byte 99999994``
   * - the SS model given as ``dwc_top_ff.lib``
     - 36 figures fail at FF, such as ``ff act_tdata[0] hold: model 383.8
       ps, routed 233.5 ps``

``flow/stages/abstract.tcl`` and the slice's rules were not changed, so the
slice's abstract and models, which the top's stamps hash, are as before and
were not regenerated.

Not checked
-----------

- The GDS is checked only as a stream (every record, and structures
  ``dwc_top`` and ``dwc_slice`` present). No DRC or LVS ran on the views.
- No router has reached the abstract's pins from a chip, and the M8 and M9
  pins were not compared shape by shape with the grid.
- The models were compared at 16 of 1,774 signal pins, in the functional
  mode only. There is no model of the shift mode.
- The routed side of the check reads the same Liberty files of the slice
  that the top's models were written from, so a fault in the slice's models
  would not show.
- The models were compared in full only with the team's timer. OpenROAD
  26Q2 read the abstract and the SS model in the same check and gave the
  same figures, and OpenSTA read the FF model, both by hand.
- ``make views-check-dwc_top`` is not among the sign-off checks.
