Release 1.3 power against release 1.2: runs r13-strip-02, g125-strip, r13-top-16 and g125-03
============================================================================================

Sign-off's power check gives both levels of release 1.3 more power than release 1.2 on the same workload. The
partition ``corner_strip`` draws 9.44 mW in run r13-strip-02 against 8.40 mW in g125-strip, and the top
``corner_detector`` draws 58.11 mW in r13-top-16 against 52.30 mW in g125-03 (``runs/signoff.csv``,
``power_mw``). The check runs at the typical corner (``typ_1p20V_25C``), in mode ``func``, on the bench's
workload at 8.0 ns. This record splits both differences by class of cell, from the check's power of each
instance (``power/instances.tsv``) in the sign-off folders of the four configurations. The tables are the
output of ``doc/power_split.py``, which also checks that the classes add up to the check's total and to the
recorded figure of each configuration.

Cause
-----

The spare clusters cost the power, and almost all of it is clock power. Each cluster's clock gate has its
enable tied high and takes its clock from the ungated tree (``flow/lib/spares.tcl``), so its two spare flops
are clocked every cycle although their data pins are tied low. In the partition the 70 spare flops draw
0.381 mW, all of it internal power, since their outputs stay still, and the 35 spare gates draw 0.188 mW. The
ungated tree now reaches 150 sinks against 115 (the 35 spare gates added to 54 functional gates, 57 registers
and the 4 banks), and it grows from 80 to 84 cells and from 0.925 to 1.308 mW. The tree under the functional
gates adds 0.053 mW. These four classes make 1.005 of the partition's 1.039 mW. The other 0.034 mW is the sum
of small changes in the functional registers (+0.020 mW), the repair buffers (+0.056 mW), the other logic
(-0.035 mW) and the smaller classes. The 455 other spare cells, whose inputs are all tied, draw 0.05 uW of
leakage.

At the top, 4.155 of the 5.817 mW is the four partitions, which sign-off counts with the power of the
partition's own run (9.439 against 8.401 mW each). The top's own cells draw 1.663 mW more. Its 80 spare flops
draw 0.441 mW and its 40 spare gates 0.323 mW. The tree builder put an inverter pair on each spare gate's
clock at the top (``doc/floorplan_top.rst``), which it did not do in the partition, and these 80 inverters
draw 0.452 mW, more than the spare flops they drive. The spare gates' switching power is 0.175 mW at the top
against 0.059 mW in the partition, since they drive those inverters. The ungated tree reaches 327 sinks
against 287 and grows from 184 to 204 cells and by 0.393 mW, and the tree under the functional gates falls by
0.046 mW. Spare cells and clock tree make 1.563 of the top's own 1.663 mW. Over the whole design, four
partitions and the top, they make 5.581 of the 5.817 mW.

Counted by the tree builder's names alone (``clkbuf_*``), the top's tree draws 3.05 mW in 1,017 cells in
release 1.2 and 3.88 mW in 1,042 cells in release 1.3. Counted by the clock nets, as here, the tree also
holds the top's own clock trunk (``clock_*``), 63 cells and 0.967 mW against 71 cells and 0.938 mW. In the
partition both counts give 660 and 691 cells, 1.64 and 2.08 mW.

How the cells are classed
-------------------------

The script takes the classes in this order.

============================ ==============================================================================
Class                        Cells
============================ ==============================================================================
SRAMs, readout macro,        by master (``RM_IHPSG13_*``, ``event_readout``, ``corner_strip``). Each
partitions                   partition counts with its own run's power, split by kind as in that run, as
                             sign-off counts it
Spare flops, spare clock     every instance whose name begins with ``spare_``, by master (scan flop, clock
gates, other spare cells     gate, anything else)
Functional clock gates       the other clock gates in the check's clock group (``GROUP clock`` in
                             ``power/clocks.log``, every cell whose output carries a clock)
Clock tree                   the buffers and inverters of that group, traced back through the extraction's
                             clock nets to the clock port (ungated), or to the first gate above them,
                             functional or spare
