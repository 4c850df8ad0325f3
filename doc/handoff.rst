Triglav-BFD hand-off views
==========================

Chip integration takes the block as GDS, final netlist, LEF, timing models, SPEF, SDC and a pin
file. ``make handoff`` builds them all into ``build/handoff/`` (``HANDOFF_DIR``) from the database
that sign-off judges, ``FINAL_RESULTS`` of ``flow/flow.mk`` (``6_final.odb``, ``6_final.gds``),
and ends with the view check. Like every target that reads the final GDS it first brings the flow
up to date. Another complete run can be handed off as it stands::

    make handoff FINAL_RESULTS=build/route-19-results HANDOFF_DIR=build/handoff-dev

``HANDOFF_JOBS`` (6) sets how many timing sessions run side by side. The rules are in
``flow/handoff.mk``, the scripts in ``flow/handoff_*.tcl`` and ``scripts/check_handoff.py``.
Intermediate files and every session's log stay in ``HANDOFF_DIR/work``.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - View
     - How it is made
   * - ``triglav_bfd.gds``
     - layout
     - a copy of ``6_final.gds``
   * - ``triglav_bfd.v``
     - netlist without physical-only cells
     - OpenROAD ``write_verilog -remove_cells`` (``flow/handoff_views.tcl``)
   * - ``triglav_bfd.pg.v``
     - netlist with every cell and the supply pins
     - OpenROAD ``write_verilog -include_pwr_gnd``
   * - ``triglav_bfd.lef``
     - abstract
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers``, obstructions replaced
   * - ``triglav_bfd_MODE_CORNER.lib``, ``..._min.lib``
     - timing models, five modes at SS, TT and FF
     - OpenROAD ``write_timing_model`` (``flow/handoff_timing.tcl``)
   * - ``triglav_bfd_SS.spef``, ``_TT``, ``_FF``
     - parasitics
     - OpenROAD ``extract_parasitics`` (``flow/handoff_spef.tcl``)
   * - ``triglav_bfd_MODE.sdc``
     - constraints of each sign-off mode
     - ``constraints/MODE.sdc`` with every ``source`` inlined (``flow/handoff_sdc.tcl``)
   * - ``triglav_bfd_pins.csv``
     - pin file
     - from the final database (``flow/handoff_views.tcl``)
   * - ``model_vs_flat.tsv``, ``.txt``
     - each model against flat timing
     - ``flow/handoff_compare.tcl``

GDS
~~~

The final stream as the flow wrote it. The ten SRAM macros are referenced by name only: the kit's
``fakeram_256x128`` has no layout, so its cell in the GDS is empty (``GDS_ALLOW_EMPTY``), and
integration must place the memory's own layout under that name.

Netlists
~~~~~~~~

OpenROAD's ``write_verilog`` writes physical-only instances unless ``-remove_cells`` names their
masters: without ``-include_pwr_gnd`` it writes each tap, filler and decap with no connection at
all. ``triglav_bfd.v`` therefore names every master of a physical type (well tap, spacer, antenna,
end cap) or without a signal pin; on ``route-19`` that removes 230,956 instances of 15 masters
(taps, fillers and decaps of both threshold voltages). The 271 tie cells (57 ``TIEHIx1``, 214
``TIELOx1``) stay: they drive constant inputs, which would otherwise be left undriven, and
sign-off's own netlist export keeps them too. ``triglav_bfd.pg.v`` has every instance, physical
ones included, each with its ``VDD`` and ``VSS`` pins, and the two supply ports.

LEF
~~~

``write_abstract_lef`` gives the size (332.964 x 223.290 um), the 537 signal pins on their layers
(M5 north, M4 west) and the M9 straps as the ``VDD`` and ``VSS`` pins. With
``-bloat_occupied_layers`` it gives one obstruction a layer over the bounding box of that layer's
shapes, which on ``route-19`` leaves out the east 2.16 um of the die and its southmost 0.085 um,
covers every signal pin on its own layer, blocks M8 and M9 whole although they carry only the
supply mesh, and adds the four implant layers. ``flow/handoff_views.tcl`` keeps the tool's header
and pins and writes the obstructions again: M1 to M7 over the whole die less a notch around each
signal pin on its layer (the pin grown by one track pitch), the M8 straps as they are, nothing
on M9 but the supply pins, and no implant layer.

Timing models
~~~~~~~~~~~~~

One model per sign-off mode (``func``, ``bist``, ``shift``, ``capture``, ``scan_enable``, the ``[[mode]]`` entries of
``signoff/triglav_bfd.toml``) and corner. The modes are not merged into one model: case analysis on
``test_mode``, ``scan_enable`` and the BIST select decides which arcs exist, and the modes' clocks
differ (``core_clk`` and ``reg_clk`` in func and bist; the four scan clocks, staggered in shift and
in phase in capture), so one model would carry the arcs of exclusive modes at once.

