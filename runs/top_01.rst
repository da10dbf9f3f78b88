top-01: first placement of the top level
========================================

The top ran from synthesis to a placed design with its four chains stitched (``make top-place``, 6 s of
synthesis and 18 s of layout on 4 threads), on the top RTL of commit 03640ce. The partitions are black
boxes: the top synthesized them from the port list of ``corner_strip.sv`` alone, and placed them as the
stand-in outline of 1,111.20 x 1,663.20 um that ``doc/floorplan.rst`` gives, since their placed abstract
and timing views do not exist yet. The readout macro is ``views/event_readout.lef`` with its slow view.

Synthesis: 9,160 cells with the four region SRAMs, 3,120 registers, 91 clock gates kept, 212,680 um2 of
cells. Its layout estimate missed the clock by 0.55 ns.

Floorplan, pins and grid follow ``doc/floorplan_top.rst``: die 4,615.20 x 2,075.22 um, core 4,595.04 x
2,063.88 um, bands of 317.52 um (north) and 83.16 um (south), 210 south pins 21.60 um apart, 640 column
pins on the readout macro's pins, 37 pairs of TopMetal2 straps, and the readout rail in the keep-out.

========================= ============= ============
Figure                    Scan swapped  Placed
========================= ============= ============
Cells                     9,160         13,023
Cell area (um2)           257,967       288,816
Utilization (plan)        52.6%         54.1%
Utilization (flow)        89.6%         89.9%
WNS, func, slow (ns)      -             +1.054
TNS (ns)                  -             0.000
Worst hold, ideal (ns)    -             -0.007
========================= ============= ============

The worst setup path is a region SRAM's read into its register at the pins, with one buffer for the pin's
load limit::

  u_region_store.u_ram0.u_macro/A_DOUT[4] (RM_IHPSG13_2P_512x32_c2_bm_bist)   6.914
  rebuffer1365/X (sg13g2_buf_8)                                                7.045
  u_region_store.g_read[0].held[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)                7.051
  slack (MET)                                                                  1.054

The target at this stage, WNS no worse than -0.43 ns in func at the slow corner, is met with ideal clocks.
Paths into and out of the partitions are not judged yet: they have no timing view.

Reset net
---------

Cause. The synchronized core reset clears the pointer table and dispatch in the north band and the order
merge in the south band. Design repair buffered it as one net, and the path to one pointer register
crossed the partition row five times, so the recovery checks of the pointer table missed by 5.95 ns
(TNS -755.9 ns).

Fix. Timing repair now follows design repair in the placement step. Run on that placement, it removed
3,795 buffers, inserted 2,042 and took WNS to +0.95 ns. In top-01 the worst recovery check has 1.23 ns of
slack, at the merge's read pointer.

Density
-------

Cause. At a density of 0.6 the north band's logic spread along the band, and dispatch paths from the
ingress in the middle to the strips' message registers crossed it several times (a22oi_1 driving 0.3 pF,
3.7 ns). The result changed with the placer's seed.

Fix. A density of 0.9 keeps the band's logic together. Each setting was placed with three seeds, on the
floorplan before this run's (partition stand-in of 1,100.16 x 1,651.86 um, bands of 310 and 84 um, one
repair pass):

========== ========== ========== ========== ===================
Density    Seed 1     Seed 2     Seed 3     Cell area (um2)
========== ========== ========== ========== ===================
0.6        -2.440     +0.931     -1.859     299,215 to 314,365
0.8        -0.669     +1.008     +1.190     286,920 to 291,159
0.9        +1.061     +1.052     +1.039     285,140 to 288,849
0.95       +1.097     -          -          285,431
========== ========== ========== ========== ===================

Ingress and SRAM pins
---------------------

Without a region, four of the readout macro's data outputs reached their ingress registers through repair
buffers, and the registers lay 33 to 82 um south of the macro. The floorplan now puts the 43 flip-flops on
the macro's signal pins into six rows under its keep-out, and the placement marks the nets from the
macro's outputs as untouchable: all 41 data and valid registers are driven straight, 33 to 52 um south of
the macro. The ``event_ready`` net stays free, since its register also drives the credit logic; marked
untouchable it broke the slew limit at the macro's pin (1.07 ns against 0.80).

Legalization moved some of the timing repair's buffers by up to 864 um, and left one SRAM address pin at 0.62 ns against its limit of 0.60 ns. A second design repair, with 20% of
slew margin, after the last move clears it; the placed design has no slew, load or fanout violation.

Sign-off
--------

``signoff run signoff/corner_detector.toml --early build/flow_top/3_place.def``: SIGNOFF PARTIAL, lock,
exceptions, constrained and sdc passed (20 of 20 sdc items). It notes that the 16 partition scan outputs
have no driver yet and that there is no Liberty for ``corner_strip``, so its paths were not judged. An
earlier run on the same DEF failed sdc on the scan ports' budgets in func, before the constraints gave
them one.

Not checked here: timing into the partitions, the partitions' real outline and pins, hold after the clock
tree, IR drop of either grid, and routing, which is also where the column ports that overlap the readout
macro's pins and the readout rail's stubs into its side pins first meet the router and the grid checks.