Functional registers         the rest of the check's sequential group
Fill, antenna and tie cells  by master
Hold buffers                 ``hold*``
Repair buffers               ``rebuffer*``, ``fanout*``, ``load_slew*``, ``max_cap*``, ``max_length*`` and
                             ``wire*``
Port buffers                 ``input*``, ``output*``, ``port_*`` and the top's ``strip_reset``
Other logic                  synthesis's ``_N_`` cells and timing repair's ``remap*`` gates
============================ ==============================================================================

The script stops on any cell that fits no class, on any line of its inputs that it cannot read, and on a
missing file.

Partition
---------

Power by class, in mW. The last three columns split the change by kind.

================================== ========= ========= ====== ====== ====== ======== ========= =======
Class                              Cells 1.2 Cells 1.3 1.2 mW 1.3 mW Change Internal Switching Leakage
================================== ========= ========= ====== ====== ====== ======== ========= =======
spare flops                                0        70  0.000  0.381 +0.381   +0.381    +0.000  +0.000
spare clock gates                          0        35  0.000  0.188 +0.188   +0.128    +0.059  +0.000
other spare cells                          0       455  0.000  0.000 +0.000   +0.000    +0.000  +0.000
clock tree, ungated                       80        84  0.925  1.308 +0.383   +0.201    +0.182  +0.000
clock tree, under functional gates       580       607  0.719  0.772 +0.053   +0.021    +0.032  +0.000
functional clock gates                    54        54  0.147  0.151 +0.004   +0.001    +0.003  +0.000
functional registers                   2,988     2,988  3.125  3.144 +0.020   -0.006    +0.025  -0.000
other logic                           13,651    13,841  0.924  0.889 -0.035   +0.001    -0.035  +0.000
hold buffers                             324       211  0.011  0.008 -0.002   -0.001    -0.001  -0.000
repair buffers                         3,204     3,286  0.448  0.505 +0.056   +0.001    +0.056  +0.000
port buffers                             179       179  0.026  0.017 -0.009   +0.001    -0.010  -0.000
fill, antenna and tie cells           67,395    68,873  0.000  0.000 +0.000   -0.000    +0.000  +0.000
SRAMs                                      4         4  2.075  2.075 -0.000   +0.000    -0.000  +0.000
total                                 88,459    90,687  8.401  9.439 +1.039   +0.727    +0.311  +0.000
================================== ========= ========= ====== ====== ====== ======== ========= =======

The release 1.3 partition was placed at a density of 0.45 (``flow/release_1_3/strip_settings.tcl``) against
release 1.2's 0.60 (``flow/corner_strip/setup.tcl``). Its wire grows from 1,460,920 to 1,694,170 um, by 16%
(``runs/signoff.csv``, ``wire_length_um``), and its extracted wire capacitance from 227.6 to 262.6 pF. The
next table charges each net's wire, in pF, to the class of its driver. "On wire" is the switching power in mW
that the wire alone takes, half its capacitance times the square of 1.20 V times its driver's toggle rate in
the workload that sign-off annotates, the rule by which the check computes switching power from wire and
pins. The last column is the change in the class's whole switching power.

================================== ======== ======== ====== =========== =========== ====== =========
Driver class                       Wire 1.2 Wire 1.3 Change On wire 1.2 On wire 1.3 Change Switching
================================== ======== ======== ====== =========== =========== ====== =========
spare flops                             0.0      0.4   +0.4       0.000       0.000 +0.000    +0.000
spare clock gates                       0.0      0.1   +0.1       0.000       0.022 +0.022    +0.059
other spare cells                       0.0      0.3   +0.3       0.000       0.000 +0.000    +0.000
clock tree, ungated                     1.7      2.3   +0.6       0.304       0.421 +0.117    +0.182
clock tree, under functional gates     10.0     11.3   +1.2       0.185       0.211 +0.026    +0.032
functional clock gates                  0.1      0.1   +0.0       0.002       0.002 -0.000    +0.003
functional registers                   47.7     61.8  +14.1       0.104       0.133 +0.028    +0.025
other logic                            83.8     93.1   +9.4       0.236       0.206 -0.030    -0.035
hold buffers                            0.5      0.3   -0.2       0.001       0.001 -0.000    -0.001
repair buffers                         72.2     84.7  +12.5       0.224       0.265 +0.041    +0.056
port buffers                            8.1      4.4   -3.7       0.019       0.008 -0.011    -0.010
fill, antenna and tie cells             2.0      2.0   +0.1       0.000       0.000 +0.000    +0.000
SRAMs                                   1.4      1.5   +0.1       0.000       0.000 -0.000    -0.000
input ports                             0.3      0.3   +0.0       0.000       0.000 +0.000    +0.000
total                                 227.6    262.6  +35.0       1.076       1.268 +0.192    +0.311
================================== ======== ======== ====== =========== =========== ====== =========

