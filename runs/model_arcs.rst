Input and clock transitions in the partition's timing models
=============================================================

Why
---

With the derate share in the partition's models (``model_derate.rst``), the top's third ECO
round (eco3, ``clean_signoff_2.rst``) still failed flat timing at func SS: -11.6 ps on three
paths from ``u_ctrl.cfg_blocks_m1`` into ``u_part2``, where the top's own timing on the models read
+12.7 ps, and -5.1 ps on four paths from ``u_part2`` into ``u_parser``.

Probe
-----

On the eco3 top with the partition of 87a080e, flat timing (``scripts/flat_timing.tcl``) and the
top timed on the partition's models (``model:FOLDER``) were run at func SS, one thread each. The
model session read the transition at each copy pin:

=================  ========  ===========  ==========
copy pins           count     mean (ps)    max (ps)
=================  ========  ===========  ==========
``tok_data``        512       96.9         346.1
``cfg_blocks_m1``   32        106.3        233.0
``res_ready``       4         160.4        210.8
``clk_core``        4         26.0         66.8
=================  ========  ===========  ==========

``write_timing_model`` times the copy with every input and the clock at a transition of 0, so its
setup and hold arcs are scalars at that transition, and its clock-to-output arcs tables over the
load only. On the failing path the copy's first input buffer (``u_part2/hold5537``) took 99.8 ps
at its 233 ps input transition in flat timing, which the model's arc did not hold.

Change
------

``scripts/model_arcs.tcl`` replaces ``scripts/model_derate.tcl`` after each corner's
``write_timing_model`` in ``dwc_part-views``. It times each input of the layout as the model does,
with the SDC's derates, at clock transitions of 10, 40 and 80 ps and data transitions of 10, 40,
80, 160 and 320 ps, and once as the model was written (no derates, transitions 0). Each setup and
hold arc becomes a table over the clock's transition (``related_pin_transition``) and the input's
(``constrained_pin_transition``), holding the written value moved by the difference of the pin's
worst slack per data edge. Each clock-to-output arc becomes a table over the clock's transition and
the load, moved by the change of the output's arrival without derates, since the top derates those
arcs itself (a probe read the top's late arc at 1.05 and its early arc at 0.95 of the written
one). It fails on a pin that the layout has no port for, an arc that no path reaches, an
unreadable value, a pin with arcs of two clocks, or a table count that does not add up. An
unreadable value put into a copy of the model stopped it::

    MODEL ARCS FAIL: unreadable value 'x12' in the setup_rising arc of rst_core_n

On the routed partition of 87a080e, in ``make dwc_part-views DWC_PART_VARIANT=eco`` of a scratch
checkout (2 min 48 s for the three corners' abstracts and shifts)::

    MODEL ARCS: SS, 167 inputs, 334 check arcs and 34 outputs shifted at clock transitions 10/40/80 ps and data transitions 10/40/80/160/320 ps, derates in, 0 combinational arcs as written; setup +4.7 to +77.9 ps (worst scan_en fall at 10/320 ps), hold -29.3 to +37.9 ps (worst scan_in[3] fall at 80/10 ps), clock-to-output up to +16.0 ps (res_data[26] rise at 80 ps)
    MODEL ARCS: FF, 167 inputs, 334 check arcs and 34 outputs shifted at clock transitions 10/40/80 ps and data transitions 10/40/80/160/320 ps, derates in, 0 combinational arcs as written; setup +4.6 to +59.2 ps (worst scan_en fall at 10/320 ps), hold -24.2 to +21.2 ps (worst res_ready rise at 80/10 ps), clock-to-output up to +8.6 ps (res_valid rise at 80 ps)
    MODEL ARCS: TT, 167 inputs, 334 check arcs and 34 outputs shifted at clock transitions 10/40/80 ps and data transitions 10/40/80/160/320 ps, derates in, 0 combinational arcs as written; setup +4.3 to +68.0 ps (worst scan_en fall at 10/320 ps), hold -26.8 to +27.4 ps (worst scan_in[3] fall at 80/10 ps), clock-to-output up to +11.9 ps (res_data[17] fall at 80 ps)

On the placed partition (estimated wires, ideal clock) the SS shift took 17 s.

Result on the eco3 top
----------------------

The eco3 top was timed again on these models, against flat timing of the same layout (func SS,
slack at each top pin on a net to or from a copy, flat minus model, in ps):

==================  ======  ===================  =========================
copy pin            pins    setup, scalar arcs   setup, tables
==================  ======  ===================  =========================
``cfg_blocks_m1``   49      -16.6 (-30.2..-8.9)  -1.1 (-1.2..-0.6)
``cfg_rows_m1``     70      -20.2 (-37.5..-10.1) -1.0 (-1.2..-0.5)
``tok_data``        813     -18.0 (-39.4..+4.4)  -0.7 (-1.3..+4.4)
``res_data``        168     -13.6 (-38.6..-3.7)  -8.1 (-29.1..-0.7)
``tok_ready``       4       -11.3 (-19.7..-6.0)  -4.8 (-6.2..-2.9)
==================  ======  ===================  =========================

The worst path into ``u_part2`` now reads -11.0 ps on the models and -11.6 ps flat. Paths out of a
copy keep a difference: on ``u_part2/tok_ready`` the model's arrival at the pin equals flat timing
(675.9 against 674.5 ps), but the model drives the top's 300 um link as a lumped load, and the far
end came 5 ps earlier than flat timing's (the output buffer driving the wire's resistance). The
largest differences, up to 29 ps, are on ``res_data`` links of ``u_part2`` with over 290 ps of
slack. The top's closing ECO therefore repairs setup to 10 ps.

The scalar-arc figures come from the round-1 top of 87a080e (``clean_signoff_2.rst``), the tables'
from the eco3 top: the eco3 layout was not timed on the scalar models pin by pin.

The boundary list's flat hold column is not a measure: at ``place6881/Y`` into
``u_part1/tok_data[111]`` it read 235.6 ps, while ``report_checks -through`` that pin gave 160.7 ps
flat and 161.0 ps on the models. Hold was compared path by path instead.

The top's own models
--------------------

The same script, with the derates left out (``MODEL_DERATE=0``), was tried on the top's slow model
of eco3. ``make check-views`` then read ``ahb_hwdata[31]`` setup 10.6 ps pessimistic, against
10.4 ps optimistic on ``ahb_hwdata[25]`` without it: the check drives each input with the SDC's
``BUFx2`` into the model pin's lumped 21.7 fF, where the layout has the wire's resistance between.
The top's models are left as written; ``check_views`` stays open.
