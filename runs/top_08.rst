top-08: detailed route and GDS of the top level
===============================================

The first detailed route (``flow/corner_detector/route.tcl``) took 27 s on 4 threads and stopped with
43 violations, all of one kind::

  violation type: Short
    srcs: net:_00498_ obstruction:
    bbox = (2265.8650, 1915.2200) - (2266.1800, 1915.7200) on Layer Metal4

Cause. The floorplan blocked every routing layer over the readout macro's outline. The macro's signal pins
lie on Metal4 at its lower edge, and its own abstract blocks Metal4 only from 1.5 to 158.5 um of its
height, so that the pins stay open; the added blockage covered them, and each way into a pin touched it.

Fix. The floorplan's blockage leaves out Metal4. The routes into the 43 pins then closed.

The same run found 142 antenna violations after the router's own cure, and the repair that followed
stopped in legalization (``DPL-0038``, 1,413 sites short), because the rows were already filled. The
route step now takes the fillers out before it adds diodes and puts them back before it routes again;
in the runs since, the router's cure left no antenna violation.

Column lines
------------

The 640 ``pixel_column`` ports stand on the readout macro's column pins, so the router draws nothing for
them and leaves no violation. Sign-off's extraction then finds those nets without parasitics
(``runs/top_09.rst``). The route step draws a Metal4 wire over each macro pin, as wide and as long as the
pin, and the port is 0.05 um wider than the pin on each side: a port shape wholly inside the macro's pin
stops OpenROAD's extraction once the net has a wire (``ODB-0420 tilepin inside iterm``), and one wider than
the pin extracts as a net of 0.44 ohm and 0.08 fF.

The readout rail's stubs are special wires on TopMetal2, which no signal uses, and the supply check joins
them to the macro's side pins by overlap on that layer.

GDS
---

``make top-gds`` merges the kit's cells, the region SRAMs and the partition's ``final.gds`` into the final
DEF with KLayout; the readout macro stays an empty cell, being a black box. The result has 370 cells.

============================ ============= ============= ==============
Figure                       Global route  Routed        After ECO
============================ ============= ============= ==============
WNS slow, own extraction     +0.731        +0.261        +0.261
Worst hold slow / fast       +0.135/+0.062 -0.016/+0.018 +0.219/+0.061
Router violations            -             0             0
Antenna violations           0             0             0
============================ ============= ============= ==============

The hold miss at slow was the AXI gate's enable register behind ``axi_phase``; the ECO padded it.