On the nets of the other logic and of the hold, repair and port buffers the wire grows by 18.0 pF, from 164.4
to 182.4 pF, yet the power on that wire stays at 0.480 mW in both releases, so the added wire lies on nets
that seldom toggle. The whole switching power of these classes changes by +0.009 mW. The registers' output
nets, which also carry the scan chains that the spare flops lengthen, take 0.028 mW more on their wire. Longer
wires therefore explain no more than about 0.03 mW of the partition's data path switching. Of the +0.192 mW
on wire, 0.143 mW is on the clock tree's nets and 0.022 mW on the spare gates' clock outputs.

Top
---

Power by class, in mW. The partitions' row holds four times the partition's own run, with its split by
kind.

================================== ========= ========= ====== ====== ====== ======== ========= =======
Class                              Cells 1.2 Cells 1.3 1.2 mW 1.3 mW Change Internal Switching Leakage
================================== ========= ========= ====== ====== ====== ======== ========= =======
spare flops                                0        80  0.000  0.441 +0.441   +0.441    +0.000  +0.000
spare clock gates                          0        40  0.000  0.323 +0.323   +0.148    +0.175  +0.000
other spare cells                          0       520  0.000  0.000 +0.000   +0.000    +0.000  +0.000
clock tree, ungated                      184       204  2.578  2.971 +0.393   +0.136    +0.257  +0.000
clock tree, under functional gates       896       829  1.438  1.392 -0.046   -0.025    -0.021  -0.000
clock tree, under spare gates              0        80  0.000  0.452 +0.452   +0.203    +0.249  +0.000
functional clock gates                    94        94  0.249  0.250 +0.002   +0.000    +0.001  +0.000
functional registers                   3,233     3,233  3.832  3.864 +0.032   -0.002    +0.034  -0.000
other logic                            6,096     6,835  0.485  0.581 +0.096   +0.015    +0.081  +0.000
hold buffers                             675       799  0.046  0.055 +0.010   +0.009    +0.001  +0.000
repair buffers                         5,593     4,992  1.651  1.626 -0.025   -0.023    -0.002  -0.000
port buffers                             186       186  0.056  0.043 -0.013   -0.000    -0.013  -0.000
fill, antenna and tie cells           49,854    50,329  0.000  0.000 -0.000   +0.000    +0.000  -0.000
SRAMs                                      4         4  1.151  1.151 -0.000   +0.000    -0.000  +0.000
readout macro                              1         1  7.208  7.205 -0.003   +0.000    -0.003  +0.000
partitions                                 4         4 33.603 37.758 +4.155   +2.909    +1.245  +0.001
total                                 66,820    68,230 52.296 58.113 +5.817   +3.811    +2.005  +0.001
================================== ========= ========= ====== ====== ====== ======== ========= =======

The top is placed at release 1.2's density of 0.9 (``flow/corner_detector/place.tcl``), and its wire grows by
2%, from 2,313,970 to 2,362,550 um, with 419.5 against 431.3 pF of wire capacitance. In the next table the
last column covers the top's own cells, so its total is the +0.760 mW of the check's switching figure and
leaves the partitions out.