Each model is written in an OpenROAD session of its own with only its corner's libraries loaded:
the platform's WC, TC or BC NLDM lists for SS, TT and FF, and the SRAM's
``fakeram_256x128.lib``, which is typical only, so every arc through a macro is an estimate at SS
and FF (no port path in any mode reaches a macro on ``route-19``: the column ``macro`` of
``model_vs_flat.tsv`` is 0 throughout). The session reads the corner's SPEF and the mode's
hand-off SDC with these changes: no clock tree built (port budgets from the clock edge; the tool
sets port delays, loads and derates aside anyway), no ``set_driving_cell`` on the clock ports
(the driving cell's delay into the clock net would count into every arc), and on the data inputs
the slew that their ``BUFx4`` gives them in the flat session instead of the cell, so that the
arcs hold no driver delay, which integration counts from its own driver. OCV analysis,
recovery, removal and clock-gating checks are on as in sign-off. The models carry no derate.

``write_timing_model`` writes one clock-to-output table per output, from the latest arrival. The
``_min.lib`` file beside each model has the same arcs with each clock-to-output table moved to the
earliest arrival (the same driver, so the same shape); read it for min paths
(``read_liberty -min``, with the model itself as ``-max``). A second arc in one file with
``min_delay_flag`` is not taken by OpenSTA. Time the model with clocks propagated: with ideal
clocks OpenSTA takes the model's clock tree path delay off every arc.

Arcs of the resets (``core_rst_n``, ``reg_rst_n``) and between ``reg_clk`` and ``core_clk`` in func
and bist come from paths that the SDC bounds with ``set_max_delay -ignore_clock_latency``; integration
applies those bounds as exceptions of its own.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/handoff_compare.tcl`` instantiates each model in a wrapper with the block's ports and times
it in the flat session's port context (clocks, port delays from the clock edge, 10 fF loads,
``BUFx4`` drives on the data inputs, case analysis on ports, no derate, clocks propagated). For
every port, side and capture clock it compares the worst slack with the flat block's (the routed
database, its SPEF, the same libraries and context). Paths bounded by ``set_max_delay`` and, in
func and bist, paths between the two functional clocks are left out. ``model_vs_flat.tsv`` has
each path end; positive differences are optimistic.

Measured on ``route-19`` (``build/route-19-results``, commit 7b308b3), model slack less flat slack:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output, latest (setup)
     - Output, earliest (hold)
     - Largest difference
   * - SS
     - -7.73 to -0.02
     - +0.31 to +7.22
     - +0.43 to +9.42
     - -11.52 to -0.33
     - 11.52 ps, ``reg_ack`` hold (shift; 9.42 optimistic, ``rpt_ready`` setup)
   * - TT
     - -5.69 to -0.02
     - +0.20 to +5.62
     - +0.44 to +12.79
     - -14.00 to -0.35
     - 14.00 ps, ``reg_ack`` hold (func; 12.79 optimistic, ``reg_ack`` setup)
   * - FF
     - -4.12 to -0.01
     - +0.14 to +4.13
     - +0.41 to +15.08
     - -15.75 to -0.40
     - 15.75 ps, ``reg_ack`` hold (func; 15.08 optimistic, ``reg_ack`` setup)

Each corner has 2,460 path ends compared over the four modes (507 input setup and 507 input hold,
723 output setup and 723 output hold); six reset path ends a corner are left out. The largest
optimistic difference is 15.08 ps, at FF on the clock-to-output of ``reg_ack``; the largest on an
input is 7.22 ps of hold at SS (``reg_addr[3]``). No compared path passes a macro, so none of these
rests on the SRAM's typical-only Liberty.

The input differences come from the port: at integration the ``BUFx4`` drives the model's pin as
a lumped capacitance (15.0 ps into ``reg_addr[3]``'s 10.8 fF at SS), in the flat block it drives the
routed net (25.3 ps), and the model's setup and hold arcs do not depend on the input slew, so the
model is up to 7.7 ps pessimistic for setup and as much optimistic for hold. The output differences
come from the wire between an output buffer and its pin: the model's tables follow the driver's
delay with load, not the wire's, which grows with the 10 fF at its far end. They are largest where
the buffer sits far from its pin (``reg_ack`` with 14.5 fF of its own, ``rpt_ready`` with 19.6 fF
and a 247 ps slew at its pin at SS), where the model's clock-to-output is up to 15.1 ps early:
optimistic for setup at integration, pessimistic for hold. Integration should keep that much
margin on those outputs, or the output buffers should move to their pins.

On ``route-22`` (``make handoff HANDOFF_JOBS=6`` on the database of run ``signoff-22``, flow of
commit a2dd5ac) the comparison covered 690 input and 761 output path ends a corner in each
direction over the five modes. The largest difference is 12.17 ps at FF, ``reg_ack``'s hold, and
the largest optimistic one 11.60 ps at FF on ``reg_ack``'s clock-to-output (SS: 8.64 ps on
``reg_ack``'s hold and 7.90 ps optimistic on ``mtx_data[131]``'s clock-to-output; TT: 10.61 and
9.73 ps, both ``reg_ack``). On inputs the model is at most 8.37 ps pessimistic for setup and 8.24
ps optimistic for hold, both at SS on ``rpt_valid``. In the ``scan_enable`` mode the model's slack at
``scan_enable`` against each scan clock is within 0.04 ps of the flat block's for setup and up to
0.34 ps optimistic for hold (SS). The view check passed. The target took
16.5 minutes with six timing sessions side by side.

