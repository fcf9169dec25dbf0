Port buffers at the top's pins
==============================

Why
---

In the clean run of 939a4fb (``clean_signoff_3.rst``) ``make check-views`` failed at SS: the top's
slow model read 7 input port checks more than 10 ps from the routed top's own timing, the largest
12.2 ps at ``ahb_hwdata[29]`` setup (-12.0 ps at ``ahb_hwdata[25]`` hold), with FF within 4.1 ps.
On that layout the port's net ran from the pin on the south edge to its input buffer
``input223`` 89.5 um away in the column. Of the 435 signal ports, 39 had their first cell more than
10 um from the pin and 11 more than 80 um, the ``ahb_hwdata`` inputs among them.

ORFS runs ``buffer_ports`` ahead of global placement, which places those buffers by wirelength
like any cell: with the pin alone on one net and the loads on the other, they went to the loads.
``write_timing_model`` then lumps the port's wire into the model pin's capacitance (21.7 fF), and
a driver at the pin sees that capacitance without the wire's resistance, while the routed top sees
both.

Change
------

``flow/nylon_dwc/port_buffers.tcl``, sourced first in the top's ``POST_GLOBAL_PLACE_TCL``, moves
each buffer that ``buffer_ports`` put on a port next to its pin (2 um inside the core), before the
channel, drop and leg buffers and the resizer see the nets. Clock ports are left to the tree. It
stops on a port with more than one pin, on a port that faces the partition array, and when it
finds no port buffer at all.

Probe
-----

Commit 562f4d6 in a scratch clone, the top's flow from its placement on the partition views of
the clean run of 939a4fb, at 6 threads (the clean flow uses 14, so figures differ in detail):

- placement: 386 port buffers moved, the farthest from 99.4 um; after detailed placement every
  buffered port's first cell stood within 4.3 um of its pin. Ports still farther are the scan
  ports, which scan stitching adds after ``buffer_ports``, and ``clk_ahb``;
- global route after repair: worst setup +9.8 ps (+16.2 ps in the clean run of 939a4fb at 14
  threads); the routed base layout (before the closing ECO) -4.0 ps in the flow's final report;
- ``signoff run --only parasitics`` on the routed base layout, the top's models at SS and FF from
  it (``make nylon_dwc-views``), and ``make check-views`` against it::

    corner SS, model nylon_dwc_slow.lib, tolerance 10 ps
    group           ports    layout ps     model ps   largest diff  at port
    input setup       203        103.6        103.2            2.9  ahb_hwdata[4]
    input hold        203         80.2         78.5           -2.1  ahb_haddr[13]
    output setup      164        270.8        274.7            4.2  m_axis_tdata[29]
    VIEWS PASS: 734 port checks at SS within 10 ps of the routed top
    corner FF, model nylon_dwc_fast.lib, tolerance 10 ps
    input setup       203        231.1        231.1            2.6  ahb_hready
    input hold        203         37.1         35.0           -2.2  ahb_hready
    output setup      164        343.4        345.1            2.0  m_axis_tdata[29]
    VIEWS PASS: 734 port checks at FF within 10 ps of the routed top

The largest input difference fell from 12.2 to 2.9 ps at SS. Output hold is printed but not
judged, since the model has one clock-to-output arc per output, from its longest path
(``doc/integration.rst``). The probe's layout was not closed or signed off; the clean run of
562f4d6 is the run of record.