================================== ======== ======== ====== =========== =========== ====== =========
Driver class                       Wire 1.2 Wire 1.3 Change On wire 1.2 On wire 1.3 Change Switching
================================== ======== ======== ====== =========== =========== ====== =========
spare flops                             0.0      1.5   +1.5       0.000       0.000 +0.000    +0.000
spare clock gates                       0.0      0.1   +0.1       0.000       0.011 +0.011    +0.175
other spare cells                       0.0      0.4   +0.4       0.000       0.000 +0.000    +0.000
clock tree, ungated                     4.5      5.6   +1.1       0.810       1.005 +0.195    +0.257
clock tree, under functional gates     30.0     26.8   -3.2       0.303       0.305 +0.002    -0.021
clock tree, under spare gates           0.0      0.2   +0.2       0.000       0.042 +0.042    +0.249
functional clock gates                  0.5      0.5   +0.1       0.007       0.006 -0.002    +0.001
functional registers                   52.7     55.9   +3.2       0.114       0.147 +0.032    +0.034
other logic                            54.1     70.1  +16.0       0.208       0.270 +0.062    +0.081
hold buffers                            1.8      2.0   +0.3       0.006       0.007 +0.001    +0.001
repair buffers                        256.6    251.6   -5.0       1.212       1.217 +0.005    -0.002
port buffers                            6.9      5.3   -1.7       0.037       0.025 -0.013    -0.013
fill, antenna and tie cells             3.5      2.5   -1.0       0.000       0.000 +0.000    +0.000
SRAMs                                   0.9      1.0   +0.1       0.002       0.002 +0.000    -0.000
readout macro                           0.6      0.4   -0.2       0.007       0.004 -0.003    -0.003
partitions                              5.2      5.3   +0.1       0.013       0.014 +0.001    +0.000
input ports                             2.2      2.1   -0.1       0.000       0.000 +0.000    +0.000
total                                 419.5    431.3  +11.8       2.719       3.052 +0.334    +0.760
================================== ======== ======== ====== =========== =========== ====== =========

The top's other logic holds 739 more cells, most of them timing repair's ``remap*`` gates (2,172 against
1,099), and its wire grows by 16.0 pF. Its switching power grows by 0.081 mW, 0.062 mW of it on wire.
Since the top's density did not change, this follows the repaired netlist more plausibly than the spread.

Power check figures
-------------------

``power.log`` does not split the power. It holds only the count of annotated pins, for example in the
release 1.3 partition's re-run::

  PINS 82062
  SCRIPT FINISHED

The other three logs read ``PINS 80154`` (partition, release 1.2), ``PINS 61886`` and ``PINS 64276`` (top,
releases 1.2 and 1.3). The split by kind comes from the check's figures in ``report.json``, which equal the
sums of the columns of ``instances.tsv``. At the top the kinds cover the top's own cells, and the macro
figure holds the four partitions.

=============================== ============== ============== ======== ========
Figure, mW                      Partition 1.2  Partition 1.3  Top 1.2  Top 1.3
=============================== ============== ============== ======== ========
``power_mw``                    8.401          9.439          52.296   58.113
``internal_power_mw``           6.195          6.922          7.277    8.179
``switching_power_mw``          2.199          2.511          4.209    4.970
``leakage_power_mw``            0.006          0.006          7.207    7.207
``clock_power_mw``              1.792          2.419          4.265    5.389
``sequential_power_mw``         3.125          3.525          3.832    4.305
``combinational_power_mw``      1.409          1.420          2.238    2.306
``macro_power_mw``              2.075          2.075          41.961   46.113
=============================== ============== ============== ======== ========

The partition re-runs printed::

  PASS  power        3 of 3 items passed, 95 s
          note: activity comes from a run without cell delays, so glitch power is left out
  figures: power_mw=9.4394

  PASS  power        3 of 3 items passed, 107 s
          note: activity comes from a run without cell delays, so glitch power is left out
  figures: power_mw=8.4007

with the items ``9.439 mW on the run test=workload,period_ns=8.0, mode func, corner typ_1p20V_25C`` and
``8.401 mW`` on the same run. The tops' reports give ``58.11 mW`` and ``52.3 mW`` on that run, with the notes
``each corner_strip counts with the 9.439 mW of its own run`` and ``each corner_strip counts with the 8.401 mW
of its own run``.

The re-runs equal the recorded figures, 9.43939 and 8.40069 mW, and the script checks both tops against
58.1131 and 52.2958 mW.

