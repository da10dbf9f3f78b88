top-07: global route of the top level
=====================================

The first global route of the clocked top (``flow/corner_detector/global_route.tcl``) did not converge:
the router ended with 13,461 tracks of overflow on 5,835 gcell edges, with the partition's layer
adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). The run was stopped there.

Congestion map
--------------

All overflow lay in the north band, between x = 1,150 and 2,600 um and y = 1,728 and 1,944 um, around
the pointer table and dispatch west of the readout macro; the south band and the channels had none.
Overflow by 288 um of x::

  x 1152:  629   x 1440: 3158   x 1728: 6593   x 2016: 2186   x 2304: 786

The band is a strip of 77.75 um under the SRAM row, so its wires run east-west on Metal3 and Metal5, and a
window of 200 x 160 um at (1,850, 1,730) held 111 clock cells (68 of them ``sg13g2_inv_16``) of the
pointer table's 60 clock gates, whose trees had non-default rules on half their levels.

Trials
------

Each trial ran from placement to global route:

=================================================== ================= ======================
Setting                                             Overflow (tracks) WNS after placement
=================================================== ================= ======================
partition's adjustments (first route)               13,461            +0.94
adjustments 0.4 / 0.2 / 0.1 / 0.1                   1,613             +0.94
adjustments 0.2 / 0.1 / 0.05 / 0.05                 119 (1.6% of the  +0.94
                                                    die over 100%)
routability-driven placement, density 0.9           3,452             -0.38
routability-driven placement, density 0.75          3,910             -0.56
timed placement, density 0.8                        3,104             +0.48
timed placement, density 0.65                       3,994             -1.60
0.4 / 0.2 / 0.1 / 0.1, clock trees without rules    690               +0.94
=================================================== ================= ======================

Lower densities spread the band's logic along the band and lengthened its wires. The flow keeps a density
of 0.9, builds the clock leaves with ``-apply_ndr none``, and routes with adjustments of 0.4, 0.2, 0.1 and
0.1. With the partition's new views and Metal4 left open over the readout macro's pins
(``runs/top_08.rst``), the route before repair had 65 tracks of overflow, 0.5% of the die over what
detailed routing can fill, and WNS +0.686 ns at slow.

The global route also warned that 30 VSS shapes lay outside the die: TopMetal1 strap ends and the vias of
the rail on the upper edge of the rows that reach the north edge. The floorplan now drops those rows, and
no supply shape leaves the die.
