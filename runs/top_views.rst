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

Run ``views-b``: clock insertion, parasitics and shift models
--------------------------------------------------------------

The views were made again on the layout of release 1.0 (run ``release-4``,
rebuilt from the committed files) with ``make views-dwc_top`` and read back
with ``make views-check-dwc_top``. The final databases, the GDS and the
slice's views were held by ``make -o``, so no layout stage ran. The views
took 39 s and the check 20 s at 4 threads.

Cause
~~~~~

In ``release-4`` the check failed on the ``clk`` insertion at SS alone,
333.0 to 484.7 ps from the model against 337.6 to 480.7 ps in the routed
top, while every port figure agreed within 1.0 ps. This layout gave the same
figures.

The two sides did not read different parasitics. The model writer read
``9_final.spef``, and the routed side read its copy in the views folder,
byte for byte the same. Both read the kit's LVT and SLVT cells of the
corner, the SRAMs' typical views, ``dwc_slice_ss.lib``, the 5% derates of
the functional constraints and SS alone. The gap came from the check
itself. The model's tree delays are nominal, and the check multiplied them
by the derate, but the routed report derates only the top's own cells and
wires and adds each slice's tree from its model as it stands. Read by hand
on the final database at SS::

  u_slice3/clk, earliest   pin 258.5 nominal, 245.6 derated, slice tree 92.0
  u_slice0/clk, latest     pin 272.6 nominal, 286.2 derated, slice tree 189.1
  model, with the derate   350.6 x 0.95 = 333.0    461.6 x 1.05 = 484.7
  routed, derated          245.6 + 92.0 = 337.6    480.7 at u_ring.u_bank.result_beats[5]

The earliest edge missed by 5% of the slice's 92.0 ps tree, and the latest
fell on a slice pin in the model and on a top register in the routed top.
The landing brought the slice pins to both ends of the nominal insertion,
and the gap came with it. Compared nominal, the views of the ``release-4``
scripts agree in the functional mode within 1.1 ps, and their clock
insertion within 0.1 ps.

The hand-off SPEF had a fault of its own. It was the flow's extraction,
which leaves out the resistance of the vias, while sign-off extracts with
it. Against sign-off's parasitics the ``release-4`` models were up to
10.9 ps off at the ports (``act_tdata[0]`` hold at SS, 348.2 against
359.1 ps) and up to 6.6 ps off in clock insertion (FF). The constraint
views picked their reference register in a session without parasitics, and
on sign-off's parasitics it lies 4.6 ps before the mean clock arrival at SS.

Fix
~~~

- ``flow/stages/top_spef.tcl`` extracts the final DEF again with OpenROAD,
  with each cut layer's resistance from the kit's RC settings. Its SPEF
  equals the SS, TT and FF files of a sign-off slack run on the same layout
  in every line but the date. ``make views-dwc_top`` ships it as
  ``dwc_top.spef``.
- Every model and both constraint files are written from that SPEF, read
  ahead of the constraints. The reference register of ``clk`` moved from
  ``u_distributor.beat_data[185]`` to ``u_distributor.beat_data[65]``, within
  0.1 ps of the mean at SS and FF.
- The check compares the insertion nominal on both sides, with the derates
  unset in the routed session, to 0.5 ps, and prints the derated insertion
  of the routed top as a note.
- Shift models at SS and FF (``dwc_top_shift_ss.lib``,
  ``dwc_top_shift_ff.lib``), from the shift constraints without
  ``set_driving_cell``, one corner a session.
- The check runs the functional mode at SS, TT and FF and scan shift at SS
  and FF, with 20 ports each: the 16 of before and ``scan_in`` and
  ``scan_out`` 47 (the last slice's chain) and 48 (the top's first). Ports
  held by the mode must start no path on either side. The routed session
  fails on a driver with loads and no parasitics.

The read-back now gives::

  routed func ss: DERATED clk earliest 339.7 latest 481.3
  func  ss     clk               earliest      353.5    353.5    0.0
  func  ss     clk               latest        464.6    464.6    0.0
  shift ss     scan_out[48]      latest        650.0    649.0    1.0
  held shift ss: ring_rst_n rst_n scan_en test_mode
  220 figures in 5 sessions, largest difference 1.0 ps, 0 faults
  VIEWS CHECK PASS

.. list-table::
   :header-rows: 1

   * - item
     - before (``release-4`` scripts, this layout)
     - after (``views-b``)
   * - hand-off SPEF
     - the flow's extraction, no via resistance, 63.1 MB
     - sign-off's extraction, 74.7 MB
   * - models
     - functional at SS, TT and FF
     - the same, and shift at SS and FF
   * - ``clk`` insertion at SS, model / routed
     - 333.0 to 484.7 / 337.6 to 480.7 ps (model times derate against
       derated)
     - 353.5 to 464.6 / 353.5 to 464.6 ps (nominal)
   * - functional models against sign-off's parasitics
     - up to 10.9 ps at the ports, 6.6 ps in insertion
     - within 1.0 ps and 0.1 ps
   * - ``clk`` reference register at SS
     - 4.6 ps before the mean
     - within 0.1 ps of it
   * - figures compared
     - 108
     - 220, and 14 held ports
   * - verdict
     - VIEWS CHECK FAIL
     - VIEWS CHECK PASS

The check was seen to fail on bad views, each in a scratch copy of the
views folder:

.. list-table::
   :header-rows: 1

   * - bad view
     - result
   * - the ``release-4`` SS model, written from the flow's extraction
     - 28 faults at functional SS, such as ``clk earliest: model 350.5 ps,
       routed 353.5 ps, more than 0.5 ps apart``
   * - the functional SS model given as ``dwc_top_shift_ss.lib``
     - ``shift ss rst_n: held by the mode, but the model side times it``,
       and ``ring_rst_n``
   * - one loaded net (``act_tdata[100]``) cut from the SPEF
     - ``routed func ss ...: 1 drivers with loads have no parasitics in
       dwc_top.spef``
   * - the views of the ``release-4`` scripts, without shift models
     - ``model shift ss: failed (exit 1)``, after the functional sessions
       agreed within 1.1 ps

``make checks-test`` runs the check's comparison on sessions from a stand-in
for the place-and-route tool, and sees it fail on a clock 2.9 ps apart, a
port 3.1 ps apart, a timed held port, a missing shift model, an unreadable
line and unannotated nets.

Not checked
~~~~~~~~~~~

- The slice's hand-off SPEF and models still come from the flow's own
  extraction. The top's layout reads the slice's models, so changing them
  reruns the top's layout.
- ``scan_en`` and ``test_mode`` have no arcs in any model, because both
  modes hold them. No constraints exist for the switch of ``scan_en``
  between shift and capture, and the chip must time it by its own means.
- No shift model at TT.
- Sign-off reads the kit's sequential Liberty with the conditions taken off
  the clock gates' arcs. The views read the kit's own. With ``scan_en`` held
  at 1 the team's timer still passes the clock through every gate (the
  insertion is the same in both modes, and no register is left without a
  clock), but the shift models were not timed against sign-off's timer.
- The models were compared at 20 of 1,774 signal pins, with the team's
  timer alone.
- The model writer's session does not count unannotated drivers itself. By
  hand it read none with loads, on the final database and on the hand-off
  netlist alike.