Commands
--------

The DEF that each configuration's [files] names was first compared with the released layouts
(``runs/release_1_3.rst``)::

  sha256sum build/corner_strip/final.def build/corner_strip_1_3/final.def \
    build/corner_detector_125/final.def build/corner_detector_1_3/final.def

They gave d8c2285c, 608423be, e39f72ac and f232db7d, the release 1.2 partition, the release 1.3 partition
and the release 1.2 and 1.3 tops, so no layout was rebuilt. Then the partitions' power check ran, one at a
time on 4 cores, each into its own folder outside ``build/signoff`` (``OUT`` below)::

  signoff run -j 4 --only power --out OUT/strip_1_3 signoff/corner_strip_1_3.toml
  signoff run -j 4 --only power --out OUT/strip_125 signoff/corner_strip_125.toml
  python3 doc/power_split.py --partition OUT/strip_125 OUT/strip_1_3 --top OUT/top_125 OUT/top_1_3

The power check extracts the parasitics and simulates the workload by itself, so ``--only power`` needed no
other check. Each re-run's ``instances.tsv`` is byte for byte the one that the last whole sign-off run of its
configuration left in ``build/signoff``. ``OUT/top_125`` and ``OUT/top_1_3`` hold copies of ``report.json``,
``power/``, ``parasitics/typ_1p20V_25C.spef`` and ``activity/activity.tcl`` from
``build/signoff/corner_detector_125`` and ``build/signoff/corner_detector_1_3``, taken before a later run could
empty them. Without options the script reads the four folders under ``build/signoff`` that a whole sign-off of
each configuration leaves, and it gave the same tables from them. You regenerate every table here with::

  python3 doc/power_split.py

What was not checked
--------------------

- The tops' power check was not run again. The record reads the files of the last whole sign-off runs of the
  two top configurations, whose reports name the released DEFs (e39f72ac and f232db7d) and whose totals equal
  those of r13-top-16 and g125-03.
- Power was measured at the typical corner, in mode ``func``, on the one workload that sign-off simulates, and
  without glitch power (the check's note). The readout macro's 7.2 mW is what its Liberty states.
- The on-wire figures follow the check's rule for switching power. On one spare gate's clock net, wire and pin
  capacitance together give the check's switching power of that gate within 1%. No other net was compared.
- The nets that the partitions drive at the top carry 0.014 mW on their wire by that rule, and the top's check
  charges it to no cell.
- The partition's wire growth was not split between the lower density, the spare clusters and the longer
  chains, and the ungated tree's growth includes whatever the lower density adds to its wire.
- No layout with the spare gates' enables tied low, or with the spare gates on a gated leaf, was built or
  measured.

Recovery
--------

Release 1.4, the corners-only change made in metal on release 1.3's top, changes no placement for power, so
the recovery is left to the next layout release. That release decides it from the measured power of the
classes that release 1.3 added or grew, each the most that its class can give back. Partition figures are for
one copy, and the design figure counts four partitions and the top's own cells.

================================== =============== =============== ======
Class                              Partition, each Top's own cells Design
================================== =============== =============== ======
spare flops                                 +0.381          +0.441 +1.963
spare clock gates                           +0.188          +0.323 +1.074
other spare cells                           +0.000          +0.000 +0.000
clock tree, ungated                         +0.383          +0.393 +1.925
clock tree, under functional gates          +0.053          -0.046 +0.166
clock tree, under spare gates               +0.000          +0.452 +0.452
total                                       +1.005          +1.563 +5.581
================================== =============== =============== ======

A spare gate with its enable tied low holds its clock output still, so the spare flops (1.963 mW), the top's
inverter pairs under the spare gates (0.452 mW) and the spare gates' switching on their outputs (0.059 mW in
each partition and 0.175 mW at the top) are the classes that such a gate stops. Its clock pin stays on the
ungated tree, and its internal power in that state was not measured. Clocking the spare gates from a gated leaf
takes their 35 and 40 clock pins off the ungated tree, which grew by 1.925 mW over the design, part of it
perhaps from the lower density. Their flops then run only while that leaf's gate is open, a share this record
does not measure.