SPEF
~~~~

One extraction with ``extract_parasitics`` and the platform's ``rcx_patterns.rules``, the via
resistances of the platform's ``setRC.tcl`` (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2,
V8 6.3), as sign-off extracts for each of its corners. ASAP7 has one set of rules and sign-off uses
it for SS, TT and FF, so ``triglav_bfd_SS.spef``, ``_TT`` and ``_FF`` are the same extraction
under three names. On ``route-19`` it is identical, but for its date, to the flow's
``6_final.spef``.

SDC
~~~

``triglav_bfd_func.sdc``, ``_bist``, ``_shift``, ``_capture`` and ``_scan_enable`` are the mode files of
``constraints/`` with every ``source`` replaced by the file it reads, recursively, between
``# >>> begin`` and ``# <<< end`` comments: ``common.tcl``, ``functional.tcl``, ``scan.tcl``,
``func.sdc`` for bist, and the sign-off helper ``/opt/signoff/sdc.tcl`` that defines
``at_mean_arrival``. Every comment stays, so each exception, port budget and clock keeps its reason.
Read a file after the netlist and the libraries. With ``set ::clock_tree_built 1`` first, as
sign-off reads them on the routed block, the port budgets count from the mean clock arrival at
the registers; without it, as around a timing model, from the clock edge at the port.

Pin file
~~~~~~~~

``triglav_bfd_pins.csv`` has one row per pin: ``name``, ``direction``, ``side``, ``layer`` and the
centre and size in um (``x_um``, ``y_um``, ``width_um``, ``height_um``), read from the final
database. The north edge comes first from west to east, then the west edge from north to south,
then each M9 strap of ``VDD`` and ``VSS`` (side ``top``). The input order ``pins/north.order``
is not changed; the check compares the two.

The view check
--------------

``scripts/check_handoff.py`` runs at the end of ``make handoff`` (``make handoff-check`` alone) and
reports its progress as it goes. It reads the RTL top's ports with Yosys ``read_slang`` and each
view with the tool that consumes it: the LEF and both netlists with OpenROAD, the 24 Liberty files
and the four SDC files (on the netlist) with OpenSTA, the GDS with KLayout, the SPEF and the pin
file as text. It checks that every view has the RTL's ports with the same directions and bus
widths, and that the LEF, the pin file, the netlist and the models agree with each other; and
per view: the pin file's north edge against ``pins/north.order`` and ``VDD`` and ``VSS`` on M9;
the LEF's pins against the pin file's layers, centres and sizes, M1 to M7 blocked over the die, no
signal pin under an obstruction of its layer, nothing on M9 but the supply pins; no physical-only
instance and no supply port in ``triglav_bfd.v``, both in ``triglav_bfd.pg.v``; each SDC read without
error or unmatched name, with no ``source`` left, a delay on every input but the mode's clocks and
on every output; the three SPEF files identical, with the RTL's ports; the GDS's one top cell
``triglav_bfd`` of the LEF's size and an empty ``fakeram_256x128``; and the modes against
sign-off's. It checks the views, not what sign-off checks. ``make handoff-self-test``
(``--self-test``) damages copies of the views (a port dropped from the pin file, the LEF, a model
and the SPEF; one renamed in the pin file, the LEF, a model, the netlist and an SDC) and passes
only if the check fails on each.

Run time and memory
-------------------

On ``route-19`` (``make handoff FINAL_RESULTS=build/route-19-results HANDOFF_DIR=build/handoff-dev``,
six timing sessions side by side on the 15-core machine) the target took 11 min 30 s and ended
with the check passing: about 1 min for the extraction and the netlist, LEF and pin-file session
side by side, 10 min for the 12 timing cases (each about 3.5 min of flat port timing, 2.5 min for
the model and a few seconds for the comparison), 21 s for the check. The largest process is a
timing session at 2.1 GB; at the peak, with six of them, about 16 GB of memory was in use over an
idle machine's. The views take 1.3 GB, 800 MB of it the three copies of the SPEF.
``make handoff-self-test`` takes about 20 s.
