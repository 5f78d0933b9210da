Runs
====

Every run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
on cells and nets, from the functional constraints unless the row says otherwise. Before the clock tree the
clocks are ideal and the wires estimated from placement, so hold figures are only a guide. Overflow counts come
from global routing and DRC counts from the router's checker.

====== ========== ============================ ============ ============ =========== ========== ====== ================ ====================================
Run    Commit     Stage reached                WNS core     TNS core     Hold WNS    Overflow   DRC    Std-cell area    Record
                                                (ns)         (ns)         core (ns)                     (um2)
====== ========== ============================ ============ ============ =========== ========== ====== ================ ====================================
P1     (note)     detailed placement, 4 lanes  +0.958       0            -0.662      not run    not    1,087,317        ``p1-four-lanes.rst``
                                                                                                run
S1     (note)     synthesis, 3 lanes           (synthesis)  (synthesis)  (none)      not run    not    754,462          ``p1-four-lanes.rst``
                                                                                                run
B1     8825f6e    testbench, 12 runs           (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``b1-throughput.rst``
P2     8825f6e    detailed placement, 3 lanes  +1.010       0            -0.612      not run    not    903,800          ``p2-three-lanes.rst``
                                                                                                run
B2     38e421b    testbench, 12 runs           (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``p3-bank-sets.rst``
P3     38e421b    detailed placement, 3 lanes  +0.909       0            -0.668      not run    not    1,008,511        ``p3-bank-sets.rst``
                                                                                                run
P4     8b5fc8c    detailed placement, 3 lanes  +0.915       0            -0.614      not run    not    1,024,327        ``p4-review-fixes.rst``
                                                                                                run
B3     fb3658d    testbench, 12 runs           (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``b3-review-tests.rst``
R1     a0974eb    GDS, seal ring and fill      +0.062       0            -0.022      0          0      950,858          ``r1-first-route.rst``
                  (sign-off timing, extracted)
R2     ef9ddbd    GDS, seal ring and fill      +0.031       0            +0.002      0          0      1,072,858        ``r2-routed-current.rst``
                  (sign-off timing, extracted)
E1     6c0d14f    equivalence of the stitched  (proof)      (proof)      (proof)     (proof)    (none) (proof)          ``e1-equivalence.rst``
                  netlist: inconclusive
E2     ac0411b    equivalence of the stitched  (proof)      (proof)      (proof)     (proof)    (none) (proof)          ``e1-equivalence.rst``
                  netlist: equal
====== ========== ============================ ============ ============ =========== ========== ====== ================ ====================================

R1's and R2's slack figures are the sign-off command's on the extracted layout, worst over all clocks, modes and
corners; R1's hold miss is transmit output hold at the fast corner. Their DRC count is the router's checker; the kit's
DRC deck was not run.

P1 and S1 ran on the RTL as it stood just before its first commit, which differs from commit 87796ed only
in the default of LANES.
