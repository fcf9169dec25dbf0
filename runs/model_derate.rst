OCV derate in the partition's timing models
============================================

Why
---

In the clean run of e8ba6ef (``clean_signoff.rst``) flat timing failed on two paths between the top
and a copy that the top's own timing passed: func setup at SS from ``u_ctrl.cfg_blocks_m1[0]`` into
``u_part2/blocks_m1[0]`` (top +10.8 ps or better, flat -16.8 ps), and shift hold at FF from
``scan_in[7]`` into a scan input of ``u_part1`` (top +4.9 ps, flat -3.6 ps). Inside the copies,
flat timing equalled the partition's own sign-off.

Probe
-----

On the partition's placed layout of c0f763f (``make dwc_part-place``, 4 threads), one
OpenROAD session at SS read the layout and ``constraints/dwc_part.sdc`` as the views do, wrote the
timing model, then ran ``unset_timing_derate`` and wrote it again. The two Liberty files differed
only in the library's name: ``write_timing_model`` leaves ``set_timing_derate`` out. The top
derates the model's clock-to-output arcs as cell delays, so paths out of a copy are derated as in
flat timing; its setup and hold arcs are constraints, which no derate of the SDC reaches. A path
into a copy is therefore read without the 5% on the copy's own data path and clock insertion.
Both misses above are paths into a copy, and both are about 5% of such a path at their corner.

Change
------

``scripts/model_derate.tcl`` runs after each corner's ``write_timing_model`` in ``dwc_part-views``.
It reads the layout, its parasitics and the SDC as the model was written (no port drivers, ideal
clock at the port with no source latency, propagated inside), launches every input at the clock
edge with no output budgets, and reads each input's worst setup and hold slack per data edge with
the derates and without them. The difference is added to the pin's ``setup_rising`` and
``hold_rising`` constraint of that edge. It fails if an arc has no such pin, a value cannot be read,
or a derate improves a slack.

On the placed layout (estimated wires, ideal clock) it moved all 334 check arcs of 168 inputs::

    MODEL DERATE: SS, 168 inputs, 334 check arcs moved; worst setup +12.9 ps (res_ready fall), worst hold +4.3 ps (res_ready fall)
    MODEL DERATE: FF, 168 inputs, 334 check arcs moved; worst setup +6.9 ps (res_ready rise), worst hold +2.3 ps (res_ready fall)
    MODEL DERATE: TT, 168 inputs, 334 check arcs moved; worst setup +9.0 ps (res_ready rise), worst hold +3.0 ps (res_ready fall)

On a routed layout the clock insertion inside the copy adds its 5% as well. On the routed and
closed partition of the run of 87a080e (``clean_signoff_2.rst``)::

    MODEL DERATE: SS, 168 inputs, 334 check arcs moved; worst setup +30.1 ps (res_ready fall), worst hold +23.7 ps (scan_in[3] fall)
    MODEL DERATE: FF, 168 inputs, 334 check arcs moved; worst setup +19.0 ps (scan_en fall), worst hold +14.4 ps (scan_in[3] fall)
    MODEL DERATE: TT, 168 inputs, 334 check arcs moved; worst setup +21.8 ps (scan_en fall), worst hold +17.7 ps (scan_in[3] fall)

The top built on these models repaired the shift hold into ``u_part1`` (flat +16.6 ps, against
-3.6 ps before). The setup path into ``u_part2`` still missed flat (-11.5 ps) where the top read
+12.7 ps: the models' arcs are scalars at an ideal input transition, which the derate does not
cover (``clean_signoff_2.rst``). A value made
unreadable in a copy of the model stopped it::

    MODEL DERATE FAIL: unreadable value '-70.0x' in the hold_rising arc of res_ready

The top's own models (``make views``) are not corrected; ``doc/integration.rst`` says what that
leaves to the chip.
