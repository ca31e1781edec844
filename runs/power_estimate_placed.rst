Power estimate on the placed netlists
=====================================

The three power runs of the testbench (``workload``, ``idle``, ``quarter``)
were simulated on the placed netlists of both levels (slice stage 3 and the
top's third placement, scan flops in) and their windowed activity was read
into the layout tool's power report at the typical corner. The run has no
clock tree and no parasitics, so it is an estimate and no substitute for the
sign-off power figures, which need the routed layout. SRAM figures rest on
the macro's typical-only Liberty and are estimates too.

=========== ============================= =============== ==========
run         standard-cell power           share of full   limit
=========== ============================= =============== ==========
workload    28.606 mW                     100%
idle        1.255 mW                      4.4%            15%
quarter     8.474 mW                      29.6%           40%
=========== ============================= =============== ==========

Every cell pin of the netlists had activity from the simulation. The idle
share is low because all eight slice root gates stay closed and the ring
node is the only logic that switches; the quarter run drives two slices at
the full-load run's rate a slice (0.439 fragments a cycle).

Not run: the routed netlists, extracted parasitics, the clock tree's power,
and the slow corner's leakage.
