Release 1.4, corners-only output in metal: runs r14-try-01 to 04 and r14-01
============================================================================

Release 1.4 is made on release 1.3's routed top as it rebuilds byte for byte (final DEF SHA-256
``f232db7d...``), with no cell added, removed, moved or resized (``doc/plan.rst``, Release 1.4). A try
reruns the stage from the change list to the GDS, about 25 seconds, and then sign-off's timing alone
(``signoff run --only slack,electrical``, under two minutes). Every try ran from a working state of the
scripts that the commit after them replaced, so the run table gives them no commit. The filter's paths were
timed first on release 1.3's sign-off parasitics: the corner flag reached the egress with +2.659 ns and the
hand-over signal with +2.700 ns at the slow corner, the worst tapped net had +1.817 ns, and the worst hold of
a tapped net at the fast corner was +0.054 ns (``reports/tap_timing_slow.txt`` and ``_fast.txt``).

The change
----------

The patched design differs from release 1.3 at 11 inputs of registers and clock gates: the four egress
inputs that the hand-over reaches, the EVENTS gate enable and bit 0, the read data bit 0, the read and write
responses, and CTRL's D and gate enable. ``flow/lib/spare_eco.py`` fixes them with 18 gates of the patched
design between 28 nets of release 1.3 (``build/corner_detector_1_4/eco/patch.v``):

========================================= =================================================== =====
Inputs                                    Fix                                                  Gates
========================================= =================================================== =====
the egress's two gate enables,            the egress's loads of the hand-over net moved onto   4
``score_valid`` and holding valid D       ``merge_pass``
EVENTS bit 0 D                            the load of the delivery net moved onto the step     4
EVENTS gate enable                        the patched design's cone                            4
CTRL D and gate enable                    the patched design's cones                           1, 5
write response                            old value and not ``control_write_index``            5
read response                             the load of the read decode moved                    5
read data bit 0                           old value or ``control_read``                        6
========================================= =================================================== =====

Synthesis maps these onto the clusters' masters in 31 gates, and 9 spare buffers drive the long wires, so
the change uses 42 spare cells in nine south clusters: 40 gates, and CTRL as ``spare_s_c07_r00_ff0`` behind
its cluster's gate. It changes 83
nets, against the goal of 100.

Tries
-----

============ ===================================================================== =========== ========= ======
Run          Change                                                                Setup, ns   Hold, ns  Kept
============ ===================================================================== =========== ========= ======
r14-try-01   each gate at the free spare nearest the mean of what it touches;      -1.377      -0.025    no
             CTRL's gate on the nearest leaf of the register clock
r14-try-02   each gate at the spare nearest, in sum, to its neighbours             -4.507      -0.054    no
r14-try-03   long wires through a spare buffer beside the driver; the leaf's       -0.535      -0.007    no
             buffer ``_8`` or stronger
r14-try-04   wires priced by length and its square, gates of one master swapped,   +0.341      +0.040    yes
             the leaf a true leaf with a buffer ``_4`` or stronger
============ ===================================================================== =========== ========= ======

In r14-try-01 the read data path ran through six spare gates in four clusters, each ``_1`` gate driving 85 to
160 fF over 250 um and more, with slews of 1.2 to 1.6 ns: ``s_axi_araddr[3]`` reached ``read_word[0]`` 1.377
ns late. CTRL's gate took the leaf ``clknet_leaf_6__00631_``, whose ``sg13g2_buf_1`` drove one register, and
its pin and wire slowed that register's clock, so the hold of ``s_axi_wvalid`` into ``s_axi_awready`` in
``shift`` fell to -0.025 ns. Pricing the wires by their sum (r14-try-02) pulled the filter's gates towards
CTRL's cluster, 1 mm from the egress: the hand-over net's own ``sg13g2_a21oi_1`` then drove 276 fF at 3.5
ns of slew, and EVENTS bit 0 missed by 4.507 ns. Spare buffers beside the drivers of the long wires
(r14-try-03) brought the miss down to -0.535 ns on ``score_ready`` to EVENTS, where the step's
``sg13g2_o21ai_1`` sat at cluster 7 while its loads lay at the counter, 400 um east, since the nearer
clusters' single ``o21ai`` were taken; the leaf with a strong buffer still had other buffers below it, and
the hold of ``s_axi_wvalid`` into ``s_axi_wready`` read -0.007 ns. r14-try-04 priced each wire by its
length and its square, so that no gate drives one long wire, swapped gates of one master between clusters,
and moved CTRL's gate to ``clknet_leaf_8__00631_``, 208.5 um away, a net that feeds registers alone. The
worst slack came back to release 1.3's own path (+0.341 ns), and the filter's worst input, the egress output
gate's enable, has +0.976 ns.

Sign-off
--------

Whole sign-off runs on the layouts of r14-try-01 and r14-try-02 were stopped once their timing had failed.
The one on r14-try-04's layout passed every check but three: the comparison of the views, which were not yet
written, the record, which it was not asked for, and the design check, since the bench then had its three new
runs of its own, 15 against sign-off's bar of 12 (``bench/runs: 15 runs (at most 12)``). Its ``[frozen]``,
equivalence, routing, DRC and LVS checks passed then as below. The bench patch now reaches the CTRL cases through the ``axi``,
``resets`` and ``backpressure`` runs. ``signoff run --record signoff/corner_detector_1_4.toml`` on
r14-try-04's layout (run r14-01, final DEF SHA-256 ``ce551225...``, GDS ``301619fd...``) then gave ``SIGNOFF
PASS`` with 32 checks passed (``runs/release_1_4_signoff.txt``), among them:

::

  PASS  frozen       8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  goals        8 of 8 items passed
  figures: ... power_mw=58.168 period_ns=8 setup_slack_ns=0.34122 hold_slack_ns=0.039841 ...

``[frozen]`` found the cells, their places, the pins, pin order and outline of release 1.3 and its
TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged, and the goals read 0 cells added, removed, moved and
resized and 83 nets rerouted. The stage rebuilt the same DEF and GDS from an emptied folder, the release 1.3
extraction and the synthesis included.

============================== =============== ===============
Figure                         Release 1.3     Release 1.4
============================== =============== ===============
Setup slack, slow              +0.341 ns       +0.341 ns
Hold slack, worst mode         +0.086 ns       +0.040 ns
Power, typical                 58.11 mW        58.17 mW
Cell area                      383,400 um2     383,395 um2
Wire length                    -               2,372,161 um
Spare cells in use             0               40
============================== =============== ===============

The worst hold is now ``s_axi_wvalid`` into ``s_axi_wready`` in ``shift`` at the slow corner, +0.040 ns
against +0.143 ns in release 1.3. The register clock's tree runs about 0.1 ns later: its first net,
``clkbuf_0__00631_``, carries 131.5 fF against 112.3 fF in release 1.3 and the output net of
``clkbuf_leaf_0__00631_`` 153.5 fF against 117.8 fF, although the change connects no pin to either, so the
new wires in the south band pass close to them (``doc/integration.rst``, Release 1.4).
The cell area reads 5 um2 below release 1.3's, with the same cells in the same places; the cause was not
traced.
