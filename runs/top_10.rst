top-10: whole sign-off of the top level
=======================================

The final layout of top-09 (commit 58c9501, with the sign-off ECO) went through
``signoff run signoff/corner_detector.toml -j 4 --out build/signoff_top_full``. After 95 minutes the
extra DRC rules had not ended on any of their four tiles, and the main deck had not started, so the run
was stopped there; the checks it had not reached ran as ``--only coverage,mutants,gatesim,macros,power,
ir,levels,goals,faults,record --out build/signoff_top_rest``, and DRC alone as ``--only drc --out
build/signoff_top_drc``.

============== ========== ===========================================================================
Check          Result     Figure or cause
============== ========== ===========================================================================
lock, size,    pass
design
structure      fail       18 constant outputs (``s_axi_bresp[0]``, ``s_axi_rdata[31:16]``, ...) and 22
                          unread inputs (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``,
                          ``s_axi_wdata[31:16]``, ``s_axi_wstrb[3:2]``): the interface fixes them so,
                          and the configuration lists none under ``[[allow]]``
crossings,     pass       equivalence with scan_en = 0, the 20 scan outputs not compared
equiv, rtl
placement      error      ``legal``: OpenROAD's check_placement stops with
                          ``vector::_M_range_check: __n (which is 490) >= this->size() (which is 101)``
antenna        pass
timing groups  pass       setup +0.180 ns, hold +0.056 ns (as in top-09)
routing, grid  pass       no marker, open or short; the column lines' wires count as routes
bench          pass       15 of 15
lvs            error      ``inside/corner_strip``: no sign-off run of the partition has passed on its GDS
macros, power, pass       17.0 mW, which counts the partitions and the readout macro by their Liberty
ir, coverage,             alone; drop 0.21% (2.51 mV), an estimate for the same reason
mutants
gatesim        fail       24 of 24: the partition's assertion ``write_queue_within_depth``
                          (``surface_store.sv:163``) fails at the first edges in ``u_strip0``, from both random
                          starts and from all ones
levels         fail       no run of the partition has judged this GDS
goals          error      in the split run no bench ran, so ``bench_mevents_per_s`` and
                          ``bench_latency_cycles`` were not measured; the whole run's bench passed
record         error      ``runs/signoff.csv`` has no row for corner_detector
drc            open       the run of its own was still going at the time of this record
============== ========== ===========================================================================

Placement
---------

The top has no row over the partitions' full height (the floorplan cuts every row within 30 um of a
macro, so the channels and the sides have none either), and OpenROAD's check_placement indexes its row
grid by height. Read from the same DEF, with a stub row of ten sites added at each of the 446 missing
heights, check_placement passed with no violation. The flow's own ``check_placement`` in the layout tool
passes at every stage. The rows were not added to the layout, since the plan leaves those areas without
rows.

Gate-level simulation
---------------------

The failing assertion checks the partition's bank queue against its depth at each edge after reset. From
a random start, the top's reset synchronizer can hold the partitions' ``rst_n`` high before the first
reset, so the queue count starts at any value and the check fires at the first edge. The partition's
RTL is not the top's to change.
